// NCO phase at the filters' centre

module phase_centre
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] phase,
  input  logic [31:0] step,
  input  logic [31:0] drift,
  output logic [31:0] centre
);

  // Samples from the centre to the reference sample
  // A frame takes the phase of NCO sample 8 k + 14, and the filters after the NCO centre
  // output k on sample 8 k - 57 - 4 (FINAL_TAPS - 1), so the lag is 131 samples at 16 taps.
  localparam int LAG = 14 + (HB3_TAPS - 1) / 2 + (HB4_TAPS - 1) + 2 * (HB5_TAPS - 1) + 4 * (FINAL_TAPS - 1);
  localparam int DRIFT_STEPS = LAG * (LAG + 1) / 2;

  logic [31:0] drift_whole;
  logic [31:0] correction;
  logic [31:0] centre_next;

  // Subtract the steps over the lag
  // Going back, each step is smaller by the drift, which counts 2^-16 of a phase step. Only
  // its whole part enters, which leaves less than DRIFT_STEPS of 2^32 in the phase.
  assign drift_whole = 32'($signed(drift[31:16]));
  assign correction = 32'(LAG) * step - 32'(DRIFT_STEPS) * drift_whole;
  assign centre_next = phase - correction;

  // Register the centre phase
  // Load on every core cycle. The canceller uses the value of the cycle before a frame start,
  // which nothing here or in the canceller marks, and a COMMIT can change the step or the
  // drift on any edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
    end else begin
      centre <= centre_next;
    end
  end

endmodule
