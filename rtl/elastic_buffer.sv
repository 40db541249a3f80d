// Lane elastic buffer, core side

module elastic_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [2:0]  wr_gray_async,
  input  logic [59:0] entry_data_async,
  output logic        sample_valid,
  output logic [13:0] sample_data,
  output logic        sample_frame,
  output logic [1:0]  read_index,
  output logic        ev_overflow,
  output logic        ev_stopped
);

  localparam int STOP_CYCLES = 16;

  logic [2:0]  wr_gray_sync;
  logic [2:0]  wr_binary;
  logic [2:0]  rd_ptr;
  logic [2:0]  occupancy;
  logic        available;
  logic        overflow;
  logic [14:0] entry;
  logic [4:0]  idle_count;

  // Synchronize the write pointer
  sync_2ff u_sync_gray0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_async[0]),
    .q     (wr_gray_sync[0])
  );

  sync_2ff u_sync_gray1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_async[1]),
    .q     (wr_gray_sync[1])
  );

  sync_2ff u_sync_gray2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_async[2]),
    .q     (wr_gray_sync[2])
  );

  // Convert Gray to binary
  assign wr_binary[2] = wr_gray_sync[2];
  assign wr_binary[1] = wr_gray_sync[2] ^ wr_gray_sync[1];
  assign wr_binary[0] = wr_gray_sync[2] ^ wr_gray_sync[1] ^ wr_gray_sync[0];

  // Compare pointers
  assign occupancy = wr_binary - rd_ptr;
  assign available = occupancy != 3'd0;
  assign overflow  = occupancy > 3'd4;

  // Select the entry at the read pointer
  // The entry is read two or more core cycles after the lane wrote it, so the
  // data bits are stable here once the synchronized pointer shows the entry.
  always_comb begin
    case (rd_ptr[1:0])
      2'd0: entry = entry_data_async[14:0];
      2'd1: entry = entry_data_async[29:15];
      2'd2: entry = entry_data_async[44:30];
      default: entry = entry_data_async[59:45];
    endcase
  end

  // Advance the read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= 3'd0;
    end else if (soft_reset || overflow) begin
      rd_ptr <= wr_binary;
    end else if (available) begin
      rd_ptr <= rd_ptr + 3'd1;
    end
  end

  // Register the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data  <= 14'd0;
      sample_frame <= 1'b0;
    end else begin
      sample_valid <= available && !soft_reset && !overflow;
      if (available) begin
        sample_data  <= entry[13:0];
        sample_frame <= entry[14];
      end
    end
  end

  // Count the lane's samples
  // The read pointer follows every sample that the lane writes, also where an overflow or a soft
  // reset moves it to the write pointer, so its low bits count the lane's samples modulo 4.
  assign read_index = rd_ptr[1:0];

  // Flag overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= overflow && !soft_reset;
    end
  end

  // Count cycles without a new entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 5'd0;
    end else if (available) begin
      idle_count <= 5'd0;
    end else if (idle_count != 5'(STOP_CYCLES)) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // Flag a stopped lane clock once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_stopped <= 1'b0;
    end else begin
      ev_stopped <= !available && idle_count == 5'(STOP_CYCLES - 1);
    end
  end

endmodule
