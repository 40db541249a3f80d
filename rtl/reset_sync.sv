// Reset synchronizer

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_d;
  logic flop_reset_n;
  logic stage1_q;
  logic stage2_q;

  // Select assertion style
  assign stage1_d     = SYNC_ASSERT ? rst_n_in : 1'b1;
  assign flop_reset_n = SYNC_ASSERT ? 1'b1 : rst_n_in;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (flop_reset_n),
    .D       (stage1_d),
    .Q       (stage1_q)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (flop_reset_n),
    .D       (stage1_q),
    .Q       (stage2_q)
  );

  // Hold reset inactive during scan shift
  assign rst_n_out = stage2_q | test_mode;

endmodule
