// Bank write queue of the filter array
module write_queue #(
  parameter int DEPTH = 8,
  parameter int DATA_W = 48
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              clear,
  input  logic              sample_valid,
  input  logic [2:0]        sample_bank,
  input  logic [5:0]        sample_addr,
  input  logic [DATA_W-1:0] sample_data,
  input  logic              result_valid,
  input  logic [2:0]        result_bank,
  input  logic [5:0]        result_addr,
  input  logic [DATA_W-1:0] result_data,
  input  logic [7:0]        bank_busy,
  output logic [7:0]        write_valid,
  output logic [5:0]        write_addr [8],
  output logic [DATA_W-1:0] write_data [8],
  output logic [7:0]        bank_pending
);

  logic [DEPTH-1:0]  entry_valid;
  logic [2:0]        entry_bank [DEPTH];
  logic [5:0]        entry_addr [DEPTH];
  logic [DATA_W-1:0] entry_data [DEPTH];

  // Pick the two lowest entries whose banks are free and differ
  logic                     first_found;
  logic [$clog2(DEPTH)-1:0] first_index;
  logic                     second_found;
  logic [$clog2(DEPTH)-1:0] second_index;

  always_comb begin
    first_found = 1'b0;
    first_index = '0;
    second_found = 1'b0;
    second_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && !bank_busy[entry_bank[entry]]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_index = entry[$clog2(DEPTH)-1:0];
        end else if (!second_found && entry_bank[entry] != entry_bank[first_index]) begin
          second_found = 1'b1;
          second_index = entry[$clog2(DEPTH)-1:0];
        end
      end
    end
  end

  // Route the picked entries to their banks
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_valid[bank] = 1'b0;
      write_addr[bank] = entry_addr[first_index];
      write_data[bank] = entry_data[first_index];
      if (first_found && entry_bank[first_index] == bank[2:0]) begin
        write_valid[bank] = 1'b1;
      end else if (second_found && entry_bank[second_index] == bank[2:0]) begin
        write_valid[bank] = 1'b1;
        write_addr[bank] = entry_addr[second_index];
        write_data[bank] = entry_data[second_index];
      end
    end
  end

  // Place new writes in the lowest free entries, the sample first
  logic [DEPTH-1:0] retired;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] sample_slot;
  logic [DEPTH-1:0] result_slot;

  always_comb begin
    logic sample_placed;
    logic result_placed;
    sample_placed = !sample_valid;
    result_placed = !result_valid;
    for (int entry = 0; entry < DEPTH; entry++) begin
      retired[entry] = (first_found && first_index == entry) || (second_found && second_index == entry);
      free[entry] = !entry_valid[entry] || retired[entry];
      sample_slot[entry] = 1'b0;
      result_slot[entry] = 1'b0;
      if (free[entry] && !sample_placed) begin
        sample_slot[entry] = 1'b1;
        sample_placed = 1'b1;
      end else if (free[entry] && !result_placed) begin
        result_slot[entry] = 1'b1;
        result_placed = 1'b1;
      end
    end
  end

  // Mark the banks that valid entries wait for
  always_comb begin
    bank_pending = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        bank_pending[entry_bank[entry]] = 1'b1;
      end
    end
  end

  // Update the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_valid[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (clear) begin
          entry_valid[entry] <= 1'b0;
        end else if (sample_slot[entry] || result_slot[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (retired[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Find the entries writes can reach
  // A valid entry whose bank is busy cannot retire, and writes fill the lowest free entries, so
  // an entry with at least as many empty entries below it as writes keeps its contents. Both
  // bounds leave out the choice of retiring entries, so they can open a gate too often but
  // never too rarely.
  logic [DEPTH-1:0] entry_load;

  always_comb begin
    logic one_empty;
    logic two_empty;
    one_empty = 1'b0;
    two_empty = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_load[entry] = (((sample_valid || result_valid) && !one_empty)
                           || (sample_valid && result_valid && !two_empty))
                       && (!entry_valid[entry] || !bank_busy[entry_bank[entry]]);
      two_empty = two_empty || (one_empty && !entry_valid[entry]);
      one_empty = one_empty || !entry_valid[entry];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clock;
    logic [2:0]        bank;
    logic [5:0]        addr;
    logic [DATA_W-1:0] data;

    // Gate the entry clock
    clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_load[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    // Load the entry
    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
        addr <= '0;
        data <= '0;
      end else if (!clear) begin
        if (sample_slot[entry]) begin
          bank <= sample_bank;
          addr <= sample_addr;
          data <= sample_data;
        end else if (result_slot[entry]) begin
          bank <= result_bank;
          addr <= result_addr;
          data <= result_data;
        end
      end
    end

    assign entry_bank[entry] = bank;
    assign entry_addr[entry] = addr;
    assign entry_data[entry] = data;
  end

  // Check that the schedule never fills the queue
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert ($countones(free) >= 32'(sample_valid) + 32'(result_valid));
    end
  end

endmodule
