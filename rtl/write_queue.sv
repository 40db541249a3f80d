// Bank write queue of the filter array
module write_queue #(
  parameter int DEPTH = 8,
  parameter int DATA_W = 48
) (
  input  logic              clk,
  input  logic              rst_n,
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
  output logic [DATA_W-1:0] write_data [8]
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

  // Update the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_valid[entry] <= 1'b0;
        entry_bank[entry] <= '0;
        entry_addr[entry] <= '0;
        entry_data[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (clear) begin
          entry_valid[entry] <= 1'b0;
        end else if (sample_slot[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_bank[entry] <= sample_bank;
          entry_addr[entry] <= sample_addr;
          entry_data[entry] <= sample_data;
        end else if (result_slot[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_bank[entry] <= result_bank;
          entry_addr[entry] <= result_addr;
          entry_data[entry] <= result_data;
        end else if (retired[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Check that the schedule never fills the queue
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert ($countones(free) >= 32'(sample_valid) + 32'(result_valid));
    end
  end

endmodule
