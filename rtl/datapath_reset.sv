// Datapath reset for the memory test

module datapath_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic test_run,
  output logic datapath_rst_n,
  output logic held
);

  logic hold;

  // Follow the pending test_run one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end
    else begin
      hold <= test_run;
    end
  end

  assign held = hold;

  // Hold the datapath in reset behind the core reset
  // The flop is cleared by the core reset, so the output never rises ahead of
  // rst_n, and it follows rst_n alone while no test is held or in scan mode.
  assign datapath_rst_n = rst_n & (~hold | scan_mode);

endmodule
