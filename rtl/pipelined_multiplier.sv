// Two-stage signed multiplier

module pipelined_multiplier #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;

  // Multiply by each half of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
    end else begin
      partial_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
      partial_low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    end
  end

  // Add the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= ((A_WIDTH+B_WIDTH)'(partial_high) <<< LOW_WIDTH) + partial_low;
    end
  end

endmodule
