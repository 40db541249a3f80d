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
  localparam int PRODUCT_W = PAIR_W + COEF_W;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int OUT_W     = HB2_OUT_W;
  localparam int CENTRE    = (HB2_TAPS - 1) / 2;
  localparam int FULL      = DEPTH / 2;

  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< (HB2_SHIFT - 1);
  localparam logic signed [SUM_W-1:0] OUT_MAX    = (SUM_W'(1) <<< (OUT_W - 1)) - SUM_W'(1);
  localparam logic signed [SUM_W-1:0] OUT_MIN    = -(SUM_W'(1) <<< (OUT_W - 1));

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

  logic signed [IN_W-1:0]      line_i        [LANES][1:DEPTH];
  logic signed [IN_W-1:0]      line_q        [LANES][1:DEPTH+1];
  logic [1:0]                  turn;

  logic                        odd_input;
  logic [2:0]                  window;
  logic                        in_phase_slot;
  logic [LANES-1:0]            quadrature_pending;
  logic [LANES-1:0]            last_pending;
  logic                        quadrature_slot;
  logic                        last;
  logic signed [IN_W-1:0]      tap           [0:DEPTH];
  logic signed [IN_W-1:0]      live          [0:DEPTH];

  logic                        pair_valid;
  logic                        pair_last;
  logic signed [PAIR_W-1:0]    pair          [3];
  logic signed [IN_W-1:0]      pair_centre;
  logic                        product_valid;
  logic                        product_last;
  logic signed [PRODUCT_W-1:0] product       [3];
  logic signed [IN_W-1:0]      product_centre;
  logic                        total_valid;
  logic                        total_last;
  logic signed [SUM_W-1:0]     total;
  logic signed [SUM_W-1:0]     rounded;
  logic signed [OUT_W-1:0]     result        [2*LANES];

  // Count the turns
  // The count runs free, also while no input arrives, so that the lines keep the schedule of a ring
  // turning every cycle. Lines are not cleared, because taps older than the restart are masked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_line
    logic                   line_clock;
    logic signed [IN_W-1:0] delay_i [1:DEPTH];
    // The low Q_ZEROS bits of Q are zero at the source, so the Q line leaves them out
    logic signed [IN_W-1:Q_ZEROS] delay_q [1:DEPTH+1];

    // Gate the line clock
    // A line changes only on its turn, the one cycle in four in which it is read at the head.
    clock_gate u_line_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (turn == 2'(slot)),
      .test_enable (test_enable),
      .gated_clk   (line_clock)
    );

    // Shift the sample in at the head
    always_ff @(posedge line_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k <= DEPTH; k++) begin
          delay_i[k] <= '0;
        end
        for (int k = 1; k <= DEPTH + 1; k++) begin
          delay_q[k] <= '0;
        end
      end else begin
        delay_i[1] <= in_i;
        for (int k = 2; k <= DEPTH; k++) begin
          delay_i[k] <= delay_i[k-1];
        end

        delay_q[1] <= in_q[IN_W-1:Q_ZEROS];
        for (int k = 2; k <= DEPTH + 1; k++) begin
          delay_q[k] <= delay_q[k-1];
        end
      end
    end

    for (genvar k = 1; k <= DEPTH; k++) begin : g_tap_i
      assign line_i[slot][k] = delay_i[k];
    end
    for (genvar k = 1; k <= DEPTH + 1; k++) begin : g_tap_q
      assign line_q[slot][k] = IN_W'(delay_q[k]) <<< Q_ZEROS;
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

  // Read the taps, Q one sample deeper
  always_comb begin
    tap[0] = quadrature_slot ? line_q[turn][1] : in_i;
    for (int k = 1; k <= DEPTH; k++) begin
      tap[k] = quadrature_slot ? line_q[turn][k+1] : line_i[turn][k];
    end
  end

  // Mask taps older than the restart
  always_comb begin
    for (int k = 0; k <= DEPTH; k++) begin
      live[k] = (2 * int'(window) >= k) ? tap[k] : '0;
    end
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
        pair[p] <= PAIR_W'(live[2*p]) + PAIR_W'(live[DEPTH-2*p]);
      end
      pair_centre <= live[CENTRE];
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

  // Store each product above the trailing zeros of its constant
  for (genvar p = 0; p < 3; p++) begin : g_product
    localparam int ZEROS = trailing_zeros(HB2_COEF[2*p]);
    logic signed [PRODUCT_W-1:0] full_product;

    assign full_product = PRODUCT_W'(pair[p]) * PRODUCT_W'(HB2_COEF[2*p]);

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

  // Add the products, the centre tap being half by a shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_last  <= 1'b0;
      total       <= '0;
    end else begin
      total_valid <= product_valid && !restart;
      total_last  <= product_last;
      total       <= SUM_W'(product[0]) + SUM_W'(product[1]) + SUM_W'(product[2])
                   + (SUM_W'(product_centre) <<< (COEF_W - 2));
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
