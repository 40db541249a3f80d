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
  output logic [1:0]        port_valid,
  output logic [2:0]        port_bank [2],
  output logic [5:0]        port_addr [2],
  output logic [DATA_W-1:0] port_data [2]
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

  // Find the banks that valid entries wait for
  logic [7:0] bank_pending;
  logic [7:0] bank_ready;

  always_comb begin
    bank_pending = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        bank_pending[entry_bank[entry]] = 1'b1;
      end
    end
  end

  assign bank_ready = bank_pending & ~bank_busy;

  // Count the ready banks up to two
  // Each pick takes a ready bank of its own, so a port is loaded exactly when it gets an
  // entry. Both flags come from the entry and busy registers, not from the picks.
  logic one_ready;
  logic two_ready;

  always_comb begin
    one_ready = 1'b0;
    two_ready = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      two_ready = two_ready || (one_ready && bank_ready[bank]);
      one_ready = one_ready || bank_ready[bank];
    end
  end

  // Register the picked entries as two write ports
  // The banks are routed from these registers in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= {two_ready, one_ready};
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic                     port_clock;
    logic                     port_load;
    logic [$clog2(DEPTH)-1:0] index;
    logic [2:0]               bank;
    logic [5:0]               addr;
    logic [DATA_W-1:0]        data;

    assign port_load = (port == 0) ? one_ready : two_ready;
    assign index = (port == 0) ? first_index : second_index;

    // Gate the port clock
    clock_gate u_port_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (port_load),
      .test_enable (test_enable),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
        addr <= '0;
        data <= '0;
      end else begin
        bank <= entry_bank[index];
        addr <= entry_addr[index];
        data <= entry_data[index];
      end
    end

    assign port_bank[port] = bank;
    assign port_addr[port] = addr;
    assign port_data[port] = data;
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
