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
  localparam int LOW_W = COEF_W / 2;
  localparam int HIGH_W = COEF_W - LOW_W;
  localparam int PART_W = SUM_W + LOW_W + 1;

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

  // Multiply by the two halves of the coefficient
  logic signed [LOW_W:0]    coefficient_low;
  logic signed [HIGH_W-1:0] coefficient_high;
  logic signed [PART_W-1:0] low_i;
  logic signed [PART_W-1:0] low_q;
  logic signed [PART_W-1:0] high_i;
  logic signed [PART_W-1:0] high_q;
  logic signed [SAMPLE_W-1:0] centre_i_2;
  logic signed [SAMPLE_W-1:0] centre_q_2;
  logic                     first_2;
  logic signed [ACC_W-1:0]  init_2;

  assign coefficient_low = $signed({1'b0, coefficient_1[LOW_W-1:0]});
  assign coefficient_high = coefficient_1[COEF_W-1:LOW_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i <= '0;
      low_q <= '0;
      high_i <= '0;
      high_q <= '0;
      first_2 <= 1'b0;
    end else begin
      low_i <= sum_i * coefficient_low;
      low_q <= sum_q * coefficient_low;
      high_i <= sum_i * coefficient_high;
      high_q <= sum_q * coefficient_high;
      first_2 <= first_1;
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
        centre_i_2 <= '0;
        centre_q_2 <= '0;
      end else begin
        centre_i_1 <= centre_i;
        centre_q_1 <= centre_q;
        centre_i_2 <= centre_i_1;
        centre_q_2 <= centre_q_1;
      end
    end
  end else begin : g_no_centre
    assign centre_i_2 = '0;
    assign centre_q_2 = '0;
  end

  // Combine the halves and add the centre tap as a shift
  logic signed [ACC_W-1:0] product_i;
  logic signed [ACC_W-1:0] product_q;
  logic                    first_3;
  logic signed [ACC_W-1:0] init_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      first_3 <= 1'b0;
    end else begin
      product_i <= (ACC_W'(high_i) <<< LOW_W) + ACC_W'(low_i) + (ACC_W'(centre_i_2) <<< CENTRE_SHIFT);
      product_q <= (ACC_W'(high_q) <<< LOW_W) + ACC_W'(low_q) + (ACC_W'(centre_q_2) <<< CENTRE_SHIFT);
      first_3 <= first_2;
    end
  end

  // Gate the rounding constant
  // The accumulator takes the constant only on a first step, so each stage loads it only when
  // the first flag moves in beside it.
  if (LEAD_UNIT) begin : g_init
    logic init_clock_1;
    logic init_clock_2;
    logic init_clock_3;

    clock_gate u_init_gate_1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (first),
      .test_enable (test_enable),
      .gated_clk   (init_clock_1)
    );

    clock_gate u_init_gate_2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (first_1),
      .test_enable (test_enable),
      .gated_clk   (init_clock_2)
    );

    clock_gate u_init_gate_3 (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (first_2),
      .test_enable (test_enable),
      .gated_clk   (init_clock_3)
    );

    // Store the bits that a rounding constant can set
    // The other bits are zero in every constant that the array gives, so they are tied low.
    for (genvar index = 0; index < ACC_W; index++) begin : g_bit
      if (INIT_MASK[index]) begin : g_stored
        always_ff @(posedge init_clock_1 or negedge rst_n) begin
          if (!rst_n) begin
            init_1[index] <= 1'b0;
          end else begin
            init_1[index] <= init[index];
          end
        end

        always_ff @(posedge init_clock_2 or negedge rst_n) begin
          if (!rst_n) begin
            init_2[index] <= 1'b0;
          end else begin
            init_2[index] <= init_1[index];
          end
        end

        always_ff @(posedge init_clock_3 or negedge rst_n) begin
          if (!rst_n) begin
            init_3[index] <= 1'b0;
          end else begin
            init_3[index] <= init_2[index];
          end
        end
      end else begin : g_zero
        assign init_3[index] = 1'b0;
      end
    end
  end else begin : g_no_init
    assign init_3 = '0;
  end

  // Accumulate over the steps of one output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (first_3) begin
      acc_i <= init_3 + product_i;
      acc_q <= init_3 + product_q;
    end else begin
      acc_i <= acc_i + product_i;
      acc_q <= acc_q + product_q;
    end
  end

endmodule
