// Second halfband

module halfband_front #(
  parameter int Q_ZEROS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [1:0]  in_lane,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  output logic        out_valid,
  output logic [79:0] out_i,
  output logic [79:0] out_q
);

  import ddc_pkg::*;

  localparam int IN_W      = HB1_OUT_W;
  localparam int DEPTH     = HB2_TAPS - 1;
  localparam int PAIR_W    = IN_W + 1;
  localparam int OUT_W     = HB2_OUT_W;
  localparam int CENTRE    = (HB2_TAPS - 1) / 2;
  localparam int FULL      = DEPTH / 2;
  localparam int ODD_DEPTH = (CENTRE + 1) / 2;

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

  // A pair is the sum of two samples, and the centre tap is half of a sample
  localparam longint PAIR_MIN   = -(longint'(1) <<< IN_W);
  localparam longint PAIR_MAX   = (longint'(1) <<< IN_W) - 2;
  localparam longint CENTRE_MIN = -(longint'(1) <<< (IN_W - 1 + COEF_W - 2));
  localparam longint CENTRE_MAX = ((longint'(1) <<< (IN_W - 1)) - 1) <<< (COEF_W - 2);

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

  // Find the extremes of a pair times a constant
  function automatic longint product_least(int p);
    longint c;
    c = longint'(HB2_COEF[2*p]);
    return (c < 0) ? PAIR_MAX * c : PAIR_MIN * c;
  endfunction

  function automatic longint product_greatest(int p);
    longint c;
    c = longint'(HB2_COEF[2*p]);
    return (c < 0) ? PAIR_MIN * c : PAIR_MAX * c;
  endfunction

  // Size the sum from the extremes of the products, the centre tap and the rounding constant
  function automatic int sum_width();
    longint least;
    longint greatest;
    least = CENTRE_MIN;
    greatest = CENTRE_MAX + (longint'(1) <<< (HB2_SHIFT - 1));
    for (int p = 0; p < 3; p++) begin
      least += product_least(p);
      greatest += product_greatest(p);
    end
    return signed_width(least, greatest);
  endfunction

  localparam int SUM_W = sum_width();

  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< (HB2_SHIFT - 1);
  localparam logic signed [SUM_W-1:0] OUT_MAX    = (SUM_W'(1) <<< (OUT_W - 1)) - SUM_W'(1);
  localparam logic signed [SUM_W-1:0] OUT_MIN    = -(SUM_W'(1) <<< (OUT_W - 1));

  logic signed [IN_W-1:0]      even_line_i   [LANES][1:FULL];
  logic signed [IN_W-1:0]      odd_line_i    [LANES][1:ODD_DEPTH];
  logic signed [IN_W-1:0]      even_line_q   [LANES][1:FULL+1];
  logic signed [IN_W-1:0]      odd_line_q    [LANES][1:ODD_DEPTH];
  logic [1:0]                  turn;

  logic                        odd_input;
  logic [2:0]                  window;
  logic                        in_phase_slot;
  logic [LANES-1:0]            quadrature_pending;
  logic [LANES-1:0]            last_pending;
  logic                        quadrature_slot;
  logic                        last;
  logic signed [IN_W-1:0]      even_tap      [0:FULL];
  logic signed [IN_W-1:0]      centre_tap;
  logic signed [IN_W-1:0]      even_live     [0:FULL];
  logic signed [IN_W-1:0]      centre_live;

  logic                        pair_valid;
  logic                        pair_last;
  logic signed [PAIR_W-1:0]    pair          [3];
  logic signed [IN_W-1:0]      pair_centre;
  logic                        product_valid;
  logic                        product_last;
  logic signed [SUM_W-1:0]     product       [3];
  logic signed [IN_W-1:0]      product_centre;
  logic                        total_valid;
  logic                        total_last;
  logic signed [SUM_W-1:0]     total;
  logic signed [SUM_W-1:0]     rounded;
  logic signed [OUT_W-1:0]     result        [2*LANES];

  // Count the turns
  // The count runs free, also while no input arrives. Lines are not cleared, because taps older
  // than the restart are masked. From the restart until the inputs stop, every turn of a lane
  // brings its even or its odd sample, so each unmasked tap finds its sample in its branch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_line
    logic                         even_load;
    logic                         odd_load;
    logic                         even_clock;
    logic                         odd_clock;
    logic signed [IN_W-1:0]       even_i [1:FULL];
    logic signed [IN_W-1:0]       odd_i  [1:ODD_DEPTH];
    // The low Q_ZEROS bits of Q are zero at the source, so the Q branches leave them out
    logic signed [IN_W-1:Q_ZEROS] even_q [1:FULL+1];
    logic signed [IN_W-1:Q_ZEROS] odd_q  [1:ODD_DEPTH];

    // Gate the branch clocks
    // The odd branch takes the sample that comes with a Q output, and the even branch the sample
    // of every other turn of the lane, which is the one that comes with an I output while inputs
    // arrive. Odd taps other than the centre are zero, so an odd sample is read only up to the
    // centre's age and its branch is short. Both enables come from registers.
    assign even_load = turn == 2'(slot) && !quadrature_pending[0];
    assign odd_load  = turn == 2'(slot) && quadrature_pending[0];

    clock_gate u_even_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (even_load),
      .test_enable (test_enable),
      .gated_clk   (even_clock)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (odd_load),
      .test_enable (test_enable),
      .gated_clk   (odd_clock)
    );

    // Shift the even sample in at the head
    always_ff @(posedge even_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k <= FULL; k++) begin
          even_i[k] <= '0;
        end
        for (int k = 1; k <= FULL + 1; k++) begin
          even_q[k] <= '0;
        end
      end else begin
        even_i[1] <= in_i;
        for (int k = 2; k <= FULL; k++) begin
          even_i[k] <= even_i[k-1];
        end

        even_q[1] <= in_q[IN_W-1:Q_ZEROS];
        for (int k = 2; k <= FULL + 1; k++) begin
          even_q[k] <= even_q[k-1];
        end
      end
    end

    // Shift the odd sample in at the head
    always_ff @(posedge odd_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k <= ODD_DEPTH; k++) begin
          odd_i[k] <= '0;
          odd_q[k] <= '0;
        end
      end else begin
        odd_i[1] <= in_i;
        odd_q[1] <= in_q[IN_W-1:Q_ZEROS];
        for (int k = 2; k <= ODD_DEPTH; k++) begin
          odd_i[k] <= odd_i[k-1];
          odd_q[k] <= odd_q[k-1];
        end
      end
    end

    for (genvar k = 1; k <= FULL; k++) begin : g_even_i
      assign even_line_i[slot][k] = even_i[k];
    end
    for (genvar k = 1; k <= FULL + 1; k++) begin : g_even_q
      assign even_line_q[slot][k] = IN_W'(even_q[k]) <<< Q_ZEROS;
    end
    for (genvar k = 1; k <= ODD_DEPTH; k++) begin : g_odd
      assign odd_line_i[slot][k] = odd_i[k];
      assign odd_line_q[slot][k] = IN_W'(odd_q[k]) <<< Q_ZEROS;
    end
  end

  // Track the input parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_input <= 1'b0;
    end else if (restart) begin
      odd_input <= 1'b0;
    end else if (in_valid && in_lane == 2'(LANES - 1)) begin
      odd_input <= !odd_input;
    end
  end

  // Check that the lanes arrive in turn
  // From a restart until the inputs stop, each cycle brings the next lane, starting at lane 0.
  // The branches take one sample on each turn of a lane and rely on this. The check is a
  // property, so that it reads sampled values also where a testbench drives the inputs at the
  // clock edge.
  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && !restart && $past(in_valid) && !$past(restart) |-> in_lane == $past(in_lane) + 2'd1);

  // Check that a run resumes only with a restart
  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && !restart && !($past(in_valid) && !$past(restart)) |-> in_lane == 2'd0 && !odd_input && window == '0);

  // Filter I as an even input arrives and Q four cycles later
  //
  // Q waits for its lane to pass the head again, when its line holds the
  // same samples one place deeper. It does not wait for the next input, so
  // the last output before a pause still leaves.
  assign in_phase_slot = in_valid && !restart && !odd_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature_pending <= '0;
      last_pending       <= '0;
    end else begin
      quadrature_pending <= {in_phase_slot, quadrature_pending[LANES-1:1]} & {LANES{!restart}};
      last_pending       <= {in_lane == 2'(LANES - 1), last_pending[LANES-1:1]};
    end
  end

  assign quadrature_slot = quadrature_pending[0] && !restart;
  assign last            = quadrature_slot && last_pending[0];

  // Count outputs since the restart, saturating when every tap is live
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (restart) begin
      window <= '0;
    end else if (last && window != 3'(FULL)) begin
      window <= window + 3'd1;
    end
  end

  // Read the even taps and the centre, Q one sample deeper
  always_comb begin
    even_tap[0] = quadrature_slot ? even_line_q[turn][1] : in_i;
    for (int k = 1; k <= FULL; k++) begin
      even_tap[k] = quadrature_slot ? even_line_q[turn][k+1] : even_line_i[turn][k];
    end
    centre_tap = quadrature_slot ? odd_line_q[turn][ODD_DEPTH] : odd_line_i[turn][ODD_DEPTH];
  end

  // Mask taps older than the restart
  always_comb begin
    for (int k = 0; k <= FULL; k++) begin
      even_live[k] = (2 * int'(window) >= 2 * k) ? even_tap[k] : '0;
    end
    centre_live = (2 * int'(window) >= CENTRE) ? centre_tap : '0;
  end

  // Pre-add the tap pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_last   <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        pair[p] <= '0;
      end
      pair_centre <= '0;
    end else begin
      pair_valid <= in_phase_slot || quadrature_slot;
      pair_last  <= last;
      for (int p = 0; p < 3; p++) begin
        pair[p] <= PAIR_W'(even_live[p]) + PAIR_W'(even_live[FULL-p]);
      end
      pair_centre <= centre_live;
    end
  end

  // Multiply by the constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_last   <= 1'b0;
      product_centre <= '0;
    end else begin
      product_valid  <= pair_valid && !restart;
      product_last   <= pair_last;
      product_centre <= pair_centre;
    end
  end

  // Store each product between the trailing zeros of its constant and its sign
  // Each product is as wide as its extremes need, so that no stored bit copies the sign.
  for (genvar p = 0; p < 3; p++) begin : g_product
    localparam int ZEROS     = trailing_zeros(HB2_COEF[2*p]);
    localparam int PRODUCT_W = signed_width(product_least(p), product_greatest(p));
    logic signed [PRODUCT_W-1:0]     full_product;
    logic signed [PRODUCT_W-1:ZEROS] stored;

    assign full_product = PRODUCT_W'(pair[p]) * PRODUCT_W'(HB2_COEF[2*p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= full_product[PRODUCT_W-1:ZEROS];
      end
    end

    assign product[p] = SUM_W'(stored) <<< ZEROS;
  end

  // Add the products, the centre tap being half by a shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_last  <= 1'b0;
      total       <= '0;
    end else begin
      total_valid <= product_valid && !restart;
      total_last  <= product_last;
      total       <= product[0] + product[1] + product[2] + (SUM_W'(product_centre) <<< (COEF_W - 2));
    end
  end

  // Round and saturate into the output shift register
  assign rounded = (total + ROUND_HALF) >>> HB2_SHIFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int word = 0; word < 2 * LANES; word++) begin
        result[word] <= '0;
      end
      out_valid <= 1'b0;
    end else begin
      for (int word = 0; word < 2 * LANES - 1; word++) begin
        result[word] <= result[word+1];
      end
      if (rounded > OUT_MAX) begin
        result[2*LANES-1] <= OUT_MAX[OUT_W-1:0];
      end else if (rounded < OUT_MIN) begin
        result[2*LANES-1] <= OUT_MIN[OUT_W-1:0];
      end else begin
        result[2*LANES-1] <= rounded[OUT_W-1:0];
      end
      out_valid <= total_valid && total_last && !restart;
    end
  end

  // Present I of lanes 0 to 3, then Q, as they left the shift register
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_i[OUT_W*lane +: OUT_W] = result[lane];
      out_q[OUT_W*lane +: OUT_W] = result[LANES+lane];
    end
  end

endmodule
