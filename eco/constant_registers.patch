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
response, which is always OKAY. Registers that the package constants hold at zero go as
well. The first unit stores only the rounding-constant bits that a filter shift sets
(INIT_MASK, from the shift table), each unit only the coefficient bits that are set in one
of its coefficients (COEF_MASK, from the coefficient table), HB2's Q lines leave out the low
bits that the demodulator's scaling clears (Q_ZEROS, COEF_W - 2 - HB1_SHIFT), and the
demodulator and HB2 leave out the trailing zero bits of each product's constant. The first
unit's pipelines are now written in blocks under a new LEAD_UNIT parameter. Register names
and ports are unchanged, the first unit's three clock gates move into the block g_init, and
s_axi_bresp[0] and s_axi_rresp become constant outputs.

--- a/rtl/array_unit.sv
+++ b/rtl/array_unit.sv
@@ -3,7 +3,10 @@
   parameter int SAMPLE_W = 24,
   parameter int COEF_W = 18,
   parameter int ACC_W = 48,
-  parameter int CENTRE_SHIFT = 16
+  parameter int CENTRE_SHIFT = 16,
+  parameter bit LEAD_UNIT = 1'b1,
+  parameter logic [COEF_W-1:0] COEF_MASK = '1,
+  parameter logic [ACC_W-1:0] INIT_MASK = '1
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
@@ -39,20 +42,30 @@
     if (!rst_n) begin
       sum_i <= '0;
       sum_q <= '0;
-      coefficient_1 <= '0;
-      centre_i_1 <= '0;
-      centre_q_1 <= '0;
       first_1 <= 1'b0;
     end else begin
       sum_i <= SUM_W'(a_i) + SUM_W'(b_i);
       sum_q <= SUM_W'(a_q) + SUM_W'(b_q);
-      coefficient_1 <= coefficient;
-      centre_i_1 <= centre_i;
-      centre_q_1 <= centre_q;
       first_1 <= first;
     end
   end
 
+  // Store the coefficient bits that the unit's table can set
+  // A bit that is zero in every coefficient that the unit takes is tied low instead.
+  for (genvar index = 0; index < COEF_W; index++) begin : g_coefficient
+    if (COEF_MASK[index]) begin : g_stored
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          coefficient_1[index] <= 1'b0;
+        end else begin
+          coefficient_1[index] <= coefficient[index];
+        end
+      end
+    end else begin : g_zero
+      assign coefficient_1[index] = 1'b0;
+    end
+  end
+
   // Multiply by the two halves of the coefficient
   logic signed [LOW_W:0]    coefficient_low;
   logic signed [HIGH_W-1:0] coefficient_high;
@@ -74,20 +87,38 @@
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
@@ -109,56 +140,68 @@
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
+    // Store the bits that a rounding constant can set
+    // The other bits are zero in every constant that the array gives, so they are tied low.
+    for (genvar index = 0; index < ACC_W; index++) begin : g_bit
+      if (INIT_MASK[index]) begin : g_stored
+        always_ff @(posedge init_clock_1 or negedge rst_n) begin
+          if (!rst_n) begin
+            init_1[index] <= 1'b0;
+          end else begin
+            init_1[index] <= init[index];
+          end
+        end
+
+        always_ff @(posedge init_clock_2 or negedge rst_n) begin
+          if (!rst_n) begin
+            init_2[index] <= 1'b0;
+          end else begin
+            init_2[index] <= init_1[index];
+          end
+        end
+
+        always_ff @(posedge init_clock_3 or negedge rst_n) begin
+          if (!rst_n) begin
+            init_3[index] <= 1'b0;
+          end else begin
+            init_3[index] <= init_2[index];
+          end
+        end
+      end else begin : g_zero
+        assign init_3[index] = 1'b0;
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
--- a/rtl/chubut_ddc.sv
+++ b/rtl/chubut_ddc.sv
@@ -190,7 +190,11 @@
   logic [79:0] front_i;
   logic [79:0] front_q;
 
