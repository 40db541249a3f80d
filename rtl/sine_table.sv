// Quarter-wave sine table

module sine_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         angle,
  output logic signed [17:0] value
);

  logic [8:0]  address;
  logic [16:0] magnitude;
  logic        negative;

  // Fold the angle into the first quadrant
  assign address = angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};

  // Look up the magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      negative <= 1'b0;
    end else begin
      magnitude <= ddc_pkg::NCO_TABLE[address][16:0];
      negative <= angle[9];
    end
  end

  // Apply the sign of the half turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (negative) begin
      value <= -$signed({1'b0, magnitude});
    end else begin
      value <= $signed({1'b0, magnitude});
    end
  end

endmodule
