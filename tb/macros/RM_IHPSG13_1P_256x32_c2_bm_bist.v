// 256 x 32 SRAM model with fault injection

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    localparam WORDS = 256;
    localparam ADDRESS_BITS = 8;
    localparam DATA_BITS = 32;

    // Fault slots and kinds
    localparam FAULTS = 4;
    localparam KIND_NONE = 2'd0;
    localparam KIND_CELL = 2'd1;
    localparam KIND_LINE = 2'd2;
    localparam KIND_ADDRESS = 2'd3;
    localparam NAME_BYTES = 256;
    localparam TEXT_BYTES = 64;

    reg  [DATA_BITS-1:0]    words [0:WORDS-1];
    reg  [DATA_BITS-1:0]    read_data;

    reg  [1:0]              fault_kind [0:FAULTS-1];
    reg  [ADDRESS_BITS-1:0] fault_address [0:FAULTS-1];
    reg  [ADDRESS_BITS-1:0] fault_other [0:FAULTS-1];
    reg  [DATA_BITS-1:0]    fault_mask [0:FAULTS-1];
    reg                     fault_value [0:FAULTS-1];
    reg                     faulty;

    // BIST port select, clock included
    // A_BIST_EN switches the clock as a plain multiplexer, so a change of A_BIST_EN while the two clocks
    // differ gives an edge, exactly as in the kit's functional view.
    wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [DATA_BITS-1:0]    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [DATA_BITS-1:0]    mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // Merge write data into a word under the bit mask
    function [DATA_BITS-1:0] merge;
        input [DATA_BITS-1:0] word;
        input [DATA_BITS-1:0] update;
        input [DATA_BITS-1:0] bits;
        begin
            merge = (word & ~bits) | (update & bits);
        end
    endfunction

    // Apply stuck cells and stuck bit lines to a word as read
    function [DATA_BITS-1:0] sensed;
        input [DATA_BITS-1:0]    word;
        input [ADDRESS_BITS-1:0] where;
        integer slot;
        begin
            sensed = word;
            for (slot = 0; slot < FAULTS; slot = slot + 1)
                if (fault_kind[slot] == KIND_LINE || (fault_kind[slot] == KIND_CELL && where == fault_address[slot]))
                    sensed = merge(sensed, {DATA_BITS{fault_value[slot]}}, fault_mask[slot]);
        end
    endfunction

    // Find a text anywhere in a name, both right-aligned as Verilog strings
    function contains;
        input [8*NAME_BYTES-1:0] name;
        input [8*TEXT_BYTES-1:0] text;
        integer length;
        integer start;
        integer offset;
        reg     same;
        begin
            length = 0;
            for (offset = 0; offset < TEXT_BYTES; offset = offset + 1)
                if (text[8*offset +: 8] != 8'd0)
                    length = offset + 1;
            contains = 1'b0;
            for (start = 0; start + length <= NAME_BYTES; start = start + 1) begin
                same = (length > 0);
                for (offset = 0; offset < length; offset = offset + 1)
                    if (name[8*(start + offset) +: 8] != text[8*offset +: 8])
                        same = 1'b0;
                if (same)
                    contains = 1'b1;
            end
        end
    endfunction

    // Take the faults whose macro text is part of this instance's name
    // Slot 0 reads the plusargs without a number, slots 1 to 3 those ending in their number.
    reg     [8*NAME_BYTES-1:0] instance_name;
    reg     [8*TEXT_BYTES-1:0] kind_text;
    reg     [8*TEXT_BYTES-1:0] macro_text;
    reg     [8*32-1:0]         suffix;
    reg     [8*48-1:0]         format;
    reg                        found;
    integer                    slot;
    integer                    word_index;
    integer                    bit_index;
    integer                    level;
    integer                    other_index;

    initial begin
        $sformat(instance_name, "%m");
        faulty = 1'b0;
        for (slot = 0; slot < FAULTS; slot = slot + 1) begin
            fault_kind[slot] = KIND_NONE;
            fault_address[slot] = {ADDRESS_BITS{1'b0}};
            fault_other[slot] = {ADDRESS_BITS{1'b0}};
            fault_mask[slot] = {DATA_BITS{1'b0}};
            fault_value[slot] = 1'b0;
            if (slot == 0)
                suffix = "";
            else
                $sformat(suffix, "%0d", slot);

            // Read the kind and the macro text
            kind_text = {8*TEXT_BYTES{1'b0}};
            macro_text = {8*TEXT_BYTES{1'b0}};
            $sformat(format, "sram_fault%0s=%%s", suffix);
            found = $value$plusargs(format, kind_text);
            $sformat(format, "sram_fault_macro%0s=%%s", suffix);
            found = $value$plusargs(format, macro_text);
            if (kind_text != {8*TEXT_BYTES{1'b0}} && macro_text == {8*TEXT_BYTES{1'b0}})
                $error("%m: sram_fault%0s=%0s has no sram_fault_macro%0s", suffix, kind_text, suffix);

            if (kind_text != {8*TEXT_BYTES{1'b0}} && contains(instance_name, macro_text)) begin
                // Read the place of the fault
                word_index = 0;
                bit_index = 0;
                level = 0;
                other_index = -1;
                $sformat(format, "sram_fault_address%0s=%%d", suffix);
                found = $value$plusargs(format, word_index);
                $sformat(format, "sram_fault_bit%0s=%%d", suffix);
                found = $value$plusargs(format, bit_index);
                $sformat(format, "sram_fault_value%0s=%%d", suffix);
                found = $value$plusargs(format, level);
                $sformat(format, "sram_fault_other%0s=%%d", suffix);
                found = $value$plusargs(format, other_index);

                // Check the place, then set the kind
                if (word_index < 0 || word_index >= WORDS)
                    $error("%m: sram_fault_address%0s=%0d is outside 0 to %0d", suffix, word_index, WORDS - 1);
                else if (bit_index < 0 || bit_index >= DATA_BITS)
                    $error("%m: sram_fault_bit%0s=%0d is outside 0 to %0d", suffix, bit_index, DATA_BITS - 1);
                else if (level != 0 && level != 1)
                    $error("%m: sram_fault_value%0s=%0d is neither 0 nor 1", suffix, level);
                else if (kind_text == "stuck0" || kind_text == "stuck1") begin
                    fault_kind[slot] = KIND_CELL;
                    fault_value[slot] = (kind_text == "stuck1");
                    $display("%m: fault %0s at address %0d bit %0d", kind_text, word_index, bit_index);
                end else if (kind_text == "bitline") begin
                    fault_kind[slot] = KIND_LINE;
                    fault_value[slot] = level[0];
                    $display("%m: fault bitline, bit %0d of every word reads %0d", bit_index, level);
                end else if (kind_text == "address") begin
                    if (other_index < 0 || other_index >= WORDS || other_index == word_index)
                        $error("%m: sram_fault_other%0s=%0d is missing, outside 0 to %0d or the faulty address itself",
                               suffix, other_index, WORDS - 1);
                    else begin
                        fault_kind[slot] = KIND_ADDRESS;
                        fault_other[slot] = other_index[ADDRESS_BITS-1:0];
                        $display("%m: fault address, writes to address %0d also reach address %0d", word_index,
                                 other_index);
                    end
                end else
                    $error("%m: sram_fault%0s=%0s is none of stuck0, stuck1, bitline and address", suffix, kind_text);
                fault_address[slot] = word_index[ADDRESS_BITS-1:0];
                fault_mask[slot] = {{DATA_BITS-1{1'b0}}, 1'b1} << bit_index;
                faulty = faulty || fault_kind[slot] != KIND_NONE;
            end
        end
    end

    // Write, write-through and read
    // A write without A_REN and an idle or disabled cycle hold A_DOUT.
    integer entry;

    always @(posedge clock) begin
        if (enable && write) begin
            words[address] <= merge(words[address], data, mask);
            if (read)
                read_data <= faulty ? sensed(merge(words[address], data, mask), address)
                                    : merge(words[address], data, mask);
            for (entry = 0; entry < FAULTS; entry = entry + 1)
                if (fault_kind[entry] == KIND_ADDRESS && address == fault_address[entry])
                    words[fault_other[entry]] <= merge(words[fault_other[entry]], data, mask);
        end else if (enable && read) begin
            read_data <= faulty ? sensed(words[address], address) : words[address];
        end
    end

    assign A_DOUT = read_data;

endmodule
