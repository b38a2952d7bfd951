// Unknown control outputs after reset

`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD = 8.316;
  localparam real RING_PERIOD = 50.0;
  localparam int FRAMES = 3;
  localparam int SETTLE = 8;
  localparam int RING_SETTLE = 4;
  localparam int CONTROLS = 15;

  // Top ports
  logic clk = 0;
  logic rst_n;
  logic ring_clk = 0;
  logic ring_rst_n;
  logic ring_din = 0;
  logic ring_update = 0;
  logic ring_dout;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [191:0] tow_data = '0;
  logic tow_valid = 0;
  logic tow_sof = 0;
  logic [31:0] prx_data = '0;
  logic prx_valid = 0;
  logic prx_sof = 0;
  logic [31:0] ptx_data;
  logic ptx_valid;
  logic ptx_sof;
  logic [63:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready = 1;
  logic trg_valid;
  logic [3:0] trg_event;
  logic trg_jet_low;
  logic trg_jet_high;
  logic trg_gamma_low;
  logic trg_gamma_high;
  logic trg_error;
  logic trg_busy;
  logic l1_valid = 0;
  logic l1_accept = 0;
  logic [3:0] l1_event = '0;

  trigger_summary dut (.*);

  // Clocks, asynchronous phase
  initial begin
    #1.3;
    forever #(PERIOD / 2) clk = ~clk;
  end
  initial begin
    #7.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs and their names
  wire [CONTROLS-1:0] controls = {ptx_valid, ptx_sof, ro_valid, ro_last, trg_valid, trg_event, trg_jet_low,
                                  trg_jet_high, trg_gamma_low, trg_gamma_high, trg_error, trg_busy};
  string names [CONTROLS] = '{"ptx_valid", "ptx_sof", "ro_valid", "ro_last", "trg_valid", "trg_event[3]",
                              "trg_event[2]", "trg_event[1]", "trg_event[0]", "trg_jet_low", "trg_jet_high",
                              "trg_gamma_low", "trg_gamma_high", "trg_error", "trg_busy"};

  // Counters
  int cycle = 0;
  int checked_cycles = 0;
  int checked_ring_cycles = 0;
  int unknowns = 0;
  int triggers = 0;
  int readout_words = 0;
  int readout_events = 0;
  int partner_words = 0;
  bit watching = 0;
  bit ring_watching = 0;

  // Report one unknown output
  function automatic void unknown(string port, string value);
    if (unknowns < 10) begin
      $display("  cycle %0d: %s is %s", cycle, port, value);
    end
    unknowns++;
  endfunction

  // Check core outputs before each clk edge
  always @(negedge clk) begin
    cycle++;
    if (watching) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS - 1 - index])) begin
          unknown(names[index], $sformatf("%b", controls[CONTROLS - 1 - index]));
        end
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out", $sformatf("%b", scan_out));
      end
      triggers += (trg_valid === 1);
      readout_words += (ro_valid === 1);
      readout_events += (ro_valid === 1 && ro_last === 1);
      partner_words += (ptx_valid === 1);
    end
  end

  // Check ring_dout before each ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_watching) begin
      checked_ring_cycles++;
      if ($isunknown(ring_dout)) begin
        unknown("ring_dout", $sformatf("%b", ring_dout));
      end
    end
  end

  // Accept each event a few cycles after its trigger
  always @(posedge clk) begin
    if (trg_valid === 1) begin
      fork
        begin
          automatic logic [3:0] tag = trg_event;
          repeat (5) @(negedge clk);
          l1_valid = 1;
          l1_accept = 1;
          l1_event = tag;
          @(negedge clk);
          l1_valid = 0;
          l1_accept = 0;
          l1_event = '0;
        end
      join_none
    end
  end

  // Shift a configuration into the ring and pulse update
  task automatic configure(logic [240:0] image);
    for (int bit_index = 0; bit_index < 241; bit_index++) begin
      @(negedge ring_clk);
      ring_din = image[bit_index];
    end
    @(negedge ring_clk);
    ring_din = 0;
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  // Send one own frame and its partner frame
  task automatic frame(int number);
    logic [31:0] random;
    for (int word = 0; word < 192; word++) begin
      @(negedge clk);
      tow_valid = 1;
      tow_sof = word == 0;
      for (int lane = 0; lane < 6; lane++) begin
        random = $urandom;
        tow_data[32 * lane +: 32] = random & 32'h00FF_00FF;
      end
      prx_valid = 0;
      prx_sof = 0;
      if (word >= 4 && word < 4 + 97) begin
        prx_valid = 1;
        prx_sof = word == 4;
        prx_data = (word == 4) ? {16'hA55A, 16'(number)} : ($urandom & 32'h03FF_03FF);
      end
    end
    @(negedge clk);
    tow_valid = 0;
    tow_sof = 0;
    tow_data = '0;
    prx_valid = 0;
    prx_sof = 0;
    prx_data = '0;
  endtask

  // Reset, then configure through the ring while frames arrive
  initial begin
    logic [240:0] image;
    bit passed;
    void'($urandom(7));
    image = '1;
    image[0] = 1;
    image[1] = 1;
    image[4:2] = 3'd2;
    image[11:5] = 7'd70;
    image[25:12] = 14'd600;
    image[39:26] = 14'd400;
    image[57:40] = 18'd3000;
    image[75:58] = 18'd1500;

    // Assert both resets with an edge, as the level at power-up reaches the flops in silicon
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;

    repeat (6) @(negedge clk);
    ring_rst_n = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (SETTLE) @(negedge clk);
    watching = 1;
    $display("xprop_tb: resets released, core outputs watched from cycle %0d", cycle);
    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_watching = 1;
    $display("xprop_tb: ring_dout watched from cycle %0d", cycle);

    fork
      configure(image);
      begin
        repeat (20) @(negedge clk);
        for (int number = 0; number < FRAMES; number++) begin
          frame(number);
          repeat (40) @(negedge clk);
        end
        $display("xprop_tb: %0d frames sent by cycle %0d", FRAMES, cycle);
      end
    join
    $display("xprop_tb: ring configured by cycle %0d", cycle);

    // Send frames under the new configuration, then drain the readout
    for (int number = FRAMES; number < 2 * FRAMES; number++) begin
      frame(number);
      repeat (40) @(negedge clk);
    end
    repeat (3000) @(negedge clk);

    $display("xprop_tb: %0d core and %0d ring cycles checked, %0d triggers, %0d partner words, %0d readout words in %0d events",
             checked_cycles, checked_ring_cycles, triggers, partner_words, readout_words, readout_events);
    passed = unknowns == 0;
    if (triggers == 0 || readout_events == 0 || partner_words == 0) begin
      $display("xprop_tb: the run had no triggers, partner words or readout, so it shows nothing");
      passed = 0;
    end
    $display("xprop_tb: %0d unknown output values", unknowns);
    $display("xprop_tb: %s", passed ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 40000);
    $display("xprop_tb: FAIL, watchdog");
    $finish;
  end

endmodule
