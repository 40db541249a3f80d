// Complex multiply-accumulate unit of the filter array
module array_unit #(
  parameter int SAMPLE_W = 24,
  parameter int COEF_W = 18,
  parameter int ACC_W = 48,
  parameter int CENTRE_SHIFT = 16,
  parameter bit LEAD_UNIT = 1'b1,
  parameter logic [COEF_W-1:0] COEF_MASK = '1,
  parameter logic [ACC_W-1:0] INIT_MASK = '1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic signed [SAMPLE_W-1:0] a_i,
  input  logic signed [SAMPLE_W-1:0] a_q,
  input  logic signed [SAMPLE_W-1:0] b_i,
  input  logic signed [SAMPLE_W-1:0] b_q,
  input  logic signed [SAMPLE_W-1:0] centre_i,
  input  logic signed [SAMPLE_W-1:0] centre_q,
  input  logic signed [COEF_W-1:0]   coefficient,
  input  logic                       first,
  input  logic signed [ACC_W-1:0]    init,
  output logic signed [ACC_W-1:0]    acc_i,
  output logic signed [ACC_W-1:0]    acc_q
);

  localparam int SUM_W = SAMPLE_W + 1;

  // Pre-add the tap pair
  logic signed [SUM_W-1:0]  sum_i;
  logic signed [SUM_W-1:0]  sum_q;
  logic signed [COEF_W-1:0] coefficient_1;
  logic signed [SAMPLE_W-1:0] centre_i_1;
  logic signed [SAMPLE_W-1:0] centre_q_1;
  logic                     first_1;
  logic signed [ACC_W-1:0]  init_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      first_1 <= 1'b0;
    end else begin
      sum_i <= SUM_W'(a_i) + SUM_W'(b_i);
      sum_q <= SUM_W'(a_q) + SUM_W'(b_q);
      first_1 <= first;
    end
  end

  // Store the coefficient bits that the unit's table can set
  // A bit that is zero in every coefficient that the unit takes is tied low instead.
  for (genvar index = 0; index < COEF_W; index++) begin : g_coefficient
    if (COEF_MASK[index]) begin : g_stored
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient_1[index] <= 1'b0;
        end else begin
          coefficient_1[index] <= coefficient[index];
        end
      end
    end else begin : g_zero
      assign coefficient_1[index] = 1'b0;
    end
  end

  // Delay the centre tap
  // Only the lead unit adds the centre tap and the rounding constant. The other units are
  // given zero for both, so they hold neither.
  if (LEAD_UNIT) begin : g_centre
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_i_1 <= '0;
        centre_q_1 <= '0;
      end else begin
        centre_i_1 <= centre_i;
        centre_q_1 <= centre_q;
      end
    end
  end else begin : g_no_centre
    assign centre_i_1 = '0;
    assign centre_q_1 = '0;
  end

  // Gate the rounding constant
  // The accumulator takes the constant only on a first step, so it is loaded only when the
  // first flag moves in beside it.
  if (LEAD_UNIT) begin : g_init
    logic init_clock;

    clock_gate u_init_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (first),
      .test_enable (test_enable),
      .gated_clk   (init_clock)
    );

    // Store the bits that a rounding constant can set
    // The other bits are zero in every constant that the array gives, so they are tied low.
    for (genvar index = 0; index < ACC_W; index++) begin : g_bit
      if (INIT_MASK[index]) begin : g_stored
        always_ff @(posedge init_clock or negedge rst_n) begin
          if (!rst_n) begin
            init_1[index] <= 1'b0;
          end else begin
            init_1[index] <= init[index];
          end
        end
      end else begin : g_zero
        assign init_1[index] = 1'b0;
      end
    end
  end else begin : g_no_init
    assign init_1 = '0;
  end

  // Multiply, add the centre tap as a shift and accumulate over the steps of one output
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;

  assign base_i = first_1 ? init_1 : acc_i;
  assign base_q = first_1 ? init_1 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= base_i + sum_i * coefficient_1 + (ACC_W'(centre_i_1) <<< CENTRE_SHIFT);
      acc_q <= base_q + sum_q * coefficient_1 + (ACC_W'(centre_q_1) <<< CENTRE_SHIFT);
    end
  end

endmodule
