// Four-state reset check
`timescale 1ns/1ps

module four_state_tb;

  string fault;
  int unknown_count = 0;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic arvalid = 1'b0;
  logic [15:0] out_data;
  logic out_valid;
  logic out_frame;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [7:0] scan_out;

  chubut_ddc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .sync          (1'b0),
    .lane0_clk     (lane_clk),
    .lane1_clk     (lane_clk),
    .lane2_clk     (lane_clk),
    .lane3_clk     (lane_clk),
    .lane0_data    (14'h0),
    .lane1_data    (14'h0),
    .lane2_data    (14'h0),
    .lane3_data    (14'h0),
    .lane0_frame   (1'b0),
    .lane1_frame   (1'b0),
    .lane2_frame   (1'b0),
    .lane3_frame   (1'b0),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Clocks
  always #3.4245 core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;
  initial #2.1 forever #6.849 lane_clk = ~lane_clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    $display("four-state check, fault: %s", fault);

    // Leave an input unknown when asked
    if (fault == "unknown_input")
      arvalid = 1'bx;

    // Leave the resets unknown when asked, which the check must catch
    if (fault == "unknown_reset") begin
      rst_n = 1'bx;
      s_axi_aresetn = 1'bx;
    end

    // Hold both resets for 16 core cycles
    repeat (16) @(posedge core_clk);
    if (fault != "late_reset" && fault != "unknown_reset") begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end
    $display("resets released at %0t", $realtime);

    // Check control outputs for 200 core cycles
    repeat (8) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      if ($isunknown({out_valid, out_frame, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        if (unknown_count == 0)
          $display("unknown control output at %0t: out_valid %b out_frame %b awready %b wready %b arready %b bvalid %b rvalid %b",
                   $realtime, out_valid, out_frame, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
        unknown_count++;
      end
    end

    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_count);
      $error("unknown control output after reset");
    end else begin
      $display("FOUR-STATE PASS: no control output unknown in 200 cycles after reset");
    end
    $finish;
  end

endmodule
