// Filter array unit test
module filter_array_tb #(
  parameter int FINAL_TAPS = 24,
  parameter int SEED = 1
);

  localparam int LANES = 4;
  localparam int FIRST_RUN_FRAMES = 90;
  localparam int SECOND_RUN_FRAMES = 70;
  localparam int RESETS = 4;
  localparam int RESET_RUN_FRAMES = 40;
  localparam int MAX_SAMPLES = 8 * 200;

  typedef logic signed [17:0] coef_t [0:FINAL_TAPS-1];

  // Use the package set at its own length, else a symmetric pseudo-random set
  function automatic coef_t final_coefficients();
    coef_t coef;
    int unsigned state;
    state = 32'd12345 + 32'(FINAL_TAPS);
    for (int k = 0; k < FINAL_TAPS / 2; k++) begin
      state = state * 32'd1103515245 + 32'd12345;
      coef[k] = 18'(int'(state[23:10]) - 8192);
      coef[FINAL_TAPS - 1 - k] = coef[k];
    end
    coef[FINAL_TAPS / 2 - 1] = 18'sd60000;
    coef[FINAL_TAPS / 2] = 18'sd60000;
    if (FINAL_TAPS == ddc_pkg::FINAL_TAPS) begin
      for (int k = 0; k < FINAL_TAPS; k++) begin
        coef[k] = ddc_pkg::FIN_COEF[k % ddc_pkg::FINAL_TAPS];
      end
    end
    return coef;
  endfunction

  localparam coef_t FINAL_COEF = final_coefficients();

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_lane = '0;
  logic [21:0] in_i = '0;
  logic [21:0] in_q = '0;
  logic        out_valid;
  logic [1:0]  out_lane;
  logic [23:0] out_i;
  logic [23:0] out_q;
  logic        out_settling;
  logic        frame_start;

  always #3.4245 clk = ~clk;

  filter_array #(
    .FINAL_TAPS(FINAL_TAPS),
    .FINAL_COEF(FINAL_COEF)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .restart(restart),
    .test_mode(1'b0),
    .in_valid(in_valid),
    .in_lane(in_lane),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_lane(out_lane),
    .out_i(out_i),
    .out_q(out_q),
    .out_settling(out_settling),
    .frame_start(frame_start)
  );

  // Reference of the specified arithmetic: exact sums, one rounding per filter
  longint x_i [LANES][MAX_SAMPLES];
  longint x_q [LANES][MAX_SAMPLES];
  int     x_count [LANES];
  longint x_cycle [LANES][MAX_SAMPLES];

  function automatic longint round_saturate(longint sum, int shift);
    longint value;
    value = (sum + (64'sd1 <<< (shift - 1))) >>> shift;
    if (value > 64'sd8388607) return 64'sd8388607;
    if (value < -64'sd8388608) return -64'sd8388608;
    return value;
  endfunction

  longint y3_i [LANES][MAX_SAMPLES];
  longint y3_q [LANES][MAX_SAMPLES];
  longint y4_i [LANES][MAX_SAMPLES];
  longint y4_q [LANES][MAX_SAMPLES];
  longint y5_i [LANES][MAX_SAMPLES];
  longint y5_q [LANES][MAX_SAMPLES];

  // Compute the chain up to final output index v of one lane
  task automatic reference(input int lane, input int v, output longint result_i, output longint result_q);
    for (int m = 0; m <= 4 * v; m++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < ddc_pkg::HB3_TAPS; k++) begin
        if (2 * m - k >= 0) begin
          sum_i += longint'(ddc_pkg::HB3_COEF[k]) * x_i[lane][2 * m - k];
          sum_q += longint'(ddc_pkg::HB3_COEF[k]) * x_q[lane][2 * m - k];
        end
      end
      y3_i[lane][m] = round_saturate(sum_i, ddc_pkg::HB3_SHIFT);
      y3_q[lane][m] = round_saturate(sum_q, ddc_pkg::HB3_SHIFT);
    end
    for (int m = 0; m <= 2 * v; m++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < ddc_pkg::HB4_TAPS; k++) begin
        if (2 * m - k >= 0) begin
          sum_i += longint'(ddc_pkg::HB4_COEF[k]) * y3_i[lane][2 * m - k];
          sum_q += longint'(ddc_pkg::HB4_COEF[k]) * y3_q[lane][2 * m - k];
        end
      end
      y4_i[lane][m] = round_saturate(sum_i, ddc_pkg::HB4_SHIFT);
      y4_q[lane][m] = round_saturate(sum_q, ddc_pkg::HB4_SHIFT);
    end
    for (int m = 0; m <= v; m++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < ddc_pkg::HB5_TAPS; k++) begin
        if (2 * m - k >= 0) begin
          sum_i += longint'(ddc_pkg::HB5_COEF[k]) * y4_i[lane][2 * m - k];
          sum_q += longint'(ddc_pkg::HB5_COEF[k]) * y4_q[lane][2 * m - k];
        end
      end
      y5_i[lane][m] = round_saturate(sum_i, ddc_pkg::HB5_SHIFT);
      y5_q[lane][m] = round_saturate(sum_q, ddc_pkg::HB5_SHIFT);
    end
    result_i = 0;
    result_q = 0;
    for (int k = 0; k < FINAL_TAPS; k++) begin
      if (v - k >= 0) begin
        result_i += longint'(FINAL_COEF[k]) * y5_i[lane][v - k];
        result_q += longint'(FINAL_COEF[k]) * y5_q[lane][v - k];
      end
    end
    result_i = round_saturate(result_i, ddc_pkg::FIN_SHIFT);
    result_q = round_saturate(result_q, ddc_pkg::FIN_SHIFT);
  endtask

  // Fill every bank with random words, as after power-up
  task automatic scramble_banks();
    for (int word = 0; word < 64; word++) begin
      dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank6.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
      dut.u_bank7.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
    end
  endtask

  // Drive one run of samples: a tone on lanes 0 and 2, full-scale noise on 1 and 3
  longint cycle_count = 0;
  bit     driving = 1'b0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  task automatic drive(input int frames);
    real phase;
    phase = 0.0;
    for (int group = 0; group < 8 * frames; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic signed [21:0] value_i;
        logic signed [21:0] value_q;
        if (lane % 2 == 0) begin
          value_i = 22'($rtoi(1900000.0 * $cos(phase + lane)));
          value_q = 22'($rtoi(1900000.0 * $sin(phase + lane)));
        end else begin
          value_i = 22'($urandom);
          value_q = 22'($urandom);
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_lane = 2'(lane);
        in_i = value_i;
        in_q = value_q;
        x_i[lane][x_count[lane]] = longint'(value_i);
        x_q[lane][x_count[lane]] = longint'(value_q);
        x_cycle[lane][x_count[lane]] = cycle_count;
        x_count[lane]++;
        @(negedge clk);
        in_valid = 1'b0;
      end
      phase += 0.0137;
    end
  endtask

  // Compare every output with the reference
  int passed = 0;
  int failed = 0;
  int out_count [LANES];
  int expected_lane = 0;
  longint latency [LANES];

  // Skip outputs whose newest sample was never sent
  always @(posedge clk) begin
    if (out_valid && 8 * out_count[out_lane] < x_count[out_lane]) begin
      longint reference_i;
      longint reference_q;
      int v;
      int lane;
      lane = int'(out_lane);
      v = out_count[lane];
      reference(lane, v, reference_i, reference_q);
      if (lane != expected_lane || frame_start != (lane == 0) || out_settling != (v < ddc_pkg::SETTLE_FRAMES)) begin
        failed++;
        $display("FAIL lane %0d output %0d: order or flags (frame_start %0b, settling %0b)", lane, v, frame_start, out_settling);
      end else if (longint'($signed(out_i)) != reference_i || longint'($signed(out_q)) != reference_q) begin
        failed++;
        if (failed < 20) begin
          $display("FAIL lane %0d output %0d: got %0d %0d, expected %0d %0d", lane, v,
                   $signed(out_i), $signed(out_q), reference_i, reference_q);
        end
      end else if (latency[lane] >= 0 && latency[lane] != cycle_count - x_cycle[lane][8 * v]) begin
        failed++;
        $display("FAIL lane %0d output %0d: latency %0d, before %0d", lane, v,
                 cycle_count - x_cycle[lane][8 * v], latency[lane]);
      end else begin
        passed++;
        latency[lane] = cycle_count - x_cycle[lane][8 * v];
      end
      out_count[lane]++;
      expected_lane = (lane + 1) % LANES;
    end else if (out_valid) begin
      out_count[out_lane]++;
    end
  end

  // Follow the write queue's occupancy
  // The write queue section of the filter array document finds at most 6 entries in use below
  // 32 taps and 7 at 32 taps.
  localparam int QUEUE_PEAK = FINAL_TAPS < 32 ? 6 : 7;
  int queue_peak = 0;

  always @(posedge clk) begin
    if (rst_n && $countones(dut.u_queue.entry_valid) > queue_peak) begin
      queue_peak = $countones(dut.u_queue.entry_valid);
    end
  end

  // Check every bank write against the entries that the queue chose two cycles before
  // A reset drops the choices in flight, as it clears the write ports and the bank registers.
  logic [7:0]  chosen_valid [3] = '{3{8'd0}};
  logic [5:0]  chosen_addr [3][8];
  logic [47:0] chosen_data [3][8];
  int          write_errors = 0;
  longint      writes_checked = 0;
  longint      idle_port_reads = 0;

  always @(negedge rst_n) begin
    for (int stage = 0; stage < 3; stage++) begin
      chosen_valid[stage] = 8'd0;
    end
  end

  always @(negedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      chosen_valid[2][bank] = chosen_valid[1][bank];
      chosen_addr[2][bank] = chosen_addr[1][bank];
      chosen_data[2][bank] = chosen_data[1][bank];
      chosen_valid[1][bank] = chosen_valid[0][bank];
      chosen_addr[1][bank] = chosen_addr[0][bank];
      chosen_data[1][bank] = chosen_data[0][bank];
      chosen_valid[0][bank] = 1'b0;
    end
    if (rst_n && dut.u_queue.first_found) begin
      chosen_valid[0][dut.u_queue.entry_bank[dut.u_queue.first_index]] = 1'b1;
      chosen_addr[0][dut.u_queue.entry_bank[dut.u_queue.first_index]] = dut.u_queue.entry_addr[dut.u_queue.first_index];
      chosen_data[0][dut.u_queue.entry_bank[dut.u_queue.first_index]] = dut.u_queue.entry_data[dut.u_queue.first_index];
    end
    if (rst_n && dut.u_queue.second_found) begin
      chosen_valid[0][dut.u_queue.entry_bank[dut.u_queue.second_index]] = 1'b1;
      chosen_addr[0][dut.u_queue.entry_bank[dut.u_queue.second_index]] = dut.u_queue.entry_addr[dut.u_queue.second_index];
      chosen_data[0][dut.u_queue.entry_bank[dut.u_queue.second_index]] = dut.u_queue.entry_data[dut.u_queue.second_index];
    end
    for (int bank = 0; bank < 8; bank++) begin
      logic written;
      written = dut.bank_enable[bank] && dut.bank_write[bank];
      if (written != chosen_valid[2][bank]
          || (written && (dut.bank_addr[bank] != chosen_addr[2][bank] || dut.bank_din[bank] != chosen_data[2][bank]))) begin
        write_errors++;
        if (write_errors < 10) begin
          $display("FAIL bank %0d at %0t: write %0b word %0d, queue chose %0b word %0d", bank, $time, written,
                   dut.bank_addr[bank], chosen_valid[2][bank], chosen_addr[2][bank]);
        end
      end else if (written) begin
        writes_checked++;
      end
    end

    // Count the cycles in which an idle port still names a bank that is read
    for (int port = 0; port < 2; port++) begin
      if (rst_n && !dut.u_queue.port_valid[port] && dut.channel_read[dut.u_queue.port_bank[port]]) begin
        idle_port_reads++;
      end
    end
  end

  // Restart after every number of samples in the schedule's period, then after a gap
  // The queue's traffic depends only on the samples since the restart, not on their values, so
  // these runs reach every queue state that any input can. Twelve frames cover the first frames
  // after a restart and the eight-frame period of the bank pattern.
  localparam int SWEEP_SAMPLES = LANES * 8 * 12;
  localparam int SWEEP_GAPS [8] = '{0, 1, 2, 3, 5, 8, 13, 21};

  task automatic restart_sweep();
    for (int samples = 0; samples <= SWEEP_SAMPLES; samples++) begin
      foreach (SWEEP_GAPS[gap]) begin
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        repeat (3) @(negedge clk);
        for (int sample = 0; sample < samples; sample++) begin
          in_valid = 1'b1;
          in_lane = 2'(sample % LANES);
          in_i = 22'($urandom);
          in_q = 22'($urandom);
          @(negedge clk);
          in_valid = 1'b0;
          @(negedge clk);
        end
        repeat (SWEEP_GAPS[gap]) @(negedge clk);
      end
    end
  endtask

  task automatic start_run();
    for (int lane = 0; lane < LANES; lane++) begin
      x_count[lane] = 0;
      out_count[lane] = 0;
      for (int index = 0; index < MAX_SAMPLES; index++) begin
        x_i[lane][index] = 0;
        x_q[lane][index] = 0;
      end
    end
    expected_lane = 0;
  endtask

  initial begin
    void'($urandom(SEED));
    for (int lane = 0; lane < LANES; lane++) latency[lane] = -1;
    $display("filter array test at %0d taps, %0d units", FINAL_TAPS, (FINAL_TAPS + 7) / 8);
    scramble_banks();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // First run from power-up contents
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    start_run();
    repeat (5) @(negedge clk);
    drive(FIRST_RUN_FRAMES);
    $display("first run: %0d passed, %0d failed, latency per lane %0d %0d %0d %0d cycles",
             passed, failed, latency[0], latency[1], latency[2], latency[3]);

    // Restart in mid-traffic with the old lines and fresh garbage left in the banks
    fork
      drive(2);
    join_none
    repeat (37) @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    disable fork;
    in_valid = 1'b0;
    scramble_banks();
    start_run();
    repeat (11) @(negedge clk);
    drive(SECOND_RUN_FRAMES);
    repeat (400) @(negedge clk);
    $display("second run: latency per lane %0d %0d %0d %0d cycles",
             latency[0], latency[1], latency[2], latency[3]);

    if (out_count[0] < SECOND_RUN_FRAMES - 3) begin
      failed++;
      $display("FAIL only %0d outputs on lane 0 after the restart", out_count[0]);
    end

    // Reset in mid-traffic while a write port holds an entry
    // The old lines stay in the banks, and the latency after each reset must not change.
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    for (int reset = 0; reset < RESETS; reset++) begin
      start_run();
      fork
        drive(5);
      join_none
      repeat (150 + 53 * reset) @(negedge clk);
      while (dut.u_queue.port_valid == 2'b00) @(negedge clk);
      #1;
      rst_n = 1'b0;
      disable fork;
      in_valid = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
    end
    start_run();
    drive(RESET_RUN_FRAMES);
    repeat (400) @(negedge clk);
    $display("after %0d resets: latency per lane %0d %0d %0d %0d cycles", RESETS,
             latency[0], latency[1], latency[2], latency[3]);
    if (out_count[0] < RESET_RUN_FRAMES - 3) begin
      failed++;
      $display("FAIL only %0d outputs on lane 0 after the last reset", out_count[0]);
    end

    // Sweep the restart point and check the queue's peak
    start_run();
    restart_sweep();
    $display("restart sweep: write queue peak %0d of 8 entries, document %0d", queue_peak, QUEUE_PEAK);
    if (queue_peak > QUEUE_PEAK) begin
      failed++;
      $display("FAIL write queue holds %0d entries", queue_peak);
    end else begin
      passed++;
    end
    $display("bank writes: %0d checked against the queue's choice, %0d wrong", writes_checked, write_errors);
    $display("idle write ports naming a bank that is read: %0d cycles", idle_port_reads);
    if (write_errors != 0 || writes_checked == 0 || idle_port_reads == 0) begin
      failed++;
    end else begin
      passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
