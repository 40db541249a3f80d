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

  // Words that the bench expects on the port
  localparam int FRAMES = 0;
  localparam int RAW = 1;
  localparam int ANY = 2;

  int mode = FRAMES;
  int errors = 0;
  int reset_cycles = 0;

  // Frames seen
  longint frame_cycle[$];
  logic [WORDS*16-1:0] frame_words[$];
  int frame_total = 0;
  bit sequence_restart = 1;
  logic [7:0] last_sequence;

  // Raw samples seen
  longint raw_cycle[$];
  logic [15:0] raw_word[$];
  int raw_total = 0;

  int word_index = WORDS;
  logic [WORDS*16-1:0] words;
  longint header_cycle;

  // Word with out_frame high, kind known one cycle later
  bit held = 0;
  logic [15:0] held_word;
  longint held_cycle;
  bit taken;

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

  task automatic take_raw(longint word_cycle, logic [15:0] word);
    if (mode == FRAMES)
      report_error($sformatf("raw word 0x%04h while frames are expected", word));
    raw_cycle.push_back(word_cycle);
    raw_word.push_back(word);
    raw_total++;
  endtask

  task automatic open_frame(longint word_cycle, logic [15:0] word);
    if (mode == RAW)
      report_error($sformatf("frame header 0x%04h during raw capture", word));
    if (word[15:12] !== 4'b1010 || word[8] !== 1'b0)
      report_error($sformatf("header 0x%04h", word));
    if (!sequence_restart && word[7:0] !== 8'(last_sequence + 1))
      report_error($sformatf("sequence %0d after %0d", word[7:0], last_sequence));
    if (sequence_restart && word[7:0] !== 8'd0)
      report_error($sformatf("first sequence after reset %0d", word[7:0]));
    sequence_restart = 0;
    last_sequence = word[7:0];
    words = '0;
    words[(WORDS-1)*16 +: 16] = word;
    word_index = 1;
    header_cycle = word_cycle;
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

    if (rst_n !== 1'b1) begin
      word_index = WORDS;
      held = 0;
    end else begin

      // Decide the held word
      // A raw framed sample and a header both carry out_frame, and only a header is followed by
      // a valid word in the next cycle, because raw samples come every second cycle.
      if (held) begin
        held = 0;
        if (out_valid === 1'b1 && out_frame === 1'b0)
          open_frame(held_cycle, held_word);
        else
          take_raw(held_cycle, held_word);
      end

      // Collect frame words
      taken = 0;
      if (word_index < WORDS) begin
        if (out_valid === 1'b1 && out_frame === 1'b0) begin
          words[(WORDS-1-word_index)*16 +: 16] = out_data;
          word_index++;
          taken = 1;
          if (word_index == WORDS) begin
            frame_cycle.push_back(header_cycle);
            frame_words.push_back(words);
            frame_total++;
          end
        end else begin
          report_error($sformatf("frame cut after %0d words", word_index));
          word_index = WORDS;
        end
      end

      // Hold a word with out_frame, take others as raw samples
      if (!taken && out_valid === 1'b1 && out_frame === 1'b1) begin
        held = 1;
        held_word = out_data;
        held_cycle = cycle;
      end else if (!taken && out_valid === 1'b1) begin
        take_raw(cycle, out_data);
      end
    end
  end

endmodule
