Remove the constant registers of release 1.1

Release 1.1 gives every RTL register a cell, also those that hold one value in every
configuration and state. This patch turns them into constants. Every array unit but the
first is given zero for the centre tap and the rounding constant, so those units lose their
centre-tap registers (centre_i_1, centre_q_1, centre_i_2, centre_q_2), their rounding-constant
registers (init_1, init_2, init_3) and the three clock gates of the latter. The array writes
its second pair sum (pair_i[1], pair_q[1]) only where units 2 and 3 exist, and holds it at
zero with two units. Bits 14 to 0 of the first pair sum then reach no result bit, so
synthesis drops them. The framer loses the header bits that never change (marker bits 14 and
12, reserved bit 8, and bits 7 to 0, which the sequence number replaces on the port). The
register file no longer stores the reserved CTRL bits 11:10 and 31:16, which read back as
zero, the low bit of the write response, which is zero in OKAY and SLVERR, or the read
response, which is always OKAY. The first unit's pipelines are now written in blocks under a
new LEAD_UNIT parameter. Register names and ports are unchanged, the first unit's three clock
gates move into the block g_init, and s_axi_bresp[0] and s_axi_rresp become constant outputs.

--- a/rtl/array_unit.sv
+++ b/rtl/array_unit.sv
@@ -3,7 +3,8 @@
   parameter int SAMPLE_W = 24,
   parameter int COEF_W = 18,
   parameter int ACC_W = 48,
-  parameter int CENTRE_SHIFT = 16
+  parameter int CENTRE_SHIFT = 16,
+  parameter bit LEAD_UNIT = 1'b1
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
@@ -40,15 +41,11 @@
       sum_i <= '0;
       sum_q <= '0;
       coefficient_1 <= '0;
-      centre_i_1 <= '0;
-      centre_q_1 <= '0;
       first_1 <= 1'b0;
     end else begin
       sum_i <= SUM_W'(a_i) + SUM_W'(b_i);
       sum_q <= SUM_W'(a_q) + SUM_W'(b_q);
       coefficient_1 <= coefficient;
-      centre_i_1 <= centre_i;
-      centre_q_1 <= centre_q;
       first_1 <= first;
     end
   end
@@ -74,20 +71,38 @@
       low_q <= '0;
       high_i <= '0;
       high_q <= '0;
-      centre_i_2 <= '0;
-      centre_q_2 <= '0;
       first_2 <= 1'b0;
     end else begin
       low_i <= sum_i * coefficient_low;
       low_q <= sum_q * coefficient_low;
       high_i <= sum_i * coefficient_high;
       high_q <= sum_q * coefficient_high;
-      centre_i_2 <= centre_i_1;
-      centre_q_2 <= centre_q_1;
       first_2 <= first_1;
     end
   end
 
+  // Delay the centre tap
+  // Only the lead unit adds the centre tap and the rounding constant. The other units are
+  // given zero for both, so they hold neither.
+  if (LEAD_UNIT) begin : g_centre
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        centre_i_1 <= '0;
+        centre_q_1 <= '0;
+        centre_i_2 <= '0;
+        centre_q_2 <= '0;
+      end else begin
+        centre_i_1 <= centre_i;
+        centre_q_1 <= centre_q;
+        centre_i_2 <= centre_i_1;
+        centre_q_2 <= centre_q_1;
+      end
+    end
+  end else begin : g_no_centre
+    assign centre_i_2 = '0;
+    assign centre_q_2 = '0;
+  end
+
   // Combine the halves and add the centre tap as a shift
   logic signed [ACC_W-1:0] product_i;
   logic signed [ACC_W-1:0] product_q;
@@ -109,56 +124,60 @@
   // Gate the rounding constant
   // The accumulator takes the constant only on a first step, so each stage loads it only when
   // the first flag moves in beside it.
