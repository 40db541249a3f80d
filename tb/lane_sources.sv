// ADC lane sources
`timescale 1ns/1ps

module lane_sources #(
  parameter int MAX_SAMPLES = 8192
) (
  output logic [3:0]        lane_clk,
  output logic [3:0] [13:0] lane_data,
  output logic [3:0]        lane_frame
);

  localparam int EPOCH_SAMPLES = 512;

  // Clock and launch settings per lane
  longint period_ps = 13698;
  longint speedup_ps[4];
  longint edge_ps[4];
  longint origin_ps[4];
  longint launch_delay_ps[4];
  bit running[4];
  bit halted[4];
  int skipped_edges[4];
  longint edge_count[4];

  // Stimulus settings shared by the lanes
  bit epoch_frames = 1;
  int impulse_index = -1;
  int impulse_amplitude = 6000;
  bit use_file = 0;
  int file_length = 0;
  logic [13:0] file_samples[4][MAX_SAMPLES];
  int tone_count = 0;
  real tone_amplitude[4];
  real tone_cycles[4];
  real tone_phase[4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      speedup_ps[lane] = 0;
      edge_ps[lane] = 0;
      origin_ps[lane] = 0;
      launch_delay_ps[lane] = 3000;
      running[lane] = 0;
      halted[lane] = 0;
      skipped_edges[lane] = 0;
      edge_count[lane] = 0;
    end
  end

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

  // Sample value from index and edge count
  function automatic logic [13:0] sample_value(int lane, longint index, longint count);
    real sum;
    int value;
    sum = 0.0;
    for (int tone = 0; tone < tone_count; tone++)
      sum += tone_amplitude[tone] * $cos(2.0 * 3.14159265358979 * (tone_cycles[tone] * count + tone_phase[tone]));
    value = $rtoi(sum < 0.0 ? sum - 0.5 : sum + 0.5);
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
