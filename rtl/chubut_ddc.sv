// Chubut-DDC top level

module chubut_ddc (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        sync,

  input  logic        lane0_clk,
  input  logic [13:0] lane0_data,
  input  logic        lane0_frame,
  input  logic        lane1_clk,
  input  logic [13:0] lane1_data,
  input  logic        lane1_frame,
  input  logic        lane2_clk,
  input  logic [13:0] lane2_data,
  input  logic        lane2_frame,
  input  logic        lane3_clk,
  input  logic [13:0] lane3_data,
  input  logic        lane3_frame,

  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_frame,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Test clock selects at the tree roots
  logic core_clock;
  logic axi_clock;
  logic lane0_clock;
  logic lane1_clock;
  logic lane2_clock;
  logic lane3_clock;

  clock_mux u_core_clock_mux  (.clk_func(core_clk),  .clk_test(scan_clk), .select(test_mode), .clk_out(core_clock));
  clock_mux u_axi_clock_mux   (.clk_func(axi_clk),   .clk_test(scan_clk), .select(test_mode), .clk_out(axi_clock));
  clock_mux u_lane0_clock_mux (.clk_func(lane0_clk), .clk_test(scan_clk), .select(test_mode), .clk_out(lane0_clock));
  clock_mux u_lane1_clock_mux (.clk_func(lane1_clk), .clk_test(scan_clk), .select(test_mode), .clk_out(lane1_clock));
  clock_mux u_lane2_clock_mux (.clk_func(lane2_clk), .clk_test(scan_clk), .select(test_mode), .clk_out(lane2_clock));
  clock_mux u_lane3_clock_mux (.clk_func(lane3_clk), .clk_test(scan_clk), .select(test_mode), .clk_out(lane3_clock));

  // Reset synchronizers
  logic core_rst_n;
  logic axi_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic lane2_rst_n;
  logic lane3_rst_n;

  // Assert the core and AXI resets on a clock edge too, so every path from them into the other domain is timed
  reset_sync #(.SYNC_ASSERT(1)) u_core_reset_sync (.clk(core_clock), .rst_n_in(rst_n),         .test_mode(test_mode), .rst_n_out(core_rst_n));
  reset_sync #(.SYNC_ASSERT(1)) u_axi_reset_sync  (.clk(axi_clock),  .rst_n_in(s_axi_aresetn), .test_mode(test_mode), .rst_n_out(axi_rst_n));

  // Clear the AXI response ports at once
  // Only the port copies of the two responses take s_axi_aresetn unsynchronized. Scan shift
  // keeps them out of reset, as every other register.
  logic axi_port_rst_n;

  assign axi_port_rst_n = s_axi_aresetn | test_mode;

  reset_sync #(.SYNC_ASSERT(0)) u_lane0_reset_sync (.clk(lane0_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane0_rst_n));
  reset_sync #(.SYNC_ASSERT(0)) u_lane1_reset_sync (.clk(lane1_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane1_rst_n));
  reset_sync #(.SYNC_ASSERT(0)) u_lane2_reset_sync (.clk(lane2_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane2_rst_n));
  reset_sync #(.SYNC_ASSERT(0)) u_lane3_reset_sync (.clk(lane3_clock), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(lane3_rst_n));

  // Lane reset state seen from the core
  logic [3:0] lane_ready;

  sync_2ff u_lane0_ready_sync (.clk(core_clock), .rst_n(core_rst_n), .d(lane0_rst_n), .q(lane_ready[0]));
  sync_2ff u_lane1_ready_sync (.clk(core_clock), .rst_n(core_rst_n), .d(lane1_rst_n), .q(lane_ready[1]));
  sync_2ff u_lane2_ready_sync (.clk(core_clock), .rst_n(core_rst_n), .d(lane2_rst_n), .q(lane_ready[2]));
  sync_2ff u_lane3_ready_sync (.clk(core_clock), .rst_n(core_rst_n), .d(lane3_rst_n), .q(lane_ready[3]));

  // Configuration shadows and status
  logic        cfg_out_enable;
  logic        cfg_raw_enable;
  logic [1:0]  cfg_raw_lane;
  logic [3:0]  cfg_lane_reset;
  logic [31:0] cfg_nco_freq;
  logic [31:0] cfg_nco_drift;
  logic        cfg_nco_load;
  logic        cfg_lms_enable;
  logic        cfg_lms_freeze;
  logic [3:0]  cfg_lms_mu;
  logic [2:0]  cfg_spur_enable;
  logic [95:0] cfg_spur_freq;

  logic [3:0]  aligned;
  logic        running;
  logic [3:0]  ev_overflow;
  logic [3:0]  ev_underflow;
  logic [3:0]  ev_stopped;
  logic [3:0]  ev_align_error;
  logic        ev_sync_ignored;

  // Lane write sides
  logic [2:0]  lane0_wr_gray;
  logic [2:0]  lane1_wr_gray;
  logic [2:0]  lane2_wr_gray;
  logic [2:0]  lane3_wr_gray;
  logic [59:0] lane0_entries;
  logic [59:0] lane1_entries;
  logic [59:0] lane2_entries;
  logic [59:0] lane3_entries;

  lane_input u_lane0 (.clk(lane0_clock), .rst_n(lane0_rst_n), .data_in(lane0_data), .frame_in(lane0_frame), .wr_gray(lane0_wr_gray), .entry_data(lane0_entries));
  lane_input u_lane1 (.clk(lane1_clock), .rst_n(lane1_rst_n), .data_in(lane1_data), .frame_in(lane1_frame), .wr_gray(lane1_wr_gray), .entry_data(lane1_entries));
  lane_input u_lane2 (.clk(lane2_clock), .rst_n(lane2_rst_n), .data_in(lane2_data), .frame_in(lane2_frame), .wr_gray(lane2_wr_gray), .entry_data(lane2_entries));
  lane_input u_lane3 (.clk(lane3_clock), .rst_n(lane3_rst_n), .data_in(lane3_data), .frame_in(lane3_frame), .wr_gray(lane3_wr_gray), .entry_data(lane3_entries));

  // Elastic buffers, core side
  logic [3:0]  buffer_valid;
  logic [55:0] buffer_data;
  logic [3:0]  buffer_frame;
  logic [7:0]  buffer_index;

  elastic_buffer u_ebuf0 (
    .clk(core_clock), .rst_n(core_rst_n), .soft_reset(cfg_lane_reset[0]),
    .wr_gray_async(lane0_wr_gray), .entry_data_async(lane0_entries),
    .sample_valid(buffer_valid[0]), .sample_data(buffer_data[13:0]), .sample_frame(buffer_frame[0]),
    .read_index(buffer_index[1:0]), .ev_overflow(ev_overflow[0]), .ev_stopped(ev_stopped[0])
  );

  elastic_buffer u_ebuf1 (
    .clk(core_clock), .rst_n(core_rst_n), .soft_reset(cfg_lane_reset[1]),
    .wr_gray_async(lane1_wr_gray), .entry_data_async(lane1_entries),
    .sample_valid(buffer_valid[1]), .sample_data(buffer_data[27:14]), .sample_frame(buffer_frame[1]),
    .read_index(buffer_index[3:2]), .ev_overflow(ev_overflow[1]), .ev_stopped(ev_stopped[1])
  );

  elastic_buffer u_ebuf2 (
    .clk(core_clock), .rst_n(core_rst_n), .soft_reset(cfg_lane_reset[2]),
    .wr_gray_async(lane2_wr_gray), .entry_data_async(lane2_entries),
    .sample_valid(buffer_valid[2]), .sample_data(buffer_data[41:28]), .sample_frame(buffer_frame[2]),
    .read_index(buffer_index[5:4]), .ev_overflow(ev_overflow[2]), .ev_stopped(ev_stopped[2])
  );

  elastic_buffer u_ebuf3 (
    .clk(core_clock), .rst_n(core_rst_n), .soft_reset(cfg_lane_reset[3]),
    .wr_gray_async(lane3_wr_gray), .entry_data_async(lane3_entries),
    .sample_valid(buffer_valid[3]), .sample_data(buffer_data[55:42]), .sample_frame(buffer_frame[3]),
    .read_index(buffer_index[7:6]), .ev_overflow(ev_overflow[3]), .ev_stopped(ev_stopped[3])
  );

  // Deskew
  logic        deskew_valid;
  logic [55:0] deskew_data;
  logic [3:0]  deskew_frame;
  logic        restart;
  logic [7:0]  frame_index;

  deskew u_deskew (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .sync(sync), .lane_ready(lane_ready), .soft_reset(cfg_lane_reset),
    .sample_valid(buffer_valid), .sample_data(buffer_data), .sample_frame(buffer_frame), .sample_index(buffer_index),
    .lane_overflow(ev_overflow), .lane_stopped(ev_stopped),
    .out_valid(deskew_valid), .out_data(deskew_data), .out_frame(deskew_frame),
    .restart(restart), .running(running), .aligned(aligned), .frame_index(frame_index),
    .ev_sync_ignored(ev_sync_ignored), .ev_underflow(ev_underflow), .ev_align_error(ev_align_error)
  );

  // Demodulator and HB1, four lanes in turn
  logic        demod_valid;
  logic [1:0]  demod_lane;
  logic [17:0] demod_i;
  logic [17:0] demod_q;

  polyphase_demod u_demod (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart), .in_valid(deskew_valid), .in_data(deskew_data),
    .out_valid(demod_valid), .out_lane(demod_lane), .out_i(demod_i), .out_q(demod_q)
  );

  // HB2, four lanes in turn, all four presented together
  logic        front_valid;
  logic [79:0] front_i;
  logic [79:0] front_q;

  // The demodulator's Q output is its centre sample shifted up by COEF_W - 2 - HB1_SHIFT
  // bits, so HB2 does not store those bits.
  halfband_front #(
    .Q_ZEROS(ddc_pkg::COEF_W - 2 - ddc_pkg::HB1_SHIFT)
  ) u_hbf (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
    .in_valid(demod_valid), .in_lane(demod_lane), .in_i(demod_i), .in_q(demod_q),
    .out_valid(front_valid), .out_i(front_i), .out_q(front_q)
  );

  // NCO mixer
  logic        mix_valid;
  logic [1:0]  mix_lane;
  logic [21:0] mix_i;
  logic [21:0] mix_q;
  logic [31:0] nco_phase;
  logic [31:0] nco_step;

  nco_mixer u_nco (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
    .nco_freq(cfg_nco_freq), .nco_drift(cfg_nco_drift), .nco_load(cfg_nco_load),
    .in_valid(front_valid), .in_i(front_i), .in_q(front_q),
    .out_valid(mix_valid), .out_lane(mix_lane), .out_i(mix_i), .out_q(mix_q), .nco_phase(nco_phase),
    .nco_step(nco_step)
  );

  // Shared filter array
  logic        fir_valid;
  logic [1:0]  fir_lane;
  logic [23:0] fir_i;
  logic [23:0] fir_q;
  logic        fir_settling;
  logic        fir_frame_start;

  filter_array u_array (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart), .test_mode(test_mode),
    .in_valid(mix_valid), .in_lane(mix_lane), .in_i(mix_i), .in_q(mix_q),
    .out_valid(fir_valid), .out_lane(fir_lane), .out_i(fir_i), .out_q(fir_q),
    .out_settling(fir_settling), .frame_start(fir_frame_start)
  );

  // Spur canceller
  logic        lms_valid;
  logic [1:0]  lms_lane;
  logic [23:0] lms_i;
  logic [23:0] lms_q;
  logic        lms_settling;
  logic        lms_frame_start;
  logic        lms_active;

  lms_canceller u_lms (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
    .lane_aligned(aligned), .frame_index(frame_index),
    .enable(cfg_lms_enable), .update_freeze(cfg_lms_freeze), .mu_shift(cfg_lms_mu),
    .spur_enable(cfg_spur_enable), .spur_freq(cfg_spur_freq), .nco_phase(nco_phase),
    .nco_step(nco_step), .nco_drift(cfg_nco_drift),
    .in_valid(fir_valid), .in_lane(fir_lane), .in_i(fir_i), .in_q(fir_q),
    .in_settling(fir_settling), .frame_start_in(fir_frame_start),
    .out_valid(lms_valid), .out_lane(lms_lane), .out_i(lms_i), .out_q(lms_q),
    .out_settling(lms_settling), .frame_start_out(lms_frame_start), .active(lms_active)
  );

  // Output framer
  framer u_framer (
    .clk(core_clock), .rst_n(core_rst_n), .test_enable(scan_en), .restart(restart),
    .out_enable(cfg_out_enable), .raw_enable(cfg_raw_enable), .raw_lane(cfg_raw_lane),
    .in_valid(lms_valid), .in_lane(lms_lane), .in_i(lms_i), .in_q(lms_q),
    .in_settling(lms_settling), .frame_start(lms_frame_start), .lms_active(lms_active),
    .raw_valid(deskew_valid), .raw_data(deskew_data), .raw_frame(deskew_frame),
    .out_data(out_data), .out_valid(out_valid), .out_frame(out_frame)
  );

  // Register file
  axi_regs u_regs (
    .axi_clk(axi_clock), .axi_rst_n(axi_rst_n), .port_rst_n(axi_port_rst_n), .test_enable(scan_en),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .core_clk(core_clock), .core_rst_n(core_rst_n),
    .lane_ready(lane_ready), .aligned(aligned), .running(running),
    .ev_overflow(ev_overflow), .ev_underflow(ev_underflow), .ev_stopped(ev_stopped),
    .ev_align_error(ev_align_error), .ev_sync_ignored(ev_sync_ignored),
    .cfg_out_enable(cfg_out_enable), .cfg_raw_enable(cfg_raw_enable), .cfg_raw_lane(cfg_raw_lane),
    .cfg_lane_reset(cfg_lane_reset), .cfg_nco_freq(cfg_nco_freq), .cfg_nco_drift(cfg_nco_drift),
    .cfg_nco_load(cfg_nco_load), .cfg_lms_enable(cfg_lms_enable), .cfg_lms_freeze(cfg_lms_freeze),
    .cfg_lms_mu(cfg_lms_mu), .cfg_spur_enable(cfg_spur_enable), .cfg_spur_freq(cfg_spur_freq)
  );

  // Scan outputs, stitched after placement
  assign scan_out = 8'h00;

endmodule
