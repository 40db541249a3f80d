// Shared filter array for HB3, HB4, HB5 and the final filter
module filter_array
  import array_schedule_pkg::*;
#(
  parameter int FINAL_TAPS = ddc_pkg::FINAL_TAPS,
  parameter logic signed [17:0] FINAL_COEF [0:FINAL_TAPS-1] = ddc_pkg::FIN_COEF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [1:0]  in_lane,
  input  logic [21:0] in_i,
  input  logic [21:0] in_q,
  output logic        out_valid,
  output logic [1:0]  out_lane,
  output logic [23:0] out_i,
  output logic [23:0] out_q,
  output logic        out_settling,
  output logic        frame_start
);

  localparam int UNITS = (FINAL_TAPS + 7) / 8;
  localparam int READS = 2 * UNITS + 1;
  localparam int CENTRE = READS - 1;
  localparam int SAMPLE_W = 24;
  localparam int WORD_W = 2 * SAMPLE_W;
  // A pre-added pair times an 18-bit coefficient, summed exactly over at most four steps
  // and then over at most four units
  localparam int ACC_W = SAMPLE_W + 1 + 18 + 2;
  localparam int TOTAL_W = ACC_W + 2;
  localparam int FILTER_FIN = 3;
  // Queue choice, bank registers in the channel, bank access, read data capture
  localparam int SELECT_STAGE = 4;
  localparam int MAC_STAGE = SELECT_STAGE + 1;
  // Pre-add, multiply-accumulate, then the sum of the units rounded
  localparam int RESULT_STAGE = MAC_STAGE + 3;
  // Read the slot table so many cycles after the slot, so that a result leaves
  // RESULT_ENQUEUE cycles after its slot
  localparam int READ_LAG = RESULT_ENQUEUE - 2 - RESULT_STAGE;

  if (READ_LAG < 0) begin : g_read_lag_check
    $error("filter_array: the pipeline is longer than the schedule's RESULT_ENQUEUE allows");
  end

  localparam int FILL_MAX = 255;

  typedef int filter_int_t [4];
  typedef int read_int_t [16 * READS];
  typedef logic signed [17:0] coef_table_t [16 * UNITS];

  // Filter constants in the order HB3, HB4, HB5, final
  function automatic filter_int_t filter_taps();
    filter_int_t taps;
    taps[0] = ddc_pkg::HB3_TAPS;
    taps[1] = ddc_pkg::HB4_TAPS;
    taps[2] = ddc_pkg::HB5_TAPS;
    taps[3] = FINAL_TAPS;
    return taps;
  endfunction

  function automatic filter_int_t filter_shift();
    filter_int_t shift;
    shift[0] = ddc_pkg::HB3_SHIFT;
    shift[1] = ddc_pkg::HB4_SHIFT;
    shift[2] = ddc_pkg::HB5_SHIFT;
    shift[3] = ddc_pkg::FIN_SHIFT;
    return shift;
  endfunction

  localparam filter_int_t TAPS = filter_taps();
  localparam filter_int_t SHIFT = filter_shift();

  function automatic int unit_tap(int filter, int step, int unit);
    if (filter == FILTER_FIN) begin
      return final_tap(FINAL_TAPS, step, unit);
    end
    return halfband_tap(filter, step, unit);
  endfunction

  // Sample distance read by each operand, -1 when unused
  function automatic read_int_t read_distances();
    read_int_t distance;
    for (int filter = 0; filter < 4; filter++) begin
      for (int step = 0; step < 4; step++) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          int tap;
          tap = unit_tap(filter, step, unit);
          distance[(4 * filter + step) * READS + 2 * unit] = tap;
          distance[(4 * filter + step) * READS + 2 * unit + 1] = (tap < 0) ? -1 : TAPS[filter] - 1 - tap;
        end
        distance[(4 * filter + step) * READS + CENTRE] = (step == centre_step(filter)) ? (TAPS[filter] - 1) / 2 : -1;
      end
    end
    return distance;
  endfunction

  function automatic logic signed [17:0] filter_coef(int filter, int tap);
    case (filter)
      0: return ddc_pkg::HB3_COEF[tap];
      1: return ddc_pkg::HB4_COEF[tap];
      2: return ddc_pkg::HB5_COEF[tap];
      default: return FINAL_COEF[tap];
    endcase
  endfunction

  function automatic coef_table_t unit_coefficients();
    coef_table_t coefficient;
    for (int filter = 0; filter < 4; filter++) begin
      for (int step = 0; step < 4; step++) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          int tap;
          tap = unit_tap(filter, step, unit);
          coefficient[(4 * filter + step) * UNITS + unit] = (tap < 0) ? 18'sd0 : filter_coef(filter, tap);
        end
      end
    end
    return coefficient;
  endfunction

  localparam read_int_t DISTANCE = read_distances();
  localparam coef_table_t COEFFICIENT = unit_coefficients();

  // Find the bank and word of a sample in a line from its index modulo 64
  function automatic logic [8:0] locate(logic [1:0] filter, logic [1:0] lane, logic [5:0] index);
    logic       branch;
    logic [4:0] place;
    logic [3:0] word;
    logic [2:0] bank;
    if (filter == 2'(FILTER_FIN)) begin
      place = index[4:0];
      word = 4'(line_base(3, 0)) + {2'b00, place[4:3]};
      bank = place[2:0] + {lane, 1'b0};
    end else begin
      branch = index[0];
      place = index[5:1];
      word = 4'(line_base(int'(filter), int'(branch)));
      if (line_length(int'(filter), int'(branch)) > 8) begin
        word = word + {3'b000, place[3]};
      end
      bank = place[2:0] + {lane, 1'b0} + (branch ? 3'(ODD_BRANCH_BANK_OFFSET) : 3'd0);
    end
    return {bank, lane, word};
  endfunction

  // Start the frame at the first sample after a restart
  logic       running;
  logic       start;
  logic [5:0] cycle;
  logic [4:0] frame;
  logic [7:0] fill;

  assign start = in_valid && !running && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      frame <= '0;
      fill <= '0;
    end else if (restart) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      cycle <= 6'd1;
      frame <= '0;
      fill <= '0;
    end else if (running) begin
      cycle <= cycle + 6'd1;
      if (cycle == 6'd63) begin
        frame <= frame + 5'd1;
        if (fill != 8'(FILL_MAX)) begin
          fill <= fill + 8'd1;
        end
      end
    end
  end

  // Find the slot, frame and fill count of the table read
  logic       borrow;
  logic [5:0] slot;
  logic [4:0] slot_frame;
  logic [7:0] slot_fill;

  assign borrow = cycle < 6'(READ_LAG);
  assign slot = cycle - 6'(READ_LAG);
  assign slot_frame = frame - 5'(borrow);
  assign slot_fill = fill - 8'(borrow && fill != 8'(FILL_MAX));

  // Look up the operation of the slot
  logic       op_valid;
  logic [1:0] op_filter;
  logic [1:0] op_lane;
  logic [1:0] op_sub;
  logic [1:0] op_step;
  logic       op_last;
  logic [4:0] op_frame;
  logic signed [8:0] op_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_filter <= '0;
      op_lane <= '0;
      op_sub <= '0;
      op_step <= '0;
      op_last <= 1'b0;
      op_frame <= '0;
      op_fill <= '0;
    end else begin
      op_valid <= running && !restart && SLOT_VALID[slot] == 1'b1 && slot_fill >= 8'(SLOT_LAG[slot]);
      op_filter <= SLOT_FILTER[slot];
      op_lane <= SLOT_LANE[slot];
      op_sub <= SLOT_SUB[slot];
      op_step <= SLOT_STEP[slot];
      op_last <= SLOT_LAST[slot] == 1'b1;
      op_frame <= slot_frame - 5'(SLOT_LAG[slot]);
      op_fill <= $signed({1'b0, slot_fill}) - 9'(SLOT_LAG[slot]);
    end
  end

  // Compute the newest sample index of the operation
  logic [5:0]         newest;
  logic signed [11:0] newest_fill;

  always_comb begin
    case (op_filter)
      2'd0: begin
        newest = {op_frame[2:0], op_sub, 1'b0};
        newest_fill = 12'(op_fill) * 12'sd8 + 12'({op_sub, 1'b0});
      end
      2'd1: begin
        newest = {op_frame[3:0], 2'b00} + {3'b000, op_sub, 1'b0};
        newest_fill = 12'(op_fill) * 12'sd4 + 12'({op_sub, 1'b0});
      end
      2'd2: begin
        newest = {op_frame, 1'b0};
        newest_fill = 12'(op_fill) * 12'sd2;
      end
      default: begin
        newest = {1'b0, op_frame};
        newest_fill = 12'(op_fill);
      end
    endcase
  end

  // Address every operand and mask samples older than the restart
  logic [2:0] read_bank [READS];
  logic [5:0] read_addr [READS];
  logic [READS-1:0] read_used;
  logic [READS-1:0] read_masked;

  always_comb begin
    for (int operand = 0; operand < READS; operand++) begin
      int distance;
      logic [8:0] location;
      distance = DISTANCE[({op_filter, op_step}) * READS + operand];
      location = locate(op_filter, op_lane, newest - 6'(distance));
      read_bank[operand] = location[8:6];
      read_addr[operand] = location[5:0];
      read_used[operand] = op_valid && distance >= 0;
      read_masked[operand] = newest_fill < 12'(distance);
    end
  end

  // Carry the operation to the units
  // The rounding stage reads the slot table again for the rest.
  logic [RESULT_STAGE-1:0] finish;
  logic [MAC_STAGE:0]      first;
  logic [1:0]              stage_step [MAC_STAGE + 1];
  logic [1:0]              stage_filter [MAC_STAGE + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
      first <= '0;
      for (int stage = 0; stage <= MAC_STAGE; stage++) begin
        stage_step[stage] <= '0;
        stage_filter[stage] <= '0;
      end
    end else begin
      finish[0] <= op_valid && op_last && !restart;
      first[0] <= op_step == 2'd0;
      stage_step[0] <= op_step;
      stage_filter[0] <= op_filter;
      for (int stage = 1; stage < RESULT_STAGE; stage++) begin
        finish[stage] <= finish[stage - 1] && !restart;
      end
      for (int stage = 1; stage <= MAC_STAGE; stage++) begin
        first[stage] <= first[stage - 1];
        stage_step[stage] <= stage_step[stage - 1];
        stage_filter[stage] <= stage_filter[stage - 1];
      end
    end
  end

  // Carry the operands to the select
  // A read claims its bank in the first two stages even when its sample is masked. From then
  // on only operands that are read and not masked are captured and selected.
  logic [2:0]                       operand_bank [SELECT_STAGE + 1][READS];
  logic [1:0][READS-1:0]            operand_used;
  logic [SELECT_STAGE:0][READS-1:0] operand_take;
  logic [5:0]                       operand_addr [2][READS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_used <= '0;
      operand_take <= '0;
      for (int operand = 0; operand < READS; operand++) begin
        operand_addr[0][operand] <= '0;
        operand_addr[1][operand] <= '0;
        for (int stage = 0; stage <= SELECT_STAGE; stage++) begin
          operand_bank[stage][operand] <= '0;
        end
      end
    end else begin
      for (int operand = 0; operand < READS; operand++) begin
        operand_addr[0][operand] <= read_addr[operand];
        operand_addr[1][operand] <= operand_addr[0][operand];
        operand_bank[0][operand] <= read_bank[operand];
        operand_used[0][operand] <= read_used[operand] && !restart;
        operand_used[1][operand] <= operand_used[0][operand];
        operand_take[0][operand] <= read_used[operand] && !read_masked[operand] && !restart;
        for (int stage = 1; stage <= SELECT_STAGE; stage++) begin
          operand_bank[stage][operand] <= operand_bank[stage - 1][operand];
          operand_take[stage][operand] <= operand_take[stage - 1][operand];
        end
      end
    end
  end

  // Claim the banks that this slot reads
  logic [7:0] bank_read;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_read[bank] = 1'b0;
      for (int operand = 0; operand < READS; operand++) begin
        if (operand_used[0][operand] && operand_bank[0][operand] == 3'(bank)) begin
          bank_read[bank] = 1'b1;
        end
      end
    end
  end

  // Queue the input samples and the halfband results
  logic [8:0]        sample_location;
  logic [5:0]        sample_index;
  logic              sample_write;
  logic [WORD_W-1:0] sample_word;
  logic              result_valid;
  logic              result_final;
  logic              result_write;
  logic [2:0]        result_bank;
  logic [5:0]        result_addr;
  logic [23:0]       result_i;
  logic [23:0]       result_q;
  logic [1:0]        port_valid;
  logic [2:0]        port_bank [2];
  logic [5:0]        port_addr [2];
  logic [WORD_W-1:0] port_data [2];

  assign sample_index = running ? {frame[2:0], cycle[5:3]} : 6'd0;
  assign sample_location = locate(2'd0, in_lane, sample_index);
  assign sample_write = in_valid && !restart && (running || start);
  assign sample_word = {{2{in_i[21]}}, in_i, {2{in_q[21]}}, in_q};
  assign result_write = result_valid && !result_final;

  write_queue #(
    .DEPTH(8),
    .DATA_W(WORD_W)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(restart),
    .sample_valid(sample_write),
    .sample_bank(sample_location[8:6]),
    .sample_addr(sample_location[5:0]),
    .sample_data(sample_word),
    .result_valid(result_write),
    .result_bank(result_bank),
    .result_addr(result_addr),
    .result_data({result_i, result_q}),
    .bank_busy(bank_read),
    .port_valid(port_valid),
    .port_bank(port_bank),
    .port_addr(port_addr),
    .port_data(port_data)
  );

  // Route the slot's reads and the write ports to the banks
  // The reads and the ports were chosen in the cycle before against the same slot, so a
  // port never names a bank that is read.
  logic [7:0] channel_read;
  logic [5:0] channel_read_addr [8];
  logic [7:0] port_hit [2];
  logic [7:0] channel_write;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      channel_read[bank] = 1'b0;
      channel_read_addr[bank] = '0;
      for (int operand = 0; operand < READS; operand++) begin
        if (operand_used[1][operand] && operand_bank[1][operand] == 3'(bank)) begin
          channel_read[bank] = 1'b1;
          channel_read_addr[bank] = channel_read_addr[bank] | operand_addr[1][operand];
        end
      end
      port_hit[0][bank] = port_valid[0] && port_bank[0] == 3'(bank);
      port_hit[1][bank] = port_valid[1] && port_bank[1] == 3'(bank);
      channel_write[bank] = port_hit[0][bank] || port_hit[1][bank];
    end
  end

  // Check that no bank is read and written in one cycle
  // The bank address takes the read's, so a port that named a bank under read would write
  // its data into the word being read.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((channel_read & channel_write) == 8'd0);
    end
  end

  // Register every bank input in the bank's channel
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [5:0]        bank_addr [8];
  logic [WORD_W-1:0] bank_din [8];
  logic [63:0]       bank_dout [8];
  logic [WORD_W-1:0] bank_data [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_addr[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= channel_read[bank] || channel_write[bank];
        bank_write[bank] <= channel_write[bank];
        if (channel_read[bank]) begin
          bank_addr[bank] <= channel_read_addr[bank];
        end else if (port_hit[1][bank]) begin
          bank_addr[bank] <= port_addr[1];
        end else begin
          bank_addr[bank] <= port_addr[0];
        end
      end
    end
  end

  // Find the banks to capture
  logic [7:0] bank_capture;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_capture[bank] = 1'b0;
      for (int operand = 0; operand < READS; operand++) begin
        if (operand_take[SELECT_STAGE - 1][operand] && operand_bank[SELECT_STAGE - 1][operand] == 3'(bank)) begin
          bank_capture[bank] = 1'b1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_channel
    logic              channel_clock;
    logic              capture_clock;
    logic [WORD_W-1:0] din;
    logic [WORD_W-1:0] data;

    // Gate the channel's write data
    clock_gate u_channel_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (channel_write[bank]),
      .test_enable (test_enable),
      .gated_clk   (channel_clock)
    );

    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        din <= '0;
      end else if (port_hit[1][bank]) begin
        din <= port_data[1];
      end else begin
        din <= port_data[0];
      end
    end

    // Gate the read capture
    // Only operands that the select takes are captured, and their flags one stage ahead of it
    // mark the banks. The read data still enters the flops with no logic in front.
    clock_gate u_capture_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (bank_capture[bank]),
      .test_enable (test_enable),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= {bank_dout[bank][55:32], bank_dout[bank][23:0]};
      end
    end

    assign bank_din[bank] = din;
    assign bank_data[bank] = data;
  end

  sram_64x64 u_bank0 (.clk(clk), .enable(bank_enable[0]), .write(bank_write[0]), .addr(bank_addr[0]),
    .din({{8{bank_din[0][47]}}, bank_din[0][47:24], {8{bank_din[0][23]}}, bank_din[0][23:0]}),
    .dout(bank_dout[0]), .test_mode(test_mode));
  sram_64x64 u_bank1 (.clk(clk), .enable(bank_enable[1]), .write(bank_write[1]), .addr(bank_addr[1]),
    .din({{8{bank_din[1][47]}}, bank_din[1][47:24], {8{bank_din[1][23]}}, bank_din[1][23:0]}),
    .dout(bank_dout[1]), .test_mode(test_mode));
  sram_64x64 u_bank2 (.clk(clk), .enable(bank_enable[2]), .write(bank_write[2]), .addr(bank_addr[2]),
    .din({{8{bank_din[2][47]}}, bank_din[2][47:24], {8{bank_din[2][23]}}, bank_din[2][23:0]}),
    .dout(bank_dout[2]), .test_mode(test_mode));
  sram_64x64 u_bank3 (.clk(clk), .enable(bank_enable[3]), .write(bank_write[3]), .addr(bank_addr[3]),
    .din({{8{bank_din[3][47]}}, bank_din[3][47:24], {8{bank_din[3][23]}}, bank_din[3][23:0]}),
    .dout(bank_dout[3]), .test_mode(test_mode));
  sram_64x64 u_bank4 (.clk(clk), .enable(bank_enable[4]), .write(bank_write[4]), .addr(bank_addr[4]),
    .din({{8{bank_din[4][47]}}, bank_din[4][47:24], {8{bank_din[4][23]}}, bank_din[4][23:0]}),
    .dout(bank_dout[4]), .test_mode(test_mode));
  sram_64x64 u_bank5 (.clk(clk), .enable(bank_enable[5]), .write(bank_write[5]), .addr(bank_addr[5]),
    .din({{8{bank_din[5][47]}}, bank_din[5][47:24], {8{bank_din[5][23]}}, bank_din[5][23:0]}),
    .dout(bank_dout[5]), .test_mode(test_mode));
  sram_64x64 u_bank6 (.clk(clk), .enable(bank_enable[6]), .write(bank_write[6]), .addr(bank_addr[6]),
    .din({{8{bank_din[6][47]}}, bank_din[6][47:24], {8{bank_din[6][23]}}, bank_din[6][23:0]}),
    .dout(bank_dout[6]), .test_mode(test_mode));
  sram_64x64 u_bank7 (.clk(clk), .enable(bank_enable[7]), .write(bank_write[7]), .addr(bank_addr[7]),
    .din({{8{bank_din[7][47]}}, bank_din[7][47:24], {8{bank_din[7][23]}}, bank_din[7][23:0]}),
    .dout(bank_dout[7]), .test_mode(test_mode));

  // Select each operand from its bank
  logic signed [SAMPLE_W-1:0] operand_i [READS];
  logic signed [SAMPLE_W-1:0] operand_q [READS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int operand = 0; operand < READS; operand++) begin
        operand_i[operand] <= '0;
        operand_q[operand] <= '0;
      end
    end else begin
      for (int operand = 0; operand < READS; operand++) begin
        if (operand_take[SELECT_STAGE][operand]) begin
          operand_i[operand] <= bank_data[operand_bank[SELECT_STAGE][operand]][47:24];
          operand_q[operand] <= bank_data[operand_bank[SELECT_STAGE][operand]][23:0];
        end else begin
          operand_i[operand] <= '0;
          operand_q[operand] <= '0;
        end
      end
    end
  end

  // Multiply and accumulate
  logic signed [ACC_W-1:0] round_init;
  logic signed [ACC_W-1:0] acc_i [UNITS];
  logic signed [ACC_W-1:0] acc_q [UNITS];

  assign round_init = ACC_W'(1) <<< (SHIFT[stage_filter[MAC_STAGE]] - 1);

  // Find the bits that a rounding constant can set
  function automatic logic [ACC_W-1:0] round_mask();
    logic [ACC_W-1:0] mask;
    mask = '0;
    for (int filter = 0; filter < 4; filter++) begin
      mask |= ACC_W'(1) << (SHIFT[filter] - 1);
    end
    return mask;
  endfunction

  // Find the coefficient bits that a unit's table can set
  function automatic logic [17:0] coefficient_mask(int unit);
    logic [17:0] mask;
    mask = '0;
    for (int entry = 0; entry < 16; entry++) begin
      mask |= COEFFICIENT[entry * UNITS + unit];
    end
    return mask;
  endfunction

  localparam logic [ACC_W-1:0] ROUND_MASK = round_mask();

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    array_unit #(
      .SAMPLE_W(SAMPLE_W),
      .ACC_W(ACC_W),
      .LEAD_UNIT(unit == 0),
      .COEF_MASK(coefficient_mask(unit)),
      .INIT_MASK(ROUND_MASK)
    ) u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .a_i(operand_i[2 * unit]),
      .a_q(operand_q[2 * unit]),
      .b_i(operand_i[2 * unit + 1]),
      .b_q(operand_q[2 * unit + 1]),
      .centre_i(unit == 0 ? operand_i[CENTRE] : '0),
      .centre_q(unit == 0 ? operand_q[CENTRE] : '0),
      .coefficient(COEFFICIENT[({stage_filter[MAC_STAGE], stage_step[MAC_STAGE]}) * UNITS + unit]),
      .first(first[MAC_STAGE]),
      .init(unit == 0 ? round_init : '0),
      .acc_i(acc_i[unit]),
      .acc_q(acc_q[unit])
    );
  end

  // Sum the units in the rounding stage
  logic signed [TOTAL_W-1:0] total_i;
  logic signed [TOTAL_W-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      total_i = total_i + TOTAL_W'(acc_i[unit]);
      total_q = total_q + TOTAL_W'(acc_q[unit]);
    end
  end

  // Round by the filter's shift and saturate to 24 bits
  localparam logic signed [TOTAL_W-1:0] RESULT_MAX = TOTAL_W'(24'sh7fffff);
  localparam logic signed [TOTAL_W-1:0] RESULT_MIN = TOTAL_W'(24'sh800000);

  function automatic logic [23:0] saturate(logic signed [TOTAL_W-1:0] total, logic [1:0] filter);
    logic signed [TOTAL_W-1:0] shifted;
    case (filter)
      2'd0: shifted = total >>> SHIFT[0];
      2'd1: shifted = total >>> SHIFT[1];
      2'd2: shifted = total >>> SHIFT[2];
      default: shifted = total >>> SHIFT[3];
    endcase
    if (shifted > RESULT_MAX) begin
      return 24'h7fffff;
    end
    if (shifted < RESULT_MIN) begin
      return 24'h800000;
    end
    return shifted[23:0];
  endfunction

  // Read the slot table again for the rounding stage
  // An operation reaches the rounding stage LATE cycles after its slot, so these
  // tables are the slot table turned by LATE slots. The frame count goes back by the lag
  // and by the frame that has begun since, if any. A saturated fill count that does not go
  // back still leaves the settling flag clear.
  localparam int LATE = RESULT_ENQUEUE - 1;

  typedef logic [1:0] slot_field_t [SLOTS];

  function automatic slot_field_t late_field(int field);
    slot_field_t late;
    for (int index = 0; index < SLOTS; index++) begin
      int source;
      source = (index + SLOTS - LATE) % SLOTS;
      case (field)
        0: late[index] = SLOT_FILTER[source];
        1: late[index] = SLOT_LANE[source];
        2: late[index] = SLOT_SUB[source];
        default: late[index] = 2'(int'(SLOT_LAG[source]) + ((index < LATE) ? 1 : 0));
      endcase
    end
    return late;
  endfunction

  localparam slot_field_t LATE_FILTER = late_field(0);
  localparam slot_field_t LATE_LANE = late_field(1);
  localparam slot_field_t LATE_SUB = late_field(2);
  localparam slot_field_t LATE_BACK = late_field(3);

  // Find the sample index of an output in the next filter's line
  function automatic logic [5:0] output_index(logic [1:0] filter, logic [4:0] data_frame, logic [1:0] sub);
    case (filter)
      2'd0: return {data_frame[3:0], sub};
      2'd1: return {data_frame, 1'b0} + {5'd0, sub[0]};
      default: return {1'b0, data_frame};
    endcase
  endfunction

  logic [1:0]        late_filter;
  logic [1:0]        late_lane;
  logic [4:0]        late_frame;
  logic signed [8:0] late_fill;
  logic [8:0]        destination;

  assign late_filter = LATE_FILTER[cycle];
  assign late_lane = LATE_LANE[cycle];
  assign late_frame = frame - 5'(LATE_BACK[cycle]);
  assign late_fill = $signed({1'b0, fill}) - 9'(LATE_BACK[cycle]);
  assign destination = locate(late_filter + 2'd1, late_lane, output_index(late_filter, late_frame, LATE_SUB[cycle]));

  logic [1:0] result_lane;
  logic       result_settling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_final <= 1'b0;
      result_lane <= '0;
      result_settling <= 1'b0;
      result_bank <= '0;
      result_addr <= '0;
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_valid <= finish[RESULT_STAGE - 1] && !restart;
      result_final <= late_filter == 2'(FILTER_FIN);
      result_lane <= late_lane;
      result_settling <= late_fill < 9'(ddc_pkg::SETTLE_FRAMES);
      result_bank <= destination[8:6];
      result_addr <= destination[5:0];
      result_i <= saturate(total_i, late_filter);
      result_q <= saturate(total_q, late_filter);
    end
  end

  // Drive the final filter results out
  assign out_valid = result_valid && result_final;
  assign out_lane = result_lane;
  assign out_i = result_i;
  assign out_q = result_q;
  assign out_settling = result_settling;
  assign frame_start = out_valid && result_lane == 2'd0;

endmodule
