// Masked lockstep against release 1.2

module chubut_ddc (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        sync,

  input  logic        lane0_clk,
  input  logic [13:0] lane0_data,
  input  logic        lane0_frame,
  input  logic        lane1_clk,
  input  logic [13:0] lane1_data,
  input  logic        lane1_frame,
  input  logic        lane2_clk,
  input  logic [13:0] lane2_data,
  input  logic        lane2_frame,
  input  logic        lane3_clk,
  input  logic [13:0] lane3_data,
  input  logic        lane3_frame,

  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_frame,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Sampling after each clock edge, in ns
  // The frame trackers sample halfway, so that every comparison of a core cycle sees them updated.
  localparam real SETTLE_NS = 0.5;
  localparam real TRACK_NS = 0.25;
  localparam int REPORT_LIMIT = 10;

  // Frame words
  localparam int LAST_WORD = 12;
  localparam int NO_FRAME = -1;
  localparam logic [3:0] MARKER = 4'b1010;
  localparam int LMS_ACTIVE_BIT = 9;

  // Current block, which drives the ports
  gated_chubut_ddc u_gated (.*);

  // Release 1.2 on the same inputs
  logic        released_s_axi_awready;
  logic        released_s_axi_wready;
  logic [1:0]  released_s_axi_bresp;
  logic        released_s_axi_bvalid;
  logic        released_s_axi_arready;
  logic [31:0] released_s_axi_rdata;
  logic [1:0]  released_s_axi_rresp;
  logic        released_s_axi_rvalid;
  logic [15:0] released_out_data;
  logic        released_out_valid;
  logic        released_out_frame;
  logic [7:0]  released_scan_out;

  released_chubut_ddc u_released (
    .*,
    .s_axi_awready (released_s_axi_awready),
    .s_axi_wready  (released_s_axi_wready),
    .s_axi_bresp   (released_s_axi_bresp),
    .s_axi_bvalid  (released_s_axi_bvalid),
    .s_axi_arready (released_s_axi_arready),
    .s_axi_rdata   (released_s_axi_rdata),
    .s_axi_rresp   (released_s_axi_rresp),
    .s_axi_rvalid  (released_s_axi_rvalid),
    .out_data      (released_out_data),
    .out_valid     (released_out_valid),
    .out_frame     (released_out_frame),
    .scan_out      (released_scan_out)
  );

  // Track the frame word on each copy's port
  // A header is a word with out_frame high and the marker, which a raw word never carries, and
  // the 12 data words follow it in consecutive cycles.
  int gated_word = NO_FRAME;
  int released_word = NO_FRAME;
  logic gated_lms_active = 1'b0;
  logic released_lms_active = 1'b0;

  task automatic track_frame(logic valid, logic frame, logic [15:0] data, ref int word, ref logic lms_active);
    if (valid === 1'b1 && frame === 1'b1 && data[15:12] === MARKER) begin
      word = 0;
      lms_active = data[LMS_ACTIVE_BIT];
    end else if (valid === 1'b1 && word >= 0 && word < LAST_WORD) begin
      word++;
    end else begin
      word = NO_FRAME;
    end
  endtask

  always @(posedge core_clk) begin
    #(TRACK_NS);
    track_frame(out_valid, out_frame, out_data, gated_word, gated_lms_active);
    track_frame(released_out_valid, released_out_frame, released_out_data, released_word, released_lms_active);
  end

  // Mask axi_valid_in_reset
  // Release 1.3 clears the port copies of both responses as soon as s_axi_aresetn falls.
  function automatic bit axi_valid_in_reset_masks(string port);
    return (port == "s_axi_bvalid" || port == "s_axi_rvalid") && s_axi_aresetn === 1'b0;
  endfunction

  // Mask cancelled_frame_data
  // Release 1.3 takes the canceller's references from the NCO phase of the centre sample, so
  // the samples of a frame with lms_active differ. Both copies must place the word in such a
  // frame, and the header stays compared.
  function automatic bit cancelled_frame_data_masks(string port);
    return port == "out_data" && gated_word >= 1 && released_word >= 1 && gated_lms_active === 1'b1
           && released_lms_active === 1'b1;
  endfunction

  // Comparison
  string test_name;
  longint edges = 0;
  longint compares = 0;
  longint mismatches = 0;
  longint port_mismatches [string];
  longint axi_valid_masked = 0;
  longint axi_valid_differed = 0;
  longint cancelled_masked = 0;
  longint cancelled_differed = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("lockstep %s: comparing 12 output ports %0.3f ns after every edge of core_clk and axi_clk",
             test_name, SETTLE_NS);
    $display("lockstep %s: mask axi_valid_in_reset: s_axi_bvalid and s_axi_rvalid while s_axi_aresetn is low, because release 1.3 clears their port copies as soon as the reset falls",
             test_name);
    $display("lockstep %s: mask cancelled_frame_data: out_data words 1 to 12 of frames whose header sets lms_active (bit 9), because release 1.3 takes the canceller's references from the NCO phase of the centre sample",
             test_name);
  end

  task automatic compare_port(string clock_edge, string port, logic [31:0] gated, logic [31:0] released);
    if (axi_valid_in_reset_masks(port)) begin
      axi_valid_masked++;
      if (gated !== released)
        axi_valid_differed++;
      return;
    end
    if (cancelled_frame_data_masks(port)) begin
      cancelled_masked++;
      if (gated !== released)
        cancelled_differed++;
      return;
    end
    compares++;
    if (gated !== released) begin
      mismatches++;
      port_mismatches[port] = port_mismatches.exists(port) ? port_mismatches[port] + 1 : 1;
      // Report the first mismatch of every port too, so that a burst on one port does not
      // hide another.
      if (mismatches <= REPORT_LIMIT || port_mismatches[port] == 1)
        $display("LOCKSTEP MISMATCH %s: %s at %0.3f ns (%s), gated 0x%0h released 0x%0h, s_axi_aresetn %b, frame word %0d lms_active %b",
                 test_name, port, $realtime, clock_edge, gated, released, s_axi_aresetn, released_word,
                 released_lms_active);
      if (mismatches == REPORT_LIMIT)
        $display("lockstep %s: further mismatches are counted only, past the first of each port", test_name);
    end
  endtask

  task automatic compare_outputs(string clock_edge);
    edges++;
    compare_port(clock_edge, "s_axi_awready", 32'(s_axi_awready), 32'(released_s_axi_awready));
    compare_port(clock_edge, "s_axi_wready",  32'(s_axi_wready),  32'(released_s_axi_wready));
    compare_port(clock_edge, "s_axi_bresp",   32'(s_axi_bresp),   32'(released_s_axi_bresp));
    compare_port(clock_edge, "s_axi_bvalid",  32'(s_axi_bvalid),  32'(released_s_axi_bvalid));
    compare_port(clock_edge, "s_axi_arready", 32'(s_axi_arready), 32'(released_s_axi_arready));
    compare_port(clock_edge, "s_axi_rdata",   s_axi_rdata,        released_s_axi_rdata);
    compare_port(clock_edge, "s_axi_rresp",   32'(s_axi_rresp),   32'(released_s_axi_rresp));
    compare_port(clock_edge, "s_axi_rvalid",  32'(s_axi_rvalid),  32'(released_s_axi_rvalid));
    compare_port(clock_edge, "out_data",      32'(out_data),      32'(released_out_data));
    compare_port(clock_edge, "out_valid",     32'(out_valid),     32'(released_out_valid));
    compare_port(clock_edge, "out_frame",     32'(out_frame),     32'(released_out_frame));
    compare_port(clock_edge, "scan_out",      32'(scan_out),      32'(released_scan_out));
  endtask

  // Sample both clocks on both edges
  // The AXI clock's edges fall on rising core_clk edges, so those instants are sampled twice.
  always @(posedge core_clk) #(SETTLE_NS) compare_outputs("posedge core_clk");
  always @(negedge core_clk) #(SETTLE_NS) compare_outputs("negedge core_clk");
  always @(posedge axi_clk)  #(SETTLE_NS) compare_outputs("posedge axi_clk");
  always @(negedge axi_clk)  #(SETTLE_NS) compare_outputs("negedge axi_clk");

  // Report the masks and the verdict
  final begin
    $display("lockstep %s: %0d edges sampled", test_name, edges);
    $display("LOCKSTEP MASK %s: axi_valid_in_reset masked %0d compares, %0d of them differed", test_name,
             axi_valid_masked, axi_valid_differed);
    $display("LOCKSTEP MASK %s: cancelled_frame_data masked %0d compares, %0d of them differed", test_name,
             cancelled_masked, cancelled_differed);
    if (mismatches == 0 && compares > 0)
      $display("LOCKSTEP PASS %s: %0d compares, %0d masked", test_name, compares, axi_valid_masked + cancelled_masked);
    else
      $display("LOCKSTEP FAIL %s: %0d mismatches", test_name, mismatches);
  end

endmodule
