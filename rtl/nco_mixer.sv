// NCO mixer

module nco_mixer
  import ddc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 restart,
  input  logic [31:0]          nco_freq,
  input  logic [31:0]          nco_drift,
  input  logic                 nco_load,
  input  logic                 in_valid,
  input  logic [79:0]          in_i,
  input  logic [79:0]          in_q,
  output logic                 out_valid,
  output logic [1:0]           out_lane,
  output logic [NCO_OUT_W-1:0] out_i,
  output logic [NCO_OUT_W-1:0] out_q,
  output logic [31:0]          nco_phase,
  output logic [31:0]          nco_step
);

  localparam int IN_W = 20;
  localparam int PRODUCT_W = IN_W + 18;
  localparam int HIGH_W = PRODUCT_W - NCO_SHIFT + 1;
  localparam logic signed [HIGH_W-1:0] OUT_MAX = (HIGH_W)'(2 ** (NCO_OUT_W - 1) - 1);
  localparam logic signed [HIGH_W-1:0] OUT_MIN = -(HIGH_W)'(2 ** (NCO_OUT_W - 1));

  logic        phase_enable;
  logic        phase_clock;
  logic        frequency_enable;
  logic        frequency_clock;
  logic [31:0] phase;
  logic [23:0] frequency_low;
  logic [23:0] frequency_high;
  logic        drift_carry;
  logic        high_pending;

  logic [IN_W-1:0] hold_i [2];
  logic [IN_W-1:0] hold_q [2];
  logic [IN_W-1:0] wait_i;
  logic [IN_W-1:0] lane2_i;
  logic [IN_W-1:0] lane2_q;
  logic [IN_W-1:0] lane3_i;
  logic [IN_W-1:0] lane3_q;
  logic [IN_W-1:0] lane_i;
  logic [IN_W-1:0] lane_q;
  logic [9:0]      sample_angle;
  logic            sample_clock;
  logic            lane2_clock;
  logic            mixing_clock;

  logic [3:0]               lookup_stage;
  logic [9:0]               table_angle;
  logic signed [17:0]       table_value;
  logic signed [17:0]       sine_hold;

  logic       lane_active;
  logic [2:0] lane_step;

  logic signed [IN_W-1:0]   operand_data0;
  logic signed [IN_W-1:0]   operand_data1;
  logic signed [17:0]       operand_coef0;
  logic signed [17:0]       operand_coef1;
  logic signed [PRODUCT_W-1:0] product0;
  logic signed [PRODUCT_W-1:0] product1;

  logic [2:0] valid_pipe;
  logic [2:0] pass_pipe;
  logic [1:0] lane_pipe [3];

  logic [NCO_SHIFT+1:0]     low_sum;
  logic [1:0]               round_carry;
  logic signed [HIGH_W-1:0] high_sum;
  logic signed [HIGH_W-1:0] rounded;
  logic [NCO_OUT_W-1:0]     saturated;
  logic [NCO_OUT_W-1:0]     first_result;
  logic                     first_enable;
  logic                     second_enable;
  logic                     first_clock;
  logic                     second_clock;

  assign nco_phase = phase;
  assign nco_step = {frequency_high, frequency_low[23:16]};

  // Gate the phase clock
  assign phase_enable = restart || in_valid;

  clock_gate u_phase_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (phase_enable),
    .test_enable (test_enable),
    .gated_clk   (phase_clock)
  );

  // Advance the phase
  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else if (in_valid) begin
      phase <= phase + {frequency_high, frequency_low[23:16]};
    end
  end

  // Gate the frequency clock
  // The enable also covers the cycle after each input, in which the upper half of the add is stored.
  assign frequency_enable = restart || nco_load || in_valid || high_pending;

  clock_gate u_frequency_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (frequency_enable),
    .test_enable (test_enable),
    .gated_clk   (frequency_clock)
  );

  // Advance the frequency
  // The 48-bit frequency add is split over two cycles. Its upper half settles long before the next sample.
  always_ff @(posedge frequency_clock or negedge rst_n) begin
    if (!rst_n) begin
      frequency_low <= '0;
      frequency_high <= '0;
      drift_carry <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      if (restart || nco_load) begin
        frequency_high <= nco_freq[31:8];
        frequency_low <= {nco_freq[7:0], 16'h0000};
        drift_carry <= 1'b0;
        high_pending <= 1'b0;
      end else if (in_valid) begin
        {drift_carry, frequency_low} <= {1'b0, frequency_low} + {1'b0, nco_drift[23:0]};
        high_pending <= 1'b1;
      end else if (high_pending) begin
        frequency_high <= frequency_high + {{16{nco_drift[31]}}, nco_drift[31:24]} + {23'd0, drift_carry};
        high_pending <= 1'b0;
      end
    end
  end

  // Gate the sample clock
  clock_gate u_sample_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clock)
  );

  // Hold lanes 0 and 1, and I of lane 3
  // The input is HB2's result register, which moves down by one word in each cycle after
  // in_valid, so lanes 2 and 3 are taken later from lower places. I of lane 3 leaves it
  // before lane 3 can be taken, so it waits here.
  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        hold_i[lane] <= '0;
        hold_q[lane] <= '0;
      end
      wait_i <= '0;
      sample_angle <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        hold_i[lane] <= in_i[IN_W*lane +: IN_W];
        hold_q[lane] <= in_q[IN_W*lane +: IN_W];
      end
      wait_i <= in_i[IN_W*3 +: IN_W];
      sample_angle <= phase[31:22];
    end
  end

  // Gate lane 2 on the second lookup stage
  clock_gate u_lane2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lookup_stage[1]),
    .test_enable (test_enable),
    .gated_clk   (lane2_clock)
  );

  // Take lane 2 two places down
  // Lanes 2 and 3 must outlast the next in_valid, which reloads the hold registers while they
  // are still being mixed.
  always_ff @(posedge lane2_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane2_i <= '0;
      lane2_q <= '0;
    end else begin
      lane2_i <= in_i[IN_W-1:0];
      lane2_q <= in_q[IN_W-1:0];
    end
  end

  // Gate the mixing clock
  clock_gate u_mixing_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lookup_stage[3]),
    .test_enable (test_enable),
    .gated_clk   (mixing_clock)
  );

  // Take lane 3, its Q four places down, and hold the sine
  // The sine reaches the table output in this cycle and is held until the last lane step.
  always_ff @(posedge mixing_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane3_i <= '0;
      lane3_q <= '0;
      sine_hold <= '0;
    end else begin
      lane3_i <= wait_i;
      lane3_q <= in_i[IN_W*3 +: IN_W];
      sine_hold <= table_value;
    end
  end

  // Check that the input moved down one word per cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_stage[1] |-> in_i[IN_W-1:0] == $past(in_i[IN_W*2 +: IN_W], 2) && in_q[IN_W-1:0] == $past(in_q[IN_W*2 +: IN_W], 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_stage[3] |-> in_i[IN_W*3 +: IN_W] == $past(in_q[IN_W*3 +: IN_W], 4));

  // Look up sine, then cosine
  // The cosine reaches the table output in the first lane step, which loads it as an operand.
  assign table_angle = lookup_stage[2] ? sample_angle + 10'd256 : sample_angle;

  sine_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .angle(table_angle),
    .value(table_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage <= '0;
    end else if (restart) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[2:0], in_valid};
    end
  end

  // Step through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_step <= '0;
    end else if (restart) begin
      lane_active <= 1'b0;
      lane_step <= '0;
    end else if (lookup_stage[3]) begin
      lane_active <= 1'b1;
      lane_step <= '0;
    end else if (lane_active) begin
      lane_active <= lane_step != 3'd7;
      lane_step <= lane_step + 3'd1;
    end
  end

  // Select operands
  // The first pass forms I cos + Q sin, the second Q cos - I sin.
  assign lane_i = lane_step[2] ? (lane_step[1] ? lane3_i : lane2_i) : hold_i[lane_step[1]];
  assign lane_q = lane_step[2] ? (lane_step[1] ? lane3_q : lane2_q) : hold_q[lane_step[1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_data0 <= '0;
      operand_data1 <= '0;
      operand_coef0 <= '0;
      operand_coef1 <= '0;
    end else if (lane_active) begin
      operand_data0 <= lane_step[0] ? lane_q : lane_i;
      operand_data1 <= lane_step[0] ? lane_i : lane_q;
      if (lane_step == 3'd0) begin
        operand_coef0 <= table_value;
      end
      operand_coef1 <= lane_step[0] ? -sine_hold : sine_hold;
    end
  end

  // Multiply
  // Both operands come straight from registers, so one stage holds the whole 20 x 18 array.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
    end else begin
      product0 <= operand_data0 * operand_coef0;
      product1 <= operand_data1 * operand_coef1;
    end
  end

  // Track valid, pass and lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      pass_pipe <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        lane_pipe[stage] <= '0;
      end
    end else begin
      if (restart) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[1:0], lane_active};
      end
      pass_pipe <= {pass_pipe[1:0], lane_step[0]};
      lane_pipe[0] <= lane_step[2:1];
      for (int stage = 1; stage < 3; stage++) begin
        lane_pipe[stage] <= lane_pipe[stage-1];
      end
    end
  end

  // Add the products in two parts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_carry <= '0;
      high_sum <= '0;
    end else begin
      round_carry <= low_sum[NCO_SHIFT+1:NCO_SHIFT];
      high_sum <= (HIGH_W)'(product0 >>> NCO_SHIFT) + (HIGH_W)'(product1 >>> NCO_SHIFT);
    end
  end

  assign low_sum = {2'b00, product0[NCO_SHIFT-1:0]} + {2'b00, product1[NCO_SHIFT-1:0]}
                   + (NCO_SHIFT+2)'(2 ** (NCO_SHIFT - 1));

  // Round and saturate
  assign rounded = high_sum + $signed({1'b0, round_carry});

  always_comb begin
    if (rounded > OUT_MAX) begin
      saturated = OUT_MAX[NCO_OUT_W-1:0];
    end else if (rounded < OUT_MIN) begin
      saturated = OUT_MIN[NCO_OUT_W-1:0];
    end else begin
      saturated = rounded[NCO_OUT_W-1:0];
    end
  end

  // Gate the first pass
  assign first_enable  = valid_pipe[2] && !pass_pipe[2];

  clock_gate u_first_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (first_enable),
    .test_enable (test_enable),
    .gated_clk   (first_clock)
  );

  // Gate the output pair
  assign second_enable = valid_pipe[2] && pass_pipe[2];

  clock_gate u_second_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (second_enable),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  // Pair the two passes at the output
  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_result <= '0;
    end else begin
      first_result <= saturated;
    end
  end

  // Flag the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_enable && !restart;
    end
  end

  // Present the pair
  // The array reads I only with out_valid, when the first result still holds the lane's
  // first pass, so the port takes it straight from that register.
  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_lane <= '0;
      out_q <= '0;
    end else begin
      out_lane <= lane_pipe[2];
      out_q <= saturated;
    end
  end

  assign out_i = first_result;

endmodule
