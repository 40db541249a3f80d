// NCO mixer unit test

module nco_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        restart = 1'b0;
  logic [31:0] nco_freq = '0;
  logic [31:0] nco_drift = '0;
  logic        nco_load = 1'b0;
  logic        in_valid = 1'b0;
  logic [79:0] in_i = '0;
  logic [79:0] in_q = '0;
  logic        out_valid;
  logic [1:0]  out_lane;
  logic [21:0] out_i;
  logic [21:0] out_q;
  logic [31:0] nco_phase;
  logic [31:0] nco_step;

  int passed = 0;
  int failed = 0;

  nco_mixer dut (.*);

  always #5 clk = !clk;

  // Reference table and accumulators
  longint table_value [0:256];
  longint phase;
  longint freq_acc;
  longint drift;
  int     expected_lane [$];
  longint expected_i [$];
  longint expected_q [$];
  int     first_latency = -1;
  int     cycle = 0;
  int     valid_cycle = -1;

  function automatic longint table_sin(int index);
    int quarter = index / 256 % 4;
    int offset = index % 256;
    case (quarter)
      0: return table_value[offset];
      1: return table_value[256 - offset];
      2: return -table_value[offset];
      default: return -table_value[256 - offset];
    endcase
  endfunction

  function automatic longint round_saturate(longint value);
    longint rounded = (value + (1 << 14)) >>> 15;
    if (rounded > 2097151) return 2097151;
    if (rounded < -2097152) return -2097152;
    return rounded;
  endfunction

  function automatic longint sext20(logic [19:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint sext22(logic [21:0] value);
    return longint'($signed(value));
  endfunction

  task automatic send_sample(bit full_scale);
    int index = int'((phase >> 22) & 1023);
    longint cosine = table_sin(index + 256);
    longint sine = table_sin(index);
    for (int lane = 0; lane < 4; lane++) begin
      logic [19:0] value_i = full_scale ? (lane[0] ? 20'h80000 : 20'h7FFFF) : 20'($urandom);
      logic [19:0] value_q = full_scale ? (lane[1] ? 20'h80000 : 20'h7FFFF) : 20'($urandom);
      in_i[20*lane +: 20] = value_i;
      in_q[20*lane +: 20] = value_q;
      expected_lane.push_back(lane);
      expected_i.push_back(round_saturate(sext20(value_i) * cosine + sext20(value_q) * sine));
      expected_q.push_back(round_saturate(sext20(value_q) * cosine - sext20(value_i) * sine));
    end
    in_valid = 1'b1;
    valid_cycle = valid_cycle < 0 ? cycle : valid_cycle;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    phase = (phase + (freq_acc >>> 16)) & 64'hFFFF_FFFF;
    freq_acc = (freq_acc + drift) & 64'hFFFF_FFFF_FFFF;

    // Move the words down one place per cycle, as HB2's result register does
    for (int shift = 0; shift < 7; shift++) begin
      {in_q, in_i} = {20'($urandom), in_q, in_i[79:20]};
      @(posedge clk);
      #1;
    end
  endtask

  // Check each output against the reference
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (expected_lane.size() == 0) begin
        failed++;
        $display("FAIL unexpected output at cycle %0d", cycle);
      end else begin
        int lane;
        longint value_i;
        longint value_q;
        lane = expected_lane.pop_front();
        value_i = expected_i.pop_front();
        value_q = expected_q.pop_front();
        if (first_latency < 0) begin
          first_latency = cycle - valid_cycle;
        end
        if (out_lane == 2'(lane) && sext22(out_i) == value_i && sext22(out_q) == value_q) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL lane %0d got %0d %0d %0d expected %0d %0d", lane, out_lane, sext22(out_i), sext22(out_q),
                   value_i, value_q);
        end
      end
    end
  end

  initial begin
    // Build the table independently
    for (int k = 0; k <= 256; k++) begin
      table_value[k] = longint'($floor(131071.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0) + 0.5));
      if (table_value[k] != longint'(ddc_pkg::NCO_TABLE[k])) begin
        failed++;
        $display("FAIL table entry %0d", k);
      end
    end
    $display("nco: table checked");

    // Start with frequency and drift
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    nco_freq = 32'h0123_4567;
    nco_drift = 32'hFFF0_1234;
    repeat (3) @(posedge clk);
    #1;
    restart = 1'b1;
    @(posedge clk);
    #1;
    restart = 1'b0;
    phase = 0;
    freq_acc = longint'(nco_freq) << 16;
    drift = longint'($signed(nco_drift));
    repeat (5) @(posedge clk);
    #1;
    for (int p = 0; p < 400; p++) begin
      send_sample(p % 50 == 7);
    end
    $display("nco: 400 samples with drift sent");

    // Commit a new frequency between samples
    nco_freq = 32'h7654_3210;
    nco_drift = 32'h0000_4000;
    nco_load = 1'b1;
    @(posedge clk);
    #1;
    nco_load = 1'b0;
    freq_acc = longint'(nco_freq) << 16;
    drift = longint'($signed(nco_drift));
    repeat (3) @(posedge clk);
    #1;
    for (int p = 0; p < 200; p++) begin
      send_sample(1'b0);
    end
    $display("nco: 200 samples after a frequency commit sent");

    // Restart after the outputs drain
    repeat (12) @(posedge clk);
    #1;
    restart = 1'b1;
    @(posedge clk);
    #1;
    restart = 1'b0;
    phase = 0;
    freq_acc = longint'(nco_freq) << 16;
    repeat (4) @(posedge clk);
    #1;
    for (int p = 0; p < 100; p++) begin
      send_sample(1'b0);
    end
    repeat (20) @(posedge clk);
    if (expected_lane.size() != 0) begin
      failed++;
      $display("FAIL %0d outputs missing", expected_lane.size());
    end
    $display("nco: latency from in_valid to the first out_valid %0d cycles", first_latency);
    $display("nco: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
