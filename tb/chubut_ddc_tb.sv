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
  localparam int COMMIT_SCAN_CYCLES = 40;
  localparam longint SCAN_PS = 40000;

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
  logic core_clk_pin = 1'b0;
  logic axi_clk_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  longint scan_cycle = 0;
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
    .core_clk      (core_clk_pin),
    .axi_clk       (axi_clk_pin),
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
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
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

  // Core, AXI and scan clocks
  // In test mode the block's core_clk and axi_clk pins are held low and scan_clk runs at its
  // 25 MHz, and the bench's own core_clk and axi_clk follow scan_clk, so the AXI master stays in
  // step with the block's AXI tree. The pins are set in this process, so they switch in the same
  // instant as the bench's own clocks.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.849;
    core_ps = longint'(period_ns * 1000.0 + 0.5);
    u_lanes.period_ps = 2 * core_ps;
    #(core_ps / 1000.0);
    forever begin
      if (test_mode) begin
        scan_cycle++;
        core_clk = 1'b1;
        axi_clk = 1'b1;
        scan_clk = 1'b1;
        #((SCAN_PS / 2) / 1000.0);
        core_clk = 1'b0;
        axi_clk = 1'b0;
        scan_clk = 1'b0;
        #((SCAN_PS - SCAN_PS / 2) / 1000.0);
      end else begin
        core_cycle++;
        core_clk = 1'b1;
        core_clk_pin = 1'b1;
        axi_clk = core_cycle[0];
        axi_clk_pin = axi_clk;
        #((core_ps / 2) / 1000.0);
        core_clk = 1'b0;
        core_clk_pin = 1'b0;
        #((core_ps - core_ps / 2) / 1000.0);
      end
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
    u_lanes.framed_seen = '{default: 0};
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
    u_lanes.framed_seen = '{default: 0};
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
      u_lanes.origin_sync[lane] = sync_cycle;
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
    if (case_config[CASE_SAMPLES] > u_lanes.MAX_SAMPLES || case_config[CASE_FRAMES] > $size(case_expected)) begin
      fail($sformatf("case %s holds %0d samples and %0d frames, more than the sources and the bench take", name,
                     case_config[CASE_SAMPLES], case_config[CASE_FRAMES]));
      case_loaded = 0;
      return;
    end
    $readmemh({"tests/cases/case_", name, "/stimulus.hex"}, case_stimulus);
    $readmemh({"tests/cases/case_", name, "/expected.hex"}, case_expected);
    case_frames = case_config[CASE_FRAMES];
    for (int index = 0; index < case_config[CASE_SAMPLES]; index++)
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

  // ---------------------------------------------------------------- test mode

  // Switch the clock pins between functional and test mode
  // The switch waits for an instant at which core_clk and axi_clk are both low, so no clock pin
  // and no clock tree sees a short pulse.
  task automatic set_test_mode(bit enable);
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
    test_mode = enable;
    $display("[%0d] test mode %0d", core_cycle, enable);
  endtask

  task automatic run_test_mode();
    logic [31:0] data;
    logic reset_config;
    longint first_cycle;
    power_up();

    // Enter test mode before any COMMIT
    set_test_mode(1);
    expect_register(STATUS, 32'h0000_0003, 32'h0000_0003, "test mode: AXI on scan_clk, core ready, reset configuration");

    // Load the shadows on scan_clk
    commit();
    first_cycle = scan_cycle;
    do
      read_register(STATUS, data);
    while (data[1] !== 1'b0 && scan_cycle - first_cycle < COMMIT_SCAN_CYCLES);
    check(data[1] === 1'b0,
          $sformatf("test mode: COMMIT clears reset_config within %0d scan_clk cycles, STATUS 0x%08h after %0d",
                    COMMIT_SCAN_CYCLES, data, scan_cycle - first_cycle));

    // Hold rst_n low in test mode
    $display("[%0d] rst_n low in test mode", core_cycle);
    reset_config = data[1];
    @(posedge axi_clk);
    #2.0;
    rst_n = 1'b0;
    repeat (8) @(posedge axi_clk);
    read_register(STATUS, data);
    check(data[0] === 1'b1 && data[11:8] === 4'hf,
          $sformatf("test mode: core_ready and lane_ready stay 1 with rst_n low, STATUS 0x%08h", data));
    check(data[1] === reset_config,
          $sformatf("test mode: reset_config stays %b with rst_n low, STATUS 0x%08h", reset_config, data));
    @(posedge axi_clk);
    #2.0;
    rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
    expect_register(STATUS, 32'h0000_0f01, 32'h0000_0f01, "test mode: core and lanes ready after rst_n rises");

    // Return to the functional clocks
    set_test_mode(0);
    wait_cycles(8);
    expect_register(ID, 32'hffff_ffff, 32'h4348_4444, "functional mode again: ID on axi_clk");
    expect_register(STATUS, 32'h0000_0001, 32'h0000_0001, "functional mode again: core ready");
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

    // Stop every lane clock while the lanes run
    // Every lane underflows before its clock is reported stopped, as in the lanes run.
    $display("[%0d] every lane clock stopped for 40 cycles while aligned", core_cycle);
    expect_register(STATUS, 32'h0000_00f4, 32'h0000_00f4, "every lane aligned and running before the stop");
    for (int lane = 0; lane < 4; lane++)
      u_lanes.halted[lane] = 1;
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++)
      u_lanes.halted[lane] = 0;
    wait_cycles(20);
    expect_register(STICKY, 32'h0001_ffff, 32'h0000_0ff0, "underflow and stopped on every aligned lane");
    expect_register(STATUS, 32'h0000_00f0, 32'h0, "no lane aligned after the stop");
    write_register(STICKY, 32'h0001_ffff);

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

  localparam real PI = 3.141592653589793;
  localparam int ADAPT_FRAMES = 8;
  localparam int RESYNC_EPOCHS = 8;
  localparam int RESYNC_SHIFT = 37;

  // Canceller timing from the sync capture edge, in core cycles
  // Frame k takes its references at edge sync + SYNC_TO_REFERENCE + 64 k, from the NCO state of
  // sample 8 k + NCO_LEAD. Lane l of frame k starts its slot REFERENCE_TO_SLOT + 16 l cycles later.
  // The monitor takes the header one edge after the edge that launches it.
  localparam int SYNC_TO_REFERENCE = 138;
  localparam int REFERENCE_TO_SLOT = 9;
  localparam int SLOT_CYCLES = 16;
  localparam int SYNC_TO_RESTART = 13;
  localparam int SYNC_TO_HEADER = 208;
  localparam int NCO_LEAD = 14;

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

  // Sine of the NCO table, 1024 steps a turn
  // The quarter wave is rounded as the data path arithmetic document states, and the other quarters
  // follow by symmetry.
  longint sine_quarter [257];

  task automatic model_sine_table();
    for (int offset = 0; offset <= 256; offset++)
      sine_quarter[offset] = longint'($floor(131071.0 * $sin(2.0 * PI * real'(offset) / 1024.0) + 0.5));
  endtask

  function automatic longint table_sine(int index);
    int offset;
    int quarter;
    offset = index % 256;
    quarter = (index / 256) % 4;
    if (quarter == 1 || quarter == 3)
      offset = 256 - offset;
    return quarter >= 2 ? -sine_quarter[offset] : sine_quarter[offset];
  endfunction

  function automatic longint clip(longint value, int width);
    longint high;
    high = (64'sd1 <<< (width - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // NCO samples that reach one output through HB3, HB4, HB5 and the final filter
  function automatic int nco_span(int taps);
    return (7 - 1) + (11 - 1) * 2 + (23 - 1) * 4 + (taps - 1) * 8;
  endfunction

  // Canceller model
  localparam int MODEL_NCO_SAMPLES = 8 * 2048;
  longint model_weight [4][3][2];
  logic [31:0] nco_sample_phase [MODEL_NCO_SAMPLES];
  logic [31:0] nco_sample_step [MODEL_NCO_SAMPLES];
  logic [31:0] nco_sample_drift [MODEL_NCO_SAMPLES];
  int final_taps;
  int centre_lag;

  // NCO commits of the model, each at the sample from which its frequency steps the phase
  int nco_commit_sample[$];
  logic [31:0] nco_commit_freq[$];
  logic [31:0] nco_commit_drift[$];

  // Take the final filter length from BUILD
  // Frame k is centred on NCO sample 8 k - nco_span / 2, so the references step back centre_lag
  // samples from sample 8 k + NCO_LEAD.
  task automatic model_final_taps();
    logic [31:0] data;
    read_register(BUILD, data);
    final_taps = data[15:8];
    centre_lag = NCO_LEAD + nco_span(final_taps) / 2;
    $display("  %0d final taps, references step back %0d NCO samples to the centre sample", final_taps, centre_lag);
  endtask

  // NCO phase, phase step and drift of every sample since the release
  task automatic model_nco_phases();
    logic [31:0] phase;
    logic [47:0] frequency;
    logic [31:0] drift;
    phase = '0;
    frequency = {case_config[CASE_NCO_FREQ], 16'h0};
    drift = case_config[CASE_NCO_DRIFT];
    for (int sample = 0; sample < MODEL_NCO_SAMPLES; sample++) begin
      foreach (nco_commit_sample[index])
        if (nco_commit_sample[index] == sample) begin
          frequency = {nco_commit_freq[index], 16'h0};
          drift = nco_commit_drift[index];
        end
      nco_sample_phase[sample] = phase;
      nco_sample_step[sample] = frequency[47:16];
      nco_sample_drift[sample] = drift;
      phase += frequency[47:16];
      frequency += 48'($signed(drift));
    end
  endtask

  // NCO phase of the centre sample of a frame
  // The centre_lag steps before sample 8 k + NCO_LEAD sum to L F - L (L + 1) / 2 d / 2^16, and the drift
  // term is taken from d >>> 16.
  function automatic logic [31:0] centre_phase(int frame);
    int sample;
    longint lag;
    longint correction;
    sample = 8 * frame + NCO_LEAD;
    lag = centre_lag;
    correction = lag * longint'(nco_sample_step[sample]) -
                 lag * (lag + 1) / 2 * longint'($signed(nco_sample_drift[sample]) >>> 16);
    return nco_sample_phase[sample] - 32'(correction);
  endfunction

  // Quarter count and offset of each lane's references at the latest alignment
  // Each lane's demodulator restarts its mixing at the lane's framed sample, so a framed sample m lane
  // samples after the one of the lane's first release since the core reset turns that lane's spurs m
  // quarter turns back. The spur phases are taken on the frame grid, which moves with the sync, so the
  // offset is the core cycles by which the framed sample moved against the sync, read from -4 to 3.
  // Lanes can differ in both in one realignment.
  task automatic lane_counts(output int quarter[4], output int offset[4]);
    longint moved;
    for (int lane = 0; lane < 4; lane++) begin
      if (!u_lanes.framed_seen[lane])
        fail($sformatf("lane %0d has sent no framed sample since the core reset", lane));
      quarter[lane] = int'((u_lanes.framed_count[lane] - u_lanes.first_framed_count[lane]) & 3);
      moved = 2 * (u_lanes.framed_count[lane] - u_lanes.first_framed_count[lane]) -
              (u_lanes.framed_sync[lane] - u_lanes.first_framed_sync[lane]);
      offset[lane] = int'(moved & 7);
      if (offset[lane] >= 4)
        offset[lane] -= 8;
    end
  endtask

  function automatic string lane_list(int values[4]);
    return $sformatf("%0d, %0d, %0d and %0d", values[0], values[1], values[2], values[3]);
  endfunction

  // Step size change of the model, from a lane output counted from lane 0 of frame 0 on
  int mu_change_output = -1;
  logic [3:0] mu_change_value;

  // Frame of a case as the canceller's input, with its settling flag in the header
  function automatic logic [WORDS*16-1:0] case_frame(int frame);
    logic [WORDS*16-1:0] words;
    words = {16'h0, case_expected[frame][191:0]};
    words[(WORDS-1)*16 + 10] = case_expected[frame][192];
    return words;
  endfunction

  // Run one frame through the canceller model
  // The spur phases have run for spur_cycles core cycles, the NCO phase is that of the frame's centre
  // sample, each lane's references follow that lane's quarter count and offset, and only the first
  // lanes of the frame update the weights.
  task automatic model_frame(logic [WORDS*16-1:0] source, int frame, longint spur_cycles, int quarter[4],
                             int offset[4], int lanes, output logic [WORDS*16-1:0] words);
    logic [31:0] angle;
    logic [31:0] centre;
    int step;
    int index;
    logic [23:0] error_i;
    logic [23:0] error_q;
    longint cosine [4][3];
    longint sine [4][3];
    longint estimate_i;
    longint estimate_q;
    longint step_i;
    longint step_q;
    int shift;
    bit update;
    words = '0;
    words[(WORDS-1)*16 + 10] = header(source)[10];
    update = case_config[CASE_CTRL][8] && !case_config[CASE_CTRL][9] && !header(source)[10];

    // Look up the references of each lane
    // The spur phases add SPUR_FREQ as a signed step, so a spur below the channel centre turns back.
    // The lane term turns the angle back 256 steps for each quarter turn and on by the offset times the
    // spur's step per core cycle, which is the top 12 bits of SPUR_FREQ over 256, taken from the shadow
    // as it stands when the term is formed. The runs that use the model set SPUR_FREQ before their
    // first release and keep it, so the case holds the value that every term takes.
    centre = centre_phase(frame);
    for (int spur = 0; spur < 3; spur++) begin
      angle = 32'((spur_cycles * longint'($signed(case_config[CASE_SPUR_FREQ0 + spur]))) >>> 6) - centre;
      step = int'($signed(case_config[CASE_SPUR_FREQ0 + spur][31:20]));
      for (int lane = 0; lane < 4; lane++) begin
        index = (int'(angle[31:22]) + ((offset[lane] * step + 128) >>> 8) - 256 * quarter[lane]) & 1023;
        cosine[lane][spur] = table_sine(index + 256);
        sine[lane][spur] = table_sine(index);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin

      // Subtract the estimate
      estimate_i = 0;
      estimate_q = 0;
      for (int spur = 0; spur < 3; spur++) begin
        if (case_config[CASE_CTRL][8] && case_config[CASE_SPUR_CTRL][spur]) begin
          estimate_i += model_weight[lane][spur][0] * cosine[lane][spur] - model_weight[lane][spur][1] * sine[lane][spur];
          estimate_q += model_weight[lane][spur][0] * sine[lane][spur] + model_weight[lane][spur][1] * cosine[lane][spur];
        end
      end
      error_i = 24'(clip(longint'(sample_i(source, lane)) - ((estimate_i + (64'sd1 <<< 24)) >>> 25), 24));
      error_q = 24'(clip(longint'(sample_q(source, lane)) - ((estimate_q + (64'sd1 <<< 24)) >>> 25), 24));
      words[(WORDS-2-3*lane)*16 +: 16] = error_i[23:8];
      words[(WORDS-3-3*lane)*16 +: 16] = {error_i[7:0], error_q[23:16]};
      words[(WORDS-4-3*lane)*16 +: 16] = error_q[15:0];

      // Step the weights
      shift = 9 + case_config[CASE_CTRL][15:12];
      if (mu_change_output >= 0 && 4 * frame + lane >= mu_change_output)
        shift = 9 + mu_change_value;
      for (int spur = 0; spur < 3 && update && lane < lanes; spur++) begin
        if (case_config[CASE_SPUR_CTRL][spur]) begin
          step_i = (longint'($signed(error_i)) * cosine[lane][spur] + longint'($signed(error_q)) * sine[lane][spur]) >>> shift;
          step_q = (longint'($signed(error_q)) * cosine[lane][spur] - longint'($signed(error_i)) * sine[lane][spur]) >>> shift;
          model_weight[lane][spur][0] = clip(model_weight[lane][spur][0] + step_i, 32);
          model_weight[lane][spur][1] = clip(model_weight[lane][spur][1] + step_q, 32);
        end
      end
    end
  endtask

  // Frames of the two alignments of the LMS run, with their header cycles
  longint first_cycle[$];
  logic [WORDS*16-1:0] first_words[$];
  longint second_cycle[$];
  logic [WORDS*16-1:0] second_words[$];

  // Compare both alignments with the canceller model
  // The weights start at zero at the first release and carry over the re-sync, which keeps the first
  // cut_steps lane outputs of the first alignment. Frame k of an alignment synced at edge s takes the
  // spur phases after s + SYNC_TO_REFERENCE + 64 k - 1 - load_cycle core cycles of SPUR_FREQ, since the
  // COMMIT load edge itself adds nothing. The first alignment is each lane's first release, with no
  // quarter count or offset, and the second takes each lane's own. Every frame is compared in data,
  // settling flag and header cycle.
  task automatic model_compare(longint load_cycle, longint sync_cycle, longint resync_cycle, int cut_steps,
                               int quarter[4], int offset[4], output int first_mismatches,
                               output int second_mismatches);
    logic [WORDS*16-1:0] expected;
    logic [WORDS*16-1:0] mask;
    longint header_cycle;
    first_mismatches = 0;
    second_mismatches = 0;
    mask = {16'h0400, {(WORDS-1)*16{1'b1}}};
    for (int lane = 0; lane < 4; lane++)
      for (int spur = 0; spur < 3; spur++)
        model_weight[lane][spur] = '{0, 0};

    // Run the first alignment to the cut
    for (int frame = 0; 4 * frame < cut_steps || frame < first_cycle.size(); frame++) begin
      model_frame(case_frame(frame), frame, sync_cycle + SYNC_TO_REFERENCE + FRAME_CYCLES * frame - 1 - load_cycle,
                  '{0, 0, 0, 0}, '{0, 0, 0, 0}, cut_steps - 4 * frame, expected);
      header_cycle = sync_cycle + SYNC_TO_HEADER + FRAME_CYCLES * frame;
      if (frame < first_cycle.size() && ((first_words[frame] & mask) !== expected || first_cycle[frame] != header_cycle)) begin
        first_mismatches++;
        if (first_mismatches == 1)
          fail($sformatf("first alignment, frame %0d, header at cycle %0d, expected %0d\n  seen     %h\n  expected %h",
                         frame, first_cycle[frame], header_cycle, first_words[frame] & mask, expected));
      end
    end

    // Carry the weights into the second alignment
    for (int frame = 0; frame < second_cycle.size(); frame++) begin
      model_frame(case_frame(frame), frame, resync_cycle + SYNC_TO_REFERENCE + FRAME_CYCLES * frame - 1 - load_cycle,
                  quarter, offset, 4, expected);
      header_cycle = resync_cycle + SYNC_TO_HEADER + FRAME_CYCLES * frame;
      if ((second_words[frame] & mask) !== expected || second_cycle[frame] != header_cycle) begin
        second_mismatches++;
        if (second_mismatches == 1)
          fail($sformatf("second alignment, frame %0d, header at cycle %0d, expected %0d\n  seen     %h\n  expected %h",
                         frame, second_cycle[frame], header_cycle, second_words[frame] & mask, expected));
      end
    end
  endtask

  // Take every frame since the first realigned one
  task automatic collect_response(longint sync_cycle);
    int first;
    response_offset.delete();
    response_words.delete();
    first = -1;
    foreach (u_monitor.frame_cycle[index])
      if (first < 0 && u_monitor.frame_cycle[index] > sync_cycle && header(u_monitor.frame_words[index])[11])
        first = index;
    for (int index = first; first >= 0 && index < u_monitor.frame_cycle.size(); index++) begin
      response_offset.push_back(u_monitor.frame_cycle[index] - sync_cycle);
      response_words.push_back(u_monitor.frame_words[index]);
    end
  endtask

  task automatic run_lms();
    longint sync_cycle;
    longint resync_cycle;
    longint load_cycle;
    int settle_frames;
    int first_mismatches;
    int second_mismatches;
    int cut;
    int quarter[4];
    int offset[4];
    real residual;
    power_up();
    load_case("spurs");
    model_final_taps();
    model_sine_table();
    model_nco_phases();
    settle_frames = case_config[CASE_SETTLE_FRAMES];

    // Cancel from the first release with the weights at zero
    // The shadows load at the core edge after the COMMIT handshake, and AXI edge n is core edge 2 n + 1.
    configure_case(case_config[CASE_CTRL]);
    load_cycle = 2 * u_axi.write_accept_cycle + 2;
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, RANDOM);

    // Realign off the epoch grid once the weights have converged
    // The lanes are placed for the new sync only 3 cycles before it, so that every frame of the
    // first alignment that leaves the filters comes from the case's samples.
    resync_cycle = sync_cycle + RESYNC_EPOCHS * EPOCH_CYCLES + RESYNC_SHIFT;
    wait_until_cycle(resync_cycle - 3);
    collect_response(sync_cycle);
    foreach (response_offset[index]) begin
      first_cycle.push_back(sync_cycle + response_offset[index]);
      first_words.push_back(response_words[index]);
    end
    $display("[%0d] re-sync %0d cycles after the first, %0d frames before it", core_cycle, resync_cycle - sync_cycle,
             first_cycle.size());
    if (first_cycle.size() < settle_frames + ADAPT_FRAMES) begin
      fail($sformatf("%0d frames before the re-sync", first_cycle.size()));
      return;
    end
    align_uniform(resync_cycle, RANDOM);
    capture_response(resync_cycle, case_frames);
    foreach (response_offset[index]) begin
      second_cycle.push_back(resync_cycle + response_offset[index]);
      second_words.push_back(response_words[index]);
    end
    check(settling_frames() == settle_frames,
          $sformatf("%0d frames flagged settling after the re-sync", settling_frames()));
    check(response_words.size() > 0 && header(response_words[response_words.size() - 1])[9] === 1'b1,
          "header shows the LMS active");
    if (response_words.size() >= case_config[CASE_WINDOW_START] + case_config[CASE_WINDOW_FRAMES]) begin
      residual = spur_amplitude(case_config[CASE_WINDOW_START], case_config[CASE_WINDOW_FRAMES]);
      $display("  spur amplitude %0.1f LSB, %0d without cancellation, limit %0d", residual,
               case_config[CASE_SPUR_BEFORE], case_config[CASE_SPUR_LIMIT]);
      check(residual <= real'(case_config[CASE_SPUR_LIMIT]),
            $sformatf("residual spurs %0.1f LSB within the limit of %0d", residual, case_config[CASE_SPUR_LIMIT]));
    end

    // Compare every frame of both alignments with the model
    // The re-sync keeps the lane outputs whose slots start no later than its restart edge.
    cut = int'((resync_cycle + SYNC_TO_RESTART - (sync_cycle + SYNC_TO_REFERENCE + REFERENCE_TO_SLOT)) / SLOT_CYCLES) + 1;
    lane_counts(quarter, offset);
    model_compare(load_cycle, sync_cycle, resync_cycle, cut, quarter, offset, first_mismatches, second_mismatches);
    check(first_mismatches == 0,
          $sformatf("first alignment: %0d frames bit-exact against the model from frame 0, spur phases %0d core cycles after the COMMIT load at frame 0, NCO phase of sample 8 k + %0d less %0d steps (%0d differ)",
                    first_cycle.size(), sync_cycle + SYNC_TO_REFERENCE - 1 - load_cycle, NCO_LEAD, centre_lag,
                    first_mismatches));
    check(second_mismatches == 0,
          $sformatf("re-sync: %0d frames bit-exact against the model with the weights and spur phases carried over, lane quarter counts %s, offsets %s core cycles (%0d lane outputs taken before it, %0d differ)",
                    second_cycle.size(), lane_list(quarter), lane_list(offset), cut, second_mismatches));
  endtask

  // ---------------------------------------------------------------- LMS tracking

  // Settings of the tracking run
  // Frequencies are register values, the spur and signal ones being the step per output sample before
  // the NCO, as SPUR_FREQ is. Levels are the amplitudes of the real tones at the converter in LSB.
  localparam int TRACKING_SEED = 13;
  localparam logic [31:0] TRACKING_CTRL = 32'h0000_6101;
  localparam int TRACKING_FREEZE_FRAME = 544;
  localparam int TRACKING_RESYNC_SHIFT = 38;
  localparam int TRACKING_WINDOW = 256;
  localparam logic [31:0] TRACKING_NCO_FREQ = 32'h00D8_75DD;
  localparam logic [31:0] TRACKING_RETUNE = 32'd235343;
  localparam logic [31:0] TRACKING_DRIFT = 32'h0090_0000;
  localparam logic [31:0] TRACKING_SPUR_FREQ [3] = '{32'hC197_DB25, 32'h27F7_B3D2, 32'h4BD5_6A3D};
  localparam real TRACKING_SPUR_LEVEL [3] = '{300.0, 200.0, 400.0};
  localparam logic [31:0] TRACKING_SIGNAL_FREQ = 32'hF77B_2F1C;
  localparam real TRACKING_SIGNAL_LEVEL = 20.0;
  localparam real TRACKING_LIMIT_DB = -40.0;
  localparam real NCO_RATE_HZ = 73.0e6 / 4.0;
  localparam real OUTPUT_RATE_HZ = 73.0e6 / 32.0;

  // Frames of the two passes and of the model
  logic [WORDS*16-1:0] plain_words[$];
  logic [WORDS*16-1:0] cancelled_words[$];
  logic [WORDS*16-1:0] model_words[$];

  // Edges of the COMMIT loads of a pass, from the sync capture edge
  localparam int SETUP_LOAD = 0;
  localparam int ENABLE_LOAD = 1;
  localparam int FREEZE_LOAD = 2;
  localparam int RETUNE_LOAD = 3;
  localparam int DRIFT_LOAD = 4;

  function automatic real frequency_hz(logic [31:0] step, real rate);
    return real'($signed(step)) / 4294967296.0 * rate;
  endfunction

  // NCO sample that a COMMIT loaded at an edge applies from
  // The phase register holds sample 8 k + NCO_LEAD at the frame edge of frame k and steps every 8 core
  // cycles. The frequency accumulator loads at the sample after the one held at the load edge, and its
  // step out of that sample is the first at the new frequency. A load within a few cycles of a step can
  // land one sample off, which the run's loads, 11 or more cycles after a frame edge, stay clear of.
  function automatic int commit_sample(longint sync_cycle, longint load_cycle);
    return int'((load_cycle - sync_cycle - SYNC_TO_REFERENCE + 8 * NCO_LEAD) / 8) + 1;
  endfunction

  // First frame whose filter span starts at or after an NCO sample
  function automatic int first_frame_after(int sample);
    return (sample + 1 + nco_span(final_taps) + 7) / 8;
  endfunction

  // Write a register and COMMIT it at a set cycle, and return the load edge from the sync
  task automatic commit_at(longint cycle, logic [11:0] address, logic [31:0] value, longint sync_cycle,
                           output longint load_offset);
    wait_until_cycle(cycle);
    write_register(address, value);
    commit();
    load_offset = 2 * u_axi.write_accept_cycle + 2 - sync_cycle;
  endtask

  // One pass of the tracking run
  // Both passes write every register at the same cycle from their sync, so the pass with the canceller
  // off carries the canceller's input of the other, frame for frame. The tones count samples from the
  // framed one for the same reason. The canceller is enabled while the frames settle, so the weights
  // are still 0 when the second pass realigns.
  task automatic tracking_pass(bit cancel, longint sync_cycle, output longint load_offset[5], output int frames);
    int retune_sample;
    int drift_sample;
    int last_frame;
    logic [31:0] ctrl;
    if (cancel)
      $display("[%0d] pass with the canceller enabled, sync at cycle %0d", core_cycle, sync_cycle);
    else
      $display("[%0d] pass with the canceller disabled, sync at cycle %0d", core_cycle, sync_cycle);

    // Configure and realign
    wait_until_cycle(sync_cycle - 200);
    write_register(NCO_FREQ, TRACKING_NCO_FREQ);
    write_register(NCO_DRIFT, 32'h0);
    for (int spur = 0; spur < 3; spur++)
      write_register(SPUR_FREQ0 + 4 * spur, TRACKING_SPUR_FREQ[spur]);
    write_register(SPUR_CTRL, 32'h0);
    write_register(CTRL, TRACKING_CTRL & ~32'h100);
    commit();
    load_offset[SETUP_LOAD] = 2 * u_axi.write_accept_cycle + 2 - sync_cycle;
    align_uniform(sync_cycle, EARLY);

    // Enable the canceller while the frames settle
    ctrl = cancel ? TRACKING_CTRL : TRACKING_CTRL & ~32'h100;
    wait_until_cycle(sync_cycle + SYNC_TO_REFERENCE + FRAME_CYCLES * 8);
    write_register(SPUR_CTRL, cancel ? 32'h7 : 32'h0);
    commit_at(core_cycle, CTRL, ctrl, sync_cycle, load_offset[ENABLE_LOAD]);

    // Freeze the weights, then retune the NCO
    commit_at(sync_cycle + SYNC_TO_REFERENCE + FRAME_CYCLES * TRACKING_FREEZE_FRAME, CTRL, ctrl | 32'h200, sync_cycle,
              load_offset[FREEZE_LOAD]);
    commit_at(core_cycle + 2 * FRAME_CYCLES, NCO_FREQ, TRACKING_NCO_FREQ + TRACKING_RETUNE, sync_cycle,
              load_offset[RETUNE_LOAD]);
    retune_sample = commit_sample(sync_cycle, sync_cycle + load_offset[RETUNE_LOAD]);

    // Start the drift once the last frame of the first window has taken its references
    last_frame = first_frame_after(retune_sample) + TRACKING_WINDOW - 1;
    commit_at(sync_cycle + SYNC_TO_REFERENCE + FRAME_CYCLES * last_frame + 1, NCO_DRIFT, TRACKING_DRIFT, sync_cycle,
              load_offset[DRIFT_LOAD]);
    drift_sample = commit_sample(sync_cycle, sync_cycle + load_offset[DRIFT_LOAD]);

    // Take every frame to the end of the second window
    frames = first_frame_after(drift_sample) + TRACKING_WINDOW;
    wait_until_cycle(sync_cycle + SYNC_TO_HEADER + FRAME_CYCLES * frames + 16);
    collect_response(sync_cycle);
    $display("  %0d frames, COMMIT loads at sync %0d, %0d, %0d, %0d and %0d cycles", response_words.size(),
             load_offset[SETUP_LOAD], load_offset[ENABLE_LOAD], load_offset[FREEZE_LOAD], load_offset[RETUNE_LOAD],
             load_offset[DRIFT_LOAD]);
  endtask

  // Phase of a spur line in frame k, 2^32 a turn
  // The line carries the spur's reference phase less the NCO phase of the frame's centre sample.
  function automatic logic [31:0] line_phase(int spur, int frame, longint spur_cycles);
    longint cycles;
    cycles = spur_cycles + FRAME_CYCLES * frame;
    return 32'((cycles * longint'($signed(TRACKING_SPUR_FREQ[spur]))) >>> 6) - nco_sample_phase[8 * frame - nco_span(final_taps) / 2];
  endfunction

  function automatic logic [WORDS*16-1:0] tracking_frame(int source, int frame);
    case (source)
      0: return plain_words[frame];
      1: return cancelled_words[frame];
      default: return model_words[frame];
    endcase
  endfunction

  // Amplitude of a spur line in a window of frames, by correlation with its phase
  // A Hann window keeps the signal and the other spurs out of the sum.
  function automatic real tracking_line(int source, int lane, int spur, int first, longint spur_cycles);
    real sum_i;
    real sum_q;
    real angle;
    real weight;
    real weights;
    real value_i;
    real value_q;
    logic [WORDS*16-1:0] words;
    sum_i = 0.0;
    sum_q = 0.0;
    weights = 0.0;
    for (int index = 0; index < TRACKING_WINDOW; index++) begin
      words = tracking_frame(source, first + index);
      angle = -2.0 * PI * real'(line_phase(spur, first + index, spur_cycles)) / 4294967296.0;
      weight = 0.5 - 0.5 * $cos(2.0 * PI * (real'(index) + 0.5) / real'(TRACKING_WINDOW));
      value_i = weight * real'(sample_i(words, lane));
      value_q = weight * real'(sample_q(words, lane));
      sum_i += value_i * $cos(angle) - value_q * $sin(angle);
      sum_q += value_i * $sin(angle) + value_q * $cos(angle);
      weights += weight;
    end
    return $sqrt(sum_i * sum_i + sum_q * sum_q) / weights;
  endfunction

  // Worst spur residual of a window in dB of the spur, for the port and for the model
  task automatic tracking_residual(string what, int first, longint spur_cycles, output real port_db, output real model_db);
    real plain;
    real port;
    real model;
    real worst_port;
    real worst_model;
    port_db = -1000.0;
    model_db = -1000.0;
    for (int spur = 0; spur < 3; spur++) begin
      worst_port = -1000.0;
      worst_model = -1000.0;
      for (int lane = 0; lane < 4; lane++) begin
        plain = tracking_line(0, lane, spur, first, spur_cycles);
        port = decibels((tracking_line(1, lane, spur, first, spur_cycles) / plain) ** 2);
        model = decibels((tracking_line(2, lane, spur, first, spur_cycles) / plain) ** 2);
        worst_port = port > worst_port ? port : worst_port;
        worst_model = model > worst_model ? model : worst_model;
        if (lane == 0)
          $display("  %s window, spur %0d: %0.0f LSB without the canceller on lane 0", what, spur, plain);
      end
      $display("  %s window, spur %0d: worst lane %0.1f dB, model %0.1f dB", what, spur, worst_port, worst_model);
      port_db = worst_port > port_db ? worst_port : port_db;
      model_db = worst_model > model_db ? worst_model : model_db;
    end
  endtask

  task automatic run_lms_tracking();
    longint plain_sync;
    longint cancelled_sync;
    longint plain_load[5];
    longint cancelled_load[5];
    longint spur_cycles;
    int frames;
    int plain_frames;
    int retune_sample;
    int drift_sample;
    int freeze_lanes;
    int retune_first;
    int drift_first;
    int settle_frames;
    int quarter[4];
    int offset[4];
    int grid_crossings;
    int agree;
    int first_difference;
    int same_input;
    real retune_db;
    real retune_model_db;
    real drift_db;
    real drift_model_db;
    real drift_hz;
    longint slot_start;
    logic [WORDS*16-1:0] expected;
    logic [31:0] first_step;

    // Seed the lanes
    seed = TRACKING_SEED;
    void'($urandom(seed));
    randomize_lanes();
    $display("lms_tracking: seed %0d, CTRL 0x%08h (mu %0d), freeze at frame %0d, windows of %0d frames",
             seed, TRACKING_CTRL, TRACKING_CTRL[15:12], TRACKING_FREEZE_FRAME, TRACKING_WINDOW);
    $display("lms_tracking: NCO_FREQ 0x%08h (%0.1f Hz), retune by %0d (%0.1f Hz), then NCO_DRIFT 0x%08h",
             TRACKING_NCO_FREQ, frequency_hz(TRACKING_NCO_FREQ, NCO_RATE_HZ), TRACKING_RETUNE,
             frequency_hz(TRACKING_RETUNE, NCO_RATE_HZ), TRACKING_DRIFT);
    for (int spur = 0; spur < 3; spur++)
      $display("lms_tracking: spur %0d SPUR_FREQ 0x%08h (%0.1f Hz before the NCO, line at %0.1f Hz), %0.0f LSB", spur,
               TRACKING_SPUR_FREQ[spur], frequency_hz(TRACKING_SPUR_FREQ[spur], OUTPUT_RATE_HZ),
               frequency_hz(TRACKING_SPUR_FREQ[spur] - 8 * TRACKING_NCO_FREQ, OUTPUT_RATE_HZ), TRACKING_SPUR_LEVEL[spur]);
    $display("lms_tracking: signal at %0.1f Hz before the NCO, %0.0f LSB, limit %0.1f dB of each spur",
             frequency_hz(TRACKING_SIGNAL_FREQ, OUTPUT_RATE_HZ), TRACKING_SIGNAL_LEVEL, TRACKING_LIMIT_DB);
    power_up();

    // Spurs and signal as tones that land on their frequencies before the NCO
    // A step of F per output sample is F / 2^37 cycles per converter sample, and a real tone below fs/4
    // by that much lands at +F.
    u_lanes.use_file = 0;
    u_lanes.impulse_index = -1;
    u_lanes.tone_from_origin = 1;
    u_lanes.tone_count = 4;
    for (int tone = 0; tone < 4; tone++) begin
      u_lanes.tone_amplitude[tone] = tone < 3 ? TRACKING_SPUR_LEVEL[tone] : TRACKING_SIGNAL_LEVEL;
      u_lanes.tone_cycles[tone] = 0.25 - real'($signed(tone < 3 ? TRACKING_SPUR_FREQ[tone] : TRACKING_SIGNAL_FREQ)) /
                                  137438953472.0;
      u_lanes.tone_phase[tone] = 0.17 * tone;
    end

    // Model settings
    model_final_taps();
    model_sine_table();
    case_config[CASE_NCO_FREQ] = TRACKING_NCO_FREQ;
    case_config[CASE_NCO_DRIFT] = 32'h0;
    case_config[CASE_CTRL] = TRACKING_CTRL;
    for (int spur = 0; spur < 3; spur++)
      case_config[CASE_SPUR_FREQ0 + spur] = TRACKING_SPUR_FREQ[spur];
    case_config[CASE_SPUR_CTRL] = 32'h7;

    // Pass without the canceller, then with it
    // The second sync lands 38 cycles off the epoch grid of the first, an even count that keeps the
    // phases of axi_clk and the lane clocks, so that it realigns.
    plain_sync = core_cycle + 240;
    tracking_pass(0, plain_sync, plain_load, plain_frames);
    plain_words = response_words;
    settle_frames = settling_frames();
    cancelled_sync = plain_sync + EPOCH_CYCLES * ((core_cycle + 240 - plain_sync) / EPOCH_CYCLES + 1) + TRACKING_RESYNC_SHIFT;
    tracking_pass(1, cancelled_sync, cancelled_load, frames);
    cancelled_words = response_words;
    same_input = plain_frames == frames;
    foreach (plain_load[index])
      if (plain_load[index] != cancelled_load[index])
        same_input = 0;
    check(same_input == 1, "both passes load every COMMIT at the same edge from their sync");
    if (plain_words.size() < frames || cancelled_words.size() < frames) begin
      fail($sformatf("%0d and %0d frames for %0d", plain_words.size(), cancelled_words.size(), frames));
      return;
    end

    // Check that both passes carry the same input
    // The weights are still 0 while the frames settle, so the canceller passes them unchanged.
    same_input = 0;
    for (int frame = 0; frame < settle_frames; frame++)
      if (plain_words[frame][(WORDS-1)*16-1:0] === cancelled_words[frame][(WORDS-1)*16-1:0])
        same_input++;
    check(settle_frames > 0 && same_input == settle_frames,
          $sformatf("%0d settling frames of both passes identical (%0d differ)", settle_frames, settle_frames - same_input));

    // Place the retune, the drift and the windows
    retune_sample = commit_sample(cancelled_sync, cancelled_sync + cancelled_load[RETUNE_LOAD]);
    drift_sample = commit_sample(cancelled_sync, cancelled_sync + cancelled_load[DRIFT_LOAD]);
    retune_first = first_frame_after(retune_sample);
    drift_first = first_frame_after(drift_sample);
    $display("  filters after the NCO span %0d NCO samples, %0.2f output samples", nco_span(final_taps),
             real'(nco_span(final_taps)) / 8.0);
    $display("  retune from NCO sample %0d, the newest of frame %0d, first window from frame %0d, %0d output samples later",
             retune_sample, retune_sample / 8, retune_first, retune_first - retune_sample / 8);
    $display("  drift from NCO sample %0d, the newest of frame %0d, second window from frame %0d, %0d output samples later",
             drift_sample, drift_sample / 8, drift_first, drift_first - drift_sample / 8);

    // Run the model on the input of the canceller
    nco_commit_sample.push_back(retune_sample);
    nco_commit_freq.push_back(TRACKING_NCO_FREQ + TRACKING_RETUNE);
    nco_commit_drift.push_back(32'h0);
    nco_commit_sample.push_back(drift_sample);
    nco_commit_freq.push_back(TRACKING_NCO_FREQ + TRACKING_RETUNE);
    nco_commit_drift.push_back(TRACKING_DRIFT);
    model_nco_phases();
    for (int lane = 0; lane < 4; lane++)
      for (int spur = 0; spur < 3; spur++)
        model_weight[lane][spur] = '{0, 0};
    spur_cycles = cancelled_sync + SYNC_TO_REFERENCE - 1 - (plain_sync + plain_load[SETUP_LOAD]);
    lane_counts(quarter, offset);
    $display("  lane quarter counts %s, offsets %s core cycles", lane_list(quarter), lane_list(offset));
    model_words.delete();
    agree = 0;
    first_difference = -1;
    for (int frame = 0; frame < frames; frame++) begin

      // Count the lanes that start their slot before the freeze loads
      freeze_lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        slot_start = SYNC_TO_REFERENCE + REFERENCE_TO_SLOT + FRAME_CYCLES * frame + SLOT_CYCLES * lane;
        if (slot_start <= cancelled_load[FREEZE_LOAD])
          freeze_lanes++;
      end
      model_frame(plain_words[frame], frame, spur_cycles + FRAME_CYCLES * frame, quarter, offset, freeze_lanes,
                  expected);
      model_words.push_back(expected);
      if ((cancelled_words[frame] & {16'h0400, {(WORDS-1)*16{1'b1}}}) === expected)
        agree++;
      else if (first_difference < 0)
        first_difference = frame;
    end
    if (first_difference >= 0)
      $display("  model equals the port in %0d of %0d frames, first difference in frame %0d", agree, frames, first_difference);
    else
      $display("  model equals the port in all %0d frames", frames);

    // Check the NCO and spur frequencies against the 2^22 grid
    grid_crossings = 0;
    for (int sample = 8 * retune_first - nco_span(final_taps); sample <= 8 * (drift_first + TRACKING_WINDOW) + NCO_LEAD; sample++)
      if (nco_sample_step[sample][21:0] == 22'd0 || nco_sample_step[sample][31:22] != TRACKING_NCO_FREQ[31:22])
        grid_crossings++;
    for (int spur = 0; spur < 3; spur++)
      if (TRACKING_SPUR_FREQ[spur][21:0] == 22'd0)
        grid_crossings++;
    check(grid_crossings == 0, $sformatf("NCO_FREQ from 0x%08h to 0x%08h and every SPUR_FREQ off multiples of 2^22",
                                         nco_sample_step[8 * retune_first - nco_span(final_taps)],
                                         nco_sample_step[8 * (drift_first + TRACKING_WINDOW) + NCO_LEAD]));
    first_step = nco_sample_step[8 * drift_first - nco_span(final_taps) / 2];
    drift_hz = frequency_hz(nco_sample_step[8 * (drift_first + TRACKING_WINDOW - 1) - nco_span(final_taps) / 2] - first_step,
                            NCO_RATE_HZ);
    check(drift_hz >= 1000.0, $sformatf("NCO drifts by %0.1f Hz over the second window", drift_hz));

    // Measure the spurs after the retune and during the drift
    tracking_residual("retune", retune_first, spur_cycles, retune_db, retune_model_db);
    $display("FIGURE retune_residual_db %0.1f", retune_db);
    $display("  model for the same input: retune_residual_db %0.1f", retune_model_db);
    tracking_residual("drift", drift_first, spur_cycles, drift_db, drift_model_db);
    $display("FIGURE drift_residual_db %0.1f", drift_db);
    $display("  model for the same input: drift_residual_db %0.1f", drift_model_db);
    check(retune_model_db <= TRACKING_LIMIT_DB && drift_model_db <= TRACKING_LIMIT_DB,
          $sformatf("model keeps every spur at or below %0.1f dB in both windows", TRACKING_LIMIT_DB));
    check(retune_db <= TRACKING_LIMIT_DB,
          $sformatf("frozen weights after a 1 kHz retune: worst spur %0.1f dB, limit %0.1f dB", retune_db, TRACKING_LIMIT_DB));
    check(drift_db <= TRACKING_LIMIT_DB,
          $sformatf("frozen weights during a %0.0f Hz drift: worst spur %0.1f dB, limit %0.1f dB", drift_hz, drift_db,
                    TRACKING_LIMIT_DB));
    check(agree == frames, $sformatf("%0d frames bit-exact against the model through the freeze, the retune and the drift (%0d differ)",
                                     frames, frames - agree));
  endtask

  // ---------------------------------------------------------------- helpers of the canceller and framer runs

  // Realign with no impulse on the lanes
  task automatic align_without_impulse(longint sync_cycle, int placement);
    int placements[4];
    for (int lane = 0; lane < 4; lane++)
      placements[lane] = placement;
    align_lanes_without_impulse(sync_cycle, placements);
  endtask

  task automatic align_lanes_without_impulse(longint sync_cycle, int placement[4]);
    $display("[%0d] sync captured at cycle %0d", core_cycle, sync_cycle);
    place_lanes(sync_cycle, placement);
    u_lanes.impulse_index = -1;
    u_monitor.clear();
    send_sync(sync_cycle);
  endtask

  // COMMIT with the shadows loading at a chosen core edge
  // The load edge is even, one core edge after an AXI edge. A write started at edge L - 4 drives its
  // handshake at the AXI edge L - 3 and completes it at L - 1.
  task automatic commit_loading_at(longint load_cycle);
    if (load_cycle % 2 != 0)
      fail($sformatf("COMMIT load planned at odd cycle %0d", load_cycle));
    wait_until_cycle(load_cycle - 4);
    commit();
    check(2 * u_axi.write_accept_cycle + 2 == load_cycle,
          $sformatf("COMMIT loads the shadows at cycle %0d, planned %0d", 2 * u_axi.write_accept_cycle + 2, load_cycle));
  endtask

  // Settling frames of a final filter length
  // The chain spans 966 ADC samples at 16 taps and 32 more for every further tap, 32 to a frame.
  function automatic int settle_frames_of_taps(int taps);
    return (966 + 32 * (taps - 16) + 31) / 32;
  endfunction

  // ---------------------------------------------------------------- LMS across realignments

  // Settings of the realignment run
  localparam logic [31:0] REALIGN_NCO_FREQ = 32'hFFB8_2E03;
  localparam logic [31:0] REALIGN_SPUR_FREQ = 32'h10D5_3769;
  localparam real REALIGN_SPUR_OFFSET_HZ = 150.0e3;
  localparam real REALIGN_SPUR_LEVEL = 2000.0;
  localparam real REALIGN_SIGNAL_OFFSET_HZ = -300.0e3;
  localparam real REALIGN_SIGNAL_LEVEL = 600.0;
  localparam int REALIGN_NOISE = 20;
  localparam int REALIGN_PLAIN_FRAMES = 100;
  localparam int REALIGN_FAST_FRAMES = 100;
  localparam int REALIGN_SLOW_FRAMES = 260;
  localparam int REALIGN_WINDOW = 86;
  localparam real REALIGN_LIMIT_DB = -40.0;
  localparam real ADC_RATE_HZ = 73.0e6;

  // Spur, signal and noise on every lane
  // The tones count lane clock edges, so they run on across every realignment, as a spur of the
  // coil's own clocks does. Offsets are from 7 fs/4 at the ADC.
  task automatic spur_and_signal(real spur_offset_hz, real signal_offset_hz);
    u_lanes.use_file = 0;
    u_lanes.impulse_index = -1;
    u_lanes.tone_from_origin = 0;
    u_lanes.tone_count = 2;
    u_lanes.tone_amplitude[0] = REALIGN_SPUR_LEVEL;
    u_lanes.tone_cycles[0] = 1.75 + spur_offset_hz / ADC_RATE_HZ;
    u_lanes.tone_phase[0] = 0.0;
    u_lanes.tone_amplitude[1] = REALIGN_SIGNAL_LEVEL;
    u_lanes.tone_cycles[1] = 1.75 + signal_offset_hz / ADC_RATE_HZ;
    u_lanes.tone_phase[1] = 0.3;
    u_lanes.noise_amplitude = REALIGN_NOISE;
  endtask

  // Converge with mu 3, then mu 7, and freeze
  task automatic converge_and_freeze();
    $display("[%0d] canceller on with mu 3 for %0d frames, then mu 7 for %0d frames", core_cycle, REALIGN_FAST_FRAMES,
             REALIGN_SLOW_FRAMES);
    write_register(CTRL, 32'h0000_3101);
    commit();
    wait_cycles(FRAME_CYCLES * REALIGN_FAST_FRAMES);
    write_register(CTRL, 32'h0000_7101);
    commit();
    wait_cycles(FRAME_CYCLES * REALIGN_SLOW_FRAMES);
    write_register(CTRL, 32'h0000_7301);
    commit();
    $display("[%0d] weights frozen", core_cycle);
  endtask

  // Spur of every lane in the last frames before the freeze
  task automatic frozen_levels(longint sync_cycle, logic [31:0] step, real plain[4]);
    int last;
    collect_response(sync_cycle);
    last = response_words.size();
    for (int lane = 0; lane < 4; lane++)
      $display("  lane %0d: spur %0.1f dB in the last %0d frames before the freeze", lane,
               decibels((line_amplitude(lane, last - REALIGN_WINDOW, REALIGN_WINDOW, step, 1) / plain[lane]) ** 2),
               REALIGN_WINDOW);
  endtask

  task automatic run_lms_realign();
    longint first_sync;
    longint sync_cycle;
    longint first_offset_ps[4];
    int settle_frames;
    int shifts[5];
    int worst_lane[5];
    int same_place;
    int last;
    int quarter[4];
    int offset[4];
    real plain[4];
    real shift_db[5];
    real level_db;
    real converged_db;
    real worst_db;
    logic [31:0] step;
    shifts = '{2, 4, 6, 0, 8};
    power_up();
    model_final_taps();
    settle_frames = settle_frames_of_taps(final_taps);

    spur_and_signal(REALIGN_SPUR_OFFSET_HZ, REALIGN_SIGNAL_OFFSET_HZ);
    step = REALIGN_SPUR_FREQ - 8 * REALIGN_NCO_FREQ;
    $display("lms_realign: spur %0.0f LSB %0.0f Hz from 7 fs/4, signal %0.0f LSB %0.0f Hz from it, noise +/-%0d LSB",
             REALIGN_SPUR_LEVEL, REALIGN_SPUR_OFFSET_HZ, REALIGN_SIGNAL_LEVEL, REALIGN_SIGNAL_OFFSET_HZ, REALIGN_NOISE);
    $display("lms_realign: NCO_FREQ 0x%08h, SPUR_FREQ0 0x%08h, spur line at %0.1f Hz, limit %0.1f dB", REALIGN_NCO_FREQ,
             REALIGN_SPUR_FREQ, frequency_hz(step, OUTPUT_RATE_HZ), REALIGN_LIMIT_DB);

    // Measure the spur without the canceller
    write_register(NCO_FREQ, REALIGN_NCO_FREQ);
    write_register(SPUR_FREQ0, REALIGN_SPUR_FREQ);
    write_register(SPUR_CTRL, 32'h1);
    write_register(CTRL, 32'h0000_0001);
    commit();
    first_sync = core_cycle + 40;
    align_without_impulse(first_sync, EARLY);
    for (int lane = 0; lane < 4; lane++)
      first_offset_ps[lane] = u_lanes.origin_ps[lane] - cycle_ps(first_sync);
    capture_response(first_sync, settle_frames + REALIGN_PLAIN_FRAMES);
    check(settling_frames() == settle_frames,
          $sformatf("%0d frames flagged settling, %0d for %0d final taps", settling_frames(), settle_frames, final_taps));
    if (response_words.size() < settle_frames + REALIGN_PLAIN_FRAMES)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      plain[lane] = line_amplitude(lane, settle_frames, REALIGN_PLAIN_FRAMES, step, 1);
      $display("  lane %0d: spur line %0.1f LSB without the canceller", lane, plain[lane]);
    end

    converge_and_freeze();

    // Measure the converged spur on the first grid
    collect_response(first_sync);
    last = response_words.size();
    converged_db = -1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      level_db = decibels((line_amplitude(lane, last - REALIGN_WINDOW, REALIGN_WINDOW, step, 1) / plain[lane]) ** 2);
      converged_db = level_db > converged_db ? level_db : converged_db;
    end
    $display("  first grid, last %0d frames before the freeze: worst lane %0.1f dB", REALIGN_WINDOW, converged_db);

    // Realign d cycles off the first sync's epoch grid
    // A sync at d = 0 right after the first one would agree and realign nothing, so d = 0 comes after
    // d = 6. EARLY places each framed sample at the same point of the window, so it moves by d / 2
    // lane samples.
    foreach (shifts[index]) begin
      sync_cycle = first_sync + EPOCH_CYCLES * ((core_cycle + 200 - first_sync) / EPOCH_CYCLES + 1) + shifts[index];
      wait_until_cycle(sync_cycle - 30);
      $display("[%0d] realignment %0d cycles off the first epoch grid", core_cycle, shifts[index]);
      align_without_impulse(sync_cycle, EARLY);
      same_place = 0;
      for (int lane = 0; lane < 4; lane++)
        if (u_lanes.origin_ps[lane] - cycle_ps(sync_cycle) == first_offset_ps[lane])
          same_place++;
      check(same_place == 4, $sformatf("framed samples %0d lane samples after the first sync's epoch grid",
                                       shifts[index] / 2));
      capture_response(sync_cycle, settle_frames + REALIGN_WINDOW);
      lane_counts(quarter, offset);
      $display("  lane quarter counts %s, offsets %s core cycles", lane_list(quarter), lane_list(offset));
      shift_db[index] = 1000.0;
      worst_lane[index] = -1;
      if (response_words.size() < settle_frames + REALIGN_WINDOW)
        continue;
      shift_db[index] = -1000.0;
      for (int lane = 0; lane < 4; lane++) begin
        level_db = decibels((line_amplitude(lane, settle_frames, REALIGN_WINDOW, step, 1) / plain[lane]) ** 2);
        $display("  lane %0d: spur %0.1f dB", lane, level_db);
        if (level_db > shift_db[index]) begin
          shift_db[index] = level_db;
          worst_lane[index] = lane;
        end
      end
      $display("  shift %0d cycles: worst spur %0.1f dB on lane %0d", shifts[index], shift_db[index], worst_lane[index]);
    end

    // Hold every shift to the limit
    worst_db = -1000.0;
    foreach (shifts[index])
      worst_db = shift_db[index] > worst_db ? shift_db[index] : worst_db;
    $display("FIGURE lms_realign_residual_db %0.1f", worst_db);
    foreach (shifts[index])
      check(shift_db[index] <= REALIGN_LIMIT_DB,
            $sformatf("frozen weights after a realignment %0d cycles off the epoch grid: worst spur %0.1f dB, limit %0.1f dB",
                      shifts[index], shift_db[index], REALIGN_LIMIT_DB));
  endtask

  // ---------------------------------------------------------------- LMS quarter turns per lane

  // Settings of the per-lane quarter run
  // Lanes 0 and 1 rise 0.35 and 0.70 core periods after the even core edges, lanes 2 and 3 1.30 and
  // 1.65 periods after them, and the first sync is on an even edge. A sync moved by an odd count then
  // moves the framed samples of lanes 0 and 1 one lane sample further than those of lanes 2 and 3.
  // Lane 3 takes the late lane edge of the window in the second case.
  localparam int QUARTER_PHASE_PERCENT [4] = '{35, 70, 130, 165};
  localparam int QUARTER_ODD_SHIFTS [4] = '{1, 3, 5, 7};
  localparam int QUARTER_EDGE_SHIFTS [2] = '{2, 4};
  localparam int QUARTER_EDGE_LANE = 3;

  // Half of the sync window that holds a lane's framed sample, 0 for the early one
  function automatic int window_half(int lane, longint sync_cycle);
    return int'((u_lanes.origin_ps[lane] - cycle_ps(sync_cycle)) / (2 * core_ps));
  endfunction

  // Realign with each lane placed and check where its framed sample lands
  // A lane's move is counted from the samples that the lane sends, from its framed sample at the first
  // sync to the new one, and must be the count that the placement intends.
  task automatic lane_move(string what, longint first_sync, int shift, int placement[4], int first_half[4],
                           int move_extra[4], int frames, output longint sync_cycle);
    longint epochs;
    longint moved;
    longint intended;
    int half;
    sync_cycle = first_sync + EPOCH_CYCLES * ((core_cycle + 200 - first_sync) / EPOCH_CYCLES + 1) + shift;
    epochs = (sync_cycle - first_sync) / EPOCH_CYCLES;
    wait_until_cycle(sync_cycle - 30);
    $display("[%0d] %s: realignment %0d epochs and %0d cycles after the first sync", core_cycle, what, epochs, shift);
    align_lanes_without_impulse(sync_cycle, placement);
    capture_response(sync_cycle, frames);

    // Check each lane's window half and move
    for (int lane = 0; lane < 4; lane++) begin
      half = window_half(lane, sync_cycle);
      moved = u_lanes.framed_count[lane] - u_lanes.first_framed_count[lane];
      intended = 512 * epochs + (shift + move_extra[lane]) / 2;
      check(half == (placement[lane] == LATE ? 1 - first_half[lane] : first_half[lane]) && moved == intended,
            $sformatf("%s, lane %0d: framed sample in the %s half of the window (%s at the first sync), moved by 512 * %0d + %0d lane samples, %0d intended",
                      what, lane, half == 0 ? "early" : "late", first_half[lane] == 0 ? "early" : "late", epochs,
                      moved - 512 * epochs, intended - 512 * epochs));
    end
  endtask

  // Realign with each lane placed and measure the spur on every lane
  task automatic quarter_move(string what, longint first_sync, int shift, int placement[4], int first_half[4],
                              int move_extra[4], int settle_frames, logic [31:0] step, real plain[4],
                              inout real worst_db);
    longint sync_cycle;
    int quarter[4];
    int offset[4];
    real level_db;
    lane_move(what, first_sync, shift, placement, first_half, move_extra, settle_frames + REALIGN_WINDOW, sync_cycle);
    lane_counts(quarter, offset);
    if (response_words.size() < settle_frames + REALIGN_WINDOW) begin
      worst_db = 1000.0;
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      level_db = decibels((line_amplitude(lane, settle_frames, REALIGN_WINDOW, step, 1) / plain[lane]) ** 2);
      check(level_db <= REALIGN_LIMIT_DB,
            $sformatf("%s, shift %0d, lane %0d, q %0d, offset %0d: frozen weights leave the spur at %0.1f dB, limit %0.1f dB",
                      what, shift, lane, quarter[lane], offset[lane], level_db, REALIGN_LIMIT_DB));
      worst_db = level_db > worst_db ? level_db : worst_db;
    end
  endtask

  task automatic run_lms_lane_quarter();
    longint first_sync;
    int settle_frames;
    int early[4];
    int first_half[4];
    int odd_extra[4];
    int edge_placement[4];
    int edge_extra[4];
    real plain[4];
    real worst_db;
    logic [31:0] step;

    // Place the lane clocks against the even core edges
    for (int lane = 0; lane < 4; lane++) begin
      set_lane_phase(lane, 0, core_ps * QUARTER_PHASE_PERCENT[lane] / 100);
      early[lane] = EARLY;
      odd_extra[lane] = lane < 2 ? 1 : -1;
      edge_placement[lane] = lane == QUARTER_EDGE_LANE ? LATE : EARLY;
      edge_extra[lane] = lane == QUARTER_EDGE_LANE ? 2 : 0;
    end
    power_up();
    model_final_taps();
    settle_frames = settle_frames_of_taps(final_taps);

    spur_and_signal(REALIGN_SPUR_OFFSET_HZ, REALIGN_SIGNAL_OFFSET_HZ);
    step = REALIGN_SPUR_FREQ - 8 * REALIGN_NCO_FREQ;
    $display("lms_lane_quarter: lane clocks %0d, %0d, %0d and %0d hundredths of a core period after the even core edges",
             QUARTER_PHASE_PERCENT[0], QUARTER_PHASE_PERCENT[1], QUARTER_PHASE_PERCENT[2], QUARTER_PHASE_PERCENT[3]);
    $display("lms_lane_quarter: spur %0.0f LSB %0.0f Hz from 7 fs/4, signal %0.0f LSB %0.0f Hz from it, noise +/-%0d LSB, limit %0.1f dB",
             REALIGN_SPUR_LEVEL, REALIGN_SPUR_OFFSET_HZ, REALIGN_SIGNAL_LEVEL, REALIGN_SIGNAL_OFFSET_HZ, REALIGN_NOISE,
             REALIGN_LIMIT_DB);

    // Measure the spur without the canceller
    write_register(NCO_FREQ, REALIGN_NCO_FREQ);
    write_register(SPUR_FREQ0, REALIGN_SPUR_FREQ);
    write_register(SPUR_CTRL, 32'h1);
    write_register(CTRL, 32'h0000_0001);
    commit();
    first_sync = core_cycle + 40;
    first_sync += first_sync % 2;
    align_without_impulse(first_sync, EARLY);
    for (int lane = 0; lane < 4; lane++) begin
      first_half[lane] = window_half(lane, first_sync);
      check(u_lanes.origin_ps[lane] - cycle_ps(first_sync) == core_ps * QUARTER_PHASE_PERCENT[lane] / 100,
            $sformatf("lane %0d: framed sample %0d hundredths of a core period after the first sync", lane,
                      QUARTER_PHASE_PERCENT[lane]));
    end
    capture_response(first_sync, settle_frames + REALIGN_PLAIN_FRAMES);
    if (response_words.size() < settle_frames + REALIGN_PLAIN_FRAMES)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      plain[lane] = line_amplitude(lane, settle_frames, REALIGN_PLAIN_FRAMES, step, 1);
      $display("  lane %0d: spur line %0.1f LSB without the canceller", lane, plain[lane]);
    end

    converge_and_freeze();

    frozen_levels(first_sync, step, plain);

    // Realign by odd counts with every framed sample in the same half of the window
    // Lanes 0 and 1 move by (d + 1) / 2 lane samples, lanes 2 and 3 by (d - 1) / 2.
    worst_db = -1000.0;
    foreach (QUARTER_ODD_SHIFTS[index])
      quarter_move("odd move", first_sync, QUARTER_ODD_SHIFTS[index], early, first_half, odd_extra, settle_frames, step,
                   plain, worst_db);

    // Realign by even counts with lane 3 on the other edge of the window
    // This case goes on from the same frozen weights and lane phases, without a power-up of its own.
    // Lane 3's framed sample was on the early edge at the first sync and takes the late one here, so
    // it moves by d / 2 + 1 lane samples and the other lanes by d / 2.
    foreach (QUARTER_EDGE_SHIFTS[index])
      quarter_move("edge change", first_sync, QUARTER_EDGE_SHIFTS[index], edge_placement, first_half, edge_extra,
                   settle_frames, step, plain, worst_db);
    $display("FIGURE lms_lane_quarter_residual_db %0.1f", worst_db);
  endtask

  // ---------------------------------------------------------------- LMS spur below the channel centre

  // Settings of the run with a spur below the channel centre
  // SPUR_FREQ0 is the negative of the realignment run's, 150 kHz below 7 fs/4. Each move shifts the
  // frame grid against the spur's phase by a count that is no multiple of 64 core cycles. The odd move
  // takes lanes 0 and 1 one lane sample further than lanes 2 and 3.
  localparam logic [31:0] BELOW_SPUR_FREQ = 32'hEF2A_C897;
  localparam real BELOW_SPUR_OFFSET_HZ = -150.0e3;
  localparam real BELOW_SIGNAL_OFFSET_HZ = 300.0e3;
  localparam int BELOW_SHIFTS [4] = '{2, 4, 32, 1};

  task automatic run_lms_spur_below();
    longint first_sync;
    int settle_frames;
    int early[4];
    int first_half[4];
    int move_extra[4];
    real plain[4];
    real worst_db;
    logic [31:0] step;

    // Place the lane clocks against the even core edges
    for (int lane = 0; lane < 4; lane++) begin
      set_lane_phase(lane, 0, core_ps * QUARTER_PHASE_PERCENT[lane] / 100);
      early[lane] = EARLY;
    end
    power_up();
    model_final_taps();
    settle_frames = settle_frames_of_taps(final_taps);
    spur_and_signal(BELOW_SPUR_OFFSET_HZ, BELOW_SIGNAL_OFFSET_HZ);
    step = BELOW_SPUR_FREQ - 8 * REALIGN_NCO_FREQ;
    $display("lms_spur_below: spur %0.0f LSB %0.0f Hz from 7 fs/4, signal %0.0f LSB %0.0f Hz from it, noise +/-%0d LSB",
             REALIGN_SPUR_LEVEL, BELOW_SPUR_OFFSET_HZ, REALIGN_SIGNAL_LEVEL, BELOW_SIGNAL_OFFSET_HZ, REALIGN_NOISE);
    $display("lms_spur_below: NCO_FREQ 0x%08h, SPUR_FREQ0 0x%08h, spur line at %0.1f Hz, limit %0.1f dB",
             REALIGN_NCO_FREQ, BELOW_SPUR_FREQ, frequency_hz(step, OUTPUT_RATE_HZ), REALIGN_LIMIT_DB);

    // Measure the spur without the canceller
    write_register(NCO_FREQ, REALIGN_NCO_FREQ);
    write_register(SPUR_FREQ0, BELOW_SPUR_FREQ);
    write_register(SPUR_CTRL, 32'h1);
    write_register(CTRL, 32'h0000_0001);
    commit();
    first_sync = core_cycle + 40;
    first_sync += first_sync % 2;
    align_without_impulse(first_sync, EARLY);
    for (int lane = 0; lane < 4; lane++)
      first_half[lane] = window_half(lane, first_sync);
    capture_response(first_sync, settle_frames + REALIGN_PLAIN_FRAMES);
    if (response_words.size() < settle_frames + REALIGN_PLAIN_FRAMES)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      plain[lane] = line_amplitude(lane, settle_frames, REALIGN_PLAIN_FRAMES, step, 1);
      $display("  lane %0d: spur line %0.1f LSB without the canceller", lane, plain[lane]);
    end

    converge_and_freeze();
    frozen_levels(first_sync, step, plain);

    // Realign by each shift with every framed sample in the same half of the window
    worst_db = -1000.0;
    foreach (BELOW_SHIFTS[index]) begin
      for (int lane = 0; lane < 4; lane++)
        move_extra[lane] = BELOW_SHIFTS[index] % 2 == 0 ? 0 : lane < 2 ? 1 : -1;
      quarter_move("spur below the centre", first_sync, BELOW_SHIFTS[index], early, first_half, move_extra,
                   settle_frames, step, plain, worst_db);
    end
    $display("FIGURE lms_spur_below_residual_db %0.1f", worst_db);
  endtask

  // ---------------------------------------------------------------- LMS after a SPUR_FREQ change

  // Settings of the run with SPUR_FREQ changed between two realignments
  // Realignment A puts lane 3's framed sample on the other lane edge of the window, so its offset is
  // 2 core cycles while SPUR_FREQ0 changes and the weights converge. Realignment B puts it back, so
  // every offset is 0 again.
  localparam logic [31:0] STEP_FIRST_SPUR_FREQ = 32'h059C_67CE;
  localparam logic [31:0] STEP_SPUR_FREQ = 32'h4354_DDA2;
  localparam real STEP_SPUR_OFFSET_HZ = 600.0e3;
  localparam real STEP_SIGNAL_OFFSET_HZ = -300.0e3;
  localparam int STEP_FIRST_SHIFT = 2;
  localparam int STEP_SECOND_SHIFT = 4;

  task automatic run_lms_spur_step();
    longint first_sync;
    longint moved_sync;
    int settle_frames;
    int early[4];
    int edge_placement[4];
    int edge_extra[4];
    int no_extra[4];
    int first_half[4];
    int quarter[4];
    int offset[4];
    real plain[4];
    real worst_db;
    logic [31:0] step;

    // Place the lane clocks against the even core edges
    for (int lane = 0; lane < 4; lane++) begin
      set_lane_phase(lane, 0, core_ps * QUARTER_PHASE_PERCENT[lane] / 100);
      early[lane] = EARLY;
      edge_placement[lane] = lane == QUARTER_EDGE_LANE ? LATE : EARLY;
      edge_extra[lane] = lane == QUARTER_EDGE_LANE ? 2 : 0;
      no_extra[lane] = 0;
    end
    power_up();
    model_final_taps();
    settle_frames = settle_frames_of_taps(final_taps);
    spur_and_signal(STEP_SPUR_OFFSET_HZ, STEP_SIGNAL_OFFSET_HZ);
    step = STEP_SPUR_FREQ - 8 * REALIGN_NCO_FREQ;
    $display("lms_spur_step: spur %0.0f LSB %0.0f Hz from 7 fs/4, signal %0.0f LSB %0.0f Hz from it, noise +/-%0d LSB",
             REALIGN_SPUR_LEVEL, STEP_SPUR_OFFSET_HZ, REALIGN_SIGNAL_LEVEL, STEP_SIGNAL_OFFSET_HZ, REALIGN_NOISE);
    $display("lms_spur_step: NCO_FREQ 0x%08h, SPUR_FREQ0 0x%08h, then 0x%08h after realignment A, spur line at %0.1f Hz, limit %0.1f dB",
             REALIGN_NCO_FREQ, STEP_FIRST_SPUR_FREQ, STEP_SPUR_FREQ, frequency_hz(step, OUTPUT_RATE_HZ), REALIGN_LIMIT_DB);

    // Align with the first SPUR_FREQ0 and the canceller off
    write_register(NCO_FREQ, REALIGN_NCO_FREQ);
    write_register(SPUR_FREQ0, STEP_FIRST_SPUR_FREQ);
    write_register(SPUR_CTRL, 32'h1);
    write_register(CTRL, 32'h0000_0001);
    commit();
    first_sync = core_cycle + 40;
    first_sync += first_sync % 2;
    align_without_impulse(first_sync, EARLY);
    for (int lane = 0; lane < 4; lane++)
      first_half[lane] = window_half(lane, first_sync);

    // Move lane 3 to the other lane edge of the window
    lane_move("realignment A", first_sync, STEP_FIRST_SHIFT, edge_placement, first_half, edge_extra, 1, moved_sync);
    lane_counts(quarter, offset);
    check(offset[0] == 0 && offset[1] == 0 && offset[2] == 0 && (offset[3] == 2 || offset[3] == -2),
          $sformatf("realignment A: lane offsets %s core cycles, lane 3 at 2 or -2", lane_list(offset)));

    // Change SPUR_FREQ0 after the release of realignment A, between two releases, and measure the spur
    // without the canceller
    write_register(SPUR_FREQ0, STEP_SPUR_FREQ);
    commit();
    $display("[%0d] SPUR_FREQ0 0x%08h loaded %0d cycles after the sync of realignment A", core_cycle, STEP_SPUR_FREQ,
             2 * u_axi.write_accept_cycle + 2 - moved_sync);
    capture_response(moved_sync, settle_frames + REALIGN_PLAIN_FRAMES);
    if (response_words.size() < settle_frames + REALIGN_PLAIN_FRAMES)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      plain[lane] = line_amplitude(lane, settle_frames, REALIGN_PLAIN_FRAMES, step, 1);
      $display("  lane %0d: spur line %0.1f LSB without the canceller", lane, plain[lane]);
    end

    converge_and_freeze();
    frozen_levels(moved_sync, step, plain);

    // Put lane 3 back on its lane edge of the first sync
    worst_db = -1000.0;
    quarter_move("realignment B", first_sync, STEP_SECOND_SHIFT, early, first_half, no_extra, settle_frames, step,
                 plain, worst_db);
    $display("FIGURE lms_spur_step_residual_db %0.1f", worst_db);
  endtask

  // ---------------------------------------------------------------- LMS step size at the slot start

  // Settings of the step size run
  // The tone counts samples from the framed one, so both passes carry the same input frame for frame.
  localparam logic [31:0] SLOT_SPUR_FREQ [2] = '{32'h0A19_87A5, 32'h1234_5678};
  localparam real SLOT_TONE_OFFSET_HZ = 90.0e3;
  localparam real SLOT_TONE_LEVEL = 3000.0;
  localparam logic [31:0] SLOT_CTRL = 32'h0000_2101;
  localparam logic [31:0] SLOT_MU_CTRL = 32'h0000_0101;
  localparam logic [31:0] SLOT_FREEZE_CTRL = 32'h0000_0301;
  localparam int SLOT_LANE = 2;
  localparam int SLOT_MU_FRAMES = 10;
  localparam int SLOT_FREEZE_FRAMES = 12;
  localparam int SLOT_TAIL_FRAMES = 8;
  localparam int SLOT_RESYNC_SHIFT = 8;

  // Slot start of a lane of a frame, from the sync
  function automatic longint slot_start(int frame, int lane);
    return SYNC_TO_REFERENCE + REFERENCE_TO_SLOT + FRAME_CYCLES * frame + SLOT_CYCLES * lane;
  endfunction

  // Run the model over the pass with the canceller off
  // The step size changes from lane output mu_output on, and the weights freeze after freeze_lanes
  // lanes of frame freeze_frame.
  task automatic slot_model(int frames, longint spur_cycles, int quarter[4], int offset[4], int mu_output,
                            int freeze_frame, int freeze_lanes);
    logic [WORDS*16-1:0] expected;
    int lanes;
    for (int lane = 0; lane < 4; lane++)
      for (int spur = 0; spur < 3; spur++)
        model_weight[lane][spur] = '{0, 0};
    mu_change_output = mu_output;
    mu_change_value = SLOT_MU_CTRL[15:12];
    model_words.delete();
    for (int frame = 0; frame < frames; frame++) begin
      lanes = frame < freeze_frame ? 4 : frame == freeze_frame ? freeze_lanes : 0;
      model_frame(plain_words[frame], frame, spur_cycles + FRAME_CYCLES * frame, quarter, offset, lanes, expected);
      model_words.push_back(expected);
    end
    mu_change_output = -1;
  endtask

  // Count the frames in which the port differs from the model, or two models differ
  function automatic int slot_differences(logic [WORDS*16-1:0] seen[$], logic [WORDS*16-1:0] expected[$],
                                          output int first);
    int count;
    count = 0;
    first = -1;
    foreach (expected[frame])
      if (frame >= seen.size() || (seen[frame] & {16'h0400, {(WORDS-1)*16{1'b1}}}) !== expected[frame]) begin
        count++;
        if (first < 0)
          first = frame;
      end
    return count;
  endfunction

  task automatic run_lms_mu_slot();
    longint plain_sync;
    longint cancelled_sync;
    longint plain_load;
    longint mu_load;
    longint freeze_load;
    longint spur_cycles;
    int settle_frames;
    int mu_frame;
    int freeze_frame;
    int frames;
    int quarter[4];
    int offset[4];
    int same_input;
    int mismatches;
    int first_difference;
    int early_mu;
    int early_freeze;
    logic [WORDS*16-1:0] expected_words[$];
    power_up();

    // Tone on every lane, on spur 0's line
    u_lanes.use_file = 0;
    u_lanes.impulse_index = -1;
    u_lanes.tone_from_origin = 1;
    u_lanes.tone_count = 1;
    u_lanes.tone_amplitude[0] = SLOT_TONE_LEVEL;
    u_lanes.tone_cycles[0] = 1.75 + SLOT_TONE_OFFSET_HZ / ADC_RATE_HZ;
    u_lanes.tone_phase[0] = 0.2;

    // Model settings
    model_final_taps();
    model_sine_table();
    case_config[CASE_NCO_FREQ] = 32'h0;
    case_config[CASE_NCO_DRIFT] = 32'h0;
    case_config[CASE_CTRL] = SLOT_CTRL;
    case_config[CASE_SPUR_FREQ0] = SLOT_SPUR_FREQ[0];
    case_config[CASE_SPUR_FREQ0 + 1] = SLOT_SPUR_FREQ[1];
    case_config[CASE_SPUR_FREQ0 + 2] = 32'h0;
    case_config[CASE_SPUR_CTRL] = 32'h3;
    model_nco_phases();
    settle_frames = settle_frames_of_taps(final_taps);
    mu_frame = settle_frames + SLOT_MU_FRAMES;
    freeze_frame = mu_frame + SLOT_FREEZE_FRAMES;
    frames = freeze_frame + SLOT_TAIL_FRAMES;
    $display("lms_mu_slot: tone of %0.0f LSB %0.0f Hz from 7 fs/4, CTRL 0x%08h, SPUR_FREQ0 0x%08h, SPUR_FREQ1 0x%08h",
             SLOT_TONE_LEVEL, SLOT_TONE_OFFSET_HZ, SLOT_CTRL, SLOT_SPUR_FREQ[0], SLOT_SPUR_FREQ[1]);
    $display("lms_mu_slot: CTRL 0x%08h in lane %0d's slot of frame %0d, then 0x%08h in frame %0d, %0d frames",
             SLOT_MU_CTRL, SLOT_LANE, mu_frame, SLOT_FREEZE_CTRL, freeze_frame, frames);

    // Pass with the canceller off
    write_register(SPUR_FREQ0, SLOT_SPUR_FREQ[0]);
    write_register(SPUR_FREQ0 + 4, SLOT_SPUR_FREQ[1]);
    write_register(SPUR_CTRL, 32'h3);
    write_register(CTRL, SLOT_CTRL & ~32'h100);
    commit();
    plain_load = 2 * u_axi.write_accept_cycle + 2;
    plain_sync = core_cycle + 40;
    $display("[%0d] pass with the canceller disabled", core_cycle);
    align_without_impulse(plain_sync, EARLY);
    wait_until_cycle(plain_sync + SYNC_TO_HEADER + FRAME_CYCLES * frames + 16);
    collect_response(plain_sync);
    plain_words = response_words;

    // Pass with the canceller on
    // The sync lies 8 cycles off the first one's epoch grid, so it realigns and moves every framed sample
    // by 512 k + 4 lane samples, which is no quarter turn and no offset. The canceller is enabled while
    // the frames settle, so the weights are still 0.
    cancelled_sync = plain_sync + EPOCH_CYCLES * ((core_cycle + 240 - plain_sync) / EPOCH_CYCLES + 1) + SLOT_RESYNC_SHIFT;
    wait_until_cycle(cancelled_sync - 30);
    $display("[%0d] pass with the canceller enabled", core_cycle);
    align_without_impulse(cancelled_sync, EARLY);
    wait_until_cycle(cancelled_sync + SYNC_TO_REFERENCE + FRAME_CYCLES * 8);
    write_register(CTRL, SLOT_CTRL);
    commit();

    // Change the step size, then freeze, each before lane 2's weight steps
    write_register(CTRL, SLOT_MU_CTRL);
    mu_load = cancelled_sync + slot_start(mu_frame, SLOT_LANE) + 11;
    mu_load += mu_load % 2;
    commit_loading_at(mu_load);
    $display("  CTRL 0x%08h loads %0d cycles after lane %0d's slot start in frame %0d", SLOT_MU_CTRL,
             mu_load - cancelled_sync - slot_start(mu_frame, SLOT_LANE), SLOT_LANE, mu_frame);
    write_register(CTRL, SLOT_FREEZE_CTRL);
    freeze_load = cancelled_sync + slot_start(freeze_frame, SLOT_LANE) + 11;
    freeze_load += freeze_load % 2;
    commit_loading_at(freeze_load);
    $display("  CTRL 0x%08h loads %0d cycles after lane %0d's slot start in frame %0d", SLOT_FREEZE_CTRL,
             freeze_load - cancelled_sync - slot_start(freeze_frame, SLOT_LANE), SLOT_LANE, freeze_frame);
    wait_until_cycle(cancelled_sync + SYNC_TO_HEADER + FRAME_CYCLES * frames + 16);
    collect_response(cancelled_sync);
    cancelled_words = response_words;
    if (plain_words.size() < frames || cancelled_words.size() < frames) begin
      fail($sformatf("%0d and %0d frames for %0d", plain_words.size(), cancelled_words.size(), frames));
      return;
    end

    // Check that both passes carry the same input
    same_input = 0;
    for (int frame = 0; frame < settle_frames; frame++)
      if (plain_words[frame][(WORDS-1)*16-1:0] === cancelled_words[frame][(WORDS-1)*16-1:0])
        same_input++;
    check(same_input == settle_frames,
          $sformatf("%0d settling frames of both passes identical (%0d differ)", settle_frames, settle_frames - same_input));

    // Check that the slot start decides, with the model taking each change one lane early
    spur_cycles = cancelled_sync + SYNC_TO_REFERENCE - 1 - plain_load;
    lane_counts(quarter, offset);
    $display("  lane quarter counts %s, offsets %s core cycles", lane_list(quarter), lane_list(offset));
    slot_model(frames, spur_cycles, quarter, offset, 4 * mu_frame + SLOT_LANE + 1, freeze_frame, SLOT_LANE + 1);
    expected_words = model_words;
    slot_model(frames, spur_cycles, quarter, offset, 4 * mu_frame + SLOT_LANE, freeze_frame, SLOT_LANE + 1);
    early_mu = slot_differences(model_words, expected_words, first_difference);
    slot_model(frames, spur_cycles, quarter, offset, 4 * mu_frame + SLOT_LANE + 1, freeze_frame, SLOT_LANE);
    early_freeze = slot_differences(model_words, expected_words, first_difference);
    check(early_mu > 0 && early_freeze > 0,
          $sformatf("model differs in %0d frames with mu 0 from lane %0d's slot, in %0d with the freeze from it",
                    early_mu, SLOT_LANE, early_freeze));

    // Compare every frame with the model
    mismatches = slot_differences(cancelled_words, expected_words, first_difference);
    if (first_difference >= 0)
      fail($sformatf("frame %0d differs from the model\n  seen     %h\n  expected %h", first_difference,
                     cancelled_words[first_difference] & {16'h0400, {(WORDS-1)*16{1'b1}}},
                     expected_words[first_difference]));
    check(mismatches == 0,
          $sformatf("%0d frames bit-exact against the model, mu %0d through lane %0d's slot of frame %0d and %0d from lane %0d's, the freeze from lane %0d's slot of frame %0d (%0d differ)",
                    frames, SLOT_CTRL[15:12], SLOT_LANE, mu_frame, SLOT_MU_CTRL[15:12], SLOT_LANE + 1, SLOT_LANE + 1,
                    freeze_frame, mismatches));
  endtask

  // ---------------------------------------------------------------- realigned flag

  // Old-grid frame that a second realignment follows, in frames after the first realignment
  localparam int FLAG_OLD_FRAME = 3;

  // Outcomes of the flag passes, checked at the end of the run
  string flag_what[$];
  bit flag_passed[$];

  task automatic flag_outcome(bit passed, string what);
    flag_what.push_back(what);
    flag_passed.push_back(passed);
    $display("  %s: %s", what, passed ? "as specified" : "NOT as specified");
  endtask

  // One pass of the realigned flag run
  // A first realignment at A starts a grid whose frame launches its header at edge F. A second one at
  // B = F - 12 - gap releases gap cycles before F, after that frame has started and before it is sent.
  // Case 0 has frames off at A, so A's flag is still pending at F, and a COMMIT that loads 57 cycles
  // before F turns them on for F's frame alone. Case 1 keeps frames on and takes frame 0 of A's grid as
  // F. Case 2 keeps frames on and takes a later frame, with no flag pending.
  task automatic flag_pass(int flag_case, int gap, inout longint last_sync);
    longint first_sync;
    longint second_sync;
    longint old_header;
    longint new_header;
    int old_index;
    int new_index;
    int earlier;
    int between;
    int old_frame;
    int placements[4];
    string name;
    string flagged;
    placements = '{EARLY, EARLY, EARLY, EARLY};
    old_frame = flag_case == 1 ? 0 : FLAG_OLD_FRAME;
    name = "no flag pending";
    flagged = "without";
    if (flag_case == 0)
      name = "flag pending with frames off";
    if (flag_case == 1)
      name = "two realignments close together";
    if (flag_case != 2)
      flagged = "with";

    // Turn frames off
    if (flag_case == 0) begin
      write_register(CTRL, 32'h0000_0000);
      commit();
      wait_cycles(2 * FRAME_CYCLES);
    end

    // First realignment on an even edge off the last grid
    first_sync = core_cycle + 100;
    first_sync += first_sync % 2;
    if ((first_sync - last_sync) % EPOCH_CYCLES == 0)
      first_sync += 2;
    old_header = first_sync + SYNC_TO_HEADER - 1 + FRAME_CYCLES * old_frame;
    second_sync = old_header - 12 - gap;
    $display("[%0d] %s, release %0d cycles before the header: syncs at %0d and %0d, old-grid header at %0d",
             core_cycle, name, gap, first_sync, second_sync, old_header);
    align_without_impulse(first_sync, EARLY);

    // Stage frames on and place the lanes for the second sync
    if (flag_case == 0)
      write_register(CTRL, 32'h0000_0001);
    wait_until_cycle(first_sync + 40);
    place_lanes(second_sync, placements);
    if (flag_case == 0)
      commit_loading_at(old_header - 57);
    send_sync(second_sync);
    last_sync = second_sync;
    new_header = second_sync + SYNC_TO_HEADER - 1;
    wait_until_cycle(new_header + 2 * FRAME_CYCLES);

    // Find the old-grid frame and the new grid's first frames
    old_index = -1;
    new_index = -1;
    earlier = 0;
    between = 0;
    foreach (u_monitor.frame_cycle[index]) begin
      if (u_monitor.frame_cycle[index] == old_header + 1)
        old_index = index;
      else if (u_monitor.frame_cycle[index] == new_header + 1)
        new_index = index;
      else if (u_monitor.frame_cycle[index] < old_header + 1 && flag_case == 0)
        earlier++;
      else if (u_monitor.frame_cycle[index] > old_header + 1 && u_monitor.frame_cycle[index] < new_header + 1)
        between++;
    end
    $display("  old-grid frame %0d header 0x%04h, new grid frame 0 header 0x%04h, frame 1 header 0x%04h", old_frame,
             old_index >= 0 ? header(u_monitor.frame_words[old_index]) : 16'hxxxx,
             new_index >= 0 ? header(u_monitor.frame_words[new_index]) : 16'hxxxx,
             new_index >= 0 && new_index + 1 < u_monitor.frame_cycle.size() ?
             header(u_monitor.frame_words[new_index + 1]) : 16'hxxxx);

    // Record the outcomes
    if (flag_case == 0)
      flag_outcome(earlier == 0, $sformatf("%s, gap %0d: no frame sent before the old-grid frame", name, gap));
    flag_outcome(old_index >= 0 && header(u_monitor.frame_words[old_index])[11] === (flag_case != 2),
                 $sformatf("%s, gap %0d: old-grid frame %0d sent %s the realigned flag", name, gap, old_frame, flagged));
    flag_outcome(between == 0 && new_index >= 0 && header(u_monitor.frame_words[new_index])[11] === 1'b1,
                 $sformatf("%s, gap %0d: next frame sent is the new grid's frame 0, with the realigned flag", name, gap));
    flag_outcome(new_index >= 0 && new_index + 1 < u_monitor.frame_cycle.size() &&
                 header(u_monitor.frame_words[new_index + 1])[11] === 1'b0,
                 $sformatf("%s, gap %0d: new grid's frame 1 without the realigned flag", name, gap));
  endtask

  task automatic run_realign_flag();
    longint last_sync;
    int gaps[3];
    gaps = '{2, 7, 12};
    power_up();
    last_sync = 0;
    for (int flag_case = 0; flag_case < 3; flag_case++)
      foreach (gaps[index])
        flag_pass(flag_case, gaps[index], last_sync);
    foreach (flag_what[index])
      check(flag_passed[index], flag_what[index]);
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
    // The lane's storage holds at most five samples, so it runs dry about 10 cycles after the
    // clock stops, before the 16 cycles that report a stopped clock, and the lane underflows
    // while it is still aligned.
    add_tone(2000.0, 4.0, 0.0);
    write_register(STICKY, 32'h0001_ffff);
    $display("[%0d] lane 1 clock stopped for 40 cycles", core_cycle);
    u_lanes.halted[1] = 1;
    wait_cycles(40);
    u_lanes.halted[1] = 0;
    wait_cycles(20);
    expect_register(STICKY, 32'h0001_ffff, 32'h0000_0220, "underflow and stopped flags of lane 1 alone");
    expect_register(STATUS, 32'h0000_00f0, 32'h0000_00d0, "only lane 1 not aligned after its clock stopped");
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

  // ---------------------------------------------------------------- AXI reset

  localparam logic [31:0] LMS_CTRL = 32'h0000_0101;

  longint axi_reset_fall_ps;
  longint axi_reset_entry_ps = -1;
  longint entry_delay_ps = -1;

  // Take the time through a variable
  // The simulator truncates $realtime to whole nanoseconds inside a wider expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Check the lms_active flag of the frames that start in a range of cycles
  task automatic check_lms_active(longint first_cycle, longint last_cycle, bit expected, string what);
    int matching;
    int differing;
    matching = 0;
    differing = 0;
    foreach (u_monitor.frame_cycle[index])
      if (u_monitor.frame_cycle[index] >= first_cycle && u_monitor.frame_cycle[index] < last_cycle) begin
        if (header(u_monitor.frame_words[index])[9] === expected)
          matching++;
        else
          differing++;
      end
    check(matching > 0 && differing == 0,
          $sformatf("%s: %0d frames with lms_active %b, %0d without", what, matching, expected, differing));
  endtask

  // Check that no frame was lost since the monitor was cleared
  task automatic check_frame_grid(string what);
    int gaps;
    gaps = 0;
    for (int index = 1; index < u_monitor.frame_cycle.size(); index++)
      if (u_monitor.frame_cycle[index] - u_monitor.frame_cycle[index - 1] != FRAME_CYCLES)
        gaps++;
    check(u_monitor.frame_cycle.size() > 1 && gaps == 0,
          $sformatf("%s: %0d frames %0d cycles apart, %0d gaps", what, u_monitor.frame_cycle.size(), FRAME_CYCLES, gaps));
  endtask

  // Stage the canceller on spur 0, which sets lms_active in every frame once committed
  task automatic stage_lms();
    write_register(SPUR_FREQ0, 32'h0400_0000);
    write_register(SPUR_CTRL, 32'h0000_0001);
    write_register(CTRL, LMS_CTRL);
  endtask

  // Time the slave's entry into reset
  // s_axi_arready is the output that times it. With no read pending it is 1 until the slave enters
  // reset, and it keeps the synchronized reset, whereas a pending response clears s_axi_bvalid and
  // s_axi_rvalid at the fall and a pending read or write holds the readies low before it.
  always @(negedge s_axi_arready)
    if (s_axi_aresetn === 1'b0 && axi_reset_entry_ps < 0)
      axi_reset_entry_ps = now_ps();

  // Response valids from the fall of s_axi_aresetn
  // The fall and every core_clk edge while s_axi_aresetn is low each start a sample 1 ps later, so the
  // valids are seen right after the fall and after both edges of every axi_clk cycle.
  bit valid_watch = 0;
  int valid_samples;
  int valids_high;
  logic bvalid_at_fall;
  logic rvalid_at_fall;
  logic [1:0] bresp_at_fall;

  task automatic sample_valids();
    #0.001;
    if (valid_watch && s_axi_aresetn === 1'b0) begin
      valid_samples++;
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        valids_high++;
        if (valids_high == 1)
          $display("  s_axi_bvalid %b s_axi_rvalid %b at s_axi_aresetn + %0.3f ns", s_axi_bvalid, s_axi_rvalid,
                   (now_ps() - axi_reset_fall_ps) / 1000.0);
      end
    end
  endtask

  always @(negedge s_axi_aresetn or posedge core_clk or negedge core_clk)
    if (valid_watch && s_axi_aresetn === 1'b0)
      fork
        sample_valids();
      join_none

  // Lower s_axi_aresetn at an offset from the next handshake of write_across_reset
  task automatic axi_reset_after_handshake(int handshakes_before, longint offset_ps, output longint handshake_ps,
                                           output longint handshake_cycle);
    wait (u_axi.write_handshakes != handshakes_before);
    handshake_ps = now_ps();
    handshake_cycle = core_cycle;
    #(offset_ps / 1000.0);
    bvalid_at_fall = s_axi_bvalid;
    rvalid_at_fall = s_axi_rvalid;
    bresp_at_fall = s_axi_bresp;
    axi_reset_entry_ps = -1;
    valid_samples = 0;
    valids_high = 0;
    valid_watch = 1;
    s_axi_aresetn = 1'b0;
    axi_reset_fall_ps = now_ps();
  endtask

  // Hold the AXI reset for six axi_clk edges, then write and read in the first cycle after it
  // With a response pending at the fall the readies are low already, so the entry into reset is taken
  // as entry_delay_ps after the fall, which a run of the same phase without a pending response measured.
  task automatic hold_axi_reset(longint handshake_ps, logic [31:0] drift, bit pending = 0);
    longint first_cycle;
    int outputs_high;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    outputs_high = 0;
    if (pending)
      axi_reset_entry_ps = axi_reset_fall_ps + entry_delay_ps;

    // Hold for six axi_clk edges
    for (int count = 1; count <= 6; count++) begin
      @(posedge axi_clk);
      #1.0;
      if (axi_reset_entry_ps >= 0 && now_ps() > axi_reset_entry_ps &&
          {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        outputs_high++;
    end
    if (pending) begin
      $display("  slave in reset from handshake + %0.3f ns, s_axi_aresetn + %0.3f ns, as timed without a pending response",
               (axi_reset_entry_ps - handshake_ps) / 1000.0, (axi_reset_entry_ps - axi_reset_fall_ps) / 1000.0);
    end else begin
      $display("  slave in reset from handshake + %0.3f ns, s_axi_aresetn + %0.3f ns",
               (axi_reset_entry_ps - handshake_ps) / 1000.0, (axi_reset_entry_ps - axi_reset_fall_ps) / 1000.0);
      check(axi_reset_entry_ps >= 0, "slave enters reset");
      check(axi_reset_entry_ps > handshake_ps + core_ps, "slave out of reset at the core_clk edge after the handshake");
      check(axi_reset_entry_ps >= axi_reset_fall_ps + 2 * core_ps && axi_reset_entry_ps <= axi_reset_fall_ps + 4 * core_ps,
            "slave enters reset at the second axi_clk edge that samples s_axi_aresetn low");
      entry_delay_ps = axi_reset_entry_ps - axi_reset_fall_ps;
    end
    check(outputs_high == 0, "ready and valid outputs 0 while the slave is in reset");
    check(valid_samples > 0 && valids_high == 0,
          $sformatf("s_axi_bvalid and s_axi_rvalid 0 from the fall of s_axi_aresetn (bvalid %b, rvalid %b before it, %0d of %0d samples high)",
                    bvalid_at_fall, rvalid_at_fall, valids_high, valid_samples));
    #1.0;
    valid_watch = 0;
    s_axi_aresetn = 1'b1;

    // Present a write and a read in the first cycle after the reset
    @(posedge axi_clk);
    #1.0;
    check({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000, "slave still in reset one edge after the release");
    first_cycle = -1;
    fork
      u_axi.write(NCO_DRIFT, drift, 4'hf, 0, 0, write_response);
      u_axi.read(CTRL, 0, data, read_response);
      begin
        @(posedge axi_clk);
        #1.0;
        first_cycle = u_axi.cycle;
        check({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111, "ready outputs 1 in the first cycle after the AXI reset");
      end
    join
    check(u_axi.write_accept_cycle == first_cycle && u_axi.read_accept_cycle == first_cycle,
          "write and read presented in the first cycle after the AXI reset are accepted at its end");
    check(write_response === OKAY && read_response === OKAY && data === 32'h0000_0001,
          $sformatf("first cycle after the AXI reset: write %b, read %b, CTRL 0x%08h, its reset value", write_response,
                    read_response, data));
    expect_register(NCO_DRIFT, 32'hffff_ffff, drift, "NCO_DRIFT holds the write of the first cycle");
  endtask

  // COMMIT with s_axi_aresetn falling at an offset after its handshake edge
  // Each phase runs twice. The first run takes the COMMIT's response if it comes before the fall and
  // times the slave's entry into reset. The second holds a read response (s_axi_rready low) and the
  // COMMIT's write response (s_axi_bready low) pending across the fall.
  task automatic commit_across_axi_reset(int index, longint offset_ps);
    commit_phase_across_axi_reset(index, offset_ps, 0);
    commit_phase_across_axi_reset(index, offset_ps, 1);
  endtask

  task automatic commit_phase_across_axi_reset(int index, longint offset_ps, bit pending);
    longint sync_cycle;
    longint handshake_ps;
    longint commit_cycle;
    int handshakes;
    int read_handshakes;
    bit taken;
    logic [1:0] response;
    string held;
    held = "";
    if (pending)
      held = " again, read and write responses pending";
    $display("[%0d] COMMIT %0d%s: s_axi_aresetn falls %0d ps (%0.3f ns) after the handshake edge", core_cycle, index + 1,
             held, offset_ps, offset_ps / 1000.0);

    // Start from the reset configuration with frames flowing
    core_reset(8);
    wait_cycles(40);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, EARLY);
    capture_response(sync_cycle, 2);
    expect_register(STATUS, 32'h0000_0fff, 32'h0000_0ff7, "reset configuration, lanes aligned and running");
    stage_lms();
    write_register(NCO_FREQ, 32'h0100_0000 * (index + 1));

    // Commit while the reset falls
    // In the second run a read of STATUS is accepted first and its response is never taken.
    handshakes = u_axi.write_handshakes;
    read_handshakes = u_axi.read_handshakes;
    fork
      if (pending)
        u_axi.read_across_reset(STATUS);
      begin
        if (pending)
          wait (u_axi.read_handshakes != read_handshakes);
        u_axi.write_across_reset(COMMIT, 32'h1, taken, response, pending);
      end
      axi_reset_after_handshake(handshakes, offset_ps, handshake_ps, commit_cycle);
    join
    if (pending)
      check(bvalid_at_fall === 1'b1 && bresp_at_fall === OKAY && rvalid_at_fall === 1'b1,
            $sformatf("COMMIT response %b and a read response pending at the fall (bvalid %b, rvalid %b)", bresp_at_fall,
                      bvalid_at_fall, rvalid_at_fall));
    else if (taken)
      check(response === OKAY, $sformatf("COMMIT response %b taken before the reset", response));
    else
      $display("  COMMIT response dropped by the reset");
    hold_axi_reset(handshake_ps, 32'h0000_1000 + index, pending);

    // Check the shadows through STATUS and the frames
    expect_register(NCO_FREQ, 32'hffff_ffff, 32'h0, "staged NCO_FREQ back to its reset value");
    expect_register(STATUS, 32'h0000_0fff, 32'h0000_0ff5, "COMMIT loaded the shadows, reset_config 0");
    wait_cycles(4 * FRAME_CYCLES);
    check_lms_active(0, commit_cycle, 0, "frames before the COMMIT");
    check_lms_active(commit_cycle + 2 * FRAME_CYCLES, core_cycle, 1, "frames after the COMMIT and the AXI reset");
    check_frame_grid("frames through the COMMIT and the AXI reset");
  endtask

  // Staged write and no COMMIT before the AXI reset
  // The write stages a soft reset of lane 3 with the canceller off, so a load would show in STATUS and in
  // the frames.
  task automatic staged_write_across_axi_reset(int index, longint offset_ps);
    longint handshake_ps;
    longint write_cycle;
    int handshakes;
    bit taken;
    logic [1:0] response;
    $display("[%0d] staged write %0d: CTRL written with no COMMIT, s_axi_aresetn falls %0d ps (%0.3f ns) after the handshake edge",
             core_cycle, index + 1, offset_ps, offset_ps / 1000.0);
    u_monitor.clear();
    handshakes = u_axi.write_handshakes;
    fork
      u_axi.write_across_reset(CTRL, 32'h0000_0081, taken, response);
      axi_reset_after_handshake(handshakes, offset_ps, handshake_ps, write_cycle);
    join
    if (taken)
      check(response === OKAY, $sformatf("CTRL write response %b taken before the reset", response));
    else
      $display("  CTRL write response dropped by the reset");
    hold_axi_reset(handshake_ps, 32'h0000_2000 + index);
    expect_register(STATUS, 32'h0000_0fff, 32'h0000_0ff5, "staged soft reset of lane 3 not loaded, lane 3 aligned");
    wait_cycles(4 * FRAME_CYCLES);
    check_lms_active(0, core_cycle, 1, "frames keep the committed canceller");
    check_frame_grid("frames through the staged write and the AXI reset");
  endtask

  // COMMIT with rst_n falling at an offset from its handshake edge
  // The parity of the index places the first core cycle after the reset in either half of an axi_clk
  // cycle.
  task automatic commit_across_core_reset(int index, longint offset_ps);
    longint sync_cycle;
    longint commit_cycle;
    longint handshake_ps;
    longint fall_ps;
    longint entry_ps;
    longint start_count;
    longint release_count;
    bit commit_ok;
    bit first_ok;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;

    // Place the handshake two axi_clk edges ahead
    @(posedge axi_clk);
    handshake_ps = now_ps() + 4 * core_ps;
    #0.5;
    start_count = u_axi.cycle;
    fall_ps = handshake_ps + offset_ps;
    entry_ps = (fall_ps / core_ps + 2) * core_ps;
    commit_ok = entry_ps >= handshake_ps;
    $display("[%0d] core reset %0d: rst_n falls %0d ps (%0.3f ns) from the COMMIT's handshake edge, core in reset from %0.3f ns",
             core_cycle, index + 1, offset_ps, offset_ps / 1000.0, (entry_ps - handshake_ps) / 1000.0);
    fork
      u_axi.write(COMMIT, 32'h1, 4'hf, 0, 0, response);
      begin
        #((fall_ps - now_ps()) / 1000.0);
        rst_n = 1'b0;
      end
    join
    check(u_axi.write_accept_cycle == start_count + 1, "COMMIT handshake at the planned edge");
    check(response === (commit_ok ? OKAY : SLVERR),
          $sformatf("COMMIT answered %b, expected %b as core_ready is %0d at its handshake edge", response,
                    commit_ok ? OKAY : SLVERR, commit_ok));

    // Release one edge after a chosen core edge parity
    wait_cycles(8);
    if (core_cycle % 2 != index % 2)
      wait_cycles(1);
    first_ok = core_cycle % 2 == 1;
    #1.0;
    rst_n = 1'b1;
    u_monitor.sequence_restart = 1;
    release_count = u_axi.cycle;

    // COMMIT and STATUS read in the first cycle after the core reset
    fork
      u_axi.write(COMMIT, 32'h1, 4'hf, 0, 0, response);
      u_axi.read(STATUS, 0, data, read_response);
    join
    check(u_axi.write_accept_cycle == release_count + 1 && u_axi.read_accept_cycle == release_count + 1,
          "COMMIT and STATUS read accepted at the first axi_clk edge after the core leaves reset");
    check(response === (first_ok ? OKAY : SLVERR) && read_response === OKAY && data[2:0] === (first_ok ? 3'b011 : 3'b010),
          $sformatf("first cycle after the core reset, handshake %0d core cycles after the core left reset: COMMIT %b, STATUS 0x%08h, reset_config 1",
                    first_ok ? 2 : 1, response, data));

    // Realign and read the shadows through the frames
    wait_cycles(40);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, EARLY);
    capture_response(sync_cycle, 3);
    if (first_ok) begin
      check_lms_active(sync_cycle, core_cycle, 1, "COMMIT in the first cycle after the core reset loaded the staged values");
      expect_register(STATUS, 32'h0000_0fff, 32'h0000_0ff5, "reset_config 0 after that COMMIT");
    end else begin
      check_lms_active(sync_cycle, core_cycle, 0, "core reset won over the COMMIT, canceller off");
      expect_register(STATUS, 32'h0000_0fff, 32'h0000_0ff7, "core reset won over the COMMIT, reset_config 1");
      commit_cycle = core_cycle;
      commit();
      wait_cycles(4 * FRAME_CYCLES);
      check_lms_active(commit_cycle + 2 * FRAME_CYCLES, core_cycle, 1, "next COMMIT loads the staged values");
    end
  endtask

  // COMMIT with both resets falling after its handshake edge
  task automatic commit_across_both_resets(int index, longint axi_offset_ps, longint core_offset_ps);
    longint sync_cycle;
    longint commit_cycle;
    longint handshake_ps;
    int handshakes;
    bit taken;
    logic [1:0] response;
    $display("[%0d] both resets %0d: s_axi_aresetn falls %0.3f ns and rst_n %0.3f ns after the COMMIT's handshake edge",
             core_cycle, index + 1, axi_offset_ps / 1000.0, core_offset_ps / 1000.0);
    handshakes = u_axi.write_handshakes;
    fork
      u_axi.write_across_reset(COMMIT, 32'h1, taken, response);
      begin
        axi_reset_after_handshake(handshakes, axi_offset_ps, handshake_ps, commit_cycle);
        hold_axi_reset(handshake_ps, 32'h0000_3000 + index);
      end
      begin
        wait (u_axi.write_handshakes != handshakes);
        #(core_offset_ps / 1000.0);
        rst_n = 1'b0;
        wait_cycles(8);
        #1.0;
        rst_n = 1'b1;
        u_monitor.sequence_restart = 1;
      end
    join
    if (taken)
      check(response === OKAY, $sformatf("COMMIT response %b taken before the resets", response));
    else
      $display("  COMMIT response dropped by the AXI reset");
    expect_register(STATUS, 32'h0000_0003, 32'h0000_0003, "core reset won over the COMMIT, reset_config 1");

    // Realign on the reset configuration, then commit the staged canceller again
    wait_cycles(40);
    sync_cycle = core_cycle + 40;
    align_uniform(sync_cycle, EARLY);
    capture_response(sync_cycle, 3);
    check_lms_active(sync_cycle, core_cycle, 0, "canceller off after both resets");
    stage_lms();
    commit_cycle = core_cycle;
    commit();
    wait_cycles(4 * FRAME_CYCLES);
    check_lms_active(commit_cycle + 2 * FRAME_CYCLES, core_cycle, 1, "COMMIT after both resets loads the staged values");
  endtask

  task automatic run_axi_reset();
    longint commit_offsets[14];
    longint staged_offsets[3];
    longint core_offsets[9];
    power_up();

    // s_axi_aresetn after a COMMIT, over two axi_clk periods
    commit_offsets = '{1, 1000, 2000, core_ps - 1, core_ps, core_ps + 1, 2 * core_ps - 1, 2 * core_ps, 2 * core_ps + 1,
                       3 * core_ps - 1, 3 * core_ps, 3 * core_ps + 1, 4 * core_ps - 1, 4 * core_ps};
    foreach (commit_offsets[index])
      commit_across_axi_reset(index, commit_offsets[index]);

    // s_axi_aresetn after a staged write
    staged_offsets = '{1, 2 * core_ps, 4 * core_ps - 1};
    foreach (staged_offsets[index])
      staged_write_across_axi_reset(index, staged_offsets[index]);

    // rst_n around a COMMIT
    $display("[%0d] canceller staged and committed before the core resets", core_cycle);
    stage_lms();
    commit();
    core_offsets = '{-3 * core_ps - 1, -2 * core_ps - core_ps / 2, -2 * core_ps + 1, -core_ps - 1, -core_ps + 1, -1, 1,
                     core_ps + 1, 2 * core_ps + 1};
    foreach (core_offsets[index])
      commit_across_core_reset(index, core_offsets[index]);

    // Both resets after a COMMIT
    commit_across_both_resets(0, 1, 1);
    commit_across_both_resets(1, 4 * core_ps - 1, core_ps + 1);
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
    // The lms run holds five canceller tests and takes about 1.8 ms, so the limit is 3 ms.
    fork
      begin
        #(3_000_000.0);
        fail("watchdog: run did not finish within 3 ms");
        $finish;
      end
    join_none

    // Run the tests of a run
    // Sign-off allows twelve runs, so the canceller's slot, realignment, lane quarter and spur below
    // the centre tests follow the lms test, the SPUR_FREQ change test follows the lms_tracking test,
    // the realigned flag test follows the resync test and the test mode test follows the
    // resets_alone test, each from its own power-up. Each can still be run alone by its own name.
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "raw": run_raw();
      "resets_alone": begin
        run_resets_alone();
        run_test_mode();
      end
      "axi": run_axi();
      "lms": begin
        run_lms();
        run_lms_mu_slot();
        run_lms_realign();
        run_lms_lane_quarter();
        run_lms_spur_below();
      end
      "lms_tracking": begin
        run_lms_tracking();
        run_lms_spur_step();
      end
      "offset": run_offset();
      "resync": begin
        run_resync();
        run_realign_flag();
      end
      "lanes": run_lanes();
      "nco": run_nco();
      "axi_reset": run_axi_reset();
      "lms_realign": run_lms_realign();
      "lms_mu_slot": run_lms_mu_slot();
      "lms_lane_quarter": run_lms_lane_quarter();
      "lms_spur_below": run_lms_spur_below();
      "lms_spur_step": run_lms_spur_step();
      "realign_flag": run_realign_flag();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors += u_axi.errors + u_monitor.errors;
    $display("%s: %0d checks, %0d errors, %0.3f ms simulated", test_name, checks, errors, $realtime / 1.0e6);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
