// Quarter-rate demodulator and first halfband

module polyphase_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [13:0] in_data,
  output logic        out_valid,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  import ddc_pkg::*;

  localparam int IN_W      = 14;
  localparam int PAIR_W    = IN_W + 1;
  localparam int PRODUCT_W = PAIR_W + COEF_W;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int OUT_W     = HB1_OUT_W;
  localparam int CENTRE    = (HB1_TAPS - 1) / 2;

  localparam logic signed [COEF_W-1:0] COEF_0 = HB1_COEF[0];
  localparam logic signed [COEF_W-1:0] COEF_2 = HB1_COEF[2];
  localparam logic signed [COEF_W-1:0] COEF_4 = HB1_COEF[4];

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

  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< (HB1_SHIFT - 1);
  localparam logic signed [SUM_W-1:0] OUT_MAX    = (SUM_W'(1) <<< (OUT_W - 1)) - SUM_W'(1);
  localparam logic signed [SUM_W-1:0] OUT_MIN    = -(SUM_W'(1) <<< (OUT_W - 1));

  logic signed [IN_W-1:0]      line        [1:HB1_TAPS-1];
  logic signed [IN_W-1:0]      tap         [0:HB1_TAPS-1];
  logic                        next_even;
  logic                        sample_even;
  logic                        output_odd;

  logic                        pair_valid;
  logic signed [PAIR_W-1:0]    pair        [3];
  logic signed [PAIR_W-1:0]    centre;
  logic                        half_valid;
  logic signed [HIGH_PART_W-1:0] part_high  [3];
  logic signed [LOW_PART_W-1:0]  part_low   [3];
  logic signed [PAIR_W-1:0]    half_centre;
  logic                        product_valid;
  logic signed [PRODUCT_W-1:0] product     [3];
  logic signed [PAIR_W-1:0]    product_centre;
  logic                        partial_valid;
  logic signed [SUM_W-1:0]     partial;
  logic signed [PRODUCT_W-1:0] partial_rest;
  logic signed [PAIR_W-1:0]    partial_centre;
  logic                        total_valid;
  logic signed [SUM_W-1:0]     total_i;
  logic signed [SUM_W-1:0]     total_q;
  logic signed [SUM_W-1:0]     rounded_i;
  logic signed [SUM_W-1:0]     rounded_q;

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
    tap[0] = in_data;
    for (int k = 1; k < HB1_TAPS; k++) begin
      tap[k] = restart ? '0 : line[k];
    end
  end

  // Shift the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < HB1_TAPS; k++) begin
        line[k] <= '0;
      end
    end else if (in_valid) begin
      for (int k = 1; k < HB1_TAPS; k++) begin
        line[k] <= tap[k-1];
      end
    end else if (restart) begin
      for (int k = 1; k < HB1_TAPS; k++) begin
        line[k] <= '0;
      end
    end
  end

  // Track the output parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_odd <= 1'b0;
    end else if (restart) begin
      output_odd <= in_valid;
    end else if (in_valid && sample_even) begin
      output_odd <= !output_odd;
    end
  end

  // Pre-add the tap pairs with the mixing signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair[0]    <= '0;
      pair[1]    <= '0;
      pair[2]    <= '0;
      centre     <= '0;
    end else begin
      pair_valid <= in_valid && sample_even;
      if (in_valid && sample_even) begin
        if (output_odd && !restart) begin
          pair[0] <= PAIR_W'(tap[10]) - PAIR_W'(tap[0]);
          pair[1] <= PAIR_W'(tap[2]) - PAIR_W'(tap[8]);
          pair[2] <= PAIR_W'(tap[6]) - PAIR_W'(tap[4]);
          centre  <= PAIR_W'(tap[CENTRE]);
        end else begin
          pair[0] <= PAIR_W'(tap[0]) - PAIR_W'(tap[10]);
          pair[1] <= PAIR_W'(tap[8]) - PAIR_W'(tap[2]);
          pair[2] <= PAIR_W'(tap[4]) - PAIR_W'(tap[6]);
          centre  <= -PAIR_W'(tap[CENTRE]);
        end
      end
    end
  end

  // Multiply by the constant halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid  <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        part_high[p] <= '0;
        part_low[p]  <= '0;
      end
      half_centre <= '0;
    end else begin
      half_valid <= pair_valid && !restart;
      if (pair_valid) begin
        part_high[0] <= pair[0] * HIGH_0;
        part_high[1] <= pair[1] * HIGH_2;
        part_high[2] <= pair[2] * HIGH_4;
        part_low[0]  <= pair[0] * LOW_0;
        part_low[1]  <= pair[1] * LOW_2;
        part_low[2]  <= pair[2] * LOW_4;
        half_centre  <= centre;
      end
    end
  end

  // Join the halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        product[p] <= '0;
      end
      product_centre <= '0;
    end else begin
      product_valid <= half_valid && !restart;
      if (half_valid) begin
        for (int p = 0; p < 3; p++) begin
          product[p] <= (PRODUCT_W'(part_high[p]) <<< SPLIT) + PRODUCT_W'(part_low[p]);
        end
        product_centre <= half_centre;
      end
    end
  end

  // Add the first two products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid  <= 1'b0;
      partial        <= '0;
      partial_rest   <= '0;
      partial_centre <= '0;
    end else begin
      partial_valid <= product_valid && !restart;
      if (product_valid) begin
        partial        <= SUM_W'(product[0]) + SUM_W'(product[1]);
        partial_rest   <= product[2];
        partial_centre <= product_centre;
      end
    end
  end

  // Complete the sums, the centre tap being half by a shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_i     <= '0;
      total_q     <= '0;
    end else begin
      total_valid <= partial_valid && !restart;
      if (partial_valid) begin
        total_i <= partial + SUM_W'(partial_rest);
        total_q <= SUM_W'(partial_centre) <<< (COEF_W - 2);
      end
    end
  end

  // Round and saturate
  assign rounded_i = (total_i + ROUND_HALF) >>> HB1_SHIFT;
  assign rounded_q = (total_q + ROUND_HALF) >>> HB1_SHIFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= total_valid && !restart;
      if (total_valid) begin
        if (rounded_i > OUT_MAX) begin
          out_i <= OUT_MAX[OUT_W-1:0];
        end else if (rounded_i < OUT_MIN) begin
          out_i <= OUT_MIN[OUT_W-1:0];
        end else begin
          out_i <= rounded_i[OUT_W-1:0];
        end

        if (rounded_q > OUT_MAX) begin
          out_q <= OUT_MAX[OUT_W-1:0];
        end else if (rounded_q < OUT_MIN) begin
          out_q <= OUT_MIN[OUT_W-1:0];
        end else begin
          out_q <= rounded_q[OUT_W-1:0];
        end
      end
    end
  end

endmodule