-  halfband_front u_hbf (
+  // The demodulator's Q output is its centre sample shifted up by COEF_W - 2 - HB1_SHIFT
+  // bits, so HB2 does not store those bits.
+  halfband_front #(
+    .Q_ZEROS(ddc_pkg::COEF_W - 2 - ddc_pkg::HB1_SHIFT)
+  ) u_hbf (
     .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
     .in_valid(demod_valid), .in_lane(demod_lane), .in_i(demod_i), .in_q(demod_q),
     .out_valid(front_valid), .out_i(front_i), .out_q(front_q)
--- a/rtl/filter_array.sv
+++ b/rtl/filter_array.sv
@@ -577,10 +577,35 @@
 
   assign round_init = ACC_W'(1) <<< (SHIFT[control[MAC_STAGE].filter] - 1);
 
+  // Find the bits that a rounding constant can set
+  function automatic logic [ACC_W-1:0] round_mask();
+    logic [ACC_W-1:0] mask;
+    mask = '0;
+    for (int filter = 0; filter < 4; filter++) begin
+      mask |= ACC_W'(1) << (SHIFT[filter] - 1);
+    end
+    return mask;
+  endfunction
+
+  // Find the coefficient bits that a unit's table can set
+  function automatic logic [17:0] coefficient_mask(int unit);
+    logic [17:0] mask;
+    mask = '0;
+    for (int entry = 0; entry < 16; entry++) begin
+      mask |= COEFFICIENT[entry * UNITS + unit];
+    end
+    return mask;
+  endfunction
+
+  localparam logic [ACC_W-1:0] ROUND_MASK = round_mask();
+
   for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
     array_unit #(
       .SAMPLE_W(SAMPLE_W),
-      .ACC_W(ACC_W)
+      .ACC_W(ACC_W),
+      .LEAD_UNIT(unit == 0),
+      .COEF_MASK(coefficient_mask(unit)),
+      .INIT_MASK(ROUND_MASK)
     ) u_unit (
       .clk(clk),
       .rst_n(rst_n),
@@ -612,18 +637,28 @@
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
--- a/rtl/halfband_front.sv
+++ b/rtl/halfband_front.sv
@@ -1,6 +1,8 @@
 // Second halfband
 
-module halfband_front (
+module halfband_front #(
+  parameter int Q_ZEROS = 0
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_enable,
@@ -29,6 +31,18 @@
   localparam logic signed [SUM_W-1:0] OUT_MAX    = (SUM_W'(1) <<< (OUT_W - 1)) - SUM_W'(1);
   localparam logic signed [SUM_W-1:0] OUT_MIN    = -(SUM_W'(1) <<< (OUT_W - 1));
 
+  // Find the trailing zeros of a constant
+  function automatic int trailing_zeros(logic [COEF_W-1:0] value);
+    int zeros;
+    zeros = COEF_W;
+    for (int bit_index = COEF_W - 1; bit_index >= 0; bit_index--) begin
+      if (value[bit_index]) begin
+        zeros = bit_index;
+      end
+    end
+    return zeros;
+  endfunction
+
   logic signed [IN_W-1:0]      line_i        [LANES][1:DEPTH];
   logic signed [IN_W-1:0]      line_q        [LANES][1:DEPTH+1];
   logic [1:0]                  turn;
@@ -71,7 +85,8 @@
   for (genvar slot = 0; slot < LANES; slot++) begin : g_line
     logic                   line_clock;
     logic signed [IN_W-1:0] delay_i [1:DEPTH];
-    logic signed [IN_W-1:0] delay_q [1:DEPTH+1];
+    // The low Q_ZEROS bits of Q are zero at the source, so the Q line leaves them out
+    logic signed [IN_W-1:Q_ZEROS] delay_q [1:DEPTH+1];
 
     // Gate the line clock
     // A line changes only on its turn, the one cycle in four in which it is read at the head.
@@ -98,7 +113,7 @@
           delay_i[k] <= delay_i[k-1];
         end
 
-        delay_q[1] <= in_q;
+        delay_q[1] <= in_q[IN_W-1:Q_ZEROS];
         for (int k = 2; k <= DEPTH + 1; k++) begin
           delay_q[k] <= delay_q[k-1];
         end
@@ -109,7 +124,7 @@
       assign line_i[slot][k] = delay_i[k];
     end
     for (genvar k = 1; k <= DEPTH + 1; k++) begin : g_tap_q
-      assign line_q[slot][k] = delay_q[k];
+      assign line_q[slot][k] = IN_W'(delay_q[k]) <<< Q_ZEROS;
     end
   end
 
@@ -194,20 +209,34 @@
     if (!rst_n) begin
       product_valid  <= 1'b0;
       product_last   <= 1'b0;
-      for (int p = 0; p < 3; p++) begin
-        product[p] <= '0;
-      end
       product_centre <= '0;
     end else begin
       product_valid  <= pair_valid && !restart;
       product_last   <= pair_last;
-      for (int p = 0; p < 3; p++) begin
-        product[p] <= PRODUCT_W'(pair[p]) * PRODUCT_W'(HB2_COEF[2*p]);
-      end
       product_centre <= pair_centre;
     end
   end
 
+  // Store each product above the trailing zeros of its constant
+  for (genvar p = 0; p < 3; p++) begin : g_product
+    localparam int ZEROS = trailing_zeros(HB2_COEF[2*p]);
+    logic signed [PRODUCT_W-1:0] full_product;
+
+    assign full_product = PRODUCT_W'(pair[p]) * PRODUCT_W'(HB2_COEF[2*p]);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        product[p][PRODUCT_W-1:ZEROS] <= '0;
+      end else begin
+        product[p][PRODUCT_W-1:ZEROS] <= full_product[PRODUCT_W-1:ZEROS];
+      end
+    end
+
+    if (ZEROS > 0) begin : g_zeros
+      assign product[p][ZEROS-1:0] = '0;
+    end
+  end
+
   // Add the products, the centre tap being half by a shift
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/polyphase_demod.sv
+++ b/rtl/polyphase_demod.sv
@@ -15,14 +15,12 @@
 
   import ddc_pkg::*;
 
-  // Find the power of two that the pair constants share
-  function automatic int shared_zeros();
-    logic [COEF_W-1:0] merged;
-    int                zeros;
-    merged = HB1_COEF[0] | HB1_COEF[2] | HB1_COEF[4];
-    zeros  = 0;
+  // Find the trailing zeros of a constant
+  function automatic int trailing_zeros(logic [COEF_W-1:0] value);
+    int zeros;
+    zeros = COEF_W;
     for (int bit_index = COEF_W - 1; bit_index >= 0; bit_index--) begin
-      if (merged[bit_index]) begin
+      if (value[bit_index]) begin
         zeros = bit_index;
       end
     end
@@ -30,7 +28,7 @@
   endfunction
 
   // Leave the shared power of two out of the products and the rounding shift
-  localparam int SCALE     = shared_zeros();
+  localparam int SCALE     = trailing_zeros(HB1_COEF[0] | HB1_COEF[2] | HB1_COEF[4]);
   localparam int SHIFT     = HB1_SHIFT - SCALE;
 
   localparam int IN_W      = ADC_W;
@@ -280,20 +278,34 @@
     if (!rst_n) begin
       product_valid  <= 1'b0;
       product_lane   <= '0;
-      for (int p = 0; p < 3; p++) begin
-        product[p] <= '0;
-      end
       product_centre <= '0;
     end else begin
       product_valid  <= pair_valid && !restart;
       product_lane   <= pair_lane;
-      for (int p = 0; p < 3; p++) begin
-        product[p] <= PRODUCT_W'(pair[p]) * PRODUCT_W'(HB1_COEF[2*p] >>> SCALE);
-      end
       product_centre <= pair_centre;
     end
   end
 
+  // Store each product above the trailing zeros of its scaled constant
+  for (genvar p = 0; p < 3; p++) begin : g_product
+    localparam int ZEROS = trailing_zeros(HB1_COEF[2*p] >>> SCALE);
+    logic signed [PRODUCT_W-1:0] full_product;
+
+    assign full_product = PRODUCT_W'(pair[p]) * PRODUCT_W'(HB1_COEF[2*p] >>> SCALE);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        product[p][PRODUCT_W-1:ZEROS] <= '0;
+      end else begin
+        product[p][PRODUCT_W-1:ZEROS] <= full_product[PRODUCT_W-1:ZEROS];
+      end
+    end
+
+    if (ZEROS > 0) begin : g_zeros
+      assign product[p][ZEROS-1:0] = '0;
+    end
+  end
+
   // Add the products
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
