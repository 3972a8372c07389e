// Two-flop synchronizer that turns a raw reset into a synchronous one.
module ftk_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;

  // No reset on these flops, so both edges of the raw reset take two clock edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    rst_out_n <= first_stage;
  end

endmodule
