// Deskew lockstep against release 1.3

`timescale 1ps/1ps

module deskew_lockstep_tb;

  localparam longint CORE_PERIOD = 6849;
  localparam longint HIGH_TIME   = CORE_PERIOD / 2;
  localparam longint LOW_TIME    = CORE_PERIOD - HIGH_TIME;

  // Lane traffic patterns
  localparam int IDLE          = 0;
  localparam int NOMINAL       = 1;
  localparam int SLIGHTLY_FAST = 2;
  localparam int FAST          = 3;
  localparam int SLOW          = 4;
  localparam int RANDOM        = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync = 1'b0;
  logic [3:0]  lane_ready = 4'hf;
  logic [3:0]  soft_reset = 4'd0;
  logic [3:0]  lane_overflow = 4'd0;
  logic [3:0]  lane_stopped = 4'd0;
  logic [3:0]  sample_valid = 4'd0;
  logic [55:0] sample_data = 56'd0;
  logic [3:0]  sample_frame = 4'd0;

  logic        current_valid;
  logic [55:0] current_data;
  logic [3:0]  current_frame;
  logic        current_restart;
  logic        current_running;
  logic [3:0]  current_aligned;
  logic        current_ignored;
  logic [3:0]  current_underflow;
  logic [3:0]  current_align_error;

  logic        released_valid;
  logic [55:0] released_data;
  logic [3:0]  released_frame;
  logic        released_restart;
  logic        released_running;
  logic [3:0]  released_aligned;
  logic        released_ignored;
  logic [3:0]  released_underflow;
  logic [3:0]  released_align_error;

  int          passed = 0;
  int          failed = 0;
  int          mismatches = 0;
  longint      cycle = 0;
  int          seed = 1;
  int          random_cycles = 1000000;

  // Stimulus state
  int          lane_mode [4];
  int          lane_phase [4];
  int          frame_percent [4];
  bit          frame_next [4];
  bit          data_next [4];
  logic [13:0] data_value [4];
  int          soft_reset_left [4];
  int          not_ready_left [4];
  int          sync_left = 0;

  // Generate the core clock
  always begin
    clk = 1'b1;
    #(HIGH_TIME);
    clk = 1'b0;
    #(LOW_TIME);
  end

  deskew u_current (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .sync            (sync),
    .lane_ready      (lane_ready),
    .soft_reset      (soft_reset),
    .lane_overflow   (lane_overflow),
    .lane_stopped    (lane_stopped),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_frame    (sample_frame),
    .sample_index    (8'd0),
    .out_valid       (current_valid),
    .out_data        (current_data),
    .out_frame       (current_frame),
    .restart         (current_restart),
    .running         (current_running),
    .aligned         (current_aligned),
    .frame_index     (),
    .ev_sync_ignored (current_ignored),
    .ev_underflow    (current_underflow),
    .ev_align_error  (current_align_error)
  );

  released_deskew u_released (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .sync            (sync),
    .lane_ready      (lane_ready),
    .soft_reset      (soft_reset),
    .lane_overflow   (lane_overflow),
    .lane_stopped    (lane_stopped),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_frame    (sample_frame),
    .out_valid       (released_valid),
    .out_data        (released_data),
    .out_frame       (released_frame),
    .restart         (released_restart),
    .running         (released_running),
    .aligned         (released_aligned),
    .ev_sync_ignored (released_ignored),
    .ev_underflow    (released_underflow),
    .ev_align_error  (released_align_error)
  );

  // Compare every output in every cycle
  // Every output is a register or a function of registers, so both copies are settled at the
  // falling edge, where the stimulus also changes.
  function automatic string differences();
    string text;
    text = "";
    if (current_valid !== released_valid) text = {text, $sformatf(" out_valid %b/%b", current_valid, released_valid)};
    if (current_data !== released_data) text = {text, $sformatf(" out_data %h/%h", current_data, released_data)};
    if (current_frame !== released_frame) text = {text, $sformatf(" out_frame %b/%b", current_frame, released_frame)};
    if (current_restart !== released_restart) text = {text, $sformatf(" restart %b/%b", current_restart, released_restart)};
    if (current_running !== released_running) text = {text, $sformatf(" running %b/%b", current_running, released_running)};
    if (current_aligned !== released_aligned) text = {text, $sformatf(" aligned %b/%b", current_aligned, released_aligned)};
    if (current_ignored !== released_ignored) text = {text, $sformatf(" ev_sync_ignored %b/%b", current_ignored, released_ignored)};
    if (current_underflow !== released_underflow) text = {text, $sformatf(" ev_underflow %b/%b", current_underflow, released_underflow)};
    if (current_align_error !== released_align_error) text = {text, $sformatf(" ev_align_error %b/%b", current_align_error, released_align_error)};
    return text;
  endfunction

  // Drive the lanes
  // A lane pushes by its pattern, with fresh random data on each push. Between pushes the data
  // also change at random, which neither copy may store. The directed steps below change the
  // patterns 1 ps after a falling edge, so they take effect at the next one.
  always @(negedge clk) begin
    string text;
    cycle++;
    text = differences();
    if (text != "") begin
      mismatches++;
      failed++;
      if (mismatches <= 20) begin
        $display("  MISMATCH cycle %0d (%0t ps), current/release 1.3:%s", cycle, $time, text);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      bit push;
      case (lane_mode[lane])
        NOMINAL:       push = (cycle + lane_phase[lane]) % 2 == 0;
        SLIGHTLY_FAST: push = (cycle + lane_phase[lane]) % 2 == 0 || (cycle + lane_phase[lane]) % 40 == 1;
        FAST:          push = 1'b1;
        SLOW:          push = (cycle + lane_phase[lane]) % 2 == 0 && (cycle + lane_phase[lane]) % 16 != 0;
        RANDOM:        push = $urandom_range(0, 1) == 1;
        default:       push = 1'b0;
      endcase
      if (not_ready_left[lane] > 0) begin
        push = 1'b0;
      end
      sample_valid[lane] = push;
      if (push) begin
        sample_data[lane*14 +: 14] = data_next[lane] ? data_value[lane] : 14'($urandom);
        sample_frame[lane]         = frame_next[lane] || $urandom_range(0, 99) < frame_percent[lane];
        data_next[lane]            = 1'b0;
        frame_next[lane]           = 1'b0;
      end else if ($urandom_range(0, 3) == 0) begin
        sample_data[lane*14 +: 14] = 14'($urandom);
        sample_frame[lane]         = $urandom_range(0, 1) == 1;
      end

      soft_reset[lane] = soft_reset_left[lane] > 0;
      if (soft_reset_left[lane] > 0) begin
        soft_reset_left[lane]--;
      end
      lane_ready[lane] = not_ready_left[lane] == 0;
      if (not_ready_left[lane] > 0) begin
        not_ready_left[lane]--;
      end
    end
    sync = sync_left > 0;
    if (sync_left > 0) begin
      sync_left--;
    end
  end

  // Count the cases reached, from the state of release 1.3
  int     seen_fill_eight;
  int     seen_push_pop_full;
  int     seen_overrun;
  int     seen_underflow;
  int     seen_fault_push;
  int     seen_empty_pop_after_fault;
  int     seen_realign_pop_phase;
  int     seen_realign_other_phase;
  int     seen_check_pass;
  int     seen_check_miss;
  int     seen_sync_ignored;
  int     seen_reset_running;
  int     seen_sync_first_cycle;
  bit     fault_pushed [4];
  bit     reset_seen = 1'b0;
  bit     first_cycle = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (u_released.push[lane] && u_released.storage_fill[lane] == 4'd8) seen_fill_eight++;
        if (u_released.push[lane] && u_released.pop[lane] && u_released.full[lane]) seen_push_pop_full++;
        if (u_released.overrun[lane]) seen_overrun++;
        if (u_released.underflow[lane]) seen_underflow++;
        if (u_released.pop_now && fault_pushed[lane] && u_released.storage_fill[lane] == 4'd0) begin
          seen_empty_pop_after_fault++;
          fault_pushed[lane] = 1'b0;
        end
        if (u_released.push[lane] && (u_released.lane_fault[lane] || u_released.realign_start)) begin
          seen_fault_push++;
          fault_pushed[lane] = 1'b1;
        end else if (u_released.push[lane]) begin
          fault_pushed[lane] = 1'b0;
        end
      end
      if (u_released.realign_start && u_released.running && u_released.pop_phase) seen_realign_pop_phase++;
      if (u_released.realign_start && u_released.running && !u_released.pop_phase) seen_realign_other_phase++;
      if (u_released.check_now && |u_released.frame_miss) seen_check_miss++;
      if (u_released.check_now && ~|u_released.frame_miss) seen_check_pass++;
      if (u_released.sync_capture && !u_released.sync_accept) seen_sync_ignored++;
      if (first_cycle && u_released.sync_capture) seen_sync_first_cycle++;
    end
    first_cycle = rst_n && reset_seen;
    reset_seen  = !rst_n;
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

  // Step to 1 ps after the next falling edge
  // The inputs of the coming rising edge are then set, and a change made here reaches the
  // inputs at the falling edge after it.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic set_lanes(input int mode, input int percent);
    for (int lane = 0; lane < 4; lane++) begin
      lane_mode[lane]     = mode;
      frame_percent[lane] = percent;
    end
  endtask

  task automatic frame_every_lane();
    for (int lane = 0; lane < 4; lane++) begin
      frame_next[lane] = 1'b1;
    end
  endtask

  // Wait for a state of release 1.3, at most some cycles
  localparam int ALIGNING        = 0;
  localparam int RESTART         = 1;
  localparam int FILL_EIGHT      = 2;
  localparam int ALIGN_ERROR_ONE = 3;
  localparam int PUSH_TWO        = 4;
  localparam int VALID           = 5;
  localparam int UNDERFLOW_TWO   = 6;

  function automatic bit state_is(input int which);
    case (which)
      ALIGNING:        return u_released.aligning;
      RESTART:         return released_restart;
      FILL_EIGHT:      return u_released.storage_fill[1] == 4'd8;
      ALIGN_ERROR_ONE: return released_align_error[1];
      PUSH_TWO:        return u_released.push[2];
      VALID:           return released_valid;
      default:         return u_released.underflow[2];
    endcase
  endfunction

  task automatic wait_until(input string what, input int limit, input int which);
    int count;
    count = 0;
    while (!state_is(which) && count < limit) begin
      step();
      count++;
    end
    if (!state_is(which)) begin
      check(1'b0, $sformatf("%s within %0d cycles", what, limit));
    end
  endtask

  // Reset the core domain at given offsets after falling edges
  // An offset below LOW_TIME falls while the clock is low, a larger one while it is high. The
  // sync is high at the first rising edge after the reset ends.
  task automatic core_reset(input longint assert_offset, input int hold, input longint release_offset);
    @(negedge clk);
    #(assert_offset);
    if (released_running) seen_reset_running++;
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    #1;
    sync_left = 2;
    @(negedge clk);
    #(release_offset);
    rst_n = 1'b1;
  endtask

  // Pick a reset offset away from both clock edges
  function automatic longint reset_offset();
    longint offset;
    offset = longint'($urandom_range(100, int'(CORE_PERIOD) - 100));
    if (offset > LOW_TIME - 100 && offset < LOW_TIME + 100) offset = LOW_TIME - 200;
    return offset;
  endfunction

  // Realign with a framed sample on every lane's first push while aligning
  task automatic realign(input string what);
    step();
    sync_left = 1;
    wait_until("alignment starts", 20, ALIGNING);
    frame_every_lane();
    wait_until("release", 40, RESTART);
    step(2);
    check(released_running && released_aligned == 4'hf && differences() == "",
          $sformatf("%s: both copies release all four lanes", what));
  endtask

  // Drive random traffic, syncs, faults and resets
  // Quiet stretches of a few epochs run nominal lanes without faults, so that agreeing syncs
  // and their frame checks also occur.
  task automatic random_traffic(input int count);
    bit quiet;
    quiet = 1'b0;
    for (int index = 0; index < count; index++) begin
      step();
      if ($urandom_range(0, 2999) == 0) begin
        quiet = !quiet;
        if (quiet) begin
          for (int lane = 0; lane < 4; lane++) begin
            lane_mode[lane]     = $urandom_range(0, 3) == 0 ? SLIGHTLY_FAST : NOMINAL;
            frame_percent[lane] = $urandom_range(0, 1) == 1 ? 100 : 90;
          end
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (!quiet && $urandom_range(0, 299) == 0) begin
          int pick;
          pick = $urandom_range(0, 99);
          lane_mode[lane]     = pick < 35 ? NOMINAL : pick < 55 ? SLIGHTLY_FAST : pick < 65 ? FAST
                              : pick < 80 ? SLOW : pick < 85 ? IDLE : RANDOM;
          lane_phase[lane]    = $urandom_range(0, 1);
          frame_percent[lane] = $urandom_range(0, 1) == 1 ? 100 : $urandom_range(0, 3) * 30;
        end
        if (!quiet && $urandom_range(0, 3999) == 0) soft_reset_left[lane] = $urandom_range(1, 6);
        if (!quiet && $urandom_range(0, 5999) == 0) not_ready_left[lane] = $urandom_range(1, 40);
        lane_overflow[lane] = !quiet && $urandom_range(0, 5999) == 0;
        lane_stopped[lane]  = !quiet && $urandom_range(0, 5999) == 0;
      end

      // Sync on the epoch, while aligning and at random
      if (u_released.epoch_count == 10'd1022 && $urandom_range(0, 9) < 8) begin
        sync_left = 1;
      end else if (u_released.aligning && $urandom_range(0, 19) == 0) begin
        sync_left = 1;
      end else if (!quiet && $urandom_range(0, 1499) == 0) begin
        sync_left = $urandom_range(0, 3) == 0 ? $urandom_range(2, 4) : 1;
      end
      if (u_released.aligning && $urandom_range(0, 3) == 0) begin
        frame_every_lane();
      end

      // Reset the core domain at a random phase
      if (!quiet && $urandom_range(0, 19999) == 0) begin
        core_reset(reset_offset(), $urandom_range(1, 5), reset_offset());
      end
    end
  endtask

  // Stop a run that hangs
  initial begin
    int limit;
    limit = 1000000;
    void'($value$plusargs("cycles=%d", limit));
    #(longint'(limit + 200000) * CORE_PERIOD);
    $display("  FAIL: the run did not finish");
    $display("deskew_lockstep: %0d passed, %0d failed (%0d mismatching cycles)", passed, failed + 1, mismatches);
    $finish;
  end

  initial begin
    longint      start;
    logic [55:0] held;
    int          target;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    $display("deskew lockstep: seed %0d", seed);
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      lane_mode[lane]       = NOMINAL;
      lane_phase[lane]      = lane % 2;
      frame_percent[lane]   = 0;
      frame_next[lane]      = 1'b0;
      data_next[lane]       = 1'b0;
      soft_reset_left[lane] = 0;
      not_ready_left[lane]  = 0;
    end

    $display("deskew lockstep: reset and first alignment");
    core_reset(1000, 4, 500);
    step(20);
    realign("first alignment");

    // Fill lane 1 to eight samples, with pushes in pop cycles at fill 8, then write into full storage
    // Each lane phase is tried, since the extra push falls in a pop cycle for one of them only.
    for (int phase = 0; phase < 2; phase++) begin
      int earlier;
      $display("deskew lockstep: lane 1 five percent fast in lane phase %0d until its storage overruns", phase);
      earlier = seen_push_pop_full;
      lane_phase[1] = phase;
      lane_mode[1]  = SLIGHTLY_FAST;
      start = cycle;
      wait_until("fill 8 on lane 1", 1000, FILL_EIGHT);
      check(state_is(FILL_EIGHT), $sformatf("release 1.3 reaches fill 8 on lane 1 after %0d cycles", cycle - start));
      wait_until("overrun of lane 1", 400, ALIGN_ERROR_ONE);
      check(released_aligned == 4'b1101 && differences() == "",
            $sformatf("overrun of lane 1 after %0d cycles and %0d pushes in pop cycles at fill 8: equal in both copies",
                      cycle - start, seen_push_pop_full - earlier));
      step();
      wait_until("next output", 4, VALID);
      check(released_data[27:14] == 14'd0 && current_data[27:14] == 14'd0 && differences() == "",
            "lane 1 sends zeros after the overrun in both copies");
      lane_mode[1] = NOMINAL;
      realign("after the overrun");
    end

    $display("deskew lockstep: lane 1 fast, a push in every cycle until it overruns");
    lane_mode[1] = FAST;
    start = cycle;
    wait_until("overrun of lane 1", 100, ALIGN_ERROR_ONE);
    check(released_aligned == 4'b1101 && differences() == "",
          $sformatf("overrun of lane 1 %0d cycles after it turned fast: equal in both copies", cycle - start));
    lane_mode[1] = NOMINAL;
    realign("after the fast lane");

    // Fault lane 2 in a push cycle, then pop it at fill 0
    // Lane 2 first holds several samples, so that a read of a stale entry would show.
    $display("deskew lockstep: lane 2 faults in a push cycle, then pops at fill 0");
    lane_mode[2] = FAST;
    for (int count = 0; count < 12 && u_released.storage_fill[2] < 4'd6; count++) step();
    lane_mode[2] = NOMINAL;
    while (u_released.push[2]) step();
    soft_reset_left[2] = 1;
    data_next[2]       = 1'b1;
    data_value[2]      = 14'h2aaa;
    step();
    $display("  lane 2 fault cycle: fault %b, push %b, fill %0d, data %h", u_released.lane_fault[2],
             u_released.push[2], u_released.storage_fill[2], sample_data[41:28]);
    check(u_released.lane_fault[2] && u_released.push[2] && u_released.storage_fill[2] > 4'd2
          && sample_data[41:28] == 14'h2aaa,
          $sformatf("soft reset of lane 2 at fill %0d in the cycle that pushes 2aaa", u_released.storage_fill[2]));
    step(2);
    wait_until("next output", 4, VALID);
    $display("  lane 2 after the fault: fill %0d, release 1.3 head %h, out_data lane 2 %h / %h (current / 1.3)",
             u_released.storage_fill[2], u_released.head[2], current_data[41:28], released_data[41:28]);
    check(current_data[41:28] == 14'd0 && released_data[41:28] == 14'd0 && differences() == "",
          "lane 2 not aligned after the fault: zeros in both copies");

    // Realign with one framed sample from lane 2, so that its second pop finds it empty
    lane_mode[2] = IDLE;
    sync_left = 1;
    wait_until("alignment starts", 20, ALIGNING);
    frame_every_lane();
    lane_mode[2] = NOMINAL;
    wait_until("lane 2 push", 4, PUSH_TWO);
    lane_mode[2] = IDLE;
    wait_until("release", 40, RESTART);
    step();
    check(released_aligned[2] && differences() == "", "lane 2 released its only sample");
    wait_until("pop of lane 2 at fill 0", 4, UNDERFLOW_TWO);
    $display("  lane 2 pops at fill 0: release 1.3 reads entry %0d, which holds %h",
             u_released.storage_rd[2], u_released.head[2]);
    step();
    $display("  next edge: out_valid %b / %b, out_data lane 2 %h / %h, ev_underflow %b / %b (current / 1.3)",
             current_valid, released_valid, current_data[41:28], released_data[41:28],
             current_underflow, released_underflow);
    check(released_valid && current_data[41:28] == 14'd0 && released_data[41:28] == 14'd0 && differences() == "",
          "underflow of lane 2: a zero sample and the event in both copies");
    lane_mode[2] = NOMINAL;
    realign("after the underflow");

    // Realign in a pop phase and in the phase between pops
    $display("deskew lockstep: realignment landing in each output phase");
    for (int phase = 1; phase >= 0; phase--) begin
      step(40);
      while (u_released.pop_phase != 1'(phase)) step();
      sync_left = 1;
      step(2);
      held = released_data;
      check(u_released.realign_start && u_released.running && u_released.pop_phase == 1'(phase),
            $sformatf("sync capture in a cycle with pop phase %0d", phase));
      step();
      $display("  realign in pop phase %0d: out_data %h / %h (current / 1.3), before %h",
               phase, current_data, released_data, held);
      check(released_data == held && differences() == "",
            $sformatf("realign in pop phase %0d: the output register holds in both copies", phase));
      frame_every_lane();
      wait_until("release", 40, RESTART);
      step(2);
    end

    // Agreeing syncs with a frame check that passes and one that misses
    $display("deskew lockstep: agreeing syncs and their frame check");
    set_lanes(NOMINAL, 85);
    for (int trial = 0; trial < 8; trial++) begin
      while (u_released.epoch_count != 10'd1022) step();
      sync_left = 1;
      step(16);
    end
    check(seen_check_pass > 0 && seen_check_miss > 0 && mismatches == 0,
          $sformatf("frame checks: %0d passed, %0d missed, equal in both copies", seen_check_pass, seen_check_miss));
    set_lanes(NOMINAL, 0);
    realign("after the frame checks");

    // Reset each domain alone in mid-traffic
    $display("deskew lockstep: core resets in mid-traffic at random phases");
    for (int trial = 0; trial < 16; trial++) begin
      lane_mode[1] = SLIGHTLY_FAST;
      step($urandom_range(20, 200));
      set_lanes(FAST, 50);
      core_reset(reset_offset(), $urandom_range(1, 4), reset_offset());
      step(2);
      set_lanes(NOMINAL, 0);
      frame_every_lane();
      step(30);
      if (!released_running) realign($sformatf("after core reset %0d", trial));
    end
    check(seen_reset_running >= 16 && seen_sync_first_cycle >= 16 && mismatches == 0,
          $sformatf("16 core resets while running (%0d), sync in the first cycle after each (%0d): equal",
                    seen_reset_running, seen_sync_first_cycle));

    $display("deskew lockstep: lane resets and soft resets alone in mid-traffic");
    for (int trial = 0; trial < 16; trial++) begin
      target = $urandom_range(0, 3);
      step($urandom_range(10, 100));
      if (trial % 2 == 0) begin
        not_ready_left[target] = $urandom_range(1, 30);
        sync_left = $urandom_range(0, 1);
        while (not_ready_left[target] > 0) step();
        lane_stopped[target] = 1'b1;
        step();
        lane_stopped[target] = 1'b0;
      end else begin
        soft_reset_left[target] = $urandom_range(1, 8);
        while (soft_reset_left[target] > 0) step();
      end
      realign($sformatf("after lane %0d reset %0d", target, trial));
    end
    check(mismatches == 0, "lane resets and soft resets: every output equal");

    // Random traffic
    $display("deskew lockstep: %0d cycles of random traffic, syncs, faults and resets", random_cycles);
    random_traffic(random_cycles);
    $display("  reached: pushes at fill 8 %0d, with a pop %0d, overruns %0d, underflows %0d",
             seen_fill_eight, seen_push_pop_full, seen_overrun, seen_underflow);
    $display("  reached: pushes with a flush %0d, pops at fill 0 after them %0d",
             seen_fault_push, seen_empty_pop_after_fault);
    $display("  reached: realignments in pop phase 1 %0d, in pop phase 0 %0d, frame checks passed %0d, missed %0d",
             seen_realign_pop_phase, seen_realign_other_phase, seen_check_pass, seen_check_miss);
    $display("  reached: syncs ignored %0d, core resets while running %0d, syncs in the first cycle after a reset %0d",
             seen_sync_ignored, seen_reset_running, seen_sync_first_cycle);
    check(seen_push_pop_full > 100 && seen_overrun > 100 && seen_underflow > 100,
          "random: fill 8 and fill 0 cases reached");
    check(seen_empty_pop_after_fault > 100 && seen_realign_pop_phase > 20 && seen_realign_other_phase > 20,
          "random: pushes with a flush and both realignment phases reached");
    check(seen_reset_running > 20 && seen_sync_first_cycle > 20, "random: core resets reached");
    check(seen_check_pass > 10 && seen_check_miss > 10 && seen_sync_ignored > 100, "random: frame checks and ignored syncs reached");
    check(mismatches == 0, $sformatf("random: every output equal over %0d cycles", cycle));

    $display("deskew_lockstep: %0d passed, %0d failed (%0d mismatching cycles)", passed, failed, mismatches);
    $finish;
  end

endmodule
