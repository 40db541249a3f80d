// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real SCAN_PERIOD = 40.0;
  localparam int EXTRA_BITS = 200;

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Block in shift mode
  // Functional clocks stay low, since each test select passes scan_clk. Resets are held
  // inactive and every other input is 0.
  chubut_ddc dut (
    .core_clk(1'b0), .axi_clk(1'b0), .rst_n(1'b1), .sync(1'b0),
    .lane0_clk(1'b0), .lane1_clk(1'b0), .lane2_clk(1'b0), .lane3_clk(1'b0),
    .lane0_data('0), .lane1_data('0), .lane2_data('0), .lane3_data('0),
    .lane0_frame(1'b0), .lane1_frame(1'b0), .lane2_frame(1'b0), .lane3_frame(1'b0),
    .s_axi_aresetn(1'b1),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .out_data(), .out_valid(), .out_frame(),
    .scan_clk(scan_clk), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Shift and compare
  // A new bit enters each chain at a falling edge, and scan_out is read at each falling
  // edge before the next bit enters. A bit that entered L falling edges ago has passed L
  // rising edges, so it stands at the tail of a chain of L flops.
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  logic [7:0] history [$];
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan: shifting %0d bits through %0d chains, the longest %0d flops", longest + EXTRA_BITS, CHAINS,
             longest);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = history[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = 8'($urandom);
      history.push_back(scan_in);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d errors, %s", chain, LENGTH[chain], checked[chain],
               errors[chain], (errors[chain] == 0 && checked[chain] > 0) ? "pass" : "FAIL");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] == 0) begin
        $fatal(1, "scan: FAIL");
      end
    end
    $display("scan: pass, every chain shifts");
    $finish;
  end
endmodule
