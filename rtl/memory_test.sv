// SRAM memory test

module memory_test (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // test fields of the pending copy
  input  logic              test_run,
  input  logic [15:0]       test_skip,
  input  logic [11:0]       test_select,

  // accesses through the store interface registers
  output logic              test_active,
  output logic [11:0]       test_enable,
  output logic              test_write,
  output logic [8:0]        test_address,
  output logic [63:0]       test_data,
  output logic [9:0]        test_capture,
  output logic [9:0]        test_select_bank,

  // capture registers beside the macros, the frame banks' through the frame store's merge
  input  logic [63:0]       frame_capture,
  input  logic [63:0]       jet_capture,
  input  logic [31:0]       gamma_capture,

  // status
  output logic              test_done,
  output logic [11:0]       test_fail,
  output logic [15:0]       test_fail_count,
  output logic              test_record_valid,
  output logic [3:0]        test_record_macro,
  output logic [8:0]        test_record_address,
  output logic [3:0]        test_record_element,
  output logic [63:0]       test_record_bits
);

  localparam logic [3:0] JET_MACRO   = 4'd10;
  localparam logic [3:0] GAMMA_MACRO = 4'd11;

  // Lowest macro number in a set
  function automatic logic [3:0] first_macro(input logic [11:0] macros);
    logic [3:0] number;
    number = 4'd0;
    for (int index = 11; index >= 0; index = index - 1) begin
      if (macros[index]) begin
        number = 4'(index);
      end
    end
    return number;
  endfunction

  // Word of a background: alternate bits of the checkerboard, inverted at odd addresses
  function automatic logic [63:0] pattern(input logic background, input logic value, input logic odd_address);
    logic even_bits;
    logic odd_bits;
    even_bits = value ^ (background & odd_address);
    odd_bits = value ^ (background & ~odd_address);
    return {32{odd_bits, even_bits}};
  endfunction

  // Detect a rising test_run on the ungated clock
  logic run_previous;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
    end
    else begin
      run_previous <= test_run;
    end
  end

  assign start = test_run & ~run_previous;

  // Clock the test from its start edge through its stop or done edge
  logic running;
  logic test_clk;

  clock_gate u_test_gate (
    .clk       (clk),
    .enable    (start | running),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // Operation state
  logic        issuing;
  logic [3:0]  macro;
  logic [11:0] macros_left;
  logic        background;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  address;
  logic [15:0] skip;

  // Decode the operation
  logic       element_pair;
  logic       element_down;
  logic       write_one;
  logic       operation_write;
  logic [8:0] last_address;
  logic       word_done;
  logic       element_end;
  logic       background_end;
  logic       macro_end;

  assign element_pair = (element != 3'd0) & (element != 3'd5);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign write_one = (element == 3'd1) | (element == 3'd3);
  assign operation_write = (element == 3'd0) | second;
  assign last_address = (macro == GAMMA_MACRO) ? 9'd255 : 9'd511;
  assign word_done = ~element_pair | second;
  assign element_end = word_done & (address == (element_down ? 9'd0 : last_address));
  assign background_end = element_end & (element == 3'd5);
  assign macro_end = background_end & background;

  // Step through words, elements, backgrounds and macros
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      macro <= 4'd0;
      macros_left <= 12'd0;
      background <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
      skip <= 16'd0;
    end
    else if (start) begin
      issuing <= |test_select;
      macro <= first_macro(test_select);
      macros_left <= test_select & (test_select - 12'd1);
      background <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
      skip <= test_skip;
    end
    else if (!test_run) begin
      issuing <= 1'b0;
    end
    else if (issuing) begin
      second <= element_pair & ~second;
      if (word_done) begin
        if (!element_end) begin
          address <= element_down ? address - 9'd1 : address + 9'd1;
        end
        else begin
          address <= ((element == 3'd2) | (element == 3'd3)) ? last_address : 9'd0;
          element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        end
      end
      if (background_end) begin
        background <= ~background;
      end
      if (macro_end) begin
        issuing <= |macros_left;
        macro <= first_macro(macros_left);
        macros_left <= macros_left & (macros_left - 12'd1);
      end
    end
  end

  // Drive the stores
  assign test_active = running;
  assign test_write = issuing & operation_write;
  assign test_address = address;
  assign test_data = pattern(background, write_one, address[0]);

  always_comb begin
    for (int number = 0; number < 12; number = number + 1) begin
      test_enable[number] = issuing & (macro == 4'(number));
    end
  end

  // Follow each read to its capture register
  // A read leaves the state at edge t, enters the interface registers at t + 1,
  // the macro at t + 2 and the capture register at t + 3.
  logic       read1;
  logic       read2;
  logic       read3;
  logic [3:0] macro1;
  logic [3:0] macro2;
  logic [3:0] macro3;
  logic [8:0] address1;
  logic [8:0] address2;
  logic [8:0] address3;
  logic [3:0] element1;
  logic [3:0] element2;
  logic [3:0] element3;
  logic [9:0] bank3;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
      macro1 <= 4'd0;
      macro2 <= 4'd0;
      macro3 <= 4'd0;
      address1 <= 9'd0;
      address2 <= 9'd0;
      address3 <= 9'd0;
      element1 <= 4'd0;
      element2 <= 4'd0;
      element3 <= 4'd0;
      bank3 <= 10'd0;
    end
    else if (start | ~test_run) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
      bank3 <= 10'd0;
    end
    else begin
      read1 <= issuing & ~operation_write;
      read2 <= read1;
      read3 <= read2;
      macro1 <= macro;
      macro2 <= macro1;
      macro3 <= macro2;
      address1 <= address;
      address2 <= address1;
      address3 <= address2;
      element1 <= {background, element};
      element2 <= element1;
      element3 <= element2;
      for (int number = 0; number < 10; number = number + 1) begin
        bank3[number] <= read2 & (macro2 == 4'(number));
      end
    end
  end

  // Open the frame store's capture gates for the reads due next
  always_comb begin
    for (int number = 0; number < 10; number = number + 1) begin
      test_capture[number] = read2 & (macro2 == 4'(number));
    end
  end

  // Select the captured word by macro number
  // A frame bank's word comes through the frame store's merge, which bank3 steers while the read's data
  // sit in its capture register.
  assign test_select_bank = bank3;

  logic [63:0] captured;

  always_comb begin
    if (macro3 == JET_MACRO) begin
      captured = jet_capture;
    end
    else if (macro3 == GAMMA_MACRO) begin
      captured = {32'd0, gamma_capture};
    end
    else begin
      captured = frame_capture;
    end
  end

  // Register the selected word ahead of the compare
  logic        word_valid;
  logic [63:0] word;
  logic [3:0]  macro4;
  logic [8:0]  address4;
  logic [3:0]  element4;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 64'd0;
      macro4 <= 4'd0;
      address4 <= 9'd0;
      element4 <= 4'd0;
    end
    else if (start | ~test_run) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= read3;
      word <= captured;
      macro4 <= macro3;
      address4 <= address3;
      element4 <= element3;
    end
  end

  // Compare with the expected word, leaving out the upper half of the candidate SRAM's
  logic [63:0] expected;
  logic [63:0] compared;

  assign expected = pattern(element4[3], (element4[2:0] == 3'd2) | (element4[2:0] == 3'd4), address4[0]);
  assign compared = (macro4 == GAMMA_MACRO) ? {32'd0, expected[31:0]} : expected;

  logic        compare_valid;
  logic [63:0] compare_bits;
  logic [3:0]  compare_macro;
  logic [8:0]  compare_address;
  logic [3:0]  compare_element;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_bits <= 64'd0;
      compare_macro <= 4'd0;
      compare_address <= 9'd0;
      compare_element <= 4'd0;
    end
    else if (start | ~test_run) begin
      compare_valid <= 1'b0;
    end
    else begin
      compare_valid <= word_valid;
      compare_bits <= compared ^ word;
      compare_macro <= macro4;
      compare_address <= address4;
      compare_element <= element4;
    end
  end

  // Count failing reads and record the one that test_skip names
  // The count is the number of the failing read, and a whole test has at most
  // 58,880 of them, so it never wraps and needs no saturation. The test is done
  // at the edge that takes its last compare.
  logic failing;
  logic drained;

  assign failing = compare_valid & |compare_bits;
  assign drained = ~issuing & ~read1 & ~read2 & ~read3 & ~word_valid;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      test_done <= 1'b0;
      test_fail <= 12'd0;
      test_fail_count <= 16'd0;
      test_record_valid <= 1'b0;
      test_record_macro <= 4'd0;
      test_record_address <= 9'd0;
      test_record_element <= 4'd0;
      test_record_bits <= 64'd0;
    end
    else if (start) begin
      running <= 1'b1;
      test_done <= 1'b0;
      test_fail <= 12'd0;
      test_fail_count <= 16'd0;
      test_record_valid <= 1'b0;
      test_record_macro <= 4'd0;
      test_record_address <= 9'd0;
      test_record_element <= 4'd0;
      test_record_bits <= 64'd0;
    end
    else begin
      if (!test_run) begin
        running <= 1'b0;
      end
      else if (drained) begin
        running <= 1'b0;
        test_done <= 1'b1;
      end

      if (failing) begin
        test_fail_count <= test_fail_count + 16'd1;
        test_fail <= test_fail | (12'd1 << compare_macro);
      end

      if (failing && test_fail_count == skip) begin
        test_record_valid <= 1'b1;
        test_record_macro <= compare_macro;
        test_record_address <= compare_address;
        test_record_element <= compare_element;
        test_record_bits <= compare_bits;
      end
    end
  end

  // Check one macro at a time, no wrap of the count, and an open gate while issuing
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(test_enable));
  assert property (@(posedge clk) disable iff (!rst_n) !(failing && test_fail_count == 16'hFFFF));
  assert property (@(posedge clk) disable iff (!rst_n) !issuing || running);

endmodule
