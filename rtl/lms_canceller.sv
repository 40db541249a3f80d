// LMS spur canceller

module lms_canceller
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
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
  localparam int PRODUCT_W = WEIGHT_W + REF_W;
  localparam int ROUND_SHIFT = LMS_ESTIMATE_SHIFT;
  localparam int HIGH_W = PRODUCT_W - ROUND_SHIFT + 3;
  localparam int ERROR_PRODUCT_W = DATA_W + REF_W;
  localparam int SPLIT = ERROR_PRODUCT_W / 2;
  localparam int STEP_SUM_W = ERROR_PRODUCT_W + 1;
  localparam int STEP_W = STEP_SUM_W - LMS_UPDATE_SHIFT;
  localparam int WEIGHTS = 12;
  localparam logic signed [WEIGHT_W+1:0] WEIGHT_MAX = (WEIGHT_W+2)'(2 ** (WEIGHT_W - 1) - 1);
  localparam logic signed [WEIGHT_W+1:0] WEIGHT_MIN = -(WEIGHT_W+2)'(2 ** (WEIGHT_W - 1));
  localparam logic signed [HIGH_W+1:0] DATA_MAX = (HIGH_W+2)'(2 ** (DATA_W - 1) - 1);
  localparam logic signed [HIGH_W+1:0] DATA_MIN = -(HIGH_W+2)'(2 ** (DATA_W - 1));

  // Spur phases
  logic [37:0] spur_phase_fine [3];
  logic [31:0] spur_phase [3];

  // Reference lookup
  logic [9:0]              reference_angle [3];
  logic                    lookup_busy;
  logic [2:0]              lookup_step;
  logic [7:0]              lookup_valid;
  logic [9:0]              table_angle;
  logic signed [REF_W-1:0] table_value;
  logic signed [REF_W-1:0] next_cosine [3];
  logic signed [REF_W-1:0] next_sine [3];
  logic signed [REF_W-1:0] cosine [3];
  logic signed [REF_W-1:0] sine [3];

  // Input buffer
  logic [DATA_W-1:0] buffer_i [4];
  logic [DATA_W-1:0] buffer_q [4];
  logic              buffer_settling [4];
  logic [3:0]        pending;

  // Lane slot
  logic              slot_start;
  logic              slot_running;
  logic [3:0]        slot_step;
  logic [1:0]        slot_lane;
  logic [1:0]        next_lane;
  logic [DATA_W-1:0] work_i;
  logic [DATA_W-1:0] work_q;
  logic              work_settling;
  logic [2:0]        work_spur_on;
  logic              work_update;
  logic              estimate_step;
  logic              error_step;
  logic [1:0]        operand_spur;
  logic              operand_spur_on;

  // Weights
  logic signed [WEIGHT_W-1:0] weight_re [WEIGHTS];
  logic signed [WEIGHT_W-1:0] weight_im [WEIGHTS];
  logic [3:0]                 read_index;

  // Multiplier operands and tags
  logic signed [WEIGHT_W-1:0]  operand_a0;
  logic signed [WEIGHT_W-1:0]  operand_a1;
  logic signed [REF_W-1:0]     operand_b0;
  logic signed [REF_W-1:0]     operand_b1;
  logic signed [PRODUCT_W-1:0] product0;
  logic signed [PRODUCT_W-1:0] product1;
  logic [2:0] tag_estimate;
  logic [2:0] tag_update;
  logic [2:0] tag_imaginary;
  logic [2:0] tag_first;
  logic [1:0] tag_spur [3];
  logic [1:0] tag_lane [3];

  // Estimate accumulators
  logic                       subtract;
  logic [PRODUCT_W-1:0]       product1_signed;
  logic [ROUND_SHIFT+1:0]     low_total;
  logic signed [HIGH_W-1:0]   high_total;
  logic [ROUND_SHIFT-1:0]     accumulator_low [2];
  logic [1:0]                 accumulator_carry [2];
  logic signed [HIGH_W-1:0]   accumulator_high [2];
  logic signed [HIGH_W+1:0]   difference_i;
  logic signed [HIGH_W+1:0]   difference_q;

  // Weight update
  logic [ERROR_PRODUCT_W-1:0]    error_product0;
  logic [ERROR_PRODUCT_W-1:0]    error_product1;
  logic [SPLIT:0]                step_low;
  logic signed [ERROR_PRODUCT_W-SPLIT:0] step_high;
  logic signed [STEP_SUM_W-1:0]  step_sum;
  logic signed [STEP_W-1:0]      weight_step;
  logic signed [WEIGHT_W-1:0]    weight_old;
  logic signed [WEIGHT_W+1:0]    weight_sum;
  logic signed [WEIGHT_W-1:0]    weight_new;
  logic [1:0] update_stage;
  logic [1:0] update_imaginary;
  logic [3:0] update_index [2];
  logic [3:0] product_index;

  // Advance spur phases every core cycle
  // The spur phases never restart on sync, so a realignment moves the reference with the NCO phase only.
  // They advance by a 64th of the per-sample step every core cycle, so that a frame grid moved by any
  // number of cycles still samples the spur phase at the true output instant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        spur_phase_fine[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        spur_phase_fine[s] <= spur_phase_fine[s] + {6'd0, spur_freq[32*s +: 32]};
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

  // Look up cosine and sine of each spur
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_step <= '0;
      lookup_valid <= '0;
    end else begin
      if (frame_start_in) begin
        lookup_busy <= 1'b1;
        lookup_step <= '0;
      end else if (lookup_step == 3'd7) begin
        lookup_busy <= 1'b0;
        lookup_step <= '0;
      end else if (lookup_busy) begin
        lookup_step <= lookup_step + 3'd1;
      end

      lookup_valid <= '0;
      if (lookup_busy && !frame_start_in && lookup_step < 3'd6) begin
        lookup_valid[lookup_step] <= 1'b1;
      end
    end
  end

  always_comb begin
    case (lookup_step)
      3'd0: table_angle = reference_angle[0] + 10'd256;
      3'd1: table_angle = reference_angle[0];
      3'd2: table_angle = reference_angle[1] + 10'd256;
      3'd3: table_angle = reference_angle[1];
      3'd4: table_angle = reference_angle[2] + 10'd256;
      default: table_angle = reference_angle[2];
    endcase
  end

  // Gate the table clock
  // Every angle is read while busy, and busy holds for two steps after the last one,
  // so both table stages have loaded before the table clock stops.
  logic table_clock;

  clock_gate u_table_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lookup_busy),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  sine_table u_table (
    .clk(table_clock),
    .rst_n(rst_n),
    .angle(table_angle),
    .value(table_value)
  );

  // Collect the table outputs two cycles later
  logic [5:0] table_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= '0;
    end else begin
      table_ready <= lookup_valid[5:0];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_next
    logic                    cosine_clock;
    logic                    sine_clock;
    logic signed [REF_W-1:0] cosine_value;
    logic signed [REF_W-1:0] sine_value;

    // Gate the next cosine
    clock_gate u_cosine_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (table_ready[2*s]),
      .test_enable (test_enable),
      .gated_clk   (cosine_clock)
    );

    always_ff @(posedge cosine_clock or negedge rst_n) begin
      if (!rst_n) begin
        cosine_value <= '0;
      end else begin
        cosine_value <= table_value;
      end
    end

    // Gate the next sine
    clock_gate u_sine_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (table_ready[2*s+1]),
      .test_enable (test_enable),
      .gated_clk   (sine_clock)
    );

    always_ff @(posedge sine_clock or negedge rst_n) begin
      if (!rst_n) begin
        sine_value <= '0;
      end else begin
        sine_value <= table_value;
      end
    end

    assign next_cosine[s] = cosine_value;
    assign next_sine[s] = sine_value;
  end

  // Buffer each lane until its slot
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
  // Lane 0 waits for the references of its frame, which every lane of the frame then uses.
  // The controls are taken at the start, so a lane is never half processed under a changed setting.
  assign slot_start = (!slot_running || slot_step == 4'd15) && pending[next_lane]
                      && !(next_lane == 2'd0 && (lookup_busy || table_ready != '0));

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

  // Gate the work registers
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
      work_i <= '0;
      work_q <= '0;
      work_settling <= 1'b0;
      work_spur_on <= '0;
      work_update <= 1'b0;
    end else begin
      slot_lane <= next_lane;
      work_i <= buffer_i[next_lane];
      work_q <= buffer_q[next_lane];
      work_settling <= buffer_settling[next_lane];
      work_spur_on <= enable ? spur_enable : 3'b000;
      work_update <= enable && !update_freeze && !buffer_settling[next_lane];
    end
  end

  // Gate the frame references
  logic reference_clock;

  clock_gate u_reference_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_start && next_lane == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        cosine[s] <= '0;
        sine[s] <= '0;
      end
    end else begin
      cosine <= next_cosine;
      sine <= next_sine;
    end
  end

  // Select the multiplier operands
  // Steps 0 to 5 form the estimate, steps 10 to 15 the weight steps, two real products per step.
  assign estimate_step = slot_running && slot_step < 4'd6;
  assign error_step = slot_running && slot_step >= 4'd10;
  assign operand_spur = estimate_step ? 2'(slot_step[3:1]) : 2'((slot_step - 4'd10) >> 1);
  assign operand_spur_on = work_spur_on[operand_spur];
  assign read_index = 4'(slot_lane * 3 + operand_spur);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a0 <= '0;
      operand_a1 <= '0;
      operand_b0 <= '0;
      operand_b1 <= '0;
      tag_estimate <= '0;
      tag_update <= '0;
      tag_imaginary <= '0;
      tag_first <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_spur[stage] <= '0;
        tag_lane[stage] <= '0;
      end
    end else begin
      if (estimate_step) begin
        operand_a0 <= operand_spur_on ? weight_re[read_index] : '0;
        operand_a1 <= operand_spur_on ? weight_im[read_index] : '0;
        operand_b0 <= slot_step[0] ? sine[operand_spur] : cosine[operand_spur];
        operand_b1 <= slot_step[0] ? cosine[operand_spur] : sine[operand_spur];
      end else if (error_step) begin
        operand_a0 <= WEIGHT_W'($signed(slot_step[0] ? out_q : out_i));
        operand_a1 <= WEIGHT_W'($signed(slot_step[0] ? out_i : out_q));
        operand_b0 <= cosine[operand_spur];
        operand_b1 <= sine[operand_spur];
      end

      tag_estimate <= {tag_estimate[1:0], estimate_step};
      tag_update <= {tag_update[1:0], error_step && operand_spur_on && work_update};
      tag_imaginary <= {tag_imaginary[1:0], slot_step[0]};
      tag_first <= {tag_first[1:0], slot_step[3:1] == 3'd0};
      tag_spur[0] <= operand_spur;
      tag_lane[0] <= slot_lane;
      for (int stage = 1; stage < 3; stage++) begin
        tag_spur[stage] <= tag_spur[stage-1];
        tag_lane[stage] <= tag_lane[stage-1];
      end
    end
  end

  pipelined_multiplier #(
    .A_WIDTH(WEIGHT_W),
    .B_WIDTH(REF_W)
  ) u_multiplier0 (
    .clk(clk),
    .rst_n(rst_n),
    .a(operand_a0),
    .b(operand_b0),
    .product(product0)
  );

  pipelined_multiplier #(
    .A_WIDTH(WEIGHT_W),
    .B_WIDTH(REF_W)
  ) u_multiplier1 (
    .clk(clk),
    .rst_n(rst_n),
    .a(operand_a1),
    .b(operand_b1),
    .product(product1)
  );

  // Invert the second product for the differences
  // The real estimate and the imaginary weight step subtract; the +1 enters as the low carry.
  assign subtract = tag_estimate[2] ? !tag_imaginary[2] : tag_imaginary[2];
  assign product1_signed = subtract ? ~product1 : product1;

  // Accumulate the estimate in two parts
  // The low part starts from the rounding constant; its carries enter the high part one step later.
  logic                      estimate_imaginary;
  logic [ROUND_SHIFT-1:0]    base_low;
  logic [1:0]                base_carry;
  logic signed [HIGH_W-1:0]  base_high;

  assign estimate_imaginary = tag_imaginary[2];
  assign base_low = tag_first[2] ? ROUND_SHIFT'(2 ** (ROUND_SHIFT - 1)) : accumulator_low[estimate_imaginary];
  assign base_carry = tag_first[2] ? 2'd0 : accumulator_carry[estimate_imaginary];
  assign base_high = tag_first[2] ? '0 : accumulator_high[estimate_imaginary];
  assign low_total = {2'b00, base_low} + {2'b00, product0[ROUND_SHIFT-1:0]}
                     + {2'b00, product1_signed[ROUND_SHIFT-1:0]} + (ROUND_SHIFT+2)'(subtract);
  assign high_total = base_high + HIGH_W'($signed(product0[PRODUCT_W-1:ROUND_SHIFT]))
                      + HIGH_W'($signed(product1_signed[PRODUCT_W-1:ROUND_SHIFT]))
                      + HIGH_W'(base_carry);

  for (genvar part = 0; part < 2; part++) begin : g_accumulator
    logic                     accumulator_clock;
    logic [ROUND_SHIFT-1:0]   sum_low;
    logic [1:0]               sum_carry;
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
        sum_carry <= '0;
        sum_high <= '0;
      end else begin
        sum_low <= low_total[ROUND_SHIFT-1:0];
        sum_carry <= low_total[ROUND_SHIFT+1:ROUND_SHIFT];
        sum_high <= high_total;
      end
    end

    assign accumulator_low[part] = sum_low;
    assign accumulator_carry[part] = sum_carry;
    assign accumulator_high[part] = sum_high;
  end

  // Subtract the estimate and saturate
  assign difference_i = (HIGH_W+2)'($signed(work_i)) - accumulator_high[0] - $signed({1'b0, accumulator_carry[0]});
  assign difference_q = (HIGH_W+2)'($signed(work_q)) - accumulator_high[1] - $signed({1'b0, accumulator_carry[1]});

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
      frame_start_out <= 1'b0;
      active <= 1'b0;
    end else begin
      out_valid <= slot_running && slot_step == 4'd9;
      frame_start_out <= slot_running && slot_step == 4'd9 && slot_lane == 2'd0;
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
      out_settling <= work_settling;
    end
  end

  // Add the step products in two parts
  assign error_product0 = product0[ERROR_PRODUCT_W-1:0];
  assign error_product1 = product1_signed[ERROR_PRODUCT_W-1:0];
  assign product_index = 4'(tag_lane[2] * 3 + tag_spur[2]);

  // Delay the update tags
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

  // Gate the step sums
  // A sum is read only in the next cycle, and only when that cycle scales an update.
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
      step_low <= '0;
      step_high <= '0;
    end else begin
      step_low <= {1'b0, error_product0[SPLIT-1:0]} + {1'b0, error_product1[SPLIT-1:0]} + (SPLIT+1)'(subtract);
      step_high <= (ERROR_PRODUCT_W-SPLIT+1)'($signed(error_product0[ERROR_PRODUCT_W-1:SPLIT]))
                   + (ERROR_PRODUCT_W-SPLIT+1)'($signed(error_product1[ERROR_PRODUCT_W-1:SPLIT]));
    end
  end

  // Scale the step and fetch the old weight
  logic scale_clock;

  assign step_sum = {step_high + $signed({1'b0, step_low[SPLIT]}), step_low[SPLIT-1:0]};

  // Gate by the update stage
  // Both registers are read only by the weight write one cycle later.
  clock_gate u_scale_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (update_stage[0]),
    .test_enable (test_enable),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock or negedge rst_n) begin
    if (!rst_n) begin
      weight_step <= '0;
      weight_old <= '0;
    end else begin
      weight_step <= STEP_W'(step_sum >>> (LMS_UPDATE_SHIFT + 32'(mu_shift)));
      weight_old <= update_imaginary[0] ? weight_im[update_index[0]] : weight_re[update_index[0]];
    end
  end

  // Step the weight and saturate
  assign weight_sum = (WEIGHT_W+2)'(weight_old) + (WEIGHT_W+2)'(weight_step);

  always_comb begin
    if (weight_sum > WEIGHT_MAX) begin
      weight_new = WEIGHT_MAX[WEIGHT_W-1:0];
    end else if (weight_sum < WEIGHT_MIN) begin
      weight_new = WEIGHT_MIN[WEIGHT_W-1:0];
    end else begin
      weight_new = weight_sum[WEIGHT_W-1:0];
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
