// Lane deskew and release

module deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sync,
  input  logic [3:0]  lane_ready,
  input  logic [3:0]  soft_reset,
  input  logic [3:0]  lane_overflow,
  input  logic [3:0]  lane_stopped,
  input  logic [3:0]  sample_valid,
  input  logic [55:0] sample_data,
  input  logic [3:0]  sample_frame,
  input  logic [7:0]  sample_index,
  output logic        out_valid,
  output logic [55:0] out_data,
  output logic [3:0]  out_frame,
  output logic        restart,
  output logic        running,
  output logic [3:0]  aligned,
  output logic [7:0]  frame_index,
  output logic        ev_sync_ignored,
  output logic [3:0]  ev_underflow,
  output logic [3:0]  ev_align_error
);

  // Count core cycles from the sync capture edge to the edge that loads the
  // first released samples, which covers the late end of the capture window.
  localparam int RELEASE_COUNT = 12;
  localparam int COUNT_W       = $clog2(RELEASE_COUNT);
  localparam int EPOCH_W       = 10;
  localparam int DEPTH         = 8;

  logic                 sync_capture;
  logic [EPOCH_W-1:0]   epoch_count;
  logic                 aligning;
  logic                 check_pending;
  logic [3:0]           active;

  logic                 sync_accept;
  logic                 sync_agree;
  logic                 realign_start;
  logic                 release_due;
  logic                 release_now;
  logic                 check_now;
  logic                 pop_phase;
  logic                 pop_now;
  logic                 output_clock;

  logic [3:0]           storage_fill [4];

  logic [14:0]          head         [4];
  logic [3:0]           empty;
  logic [3:0]           full;
  logic [3:0]           hunt_hit;
  logic [3:0]           push;
  logic [3:0]           pop;
  logic [3:0]           underflow;
  logic [3:0]           frame_miss;
  logic [3:0]           overrun;
  logic [3:0]           no_frame;
  logic [3:0]           lane_fault;

  // Capture the sync pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_capture <= 1'b0;
    end else begin
      sync_capture <= sync;
    end
  end

  // Classify the sync
  assign sync_accept   = sync_capture && (&lane_ready) && !aligning;
  assign sync_agree    = sync_accept && running && (&active) && epoch_count == '0;
  assign realign_start = sync_accept && !sync_agree;

  // Time the release
  // An alignment or a frame check ends RELEASE_COUNT - 1 cycles after the accepted sync that
  // set the epoch count to 1, so the count's low bits time both while either is pending.
  assign release_due = epoch_count[COUNT_W-1:0] == COUNT_W'(RELEASE_COUNT - 1);
  assign release_now = aligning && release_due;
  assign check_now   = check_pending && release_due;
  assign pop_now     = release_now || (running && pop_phase && !realign_start);

  // Count the epoch from the last accepted sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else if (sync_accept) begin
      epoch_count <= EPOCH_W'(1);
    end else begin
      epoch_count <= epoch_count + EPOCH_W'(1);
    end
  end

  // Track the alignment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning      <= 1'b0;
      check_pending <= 1'b0;
      running       <= 1'b0;
    end else begin
      if (realign_start) begin
        aligning <= 1'b1;
      end else if (release_now) begin
        aligning <= 1'b0;
      end

      if (sync_agree) begin
        check_pending <= 1'b1;
      end else if (realign_start || check_now) begin
        check_pending <= 1'b0;
      end

      if (realign_start) begin
        running <= 1'b0;
      end else if (release_now) begin
        running <= 1'b1;
      end
    end
  end

  // Pop every second cycle after the release
  // The output runs only from the release on, which pops, and then pops in every second cycle,
  // so the cycles between pops are those without a valid output.
  assign pop_phase = !out_valid;

  // Decide each lane's storage traffic
  // Bit 3 of the fill count is the full flag, because the count never passes DEPTH.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      empty[lane]      = storage_fill[lane] == 4'd0;
      full[lane]       = storage_fill[lane][3];
      hunt_hit[lane]   = aligning && !active[lane] && sample_valid[lane] && sample_frame[lane];
      push[lane]       = sample_valid[lane] && (active[lane] || hunt_hit[lane]);
      pop[lane]        = pop_now && active[lane] && !empty[lane];
      underflow[lane]  = pop_now && active[lane] && empty[lane];
      frame_miss[lane] = check_now && pop[lane] && !head[lane][14];
      overrun[lane]    = push[lane] && full[lane] && !pop[lane];
      no_frame[lane]   = release_now && !active[lane];
      lane_fault[lane] = underflow[lane] || frame_miss[lane] || overrun[lane]
                      || lane_overflow[lane] || lane_stopped[lane] || soft_reset[lane];
    end
  end

  // Update the lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (realign_start || lane_fault[lane]) begin
          active[lane] <= 1'b0;
        end else if (hunt_hit[lane]) begin
          active[lane] <= 1'b1;
        end
      end
    end
  end

  // Count each lane's stored samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        storage_fill[lane] <= 4'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (realign_start || lane_fault[lane]) begin
          storage_fill[lane] <= 4'd0;
        end else begin
          if (push[lane] && !pop[lane] && !overrun[lane]) begin
            storage_fill[lane] <= storage_fill[lane] + 4'd1;
          end else if (pop[lane] && !push[lane]) begin
            storage_fill[lane] <= storage_fill[lane] - 4'd1;
          end
        end
      end
    end
  end

  // Shift each lane's samples in
  // Each lane keeps its own array, so that no reader of the source has to agree on the order of
  // two unpacked dimensions under a variable index.
  for (genvar lane = 0; lane < 4; lane++) begin : g_storage
    logic [14:0] slots [DEPTH];
    logic [2:0]  oldest;
    logic        storage_clock;

    // Gate the storage clock
    // The entries have no hold and shift on every gated edge, which makes this enable their
    // load condition.
    clock_gate u_storage_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push[lane]),
      .test_enable (test_enable),
      .gated_clk   (storage_clock)
    );

    // Shift on every push
    // A push in a cycle that empties the storage or finds it full still shifts. The fill count
    // is then 0, and no entry at or above the fill count is ever read.
    always_ff @(posedge storage_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
          slots[slot] <= 15'd0;
        end
      end else begin
        slots[0] <= {sample_frame[lane], sample_data[lane*14 +: 14]};
        for (int slot = 1; slot < DEPTH; slot++) begin
          slots[slot] <= slots[slot-1];
        end
      end
    end

    // Read the oldest sample
    assign oldest     = 3'(storage_fill[lane] - 4'd1);
    assign head[lane] = slots[oldest];
  end

  // Keep each lane's count at its framed sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= 8'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (hunt_hit[lane]) begin
          frame_index[lane*2 +: 2] <= sample_index[lane*2 +: 2];
        end
      end
    end
  end

  // Register the release strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      restart   <= 1'b0;
    end else begin
      out_valid <= pop_now;
      restart   <= release_now;
    end
  end

  // Gate the output clock
  // The output register has no hold and loads on every gated edge, which makes this enable
  // its load condition.
  clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pop_now),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  // Register the released samples
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= 56'd0;
      out_frame <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        out_data[lane*14 +: 14] <= pop[lane] ? head[lane][13:0] : 14'd0;
        out_frame[lane]         <= pop[lane] && head[lane][14];
      end
    end
  end

  // Report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sync_ignored <= 1'b0;
      ev_underflow    <= 4'd0;
      ev_align_error  <= 4'd0;
    end else begin
      ev_sync_ignored <= sync_capture && !sync_accept;
      ev_underflow    <= underflow;
      ev_align_error  <= no_frame | frame_miss | overrun;
    end
  end

  assign aligned = running ? active : 4'd0;

endmodule
