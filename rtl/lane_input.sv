// Lane write side

module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] data_in,
  input  logic        frame_in,
  output logic [2:0]  wr_gray,
  output logic [59:0] entry_data
);

  logic [2:0]  wr_gray_reg;
  logic [2:0]  wr_binary;
  logic [2:0]  next_binary;
  logic [59:0] entry_reg;

  // Decode the write pointer
  assign wr_binary[2] = wr_gray_reg[2];
  assign wr_binary[1] = wr_gray_reg[2] ^ wr_gray_reg[1];
  assign wr_binary[0] = wr_gray_reg[2] ^ wr_gray_reg[1] ^ wr_gray_reg[0];
  assign next_binary  = wr_binary + 3'd1;

  // Advance the pointer every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_reg <= 3'd0;
    end else begin
      wr_gray_reg <= next_binary ^ (next_binary >> 1);
    end
  end

  // Write the pins into the addressed entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_reg <= 60'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (wr_binary[1:0] == 2'(slot)) begin
          entry_reg[slot*15 +: 15] <= {frame_in, data_in};
        end
      end
    end
  end

  assign wr_gray    = wr_gray_reg;
  assign entry_data = entry_reg;

endmodule
