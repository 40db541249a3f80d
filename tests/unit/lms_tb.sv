// LMS canceller unit test

module lms_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        restart = 1'b0;
  logic [3:0]  lane_aligned = 4'b1111;
  logic [7:0]  frame_index = '0;
  logic        enable = 1'b0;
  logic        update_freeze = 1'b0;
  logic [3:0]  mu_shift = 4'd3;
  logic [2:0]  spur_enable = 3'b000;
  logic [95:0] spur_freq = '0;
  logic [31:0] nco_phase = '0;
  logic [31:0] nco_step = '0;
  logic [31:0] nco_drift = '0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_lane = '0;
  logic [23:0] in_i = '0;
  logic [23:0] in_q = '0;
  logic        in_settling = 1'b0;
  logic        frame_start_in = 1'b0;
  logic        out_valid;
  logic [1:0]  out_lane;
  logic [23:0] out_i;
  logic [23:0] out_q;
  logic        out_settling;
  logic        frame_start_out;
  logic        active;

  int passed = 0;
  int failed = 0;

  lms_canceller dut (.*);

  always #5 clk = !clk;

  // Reference model state
  longint weight [4][3][2];
  longint reference_cos [3];
  longint reference_sin [3];
  longint spur_phase [3];
  longint spur_fine [3];
  longint frame_spur_phase [3];
  int     sample_cycle = 0;
  longint expected_i [$];
  longint expected_q [$];
  int     expected_lane [$];
  bit     check_bypass = 1'b0;
  longint bypass_i [$];
  longint bypass_q [$];
  real    residual_power = 0.0;
  int     residual_count = 0;
  int     cycle = 0;
  int     input_cycle [$];
  int     latency [$];

  // Signal: two spurs per lane with lane-dependent amplitude and phase, plus small noise
  real    amplitude [2] = '{150000.0, 40000.0};
  real    offset [4][2];

  function automatic longint table_sin(int index);
    int quarter = index / 256 % 4;
    int position = index % 256;
    case (quarter)
      0: return longint'(ddc_pkg::NCO_TABLE[position]);
      1: return longint'(ddc_pkg::NCO_TABLE[256 - position]);
      2: return -longint'(ddc_pkg::NCO_TABLE[position]);
      default: return -longint'(ddc_pkg::NCO_TABLE[256 - position]);
    endcase
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high = (64'sd1 <<< (width - 1)) - 1;
    longint low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sext24(logic [23:0] value);
    return longint'($signed(value));
  endfunction

  // Mirror the free-running spur phases, signed steps
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int s = 0; s < 3; s++) begin
        spur_fine[s] <= (spur_fine[s] + longint'($signed(spur_freq[32*s +: 32]))) & 64'h3F_FFFF_FFFF;
        spur_phase[s] <= ((spur_fine[s] + longint'($signed(spur_freq[32*s +: 32]))) & 64'h3F_FFFF_FFFF) >> 6;
      end
    end
  end

  // Compare every output with the model
  always @(posedge clk) begin
    if (out_valid) begin
      longint value_i;
      longint value_q;
      int lane;
      if (expected_lane.size() == 0) begin
        failed++;
        $display("FAIL unexpected output");
      end else begin
        lane = expected_lane.pop_front();
        value_i = expected_i.pop_front();
        value_q = expected_q.pop_front();
        latency.push_back(cycle - input_cycle.pop_front());
        if (out_lane == 2'(lane) && sext24(out_i) == value_i && sext24(out_q) == value_q
            && frame_start_out == (lane == 0)) begin
          passed++;
        end else begin
          failed++;
          if (failed < 10) begin
            $display("FAIL lane %0d got %0d %0d %0d expected %0d %0d", lane, out_lane, sext24(out_i),
                     sext24(out_q), value_i, value_q);
          end
        end
        residual_power += real'(value_i) * real'(value_i) + real'(value_q) * real'(value_q);
        residual_count++;
      end
      if (check_bypass) begin
        if (sext24(out_i) == bypass_i.pop_front() && sext24(out_q) == bypass_q.pop_front()) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL bypass output differs from input");
        end
      end
    end
  end

  // Run one frame through the model and the unit
  // The canceller registers the phase for one cycle, and with no step or drift the centre
  // phase is the phase itself.
  task automatic run_frame(longint phase_step, bit settling);
    nco_phase = 32'(longint'(nco_phase) + phase_step);
    @(posedge clk);
    #1;
    frame_start_in = 1'b1;
    for (int s = 0; s < 3; s++) begin
      frame_spur_phase[s] = spur_phase[s];
    end
    @(posedge clk);
    #1;
    frame_start_in = 1'b0;
    for (int s = 0; s < 3; s++) begin
      int index = int'(((frame_spur_phase[s] - longint'(nco_phase)) & 64'hFFFF_FFFF) >> 22);
      reference_cos[s] = table_sin(index + 256);
      reference_sin[s] = table_sin(index);
    end
    for (int lane = 0; lane < 4; lane++) begin
      longint sample_i = 0;
      longint sample_q = 0;
      longint estimate_i = 0;
      longint estimate_q = 0;
      longint error_i;
      longint error_q;
      real angle;
      // Build the spurs at the reference angle of this frame
      for (int s = 0; s < 2; s++) begin
        angle = 2.0 * 3.14159265358979 * real'((frame_spur_phase[s] - longint'(nco_phase)) & 64'hFFFF_FFFF) / 4294967296.0
                + offset[lane][s];
        sample_i += longint'(amplitude[s] * $cos(angle));
        sample_q += longint'(amplitude[s] * $sin(angle));
      end
      sample_i += longint'($urandom_range(0, 64)) - 32;
      sample_q += longint'($urandom_range(0, 64)) - 32;

      // Model the canceller
      if (enable) begin
        for (int s = 0; s < 3; s++) begin
          if (spur_enable[s]) begin
            estimate_i += weight[lane][s][0] * reference_cos[s] - weight[lane][s][1] * reference_sin[s];
            estimate_q += weight[lane][s][0] * reference_sin[s] + weight[lane][s][1] * reference_cos[s];
          end
        end
        error_i = saturate(sample_i - ((estimate_i + (64'sd1 <<< 24)) >>> 25), 24);
        error_q = saturate(sample_q - ((estimate_q + (64'sd1 <<< 24)) >>> 25), 24);
        if (!update_freeze && !settling) begin
          for (int s = 0; s < 3; s++) begin
            if (spur_enable[s]) begin
              longint step_i = (error_i * reference_cos[s] + error_q * reference_sin[s]) >>> (9 + mu_shift);
              longint step_q = (error_q * reference_cos[s] - error_i * reference_sin[s]) >>> (9 + mu_shift);
              weight[lane][s][0] = saturate(weight[lane][s][0] + step_i, 32);
              weight[lane][s][1] = saturate(weight[lane][s][1] + step_q, 32);
            end
          end
        end
      end else begin
        error_i = sample_i;
        error_q = sample_q;
      end
      expected_lane.push_back(lane);
      expected_i.push_back(error_i);
      expected_q.push_back(error_q);
      bypass_i.push_back(sample_i);
      bypass_q.push_back(sample_q);
      input_cycle.push_back(cycle);

      in_valid = 1'b1;
      in_lane = 2'(lane);
      in_i = 24'(sample_i);
      in_q = 24'(sample_q);
      in_settling = settling;
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      repeat (3) @(posedge clk);
      #1;
    end
    repeat (47) @(posedge clk);
    #1;
  endtask

  task automatic start_measure();
    residual_power = 0.0;
    residual_count = 0;
  endtask

  function automatic real measure_db();
    return 10.0 * $log10(residual_power / residual_count);
  endfunction

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("lms: %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  real input_db;
  real converged_db;
  real resync_db;
  int  bypass_latency;
  int  active_latency;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < 2; s++) begin
        offset[lane][s] = 0.7 * lane + 1.9 * s;
      end
    end
    for (int s = 0; s < 3; s++) begin
      spur_phase[s] = 0;
      spur_fine[s] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        weight[lane][s] = '{0, 0};
      end
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Put spur 1 below the channel centre
    spur_freq = {32'h0, 32'hDCBA_9877, 32'h1234_5678};
    spur_enable = 3'b011;

    // Pass through while disabled
    check_bypass = 1'b1;
    start_measure();
    for (int frame = 0; frame < 20; frame++) begin
      run_frame(64'h0913_5791, 1'b0);
    end
    check_bypass = 1'b0;
    bypass_latency = latency[$];
    input_db = measure_db();
    $display("lms: input power %.1f dB", input_db);

    // Hold updates while settling
    enable = 1'b1;
    for (int frame = 0; frame < 10; frame++) begin
      run_frame(64'h0913_5791, 1'b1);
    end
    check(weight[0][0][0] == 0 && dut.weight_re[0] == 0, "weights held while settling");
    active_latency = latency[$];
    check(active_latency == bypass_latency, "latency equal with the canceller on and off");

    // Converge
    for (int frame = 0; frame < 300; frame++) begin
      run_frame(64'h0913_5791, 1'b0);
    end
    start_measure();
    for (int frame = 0; frame < 50; frame++) begin
      run_frame(64'h0913_5791, 1'b0);
    end
    converged_db = measure_db();
    $display("lms: residual after convergence %.1f dB, %.1f dB below the input", converged_db, input_db - converged_db);
    check(input_db - converged_db > 20.0, "residual drops by more than 20 dB");

    // Jump the NCO phase as a re-sync does; the spurs move with it
    restart = 1'b1;
    @(posedge clk);
    #1;
    restart = 1'b0;
    start_measure();
    run_frame(64'h5A5A_1234, 1'b0);
    for (int frame = 0; frame < 19; frame++) begin
      run_frame(64'h0913_5791, 1'b0);
    end
    resync_db = measure_db();
    $display("lms: residual in 20 frames after the phase jump %.1f dB", resync_db);
    check(input_db - resync_db > 20.0, "residual stays converged after a phase jump");

    // Freeze updates
    update_freeze = 1'b1;
    for (int frame = 0; frame < 10; frame++) begin
      run_frame(64'h0913_5791, 1'b0);
    end
    update_freeze = 1'b0;

    repeat (40) @(posedge clk);
    check(expected_lane.size() == 0, "every output seen");
    $display("lms: latency from in_valid to out_valid, lanes 0 to 3: %0d %0d %0d %0d cycles", latency[latency.size()-4],
             latency[latency.size()-3], latency[latency.size()-2], latency[latency.size()-1]);
    $display("lms: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
