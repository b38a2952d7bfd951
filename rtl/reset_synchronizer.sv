// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Release the output only once both stages are high, outside scan mode
  assert property (@(posedge clk) scan_mode || !rst_n_out || (first_stage && second_stage));

  // Bypass in test mode so scan controls the reset
  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
