// Output port monitor
`timescale 1ns/1ps

module frame_monitor (
  input logic        core_clk,
  input longint      cycle,
  input logic        rst_n,
  input logic [15:0] out_data,
  input logic        out_valid,
  input logic        out_frame
);

  localparam int WORDS = 13;

  // Modes of the output port
  localparam int FRAMES = 0;
  localparam int RAW = 1;
  localparam int IGNORE = 2;

  int mode = FRAMES;
  int errors = 0;
  int reset_cycles = 0;

  // Frames seen
  longint frame_cycle[$];
  logic [WORDS*16-1:0] frame_words[$];
  bit sequence_restart = 1;
  logic [7:0] last_sequence;

  // Raw samples seen
  longint raw_cycle[$];
  logic [15:0] raw_word[$];

  int word_index = WORDS;
  logic [WORDS*16-1:0] words;
  longint header_cycle;

  task automatic report_error(string message);
    errors++;
    $display("BENCH FAIL output: %s at cycle %0d", message, cycle);
    $error("output: %s", message);
  endtask

  task automatic clear();
    frame_cycle.delete();
    frame_words.delete();
    raw_cycle.delete();
    raw_word.delete();
  endtask

  always @(posedge core_clk) begin
    // Check idle and unknown values
    if ({out_valid, out_frame} !== 2'b00 && {out_valid, out_frame} !== 2'b10 && {out_valid, out_frame} !== 2'b11)
      report_error($sformatf("out_valid %b out_frame %b", out_valid, out_frame));
    else if (out_valid === 1'b0 && out_data !== 16'h0000)
      report_error($sformatf("out_data 0x%04h while idle", out_data));
    else if (out_valid === 1'b1 && $isunknown(out_data))
      report_error("out_data unknown while valid");

    // Check idle during reset
    reset_cycles = rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (reset_cycles > 4 && out_valid !== 1'b0)
      report_error("output active during reset");
    if (reset_cycles > 0)
      sequence_restart = 1;

    // Collect frames
    if (rst_n !== 1'b1) begin
      word_index = WORDS;
    end else if (mode == FRAMES) begin
      if (word_index < WORDS) begin
        if (out_valid !== 1'b1 || out_frame !== 1'b0) begin
          report_error($sformatf("frame cut after %0d words", word_index));
          word_index = WORDS;
        end else begin
          words[(WORDS-1-word_index)*16 +: 16] = out_data;
          word_index++;
          if (word_index == WORDS) begin
            frame_cycle.push_back(header_cycle);
            frame_words.push_back(words);
          end
        end
      end else if (out_frame === 1'b1) begin
        if (out_data[15:12] !== 4'b1010 || out_data[8] !== 1'b0)
          report_error($sformatf("header 0x%04h", out_data));
        if (!sequence_restart && out_data[7:0] !== 8'(last_sequence + 1))
          report_error($sformatf("sequence %0d after %0d", out_data[7:0], last_sequence));
        if (sequence_restart && out_data[7:0] !== 8'd0)
          report_error($sformatf("first sequence after reset %0d", out_data[7:0]));
        sequence_restart = 0;
        last_sequence = out_data[7:0];
        words = '0;
        words[(WORDS-1)*16 +: 16] = out_data;
        word_index = 1;
        header_cycle = cycle;
      end else if (out_valid === 1'b1) begin
        report_error("word outside a frame");
      end
    end

    // Collect raw samples
    if (mode == RAW && out_valid === 1'b1) begin
      raw_cycle.push_back(cycle);
      raw_word.push_back(out_data);
    end
    if (mode != FRAMES)
      word_index = WORDS;
  end

endmodule
