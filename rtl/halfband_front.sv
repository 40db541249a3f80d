// Second halfband

module halfband_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  output logic        out_valid,
  output logic [19:0] out_i,
  output logic [19:0] out_q
);

  import ddc_pkg::*;

  localparam int IN_W      = 18;
  localparam int PAIR_W    = IN_W + 1;
  localparam int PRODUCT_W = PAIR_W + COEF_W;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int OUT_W     = HB2_OUT_W;
  localparam int CENTRE    = (HB2_TAPS - 1) / 2;

  localparam logic signed [COEF_W-1:0] COEF_0 = HB2_COEF[0];
  localparam logic signed [COEF_W-1:0] COEF_2 = HB2_COEF[2];
  localparam logic signed [COEF_W-1:0] COEF_4 = HB2_COEF[4];

  // Split each constant so that a product takes two short stages
  localparam int SPLIT       = COEF_W / 2;
  localparam int HIGH_W      = COEF_W - SPLIT;
  localparam int LOW_W       = SPLIT + 1;
  localparam int HIGH_PART_W = PAIR_W + HIGH_W;
  localparam int LOW_PART_W  = PAIR_W + LOW_W;

  localparam logic signed [HIGH_W-1:0] HIGH_0 = HIGH_W'(COEF_0 >>> SPLIT);
  localparam logic signed [HIGH_W-1:0] HIGH_2 = HIGH_W'(COEF_2 >>> SPLIT);
  localparam logic signed [HIGH_W-1:0] HIGH_4 = HIGH_W'(COEF_4 >>> SPLIT);
  localparam logic signed [LOW_W-1:0]  LOW_0  = LOW_W'({1'b0, COEF_0[SPLIT-1:0]});
  localparam logic signed [LOW_W-1:0]  LOW_2  = LOW_W'({1'b0, COEF_2[SPLIT-1:0]});
  localparam logic signed [LOW_W-1:0]  LOW_4  = LOW_W'({1'b0, COEF_4[SPLIT-1:0]});

  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< (HB2_SHIFT - 1);
  localparam logic signed [SUM_W-1:0] OUT_MAX    = (SUM_W'(1) <<< (OUT_W - 1)) - SUM_W'(1);
  localparam logic signed [SUM_W-1:0] OUT_MIN    = -(SUM_W'(1) <<< (OUT_W - 1));

  logic signed [IN_W-1:0]      line_i      [1:HB2_TAPS-1];
  logic signed [IN_W-1:0]      line_q      [1:HB2_TAPS-1];
  logic signed [IN_W-1:0]      tap_i       [0:HB2_TAPS-1];
  logic signed [IN_W-1:0]      tap_q       [0:HB2_TAPS-1];
  logic                        next_even;
  logic                        sample_even;

  logic                        pair_valid;
  logic                        pair_second;
  logic signed [PAIR_W-1:0]    pair_i      [3];
  logic signed [PAIR_W-1:0]    pair_q      [3];
  logic signed [IN_W-1:0]      centre_i;
  logic signed [IN_W-1:0]      centre_q;
  logic signed [PAIR_W-1:0]    operand     [3];
  logic signed [IN_W-1:0]      operand_centre;

  logic                        half_valid;
  logic                        half_is_q;
  logic signed [HIGH_PART_W-1:0] part_high  [3];
  logic signed [LOW_PART_W-1:0]  part_low   [3];
  logic signed [IN_W-1:0]      half_centre;
  logic                        product_valid;
  logic                        product_is_q;
  logic signed [PRODUCT_W-1:0] product     [3];
  logic signed [IN_W-1:0]      product_centre;
  logic                        partial_valid;
  logic                        partial_is_q;
  logic signed [SUM_W-1:0]     partial_low;
  logic signed [SUM_W-1:0]     partial_high;
  logic                        total_valid;
  logic                        total_is_q;
  logic signed [SUM_W-1:0]     total;
  logic signed [SUM_W-1:0]     rounded;
  logic signed [OUT_W-1:0]     saturated;
  logic signed [OUT_W-1:0]     held_i;

  // Find the sample parity
  assign sample_even = restart || next_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_even <= 1'b1;
    end else if (in_valid) begin
      next_even <= !sample_even;
    end else if (restart) begin
      next_even <= 1'b1;
    end
  end

  // Read the taps, with older samples as zero at the restart
  always_comb begin
    tap_i[0] = in_i;
    tap_q[0] = in_q;
    for (int k = 1; k < HB2_TAPS; k++) begin
      tap_i[k] = restart ? '0 : line_i[k];
      tap_q[k] = restart ? '0 : line_q[k];
    end
  end

  // Shift the delay lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < HB2_TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else if (in_valid) begin
      for (int k = 1; k < HB2_TAPS; k++) begin
        line_i[k] <= tap_i[k-1];
        line_q[k] <= tap_q[k-1];
      end
    end else if (restart) begin
      for (int k = 1; k < HB2_TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end
  end

  // Pre-add the tap pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_second <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        pair_i[p] <= '0;
        pair_q[p] <= '0;
      end
      centre_i <= '0;
      centre_q <= '0;
    end else begin
      pair_valid  <= in_valid && sample_even;
      pair_second <= pair_valid && !restart;
      if (in_valid && sample_even) begin
        for (int p = 0; p < 3; p++) begin
          pair_i[p] <= PAIR_W'(tap_i[2*p]) + PAIR_W'(tap_i[HB2_TAPS-1-2*p]);
          pair_q[p] <= PAIR_W'(tap_q[2*p]) + PAIR_W'(tap_q[HB2_TAPS-1-2*p]);
        end
        centre_i <= tap_i[CENTRE];
        centre_q <= tap_q[CENTRE];
      end
    end
  end

  // Share the multipliers, I first and Q in the next cycle
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      operand[p] = pair_second ? pair_q[p] : pair_i[p];
    end
    operand_centre = pair_second ? centre_q : centre_i;
  end

  // Multiply by the constant halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid  <= 1'b0;
      half_is_q   <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        part_high[p] <= '0;
        part_low[p]  <= '0;
      end
      half_centre <= '0;
    end else begin
      half_valid <= (pair_valid || pair_second) && !restart;
      half_is_q  <= pair_second;
      if (pair_valid || pair_second) begin
        part_high[0] <= operand[0] * HIGH_0;
        part_high[1] <= operand[1] * HIGH_2;
        part_high[2] <= operand[2] * HIGH_4;
        part_low[0]  <= operand[0] * LOW_0;
        part_low[1]  <= operand[1] * LOW_2;
        part_low[2]  <= operand[2] * LOW_4;
        half_centre  <= operand_centre;
      end
    end
  end

  // Join the halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_is_q   <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        product[p] <= '0;
      end
      product_centre <= '0;
    end else begin
      product_valid <= half_valid && !restart;
      product_is_q  <= half_is_q;
      if (half_valid) begin
        for (int p = 0; p < 3; p++) begin
          product[p] <= (PRODUCT_W'(part_high[p]) <<< SPLIT) + PRODUCT_W'(part_low[p]);
        end
        product_centre <= half_centre;
      end
    end
  end

  // Add in pairs, the centre tap being half by a shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_is_q  <= 1'b0;
      partial_low   <= '0;
      partial_high  <= '0;
    end else begin
      partial_valid <= product_valid && !restart;
      partial_is_q  <= product_is_q;
      if (product_valid) begin
        partial_low  <= SUM_W'(product[0]) + SUM_W'(product[1]);
        partial_high <= SUM_W'(product[2]) + (SUM_W'(product_centre) <<< (COEF_W - 2));
      end
    end
  end

  // Complete the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_is_q  <= 1'b0;
      total       <= '0;
    end else begin
      total_valid <= partial_valid && !restart;
      total_is_q  <= partial_is_q;
      if (partial_valid) begin
        total <= partial_low + partial_high;
      end
    end
  end

  // Round and saturate
  assign rounded = (total + ROUND_HALF) >>> HB2_SHIFT;

  always_comb begin
    if (rounded > OUT_MAX) begin
      saturated = OUT_MAX[OUT_W-1:0];
    end else if (rounded < OUT_MIN) begin
      saturated = OUT_MIN[OUT_W-1:0];
    end else begin
      saturated = rounded[OUT_W-1:0];
    end
  end

  // Pair I with the Q that follows it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i    <= '0;
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= total_valid && total_is_q && !restart;
      if (total_valid && !total_is_q) begin
        held_i <= saturated;
      end
      if (total_valid && total_is_q) begin
        out_i <= held_i;
        out_q <= saturated;
      end
    end
  end

endmodule