-  logic init_clock_1;
-  logic init_clock_2;
-  logic init_clock_3;
-
-  clock_gate u_init_gate_1 (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .enable      (first),
-    .test_enable (test_enable),
-    .gated_clk   (init_clock_1)
-  );
-
-  clock_gate u_init_gate_2 (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .enable      (first_1),
-    .test_enable (test_enable),
-    .gated_clk   (init_clock_2)
-  );
-
-  clock_gate u_init_gate_3 (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .enable      (first_2),
-    .test_enable (test_enable),
-    .gated_clk   (init_clock_3)
-  );
-
-  always_ff @(posedge init_clock_1 or negedge rst_n) begin
-    if (!rst_n) begin
-      init_1 <= '0;
-    end else begin
-      init_1 <= init;
-    end
-  end
-
-  always_ff @(posedge init_clock_2 or negedge rst_n) begin
-    if (!rst_n) begin
-      init_2 <= '0;
-    end else begin
-      init_2 <= init_1;
-    end
-  end
-
-  always_ff @(posedge init_clock_3 or negedge rst_n) begin
-    if (!rst_n) begin
-      init_3 <= '0;
-    end else begin
-      init_3 <= init_2;
+  if (LEAD_UNIT) begin : g_init
+    logic init_clock_1;
+    logic init_clock_2;
+    logic init_clock_3;
+
+    clock_gate u_init_gate_1 (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .enable      (first),
+      .test_enable (test_enable),
+      .gated_clk   (init_clock_1)
+    );
+
+    clock_gate u_init_gate_2 (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .enable      (first_1),
+      .test_enable (test_enable),
+      .gated_clk   (init_clock_2)
+    );
+
+    clock_gate u_init_gate_3 (
+      .clk         (clk),
+      .rst_n       (rst_n),
+      .enable      (first_2),
+      .test_enable (test_enable),
+      .gated_clk   (init_clock_3)
+    );
+
+    always_ff @(posedge init_clock_1 or negedge rst_n) begin
+      if (!rst_n) begin
+        init_1 <= '0;
+      end else begin
+        init_1 <= init;
+      end
+    end
+
+    always_ff @(posedge init_clock_2 or negedge rst_n) begin
+      if (!rst_n) begin
+        init_2 <= '0;
+      end else begin
+        init_2 <= init_1;
+      end
+    end
+
+    always_ff @(posedge init_clock_3 or negedge rst_n) begin
+      if (!rst_n) begin
+        init_3 <= '0;
+      end else begin
+        init_3 <= init_2;
+      end
     end
+  end else begin : g_no_init
+    assign init_3 = '0;
   end
 
   // Accumulate over the steps of one output
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -207,11 +207,17 @@
     .clk(axi_clk), .rst_n(axi_rst_n), .enable(write_ctrl), .test_enable(test_enable), .gated_clk(ctrl_clock)
   );
 
+  // Tie the reserved control bits
+  assign staged_ctrl_upper[31:16] = '0;
+  assign staged_ctrl_upper[11:10] = '0;
+
   always_ff @(posedge ctrl_clock or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
-      staged_ctrl_upper <= CTRL_RESET[31:1];
+      staged_ctrl_upper[15:12] <= CTRL_RESET[15:12];
+      staged_ctrl_upper[9:1] <= CTRL_RESET[9:1];
     end else begin
-      staged_ctrl_upper <= ctrl_next[31:1];
+      staged_ctrl_upper[15:12] <= ctrl_next[15:12];
+      staged_ctrl_upper[9:1] <= ctrl_next[9:1];
     end
   end
 
@@ -277,16 +283,19 @@
   end
 
   // Answer the write
+  // OKAY and SLVERR share a zero low bit, so only the high bit is stored.
+  assign s_axi_bresp[0] = 1'b0;
+
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
       s_axi_bvalid <= 1'b0;
-      s_axi_bresp <= OKAY;
+      s_axi_bresp[1] <= OKAY[1];
     end else if (write_now) begin
       s_axi_bvalid <= 1'b1;
-      s_axi_bresp <= (write_address == ADDR_COMMIT && !core_ready) ? SLVERR : OKAY;
+      s_axi_bresp[1] <= (write_address == ADDR_COMMIT && !core_ready) ? SLVERR[1] : OKAY[1];
     end else if (s_axi_bready) begin
       s_axi_bvalid <= 1'b0;
-      s_axi_bresp <= OKAY;
+      s_axi_bresp[1] <= OKAY[1];
     end
   end
 
@@ -321,15 +330,16 @@
     .clk(axi_clk), .rst_n(axi_rst_n), .enable(read_update), .test_enable(test_enable), .gated_clk(read_clock)
   );
 
