// AXI4-Lite register file

module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        port_rst_n,
  input  logic        test_enable,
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
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  lane_ready,
  input  logic [3:0]  aligned,
  input  logic        running,
  input  logic [3:0]  ev_overflow,
  input  logic [3:0]  ev_underflow,
  input  logic [3:0]  ev_stopped,
  input  logic [3:0]  ev_align_error,
  input  logic        ev_sync_ignored,
  output logic        cfg_out_enable,
  output logic        cfg_raw_enable,
  output logic [1:0]  cfg_raw_lane,
  output logic [3:0]  cfg_lane_reset,
  output logic [31:0] cfg_nco_freq,
  output logic [31:0] cfg_nco_drift,
  output logic        cfg_nco_load,
  output logic        cfg_lms_enable,
  output logic        cfg_lms_freeze,
  output logic [3:0]  cfg_lms_mu,
  output logic [2:0]  cfg_spur_enable,
  output logic [95:0] cfg_spur_freq
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4348_4444;
  localparam logic [31:0] BUILD_VALUE = {16'h0100, 8'(ddc_pkg::FINAL_TAPS), 8'd4};
  localparam logic [31:0] CTRL_MASK = 32'h0000_F3FF;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_BUILD = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_COMMIT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_STICKY = 10'h005;
  localparam logic [9:0] ADDR_NCO_FREQ = 10'h008;
  localparam logic [9:0] ADDR_NCO_DRIFT = 10'h009;
  localparam logic [9:0] ADDR_SPUR_FREQ0 = 10'h00C;
  localparam logic [9:0] ADDR_SPUR_FREQ1 = 10'h00D;
  localparam logic [9:0] ADDR_SPUR_FREQ2 = 10'h00E;
  localparam logic [9:0] ADDR_SPUR_CTRL = 10'h00F;

  // Write channel state
  logic        address_held;
  logic [9:0]  held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write_now;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] byte_mask;
  logic        hold_data;
  logic        held_data_clock;

  // Staged registers
  logic [31:0] staged_ctrl;
  logic        staged_out_enable;
  logic [31:1] staged_ctrl_upper;
  logic [31:0] ctrl_next;
  logic [31:0] staged_nco_freq;
  logic [31:0] staged_nco_drift;
  logic [31:0] staged_spur_freq [3];
  logic [2:0]  staged_spur_enable;
  logic        commit_toggle;
  logic        clear_toggle;
  logic [16:0] clear_mask;
  logic        write_ctrl;
  logic        write_nco_freq;
  logic        write_nco_drift;
  logic        write_spur_freq;
  logic        write_sticky;
  logic        ctrl_clock;
  logic        nco_freq_clock;
  logic        nco_drift_clock;
  logic        spur_freq_clock;
  logic        clear_clock;
  logic        read_update;
  logic        read_clock;

  // Response state
  logic        write_response;
  logic        write_response_next;
  logic        read_response;
  logic        read_response_next;

  // Core-side state
  logic        core_ready;
  logic        reset_config;
  logic        commit_seen;
  logic        clear_seen;
  logic        commit_load;
  logic        clear_now;
  logic [16:0] sticky;
  logic [16:0] events;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        shadow_clock;
  logic        sticky_update;
  logic        sticky_clock;

  // Accept address and data in either order
  assign s_axi_awready = axi_rst_n && !address_held && !write_response;
  assign s_axi_wready = axi_rst_n && !data_held && !write_response;
  assign address_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept = s_axi_wvalid && s_axi_wready;
  assign write_now = (address_held || address_accept) && (data_held || data_accept);
  assign write_address = address_held ? held_address : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      held_address <= '0;
      data_held <= 1'b0;
    end else if (write_now) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (address_accept) begin
        address_held <= 1'b1;
        held_address <= s_axi_awaddr[11:2];
      end
      if (data_accept) begin
        data_held <= 1'b1;
      end
    end
  end

  // Gate the held write data
  assign hold_data = data_accept && !write_now;

  clock_gate u_held_data_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(hold_data), .test_enable(test_enable), .gated_clk(held_data_clock)
  );

  always_ff @(posedge held_data_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      held_data <= '0;
      held_strobe <= '0;
    end else begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // Write the small staged registers
  // The control bit that resets to one is a single flop and stays on the free clock.
  assign ctrl_next = merge(staged_ctrl, write_data, byte_mask & CTRL_MASK);
  assign staged_ctrl = {staged_ctrl_upper, staged_out_enable};

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      staged_out_enable <= CTRL_RESET[0];
      staged_spur_enable <= '0;
      commit_toggle <= 1'b0;
    end else if (write_now) begin
      case (write_address)
        ADDR_CTRL: staged_out_enable <= ctrl_next[0];
        ADDR_SPUR_CTRL: staged_spur_enable <= 3'(merge(32'(staged_spur_enable), write_data, byte_mask));
        ADDR_COMMIT: commit_toggle <= commit_toggle ^ core_ready;
        default: ;
      endcase
    end
  end

  // Decode the gated words
  assign write_ctrl = write_now && write_address == ADDR_CTRL;
  assign write_nco_freq = write_now && write_address == ADDR_NCO_FREQ;
  assign write_nco_drift = write_now && write_address == ADDR_NCO_DRIFT;
  assign write_spur_freq = write_now && (write_address == ADDR_SPUR_FREQ0 || write_address == ADDR_SPUR_FREQ1
                                          || write_address == ADDR_SPUR_FREQ2);
  assign write_sticky = write_now && write_address == ADDR_STICKY;

  // Gate the control word
  clock_gate u_ctrl_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(write_ctrl), .test_enable(test_enable), .gated_clk(ctrl_clock)
  );

  // Tie the reserved control bits
  assign staged_ctrl_upper[31:16] = '0;
  assign staged_ctrl_upper[11:10] = '0;

  always_ff @(posedge ctrl_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      staged_ctrl_upper[15:12] <= CTRL_RESET[15:12];
      staged_ctrl_upper[9:1] <= CTRL_RESET[9:1];
    end else begin
      staged_ctrl_upper[15:12] <= ctrl_next[15:12];
      staged_ctrl_upper[9:1] <= ctrl_next[9:1];
    end
  end

  // Gate the NCO frequency
  clock_gate u_nco_freq_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(write_nco_freq), .test_enable(test_enable), .gated_clk(nco_freq_clock)
  );

  always_ff @(posedge nco_freq_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      staged_nco_freq <= '0;
    end else begin
      staged_nco_freq <= merge(staged_nco_freq, write_data, byte_mask);
    end
  end

  // Gate the NCO drift
  clock_gate u_nco_drift_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(write_nco_drift), .test_enable(test_enable), .gated_clk(nco_drift_clock)
  );

  always_ff @(posedge nco_drift_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      staged_nco_drift <= '0;
    end else begin
      staged_nco_drift <= merge(staged_nco_drift, write_data, byte_mask);
    end
  end

  // Gate the spur frequencies
  clock_gate u_spur_freq_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(write_spur_freq), .test_enable(test_enable), .gated_clk(spur_freq_clock)
  );

  always_ff @(posedge spur_freq_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      for (int s = 0; s < 3; s++) begin
        staged_spur_freq[s] <= '0;
      end
    end else begin
      case (write_address)
        ADDR_SPUR_FREQ0: staged_spur_freq[0] <= merge(staged_spur_freq[0], write_data, byte_mask);
        ADDR_SPUR_FREQ1: staged_spur_freq[1] <= merge(staged_spur_freq[1], write_data, byte_mask);
        ADDR_SPUR_FREQ2: staged_spur_freq[2] <= merge(staged_spur_freq[2], write_data, byte_mask);
        default: ;
      endcase
    end
  end

  // Gate the sticky clear request
  clock_gate u_clear_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(write_sticky), .test_enable(test_enable), .gated_clk(clear_clock)
  );

  always_ff @(posedge clear_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else begin
      clear_toggle <= !clear_toggle;
      clear_mask <= write_data[16:0] & byte_mask[16:0];
    end
  end

  // Answer the write
  // OKAY and SLVERR share a zero low bit, so only the high bit is stored.
  assign s_axi_bresp[0] = 1'b0;

  assign write_response_next = write_now || (write_response && !s_axi_bready);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_response <= 1'b0;
      s_axi_bresp[1] <= OKAY[1];
    end else begin
      write_response <= write_response_next;
      if (write_now) begin
        s_axi_bresp[1] <= (write_address == ADDR_COMMIT && !core_ready) ? SLVERR[1] : OKAY[1];
      end else if (s_axi_bready) begin
        s_axi_bresp[1] <= OKAY[1];
      end
    end
  end

  // Copy the write response to its port
  // s_axi_aresetn clears the copy as soon as it falls, at any phase of axi_clk, so the port
  // is low through the AXI reset. The release lands while the synchronized reset still holds
  // the slave, where the next state is 0.
  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_response_next;
    end
  end

  // Read
  // A read accepted in the same cycle as a write sees the register before that write.
  assign s_axi_arready = axi_rst_n && !read_response;

  assign status_value = {20'd0, lane_ready, aligned, 1'b0, running, reset_config, core_ready};

  always_comb begin
    case (s_axi_araddr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_BUILD: read_value = BUILD_VALUE;
      ADDR_CTRL: read_value = staged_ctrl;
      ADDR_STATUS: read_value = status_value;
      ADDR_STICKY: read_value = {15'd0, sticky};
      ADDR_NCO_FREQ: read_value = staged_nco_freq;
      ADDR_NCO_DRIFT: read_value = staged_nco_drift;
      ADDR_SPUR_FREQ0: read_value = staged_spur_freq[0];
      ADDR_SPUR_FREQ1: read_value = staged_spur_freq[1];
      ADDR_SPUR_FREQ2: read_value = staged_spur_freq[2];
      ADDR_SPUR_CTRL: read_value = {29'd0, staged_spur_enable};
      default: read_value = '0;
    endcase
  end

  // Gate the read response
  // A ready with no read pending rewrites zeros that are already held, so that cycle is skipped.
  assign read_update = (s_axi_arvalid && s_axi_arready) || (read_response && s_axi_rready);

  clock_gate u_read_gate (
    .clk(axi_clk), .rst_n(axi_rst_n), .enable(read_update), .test_enable(test_enable), .gated_clk(read_clock)
  );

  // Answer every read with OKAY
  assign s_axi_rresp = OKAY;

  assign read_response_next = (s_axi_arvalid && s_axi_arready) || (read_response && !s_axi_rready);

  always_ff @(posedge read_clock or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_response <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      read_response <= read_response_next;
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rdata <= '0;
      end
    end
  end

  // Copy the read response to its port
  // The copy takes the read response's gated clock and next state, and s_axi_aresetn clears
  // it at once, as for the write response.
  always_ff @(posedge read_clock or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= read_response_next;
    end
  end

  // Mark the core out of reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Detect commit and clear toggles
  // The toggles are read straight from the AXI flops on the next core edge, which is a timed single-cycle path.
  // The seen flops follow the toggles while either side is in reset, so no reset starts a commit or a clear.
  assign commit_load = core_ready && axi_rst_n && (commit_toggle != commit_seen);
  assign clear_now = core_ready && axi_rst_n && (clear_toggle != clear_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      commit_seen <= commit_toggle;
      clear_seen <= clear_toggle;
    end
  end

  // Pulse the NCO load and load the flops that reset to one
  // The two flops that reset to one are too few for a gate and stay on the free clock.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_nco_load <= 1'b0;
      cfg_out_enable <= CTRL_RESET[0];
      reset_config <= 1'b1;
    end else begin
      cfg_nco_load <= commit_load
                      && (staged_nco_freq != cfg_nco_freq || staged_nco_drift != cfg_nco_drift);
      if (commit_load) begin
        cfg_out_enable <= staged_ctrl[0];
        reset_config <= 1'b0;
      end
    end
  end

  // Gate the shadows
  clock_gate u_shadow_gate (
    .clk(core_clk), .rst_n(core_rst_n), .enable(commit_load), .test_enable(test_enable), .gated_clk(shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_raw_enable <= CTRL_RESET[1];
      cfg_raw_lane <= CTRL_RESET[3:2];
      cfg_lane_reset <= CTRL_RESET[7:4];
      cfg_lms_enable <= CTRL_RESET[8];
      cfg_lms_freeze <= CTRL_RESET[9];
      cfg_lms_mu <= CTRL_RESET[15:12];
      cfg_nco_freq <= '0;
      cfg_nco_drift <= '0;
      cfg_spur_freq <= '0;
      cfg_spur_enable <= '0;
    end else begin
      cfg_raw_enable <= staged_ctrl[1];
      cfg_raw_lane <= staged_ctrl[3:2];
      cfg_lane_reset <= staged_ctrl[7:4];
      cfg_lms_enable <= staged_ctrl[8];
      cfg_lms_freeze <= staged_ctrl[9];
      cfg_lms_mu <= staged_ctrl[15:12];
      cfg_nco_freq <= staged_nco_freq;
      cfg_nco_drift <= staged_nco_drift;
      cfg_spur_freq <= {staged_spur_freq[2], staged_spur_freq[1], staged_spur_freq[0]};
      cfg_spur_enable <= staged_spur_enable;
    end
  end

  // Hold sticky events
  // An event in the cycle of a clear is kept.
  assign events = {ev_sync_ignored, ev_align_error, ev_stopped, ev_underflow, ev_overflow};

  // Gate the sticky bits
  // With no event and no clear the bits only hold, so the gate opens on either one alone.
  assign sticky_update = clear_now || (|events);

  clock_gate u_sticky_gate (
    .clk(core_clk), .rst_n(core_rst_n), .enable(sticky_update), .test_enable(test_enable), .gated_clk(sticky_clock)
  );

  always_ff @(posedge sticky_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sticky <= '0;
    end else if (clear_now) begin
      sticky <= (sticky & ~clear_mask) | events;
    end else begin
      sticky <= sticky | events;
    end
  end

endmodule
