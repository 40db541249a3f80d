// LMS spur canceller

module lms_canceller
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic [3:0]  lane_aligned,
  input  logic [7:0]  frame_index,
  input  logic        enable,
  input  logic        update_freeze,
  input  logic [3:0]  mu_shift,
  input  logic [2:0]  spur_enable,
  input  logic [95:0] spur_freq,
  input  logic [31:0] nco_phase,
  input  logic [31:0] nco_step,
  input  logic [31:0] nco_drift,
  input  logic        in_valid,
  input  logic [1:0]  in_lane,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic        in_settling,
  input  logic        frame_start_in,
  output logic        out_valid,
  output logic [1:0]  out_lane,
  output logic [23:0] out_i,
  output logic [23:0] out_q,
  output logic        out_settling,
  output logic        frame_start_out,
  output logic        active
);

  localparam int DATA_W = LMS_OUT_W;
  localparam int REF_W = LMS_REF_W;
  localparam int WEIGHT_W = LMS_W_W;
  localparam int SUM_W = WEIGHT_W + REF_W + 1;
  localparam int ROUND_SHIFT = LMS_ESTIMATE_SHIFT;
  localparam int HIGH_W = SUM_W - ROUND_SHIFT + 2;
  localparam int STEP_SUM_W = DATA_W + REF_W + 1;
  localparam int STEP_W = STEP_SUM_W - LMS_UPDATE_SHIFT;
  localparam int WEIGHTS = 12;
  localparam int HOLD_CYCLES = 8;
  localparam logic signed [WEIGHT_W+1:0] WEIGHT_MAX = (WEIGHT_W+2)'(2 ** (WEIGHT_W - 1) - 1);
  localparam logic signed [WEIGHT_W+1:0] WEIGHT_MIN = -(WEIGHT_W+2)'(2 ** (WEIGHT_W - 1));
  localparam logic signed [HIGH_W+1:0] DATA_MAX = (HIGH_W+2)'(2 ** (DATA_W - 1) - 1);
  localparam logic signed [HIGH_W+1:0] DATA_MIN = -(HIGH_W+2)'(2 ** (DATA_W - 1));

  // Spur phases
  logic [37:0] spur_phase_fine [3];
  logic [31:0] spur_phase [3];

  // Reference angles
  logic [9:0] reference_angle [3];
  logic [9:0] running_angle [3];
  logic [3:0] hold_count;
  logic       frame_hold;
  logic [2:0]  cycle_count;
  logic [3:0]  lane_released;
  logic [1:0]  lane_origin [4];
  logic [2:0]  origin_cycle [4];
  logic [1:0]  lane_quarter [4];
  logic [2:0]  lane_offset [4];
  logic        correction_due;
  logic [9:0]  next_correction [3];
  logic [9:0]  work_correction [3];

  // Table reads
  logic                    prime_start;
  logic [1:0]              prime_step;
  logic                    priming;
  logic                    own_priming;
  logic                    prime_new_frame;
  logic                    new_frame_angles;
  logic                    error_reads;
  logic                    stream_step;
  logic [2:0]              table_index;
  logic [9:0]              index_angle;
  logic [9:0]              table_correction;
  logic [9:0]              table_angle;
  logic                    table_advance;
  logic signed [REF_W-1:0] table_value;
  logic                    held_load;
  logic signed [REF_W-1:0] held_cosine;

  // Input buffer
  logic [DATA_W-1:0] buffer_i [4];
  logic [DATA_W-1:0] buffer_q [4];
  logic              buffer_settling [4];
  logic [3:0]        pending;

  // Lane slot
  logic       slot_start;
  logic       slot_running;
  logic [3:0] slot_step;
  logic [1:0] slot_lane;
  logic [1:0] next_lane;
  logic [2:0] work_spur_on;
  logic       work_update;
  logic [3:0] work_mu;
  logic       estimate_step;
  logic       error_step;
  logic [1:0] operand_spur;
  logic       operand_spur_on;

  // Weights and their read ports
  logic signed [WEIGHT_W-1:0] weight_re [WEIGHTS];
  logic signed [WEIGHT_W-1:0] weight_im [WEIGHTS];
  logic [3:0]                 read_index;
  logic                       estimate_read;
  logic                       early_read;
  logic                       early_done;
  logic [3:0]                 real_index;
  logic [3:0]                 imaginary_index;
  logic signed [WEIGHT_W-1:0] real_port;
  logic signed [WEIGHT_W-1:0] imaginary_port;
  logic signed [WEIGHT_W-1:0] early_weight;

  // Multiplier operands and tags
  logic signed [WEIGHT_W-1:0] operand_a0;
  logic signed [WEIGHT_W-1:0] operand_a1;
  logic signed [REF_W-1:0]    operand_b0;
  logic signed [REF_W-1:0]    operand_b1;
  logic signed [REF_W-1:0]    negated;
  logic signed [SUM_W-1:0]    product_sum;
  logic [2:0] tag_estimate;
  logic [2:0] tag_update;
  logic [2:0] tag_imaginary;
  logic [1:0] tag_spur [3];
  logic [1:0] tag_lane [3];
  logic [3:0] tag_mu [3];

  // Estimate accumulators
  logic [ROUND_SHIFT:0]     low_total;
  logic signed [HIGH_W-1:0] high_total;
  logic [ROUND_SHIFT-1:0]   accumulator_low [2];
  logic                     accumulator_carry [2];
  logic signed [HIGH_W-1:0] accumulator_high [2];
  logic signed [HIGH_W+1:0] difference_i;
  logic signed [HIGH_W+1:0] difference_q;

  // Weight update
  logic signed [STEP_W-1:0]   step_unscaled;
  logic [3:0]                 step_mu;
  logic signed [STEP_W-1:0]   weight_step;
  logic signed [WEIGHT_W-1:0] weight_old;
  logic signed [WEIGHT_W+1:0] weight_sum;
  logic signed [WEIGHT_W-1:0] weight_next;
  logic signed [WEIGHT_W-1:0] weight_new;
  logic [1:0] update_stage;
  logic [1:0] update_imaginary;
  logic [3:0] update_index [2];
  logic [3:0] product_index;

  // Advance spur phases every core cycle
  // The spur phases never restart on sync, so a realignment moves the reference with the NCO phase only.
  // They advance by a 64th of the per-sample step every core cycle, so that a frame grid moved by any
  // number of cycles still samples the spur phase at the true output instant. The step is signed, so a
  // spur below the channel centre turns back by its own 64th and not by a 64th of a turn more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        spur_phase_fine[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        spur_phase_fine[s] <= spur_phase_fine[s] + {{6{spur_freq[32*s+31]}}, spur_freq[32*s +: 32]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      spur_phase[s] = spur_phase_fine[s][37:6];
    end
  end

  // Step the NCO phase back to the filters' centre
  logic [31:0] centre_phase;

  phase_centre u_centre (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (nco_phase),
    .step      (nco_step),
    .drift     (nco_drift),
    .centre    (centre_phase)
  );

  // Count core cycles modulo 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 3'd1;
    end
  end

  // Follow each lane's framed sample from its first release
  // The demodulator restarts its quarter-rate mixing at each lane's framed sample, which turns that
  // lane's output a quarter turn back for each lane sample that the framed sample moves. The
  // framed sample can also move against the sync by up to three core cycles, as the lane's phase
  // and its edge in the window fall, so each lane keeps that offset too. Both count from the
  // lane's first release at which it was aligned.
  logic restart_clock;

  clock_gate u_restart_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (restart),
    .test_enable (test_enable),
    .gated_clk   (restart_clock)
  );

  always_ff @(posedge restart_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_released <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_origin[lane] <= '0;
        origin_cycle[lane] <= '0;
        lane_quarter[lane] <= '0;
        lane_offset[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_aligned[lane]) begin
          lane_released[lane] <= 1'b1;
          if (!lane_released[lane]) begin
            lane_origin[lane] <= frame_index[lane*2 +: 2];
            origin_cycle[lane] <= cycle_count;
            lane_quarter[lane] <= 2'd0;
            lane_offset[lane] <= 3'd0;
          end else begin
            lane_quarter[lane] <= frame_index[lane*2 +: 2] - lane_origin[lane];
            lane_offset[lane] <= {frame_index[lane*2 +: 2] - lane_origin[lane], 1'b0} - (cycle_count - origin_cycle[lane]);
          end
        end
      end
    end
  end

  // Correct the next lane's angles
  // The correction turns each spur by the lane's quarter turns back and by its offset in core
  // cycles forward, rounded to the angle's step. The step per core cycle is the top 12 bits of the
  // SPUR_FREQ that the spur phases add at that time, so a changed SPUR_FREQ enters with the next
  // correction. It is due again one cycle after a restart or a slot start, which change the counts
  // or the next lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_due <= 1'b0;
    end else begin
      correction_due <= restart || slot_start;
    end
  end

  logic signed [14:0] offset_turn [3];
  logic [9:0]         lane_correction [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      offset_turn[s] = 15'($signed(lane_offset[next_lane])) * 15'($signed(spur_freq[32*s+20 +: 12])) + 15'sd128;
      lane_correction[s] = 10'(offset_turn[s] >>> 8) - {lane_quarter[next_lane], 8'd0};
    end
  end

  logic correction_clock;

  clock_gate u_correction_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (correction_due),
    .test_enable (test_enable),
    .gated_clk   (correction_clock)
  );

  always_ff @(posedge correction_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        next_correction[s] <= '0;
      end
    end else begin
      next_correction <= lane_correction;
    end
  end

  // Take reference angles at the frame start
  logic angle_clock;

  clock_gate u_angle_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (frame_start_in),
    .test_enable (test_enable),
    .gated_clk   (angle_clock)
  );

  always_ff @(posedge angle_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        reference_angle[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        reference_angle[s] <= 10'((spur_phase[s] - centre_phase) >> 22);
      end
    end
  end

  // Hold lane 0 for eight cycles after a frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      if (frame_start_in) begin
        hold_count <= 4'(HOLD_CYCLES);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  assign frame_hold = hold_count != '0;

  // Buffer each lane until its output
  for (genvar lane = 0; lane < 4; lane++) begin : g_buffer
    logic              buffer_clock;
    logic [DATA_W-1:0] sample_i;
    logic [DATA_W-1:0] sample_q;
    logic              sample_settling;

    // Gate by the lane of the input
    clock_gate u_buffer_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (in_valid && in_lane == 2'(lane)),
      .test_enable (test_enable),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
      if (!rst_n) begin
        sample_i <= '0;
        sample_q <= '0;
        sample_settling <= 1'b0;
      end else begin
        sample_i <= in_i;
        sample_q <= in_q;
        sample_settling <= in_settling;
      end
    end

    assign buffer_i[lane] = sample_i;
    assign buffer_q[lane] = sample_q;
    assign buffer_settling[lane] = sample_settling;
  end

  // Mark the lanes waiting for a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (restart) begin
        pending <= '0;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (in_valid && in_lane == 2'(lane)) begin
            pending[lane] <= 1'b1;
          end else if (slot_start && next_lane == 2'(lane)) begin
            pending[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Start one lane every 16 cycles at most
  // Lane 0 waits out the hold of its frame, and every lane of the frame then uses its references.
  // The controls are taken at the start, so a lane is never half processed under a changed setting.
  assign slot_start = (!slot_running || slot_step == 4'd15) && pending[next_lane]
                      && !(next_lane == 2'd0 && frame_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_running <= 1'b0;
      slot_step <= '0;
      next_lane <= '0;
    end else begin
      if (slot_start) begin
        slot_running <= 1'b1;
        slot_step <= '0;
        next_lane <= next_lane + 2'd1;
      end else if (slot_running) begin
        slot_running <= slot_step != 4'd15;
        slot_step <= slot_step + 4'd1;
      end

      if (restart) begin
        next_lane <= '0;
      end
    end
  end

  // Gate the slot controls
  logic work_clock;

  clock_gate u_work_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_start),
    .test_enable (test_enable),
    .gated_clk   (work_clock)
  );

  always_ff @(posedge work_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_lane <= '0;
      work_spur_on <= '0;
      work_update <= 1'b0;
      work_mu <= '0;
      for (int s = 0; s < 3; s++) begin
        work_correction[s] <= '0;
      end
    end else begin
      slot_lane <= next_lane;
      work_spur_on <= enable ? spur_enable : 3'b000;
      work_update <= enable && !update_freeze && !buffer_settling[next_lane];
      work_mu <= mu_shift;
      work_correction <= next_correction;
    end
  end

  // Gate the angles of the running frame
  logic running_clock;

  clock_gate u_running_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_start && next_lane == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (running_clock)
  );

  always_ff @(posedge running_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        running_angle[s] <= '0;
      end
    end else begin
      running_angle <= reference_angle;
    end
  end

  // Prime the table
  // Three table steps leave the cosine of spur 0 in the held register, its sine at the table
  // output and the cosine of spur 1 in the table's first stage, as steps 0 and 10 of a slot read
  // them. A slot primes its weight steps in steps 7 to 9 and the next slot in steps 13 to 15.
  // A restart, or the angles of a new frame while lane 0 is next, prime again unless a slot is
  // before its step 13; the next slot cannot start within three cycles of either.
  assign own_priming = slot_running && slot_step >= 4'd7 && slot_step <= 4'd9;
  assign prime_start = slot_running && (slot_step == 4'd7 || slot_step == 4'd13)
                       || (restart && !slot_start || hold_count == 4'(HOLD_CYCLES) && next_lane == 2'd0)
                          && !(slot_running && slot_step < 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_step <= '0;
      prime_new_frame <= 1'b0;
    end else begin
      if (prime_start) begin
        prime_step <= 2'd1;
        prime_new_frame <= new_frame_angles;
      end else if (prime_step == 2'd2) begin
        prime_step <= 2'd0;
      end else if (prime_step != 2'd0) begin
        prime_step <= prime_step + 2'd1;
      end
    end
  end

  assign priming = prime_start || prime_step != 2'd0;

  // Select the table angle
  // Index 0 to 5 is the cosine and sine of spurs 0, 1 and 2. The next slot takes the new frame's
  // angles when it is lane 0, which a restart makes it. The choice is kept for the whole priming.
  // The estimate subtracts the product of each sine in its even step, so its sines are read
  // half a turn on, which the table returns negated.
  assign stream_step = slot_running && (slot_step <= 4'd2 || slot_step >= 4'd10 && slot_step <= 4'd12);
  assign error_reads = own_priming || slot_running && slot_step >= 4'd10 && slot_step <= 4'd12;
  assign new_frame_angles = prime_start ? !own_priming && (next_lane == 2'd0 || restart) : prime_new_frame;

  always_comb begin
    if (priming) begin
      table_index = 3'(prime_start ? 2'd0 : prime_step);
    end else if (slot_step <= 4'd2) begin
      table_index = 3'(slot_step) + 3'd3;
    end else begin
      table_index = 3'(slot_step - 4'd7);
    end
  end

  always_comb begin
    case (table_index[2:1])
      2'd0: index_angle = priming && new_frame_angles ? reference_angle[0] : running_angle[0];
      2'd1: index_angle = priming && new_frame_angles ? reference_angle[1] : running_angle[1];
      default: index_angle = priming && new_frame_angles ? reference_angle[2] : running_angle[2];
    endcase
  end

  // Correct the angle for the lane that the read serves
  // A priming for the next slot serves the next lane, and the slot's own reads the slot's lane.
  always_comb begin
    case (table_index[2:1])
      2'd0: table_correction = priming && !own_priming ? next_correction[0] : work_correction[0];
      2'd1: table_correction = priming && !own_priming ? next_correction[1] : work_correction[1];
      default: table_correction = priming && !own_priming ? next_correction[2] : work_correction[2];
    endcase
  end

  assign table_angle = index_angle + table_correction + (table_index[0] ? (error_reads ? 10'd0 : 10'd512) : 10'd256);

  // Gate the table clock
  // The table holds its stages between reads, so a primed table waits for its slot.
  logic table_clock;

  assign table_advance = priming || stream_step || slot_running && slot_step == 4'd3;

  clock_gate u_table_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (table_advance),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  sine_table u_table (
    .clk(table_clock),
    .rst_n(rst_n),
    .angle(table_angle),
    .value(table_value)
  );

  // Hold each cosine until its sine leaves the table
  logic held_clock;

  assign held_load = prime_step == 2'd2
                     || slot_running && (slot_step == 4'd1 || slot_step == 4'd3 || slot_step == 4'd11 || slot_step == 4'd13);

  clock_gate u_held_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_cosine <= '0;
    end else begin
      held_cosine <= table_value;
    end
  end

  // Select the multiplier operands
  // Steps 0 to 5 form the estimate and steps 10 to 15 the weight steps, one sum of two products per
  // step. An odd step reuses the references of the step before it, and the estimate also its weights.
  // The real estimate and the imaginary weight step subtract the second product, so its reference
  // is negated. The table returns the estimate's sines negated, and an odd step negates the
  // register. Every table value stays within 18 bits when negated.
  assign estimate_step = slot_running && slot_step < 4'd6;
  assign error_step = slot_running && slot_step >= 4'd10;
  assign estimate_read = estimate_step && !slot_step[0];
  assign operand_spur = estimate_step ? 2'(slot_step[3:1]) : 2'((slot_step - 4'd10) >> 1);
  assign operand_spur_on = work_spur_on[operand_spur];
  assign read_index = 4'(slot_lane * 3 + operand_spur);
  assign negated = -operand_b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a0 <= '0;
      operand_a1 <= '0;
      operand_b0 <= '0;
      operand_b1 <= '0;
      tag_estimate <= '0;
      tag_update <= '0;
      tag_imaginary <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_spur[stage] <= '0;
        tag_lane[stage] <= '0;
        tag_mu[stage] <= '0;
      end
    end else begin
      if (estimate_read) begin
        operand_a0 <= operand_spur_on ? real_port : '0;
        operand_a1 <= operand_spur_on ? imaginary_port : '0;
        operand_b0 <= held_cosine;
        operand_b1 <= table_value;
      end else if (estimate_step) begin
        operand_b0 <= negated;
        operand_b1 <= operand_b0;
      end else if (error_step) begin
        operand_a0 <= WEIGHT_W'($signed(slot_step[0] ? out_q : out_i));
        operand_a1 <= WEIGHT_W'($signed(slot_step[0] ? out_i : out_q));
        if (!slot_step[0]) begin
          operand_b0 <= held_cosine;
        end
        operand_b1 <= slot_step[0] ? negated : table_value;
      end

      tag_estimate <= {tag_estimate[1:0], estimate_step};
      tag_update <= {tag_update[1:0], error_step && operand_spur_on && work_update};
      tag_imaginary <= {tag_imaginary[1:0], slot_step[0]};
      tag_spur[0] <= operand_spur;
      tag_lane[0] <= slot_lane;
      tag_mu[0] <= work_mu;
      for (int stage = 1; stage < 3; stage++) begin
        tag_spur[stage] <= tag_spur[stage-1];
        tag_lane[stage] <= tag_lane[stage-1];
        tag_mu[stage] <= tag_mu[stage-1];
      end
    end
  end

  pipelined_multiplier #(
    .A_WIDTH(WEIGHT_W),
    .B_WIDTH(REF_W)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a0(operand_a0),
    .b0(operand_b0),
    .a1(operand_a1),
    .b1(operand_b1),
    .sum(product_sum)
  );

  // Accumulate the estimate in two parts
  // The low part starts from the rounding constant; its carry enters the high part one step later.
  logic                     estimate_imaginary;
  logic                     estimate_first;
  logic [ROUND_SHIFT-1:0]   base_low;
  logic                     base_carry;
  logic signed [HIGH_W-1:0] base_high;

  assign estimate_imaginary = tag_imaginary[2];
  assign estimate_first = tag_spur[2] == 2'd0;
  assign base_low = estimate_first ? ROUND_SHIFT'(2 ** (ROUND_SHIFT - 1)) : accumulator_low[estimate_imaginary];
  assign base_carry = estimate_first ? 1'b0 : accumulator_carry[estimate_imaginary];
  assign base_high = estimate_first ? '0 : accumulator_high[estimate_imaginary];
  assign low_total = {1'b0, base_low} + {1'b0, product_sum[ROUND_SHIFT-1:0]};
  assign high_total = base_high + HIGH_W'($signed(product_sum[SUM_W-1:ROUND_SHIFT])) + HIGH_W'(base_carry);

  for (genvar part = 0; part < 2; part++) begin : g_accumulator
    logic                     accumulator_clock;
    logic [ROUND_SHIFT-1:0]   sum_low;
    logic                     sum_carry;
    logic signed [HIGH_W-1:0] sum_high;

    // Gate by the estimate part
    clock_gate u_accumulator_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (tag_estimate[2] && estimate_imaginary == 1'(part)),
      .test_enable (test_enable),
      .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
      if (!rst_n) begin
        sum_low <= '0;
        sum_carry <= 1'b0;
        sum_high <= '0;
      end else begin
        sum_low <= low_total[ROUND_SHIFT-1:0];
        sum_carry <= low_total[ROUND_SHIFT];
        sum_high <= high_total;
      end
    end

    assign accumulator_low[part] = sum_low;
    assign accumulator_carry[part] = sum_carry;
    assign accumulator_high[part] = sum_high;
  end

  // Subtract the estimate from the buffered sample and saturate
  // The lane's buffer is written again only by its next input, which comes after step 9.
  assign difference_i = (HIGH_W+2)'($signed(buffer_i[slot_lane])) - accumulator_high[0]
                        - $signed({1'b0, accumulator_carry[0]});
  assign difference_q = (HIGH_W+2)'($signed(buffer_q[slot_lane])) - accumulator_high[1]
                        - $signed({1'b0, accumulator_carry[1]});

  function automatic logic [DATA_W-1:0] saturate_data(input logic signed [HIGH_W+1:0] value);
    if (value > DATA_MAX) begin
      return DATA_MAX[DATA_W-1:0];
    end else if (value < DATA_MIN) begin
      return DATA_MIN[DATA_W-1:0];
    end
    return value[DATA_W-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      out_valid <= slot_running && slot_step == 4'd9;
      active <= enable && spur_enable != 3'b000;
    end
  end

  // Gate the output sample
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_running && slot_step == 4'd9),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_lane <= '0;
      out_i <= '0;
      out_q <= '0;
      out_settling <= 1'b0;
    end else begin
      out_lane <= slot_lane;
      out_i <= saturate_data(difference_i);
      out_q <= saturate_data(difference_q);
      out_settling <= buffer_settling[slot_lane];
    end
  end

  // Mark the frame start at the output of lane 0
  assign frame_start_out = out_valid && out_lane == 2'd0;

  // Delay the update tags
  assign product_index = 4'(tag_lane[2] * 3 + tag_spur[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= '0;
      update_imaginary <= '0;
      update_index[0] <= '0;
      update_index[1] <= '0;
    end else begin
      update_stage <= {update_stage[0], tag_update[2]};
      update_imaginary <= {update_imaginary[0], tag_imaginary[2]};
      update_index[0] <= product_index;
      update_index[1] <= update_index[0];
    end
  end

  // Share two read ports between the estimate and the weight steps
  // A weight step reads its old weight one cycle early into a register, unless the estimate reads
  // in that cycle; it then reads in its own cycle, in which the estimate never reads. Consecutive
  // weight steps alternate between a real and an imaginary weight, so they never need one port.
  assign early_read = tag_update[2] && !estimate_read;
  assign real_index = estimate_read ? read_index
                      : tag_update[2] && !tag_imaginary[2] ? product_index : update_index[0];
  assign imaginary_index = estimate_read ? read_index
                           : tag_update[2] && tag_imaginary[2] ? product_index : update_index[0];
  assign real_port = weight_re[real_index];
  assign imaginary_port = weight_im[imaginary_index];

  logic early_clock;

  clock_gate u_early_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (early_read),
    .test_enable (test_enable),
    .gated_clk   (early_clock)
  );

  always_ff @(posedge early_clock or negedge rst_n) begin
    if (!rst_n) begin
      early_weight <= '0;
    end else begin
      early_weight <= tag_imaginary[2] ? imaginary_port : real_port;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_done <= 1'b0;
    end else begin
      early_done <= early_read;
    end
  end

  // Take the step before the step size
  // The sum of two error products fits in STEP_SUM_W bits, so the fixed shift is a slice of it.
  // The step size comes with the step from its slot, because a slot's last steps reach this
  // register after the next slot has taken its controls.
  logic step_clock;

  clock_gate u_step_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (tag_update[2]),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_unscaled <= '0;
      step_mu <= '0;
    end else begin
      step_unscaled <= product_sum[STEP_SUM_W-1:LMS_UPDATE_SHIFT];
      step_mu <= tag_mu[2];
    end
  end

  // Step the weight and saturate
  assign weight_step = step_unscaled >>> step_mu;
  assign weight_old = early_done ? early_weight : update_imaginary[0] ? imaginary_port : real_port;
  assign weight_sum = (WEIGHT_W+2)'(weight_old) + (WEIGHT_W+2)'(weight_step);

  always_comb begin
    if (weight_sum > WEIGHT_MAX) begin
      weight_next = WEIGHT_MAX[WEIGHT_W-1:0];
    end else if (weight_sum < WEIGHT_MIN) begin
      weight_next = WEIGHT_MIN[WEIGHT_W-1:0];
    end else begin
      weight_next = weight_sum[WEIGHT_W-1:0];
    end
  end

  // Gate by the update stage
  // The new weight is written one cycle later.
  logic scale_clock;

  clock_gate u_scale_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (update_stage[0]),
    .test_enable (test_enable),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock or negedge rst_n) begin
    if (!rst_n) begin
      weight_new <= '0;
    end else begin
      weight_new <= weight_next;
    end
  end

  for (genvar index = 0; index < WEIGHTS; index++) begin : g_weight
    logic                       real_clock;
    logic                       imaginary_clock;
    logic signed [WEIGHT_W-1:0] real_value;
    logic signed [WEIGHT_W-1:0] imaginary_value;

    // Gate the real weight
    clock_gate u_real_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (update_stage[1] && !update_imaginary[1] && update_index[1] == 4'(index)),
      .test_enable (test_enable),
      .gated_clk   (real_clock)
    );

    always_ff @(posedge real_clock or negedge rst_n) begin
      if (!rst_n) begin
        real_value <= '0;
      end else begin
        real_value <= weight_new;
      end
    end

    // Gate the imaginary weight
    clock_gate u_imaginary_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (update_stage[1] && update_imaginary[1] && update_index[1] == 4'(index)),
      .test_enable (test_enable),
      .gated_clk   (imaginary_clock)
    );

    always_ff @(posedge imaginary_clock or negedge rst_n) begin
      if (!rst_n) begin
        imaginary_value <= '0;
      end else begin
        imaginary_value <= weight_new;
      end
    end

    assign weight_re[index] = real_value;
    assign weight_im[index] = imaginary_value;
  end

endmodule
