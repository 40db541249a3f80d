diff --git a/design.json b/design.json
index a518ec2..9989fce 100644
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/array_unit.sv",
     "rtl/write_queue.sv",
     "rtl/filter_array.sv",
+    "rtl/phase_centre.sv",
     "rtl/lms_canceller.sv",
     "rtl/framer.sv",
     "rtl/axi_regs.sv",
@@ -71,7 +72,7 @@
     {
       "port": "s_axi_aresetn",
       "active": "low",
-      "sync": true
+      "sync": false
     }
   ],
   "bench": {
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index c353770..2fe4280 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -3,6 +3,7 @@
 module axi_regs (
   input  logic        axi_clk,
   input  logic        axi_rst_n,
+  input  logic        port_rst_n,
   input  logic        test_enable,
   input  logic [11:0] s_axi_awaddr,
   input  logic        s_axi_awvalid,
@@ -107,6 +108,12 @@ module axi_regs (
   logic        read_update;
   logic        read_clock;
 
+  // Response state
+  logic        write_response;
+  logic        write_response_next;
+  logic        read_response;
+  logic        read_response_next;
+
   // Core-side state
   logic        core_ready;
   logic        reset_config;
@@ -123,8 +130,8 @@ module axi_regs (
   logic        sticky_clock;
 
   // Accept address and data in either order
-  assign s_axi_awready = axi_rst_n && !address_held && !s_axi_bvalid;
-  assign s_axi_wready = axi_rst_n && !data_held && !s_axi_bvalid;
+  assign s_axi_awready = axi_rst_n && !address_held && !write_response;
+  assign s_axi_wready = axi_rst_n && !data_held && !write_response;
   assign address_accept = s_axi_awvalid && s_axi_awready;
   assign data_accept = s_axi_wvalid && s_axi_wready;
   assign write_now = (address_held || address_accept) && (data_held || data_accept);
@@ -286,22 +293,37 @@ module axi_regs (
   // OKAY and SLVERR share a zero low bit, so only the high bit is stored.
   assign s_axi_bresp[0] = 1'b0;
 
+  assign write_response_next = write_now || (write_response && !s_axi_bready);
+
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
-      s_axi_bvalid <= 1'b0;
+      write_response <= 1'b0;
       s_axi_bresp[1] <= OKAY[1];
-    end else if (write_now) begin
-      s_axi_bvalid <= 1'b1;
-      s_axi_bresp[1] <= (write_address == ADDR_COMMIT && !core_ready) ? SLVERR[1] : OKAY[1];
-    end else if (s_axi_bready) begin
+    end else begin
+      write_response <= write_response_next;
+      if (write_now) begin
+        s_axi_bresp[1] <= (write_address == ADDR_COMMIT && !core_ready) ? SLVERR[1] : OKAY[1];
+      end else if (s_axi_bready) begin
+        s_axi_bresp[1] <= OKAY[1];
+      end
+    end
+  end
+
+  // Copy the write response to its port
+  // s_axi_aresetn clears the copy as soon as it falls, at any phase of axi_clk, so the port
+  // is low through the AXI reset. The release lands while the synchronized reset still holds
+  // the slave, where the next state is 0.
+  always_ff @(posedge axi_clk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
       s_axi_bvalid <= 1'b0;
-      s_axi_bresp[1] <= OKAY[1];
+    end else begin
+      s_axi_bvalid <= write_response_next;
     end
   end
 
   // Read
   // A read accepted in the same cycle as a write sees the register before that write.
-  assign s_axi_arready = axi_rst_n && !s_axi_rvalid;
+  assign s_axi_arready = axi_rst_n && !read_response;
 
   assign status_value = {20'd0, lane_ready, aligned, 1'b0, running, reset_config, core_ready};
 
@@ -324,7 +346,7 @@ module axi_regs (
 
   // Gate the read response
   // A ready with no read pending rewrites zeros that are already held, so that cycle is skipped.
-  assign read_update = (s_axi_arvalid && s_axi_arready) || (s_axi_rvalid && s_axi_rready);
+  assign read_update = (s_axi_arvalid && s_axi_arready) || (read_response && s_axi_rready);
 
   clock_gate u_read_gate (
     .clk(axi_clk), .rst_n(axi_rst_n), .enable(read_update), .test_enable(test_enable), .gated_clk(read_clock)
@@ -333,16 +355,30 @@ module axi_regs (
   // Answer every read with OKAY
   assign s_axi_rresp = OKAY;
 
+  assign read_response_next = (s_axi_arvalid && s_axi_arready) || (read_response && !s_axi_rready);
+
   always_ff @(posedge read_clock or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
-      s_axi_rvalid <= 1'b0;
+      read_response <= 1'b0;
       s_axi_rdata <= '0;
-    end else if (s_axi_arvalid && s_axi_arready) begin
-      s_axi_rvalid <= 1'b1;
-      s_axi_rdata <= read_value;
-    end else if (s_axi_rready) begin
+    end else begin
+      read_response <= read_response_next;
+      if (s_axi_arvalid && s_axi_arready) begin
+        s_axi_rdata <= read_value;
+      end else if (s_axi_rready) begin
+        s_axi_rdata <= '0;
+      end
+    end
+  end
+
+  // Copy the read response to its port
+  // The copy takes the read response's gated clock and next state, and s_axi_aresetn clears
+  // it at once, as for the write response.
+  always_ff @(posedge read_clock or negedge port_rst_n) begin
+    if (!port_rst_n) begin
       s_axi_rvalid <= 1'b0;
-      s_axi_rdata <= '0;
+    end else begin
+      s_axi_rvalid <= read_response_next;
     end
   end
 
diff --git a/rtl/chubut_ddc.sv b/rtl/chubut_ddc.sv
index 38d76da..f4f1221 100644
--- a/rtl/chubut_ddc.sv
+++ b/rtl/chubut_ddc.sv
@@ -76,6 +76,13 @@ module chubut_ddc (
   reset_sync #(.SYNC_ASSERT(1)) u_core_reset_sync (.clk(core_clock), .rst_n_in(rst_n),         .test_mode(test_mode), .rst_n_out(core_rst_n));
   reset_sync #(.SYNC_ASSERT(1)) u_axi_reset_sync  (.clk(axi_clock),  .rst_n_in(s_axi_aresetn), .test_mode(test_mode), .rst_n_out(axi_rst_n));
 
+  // Clear the AXI response ports at once
+  // Only the port copies of the two responses take s_axi_aresetn unsynchronized. Scan shift
+  // keeps them out of reset, as every other register.
+  logic axi_port_rst_n;
+
+  assign axi_port_rst_n = s_axi_aresetn | test_mode;
+
   reset_sync #(.SYNC_ASSERT(0)) u_lane0_reset_sync (.clk(lane0_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane0_rst_n));
   reset_sync #(.SYNC_ASSERT(0)) u_lane1_reset_sync (.clk(lane1_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane1_rst_n));
   reset_sync #(.SYNC_ASSERT(0)) u_lane2_reset_sync (.clk(lane2_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane2_rst_n));
@@ -206,12 +213,14 @@ module chubut_ddc (
   logic [21:0] mix_i;
   logic [21:0] mix_q;
   logic [31:0] nco_phase;
+  logic [31:0] nco_step;
 
   nco_mixer u_nco (
     .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
     .nco_freq(cfg_nco_freq), .nco_drift(cfg_nco_drift), .nco_load(cfg_nco_load),
     .in_valid(front_valid), .in_i(front_i), .in_q(front_q),
-    .out_valid(mix_valid), .out_lane(mix_lane), .out_i(mix_i), .out_q(mix_q), .nco_phase(nco_phase)
+    .out_valid(mix_valid), .out_lane(mix_lane), .out_i(mix_i), .out_q(mix_q), .nco_phase(nco_phase),
+    .nco_step(nco_step)
   );
 
   // Shared filter array
@@ -242,6 +251,7 @@ module chubut_ddc (
     .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
     .enable(cfg_lms_enable), .update_freeze(cfg_lms_freeze), .mu_shift(cfg_lms_mu),
     .spur_enable(cfg_spur_enable), .spur_freq(cfg_spur_freq), .nco_phase(nco_phase),
+    .nco_step(nco_step), .nco_drift(cfg_nco_drift),
     .in_valid(fir_valid), .in_lane(fir_lane), .in_i(fir_i), .in_q(fir_q),
     .in_settling(fir_settling), .frame_start_in(fir_frame_start),
     .out_valid(lms_valid), .out_lane(lms_lane), .out_i(lms_i), .out_q(lms_q),
@@ -260,7 +270,7 @@ module chubut_ddc (
 
   // Register file
   axi_regs u_regs (
-    .axi_clk(axi_clock), .axi_rst_n(axi_rst_n), .test_enable(scan_en),
+    .axi_clk(axi_clock), .axi_rst_n(axi_rst_n), .port_rst_n(axi_port_rst_n), .test_enable(scan_en),
     .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
     .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
     .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
diff --git a/rtl/lms_canceller.sv b/rtl/lms_canceller.sv
index d786465..e3630fb 100644
--- a/rtl/lms_canceller.sv
+++ b/rtl/lms_canceller.sv
@@ -13,6 +13,8 @@ module lms_canceller
   input  logic [2:0]  spur_enable,
   input  logic [95:0] spur_freq,
   input  logic [31:0] nco_phase,
+  input  logic [31:0] nco_step,
+  input  logic [31:0] nco_drift,
   input  logic        in_valid,
   input  logic [1:0]  in_lane,
   input  logic [23:0] in_i,
@@ -149,6 +151,18 @@ module lms_canceller
     end
   end
 
+  // Step the NCO phase back to the filters' centre
+  logic [31:0] centre_phase;
+
+  phase_centre u_centre (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .phase     (nco_phase),
+    .step      (nco_step),
+    .drift     (nco_drift),
+    .centre    (centre_phase)
+  );
+
   // Take reference angles at the frame start
   logic angle_clock;
 
@@ -167,7 +181,7 @@ module lms_canceller
       end
     end else begin
       for (int s = 0; s < 3; s++) begin
-        reference_angle[s] <= 10'((spur_phase[s] - nco_phase) >> 22);
+        reference_angle[s] <= 10'((spur_phase[s] - centre_phase) >> 22);
       end
     end
   end
diff --git a/rtl/nco_mixer.sv b/rtl/nco_mixer.sv
index 96934ec..f87abf1 100644
--- a/rtl/nco_mixer.sv
+++ b/rtl/nco_mixer.sv
@@ -17,7 +17,8 @@ module nco_mixer
   output logic [1:0]           out_lane,
   output logic [NCO_OUT_W-1:0] out_i,
   output logic [NCO_OUT_W-1:0] out_q,
-  output logic [31:0]          nco_phase
+  output logic [31:0]          nco_phase,
+  output logic [31:0]          nco_step
 );
 
   localparam int IN_W = 20;
@@ -80,6 +81,7 @@ module nco_mixer
   logic                     second_clock;
 
   assign nco_phase = phase;
+  assign nco_step = {frequency_high, frequency_low[23:16]};
 
   // Gate the phase clock
   assign phase_enable = restart || in_valid;
diff --git a/rtl/phase_centre.sv b/rtl/phase_centre.sv
new file mode 100644
index 0000000..ccf66c6
--- /dev/null
+++ b/rtl/phase_centre.sv
@@ -0,0 +1,43 @@
+// NCO phase at the filters' centre
+
+module phase_centre
+  import ddc_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [31:0] phase,
+  input  logic [31:0] step,
+  input  logic [31:0] drift,
+  output logic [31:0] centre
+);
+
+  // Samples from the centre to the reference sample
+  // A frame takes the phase of NCO sample 8 k + 14, and the filters after the NCO centre
+  // output k on sample 8 k - 57 - 4 (FINAL_TAPS - 1), so the lag is 131 samples at 16 taps.
+  localparam int LAG = 14 + (HB3_TAPS - 1) / 2 + (HB4_TAPS - 1) + 2 * (HB5_TAPS - 1) + 4 * (FINAL_TAPS - 1);
+  localparam int DRIFT_STEPS = LAG * (LAG + 1) / 2;
+
+  logic [31:0] drift_whole;
+  logic [31:0] correction;
+  logic [31:0] centre_next;
+
+  // Subtract the steps over the lag
+  // Going back, each step is smaller by the drift, which counts 2^-16 of a phase step. Only
+  // its whole part enters, which leaves less than DRIFT_STEPS of 2^32 in the phase.
+  assign drift_whole = 32'($signed(drift[31:16]));
+  assign correction = 32'(LAG) * step - 32'(DRIFT_STEPS) * drift_whole;
+  assign centre_next = phase - correction;
+
+  // Register the centre phase
+  // The register loads on every core cycle. Its inputs change at most once in eight cycles
+  // and settle at least five cycles before each frame edge, and no enable of the canceller
+  // marks the cycle ahead of that edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      centre <= '0;
+    end else begin
+      centre <= centre_next;
+    end
+  end
+
+endmodule
diff --git a/tests/unit/axi_tb.sv b/tests/unit/axi_tb.sv
index 3edf61c..b274bd0 100644
--- a/tests/unit/axi_tb.sv
+++ b/tests/unit/axi_tb.sv
@@ -5,6 +5,7 @@ module axi_tb;
   logic        axi_clk = 1'b0;
   logic        core_clk = 1'b0;
   logic        axi_rst_n = 1'b0;
+  logic        port_rst_n;
   logic        core_rst_n = 1'b0;
   logic        test_enable = 1'b0;
   logic [11:0] s_axi_awaddr = '0;
@@ -48,6 +49,9 @@ module axi_tb;
   int passed = 0;
   int failed = 0;
 
+  // Clear the response ports with the slave's own reset
+  assign port_rst_n = axi_rst_n;
+
   axi_regs dut (.*);
 
   // Core clock and the AXI clock at half its rate, rising edges aligned
diff --git a/tests/unit/lms_tb.sv b/tests/unit/lms_tb.sv
index 0981d2f..bedeee1 100644
--- a/tests/unit/lms_tb.sv
+++ b/tests/unit/lms_tb.sv
@@ -12,6 +12,8 @@ module lms_tb;
   logic [2:0]  spur_enable = 3'b000;
   logic [95:0] spur_freq = '0;
   logic [31:0] nco_phase = '0;
+  logic [31:0] nco_step = '0;
+  logic [31:0] nco_drift = '0;
   logic        in_valid = 1'b0;
   logic [1:0]  in_lane = '0;
   logic [23:0] in_i = '0;
@@ -130,8 +132,12 @@ module lms_tb;
   end
 
   // Run one frame through the model and the unit
-  task automatic run_frame(longint nco_step, bit settling);
-    nco_phase = 32'(longint'(nco_phase) + nco_step);
+  // The canceller registers the phase for one cycle, and with no step or drift the centre
+  // phase is the phase itself.
+  task automatic run_frame(longint phase_step, bit settling);
+    nco_phase = 32'(longint'(nco_phase) + phase_step);
+    @(posedge clk);
+    #1;
     frame_start_in = 1'b1;
     for (int s = 0; s < 3; s++) begin
       frame_spur_phase[s] = spur_phase[s];
diff --git a/tests/unit/nco_tb.sv b/tests/unit/nco_tb.sv
index d44b692..2b63721 100644
--- a/tests/unit/nco_tb.sv
+++ b/tests/unit/nco_tb.sv
@@ -17,6 +17,7 @@ module nco_tb;
   logic [21:0] out_i;
   logic [21:0] out_q;
   logic [31:0] nco_phase;
+  logic [31:0] nco_step;
 
   int passed = 0;
   int failed = 0;
diff --git a/tests/unit/run_back.sh b/tests/unit/run_back.sh
index 2bb72ab..8cfbed4 100755
--- a/tests/unit/run_back.sh
+++ b/tests/unit/run_back.sh
@@ -35,7 +35,8 @@ run_unit() {
 rtl="$root/rtl"
 run_unit nco "$rtl/ddc_pkg.sv" "$rtl/sine_table.sv" "$rtl/pipelined_multiplier.sv" "$rtl/clock_gate.sv" "$rtl/nco_mixer.sv" \
   "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
-run_unit lms "$rtl/ddc_pkg.sv" "$rtl/sine_table.sv" "$rtl/pipelined_multiplier.sv" "$rtl/clock_gate.sv" "$rtl/lms_canceller.sv" \
+run_unit lms "$rtl/ddc_pkg.sv" "$rtl/sine_table.sv" "$rtl/pipelined_multiplier.sv" "$rtl/clock_gate.sv" "$rtl/phase_centre.sv" \
+  "$rtl/lms_canceller.sv" \
   "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
 run_unit framer "$rtl/clock_gate.sv" "$rtl/framer.sv" \
   "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
