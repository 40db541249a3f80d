// Framer unit test

module framer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        restart = 1'b0;
  logic        out_enable = 1'b1;
  logic        raw_enable = 1'b0;
  logic [1:0]  raw_lane = '0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_lane = '0;
  logic [23:0] in_i = '0;
  logic [23:0] in_q = '0;
  logic        in_settling = 1'b0;
  logic        frame_start = 1'b0;
  logic        lms_active = 1'b0;
  logic        raw_valid = 1'b0;
  logic [55:0] raw_data = '0;
  logic [3:0]  raw_frame = '0;
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_frame;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  framer dut (.*);

  always #5 clk = !clk;

  // Record the port
  logic [15:0] seen_data [$];
  logic        seen_frame [$];
  int          seen_cycle [$];
  int          idle_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      seen_data.push_back(out_data);
      seen_frame.push_back(out_frame);
      seen_cycle.push_back(cycle);
    end else if (out_data != 16'h0000 || out_frame) begin
      idle_errors++;
    end
  end

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("framer: %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Send one frame of four lanes, 16 cycles apart
  logic [23:0] sent_i [4];
  logic [23:0] sent_q [4];

  task automatic send_frame(bit settling);
    for (int lane = 0; lane < 4; lane++) begin
      sent_i[lane] = 24'($urandom);
      sent_q[lane] = 24'($urandom);
      frame_start = lane == 0;
      in_valid = 1'b1;
      in_lane = 2'(lane);
      in_i = sent_i[lane];
      in_q = sent_q[lane];
      in_settling = settling;
      @(posedge clk);
      #1;
      frame_start = 1'b0;
      in_valid = 1'b0;
      repeat (15) @(posedge clk);
      #1;
    end
    repeat (20) @(posedge clk);
    #1;
  endtask

  function automatic bit frame_matches(int first, bit realigned, bit settling, bit active, int sequence_number);
    logic [15:0] header = {4'b1010, realigned, settling, active, 1'b0, 8'(sequence_number)};
    if (seen_data.size() < first + 13) return 1'b0;
    if (seen_data[first] != header || !seen_frame[first]) return 1'b0;
    for (int word = 1; word < 13; word++) begin
      int lane = (word - 1) / 3;
      logic [15:0] expected;
      case ((word - 1) % 3)
        0: expected = sent_i[lane][23:8];
        1: expected = {sent_i[lane][7:0], sent_q[lane][23:16]};
        default: expected = sent_q[lane][15:0];
      endcase
      if (seen_data[first+word] != expected || seen_frame[first+word]) return 1'b0;
      if (seen_cycle[first+word] != seen_cycle[first] + word) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    check(!out_valid && out_data == 0 && !out_frame, "idle in reset");
    #1;
    rst_n = 1'b1;
    restart = 1'b1;
    @(posedge clk);
    #1;
    restart = 1'b0;

    // Frames with header fields
    send_frame(1'b1);
    check(seen_data.size() == 13 && frame_matches(0, 1'b1, 1'b1, 1'b0, 0), "first frame after restart");
    lms_active = 1'b1;
    send_frame(1'b0);
    check(seen_data.size() == 26 && frame_matches(13, 1'b0, 1'b0, 1'b1, 1), "second frame, sequence 1");

    // Disable the output in the middle of a frame
    seen_data.delete();
    seen_frame.delete();
    seen_cycle.delete();
    fork
      send_frame(1'b0);
      begin
        repeat (40) @(posedge clk);
        #1;
        out_enable = 1'b0;
      end
    join
    check(seen_data.size() == 13 && frame_matches(0, 1'b0, 1'b0, 1'b1, 2), "frame in progress finishes");
    send_frame(1'b0);
    check(seen_data.size() == 13, "idle while out_enable is 0");
    out_enable = 1'b1;

    // Raw capture of lane 2
    raw_enable = 1'b1;
    raw_lane = 2'd2;
    send_frame(1'b0);
    seen_data.delete();
    seen_frame.delete();
    seen_cycle.delete();
    frame_start = 1'b1;
    @(posedge clk);
    #1;
    frame_start = 1'b0;
    begin
      int raw_errors = 0;
      int raw_start;
      logic [13:0] sample;
      for (int k = 0; k < 64; k++) begin
        raw_valid = k % 2 == 0;
        raw_data = {$urandom, $urandom};
        raw_frame = k == 10 ? 4'b0100 : 4'b0000;
        sample = raw_data[41:28];
        raw_start = cycle;
        @(posedge clk);
        #1;
        raw_valid = 1'b0;
        @(posedge clk);
        #1;
        if (k % 2 == 0) begin
          if (!out_valid || out_data != {raw_frame[2], sample[13], sample} || out_frame != raw_frame[2]) begin
            raw_errors++;
          end
        end else if (out_valid) begin
          raw_errors++;
        end
      end
      check(raw_errors == 0, "raw words two stages after the input, with the frame bit");
    end
    check(idle_errors == 0, "port data 0 whenever out_valid is 0");
    $display("framer: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
