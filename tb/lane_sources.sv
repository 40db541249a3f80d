// ADC lane sources
`timescale 1ns/1ps

module lane_sources #(
  parameter int MAX_SAMPLES = 16384
) (
  output logic [3:0]        lane_clk,
  output logic [3:0] [13:0] lane_data,
  output logic [3:0]        lane_frame
);

  localparam int EPOCH_SAMPLES = 512;

  // Clock and launch settings per lane
  // They start at their declarations, because the testbench sets them from its own initial block at
  // time 0, and the order of two initial blocks is not defined.
  longint period_ps = 13698;
  longint speedup_ps[4] = '{default: 0};
  longint edge_ps[4] = '{default: 0};
  longint origin_ps[4] = '{default: 0};
  longint launch_delay_ps[4] = '{default: 3000};
  bit running[4] = '{default: 0};
  bit halted[4] = '{default: 0};
  int skipped_edges[4] = '{default: 0};
  longint edge_count[4] = '{default: 0};

  // Samples sent, which the lane buffer counts as written, and the count of each framed sample
  // The testbench gives with origin_ps the capture edge of the sync that the framed sample answers.
  // The count and sync of the framed sample are kept for the latest alignment and for the first one
  // since framed_seen was cleared, which the testbench does at each core reset.
  longint origin_sync[4] = '{default: 0};
  longint sent_count[4] = '{default: 0};
  longint framed_count[4] = '{default: 0};
  longint framed_sync[4] = '{default: 0};
  longint first_framed_count[4] = '{default: 0};
  longint first_framed_sync[4] = '{default: 0};
  bit framed_seen[4] = '{default: 0};

  // Stimulus settings shared by the lanes
  bit epoch_frames = 1;
  int impulse_index = -1;
  int impulse_amplitude = 6000;
  bit use_file = 0;
  int file_length = 0;
  logic [13:0] file_samples[4][MAX_SAMPLES];
  int tone_count = 0;
  bit tone_from_origin = 0;
  real tone_amplitude[4];
  real tone_cycles[4];
  real tone_phase[4];
  int noise_amplitude = 0;

  // Clock period of one lane
  function automatic longint lane_period(int lane);
    return period_ps - speedup_ps[lane];
  endfunction

  // Sample index from the capture edge
  function automatic longint sample_index(int lane, longint capture_ps);
    longint offset;
    longint period;
    period = lane_period(lane);
    offset = capture_ps - origin_ps[lane];
    if (offset >= 0)
      return (offset + period / 2) / period;
    return -((-offset + period / 2) / period);
  endfunction

  // Uniform noise of a lane sample, a hash of the lane and the sample count
  // A hash keeps the noise the same in every run and leaves the bench's random sequence alone.
  function automatic int noise_value(int lane, longint count);
    logic [63:0] hash;
    hash = 64'(count) + 64'(lane) * 64'h9E37_79B9_7F4A_7C15;
    hash = (hash ^ (hash >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    hash = (hash ^ (hash >> 27)) * 64'h94D0_49BB_1331_11EB;
    hash = hash ^ (hash >> 31);
    return int'(hash % 64'(2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  // Sample value from index and edge count
  // Tones count lane clock edges, so they run on across a realignment, unless tone_from_origin makes them
  // count samples from the framed one and repeat exactly after each realignment.
  function automatic logic [13:0] sample_value(int lane, longint index, longint count);
    real sum;
    int value;
    longint tone_sample;
    sum = 0.0;
    tone_sample = tone_from_origin ? index : count;
    for (int tone = 0; tone < tone_count; tone++)
      sum += tone_amplitude[tone] * $cos(2.0 * 3.14159265358979 * (tone_cycles[tone] * tone_sample + tone_phase[tone]));
    value = $rtoi(sum < 0.0 ? sum - 0.5 : sum + 0.5);
    if (noise_amplitude > 0)
      value += noise_value(lane, tone_sample);
    if (use_file && index >= 0 && index < file_length)
      value += $signed(file_samples[lane][index]);
    if (index == impulse_index)
      value += impulse_amplitude;

    // Clip to the converter range
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return 14'(value);
  endfunction

  // Next edge of a lane at or after a time
  function automatic longint next_edge(int lane, longint now_ps);
    longint phase;
    longint period;
    period = lane_period(lane);
    phase = (now_ps - edge_ps[lane]) % period;
    if (phase < 0)
      phase += period;
    if (phase == 0)
      return now_ps;
    return now_ps + period - phase;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      longint now_ps;
      longint edge_time_ps;
      longint index;
      longint high_ps;
      lane_clk[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_frame[lane] = 1'b0;
      forever begin

        // Wait for the lane to run
        while (!running[lane])
          #1;
        now_ps = longint'($realtime * 1000.0 + 0.5);
        edge_time_ps = next_edge(lane, now_ps + 1);
        #((edge_time_ps - now_ps) / 1000.0);
        high_ps = lane_period(lane) / 2;
        edge_count[lane]++;

        // Drop an edge or hold a stopped clock low
        if (!running[lane] || halted[lane]) begin
          #(high_ps / 1000.0);
          continue;
        end
        if (skipped_edges[lane] > 0) begin
          skipped_edges[lane]--;
          #(high_ps / 1000.0);
          continue;
        end

        // Count the sample that this edge captures
        if (edge_time_ps == origin_ps[lane]) begin
          framed_count[lane] = sent_count[lane];
          framed_sync[lane] = origin_sync[lane];
          if (!framed_seen[lane]) begin
            first_framed_count[lane] = sent_count[lane];
            first_framed_sync[lane] = origin_sync[lane];
          end
          framed_seen[lane] = 1;
        end
        sent_count[lane]++;

        // Raise the clock and launch the next sample
        lane_clk[lane] = 1'b1;
        index = sample_index(lane, edge_time_ps + lane_period(lane));
        #(launch_delay_ps[lane] / 1000.0);
        lane_data[lane] = sample_value(lane, index, edge_count[lane]);
        lane_frame[lane] = index >= 0 && (index % EPOCH_SAMPLES == 0) && (epoch_frames || index == 0);
        #((high_ps - launch_delay_ps[lane]) / 1000.0);
        lane_clk[lane] = 1'b0;
      end
    end
  end

endmodule
