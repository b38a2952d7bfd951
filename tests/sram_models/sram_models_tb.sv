// SRAM model against the kit's model

module sram_models_tb;

    localparam int ADDRESS_BITS = `SRAM_ADDRESS_BITS;
    localparam int DATA_BITS = `SRAM_DATA_BITS;
    localparam int WORDS = 1 << ADDRESS_BITS;

    // Times in one cycle of 40 steps
    // Both clocks are low from step 24 on, where every input changes; a switch of A_BIST_EN at step 4,
    // with A_CLK high and A_BIST_CLK low, gives the selected clock an extra edge.
    localparam int PERIOD = 40;
    localparam int BIST_RISE = 12;
    localparam int BIST_FALL = 24;
    localparam int CHANGE = 32;
    localparam int EARLY_CHANGE = 4;
    localparam int REPORTED_MISMATCHES = 10;

    // Functional port
    logic                    a_clock = 1'b0;
    logic                    a_enable = 1'b0;
    logic                    a_write = 1'b0;
    logic                    a_read = 1'b0;
    logic [ADDRESS_BITS-1:0] a_address = '0;
    logic [DATA_BITS-1:0]    a_data = '0;
    logic [DATA_BITS-1:0]    a_mask = '0;
    logic                    a_delay = 1'b1;

    // BIST port
    logic                    bist_clock = 1'b0;
    logic                    bist_select = 1'b0;
    logic                    bist_enable = 1'b0;
    logic                    bist_write = 1'b0;
    logic                    bist_read = 1'b0;
    logic [ADDRESS_BITS-1:0] bist_address = '0;
    logic [DATA_BITS-1:0]    bist_data = '0;
    logic [DATA_BITS-1:0]    bist_mask = '0;

    wire  [DATA_BITS-1:0]    kit_read_data;
    wire  [DATA_BITS-1:0]    model_read_data;

    // Both models on the same inputs
    `SRAM_KIT u_kit (
        .A_CLK       (a_clock),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_address),
        .A_DIN       (a_data),
        .A_DLY       (a_delay),
        .A_DOUT      (kit_read_data),
        .A_BM        (a_mask),
        .A_BIST_CLK  (bist_clock),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

    `SRAM_MODEL u_model (
        .A_CLK       (a_clock),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_address),
        .A_DIN       (a_data),
        .A_DLY       (a_delay),
        .A_DOUT      (model_read_data),
        .A_BM        (a_mask),
        .A_BIST_CLK  (bist_clock),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

    // Count cycles of A_CLK
    int cycle = 0;

    always @(posedge a_clock)
        cycle <= cycle + 1;

    // Compare one step before and one step after every edge
    // Every input and clock changes on an even step, so the odd steps see settled outputs.
    int samples = 0;
    int unknown_samples = 0;
    int mismatches = 0;

    initial begin
        #1;
        forever begin
            samples = samples + 1;
            if ($isunknown(kit_read_data))
                unknown_samples = unknown_samples + 1;
            if (kit_read_data !== model_read_data) begin
                mismatches = mismatches + 1;
                if (mismatches <= REPORTED_MISMATCHES)
                    $display("sram_models_tb: mismatch at cycle %0d, step %0t: A_DOUT kit %h, model %h, differing bits %h",
                             cycle, $time, kit_read_data, model_read_data, kit_read_data ^ model_read_data);
            end
            #2;
        end
    end

    // Clocks
    initial begin
        forever begin
            a_clock = 1'b1;
            #(BIST_RISE);
            bist_clock = 1'b1;
            #(PERIOD / 2 - BIST_RISE);
            a_clock = 1'b0;
            #(BIST_FALL - PERIOD / 2);
            bist_clock = 1'b0;
            #(PERIOD - BIST_FALL);
        end
    end

    // Random values of any width
    function automatic logic [DATA_BITS-1:0] random_word();
        logic [DATA_BITS-1:0] word = '0;
        for (int part = 0; part < DATA_BITS; part += 32)
            word = (word << 32) | DATA_BITS'($urandom);
        return word;
    endfunction

    function automatic logic [ADDRESS_BITS-1:0] random_address();
        int unsigned choice = $urandom_range(99);
        if (choice < 5)
            return '0;
        if (choice < 10)
            return '1;
        if (choice < 40)
            return ADDRESS_BITS'($urandom_range(7)) << (ADDRESS_BITS - 3);
        return ADDRESS_BITS'($urandom);
    endfunction

    function automatic logic [DATA_BITS-1:0] random_mask();
        int unsigned choice = $urandom_range(99);
        logic [DATA_BITS-1:0] mask = '0;
        if (choice < 40)
            return '1;
        if (choice < 45)
            return '0;
        if (choice < 55)
            return DATA_BITS'(1) << $urandom_range(DATA_BITS - 1);
        if (choice < 65) begin
            for (int part = 0; part < DATA_BITS; part += 8)
                if ($urandom_range(1))
                    mask[part +: 8] = 8'hff;
            return mask;
        end
        return random_word();
    endfunction

    function automatic logic [DATA_BITS-1:0] random_data();
        int unsigned choice = $urandom_range(99);
        if (choice < 5)
            return '0;
        if (choice < 10)
            return '1;
        return random_word();
    endfunction

    // Operations of one port
    typedef enum int {IDLE, NOTHING, READ, WRITE, WRITE_THROUGH} operation_t;

    typedef struct packed {
        logic                    enable;
        logic                    write;
        logic                    read;
        logic [ADDRESS_BITS-1:0] address;
        logic [DATA_BITS-1:0]    data;
        logic [DATA_BITS-1:0]    mask;
    } access_t;

    int writes = 0;
    int reads = 0;
    int write_throughs = 0;
    int bist_cycles = 0;
    int bist_switches = 0;
    int early_switches = 0;
    int unknown_inputs = 0;

    function automatic access_t make_access(operation_t operation, logic [ADDRESS_BITS-1:0] address);
        access_t access;
        access.enable = operation != IDLE;
        access.write = (operation == WRITE || operation == WRITE_THROUGH);
        access.read = (operation == READ || operation == WRITE_THROUGH);
        if (operation == IDLE) begin
            access.write = 1'($urandom);
            access.read = 1'($urandom);
        end
        access.address = address;
        access.data = random_data();
        access.mask = random_mask();
        return access;
    endfunction

    function automatic access_t random_access();
        int unsigned choice = $urandom_range(99);
        operation_t operation;
        if (choice < 20)
            operation = IDLE;
        else if (choice < 25)
            operation = NOTHING;
        else if (choice < 60)
            operation = READ;
        else if (choice < 85)
            operation = WRITE;
        else
            operation = WRITE_THROUGH;
        return make_access(operation, random_address());
    endfunction

    // Put unknown bits into an access, as a four-state simulator may see them
    function automatic access_t with_unknowns(access_t access);
        logic [DATA_BITS-1:0] unknown_bits;
        int unsigned choice = $urandom_range(99);
        unknown_bits = random_word() & random_word() & random_word();
        if (choice < 30)
            access.data = (access.data & ~unknown_bits) | ({DATA_BITS{1'bx}} & unknown_bits);
        else if (choice < 45)
            access.mask = (access.mask & ~unknown_bits) | ({DATA_BITS{1'bx}} & unknown_bits);
        else if (choice < 55 && !access.enable)
            access.address = 'x;
        else if (choice < 60 && !access.enable) begin
            access.write = 1'bx;
            access.read = 1'bx;
        end else if (choice < 62)
            access.enable = 1'bx;
        else if (choice < 64 && access.enable)
            access.write = 1'bx;
        else if (choice < 65 && access.enable)
            access.address = 'x;
        return access;
    endfunction

    task automatic drive(access_t functional, access_t bist);
        a_enable = functional.enable;
        a_write = functional.write;
        a_read = functional.read;
        a_address = functional.address;
        a_data = functional.data;
        a_mask = functional.mask;
        bist_enable = bist.enable;
        bist_write = bist.write;
        bist_read = bist.read;
        bist_address = bist.address;
        bist_data = bist.data;
        bist_mask = bist.mask;
    endtask

    // Count what the selected port does at the coming edge
    task automatic count(access_t access);
        if (bist_select)
            bist_cycles++;
        if (access.enable === 1'b1 && access.write === 1'b1 && access.read === 1'b1)
            write_throughs++;
        else if (access.enable === 1'b1 && access.write === 1'b1)
            writes++;
        else if (access.enable === 1'b1 && access.read === 1'b1)
            reads++;
    endtask

    // Drive one cycle: the selected port takes the access, the other port gets random values
    task automatic step(access_t access);
        access_t other = random_access();
        if (bist_select)
            drive(other, access);
        else
            drive(access, other);
        count(access);
        #(PERIOD);
    endtask

    // Switch ports, mostly with a quiet cycle on each side as the datasheet asks
    task automatic switch_port();
        logic quiet = $urandom_range(3) != 0;
        logic early = $urandom_range(1);
        if (quiet)
            step(make_access(IDLE, random_address()));
        if (early) begin
            drive(random_access(), random_access());
            #(PERIOD - CHANGE + EARLY_CHANGE);
            bist_select = !bist_select;
            #(CHANGE - EARLY_CHANGE);
            early_switches++;
        end else
            bist_select = !bist_select;
        bist_switches++;
        if (quiet)
            step(make_access(IDLE, random_address()));
    endtask

    int cycles = 20000;
    int seed = 1;
    int unknowns = 1;
    int bist_left = 0;
    access_t access;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("unknowns=%d", unknowns));
        void'($urandom(seed));
        $display("sram_models_tb: %0d words of %0d bits, %0d random cycles, seed %0d, unknown inputs %0s",
                 WORDS, DATA_BITS, cycles, seed, unknowns ? "on" : "off");

        // Settle the first change at its step
        #(CHANGE);

        // Read words that were never written
        for (int index = 0; index < 16; index++)
            step(make_access(READ, random_address()));

        // Write every word, then read a few back
        for (int address = 0; address < WORDS; address++) begin
            access = make_access(WRITE, ADDRESS_BITS'(address));
            access.mask = '1;
            step(access);
        end
        $display("sram_models_tb: cycle %0d, every word written, %0d mismatches", cycle, mismatches);

        // Random operations on both ports, with unknown inputs in the second half
        for (int index = 0; index < cycles; index++) begin
            if (bist_left == 0 && $urandom_range(399) == 0) begin
                bist_left = $urandom_range(200, 20);
                switch_port();
            end
            access = random_access();
            if (unknowns && index >= cycles / 2 && $urandom_range(9) == 0) begin
                access = with_unknowns(access);
                unknown_inputs++;
            end
            step(access);
            if (bist_left > 0) begin
                bist_left--;
                if (bist_left == 0)
                    switch_port();
            end
            if ((index + 1) % 5000 == 0)
                $display("sram_models_tb: cycle %0d, %0d random operations, %0d mismatches", cycle, index + 1,
                         mismatches);
        end
        if (bist_select)
            switch_port();

        // Read every word through each port
        for (int address = 0; address < WORDS; address++)
            step(make_access(READ, ADDRESS_BITS'(address)));
        switch_port();
        for (int address = 0; address < WORDS; address++)
            step(make_access(READ, ADDRESS_BITS'(address)));
        switch_port();
        for (int index = 0; index < 4; index++)
            step(make_access(IDLE, random_address()));

        // Verdict
        $display("sram_models_tb: %0d cycles, %0d writes, %0d write-throughs, %0d reads, %0d BIST cycles, %0d port switches (%0d with an extra edge), %0d accesses with unknown inputs",
                 cycle, writes, write_throughs, reads, bist_cycles, bist_switches, early_switches, unknown_inputs);
        $display("sram_models_tb: %0d samples of A_DOUT compared, %0d with an unknown bit, %0d mismatches", samples,
                 unknown_samples, mismatches);
        if (mismatches == 0 && writes > 0 && reads > 0 && write_throughs > 0 && bist_cycles > 0) begin
            $display("sram_models_tb: PASS");
        end else begin
            $display("sram_models_tb: FAIL");
            $error("sram_models_tb: %0d mismatches", mismatches);
        end
        $finish;
    end

endmodule
