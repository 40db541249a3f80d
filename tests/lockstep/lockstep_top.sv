// Lockstep of the block against release 1.3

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
  localparam real SETTLE_NS = 0.5;
  localparam int REPORT_LIMIT = 10;

  // Gated block, which drives the ports
  current_chubut_ddc u_current (.*);

  // Release 1.3 on the same inputs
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

  // Comparison
  string test_name;
  longint edges = 0;
  longint compares = 0;
  longint mismatches = 0;
  longint core_edges = 0;

  // Named differences
  // A difference that a change of function makes is named by its port, the words of out_data
  // that it may touch (header, data or any), a window of core_clk rising edges counted from
  // the start, and the bits that may differ. Each is counted apart, and must be seen.
  localparam int NAMED_MAX = 4;
  int          named_count = 0;
  string       named_port [NAMED_MAX];
  string       named_words [NAMED_MAX];
  longint      named_from [NAMED_MAX];
  longint      named_to [NAMED_MAX];
  logic [31:0] named_mask [NAMED_MAX];
  longint      named_seen [NAMED_MAX];
  longint      named_first [NAMED_MAX];
  longint      named_last [NAMED_MAX];

  initial begin
    string value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("lockstep %s: comparing 12 output ports %0.3f ns after every edge of core_clk and axi_clk",
             test_name, SETTLE_NS);

    // Read the named differences
    for (int index = 0; index < NAMED_MAX; index++) begin
      if ($value$plusargs($sformatf("differ%0d_port=%%s", index), value)) begin
        named_port[index] = value;
        named_words[index] = "any";
        named_from[index] = 0;
        named_to[index] = 64'h7fff_ffff_ffff_ffff;
        named_mask[index] = '1;
        named_seen[index] = 0;
        named_first[index] = -1;
        named_last[index] = -1;
        void'($value$plusargs($sformatf("differ%0d_words=%%s", index), named_words[index]));
        void'($value$plusargs($sformatf("differ%0d_from=%%d", index), named_from[index]));
        void'($value$plusargs($sformatf("differ%0d_to=%%d", index), named_to[index]));
        void'($value$plusargs($sformatf("differ%0d_mask=%%h", index), named_mask[index]));
        $display("lockstep %s: named difference %0d on %s, %s words, core edges %0d to %0d, bits 0x%0h",
                 test_name, index, named_port[index], named_words[index], named_from[index], named_to[index],
                 named_mask[index]);
        named_count = index + 1;
      end
    end
  end

  always @(posedge core_clk) core_edges++;

  // Find the named difference that covers a mismatch, or -1
  function automatic int named_difference(string port, logic [31:0] current, logic [31:0] released);
    for (int index = 0; index < named_count; index++) begin
      if (named_port[index] == port && core_edges >= named_from[index] && core_edges <= named_to[index]
          && ((current ^ released) & ~named_mask[index]) == '0
          && (named_words[index] == "any" || named_words[index] == "header" && out_frame === 1'b1
              || named_words[index] == "data" && out_frame === 1'b0))
        return index;
    end
    return -1;
  endfunction

  task automatic compare_port(string clock_edge, string port, logic [31:0] current, logic [31:0] released);
    int named;
    compares++;
    named = current !== released ? named_difference(port, current, released) : -1;
    if (named >= 0) begin
      named_seen[named]++;
      if (named_first[named] < 0)
        named_first[named] = core_edges;
      named_last[named] = core_edges;
    end else if (current !== released) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("LOCKSTEP MISMATCH %s: %s at %0.3f ns (%s), current 0x%0h released 0x%0h",
                 test_name, port, $realtime, clock_edge, current, released);
      if (mismatches == REPORT_LIMIT)
        $display("lockstep %s: further mismatches are counted only", test_name);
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

  // Report the verdict
  final begin
    $display("lockstep %s: %0d edges sampled", test_name, edges);
    for (int index = 0; index < named_count; index++)
      $display("LOCKSTEP DIFFER %s: %0d %s %0d compares differed, first at core edge %0d, last at %0d",
               test_name, index, named_port[index], named_seen[index], named_first[index], named_last[index]);
    if (mismatches == 0 && compares > 0)
      $display("LOCKSTEP PASS %s: %0d compares", test_name, compares);
    else
      $display("LOCKSTEP FAIL %s: %0d mismatches", test_name, mismatches);
  end

endmodule
