// Compute reset synchronizer
module ppr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // The flops have no asynchronous clear, so assertion is also taken on a clk edge. Every
  // change of the compute reset then comes just after an edge and is timed into the SRAM
  // pins and the clock-gate enables.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset_n = test_mode ? rst_n : second_stage;

endmodule
