// Quarter-rate demodulator and first halfband

module polyphase_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [55:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_lane,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  import ddc_pkg::*;

  // Find the trailing zeros of a constant
  function automatic int trailing_zeros(logic [COEF_W-1:0] value);
    int zeros;
    zeros = COEF_W;
    for (int bit_index = COEF_W - 1; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        zeros = bit_index;
      end
    end
    return zeros;
  endfunction

  // Leave the shared power of two out of the products and the rounding shift
  localparam int SCALE     = trailing_zeros(HB1_COEF[0] | HB1_COEF[2] | HB1_COEF[4]);
  localparam int SHIFT     = HB1_SHIFT - SCALE;

  localparam int IN_W      = ADC_W;
  localparam int DEPTH     = HB1_TAPS - 1;
  localparam int PAIR_W    = IN_W + 1;
  localparam int PRODUCT_W = PAIR_W + COEF_W - SCALE;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int OUT_W     = HB1_OUT_W;
  localparam int CENTRE    = (HB1_TAPS - 1) / 2;
  localparam int FULL      = DEPTH / 2;

  // The centre tap is exactly one half, so Q is a plain shift that never rounds or saturates
  localparam int CENTRE_SHIFT = COEF_W - 2 - HB1_SHIFT;

  // Find the largest rounded I, each pair spanning at most 2^ADC_W - 1
  function automatic int peak_output();
    int weight;
    weight = 0;
    for (int p = 0; p < 3; p++) begin
      weight += (HB1_COEF[2*p] < 0) ? -int'(HB1_COEF[2*p]) : int'(HB1_COEF[2*p]);
    end
    return (weight * ((1 << ADC_W) - 1) + (1 << (HB1_SHIFT - 1))) >>> HB1_SHIFT;
  endfunction

  // I never leaves +/-OUT_PEAK (91,130), well inside the 18-bit output, so it is not saturated
  localparam int OUT_PEAK = peak_output();
  localparam int OUT_MAX  = (1 << (OUT_W - 1)) - 1;

  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< (SHIFT - 1);

  logic signed [IN_W-1:0]      early_line    [2][1:DEPTH];
  logic signed [IN_W-1:0]      late_line     [2][1:DEPTH+1];
  logic                        turn;
  logic signed [IN_W-1:0]      held_lane1;
  logic signed [IN_W-1:0]      held_lane3;
  logic signed [IN_W-1:0]      early_input;
  logic signed [IN_W-1:0]      late_input;

  logic                        next_even;
  logic                        sample_even;
  logic                        window_start;
  logic [2:0]                  next_window;
  logic [2:0]                  start_window;
  logic [2:0]                  held_window;
  logic                        next_odd;
  logic                        start_odd;
  logic                        held_odd;
  logic [3:1]                  slot;

  logic                        active;
  logic [1:0]                  lane;
  logic                        late;
  logic [2:0]                  window;
  logic                        odd;
  logic signed [IN_W-1:0]      tap           [0:DEPTH];
  logic signed [IN_W-1:0]      live          [0:DEPTH];
  logic signed [IN_W-1:0]      plus          [3];
  logic signed [IN_W-1:0]      minus         [3];

  logic                        pair_valid;
  logic [1:0]                  pair_lane;
  logic signed [PAIR_W-1:0]    pair          [3];
  logic signed [PAIR_W-1:0]    pair_centre;
  logic                        product_valid;
  logic [1:0]                  product_lane;
  logic signed [PRODUCT_W-1:0] product       [3];
  logic signed [PAIR_W-1:0]    product_centre;
  logic                        total_valid;
  logic [1:0]                  total_lane;
  logic signed [SUM_W-1:0]     total;
  logic signed [PAIR_W-1:0]    total_centre;
  logic signed [SUM_W-1:0]     rounded;
  logic signed [PAIR_W-1:0]    out_centre;

  // Feed lanes 0 and 2 at once and lanes 1 and 3 a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lane1 <= '0;
      held_lane3 <= '0;
    end else begin
      held_lane1 <= in_data[2*IN_W-1:IN_W];
      held_lane3 <= in_data[4*IN_W-1:3*IN_W];
    end
  end

  assign early_input = in_valid ? in_data[IN_W-1:0] : held_lane1;
  assign late_input  = in_valid ? in_data[3*IN_W-1:2*IN_W] : held_lane3;

  // Count the turns
  // The turn flips every cycle, also while no input arrives, so that the lines keep the schedule
  // of a ring turning every cycle. Lines are not cleared, because taps older than the restart are
  // masked when they are read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_line
    logic                   line_clock;
    logic signed [IN_W-1:0] delay_early [1:DEPTH];
    logic signed [IN_W-1:0] delay_late  [1:DEPTH+1];

    // Gate the line clock
    // A line pair changes only on its turn, every second cycle, when it is read at the head.
    clock_gate u_line_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (turn == 1'(slot)),
      .test_enable (test_enable),
      .gated_clk   (line_clock)
    );

    // Shift the samples in at the head
    always_ff @(posedge line_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k <= DEPTH; k++) begin
          delay_early[k] <= '0;
        end
        for (int k = 1; k <= DEPTH + 1; k++) begin
          delay_late[k] <= '0;
        end
      end else begin
        delay_early[1] <= early_input;
        for (int k = 2; k <= DEPTH; k++) begin
          delay_early[k] <= delay_early[k-1];
        end

        delay_late[1] <= late_input;
        for (int k = 2; k <= DEPTH + 1; k++) begin
          delay_late[k] <= delay_late[k-1];
        end
      end
    end

    for (genvar k = 1; k <= DEPTH; k++) begin : g_tap_early
      assign early_line[slot][k] = delay_early[k];
    end
    for (genvar k = 1; k <= DEPTH + 1; k++) begin : g_tap_late
      assign late_line[slot][k] = delay_late[k];
    end
  end

  // Find the even samples
  assign sample_even  = restart || next_even;
  assign window_start = in_valid && sample_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_even <= 1'b1;
    end else if (in_valid) begin
      next_even <= !sample_even;
    end
  end

  // Count outputs since the restart, saturating when every tap is live
  assign start_window = restart ? 3'd0 : next_window;
  assign start_odd    = restart ? 1'b0 : next_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
      next_odd    <= 1'b0;
      held_window <= '0;
      held_odd    <= 1'b0;
    end else if (window_start) begin
      next_window <= (start_window == 3'(FULL)) ? start_window : start_window + 3'd1;
      next_odd    <= !start_odd;
      held_window <= start_window;
      held_odd    <= start_odd;
    end
  end

  // Check that a restart comes with a sample
  // The two counters above have no restart branch of their own and rely on this.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!restart || in_valid);
    end
  end

  // Step through the four lanes of a window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot[1] <= window_start;
      slot[2] <= slot[1] && !restart;
      slot[3] <= slot[2] && !restart;
    end
  end

  assign active = window_start || (slot != 3'b000 && !restart);
  assign lane    = window_start ? 2'd0 : {slot[2] || slot[3], slot[1] || slot[3]};
  assign late    = !window_start && (slot[2] || slot[3]);
  assign window  = window_start ? start_window : held_window;
  assign odd     = window_start ? start_odd : held_odd;

  // Read the taps, one sample deeper in the late ring
  always_comb begin
    tap[0] = late ? late_line[turn][1] : early_input;
    for (int k = 1; k <= DEPTH; k++) begin
      tap[k] = late ? late_line[turn][k+1] : early_line[turn][k];
    end
  end

  // Mask taps older than the restart
  always_comb begin
    for (int k = 0; k <= DEPTH; k++) begin
      live[k] = (2 * int'(window) >= k) ? tap[k] : '0;
    end
  end

  // Order each pair by its mixing signs, reversed on odd outputs
  always_comb begin
    plus[0]  = odd ? live[10] : live[0];
    minus[0] = odd ? live[0] : live[10];
    plus[1]  = odd ? live[2] : live[8];
    minus[1] = odd ? live[8] : live[2];
    plus[2]  = odd ? live[6] : live[4];
    minus[2] = odd ? live[4] : live[6];
  end

  // Pre-add the tap pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_lane   <= '0;
      for (int p = 0; p < 3; p++) begin
        pair[p] <= '0;
      end
      pair_centre <= '0;
    end else begin
      pair_valid <= active;
      pair_lane  <= lane;
      for (int p = 0; p < 3; p++) begin
        pair[p] <= PAIR_W'(plus[p]) - PAIR_W'(minus[p]);
      end
      pair_centre <= odd ? PAIR_W'(live[CENTRE]) : -PAIR_W'(live[CENTRE]);
    end
  end

  // Multiply by the constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_lane   <= '0;
      product_centre <= '0;
    end else begin
      product_valid  <= pair_valid && !restart;
      product_lane   <= pair_lane;
      product_centre <= pair_centre;
    end
  end

  // Store each product above the trailing zeros of its scaled constant
  for (genvar p = 0; p < 3; p++) begin : g_product
    localparam int ZEROS = trailing_zeros(HB1_COEF[2*p] >>> SCALE);
    logic signed [PRODUCT_W-1:0] full_product;

    assign full_product = PRODUCT_W'(pair[p]) * PRODUCT_W'(HB1_COEF[2*p] >>> SCALE);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[p][PRODUCT_W-1:ZEROS] <= '0;
      end else begin
        product[p][PRODUCT_W-1:ZEROS] <= full_product[PRODUCT_W-1:ZEROS];
      end
    end

    if (ZEROS > 0) begin : g_zeros
      assign product[p][ZEROS-1:0] = '0;
    end
  end

  // Add the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid  <= 1'b0;
      total_lane   <= '0;
      total        <= '0;
      total_centre <= '0;
    end else begin
      total_valid  <= product_valid && !restart;
      total_lane   <= product_lane;
      total        <= SUM_W'(product[0]) + SUM_W'(product[1]) + SUM_W'(product[2]);
      total_centre <= product_centre;
    end
  end

  // Round
  assign rounded = (total + ROUND_HALF) >>> SHIFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_lane   <= '0;
      out_i      <= '0;
      out_centre <= '0;
    end else begin
      out_valid  <= total_valid && !restart;
      out_lane   <= total_lane;
      out_i      <= rounded[OUT_W-1:0];
      out_centre <= total_centre;
    end
  end

  // Check that I stays within its bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rounded >= -OUT_PEAK && rounded <= OUT_PEAK && OUT_PEAK <= OUT_MAX);
    end
  end

  // Scale the centre tap
  assign out_q = OUT_W'(out_centre) <<< CENTRE_SHIFT;

endmodule
