// Output framer

module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        out_enable,
  input  logic        raw_enable,
  input  logic [1:0]  raw_lane,
  input  logic        in_valid,
  input  logic [1:0]  in_lane,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic        in_settling,
  input  logic        frame_start,
  input  logic        lms_active,
  input  logic        raw_valid,
  input  logic [55:0] raw_data,
  input  logic [3:0]  raw_frame,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_frame
);

  logic       mode_frames;
  logic       mode_raw;
  logic [1:0] mode_lane;

  logic [23:0] lane_i [4];
  logic [23:0] lane_q [4];
  logic [15:8] header;
  logic        header_mark;
  logic [2:0]  header_flags;
  logic        realign_pending;
  logic        header_current;
  logic [7:0]  sequence_count;

  logic        sending;
  logic [3:0]  word_index;
  logic [15:0] frame_word;
  logic [1:0]  word_lane;
  logic [1:0]  word_part;

  logic        raw_stage_valid;
  logic        raw_stage_frame;
  logic [13:0] raw_stage_sample;
  logic [15:0] raw_stage_data;
  logic [13:0] raw_sample;

  // Take the frame mode at each frame boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_frames <= 1'b0;
    end else if (frame_start) begin
      mode_frames <= out_enable && !raw_enable;
    end
  end

  // Take the raw mode at once
  // Raw capture must see the first released sample, which comes long before the first frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_raw <= 1'b0;
      mode_lane <= '0;
    end else begin
      mode_raw <= out_enable && raw_enable;
      mode_lane <= raw_lane;
    end
  end

  // Place the header bits
  // Bits 15 and 13 are both set from the first frame start on, so one register holds them.
  assign header = {header_mark, 1'b0, header_mark, 1'b0, header_flags, 1'b0};

  // Build the header at the frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_mark <= 1'b0;
      header_flags <= '0;
      header_current <= 1'b0;
      realign_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        header_mark <= 1'b1;
        header_flags <= {realign_pending || restart, in_settling, lms_active};
      end

      // Mark a header whose flags were taken since the latest restart
      if (frame_start) begin
        header_current <= 1'b1;
      end else if (restart) begin
        header_current <= 1'b0;
      end

      // Flag the first frame started and sent after a restart
      // A frame started before the restart finishes without the flag, and one cut by the
      // restart is never sent, so the flag waits for a frame that carries it out. A frame
      // started before the restart may still carry an earlier restart's flag, which leaves
      // the flag pending.
      if (restart) begin
        realign_pending <= 1'b1;
      end else if (sending && word_index == 4'd0 && header[11] && header_current) begin
        realign_pending <= 1'b0;
      end
    end
  end

  // Store the four lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clock;
    logic [23:0] sample_i;
    logic [23:0] sample_q;

    // Gate by the lane of the input
    clock_gate u_lane_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (in_valid && in_lane == 2'(lane)),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        sample_i <= '0;
        sample_q <= '0;
      end else begin
        sample_i <= in_i;
        sample_q <= in_q;
      end
    end

    assign lane_i[lane] = sample_i;
    assign lane_q[lane] = sample_q;
  end

  // Send 13 words after the last lane
  // The sequence number counts the frames sent since the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word_index <= '0;
      sequence_count <= '0;
    end else if (sending) begin
      sending <= word_index != 4'd12;
      word_index <= word_index + 4'd1;
      if (word_index == 4'd0) begin
        sequence_count <= sequence_count + 8'd1;
      end
    end else if (in_valid && in_lane == 2'd3 && mode_frames) begin
      sending <= 1'b1;
      word_index <= '0;
    end
  end

  // Pick the frame word
  assign word_lane = 2'((word_index - 4'd1) / 4'd3);
  assign word_part = 2'((word_index - 4'd1) % 4'd3);

  always_comb begin
    if (word_index == 4'd0) begin
      frame_word = {header, sequence_count};
    end else begin
      case (word_part)
        2'd0: frame_word = lane_i[word_lane][23:8];
        2'd1: frame_word = {lane_i[word_lane][7:0], lane_q[word_lane][23:16]};
        default: frame_word = lane_q[word_lane][15:0];
      endcase
    end
  end

  // Pick the raw lane
  always_comb begin
    case (mode_lane)
      2'd0: raw_sample = raw_data[13:0];
      2'd1: raw_sample = raw_data[27:14];
      2'd2: raw_sample = raw_data[41:28];
      default: raw_sample = raw_data[55:42];
    endcase
  end

  // Register the raw sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_stage_valid <= 1'b0;
    end else begin
      raw_stage_valid <= raw_valid && mode_raw;
    end
  end

  // Gate by the raw valid
  // The staged word reaches the port only in the cycle after a load, when raw_stage_valid is set.
  logic raw_clock;

  clock_gate u_raw_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (raw_valid && mode_raw),
    .test_enable (test_enable),
    .gated_clk   (raw_clock)
  );

  always_ff @(posedge raw_clock or negedge rst_n) begin
    if (!rst_n) begin
      raw_stage_frame <= 1'b0;
      raw_stage_sample <= '0;
    end else begin
      raw_stage_frame <= raw_frame[mode_lane];
      raw_stage_sample <= raw_sample;
    end
  end

  // Extend the sign and add the frame bit
  assign raw_stage_data = {raw_stage_frame, raw_stage_sample[13], raw_stage_sample};

  // Gate the port registers
  // The port is already idle and zero whenever out_valid is clear, so it needs a clock only
  // to load a word or to clear the last one.
  logic port_clock;

  clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sending || raw_stage_valid || out_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clock)
  );

  // Drive the port
  // A frame being sent finishes before raw samples take the port.
  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else if (sending) begin
      out_data <= frame_word;
      out_valid <= 1'b1;
      out_frame <= word_index == 4'd0;
    end else if (raw_stage_valid) begin
      out_data <= raw_stage_data;
      out_valid <= 1'b1;
      out_frame <= raw_stage_frame;
    end else begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end
  end

endmodule
