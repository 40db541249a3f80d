// Demodulator and halfband testbench

`timescale 1ps/1ps

module front_filter_tb;

  localparam int CORE_PERIOD = 6849;
  localparam int LANES       = 4;
  localparam int SAMPLES     = 786;
  localparam int HB1_OUTPUTS = 394;
  localparam int HB2_OUTPUTS = 198;
  localparam int DIRECT      = 161;
  localparam int DIRECT_OUT  = 81;
  localparam int SEGMENTS    = 4;
  localparam int GAP_CYCLES  = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        restart = 1'b0;
  logic        in_valid = 1'b0;
  logic [55:0] in_data = '0;
  logic        demod_valid;
  logic [1:0]  demod_lane;
  logic [17:0] demod_i;
  logic [17:0] demod_q;
  logic        hb2_valid;
  logic [79:0] hb2_i;
  logic [79:0] hb2_q;

  logic        direct_restart = 1'b0;
  logic        direct_valid = 1'b0;
  logic [1:0]  direct_lane = '0;
  logic [17:0] direct_i = '0;
  logic [17:0] direct_q = '0;
  logic        direct_out_valid;
  logic [79:0] direct_out_i;
  logic [79:0] direct_out_q;

  logic [17:0] stimulus        [0:5*SAMPLES-1];
  logic [19:0] expect_hb1      [0:8*HB1_OUTPUTS-1];
  logic [19:0] expect_hb2      [0:8*HB2_OUTPUTS-1];
  logic [17:0] direct_stimulus [0:9*DIRECT-1];
  logic [19:0] expect_direct   [0:8*DIRECT_OUT-1];
  logic [15:0] segment_start   [0:2*SEGMENTS-1];
  int          segment = -1;

  int          passed = 0;
  int          failed = 0;
  int          hb1_index = 0;
  int          hb1_lane = 0;
  int          hb2_index = 0;
  int          direct_index = 0;
  int          hb1_errors = 0;
  int          hb2_errors = 0;
  int          direct_errors = 0;
  int          order_errors = 0;
  int          period_errors = 0;
  int          cycle = 0;
  int          restart_cycle = 0;
  int          last_hb2_cycle = -1;
  int          hb1_latency [SEGMENTS];
  int          hb2_latency [SEGMENTS];

  // Drive the flop model's reset, which the simulator leaves undriven
  // because it ignores the $recrem check that should connect it.
  bind sg13g2_dfrbpq_1 sim_flop_reset u_reset_hookup (.reset_in(RESET_B), .reset_out(delayed_RESET_B));

  always #(CORE_PERIOD / 2) clk = ~clk;

  polyphase_demod u_demod (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .restart     (restart),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (demod_valid),
    .out_lane    (demod_lane),
    .out_i       (demod_i),
    .out_q       (demod_q)
  );

  halfband_front u_halfband (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .restart     (restart),
    .in_valid    (demod_valid),
    .in_lane     (demod_lane),
    .in_i        (demod_i),
    .in_q        (demod_q),
    .out_valid   (hb2_valid),
    .out_i       (hb2_i),
    .out_q       (hb2_q)
  );

  halfband_front u_halfband_direct (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .restart     (direct_restart),
    .in_valid    (direct_valid),
    .in_lane     (direct_lane),
    .in_i        (direct_i),
    .in_q        (direct_q),
    .out_valid   (direct_out_valid),
    .out_i       (direct_out_i),
    .out_q       (direct_out_q)
  );

  // Compare every output with the model
  always @(posedge clk) begin
    cycle++;
    if (demod_valid) begin
      if (hb1_latency[segment] < 0) hb1_latency[segment] = cycle - restart_cycle;
      if (demod_lane != 2'(hb1_lane)) order_errors++;
      if (demod_i != expect_hb1[8*hb1_index+2*hb1_lane][17:0]
          || demod_q != expect_hb1[8*hb1_index+2*hb1_lane+1][17:0]) begin
        if (hb1_errors < 5) begin
          $display("  HB1 output %0d lane %0d: got %0d %0d, model %0d %0d", hb1_index, hb1_lane,
                   $signed(demod_i), $signed(demod_q), $signed(expect_hb1[8*hb1_index+2*hb1_lane][17:0]),
                   $signed(expect_hb1[8*hb1_index+2*hb1_lane+1][17:0]));
        end
        hb1_errors++;
      end
      if (hb1_lane == LANES - 1) begin
        hb1_lane = 0;
        hb1_index++;
      end else begin
        hb1_lane++;
      end
    end

    if (hb2_valid) begin
      if (hb2_latency[segment] < 0) hb2_latency[segment] = cycle - restart_cycle;
      if (last_hb2_cycle >= 0 && cycle - last_hb2_cycle != 8) period_errors++;
      last_hb2_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        if (hb2_i[20*lane +: 20] != expect_hb2[8*hb2_index+2*lane]
            || hb2_q[20*lane +: 20] != expect_hb2[8*hb2_index+2*lane+1]) begin
          if (hb2_errors < 5) begin
            $display("  HB2 output %0d lane %0d: got %0d %0d, model %0d %0d", hb2_index, lane,
                     $signed(hb2_i[20*lane +: 20]), $signed(hb2_q[20*lane +: 20]),
                     $signed(expect_hb2[8*hb2_index+2*lane]), $signed(expect_hb2[8*hb2_index+2*lane+1]));
          end
          hb2_errors++;
        end
      end
      hb2_index++;
    end

    if (direct_out_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (direct_out_i[20*lane +: 20] != expect_direct[8*direct_index+2*lane]
            || direct_out_q[20*lane +: 20] != expect_direct[8*direct_index+2*lane+1]) begin
          if (direct_errors < 5) begin
            $display("  direct HB2 output %0d lane %0d: got %0d %0d, model %0d %0d", direct_index, lane,
                     $signed(direct_out_i[20*lane +: 20]), $signed(direct_out_q[20*lane +: 20]),
                     $signed(expect_direct[8*direct_index+2*lane]),
                     $signed(expect_direct[8*direct_index+2*lane+1]));
          end
          direct_errors++;
        end
      end
      direct_index++;
    end

    // Start the next segment after the outputs that left before the restart
    if (restart && in_valid) begin
      segment++;
      hb1_index = segment_start[2*segment];
      hb2_index = segment_start[2*segment+1];
      hb1_lane = 0;
      restart_cycle = cycle;
      last_hb2_cycle = -1;
      hb1_latency[segment] = -1;
      hb2_latency[segment] = -1;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  initial begin
    string cases;
    bit    same_latency;
    if (!$value$plusargs("cases=%s", cases)) cases = ".";
    $readmemh({cases, "/filter_stimulus.hex"}, stimulus);
    $readmemh({cases, "/filter_hb1.hex"}, expect_hb1);
    $readmemh({cases, "/filter_hb2.hex"}, expect_hb2);
    $readmemh({cases, "/filter_direct.hex"}, direct_stimulus);
    $readmemh({cases, "/filter_direct_hb2.hex"}, expect_direct);
    $readmemh({cases, "/filter_segments.hex"}, segment_start);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    $display("demodulator and HB2: %0d samples on four lanes in four restarted segments", SAMPLES);
    for (int n = 0; n < SAMPLES; n++) begin
      // Restart the last segment while results are still in flight
      if (stimulus[5*n][0]) begin
        repeat (segment == SEGMENTS - 2 ? 1 : GAP_CYCLES) @(posedge clk);
      end
      restart  <= stimulus[5*n][0];
      in_valid <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        in_data[14*lane +: 14] <= stimulus[5*n+1+lane][13:0];
      end
      @(posedge clk);
      restart  <= 1'b0;
      in_valid <= 1'b0;
      in_data  <= {4{14'h2aaa}};
      @(posedge clk);
    end

    $display("HB2 alone: %0d full-scale inputs per lane", DIRECT);
    for (int n = 0; n < DIRECT; n++) begin
      // Restart ahead of the first input, as the demodulator's latency does
      if (direct_stimulus[9*n][0]) begin
        direct_valid <= 1'b0;
        repeat (GAP_CYCLES) @(posedge clk);
        direct_restart <= 1'b1;
        @(posedge clk);
        direct_restart <= 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        direct_valid <= 1'b1;
        direct_lane  <= 2'(lane);
        direct_i     <= direct_stimulus[9*n+1+2*lane];
        direct_q     <= direct_stimulus[9*n+2+2*lane];
        @(posedge clk);
      end
    end
    direct_valid <= 1'b0;
    repeat (GAP_CYCLES) @(posedge clk);

    same_latency = 1'b1;
    for (int s = 1; s < SEGMENTS; s++) begin
      if (hb1_latency[s] != hb1_latency[0] || hb2_latency[s] != hb2_latency[0]) same_latency = 1'b0;
    end

    check(segment == SEGMENTS - 1, "every segment restarted");
    check(hb1_index == HB1_OUTPUTS && hb1_lane == 0 && hb1_errors == 0,
          $sformatf("HB1 %0d of %0d outputs per lane, %0d differ from the model", hb1_index, HB1_OUTPUTS,
                    hb1_errors));
    check(order_errors == 0, $sformatf("HB1 lanes in turn, %0d out of order", order_errors));
    check(hb2_index == HB2_OUTPUTS && hb2_errors == 0,
          $sformatf("HB2 %0d of %0d outputs, %0d lane words differ from the model", hb2_index, HB2_OUTPUTS,
                    hb2_errors));
    check(period_errors == 0, $sformatf("HB2 output every 8 cycles, %0d gaps differ", period_errors));
    check(direct_index == DIRECT_OUT && direct_errors == 0,
          $sformatf("HB2 alone %0d of %0d outputs, %0d lane words differ from the model", direct_index,
                    DIRECT_OUT, direct_errors));
    check(same_latency, $sformatf("latency from the restart sample, same in every segment: demodulator %0d, HB2 %0d cycles",
                                  hb1_latency[0], hb2_latency[0]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
