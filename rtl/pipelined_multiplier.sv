// Two-stage sum of two signed products

module pipelined_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_WIDTH-1:0]         a0,
  input  logic signed [B_WIDTH-1:0]         b0,
  input  logic signed [A_WIDTH-1:0]         a1,
  input  logic signed [B_WIDTH-1:0]         b1,
  output logic signed [A_WIDTH+B_WIDTH:0]   sum
);

  // Split b one bit above its middle
  // The second stage also adds the first stage's sum, so it takes the shorter product.
  localparam int LOW_WIDTH = B_WIDTH / 2 + 1;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int LOW_SUM_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH-1:0]       a0_held;
  logic signed [A_WIDTH-1:0]       a1_held;
  logic signed [HIGH_WIDTH-1:0]    b0_high;
  logic signed [HIGH_WIDTH-1:0]    b1_high;
  logic signed [LOW_SUM_WIDTH-1:0] low_sum;

  // Add the products of the low bits of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a0_held <= '0;
      a1_held <= '0;
      b0_high <= '0;
      b1_high <= '0;
      low_sum <= '0;
    end else begin
      a0_held <= a0;
      a1_held <= a1;
      b0_high <= b0[B_WIDTH-1:LOW_WIDTH];
      b1_high <= b1[B_WIDTH-1:LOW_WIDTH];
      low_sum <= LOW_SUM_WIDTH'(a0 * $signed({1'b0, b0[LOW_WIDTH-1:0]}))
                 + LOW_SUM_WIDTH'(a1 * $signed({1'b0, b1[LOW_WIDTH-1:0]}));
    end
  end

  // Add the products of the high bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= ((SUM_WIDTH'(a0_held * b0_high) + SUM_WIDTH'(a1_held * b1_high)) <<< LOW_WIDTH) + SUM_WIDTH'(low_sum);
    end
  end

endmodule
