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
  localparam int OUT_W     = HB1_OUT_W;
  localparam int CENTRE    = (HB1_TAPS - 1) / 2;
  localparam int FULL      = DEPTH / 2;
  localparam int ODD_DEPTH = (CENTRE + 1) / 2;

  // A pair is the difference of two samples
  localparam longint PAIR_MAX = (longint'(1) <<< IN_W) - 1;

  // Find the fewest bits that hold every value from least to greatest
  function automatic int signed_width(longint least, longint greatest);
    int width;
    width = 64;
    for (int bits = 63; bits >= 1; bits--) begin
      if (least >= -(longint'(1) <<< (bits - 1)) && greatest < (longint'(1) <<< (bits - 1))) begin
        width = bits;
      end
    end
    return width;
  endfunction

  // Find the extremes of a pair times a scaled constant
  function automatic longint product_greatest(int p);
    longint c;
    c = longint'(HB1_COEF[2*p] >>> SCALE);
    return (c < 0) ? -PAIR_MAX * c : PAIR_MAX * c;
  endfunction

  function automatic longint product_least(int p);
    return -product_greatest(p);
  endfunction

  // Size the sum from the extremes of the products and the rounding constant
  function automatic int sum_width();
    longint least;
    longint greatest;
    least = 0;
    greatest = longint'(1) <<< (SHIFT - 1);
    for (int p = 0; p < 3; p++) begin
      least += product_least(p);
      greatest += product_greatest(p);
    end
    return signed_width(least, greatest);
  endfunction

  localparam int SUM_W = sum_width();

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

  logic signed [IN_W-1:0]      even_early    [2][1:FULL];
  logic signed [IN_W-1:0]      odd_early     [2][1:ODD_DEPTH];
  logic signed [IN_W-1:0]      even_late     [2][1:FULL+1];
  logic signed [IN_W-1:0]      odd_late      [2][1:ODD_DEPTH];
  logic signed [IN_W-1:0]      held_lane     [4];
  logic signed [IN_W-1:0]      early_input;
  logic                        odd_arrived;
  logic                        even_clock;
  logic                        odd_clock;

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
  logic signed [IN_W-1:0]      even_tap      [0:FULL];
  logic signed [IN_W-1:0]      centre_tap;
  logic signed [IN_W-1:0]      even_live     [0:FULL];
  logic signed [IN_W-1:0]      centre_live;
  logic signed [IN_W-1:0]      plus          [3];
  logic signed [IN_W-1:0]      minus         [3];

  logic                        pair_valid;
  logic [1:0]                  pair_lane;
  logic signed [PAIR_W-1:0]    pair          [3];
  logic signed [PAIR_W-1:0]    pair_centre;
  logic                        product_valid;
  logic [1:0]                  product_lane;
  logic signed [SUM_W-1:0]     product       [3];
  logic signed [PAIR_W-1:0]    product_centre;
  logic                        total_valid;
  logic [1:0]                  total_lane;
  logic signed [SUM_W-1:0]     total;
  logic signed [PAIR_W-1:0]    total_centre;
  logic signed [SUM_W-1:0]     rounded;
  logic signed [PAIR_W-1:0]    out_centre;

  // Hold the four lanes of the sample
  // Lanes 1 and 3 are filtered a cycle after they arrive, and every lane enters its line a
  // cycle after it arrives, so that the line clocks open on registered terms.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        held_lane[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        held_lane[l] <= in_data[IN_W*l +: IN_W];
      end
    end
  end

  assign early_input = in_valid ? in_data[IN_W-1:0] : held_lane[1];

  // Mark an odd sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_arrived <= 1'b0;
    end else begin
      odd_arrived <= in_valid && !sample_even;
    end
  end

  // Gate the line clocks
  // Every line has an even branch for the samples that start a window and an odd branch for
  // the others. Odd taps other than the centre are zero, so an odd sample is read only up to
  // the centre's age and its branch is short. Lines are not cleared, because taps older than
  // the restart are masked when they are read.
  clock_gate u_even_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot[1]),
    .test_enable (test_enable),
    .gated_clk   (even_clock)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (odd_arrived),
    .test_enable (test_enable),
    .gated_clk   (odd_clock)
  );

  // Keep lanes 0 and 2 in side 0 and lanes 1 and 3 in side 1
  for (genvar side = 0; side < 2; side++) begin : g_line
    logic signed [IN_W-1:0] early_even [1:FULL];
    logic signed [IN_W-1:0] early_odd  [1:ODD_DEPTH];
    logic signed [IN_W-1:0] late_even  [1:FULL+1];
    logic signed [IN_W-1:0] late_odd   [1:ODD_DEPTH];

    // Shift the even samples in at the head
    always_ff @(posedge even_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k <= FULL; k++) begin
          early_even[k] <= '0;
        end
        for (int k = 1; k <= FULL + 1; k++) begin
          late_even[k] <= '0;
        end
      end else begin
        early_even[1] <= held_lane[side];
        for (int k = 2; k <= FULL; k++) begin
          early_even[k] <= early_even[k-1];
        end

        late_even[1] <= held_lane[side+2];
        for (int k = 2; k <= FULL + 1; k++) begin
          late_even[k] <= late_even[k-1];
        end
      end
    end

    // Shift the odd samples in at the head
    always_ff @(posedge odd_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k <= ODD_DEPTH; k++) begin
          early_odd[k] <= '0;
          late_odd[k] <= '0;
        end
      end else begin
        early_odd[1] <= held_lane[side];
        late_odd[1] <= held_lane[side+2];
        for (int k = 2; k <= ODD_DEPTH; k++) begin
          early_odd[k] <= early_odd[k-1];
          late_odd[k] <= late_odd[k-1];
        end
      end
    end

    for (genvar k = 1; k <= FULL; k++) begin : g_early_even
      assign even_early[side][k] = early_even[k];
    end
    for (genvar k = 1; k <= FULL + 1; k++) begin : g_late_even
      assign even_late[side][k] = late_even[k];
    end
    for (genvar k = 1; k <= ODD_DEPTH; k++) begin : g_odd
      assign odd_early[side][k] = early_odd[k];
      assign odd_late[side][k] = late_odd[k];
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

  // Check that samples come every second cycle from a restart until they stop
  // The line branches count samples, not cycles, so a missing sample would move every later tap.
  // The check is a property, so that it reads sampled values also where a testbench drives the
  // inputs at the clock edge.
  assert property (@(posedge clk) disable iff (!rst_n) in_valid && !restart |-> !$past(in_valid) && $past(in_valid, 2));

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

  // Read the even taps and the centre of the lane's side, one sample deeper in the late lines
  always_comb begin
    even_tap[0] = late ? even_late[lane[0]][1] : early_input;
    for (int k = 1; k <= FULL; k++) begin
      even_tap[k] = late ? even_late[lane[0]][k+1] : even_early[lane[0]][k];
    end
    centre_tap = late ? odd_late[lane[0]][ODD_DEPTH] : odd_early[lane[0]][ODD_DEPTH];
  end

  // Mask taps older than the restart
  always_comb begin
    for (int k = 0; k <= FULL; k++) begin
      even_live[k] = (2 * int'(window) >= 2 * k) ? even_tap[k] : '0;
    end
    centre_live = (2 * int'(window) >= CENTRE) ? centre_tap : '0;
  end

  // Order each pair by its mixing signs, reversed on odd outputs
  always_comb begin
    plus[0]  = odd ? even_live[5] : even_live[0];
    minus[0] = odd ? even_live[0] : even_live[5];
    plus[1]  = odd ? even_live[1] : even_live[4];
    minus[1] = odd ? even_live[4] : even_live[1];
    plus[2]  = odd ? even_live[3] : even_live[2];
    minus[2] = odd ? even_live[2] : even_live[3];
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
      pair_centre <= odd ? PAIR_W'(centre_live) : -PAIR_W'(centre_live);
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

  // Store each product between the trailing zeros of its scaled constant and its sign
  // Each product is as wide as its extremes need, so that no stored bit copies the sign.
  for (genvar p = 0; p < 3; p++) begin : g_product
    localparam int ZEROS     = trailing_zeros(HB1_COEF[2*p] >>> SCALE);
    localparam int PRODUCT_W = signed_width(product_least(p), product_greatest(p));
    logic signed [PRODUCT_W-1:0]     full_product;
    logic signed [PRODUCT_W-1:ZEROS] stored;

    assign full_product = PRODUCT_W'(pair[p]) * PRODUCT_W'(HB1_COEF[2*p] >>> SCALE);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= full_product[PRODUCT_W-1:ZEROS];
      end
    end

    assign product[p] = SUM_W'(stored) <<< ZEROS;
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
      total        <= product[0] + product[1] + product[2];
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
