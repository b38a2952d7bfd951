// Frame store

module frame_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_rst_n,
    input  logic         scan_en,

    // tower word stream
    input  logic         word_valid,
    input  logic [191:0] word_data,
    input  logic [7:0]   word_index,
    input  logic [3:0]   word_tag,

    // frame reads for the readout
    input  logic         read_start,
    input  logic [2:0]   read_slot,
    input  logic         read_take,
    output logic         read_valid,
    output logic [63:0]  read_data,

    // memory test accesses
    input  logic              test_active,
    input  logic [9:0]        test_enable,
    input  logic              test_write,
    input  logic [8:0]        test_address,
    input  logic [63:0]       test_data,
    input  logic [9:0]        test_capture,
    input  logic [9:0]        test_bank_select
);

    localparam int BANKS = 10;
    localparam logic [7:0] TOWER_WORDS = 8'd192;

    // A read position is {tower word, slice, tower word mod 3, tower word / 3}
    typedef struct packed {
        logic [7:0] word;
        logic [1:0] slice;
        logic [1:0] modulo;
        logic [5:0] third;
    } position_t;

    // Step to the next readout word
    function automatic position_t next_position(input position_t position);
        position_t result;
        result = position;
        if (position.slice != 2'd2) begin
            result.slice = position.slice + 2'd1;
        end
        else begin
            result.slice = 2'd0;
            result.word = position.word + 8'd1;
            if (position.modulo == 2'd2) begin
                result.modulo = 2'd0;
                result.third = position.third + 6'd1;
            end
            else begin
                result.modulo = position.modulo + 2'd1;
            end
        end
        return result;
    endfunction

    // Step up to three readout words ahead
    // Three words at most move the tower word by one, so each field is either
    // the given one or its successor and no steps are chained.
    function automatic position_t ahead_position(input position_t position, input logic [1:0] step);
        position_t  result;
        logic [2:0] slice_sum;
        result = position;
        slice_sum = {1'b0, position.slice} + {1'b0, step};
        result.slice = slice_sum[1:0];
        if (slice_sum >= 3'd3) begin
            result.slice = 2'(slice_sum - 3'd3);
            result.word = position.word + 8'd1;
            if (position.modulo == 2'd2) begin
                result.modulo = 2'd0;
                result.third = position.third + 6'd1;
            end
            else begin
                result.modulo = position.modulo + 2'd1;
            end
        end
        return result;
    endfunction

    // Map a readout word to its bank, one bit for each bank
    function automatic logic [BANKS-1:0] bank_select(input logic [1:0] word_low, input logic [1:0] slice, input logic [1:0] modulo);
        logic [BANKS-1:0] select;
        select = '0;
        case (slice)
            2'd0:    select[{2'b00, word_low}] = 1'b1;
            2'd1:    select[4'd4 + {2'b00, modulo}] = 1'b1;
            default: select[4'd7 + {2'b00, modulo}] = 1'b1;
        endcase
        return select;
    endfunction

    // Map a readout word to its row within the slot
    function automatic logic [5:0] row_of(input logic [5:0] quarter, input logic [1:0] slice, input logic [5:0] third);
        logic [5:0] row;
        if (slice == 2'd0) begin
            row = quarter;
        end
        else begin
            row = third;
        end
        return row;
    endfunction

    // Write side
    logic [1:0] expected_modulo;
    logic [5:0] expected_third;
    logic       first_word;
    logic [1:0] write_modulo;
    logic [5:0] write_third;
    logic       write_enable;
    logic [8:0] write_address_low;
    logic [8:0] write_address_high;

    assign first_word = (word_index == 8'd0);
    assign write_modulo = first_word ? 2'd0 : expected_modulo;
    assign write_third = first_word ? 6'd0 : expected_third;
    assign write_enable = word_valid & word_tag[3];
    assign write_address_low = {word_tag[2:0], word_index[7:2]};
    assign write_address_high = {word_tag[2:0], write_third};

    // Track k mod 3 and k / 3 of the next tower word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_modulo <= 2'd0;
            expected_third <= 6'd0;
        end
        else if (word_valid) begin
            if (write_modulo == 2'd2) begin
                expected_modulo <= 2'd0;
                expected_third <= write_third + 6'd1;
            end
            else begin
                expected_modulo <= write_modulo + 2'd1;
                expected_third <= write_third;
            end
        end
    end

    // Banks written in this cycle
    logic [BANKS-1:0] write_banks;

    always_comb begin
        for (int number = 0; number < 4; number = number + 1) begin
            write_banks[number] = write_enable & (word_index[1:0] == 2'(number));
        end
        for (int number = 0; number < 3; number = number + 1) begin
            write_banks[4 + number] = write_enable & (write_modulo == 2'(number));
            write_banks[7 + number] = write_enable & (write_modulo == 2'(number));
        end
    end

    // Read state
    logic             active;
    logic [2:0]       slot;
    position_t        base;
    logic             issued_next;
    logic             issued_after;
    position_t        take_position;
    logic [BANKS-1:0] take_select;
    logic [BANKS-1:0] bank_hold;
    logic [BANKS-1:0] bank_ready;
    logic [BANKS-1:0] stage1_read;
    logic [BANKS-1:0] stage2_read;

    // Window of three readout words
    position_t        window0;
    position_t        window1;
    position_t        window2;
    position_t        window3;
    logic [BANKS-1:0] select0;
    logic [BANKS-1:0] select1;
    logic [BANKS-1:0] select2;
    logic [5:0]       row0;
    logic [5:0]       row1;
    logic [5:0]       row2;
    logic             eligible0;
    logic             eligible1;
    logic             eligible2;
    logic             pick0;
    logic             pick1;
    logic             pick2;
    logic [BANKS-1:0] issue_mask;
    logic [5:0]       issue_row;

    assign window0 = base;
    assign window1 = ahead_position(base, 2'd1);
    assign window2 = ahead_position(base, 2'd2);
    assign window3 = ahead_position(base, 2'd3);
    assign select0 = bank_select(window0.word[1:0], window0.slice, window0.modulo);
    assign select1 = bank_select(window1.word[1:0], window1.slice, window1.modulo);
    assign select2 = bank_select(window2.word[1:0], window2.slice, window2.modulo);
    assign row0 = row_of(window0.word[7:2], window0.slice, window0.third);
    assign row1 = row_of(window1.word[7:2], window1.slice, window1.third);
    assign row2 = row_of(window2.word[7:2], window2.slice, window2.third);

    // Pick the first word in the window whose bank is free
    logic [BANKS-1:0] blocked;

    assign blocked = write_banks | bank_hold;
    assign eligible0 = active & (window0.word < TOWER_WORDS) & ~|(select0 & blocked);
    assign eligible1 = active & ~issued_next & (window1.word < TOWER_WORDS) & ~|(select1 & blocked);
    assign eligible2 = active & ~issued_after & (window2.word < TOWER_WORDS) & ~|(select2 & blocked);
    assign pick0 = eligible0;
    assign pick1 = ~eligible0 & eligible1;
    assign pick2 = ~eligible0 & ~eligible1 & eligible2;

    // Select the bank and row of the picked word
    always_comb begin
        issue_mask = '0;
        issue_row = 6'd0;
        if (pick0) begin
            issue_mask = issue_mask | select0;
            issue_row = issue_row | row0;
        end
        if (pick1) begin
            issue_mask = issue_mask | select1;
            issue_row = issue_row | row1;
        end
        if (pick2) begin
            issue_mask = issue_mask | select2;
            issue_row = issue_row | row2;
        end
    end

    // Consumer side
    position_t        take_next;
    logic [BANKS-1:0] take_mask;
    logic             take;
    logic             take_last;

    assign take_next = next_position(take_position);
    assign read_valid = active & |(bank_ready & take_select);
    assign take = read_take & read_valid;
    assign take_last = (take_position.word == TOWER_WORDS - 8'd1) & (take_position.slice == 2'd2);
    assign take_mask = take ? take_select : '0;

    // Advance the window, the consumer and the bank flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            slot <= 3'd0;
            base <= '0;
            issued_next <= 1'b0;
            issued_after <= 1'b0;
            take_position <= '0;
            take_select <= 10'd1;
            bank_hold <= '0;
            bank_ready <= '0;
            stage1_read <= '0;
            stage2_read <= '0;
        end
        else begin
            stage1_read <= issue_mask;
            stage2_read <= stage1_read;
            bank_hold <= (bank_hold & ~take_mask) | issue_mask;
            bank_ready <= (bank_ready & ~take_mask) | stage2_read;

            if (read_start) begin
                active <= 1'b1;
                slot <= read_slot;
                base <= '0;
                issued_next <= 1'b0;
                issued_after <= 1'b0;
                take_position <= '0;
                take_select <= 10'd1;
            end
            else begin
                if (pick0) begin
                    if (!issued_next) begin
                        base <= window1;
                        issued_next <= issued_after;
                        issued_after <= 1'b0;
                    end
                    else if (!issued_after) begin
                        base <= window2;
                        issued_next <= 1'b0;
                        issued_after <= 1'b0;
                    end
                    else begin
                        base <= window3;
                        issued_next <= 1'b0;
                        issued_after <= 1'b0;
                    end
                end
                if (pick1) begin
                    issued_next <= 1'b1;
                end
                if (pick2) begin
                    issued_after <= 1'b1;
                end
                if (take) begin
                    take_position <= take_next;
                    take_select <= bank_select(take_next.word[1:0], take_next.slice, take_next.modulo);
                end
                if (take && take_last) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // Hold no ready word while no frame is read
    assert property (@(posedge clk) disable iff (!rst_n) active || bank_ready == '0);

    // Bank registers
    logic [191:0]     bank_write_data;
    logic [BANKS-1:0] bank_enable;
    logic [BANKS-1:0] bank_write;
    logic [8:0]       bank_address [BANKS];
    logic [63:0]      bank_read_data [BANKS];
    logic [63:0]      bank_capture [BANKS];
    logic [8:0]       read_address;

    assign read_address = {slot, issue_row};

    // Clock the write data only when a word arrives or the test writes a bank
    logic test_write_bank;
    logic write_clk;

    assign test_write_bank = test_write & |test_enable;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (word_valid | test_write_bank),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_write_data <= '0;
        end
        else begin
            bank_write_data <= test_active ? {3{test_data}} : word_data;
        end
    end

    // Check that the function leaves the banks to the test while it runs
    assert property (@(posedge clk) disable iff (!core_rst_n) !test_active || (write_banks == '0 && issue_mask == '0));

    genvar index;
    generate
        for (index = 0; index < BANKS; index = index + 1) begin : bank
            logic       write_here;
            logic       read_here;
            logic       test_here;
            logic       access_here;
            logic [8:0] write_address;
            logic [63:0] write_slice;

            // Select the slice and address of this bank's rotation
            if (index < 4) begin : rotation_low
                assign write_address = write_address_low;
                assign write_slice = bank_write_data[63:0];
            end
            else if (index < 7) begin : rotation_middle
                assign write_address = write_address_high;
                assign write_slice = bank_write_data[127:64];
            end
            else begin : rotation_high
                assign write_address = write_address_high;
                assign write_slice = bank_write_data[191:128];
            end

            assign write_here = write_banks[index];
            assign read_here = issue_mask[index];
            assign test_here = test_enable[index];
            assign access_here = test_active ? test_here : write_here | read_here;

            // Register the bank controls, the test's while it runs, else a write ahead of a read
            always_ff @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    bank_enable[index] <= 1'b0;
                    bank_write[index] <= 1'b0;
                    bank_address[index] <= 9'd0;
                end
                else begin
                    bank_enable[index] <= access_here;
                    bank_write[index] <= test_active ? test_here & test_write : write_here;
                    if (access_here) begin
                        if (test_active) begin
                            bank_address[index] <= test_address;
                        end
                        else if (write_here) begin
                            bank_address[index] <= write_address;
                        end
                        else begin
                            bank_address[index] <= read_address;
                        end
                    end
                end
            end

            sram_512x64 u_sram (
                .clk        (clk),
                .enable     (bank_enable[index]),
                .write      (bank_write[index]),
                .address    (bank_address[index]),
                .write_data (write_slice),
                .read_data  (bank_read_data[index])
            );

            // Capture the read data beside the macro
            // Clock the capture only when a read's data arrive, the test's too. The word is taken
            // only while the bank is ready, and no other read of the bank is issued until then.
            logic capture_clk;

            clock_gate u_capture_gate (
                .clk       (clk),
                .enable    (stage2_read[index] | test_capture[index]),
                .scan_en   (scan_en),
                .gated_clk (capture_clk)
            );

            always_ff @(posedge capture_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    bank_capture[index] <= 64'd0;
                end
                else begin
                    bank_capture[index] <= bank_read_data[index];
                end
            end
        end
    endgenerate

    // Select the captured word of the bank in order, or the bank that the memory test reads
    // The test takes the same merge, so the capture words cross the field once.
    logic [BANKS-1:0] merge_select;

    assign merge_select = test_active ? test_bank_select : take_select;

    always_comb begin
        read_data = 64'd0;
        for (int number = 0; number < BANKS; number = number + 1) begin
            if (merge_select[number]) begin
                read_data = read_data | bank_capture[number];
            end
        end
    end

endmodule
