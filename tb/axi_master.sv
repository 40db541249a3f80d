// AXI4-Lite master
`timescale 1ns/1ps

module axi_master (
  input  logic        axi_clk,
  input  logic        aresetn,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam real DRIVE_NS = 2.0;
  localparam int TIMEOUT_CYCLES = 200;

  // Order of address and data
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  int errors = 0;
  longint cycle = 0;
  longint write_accept_cycle;
  longint read_accept_cycle;
  int ready_wait_cycles;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge axi_clk)
    cycle <= cycle + 1;

  task automatic report_error(string message);
    errors++;
    $display("BENCH FAIL axi: %s at %0t", message, $realtime);
    $error("axi: %s", message);
  endtask

  // Check the response channels under back-pressure
  logic hold_b = 1'b0;
  logic hold_r = 1'b0;
  logic [31:0] held_rdata;

  always @(posedge axi_clk) begin
    if (aresetn === 1'b1 && bvalid === 1'b1 && bready !== 1'b1)
      hold_b <= 1'b1;
    else
      hold_b <= 1'b0;
    if (hold_b && aresetn === 1'b1 && bvalid !== 1'b1)
      report_error("bvalid dropped before bready");
    if (aresetn === 1'b1 && rvalid === 1'b1 && rready !== 1'b1) begin
      hold_r <= 1'b1;
      held_rdata <= rdata;
    end else begin
      hold_r <= 1'b0;
    end
    if (hold_r && aresetn === 1'b1 && (rvalid !== 1'b1 || rdata !== held_rdata))
      report_error("rvalid or rdata changed before rready");
  end

  // Write one register
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int b_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    @(posedge axi_clk);
    #(DRIVE_NS);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = order != DATA_FIRST;
    wvalid = order != ADDRESS_FIRST;
    bready = b_delay == 0;

    // Hand over address and data
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (awvalid && awready === 1'b1)
        address_done = 1;
      if (wvalid && wready === 1'b1)
        data_done = 1;
      if (address_done && data_done)
        write_accept_cycle = cycle;
      #(DRIVE_NS);
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      if (order == ADDRESS_FIRST && address_done && !data_done)
        wvalid = 1'b1;
      if (order == DATA_FIRST && data_done && !address_done)
        awvalid = 1'b1;
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("write to 0x%03h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    ready_wait_cycles = waited;

    // Take the response after the chosen delay
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (bready && bvalid === 1'b1) begin
        response = bresp;
        break;
      end
      #(DRIVE_NS);
      if (++waited >= b_delay)
        bready = 1'b1;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("no write response from 0x%03h", address));
        response = 2'bxx;
        break;
      end
    end
    #(DRIVE_NS);
    bready = 1'b0;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, input int r_delay,
                      output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    @(posedge axi_clk);
    #(DRIVE_NS);
    araddr = address;
    arvalid = 1'b1;
    rready = r_delay == 0;

    // Hand over the address
    forever begin
      @(posedge axi_clk);
      if (arready === 1'b1) begin
        read_accept_cycle = cycle;
        break;
      end
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("read of 0x%03h not accepted", address));
        #(DRIVE_NS);
        arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    #(DRIVE_NS);
    arvalid = 1'b0;

    // Take the data after the chosen delay
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (rready && rvalid === 1'b1) begin
        data = rdata;
        response = rresp;
        break;
      end
      #(DRIVE_NS);
      if (++waited >= r_delay)
        rready = 1'b1;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("no read data from 0x%03h", address));
        data = 'x;
        response = 2'bxx;
        break;
      end
    end
    #(DRIVE_NS);
    rready = 1'b0;
  endtask

  // Handshake edges of write_across_reset and read_across_reset
  int write_handshakes = 0;
  realtime write_handshake_time;
  int read_handshakes = 0;

  // Write one register while aresetn may fall
  // The master clears its valid inputs and bready as soon as aresetn falls, as a master in reset
  // does, so a response still pending then is never taken. With hold_response it keeps bready low,
  // so the response stays pending until aresetn falls.
  task automatic write_across_reset(input logic [11:0] address, input logic [31:0] data,
                                    output bit response_taken, output logic [1:0] response,
                                    input bit hold_response = 0);
    int waited;
    waited = 0;
    response_taken = 0;
    response = 2'bxx;
    @(posedge axi_clk);
    #(DRIVE_NS);
    awaddr = address;
    wdata = data;
    wstrb = 4'hf;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = !hold_response;

    // Hand over address and data together
    forever begin
      @(posedge axi_clk);
      if (awready === 1'b1 && wready === 1'b1)
        break;
      if (awready === 1'b1 || wready === 1'b1) begin
        report_error($sformatf("write to 0x%03h: address and data not taken together", address));
        break;
      end
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("write to 0x%03h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
    end
    write_handshake_time = $realtime;
    write_handshakes++;

    // Clear the valid inputs after the drive delay, or at once in reset
    fork
      #(DRIVE_NS);
      wait (aresetn !== 1'b1);
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;

    // Take the response unless aresetn falls first
    waited = 0;
    if (hold_response) begin
      wait_for_reset(address);
      bready = 1'b0;
      return;
    end
    while (aresetn === 1'b1) begin
      fork
        @(posedge axi_clk);
        wait (aresetn !== 1'b1);
      join_any
      disable fork;
      if (aresetn !== 1'b1)
        break;
      if (bvalid === 1'b1) begin
        response = bresp;
        response_taken = 1;
        break;
      end
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("no write response from 0x%03h", address));
        break;
      end
    end
    // Drop bready after any clock edge of the same instant
    // A reset that falls on an axi_clk edge would otherwise race the slave's sample of bready.
    if (aresetn === 1'b1)
      #(DRIVE_NS);
    else
      #0.001;
    bready = 1'b0;
  endtask

  // Wait with a response pending until aresetn falls
  task automatic wait_for_reset(input logic [11:0] address);
    int waited;
    waited = 0;
    while (aresetn === 1'b1) begin
      fork
        @(posedge axi_clk);
        wait (aresetn !== 1'b1);
      join_any
      disable fork;
      waited++;
      if (aresetn === 1'b1 && waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("aresetn did not fall with a response from 0x%03h pending", address));
        break;
      end
    end
  endtask

  // Read one register and leave its response pending until aresetn falls
  // rready stays low throughout, and arvalid drops after the handshake or at once in reset.
  task automatic read_across_reset(input logic [11:0] address);
    int waited;
    waited = 0;
    @(posedge axi_clk);
    #(DRIVE_NS);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b0;

    // Hand over the address
    forever begin
      @(posedge axi_clk);
      if (arready === 1'b1)
        break;
      if (++waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("read of 0x%03h not accepted", address));
        arvalid = 1'b0;
        return;
      end
    end
    read_accept_cycle = cycle;
    read_handshakes++;
    fork
      #(DRIVE_NS);
      wait (aresetn !== 1'b1);
    join_any
    disable fork;
    arvalid = 1'b0;
    wait_for_reset(address);
  endtask

endmodule
