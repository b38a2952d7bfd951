// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int DEPTH = 16384;
  localparam real PERIOD = 40.0;

  // Top ports
  logic clk = 0;
  logic rst_n = 1;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic ring_din = 0;
  logic ring_update = 0;
  logic ring_dout;
  logic scan_en = 1;
  logic scan_mode = 1;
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
  logic ro_ready = 0;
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

  // Shift clocks, each stopping low when its domain is done
  // The other domain's clock is stopped while a domain shifts, so that a chain that mixes clocks fails.
  bit clk_run = 0;
  bit ring_clk_run = 0;
  always begin
    #(PERIOD / 2);
    if (clk_run || clk) begin
      clk = ~clk;
    end
  end
  always begin
    #(PERIOD / 2);
    if (ring_clk_run || ring_clk) begin
      ring_clk = ~ring_clk;
    end
  end

  // Chain settings
  int length [CHAINS];
  bit on_ring [CHAINS];
  int extra = 256;
  int matched [CHAINS];
  int failures [CHAINS];
  bit done [CHAINS];
  bit sent [CHAINS][DEPTH];

  // Shift one chain and compare its output with the bits sent a chain length before
  task automatic shift_chain(int index);
    logic [31:0] lfsr;
    logic out;
    lfsr = 32'hACE1_0001 + index * 32'h0101_0F0F;
    for (int cycle = 0; cycle < length[index] + extra; cycle++) begin
      if (on_ring[index]) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      out = scan_out[index];
      if (cycle >= length[index]) begin
        if (out === sent[index][cycle - length[index]]) begin
          matched[index]++;
        end else begin
          if (failures[index] < 4) begin
            $display("  chain %0d: shift %0d gave %b, expected %b", index, cycle, out,
                     sent[index][cycle - length[index]]);
          end
          failures[index]++;
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[index][cycle] = lfsr[0];
      scan_in[index] = lfsr[0];
    end
    done[index] = 1;
  endtask

  // Read settings, then shift the chains of one clock at a time
  initial begin
    int longest;
    int ring_mask;
    bit passed;
    longest = 0;
    ring_mask = 0;
    void'($value$plusargs("ring_chains=%d", ring_mask));
    void'($value$plusargs("extra=%d", extra));
    for (int index = 0; index < CHAINS; index++) begin
      string name;
      name = $sformatf("length%0d=%%d", index);
      length[index] = 0;
      if (!$value$plusargs(name, length[index]) || length[index] <= 0 || length[index] + extra > DEPTH) begin
        $display("scan_shift_tb: FAIL, no usable length for chain %0d", index);
        $finish;
      end
      on_ring[index] = ring_mask[index];
      longest = (length[index] > longest) ? length[index] : longest;
    end
    $display("scan_shift_tb: shifting %0d bits through %0d chains, longest %0d flops",
             extra, CHAINS, longest);
    for (int domain = 0; domain < 2; domain++) begin
      int domain_longest;
      domain_longest = 0;
      clk_run = domain == 0;
      ring_clk_run = domain == 1;
      for (int index = 0; index < CHAINS; index++) begin
        automatic int chain = index;
        if (on_ring[index] == domain) begin
          domain_longest = (length[index] > domain_longest) ? length[index] : domain_longest;
          fork
            shift_chain(chain);
          join_none
        end
      end

      // Wait for the domain's chains, with a watchdog
      fork
        begin
          for (int index = 0; index < CHAINS; index++) begin
            if (on_ring[index] == domain) begin
              wait (done[index]);
            end
          end
        end
        #(PERIOD * (domain_longest + extra + 16));
      join_any
      disable fork;
      $display("scan_shift_tb: %s domain shifted", domain ? "ring_clk" : "clk");
    end
    clk_run = 0;
    ring_clk_run = 0;

    passed = 1;
    for (int index = 0; index < CHAINS; index++) begin
      bit good;
      good = done[index] && failures[index] == 0 && matched[index] == extra;
      passed &= good;
      $display("  %s chain %0d on %s: %0d flops, %0d of %0d bits out, %0d wrong",
               good ? "ok   " : "FAIL ", index, on_ring[index] ? "ring_clk" : "clk", length[index],
               matched[index], extra, failures[index]);
    end
    $display("scan_shift_tb: %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
