// Register file unit test

module axi_tb;

  logic        axi_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        port_rst_n;
  logic        core_rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [3:0]  lane_ready = 4'b1010;
  logic [3:0]  aligned = 4'b0110;
  logic        running = 1'b1;
  logic [3:0]  ev_overflow = '0;
  logic [3:0]  ev_underflow = '0;
  logic [3:0]  ev_stopped = '0;
  logic [3:0]  ev_align_error = '0;
  logic        ev_sync_ignored = 1'b0;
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

  int passed = 0;
  int failed = 0;

  // Clear the response ports with the slave's own reset
  assign port_rst_n = axi_rst_n;

  axi_regs dut (.*);

  // Core clock and the AXI clock at half its rate, rising edges aligned
  initial begin
    forever begin
      #5;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #5;
      core_clk = 1'b0;
    end
  end

  int load_pulses = 0;
  int ready_in_reset = 0;

  always @(posedge core_clk) begin
    if (cfg_nco_load) begin
      load_pulses++;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      ready_in_reset++;
    end
  end

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("axi: %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
    #1;
  endtask

  // Write with address and data offsets in cycles and a response delay
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int address_delay, input int data_delay, input int response_delay,
                       output logic [1:0] response);
    fork
      begin
        axi_cycles(address_delay);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        do @(posedge axi_clk); while (!s_axi_awready);
        #1;
        s_axi_awvalid = 1'b0;
      end
      begin
        axi_cycles(data_delay);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        do @(posedge axi_clk); while (!s_axi_wready);
        #1;
        s_axi_wvalid = 1'b0;
      end
    join
    while (!s_axi_bvalid) begin
      axi_cycles(1);
    end
    axi_cycles(response_delay);
    s_axi_bready = 1'b1;
    response = s_axi_bresp;
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, input int response_delay, output logic [31:0] data,
                      output logic [1:0] response);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      axi_cycles(1);
    end
    axi_cycles(response_delay);
    s_axi_rready = 1'b1;
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  function automatic logic [31:0] expected_staged(int index);
    return 32'h1000_0000 * index + 32'h0123_4567;
  endfunction

  logic [1:0]  response;
  logic [31:0] data;
  logic [11:0] rw_address [7] = '{12'h008, 12'h020, 12'h024, 12'h030, 12'h034, 12'h038, 12'h03C};
  logic [31:0] rw_mask [7] = '{32'h0000_F3FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                               32'hFFFF_FFFF, 32'h0000_0007};
  logic [31:0] rw_reset [7] = '{32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  // Pulse one core event in the cycle the clear is applied, or a given number of cycles later
  task automatic sticky_race(int offset, logic [16:0] mask, output logic [31:0] result);
    fork
      write(12'h014, {15'd0, mask}, 4'hF, 0, 0, 0, response);
      begin
        do @(negedge core_clk); while (!dut.clear_now);
        repeat (offset) @(negedge core_clk);
        ev_sync_ignored = 1'b1;
        @(negedge core_clk);
        ev_sync_ignored = 1'b0;
      end
    join
    axi_cycles(3);
    read(12'h014, 0, result, response);
  endtask

  initial begin
    axi_cycles(4);
    check(ready_in_reset == 0 && !s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI outputs 0 in reset");
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // Access in the first cycle after reset
    read(12'h000, 0, data, response);
    check(data == 32'h4348_4444 && response == 2'b00, "ID read in the first cycle after reset");
    read(12'h004, 0, data, response);
    check(data == {16'h0100, 8'(ddc_pkg::FINAL_TAPS), 8'd4}, "BUILD");
    read(12'h010, 0, data, response);
    check(data == 32'h0000_0A67, "STATUS core_ready, reset_config, running, aligned, lane_ready");

    // Every staged register: reset value, write, strobes
    for (int k = 0; k < 7; k++) begin
      read(rw_address[k], 0, data, response);
      check(data == rw_reset[k], $sformatf("reset value of 0x%03h", rw_address[k]));
      write(rw_address[k], 32'hFFFF_FFFF, 4'hF, k % 3, (k + 1) % 3, 0, response);
      read(rw_address[k], 0, data, response);
      check(data == rw_mask[k] && response == 2'b00, $sformatf("writable bits of 0x%03h", rw_address[k]));
      write(rw_address[k], expected_staged(k), 4'b0101, 0, 0, 0, response);
      read(rw_address[k], 0, data, response);
      check(data == ((expected_staged(k) & 32'h00FF_00FF | 32'hFF00_FF00) & rw_mask[k]),
            $sformatf("byte strobes of 0x%03h", rw_address[k]));
      write(rw_address[k], expected_staged(k), 4'hF, 0, 0, 0, response);
    end
    write(12'h100, 32'hDEAD_BEEF, 4'hF, 0, 0, 0, response);
    read(12'h100, 0, data, response);
    check(data == 0 && response == 2'b00, "unmapped address reads 0, write ignored with OKAY");
    read(12'h00C, 0, data, response);
    check(data == 0, "COMMIT reads 0");

    // Back-pressure on B and R
    fork
      write(12'h020, 32'h1111_2222, 4'hF, 0, 0, 6, response);
      begin
        axi_cycles(3);
        s_axi_awaddr = 12'h024;
        s_axi_awvalid = 1'b1;
        axi_cycles(4);
        check(!s_axi_awready, "second write held while B waits");
      end
    join
    do @(posedge axi_clk); while (!s_axi_awready);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = expected_staged(2);
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_wready);
    #1;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) axi_cycles(1);
    s_axi_bready = 1'b1;
    axi_cycles(1);
    s_axi_bready = 1'b0;
    read(12'h020, 5, data, response);
    check(data == 32'h1111_2222 && !s_axi_rvalid, "read held by rready");

    // Read and write in the same cycle
    fork
      write(12'h030, 32'hCAFE_0001, 4'hF, 0, 0, 0, response);
      read(12'h030, 0, data, response);
    join
    check(data == expected_staged(3), "simultaneous read returns the old value");
    read(12'h030, 0, data, response);
    check(data == 32'hCAFE_0001, "then the new value");

    // Commit
    load_pulses = 0;
    write(12'h00C, 32'h0, 4'hF, 0, 0, 0, response);
    axi_cycles(2);
    check(response == 2'b00 && cfg_nco_freq == 32'h1111_2222 && cfg_nco_drift == expected_staged(2)
          && cfg_spur_freq == {expected_staged(5), expected_staged(4), 32'hCAFE_0001}
          && cfg_spur_enable == 3'(expected_staged(6)) && cfg_lms_mu == 4'(expected_staged(0) >> 12)
          && cfg_out_enable == expected_staged(0)[0] && cfg_lane_reset == expected_staged(0)[7:4],
          "commit loads every shadow");
    check(load_pulses == 1, "NCO load pulses once when the frequency changes");
    read(12'h010, 0, data, response);
    check(data[1] == 1'b0, "commit clears reset_config");
    write(12'h008, 32'h0000_0003, 4'hF, 0, 0, 0, response);
    write(12'h00C, 32'h0, 4'hF, 0, 0, 0, response);
    axi_cycles(2);
    check(load_pulses == 1 && cfg_raw_enable, "no NCO load when frequency and drift are unchanged");

    // AXI reset alone keeps the shadows
    s_axi_awaddr = 12'h020;
    s_axi_awvalid = 1'b1;
    axi_cycles(1);
    axi_rst_n = 1'b0;
    axi_cycles(3);
    s_axi_awvalid = 1'b0;
    check(ready_in_reset == 0, "no ready or valid during AXI reset");
    axi_rst_n = 1'b1;
    read(12'h020, 0, data, response);
    check(data == 0, "AXI reset clears the staged registers");
    check(cfg_nco_freq == 32'h1111_2222 && cfg_raw_enable, "AXI reset alone keeps the shadows");
    read(12'h010, 0, data, response);
    check(data[1:0] == 2'b01, "no commit after the AXI reset");
    write(12'h020, 32'h5555_0000, 4'hF, 0, 0, 0, response);
    check(response == 2'b00, "write right after the AXI reset");

    // Core reset alone
    ev_overflow = 4'b0001;
    @(negedge core_clk);
    ev_overflow = 4'b0000;
    core_rst_n = 1'b0;
    axi_cycles(2);
    read(12'h014, 0, data, response);
    check(data == 0, "STICKY reads 0 in core reset");
    read(12'h010, 0, data, response);
    check(data[1:0] == 2'b10, "STATUS shows core reset and reset configuration");
    write(12'h00C, 32'h0, 4'hF, 0, 0, 0, response);
    check(response == 2'b10, "commit during core reset answers SLVERR");
    core_rst_n = 1'b1;
    axi_cycles(2);
    check(cfg_nco_freq == 0 && cfg_out_enable && !cfg_raw_enable, "shadows hold reset values after the refused commit");
    read(12'h020, 0, data, response);
    check(data == 32'h5555_0000, "core reset keeps the staged registers");
    write(12'h00C, 32'h0, 4'hF, 0, 0, 0, response);
    axi_cycles(2);
    check(response == 2'b00 && cfg_nco_freq == 32'h5555_0000, "commit after the core reset loads");

    // Sticky events at both core phases
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge axi_clk);
      repeat (phase) @(posedge core_clk);
      @(negedge core_clk);
      ev_stopped[phase] = 1'b1;
      @(negedge core_clk);
      ev_stopped[phase] = 1'b0;
    end
    axi_cycles(2);
    read(12'h014, 0, data, response);
    check(data[9:8] == 2'b11, "one-cycle events at both phases of the AXI clock are held");

    // Event against clear
    sticky_race(0, 17'h1_0000, data);
    check(data[16] == 1'b1, "event in the clear cycle wins");
    sticky_race(1, 17'h1_0000, data);
    check(data[16] == 1'b1, "event one cycle after the clear is held");
    write(12'h014, 32'h0001_0000, 4'hF, 0, 0, 0, response);
    axi_cycles(2);
    read(12'h014, 0, data, response);
    check(data[16] == 1'b0 && data[9:8] == 2'b11, "clear removes only the masked bits");
    write(12'h014, 32'hFFFF_FFFF, 4'b0010, 0, 0, 0, response);
    axi_cycles(2);
    read(12'h014, 0, data, response);
    check(data == 0, "byte strobes limit the clear");

    $display("axi: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
