// Chubut-DDC testbench
`timescale 1ns/1ps

module chubut_ddc_tb;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BUILD = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] COMMIT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] STICKY = 12'h014;
  localparam logic [11:0] NCO_FREQ = 12'h020;
  localparam logic [11:0] NCO_DRIFT = 12'h024;
  localparam logic [11:0] SPUR_FREQ0 = 12'h030;
  localparam logic [11:0] SPUR_CTRL = 12'h03C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Frame and epoch sizes
  localparam int FRAME_CYCLES = 64;
  localparam int EPOCH_CYCLES = 1024;
  localparam int WORDS = 13;
  localparam int RAW_STAGES = 2;
  localparam int CAPTURE_FRAMES = 48;
  localparam int OFFSET_FRAMES = 456;
  localparam real IMAGE_RATIO = 1000.0;
  localparam int RESYNC_WINDOW = 128;

  // Placement of a framed sample in the sync window
  localparam int RANDOM = 0;
  localparam int EARLY = 1;
  localparam int LATE = 2;

  string test_name;
  int seed;
  int errors = 0;
  int checks = 0;
  real period_ns;
  longint core_ps;
  longint core_cycle = 0;

  // Ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sync = 1'b0;
  logic [3:0] lane_clk;
  logic [3:0] [13:0] lane_data;
  logic [3:0] lane_frame;
  logic s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [15:0] out_data;
  logic out_valid;
  logic out_frame;
  logic [7:0] scan_out;

  chubut_ddc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .sync          (sync),
    .lane0_clk     (lane_clk[0]),
    .lane1_clk     (lane_clk[1]),
    .lane2_clk     (lane_clk[2]),
    .lane3_clk     (lane_clk[3]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane0_frame   (lane_frame[0]),
    .lane1_frame   (lane_frame[1]),
    .lane2_frame   (lane_frame[2]),
    .lane3_frame   (lane_frame[3]),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  lane_sources u_lanes (
    .lane_clk   (lane_clk),
    .lane_data  (lane_data),
    .lane_frame (lane_frame)
  );

  axi_master u_axi (
    .axi_clk (axi_clk),
    .aresetn (s_axi_aresetn),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  frame_monitor u_monitor (
    .core_clk  (core_clk),
    .cycle     (core_cycle),
    .rst_n     (rst_n),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_frame (out_frame)
  );

  // Core and AXI clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.849;
    core_ps = longint'(period_ns * 1000.0 + 0.5);
    u_lanes.period_ps = 2 * core_ps;
    #(core_ps / 1000.0);
    forever begin
      core_cycle++;
      core_clk = 1'b1;
      axi_clk = core_cycle[0];
      #((core_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((core_ps - core_ps / 2) / 1000.0);
    end
  end

  // ---------------------------------------------------------------- reporting

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    $error("%s", message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (condition)
      $display("  check %s: ok", message);
    else
      fail(message);
  endtask

  // ---------------------------------------------------------------- timing

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    if (core_cycle > target)
      fail($sformatf("cycle %0d already passed", target));
    while (core_cycle < target)
      @(posedge core_clk);
  endtask

  function automatic longint cycle_ps(longint cycle);
    return cycle * core_ps;
  endfunction

  // ---------------------------------------------------------------- registers

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
    logic [1:0] response;
    u_axi.write(address, data, 4'hf, 0, 0, response);
    if (response !== expected)
      fail($sformatf("write 0x%03h = 0x%08h: response %b, expected %b", address, data, response, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, 0, data, response);
    if (response !== OKAY)
      fail($sformatf("read 0x%03h: response %b", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic commit(logic [1:0] expected = OKAY);
    write_register(COMMIT, 32'h1, expected);
  endtask

  // ---------------------------------------------------------------- resets

  // Place a lane edge at an offset from a core edge
  task automatic set_lane_phase(int lane, longint reference_ps, longint offset_ps);
    u_lanes.edge_ps[lane] = (reference_ps + offset_ps) % (2 * core_ps);
  endtask

  task automatic randomize_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      u_lanes.edge_ps[lane] = longint'($urandom_range(0, 2 * core_ps - 1));
      u_lanes.launch_delay_ps[lane] = $urandom_range(1000, 5500);
    end
  endtask

  task automatic power_up();
    $display("[%0d] power up", core_cycle);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      u_lanes.running[lane] = 1;
    wait_cycles(12);
    @(posedge axi_clk);
    #2.0;
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    u_monitor.sequence_restart = 1;
    wait_cycles(40);
    expect_register(ID, 32'hffff_ffff, 32'h4348_4444, "ID after reset");
    expect_register(STATUS, 32'h0000_0f03, 32'h0000_0f03, "core and lanes ready, reset configuration");
  endtask

  task automatic core_reset(int hold_cycles);
    $display("[%0d] core reset for %0d cycles", core_cycle, hold_cycles);
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    wait_cycles(hold_cycles);
    #1.0;
    rst_n = 1'b1;
    u_monitor.sequence_restart = 1;
  endtask

  // ---------------------------------------------------------------- alignment

  // Capture time of a lane's framed sample inside the window
  function automatic longint place_frame(int lane, longint sync_cycle, int placement);
    longint window_ps;
    longint early_ps;
    longint late_ps;
    window_ps = cycle_ps(sync_cycle);
    early_ps = u_lanes.next_edge(lane, window_ps);
    late_ps = early_ps + 2 * (2 * core_ps) <= window_ps + 4 * core_ps ? early_ps + 4 * core_ps : early_ps + 2 * core_ps;
    case (placement)
      EARLY: return early_ps;
      LATE: return late_ps;
      default: return $urandom_range(0, 1) ? early_ps : late_ps;
    endcase
  endfunction

  task automatic place_lanes(longint sync_cycle, int placement[4]);
    for (int lane = 0; lane < 4; lane++) begin
      u_lanes.origin_ps[lane] = place_frame(lane, sync_cycle, placement[lane]);
      $display("  lane %0d framed sample at sync + %0.3f ns", lane,
               (u_lanes.origin_ps[lane] - cycle_ps(sync_cycle)) / 1000.0);
    end
  endtask

  task automatic send_sync(longint sync_cycle);
    wait_until_cycle(sync_cycle - 1);
    #2.0;
    sync = 1'b1;
    wait_until_cycle(sync_cycle);
    #2.0;
    sync = 1'b0;
  endtask

  // Sync with an impulse at every lane's framed sample
  task automatic align(longint sync_cycle, int placement[4]);
    $display("[%0d] sync captured at cycle %0d", core_cycle, sync_cycle);
    place_lanes(sync_cycle, placement);
    u_lanes.impulse_index = u_lanes.use_file ? -1 : 0;
    u_monitor.clear();
    send_sync(sync_cycle);
  endtask

  task automatic align_uniform(longint sync_cycle, int placement);
    int placements[4];
    for (int lane = 0; lane < 4; lane++)
      placements[lane] = placement;
    align(sync_cycle, placements);
  endtask

  // ---------------------------------------------------------------- responses

  longint reference_offset[$];
  logic [WORDS*16-1:0] reference_words[$];
  longint response_offset[$];
  logic [WORDS*16-1:0] response_words[$];

  function automatic logic signed [23:0] sample_i(logic [WORDS*16-1:0] words, int lane);
    logic [15:0] first;
    logic [15:0] second;
    first = words[(WORDS-2-3*lane)*16 +: 16];
    second = words[(WORDS-3-3*lane)*16 +: 16];
    return {first, second[15:8]};
  endfunction

  function automatic logic signed [23:0] sample_q(logic [WORDS*16-1:0] words, int lane);
    logic [15:0] second;
    logic [15:0] third;
    second = words[(WORDS-3-3*lane)*16 +: 16];
    third = words[(WORDS-4-3*lane)*16 +: 16];
    return {second[7:0], third};
  endfunction

  function automatic logic [15:0] header(logic [WORDS*16-1:0] words);
    return words[(WORDS-1)*16 +: 16];
  endfunction

  // Wait for the frames that follow a realignment
  task automatic capture_response(longint sync_cycle, int frame_count);
    longint deadline;
    int first;
    response_offset.delete();
    response_words.delete();
    deadline = sync_cycle + 400 + (frame_count + 2) * FRAME_CYCLES;
    first = -1;
    while (core_cycle < deadline) begin
      @(posedge core_clk);
      if (first < 0)
        foreach (u_monitor.frame_cycle[index])
          if (first < 0 && u_monitor.frame_cycle[index] > sync_cycle && header(u_monitor.frame_words[index])[11])
            first = index;
      if (first >= 0 && u_monitor.frame_cycle.size() >= first + frame_count)
        break;
    end
    if (first < 0) begin
      fail($sformatf("no realigned frame within %0d cycles of the sync", deadline - sync_cycle));
      return;
    end
    for (int index = first; index < u_monitor.frame_cycle.size() && index < first + frame_count; index++) begin
      response_offset.push_back(u_monitor.frame_cycle[index] - sync_cycle);
      response_words.push_back(u_monitor.frame_words[index]);
    end
    if (response_offset.size() < frame_count)
      fail($sformatf("%0d of %0d frames after the sync", response_offset.size(), frame_count));
  endtask

  function automatic int peak_frame(int lane);
    real best;
    real power;
    int best_index;
    best = -1.0;
    best_index = -1;
    foreach (response_words[index]) begin
      power = real'(sample_i(response_words[index], lane)) ** 2 + real'(sample_q(response_words[index], lane)) ** 2;
      if (power > best) begin
        best = power;
        best_index = index;
      end
    end
    return best_index;
  endfunction

  function automatic int settling_frames();
    int count;
    count = 0;
    foreach (response_words[index])
      if (header(response_words[index])[10])
        count = index + 1;
    return count;
  endfunction

  task automatic keep_reference();
    reference_offset = response_offset;
    reference_words = response_words;
    $display("  reference: %0d frames, first at sync + %0d cycles, %0d settling, lane 0 peak in frame %0d",
             reference_offset.size(), reference_offset.size() > 0 ? reference_offset[0] : -1,
             settling_frames(), peak_frame(0));
  endtask

  // Compare a response with the reference frame by frame
  task automatic compare_reference(string what);
    int mismatches;
    mismatches = 0;
    if (response_offset.size() != reference_offset.size()) begin
      fail($sformatf("%s: %0d frames, reference has %0d", what, response_offset.size(), reference_offset.size()));
      return;
    end
    foreach (response_offset[index]) begin
      if (response_offset[index] != reference_offset[index]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s: frame %0d at sync + %0d cycles, expected + %0d", what, index,
                       response_offset[index], reference_offset[index]));
      end
      if ((response_words[index] & ~({16'h00ff, {(WORDS-1)*16{1'b0}}})) !==
          (reference_words[index] & ~({16'h00ff, {(WORDS-1)*16{1'b0}}}))) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s: frame %0d differs\n  seen     %h\n  expected %h", what, index,
                       response_words[index], reference_words[index]));
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d frames identical to the reference in data, flags and timing",
                                     what, response_offset.size()));
  endtask

  // Check that every lane carries the same samples
  task automatic compare_lanes(string what);
    int mismatches;
    mismatches = 0;
    foreach (response_words[index])
      for (int lane = 1; lane < 4; lane++)
        if ({sample_i(response_words[index], lane), sample_q(response_words[index], lane)} !==
            {sample_i(response_words[index], 0), sample_q(response_words[index], 0)})
          mismatches++;
    check(mismatches == 0, $sformatf("%s: lanes 1 to 3 equal lane 0 in %0d frames (%0d differ)", what,
                                     response_words.size(), mismatches));
  endtask

  // ---------------------------------------------------------------- spectra

  // Power of one lane at a frequency in cycles per output sample
  function automatic real tone_power(int lane, int first, int count, real cycles);
    real sum_i;
    real sum_q;
    real angle;
    real value_i;
    real value_q;
    sum_i = 0.0;
    sum_q = 0.0;
    for (int index = first; index < first + count; index++) begin
      angle = -2.0 * 3.14159265358979 * cycles * (index - first);
      value_i = real'(sample_i(u_monitor.frame_words[index], lane));
      value_q = real'(sample_q(u_monitor.frame_words[index], lane));
      sum_i += value_i * $cos(angle) - value_q * $sin(angle);
      sum_q += value_i * $sin(angle) + value_q * $cos(angle);
    end
    return (sum_i * sum_i + sum_q * sum_q) / (real'(count) * real'(count));
  endfunction

  function automatic real max_real(real first, real second);
    return first > second ? first : second;
  endfunction

  function automatic real decibels(real ratio);
    return 10.0 * $log10(ratio > 1.0e-30 ? ratio : 1.0e-30);
  endfunction

  // Input tone that lands on an output bin after the demodulator
  task automatic add_tone(real amplitude, real bin, real phase);
    int index;
    index = u_lanes.tone_count++;
    u_lanes.tone_amplitude[index] = amplitude;
    u_lanes.tone_cycles[index] = 0.25 - bin / (32.0 * 64.0);
    u_lanes.tone_phase[index] = phase;
  endtask

  // ---------------------------------------------------------------- model vectors

  bit case_loaded;
  int case_frames;
  logic [195:0] case_expected[512];
  logic [31:0] case_config[16];
  logic [55:0] case_stimulus[16384];

  // Config fields of a case
  localparam int CASE_NCO_FREQ = 0;
  localparam int CASE_NCO_DRIFT = 1;
  localparam int CASE_CTRL = 2;
  localparam int CASE_SPUR_FREQ0 = 3;
  localparam int CASE_SPUR_CTRL = 6;
  localparam int CASE_SAMPLES = 7;
  localparam int CASE_FRAMES = 8;
  localparam int CASE_SETTLE_FRAMES = 9;
  localparam int CASE_IMPULSE_SAMPLE = 10;
  localparam int CASE_IMPULSE_PEAK_FRAME = 11;
  localparam int CASE_WINDOW_START = 12;
  localparam int CASE_WINDOW_FRAMES = 13;
  localparam int CASE_SPUR_LIMIT = 14;
  localparam int CASE_SPUR_BEFORE = 15;

  // Read a case written by the model
  task automatic load_case(string name);
    int file;
    string path;
    path = {"tests/cases/case_", name, "/config.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s not found", name));
      case_loaded = 0;
      return;
    end
    $fclose(file);
    $readmemh({"tests/cases/case_", name, "/config.hex"}, case_config);
    $readmemh({"tests/cases/case_", name, "/stimulus.hex"}, case_stimulus);
    $readmemh({"tests/cases/case_", name, "/expected.hex"}, case_expected);
    case_frames = case_config[CASE_FRAMES];
    for (int index = 0; index < case_config[CASE_SAMPLES] && index < u_lanes.MAX_SAMPLES; index++)
      for (int lane = 0; lane < 4; lane++)
        u_lanes.file_samples[lane][index] = case_stimulus[index][14*lane +: 14];
    u_lanes.file_length = case_config[CASE_SAMPLES];
    u_lanes.use_file = 1;
    u_lanes.impulse_index = -1;
    u_lanes.tone_count = 0;
    case_loaded = 1;
    $display("  case %s: %0d samples, %0d expected frames, %0d settling", name, case_config[CASE_SAMPLES],
             case_frames, case_config[CASE_SETTLE_FRAMES]);
  endtask

  // Load the staged registers from a case and commit them
  task automatic configure_case(logic [31:0] ctrl);
    write_register(NCO_FREQ, case_config[CASE_NCO_FREQ]);
    write_register(NCO_DRIFT, case_config[CASE_NCO_DRIFT]);
    for (int spur = 0; spur < 3; spur++)
      write_register(SPUR_FREQ0 + 4 * spur, case_config[CASE_SPUR_FREQ0 + spur]);
    write_register(SPUR_CTRL, case_config[CASE_SPUR_CTRL]);
    write_register(CTRL, ctrl);
    commit();
  endtask

  // Compare the response with the model frames
  task automatic compare_case(string what, int frame_count);
    int mismatches;
    logic [195:0] seen;
    mismatches = 0;
    if (response_words.size() < frame_count) begin
      fail($sformatf("%s: %0d frames for %0d expected", what, response_words.size(), frame_count));
      frame_count = response_words.size();
    end
    for (int index = 0; index < frame_count; index++) begin
      seen = {2'b00, header(response_words[index])[11:10], response_words[index][(WORDS-1)*16-1:0]};
      if (seen !== case_expected[index]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s: frame %0d differs from the model\n  seen     %h\n  expected %h", what, index,
                         seen, case_expected[index]));
      end
    end
    check(frame_count > 0 && mismatches == 0,
          $sformatf("%s: %0d frames bit-exact against the model (%0d differ)", what, frame_count, mismatches));
  endtask

  // Amplitude of a lane at a phase step per frame, 2^32 a turn
  function automatic real line_amplitude(int lane, int first, int count, logic [31:0] step, bit hann = 0);
    real sum_i;
    real sum_q;
    real angle;
    real weight;
    real weights;
    real value_i;
    real value_q;
    sum_i = 0.0;
    sum_q = 0.0;
    weights = 0.0;
    for (int index = 0; index < count; index++) begin
      angle = -2.0 * 3.14159265358979 * real'(32'(step * index)) / 4294967296.0;
      weight = hann ? 0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * (real'(index) + 0.5) / real'(count)) : 1.0;
      value_i = weight * real'(sample_i(response_words[first + index], lane));
      value_q = weight * real'(sample_q(response_words[first + index], lane));
      sum_i += value_i * $cos(angle) - value_q * $sin(angle);
      sum_q += value_i * $sin(angle) + value_q * $cos(angle);
      weights += weight;
    end
    return $sqrt(sum_i * sum_i + sum_q * sum_q) / weights;
  endfunction

  // ---------------------------------------------------------------- workload

  task automatic run_workload();
    longint sync_cycle;
    longint impulse_ps;
    int peak;
    real interval;
    power_up();

    // Tones on all lanes against the model
    load_case("tone");
    configure_case(case_config[CASE_CTRL]);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, case_frames);
    compare_case("tone", case_frames);
    check(settling_frames() == case_config[CASE_SETTLE_FRAMES],
          $sformatf("%0d frames flagged settling, specification %0d", settling_frames(), case_config[CASE_SETTLE_FRAMES]));
    for (int index = 1; index < response_offset.size(); index++)
      if (response_offset[index] - response_offset[index - 1] != FRAME_CYCLES)
        fail($sformatf("frame interval %0d cycles", response_offset[index] - response_offset[index - 1]));
    if (response_offset.size() > 1) begin
      interval = real'(response_offset[response_offset.size() - 1] - response_offset[0]) / real'(response_offset.size() - 1);
      $display("FIGURE output_interval_cycles %0.2f", interval);
      check(interval <= 64.0, $sformatf("mean output interval %0.2f core cycles per lane sample", interval));
    end

    // Impulse on all lanes against the model
    load_case("impulse");
    sync_cycle = core_cycle + 2 * FRAME_CYCLES + 7;
    align_uniform(sync_cycle, RANDOM);
    impulse_ps = u_lanes.origin_ps[0] + case_config[CASE_IMPULSE_SAMPLE] * u_lanes.period_ps;
    capture_response(sync_cycle, case_config[CASE_IMPULSE_PEAK_FRAME] + 4);
    compare_case("impulse", case_config[CASE_IMPULSE_PEAK_FRAME] + 4);
    peak = peak_frame(0);
    check(peak == case_config[CASE_IMPULSE_PEAK_FRAME],
          $sformatf("impulse peak in frame %0d, model %0d", peak, case_config[CASE_IMPULSE_PEAK_FRAME]));
    if (peak >= 0) begin
      $display("FIGURE latency_ns %0.1f", (cycle_ps(sync_cycle + response_offset[peak]) - impulse_ps) / 1000.0);
      check(cycle_ps(sync_cycle + response_offset[peak]) - impulse_ps <= 12_000_000, "latency at most 12 us");
    end
  endtask

  // ---------------------------------------------------------------- resets

  task automatic run_resets();
    longint sync_cycle;
    longint peak_offset;
    longint smallest;
    longint largest;
    int peak;
    int frames;
    longint offset_ps[4];
    power_up();
    frames = CAPTURE_FRAMES;
    smallest = 0;
    largest = 0;
    for (int run = 0; run < 16; run++) begin
      $display("[%0d] reset %0d of 16", core_cycle, run + 1);

      // Choose lane phases, skew and launch delays
      rst_n = 1'b0;
      sync_cycle = core_cycle + 80 + (run % 2);
      for (int lane = 0; lane < 4; lane++) begin
        case (run)
          0: offset_ps[lane] = 0;
          1: offset_ps[lane] = 4 * core_ps;
          2: offset_ps[lane] = lane == 0 ? 0 : 4 * core_ps;
          3: offset_ps[lane] = lane == 3 ? 0 : 4 * core_ps - 1;
          default: offset_ps[lane] = $urandom_range(0, 4 * core_ps);
        endcase
        set_lane_phase(lane, cycle_ps(sync_cycle), offset_ps[lane]);
        u_lanes.launch_delay_ps[lane] = run == 0 ? 1000 : run == 1 ? 5500 : $urandom_range(1000, 5500);
        u_lanes.origin_ps[lane] = cycle_ps(sync_cycle) + offset_ps[lane];
      end
      wait_cycles(8);
      #1.0;
      rst_n = 1'b1;
      u_monitor.sequence_restart = 1;

      // Sync with the framed samples at the chosen places
      $display("  lane offsets after the sync edge: %0d %0d %0d %0d ps", offset_ps[0], offset_ps[1],
               offset_ps[2], offset_ps[3]);
      u_lanes.impulse_index = 0;
      u_monitor.clear();
      send_sync(sync_cycle);
      capture_response(sync_cycle, frames);
      if (run == 0) begin
        peak = peak_frame(0);
        frames = peak + 3;
        while (response_offset.size() > frames) begin
          void'(response_offset.pop_back());
          void'(response_words.pop_back());
        end
        keep_reference();
        compare_lanes("first reset");
        peak_offset = reference_offset[peak];
        smallest = peak_offset;
        largest = peak_offset;
      end else begin
        compare_reference($sformatf("reset %0d", run + 1));
        if (response_offset.size() > peak) begin
          peak_offset = response_offset[peak_frame(0)];
          smallest = peak_offset < smallest ? peak_offset : smallest;
          largest = peak_offset > largest ? peak_offset : largest;
        end
      end
      $display("  latency from the sync edge to the impulse peak: %0d cycles", peak_offset);
    end
    $display("FIGURE latency_spread_cycles %0d", largest - smallest);
    check(largest == smallest, $sformatf("latency spread over 16 resets %0d cycles", largest - smallest));
  endtask

  // ---------------------------------------------------------------- raw capture

  task automatic run_raw();
    longint sync_cycle;
    longint commit_cycle;
    longint release_cycle[2];
    real latency;
    real worst;
    int found;
    power_up();
    worst = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      u_monitor.mode = u_monitor.ANY;
      write_register(CTRL, 32'h0000_0003 | (lane << 2));
      commit();
      wait_cycles(3 * FRAME_CYCLES);
      u_monitor.mode = u_monitor.RAW;
      for (int placement = EARLY; placement <= LATE; placement++) begin

        // Sync and find the framed sample on the raw port
        sync_cycle = core_cycle + 40 + placement;
        align_uniform(sync_cycle, placement);
        wait_cycles(120);
        found = -1;
        foreach (u_monitor.raw_word[index])
          if (found < 0 && u_monitor.raw_cycle[index] > sync_cycle && u_monitor.raw_word[index][15])
            found = index;
        if (found < 0) begin
          fail($sformatf("lane %0d: no framed sample on the raw port", lane));
          continue;
        end
        check(u_monitor.raw_word[found] === {2'b10, 14'(u_lanes.impulse_amplitude)},
              $sformatf("lane %0d framed raw word 0x%04h", lane, u_monitor.raw_word[found]));
        check(found + 3 < u_monitor.raw_word.size() && u_monitor.raw_word[found + 1] === 16'h0000 &&
              u_monitor.raw_cycle[found + 1] == u_monitor.raw_cycle[found] + 2 &&
              u_monitor.raw_cycle[found + 2] == u_monitor.raw_cycle[found] + 4,
              $sformatf("lane %0d raw samples every 2 cycles after the framed one", lane));
        release_cycle[placement - EARLY] = u_monitor.raw_cycle[found] - sync_cycle;
        latency = real'(cycle_ps(u_monitor.raw_cycle[found] - 1 - RAW_STAGES) - u_lanes.origin_ps[lane]) /
                  real'(core_ps);
        $display("  lane %0d %s: raw word at sync + %0d cycles, pins to deskew %0.2f cycles", lane,
                 placement == EARLY ? "early" : "late", release_cycle[placement - EARLY], latency);
        worst = latency > worst ? latency : worst;
      end
      check(release_cycle[0] == release_cycle[1],
            $sformatf("lane %0d release at the same cycle for early and late framed samples", lane));
    end
    $display("FIGURE deskew_latency_cycles %0.2f", worst);
    check(worst <= 14.0, $sformatf("pins to deskewed sample at most 14 cycles (%0.2f)", worst));

    // Return to frames
    // Frames sent while the port changes mode still count in the sequence, so the monitor keeps
    // decoding them and checks the sequence from 0.
    $display("[%0d] back to frames", core_cycle);
    u_monitor.mode = u_monitor.ANY;
    u_monitor.clear();
    write_register(CTRL, 32'h0000_0001);
    commit();
    commit_cycle = core_cycle;
    wait_cycles(3 * FRAME_CYCLES);
    check(u_monitor.frame_cycle.size() >= 2 && header(u_monitor.frame_words[0])[7:0] == 8'd0,
          $sformatf("first frame after raw capture carries sequence 0 (%0d frames)", u_monitor.frame_cycle.size()));
    check(u_monitor.raw_cycle.size() == 0 || u_monitor.raw_cycle[u_monitor.raw_cycle.size() - 1] <= commit_cycle + FRAME_CYCLES,
          "raw capture stops after the commit");
    u_monitor.clear();
    u_monitor.mode = u_monitor.FRAMES;
    wait_cycles(4 * FRAME_CYCLES);
    check(u_monitor.frame_cycle.size() >= 3, "frames again after raw capture");
  endtask

  // ---------------------------------------------------------------- resets alone

  task automatic run_resets_alone();
    longint sync_cycle;
    logic [31:0] data;
    logic [1:0] response;
    int frames_before;
    power_up();
    add_tone(2000.0, 3.0, 0.0);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    u_lanes.tone_count = 1;
    capture_response(sync_cycle, 8);

    // AXI reset alone keeps the core and its shadows
    $display("[%0d] AXI reset alone", core_cycle);
    write_register(NCO_FREQ, 32'h0000_0000);
    write_register(CTRL, 32'h0000_0021);
    commit();
    wait_cycles(8);
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00d0, "lane 1 soft reset clears its aligned bit");
    write_register(NCO_DRIFT, 32'h1234_5678);
    frames_before = u_monitor.frame_cycle.size();
    @(posedge axi_clk);
    #2.0;
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge axi_clk);
    repeat (5) begin
      @(posedge axi_clk);
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid output during s_axi_aresetn");
    end
    #2.0;
    s_axi_aresetn = 1'b1;
    u_axi.read(CTRL, 0, data, response);
    check(response === OKAY && data === 32'h0000_0001,
          $sformatf("read in the first cycle after the AXI reset: CTRL 0x%08h %b, staged reset value", data, response));
    expect_register(NCO_DRIFT, 32'hffff_ffff, 32'h0, "NCO_DRIFT staged value cleared by the AXI reset");
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00d0, "shadow soft reset of lane 1 kept over the AXI reset");
    check(u_monitor.frame_cycle.size() > frames_before, "frames continue during the AXI reset");
    for (int index = frames_before + 1; index < u_monitor.frame_cycle.size(); index++)
      if (u_monitor.frame_cycle[index] - u_monitor.frame_cycle[index - 1] != FRAME_CYCLES)
        fail("frame gap during the AXI reset");

    // End the soft reset of lane 1
    // The lane stays not aligned until the next release, so a sync must realign it before each
    // lane is reset alone.
    write_register(CTRL, 32'h0000_0001);
    commit();
    wait_cycles(16);
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00d0, "lane 1 not aligned after its soft reset ends");
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, 6);
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00f0, "every lane aligned after the sync");

    // Each lane soft reset alone
    for (int lane = 0; lane < 4; lane++) begin
      $display("[%0d] soft reset of lane %0d", core_cycle, lane);
      write_register(CTRL, 32'h0000_0001 | (32'h10 << lane));
      commit();
      wait_cycles(16);
      expect_register(STATUS, 32'h0000_00f0, 32'h0000_00f0 & ~(32'h10 << lane), "only the soft reset lane loses its aligned bit");
      write_register(CTRL, 32'h0000_0001);
      u_axi.write(COMMIT, 32'h1, 4'hf, 0, 0, response);
      u_axi.read(STATUS, 0, data, response);
      check(response === OKAY && data[0] === 1'b1, $sformatf("read in the first cycle after the soft reset: STATUS 0x%08h", data));
      sync_cycle = core_cycle + 40;
      align_uniform(sync_cycle, RANDOM);
      capture_response(sync_cycle, 6);
      expect_register(STATUS, 32'h0000_00f0, 32'h0000_00f0, "every lane aligned again after the next sync");
    end

    // Core reset alone in mid-traffic
    $display("[%0d] core reset alone", core_cycle);
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    wait_cycles(8);
    write_register(CTRL, 32'h0000_0101);
    write_register(SPUR_CTRL, 32'h0000_0001);
    commit(SLVERR);
    expect_register(CTRL, 32'hffff_ffff, 32'h0000_0101, "staged CTRL written during the core reset");
    expect_register(SPUR_CTRL, 32'hffff_ffff, 32'h0000_0001, "staged SPUR_CTRL written during the core reset");
    expect_register(STATUS, 32'h0000_0001, 32'h0000_0000, "core_ready low during the core reset");
    expect_register(STICKY, 32'hffff_ffff, 32'h0, "STICKY reads 0 during the core reset");
    wait_cycles(8);
    #1.0;
    rst_n = 1'b1;
    u_monitor.sequence_restart = 1;
    u_axi.read(STATUS, 0, data, response);
    check(response === OKAY, $sformatf("read in the first cycle after the core reset: STATUS 0x%08h", data));
    wait_cycles(40);
    expect_register(STATUS, 32'h0000_0f07, 32'h0000_0f03, "core out of reset on reset configuration, not running");
    commit();
    expect_register(STATUS, 32'h0000_0002, 32'h0000_0000, "commit clears reset_config");
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, 4);
    check(response_words.size() > 0 && header(response_words[0])[9] === 1'b1, "LMS active after the committed CTRL and SPUR_CTRL");
  endtask

  // ---------------------------------------------------------------- AXI

  task automatic run_axi();
    logic [11:0] address[7];
    logic [31:0] value[7];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint sync_cycle;
    longint event_cycle;
    power_up();

    // Check read-only and reset values
    expect_register(BUILD, 32'hffff_00ff, 32'h0100_0004, "BUILD version and lane count");
    read_register(BUILD, data);
    check(data[15:8] >= 16 && data[15:8] <= 32 && data[8] == 1'b0, $sformatf("BUILD final taps %0d", data[15:8]));
    expect_register(CTRL, 32'hffff_ffff, 32'h0000_0001, "CTRL reset value");
    address = '{CTRL, NCO_FREQ, NCO_DRIFT, SPUR_FREQ0, SPUR_FREQ0 + 4, SPUR_FREQ0 + 8, SPUR_CTRL};
    value = '{32'h0000_f3f1, 32'h8765_4321, 32'hfedc_ba98, 32'h1357_9bdf, 32'h2468_ace0, 32'h0f0f_f0f0, 32'h0000_0007};
    foreach (address[index])
      if (index > 0)
        expect_register(address[index], 32'hffff_ffff, 32'h0, "staged register reset value");
    expect_register(COMMIT, 32'hffff_ffff, 32'h0, "COMMIT reads 0");
    expect_register(STICKY, 32'hffff_ffff, 32'h0, "STICKY clear after reset");
    expect_register(12'h040, 32'hffff_ffff, 32'h0, "unmapped address reads 0");

    // Write every register in each order with response back-pressure
    foreach (address[index]) begin
      for (int order = 0; order < 3; order++) begin
        u_axi.write(address[index], value[index] ^ order, 4'hf, order, order * 2, response);
        check(response === OKAY, $sformatf("write 0x%03h order %0d, B delay %0d: %b", address[index], order, order * 2, response));
        u_axi.read(address[index], order * 3, data, response);
        check(response === OKAY && data === (value[index] ^ order),
              $sformatf("read 0x%03h with R delay %0d: 0x%08h", address[index], order * 3, data));
      end
    end

    // Check byte strobes
    write_register(NCO_FREQ, 32'h0000_0000);
    u_axi.write(NCO_FREQ, 32'hAABB_CCDD, 4'b0101, 0, 0, response);
    expect_register(NCO_FREQ, 32'hffff_ffff, 32'h00BB_00DD, "strobes 0101 write bytes 0 and 2 only");
    u_axi.write(NCO_FREQ, 32'h1122_3344, 4'b1000, 0, 0, response);
    expect_register(NCO_FREQ, 32'hffff_ffff, 32'h11BB_00DD, "strobe 1000 writes byte 3 only");

    // Check read-only and unmapped writes
    write_register(ID, 32'h0);
    expect_register(ID, 32'hffff_ffff, 32'h4348_4444, "write to ID ignored");
    write_register(12'h7fc, 32'hffff_ffff);
    expect_register(12'h7fc, 32'hffff_ffff, 32'h0, "unmapped write ignored");

    // Read and write together
    for (int skew = 0; skew < 3; skew++) begin
      write_register(NCO_DRIFT, 32'h1111_0000 + skew);
      fork
        u_axi.write(NCO_DRIFT, 32'h2222_0000 + skew, 4'hf, skew, 0, response);
        u_axi.read(NCO_DRIFT, 0, read_data, read_response);
      join
      if (u_axi.read_accept_cycle <= u_axi.write_accept_cycle)
        check(read_data === 32'h1111_0000 + skew,
              $sformatf("read beside a write (order %0d) returns the old value 0x%08h", skew, read_data));
      else
        check(read_data === 32'h2222_0000 + skew,
              $sformatf("read after a write (order %0d) returns the new value 0x%08h", skew, read_data));
      expect_register(NCO_DRIFT, 32'hffff_ffff, 32'h2222_0000 + skew, "write beside a read lands");
    end

    // Write during the core reset
    $display("[%0d] writes during the core reset", core_cycle);
    rst_n = 1'b0;
    wait_cycles(6);
    write_register(SPUR_CTRL, 32'h0000_0005);
    commit(SLVERR);
    expect_register(SPUR_CTRL, 32'hffff_ffff, 32'h0000_0005, "staged write during the core reset");
    wait_cycles(2);
    #1.0;
    rst_n = 1'b1;
    u_monitor.sequence_restart = 1;
    wait_cycles(40);
    expect_register(STATUS, 32'h0000_0003, 32'h0000_0003, "reset configuration after the core reset");
    write_register(CTRL, 32'h0000_0001);
    write_register(SPUR_CTRL, 32'h0000_0000);
    commit();
    expect_register(STATUS, 32'h0000_0003, 32'h0000_0001, "commit loads the shadows");

    // Raise ignored syncs on both core edge parities
    for (int parity = 0; parity < 2; parity++) begin
      $display("[%0d] ignored sync on core edge parity %0d", core_cycle, parity);
      sync_cycle = core_cycle + 40 + parity - (core_cycle % 2);
      align_uniform(sync_cycle, RANDOM);
      send_sync(sync_cycle + 2);
      wait_cycles(200);
      expect_register(STICKY, 32'h0001_0000, 32'h0001_0000, "second sync during alignment sets sync_ignored");
      write_register(STICKY, 32'h0001_0000);
      expect_register(STICKY, 32'h0001_0000, 32'h0, "write one clears sync_ignored");
    end

    // Sweep an event around a clear
    for (int delay = 0; delay < 8; delay++) begin
      sync_cycle = core_cycle + 40;
      align_uniform(sync_cycle, RANDOM);
      wait_cycles(200);
      write_register(STICKY, 32'h0001_0000);
      sync_cycle = core_cycle + 40;
      fork
        begin
          align_uniform(sync_cycle, RANDOM);
          send_sync(sync_cycle + 2 + delay);
        end
        begin
          wait_until_cycle(sync_cycle + delay - 6);
          u_axi.write(STICKY, 32'h0001_0000, 4'hf, 0, 0, response);
        end
      join
      event_cycle = sync_cycle + 2 + delay;
      read_register(STICKY, data);
      if (event_cycle >= 2 * u_axi.write_accept_cycle + 1 + 6)
        check(data[16] === 1'b1, $sformatf("ignored sync at cycle %0d after the clear at %0d is kept", event_cycle,
                                           2 * u_axi.write_accept_cycle + 1));
      else
        $display("  ignored sync at cycle %0d, clear at %0d: sync_ignored %b", event_cycle,
                 2 * u_axi.write_accept_cycle + 1, data[16]);
      write_register(STICKY, 32'h0001_ffff);
    end

    // Raise align errors on every lane
    // The sources drop the frame bit, so no lane has a framed sample at the release.
    $display("[%0d] sync with no framed sample on any lane", core_cycle);
    u_lanes.epoch_frames = 0;
    for (int lane = 0; lane < 4; lane++)
      u_lanes.origin_ps[lane] = cycle_ps(core_cycle) - 4096 * u_lanes.period_ps;
    sync_cycle = core_cycle + 40;
    send_sync(sync_cycle);
    send_sync(sync_cycle + 3);
    wait_cycles(40);
    expect_register(STICKY, 32'h0001_ffff, 32'h0001_f000, "align_error on every lane and sync_ignored");
    expect_register(STATUS, 32'h0000_00f0, 32'h0, "no lane aligned");

    // Stop every lane clock
    $display("[%0d] every lane clock stopped for 40 cycles", core_cycle);
    for (int lane = 0; lane < 4; lane++)
      u_lanes.halted[lane] = 1;
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++)
      u_lanes.halted[lane] = 0;
    wait_cycles(20);
    expect_register(STICKY, 32'h0001_ffff, 32'h0001_ff00, "stopped on every lane as well");

    // Clear byte 1 alone, then the rest
    u_axi.write(STICKY, 32'hffff_ffff, 4'b0010, 0, 0, response);
    expect_register(STICKY, 32'h0001_ffff, 32'h0001_0000, "strobe 0010 clears stopped and align_error only");
    write_register(STICKY, 32'h0001_ffff);
    expect_register(STICKY, 32'hffff_ffff, 32'h0, "write of all ones clears every sticky bit");
    u_lanes.epoch_frames = 1;
  endtask

  // ---------------------------------------------------------------- LMS

  // Worst spur amplitude over the lanes in a window of frames
  function automatic real spur_amplitude(int first, int count);
    real worst;
    real amplitude;
    logic [31:0] step;
    worst = 0.0;
    for (int spur = 0; spur < 3; spur++) begin
      step = case_config[CASE_SPUR_FREQ0 + spur] - 8 * case_config[CASE_NCO_FREQ];
      for (int lane = 0; lane < 4; lane++) begin
        amplitude = line_amplitude(lane, first, count, step);
        worst = amplitude > worst ? amplitude : worst;
      end
    end
    return worst;
  endfunction

  task automatic run_lms();
    longint sync_cycle;
    int window_start;
    int window_frames;
    int settle_frames;
    int converge_frames;
    int resync_epochs;
    real residual;
    power_up();
    load_case("spurs");
    window_start = case_config[CASE_WINDOW_START];
    window_frames = case_config[CASE_WINDOW_FRAMES];

    // Cancel from the first frame
    configure_case(case_config[CASE_CTRL]);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, window_start + window_frames);
    compare_case("spurs while settling, weights at zero", case_config[CASE_SETTLE_FRAMES]);
    check(response_words.size() > 0 && header(response_words[response_words.size() - 1])[9] === 1'b1,
          "header shows the LMS active");
    if (response_words.size() >= window_start + window_frames) begin
      residual = spur_amplitude(window_start, window_frames);
      $display("  spur amplitude %0.1f LSB, %0d without cancellation, limit %0d", residual,
               case_config[CASE_SPUR_BEFORE], case_config[CASE_SPUR_LIMIT]);
      check(residual <= real'(case_config[CASE_SPUR_LIMIT]),
            $sformatf("residual spurs %0.1f LSB within the limit of %0d", residual, case_config[CASE_SPUR_LIMIT]));
    end

    // Realign during cancellation on the same grid
    // The weights are held through the settling frames while the wanted tone moves on, and they
    // converge again with a time constant of 2^mu frames, so the window starts 8 time constants
    // after settling. A Hann window keeps the wanted tone out of the spur lines in 128 frames.
    settle_frames = case_config[CASE_SETTLE_FRAMES];
    converge_frames = 8 << case_config[CASE_CTRL][15:12];
    resync_epochs = (case_config[CASE_SAMPLES] / 32 - settle_frames - converge_frames - RESYNC_WINDOW) /
                    (EPOCH_CYCLES / FRAME_CYCLES);
    if (resync_epochs < 1) begin
      fail($sformatf("spurs case too short for a window after a re-sync (%0d samples)", case_config[CASE_SAMPLES]));
      return;
    end
    core_reset(8);
    wait_cycles(40);
    configure_case(case_config[CASE_CTRL]);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, EARLY);
    wait_until_cycle(sync_cycle + resync_epochs * EPOCH_CYCLES - 200);
    write_register(CTRL, case_config[CASE_CTRL] | 32'h10);
    commit();
    write_register(CTRL, case_config[CASE_CTRL]);
    commit();
    $display("[%0d] re-sync during cancellation, %0d epochs after the first sync", core_cycle, resync_epochs);
    u_monitor.clear();
    send_sync(sync_cycle + resync_epochs * EPOCH_CYCLES);
    capture_response(sync_cycle + resync_epochs * EPOCH_CYCLES, settle_frames + converge_frames + RESYNC_WINDOW);
    check(settling_frames() == settle_frames,
          $sformatf("%0d frames flagged settling after the re-sync, all before the window", settling_frames()));
    if (response_words.size() >= settle_frames + converge_frames + RESYNC_WINDOW) begin
      residual = 0.0;
      for (int spur = 0; spur < 3; spur++)
        for (int lane = 0; lane < 4; lane++)
          residual = max_real(residual, line_amplitude(lane, settle_frames + converge_frames, RESYNC_WINDOW,
                                                       case_config[CASE_SPUR_FREQ0 + spur] - 8 * case_config[CASE_NCO_FREQ], 1));
      $display("  spur amplitude after the re-sync %0.1f LSB in frames %0d to %0d", residual, settle_frames + converge_frames,
               settle_frames + converge_frames + RESYNC_WINDOW - 1);
      check(residual <= real'(case_config[CASE_SPUR_BEFORE]) / 10.0,
            $sformatf("residual %0.1f LSB after the re-sync stays 20 dB below %0d", residual, case_config[CASE_SPUR_BEFORE]));
    end
  endtask

  // ---------------------------------------------------------------- offset tone

  task automatic run_offset();
    longint sync_cycle;
    int placements[4] = '{RANDOM, RANDOM, RANDOM, RANDOM};
    int first;
    real upper;
    real lower;
    logic [31:0] step;
    power_up();

    // Tone 20 kHz above the Larmor alias
    load_case("offset");
    configure_case(case_config[CASE_CTRL]);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, case_frames);
    compare_case("offset tone", case_frames);

    // Repeat the tone for a longer record
    // The case holds less than one turn of the tone after settling, where +20 and -20 kHz cannot
    // be told apart. OFFSET_FRAMES holds four turns, and a Hann window keeps the tone out of its image.
    $display("[%0d] tone 20 kHz above 7 fs/4 for %0d frames", core_cycle, OFFSET_FRAMES);
    u_lanes.use_file = 0;
    u_lanes.tone_count = 1;
    u_lanes.tone_amplitude[0] = 4000.0;
    u_lanes.tone_cycles[0] = 1.75 + 20.0e3 / 73.0e6;
    u_lanes.tone_phase[0] = 0.1;
    sync_cycle = core_cycle + 2 * FRAME_CYCLES + 5;
    $display("[%0d] sync captured at cycle %0d", core_cycle, sync_cycle);
    place_lanes(sync_cycle, placements);
    u_lanes.impulse_index = -1;
    u_monitor.clear();
    send_sync(sync_cycle);
    first = case_config[CASE_SETTLE_FRAMES];
    capture_response(sync_cycle, first + OFFSET_FRAMES);
    check(settling_frames() == first, $sformatf("%0d frames flagged settling before the record", settling_frames()));

    // Check the sign of the baseband tone
    step = 32'(longint'(20.0e3 / (73.0e6 / 32.0) * 4294967296.0));
    for (int lane = 0; lane < 4 && response_words.size() >= first + OFFSET_FRAMES; lane++) begin
      upper = line_amplitude(lane, first, OFFSET_FRAMES, step, 1);
      lower = line_amplitude(lane, first, OFFSET_FRAMES, -step, 1);
      check(upper > IMAGE_RATIO * lower, $sformatf("lane %0d: %0.1f LSB at +20 kHz, %0.3f LSB at -20 kHz, %0.1f dB apart",
                                                 lane, upper, lower, decibels((upper * upper) / (lower * lower))));
    end
  endtask

  // ---------------------------------------------------------------- re-sync

  task automatic run_resync();
    longint sync_cycle;
    longint first_sync;
    int frames_before;
    power_up();

    // Reference alignment
    first_sync = core_cycle + 40;
    align_uniform(first_sync, EARLY);
    capture_response(first_sync, CAPTURE_FRAMES);
    keep_reference();
    compare_lanes("reference");
    check(settling_frames() > 0, $sformatf("first %0d frames flagged settling", settling_frames()));

    // Agreeing sync changes nothing
    add_tone(2000.0, 4.0, 0.0);
    sync_cycle = first_sync + 4 * EPOCH_CYCLES;
    wait_until_cycle(sync_cycle - 20);
    frames_before = u_monitor.frame_cycle.size();
    send_sync(sync_cycle);
    wait_cycles(8 * FRAME_CYCLES);
    for (int index = frames_before; index < u_monitor.frame_cycle.size(); index++)
      if (header(u_monitor.frame_words[index])[11] || u_monitor.frame_cycle[index] - u_monitor.frame_cycle[index - 1] != FRAME_CYCLES)
        fail("agreeing sync disturbed the frames");
    expect_register(STATUS, 32'h0000_00f4, 32'h0000_00f4, "all lanes aligned and running after an agreeing sync");

    // Re-syncs off the 8-cycle and frame grids
    for (int shift = 0; shift < 3; shift++) begin
      sync_cycle = core_cycle + 2 * EPOCH_CYCLES - ((core_cycle - first_sync) % EPOCH_CYCLES) + (shift == 0 ? 3 : shift == 1 ? 10 : 37);
      wait_until_cycle(sync_cycle - 30);
      u_lanes.tone_count = 0;
      $display("[%0d] re-sync %0d cycles off the epoch", core_cycle, (sync_cycle - first_sync) % EPOCH_CYCLES);
      align_uniform(sync_cycle, shift == 1 ? LATE : RANDOM);
      capture_response(sync_cycle, CAPTURE_FRAMES);
      compare_reference($sformatf("re-sync %0d", shift + 1));
      add_tone(2000.0, 4.0, 0.0);
    end

    // Two syncs during alignment
    sync_cycle = core_cycle + 100;
    u_lanes.tone_count = 0;
    expect_register(STICKY, 32'h0001_0000, 32'h0, "sync_ignored clear before the double sync");
    align_uniform(sync_cycle, RANDOM);
    send_sync(sync_cycle + 3);
    capture_response(sync_cycle, CAPTURE_FRAMES);
    compare_reference("second sync during alignment ignored");
    expect_register(STICKY, 32'h0001_0000, 32'h0001_0000, "sync_ignored set by the second sync");
  endtask

  // ---------------------------------------------------------------- lanes

  task automatic run_lanes();
    longint sync_cycle;
    longint release_cycle;
    int placements[4];
    logic [31:0] data;
    power_up();
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, CAPTURE_FRAMES);
    keep_reference();

    // Sync in the first cycles after the core reset
    for (int delay = 1; delay <= 3; delay++) begin
      @(posedge core_clk);
      #1.0;
      rst_n = 1'b0;
      wait_cycles(8);
      #1.0;
      rst_n = 1'b1;
      release_cycle = core_cycle;
      u_monitor.sequence_restart = 1;
      u_monitor.clear();
      align_uniform(release_cycle + delay, RANDOM);
      wait_cycles(40);
      expect_register(STATUS, 32'h0000_00f4, 32'h0, $sformatf("sync %0d cycles after the reset not accepted", delay));
      check(u_monitor.frame_cycle.size() == 0, "no frames after the ignored sync");
      read_register(STICKY, data);
      $display("  sync_ignored %b", data[16]);
    end
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, CAPTURE_FRAMES);
    compare_reference("sync once the lanes are out of reset");

    // Stopped lane clock
    add_tone(2000.0, 4.0, 0.0);
    write_register(STICKY, 32'h0001_ffff);
    $display("[%0d] lane 1 clock stopped for 40 cycles", core_cycle);
    u_lanes.halted[1] = 1;
    wait_cycles(40);
    u_lanes.halted[1] = 0;
    wait_cycles(20);
    expect_register(STICKY, 32'h0000_0200, 32'h0000_0200, "stopped flag of lane 1");
    expect_register(STATUS, 32'h0000_0020, 32'h0, "lane 1 not aligned after its clock stopped");
    sync_cycle = sync_cycle + ((core_cycle - sync_cycle) / EPOCH_CYCLES + 2) * EPOCH_CYCLES;
    wait_until_cycle(sync_cycle - 30);
    u_lanes.tone_count = 0;
    align_uniform(sync_cycle, RANDOM);
    capture_response(sync_cycle, CAPTURE_FRAMES);
    compare_reference("agreeing sync realigns after the stopped clock (old delay lines masked)");

    // Lane 2 slips by one sample
    add_tone(2000.0, 4.0, 0.0);
    write_register(STICKY, 32'h0001_ffff);
    placements = '{RANDOM, RANDOM, EARLY, RANDOM};

    // Realign off the epoch grid
    // A sync on the grid would agree and keep the old placement, so lane 2 would not start early.
    sync_cycle = sync_cycle + ((core_cycle - sync_cycle) / EPOCH_CYCLES + 2) * EPOCH_CYCLES + 5;
    wait_until_cycle(sync_cycle - 30);
    u_lanes.tone_count = 0;
    align(sync_cycle, placements);
    capture_response(sync_cycle, 4);
    add_tone(2000.0, 4.0, 0.0);
    $display("[%0d] lane 2 misses one clock edge", core_cycle);
    u_lanes.skipped_edges[2] = 1;
    sync_cycle = sync_cycle + 2 * EPOCH_CYCLES;
    send_sync(sync_cycle);
    wait_cycles(60);
    expect_register(STATUS, 32'h0000_0040, 32'h0, "lane 2 loses its aligned bit after the slip");
    expect_register(STICKY, 32'h0000_4040, 32'h0000_4040 & 32'h0000_4000, "align error of lane 2 raised");
    sync_cycle = sync_cycle + EPOCH_CYCLES;
    wait_until_cycle(sync_cycle - 30);
    u_lanes.tone_count = 0;
    align(sync_cycle, placements);
    capture_response(sync_cycle, CAPTURE_FRAMES);
    compare_reference("next agreeing sync realigns after the slip");
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00f0, "every lane aligned again");

    // Run lane 1 five percent fast
    // Its storage gains one sample every 20 pops until a write finds it full.
    write_register(STICKY, 32'h0001_ffff);
    $display("[%0d] lane 1 clock 5 %% fast", core_cycle);
    u_lanes.speedup_ps[1] = u_lanes.period_ps / 20;
    wait_cycles(800);
    expect_register(STICKY, 32'h0001_ffff, 32'h0000_2000, "write into full storage is an align error of lane 1 alone");
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00d0, "lane 1 not aligned after its storage filled");
    u_lanes.speedup_ps[1] = 0;
  endtask

  // ---------------------------------------------------------------- NCO

  task automatic run_nco();
    longint sync_cycle;
    power_up();
    load_case("nco");

    // Frequency and drift against the model, then with an unrelated commit
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        core_reset(8);
        wait_cycles(40);
      end
      configure_case(case_config[CASE_CTRL]);
      sync_cycle = core_cycle + 40 + pass;
      align_uniform(sync_cycle, pass == 0 ? EARLY : LATE);
      if (pass == 1) begin
        wait_until_cycle(sync_cycle + 50 * FRAME_CYCLES + 5);
        $display("[%0d] commit of an unrelated field", core_cycle);
        write_register(CTRL, case_config[CASE_CTRL] | 32'h200);
        commit();
      end
      capture_response(sync_cycle, case_frames);
      compare_case(pass == 0 ? "NCO frequency and drift" : "unrelated commit leaves the NCO undisturbed", case_frames);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    randomize_lanes();

    // Watchdog
    fork
      begin
        #(2_000_000.0);
        fail("watchdog: run did not finish within 2 ms");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "raw": run_raw();
      "resets_alone": run_resets_alone();
      "axi": run_axi();
      "lms": run_lms();
      "offset": run_offset();
      "resync": run_resync();
      "lanes": run_lanes();
      "nco": run_nco();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors += u_axi.errors + u_monitor.errors;
    $display("%s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
