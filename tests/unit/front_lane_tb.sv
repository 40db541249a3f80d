// Lane front end testbench

`timescale 1ps/1ps

module front_lane_tb;

  localparam longint CORE_PERIOD   = 6849;
  localparam longint LANE_PERIOD   = 2 * CORE_PERIOD;
  localparam longint EPOCH         = 1024 * CORE_PERIOD;
  localparam int     RELEASE_COUNT = 12;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync = 1'b0;
  logic [3:0]  ideal_clk = 4'd0;
  logic [3:0]  lane_enable = 4'hf;
  logic [3:0]  lane_clk;
  logic [13:0] lane_data [4];
  logic [3:0]  lane_frame = 4'd0;
  logic [3:0]  soft_reset = 4'd0;

  logic        core_rst_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_ready;
  logic [2:0]  wr_gray [4];
  logic [59:0] entry_data [4];
  logic [3:0]  sample_valid;
  logic [55:0] sample_data;
  logic [3:0]  sample_frame;
  logic [7:0]  sample_index;
  logic [3:0]  ev_overflow;
  logic [3:0]  ev_stopped;

  logic        out_valid;
  logic [55:0] out_data;
  logic [3:0]  out_frame;
  logic        restart;
  logic        running;
  logic [3:0]  aligned;
  logic        ev_sync_ignored;
  logic [3:0]  ev_underflow;
  logic [3:0]  ev_align_error;

  longint      lane_phase [4];
  longint      lane_period [4];
  longint      frame_base [4];
  logic [13:0] frame_value [4];
  logic [13:0] sample_count [4];

  int          passed = 0;
  int          failed = 0;

  // Count events seen at the core edges
  int          restart_count = 0;
  longint      restart_time = 0;
  int          overflow_count [4];
  int          stopped_count [4];
  int          underflow_count [4];
  int          align_error_count [4];
  int          ignored_count = 0;
  int          step_errors [4];
  int          out_count = 0;
  logic [13:0] last_out [4];
  bit          check_steps = 1'b0;

  // Drive the flop model's reset, which the simulator leaves undriven
  // because it ignores the $recrem check that should connect it.
  bind sg13g2_dfrbpq_1 sim_flop_reset u_reset_hookup (.reset_in(RESET_B), .reset_out(delayed_RESET_B));

  // Generate the core clock
  always begin
    core_clk = 1'b1;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
    #(CORE_PERIOD - CORE_PERIOD / 2);
  end

  // Build the lane data path
  for (genvar g = 0; g < 4; g++) begin : g_lane
    // Generate the ideal lane clock on its phase grid
    always begin
      longint offset;
      longint wait_ps;
      offset  = ($time + 1000 * lane_period[g] - lane_phase[g]) % lane_period[g];
      wait_ps = offset == 0 ? 0 : lane_period[g] - offset;
      #(wait_ps);
      ideal_clk[g] = 1'b1;
      #(lane_period[g] / 2);
      ideal_clk[g] = 1'b0;
      #(lane_period[g] - lane_period[g] / 2 - 1);
    end

    assign lane_clk[g] = ideal_clk[g] & lane_enable[g];

    // Launch the ADC samples, frame on the epoch grid
    always @(posedge ideal_clk[g]) begin
      longint next_edge;
      next_edge = $time + lane_period[g];
      #100;
      sample_count[g] = sample_count[g] + 14'd1;
      lane_data[g]    = sample_count[g];
      lane_frame[g]   = frame_base[g] != 0 && next_edge >= frame_base[g]
                     && (next_edge - frame_base[g]) % EPOCH == 0;
      if (lane_frame[g]) begin
        frame_value[g] = sample_count[g];
      end
    end

    reset_sync #(.SYNC_ASSERT(1'b0)) u_lane_reset (
      .clk       (lane_clk[g]),
      .rst_n_in  (rst_n),
      .test_mode (1'b0),
      .rst_n_out (lane_rst_n[g])
    );

    sync_2ff u_ready_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (lane_rst_n[g]),
      .q     (lane_ready[g])
    );

    lane_input u_lane_input (
      .clk        (lane_clk[g]),
      .rst_n      (lane_rst_n[g]),
      .data_in    (lane_data[g]),
      .frame_in   (lane_frame[g]),
      .wr_gray    (wr_gray[g]),
      .entry_data (entry_data[g])
    );

    elastic_buffer u_elastic_buffer (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .soft_reset       (soft_reset[g]),
      .wr_gray_async    (wr_gray[g]),
      .entry_data_async (entry_data[g]),
      .sample_valid     (sample_valid[g]),
      .sample_data      (sample_data[g*14 +: 14]),
      .sample_frame     (sample_frame[g]),
      .read_index       (sample_index[g*2 +: 2]),
      .ev_overflow      (ev_overflow[g]),
      .ev_stopped       (ev_stopped[g])
    );
  end

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (1'b0),
    .sync            (sync),
    .lane_ready      (lane_ready),
    .soft_reset      (soft_reset),
    .lane_overflow   (ev_overflow),
    .lane_stopped    (ev_stopped),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_frame    (sample_frame),
    .sample_index    (sample_index),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_frame       (out_frame),
    .restart         (restart),
    .running         (running),
    .aligned         (aligned),
    .frame_index     (),
    .ev_sync_ignored (ev_sync_ignored),
    .ev_underflow    (ev_underflow),
    .ev_align_error  (ev_align_error)
  );

  // Watch the core side
  always @(posedge core_clk) begin
    if (restart) begin
      restart_count++;
      restart_time = $time;
    end
    if (ev_sync_ignored) begin
      ignored_count++;
    end
    for (int g = 0; g < 4; g++) begin
      if (ev_overflow[g]) overflow_count[g]++;
      if (ev_stopped[g]) stopped_count[g]++;
      if (ev_underflow[g]) underflow_count[g]++;
      if (ev_align_error[g]) align_error_count[g]++;
    end
    if (out_valid) begin
      out_count++;
      for (int g = 0; g < 4; g++) begin
        if (check_steps && !restart && out_data[g*14 +: 14] != last_out[g] + 14'd1) begin
          step_errors[g]++;
        end
        last_out[g] = out_data[g*14 +: 14];
      end
    end
  end

  // Check elastic buffer order and crossing delay
  longint      write_time [4][$];
  logic [13:0] write_value [4][$];
  int          order_errors [4];
  int          delay_errors [4];
  longint      delay_min [4];
  longint      delay_max [4];

  for (genvar g = 0; g < 4; g++) begin : g_order
    always @(posedge lane_clk[g]) begin
      if (lane_rst_n[g]) begin
        write_time[g].push_back($time);
        write_value[g].push_back(lane_data[g]);
      end
    end

    always @(posedge core_clk) begin
      if (sample_valid[g]) begin
        longint delay;
        while (write_value[g].size() > 0 && write_value[g][0] != sample_data[g*14 +: 14]) begin
          order_errors[g]++;
          void'(write_value[g].pop_front());
          void'(write_time[g].pop_front());
        end
        if (write_value[g].size() > 0) begin
          delay = $time - CORE_PERIOD - write_time[g][0];
          if (delay < delay_min[g]) delay_min[g] = delay;
          if (delay > delay_max[g]) delay_max[g] = delay;
          if (delay <= 2 * CORE_PERIOD || delay > 3 * CORE_PERIOD) delay_errors[g]++;
          void'(write_value[g].pop_front());
          void'(write_time[g].pop_front());
        end
      end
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

  task automatic clear_counts();
    restart_count = 0;
    ignored_count = 0;
    for (int g = 0; g < 4; g++) begin
      overflow_count[g]    = 0;
      stopped_count[g]     = 0;
      underflow_count[g]   = 0;
      align_error_count[g] = 0;
      step_errors[g]       = 0;
      order_errors[g]      = 0;
      delay_errors[g]      = 0;
      delay_min[g]         = 1000000;
      delay_max[g]         = 0;
    end
  endtask

  // Return a core edge some cycles ahead
  function automatic longint core_edge_ahead(input int cycles);
    return ($time / CORE_PERIOD + cycles) * CORE_PERIOD;
  endfunction

  // Pulse sync so that the core captures it at the given edge
  task automatic sync_at(input longint capture_edge);
    #(capture_edge - CORE_PERIOD + 200 - $time);
    sync = 1'b1;
    #(CORE_PERIOD);
    sync = 1'b0;
  endtask

  // Place each lane's framed sample in the window after a capture edge
  task automatic place_frames(input longint capture_edge, input int late [4]);
    for (int g = 0; g < 4; g++) begin
      longint offset;
      longint first;
      offset = (capture_edge + 1000 * lane_period[g] - lane_phase[g]) % lane_period[g];
      first  = offset == 0 ? capture_edge : capture_edge + lane_period[g] - offset;
      frame_base[g] = first + late[g] * lane_period[g];
    end
  endtask

  // Apply rst_n with new lane phases
  task automatic reset_all(input longint phases [4]);
    rst_n = 1'b0;
    for (int g = 0; g < 4; g++) begin
      lane_phase[g]  = phases[g];
      lane_period[g] = LANE_PERIOD;
      frame_base[g]  = 0;
      lane_enable[g] = 1'b1;
    end
    soft_reset = 4'd0;
    check_steps = 1'b0;
    repeat (6) @(posedge core_clk);
    #(1234);
    rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
  endtask

  // Realign and check the release against the capture edge
  task automatic realign(input int late [4], input string what);
    longint capture_edge;
    bit     frames_ok;
    capture_edge = core_edge_ahead(30);
    place_frames(capture_edge, late);
    clear_counts();
    sync_at(capture_edge);
    repeat (RELEASE_COUNT + 4) @(posedge core_clk);
    frames_ok = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (u_deskew.out_frame[g] !== 1'b1 && restart_count == 1) frames_ok = 1'b0;
    end
    check(restart_count == 1 && restart_time == capture_edge + (RELEASE_COUNT + 1) * CORE_PERIOD,
          $sformatf("%s: release %0d cycles after the sync capture edge", what, RELEASE_COUNT));
    check(aligned == 4'hf && running, $sformatf("%s: all lanes aligned", what));
    check(align_error_count[0] + align_error_count[1] + align_error_count[2] + align_error_count[3] == 0,
          $sformatf("%s: no align error", what));
    check_steps = 1'b1;
  endtask

  // Check the first released samples against the framed samples
  logic [13:0] released [4];
  always @(posedge core_clk) begin
    if (restart) begin
      for (int g = 0; g < 4; g++) begin
        released[g] = out_data[g*14 +: 14];
      end
    end
  end

  function automatic bit released_framed();
    for (int g = 0; g < 4; g++) begin
      if (released[g] != frame_value[g]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    longint phases [4];
    int     late [4];
    longint capture_edge;
    int     trial_ok;

    for (int g = 0; g < 4; g++) begin
      lane_phase[g]   = 1000 * (g + 1);
      lane_period[g]  = LANE_PERIOD;
      frame_base[g]   = 0;
      sample_count[g] = 14'd0;
      lane_data[g]    = 14'd0;
    end
    clear_counts();

    $display("elastic buffer: order and crossing delay over random lane phases");
    for (int trial = 0; trial < 8; trial++) begin
      for (int g = 0; g < 4; g++) phases[g] = longint'($urandom_range(0, int'(LANE_PERIOD) - 1));
      reset_all(phases);
      clear_counts();
      repeat (400) @(posedge core_clk);
      trial_ok = 1;
      for (int g = 0; g < 4; g++) begin
        if (order_errors[g] != 0 || delay_errors[g] != 0 || overflow_count[g] != 0 || stopped_count[g] != 0) begin
          trial_ok = 0;
        end
      end
      check(trial_ok == 1, $sformatf("trial %0d phases %0d %0d %0d %0d ps: in order, delay %0d..%0d ps",
            trial, phases[0], phases[1], phases[2], phases[3], delay_min[0], delay_max[0]));
    end

    $display("deskew: release over random phases and window positions");
    for (int trial = 0; trial < 16; trial++) begin
      for (int g = 0; g < 4; g++) begin
        phases[g] = longint'($urandom_range(0, int'(LANE_PERIOD) - 1));
        late[g]   = $urandom_range(0, 1);
      end
      reset_all(phases);
      realign(late, $sformatf("reset %0d", trial));
      check(released_framed(), $sformatf("reset %0d: every lane released its framed sample", trial));
    end

    $display("deskew: window extremes");
    phases[0] = 200;
    phases[1] = CORE_PERIOD * 2 - 200;
    phases[2] = CORE_PERIOD + 100;
    phases[3] = CORE_PERIOD - 100;
    reset_all(phases);
    late = '{0, 1, 0, 1};
    realign(late, "captures at 0 and 4 cycles");
    check(released_framed(), "extremes: every lane released its framed sample");

    $display("deskew: agreeing sync");
    clear_counts();
    capture_edge = core_edge_ahead(0) + EPOCH - ((core_edge_ahead(0) - (restart_time - (RELEASE_COUNT + 1) * CORE_PERIOD)) % EPOCH);
    sync_at(capture_edge);
    repeat (RELEASE_COUNT + 6) @(posedge core_clk);
    check(restart_count == 0 && running && aligned == 4'hf, "agreeing sync keeps the lanes running");
    check(step_errors[0] + step_errors[1] + step_errors[2] + step_errors[3] == 0, "agreeing sync: output continuous");
    check(align_error_count[0] + align_error_count[1] + align_error_count[2] + align_error_count[3] == 0,
          "agreeing sync: frame check passes");

    $display("deskew: disagreeing sync");
    late = '{0, 1, 0, 1};
    realign(late, "disagreeing sync");
    check(released_framed(), "disagreeing sync: every lane released its framed sample");

    $display("deskew: sync while aligning");
    capture_edge = core_edge_ahead(30);
    late = '{1, 0, 1, 0};
    place_frames(capture_edge, late);
    clear_counts();
    sync_at(capture_edge);
    repeat (3) @(posedge core_clk);
    sync_at(core_edge_ahead(2));
    repeat (RELEASE_COUNT + 4) @(posedge core_clk);
    check(ignored_count == 1, "second sync ignored while aligning");
    check(restart_count == 1 && restart_time == capture_edge + (RELEASE_COUNT + 1) * CORE_PERIOD,
          "release follows the first sync");
    check(released_framed() && aligned == 4'hf, "sync while aligning: lanes aligned");

    $display("deskew: sync before the lanes leave reset");
    @(negedge ideal_clk[2]);
    lane_enable[2] = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    rst_n = 1'b1;
    clear_counts();
    wait (core_rst_n);
    repeat (8) @(posedge core_clk);
    sync_at(core_edge_ahead(1));
    repeat (RELEASE_COUNT + 4) @(posedge core_clk);
    @(negedge ideal_clk[2]);
    lane_enable[2] = 1'b1;
    repeat (12) @(posedge core_clk);
    check(ignored_count == 1 && restart_count == 0 && !running,
          $sformatf("sync ignored until every lane is ready (ignored %0d, restarts %0d, ready %b)", ignored_count, restart_count, lane_ready));
    late = '{0, 0, 1, 1};
    realign(late, "first sync after reset");

    $display("deskew: lane 2 slips by one sample");
    late = '{1, 1, 0, 1};
    realign(late, "slip setup");
    clear_counts();
    @(negedge ideal_clk[2]);
    lane_enable[2] = 1'b0;
    @(negedge ideal_clk[2]);
    lane_enable[2] = 1'b1;
    capture_edge = core_edge_ahead(0) + EPOCH - ((core_edge_ahead(0) - (restart_time - (RELEASE_COUNT + 1) * CORE_PERIOD)) % EPOCH);
    sync_at(capture_edge);
    repeat (RELEASE_COUNT + 6) @(posedge core_clk);
    check(underflow_count[2] == 0, "slip: no underflow on the early lane");
    check(align_error_count[2] == 1 && align_error_count[0] + align_error_count[1] + align_error_count[3] == 0,
          "slip: agreeing sync's frame check flags lane 2 only");
    check(aligned == 4'b1011 && running && restart_count == 0, "slip: lane 2 loses aligned, others run");
    capture_edge = capture_edge + EPOCH;
    clear_counts();
    sync_at(capture_edge);
    repeat (RELEASE_COUNT + 4) @(posedge core_clk);
    check(restart_count == 1 && aligned == 4'hf, "slip: next agreeing sync realigns all lanes");
    check(released_framed(), "slip: lane 2 released its framed sample again");

    $display("elastic buffer: stopped lane clock");
    clear_counts();
    @(negedge ideal_clk[1]);
    lane_enable[1] = 1'b0;
    repeat (60) @(posedge core_clk);
    check(stopped_count[1] == 1 && stopped_count[0] + stopped_count[2] + stopped_count[3] == 0,
          "stopped clock flagged once");
    check(aligned[1] == 1'b0 && aligned[0], "stopped lane loses aligned");
    @(negedge ideal_clk[1]);
    lane_enable[1] = 1'b1;
    repeat (60) @(posedge core_clk);
    check(stopped_count[1] == 1, "running clock raises no further event");
    @(negedge ideal_clk[1]);
    lane_enable[1] = 1'b0;
    repeat (60) @(posedge core_clk);
    check(stopped_count[1] == 2, "second stop flagged again");
    @(negedge ideal_clk[1]);
    lane_enable[1] = 1'b1;

    $display("elastic buffer: overflow from a fast lane clock");
    clear_counts();
    lane_period[3] = 2000;
    repeat (20) @(posedge core_clk);
    lane_period[3] = LANE_PERIOD;
    repeat (20) @(posedge core_clk);
    check(overflow_count[3] > 0 && overflow_count[0] + overflow_count[1] + overflow_count[2] == 0,
          $sformatf("overflow flagged on lane 3 (%0d events)", overflow_count[3]));
    check(aligned[3] == 1'b0, "overflowing lane loses aligned");

    $display("elastic buffer: soft reset in mid-traffic");
    late = '{0, 1, 1, 0};
    realign(late, "soft reset setup");
    clear_counts();
    @(posedge core_clk);
    soft_reset[0] <= 1'b1;
    repeat (10) @(posedge core_clk);
    check(sample_valid[0] == 1'b0 && aligned == 4'b1110, "soft reset drops lane 0 samples and clears aligned");
    soft_reset[0] <= 1'b0;
    repeat (2) @(posedge core_clk);
    clear_counts();
    repeat (40) @(posedge core_clk);
    check(order_errors[0] == 0 && delay_errors[0] == 0, "lane 0 resumes in order after soft reset");
    check(out_data[13:0] == 14'd0, "lane 0 delivers zeros until the next realignment");
    realign(late, "after soft reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