+  // Answer every read with OKAY
+  assign s_axi_rresp = OKAY;
+
   always_ff @(posedge read_clock or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
       s_axi_rvalid <= 1'b0;
       s_axi_rdata <= '0;
-      s_axi_rresp <= OKAY;
     end else if (s_axi_arvalid && s_axi_arready) begin
       s_axi_rvalid <= 1'b1;
       s_axi_rdata <= read_value;
-      s_axi_rresp <= OKAY;
     end else if (s_axi_rready) begin
       s_axi_rvalid <= 1'b0;
       s_axi_rdata <= '0;
--- a/rtl/filter_array.sv
+++ b/rtl/filter_array.sv
@@ -580,7 +580,8 @@
   for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
     array_unit #(
       .SAMPLE_W(SAMPLE_W),
-      .ACC_W(ACC_W)
+      .ACC_W(ACC_W),
+      .LEAD_UNIT(unit == 0)
     ) u_unit (
       .clk(clk),
       .rst_n(rst_n),
@@ -612,18 +613,28 @@
     if (!rst_n) begin
       pair_i[0] <= '0;
       pair_q[0] <= '0;
-      pair_i[1] <= '0;
-      pair_q[1] <= '0;
     end else begin
       pair_i[0] <= TOTAL_W'(acc_i[0]) + TOTAL_W'(acc_i[1]);
       pair_q[0] <= TOTAL_W'(acc_q[0]) + TOTAL_W'(acc_q[1]);
-      pair_i[1] <= (UNITS > 2 ? TOTAL_W'(acc_i[UNITS > 2 ? 2 : 0]) : '0)
-                 + (UNITS > 3 ? TOTAL_W'(acc_i[UNITS > 3 ? 3 : 0]) : '0);
-      pair_q[1] <= (UNITS > 2 ? TOTAL_W'(acc_q[UNITS > 2 ? 2 : 0]) : '0)
-                 + (UNITS > 3 ? TOTAL_W'(acc_q[UNITS > 3 ? 3 : 0]) : '0);
     end
   end
 
+  // Sum units 2 and 3 where they exist
+  if (UNITS > 2) begin : g_upper_pair
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        pair_i[1] <= '0;
+        pair_q[1] <= '0;
+      end else begin
+        pair_i[1] <= TOTAL_W'(acc_i[2]) + (UNITS > 3 ? TOTAL_W'(acc_i[UNITS > 3 ? 3 : 0]) : '0);
+        pair_q[1] <= TOTAL_W'(acc_q[2]) + (UNITS > 3 ? TOTAL_W'(acc_q[UNITS > 3 ? 3 : 0]) : '0);
+      end
+    end
+  end else begin : g_no_upper_pair
+    assign pair_i[1] = '0;
+    assign pair_q[1] = '0;
+  end
+
   // Round by the filter's shift and saturate to 24 bits
   localparam logic signed [TOTAL_W-1:0] RESULT_MAX = TOTAL_W'(24'sh7fffff);
   localparam logic signed [TOTAL_W-1:0] RESULT_MIN = TOTAL_W'(24'sh800000);
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -29,7 +29,7 @@
 
   logic [23:0] lane_i [4];
   logic [23:0] lane_q [4];
-  logic [15:0] header;
+  logic [15:8] header;
   logic        realign_pending;
   logic [7:0]  sequence_count;
 
@@ -65,14 +65,23 @@
     end
   end
 
+  // Tie the fixed header bits
+  assign header[14] = 1'b0;
+  assign header[12] = 1'b0;
+  assign header[8] = 1'b0;
+
   // Build the header at the frame start
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      header <= '0;
+      header[15] <= 1'b0;
+      header[13] <= 1'b0;
+      header[11:9] <= '0;
       realign_pending <= 1'b0;
     end else begin
       if (frame_start) begin
-        header <= {4'b1010, realign_pending || restart, in_settling, lms_active, 1'b0, 8'd0};
+        header[15] <= 1'b1;
+        header[13] <= 1'b1;
+        header[11:9] <= {realign_pending || restart, in_settling, lms_active};
       end
 
       // Flag the first frame started and sent after a restart
@@ -140,7 +149,7 @@
 
   always_comb begin
     if (word_index == 4'd0) begin
-      frame_word = {header[15:8], sequence_count};
+      frame_word = {header, sequence_count};
     end else begin
       case (word_part)
         2'd0: frame_word = lane_i[word_lane][23:8];
