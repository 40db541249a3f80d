// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate while the domain is in reset
  // The registers behind the gate then see clock edges during a reset, as ungated ones
  // do. The reset itself is asynchronous, so this matters only to simulation, where a
  // register held in reset from time zero takes its reset value at its first edge.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
