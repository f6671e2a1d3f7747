// ----------------------------------------------------------------------------
// mra_csr_driver.sv : four-phase register port driver and checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mra_csr_driver
  import mra_bench_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  bit busy;
  int accesses;

  // Edge at which the block accepted the last access, the edge after which
  // csr_ack rose
  longint last_edge_ps;
  longint accept_ps;

  always @(posedge reg_clk)
    last_edge_ps = now_ps();

  initial begin
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
  end

  bit          trace;

  // One process performs every access, so that callers only post a request
  bit          pending;
  bit          pending_write;
  logic [11:0] pending_addr;
  logic [31:0] pending_wdata;
  logic [31:0] response;
  bit          pending_first;
  logic [31:0] first_expect;

  // Edges with reg_rst_n high up to the previous one; the reset ends at the third
  int high_edges;

  always @(posedge reg_clk)
    high_edges <= reg_rst_n ? high_edges + 1 : 0;

  initial
    forever begin
      @(posedge reg_clk);
      if (pending && !busy && reg_rst_n && high_edges >= 2) begin
        access_from_edge(pending_write, pending_addr, pending_wdata, response);
        if (pending_first && response !== first_expect)
          fail($sformatf("read of 0x%03h in the first cycle after reg_rst_n gave 0x%08h, expected 0x%08h",
                         pending_addr, response, first_expect));
        pending_first = 0;
        pending       = 0;
      end
    end

  initial
    trace = $test$plusargs("trace_csr");

  // An acknowledge with no request outstanding. In test mode the port register is a chain flop
  // and shifts, so the port is not judged then.
  always @(posedge reg_clk) begin
    if (trace)
      note($sformatf("csr edge: req %b write %b addr %03h ack %b rdata %08h", csr_req, csr_write, csr_addr,
                     csr_ack, csr_rdata));
    if (reg_rst_n && !test_mode && !busy && csr_ack === 1'b1)
      fail("csr_ack high with no request");
  end

  // The requester shares reg_rst_n, so an access in flight is dropped
  task automatic abandon(input logic [11:0] addr);
    note($sformatf("register access to 0x%03h abandoned by reg_rst_n", addr));
    csr_req <= #1.0 1'b0;
    while (!reg_rst_n)
      @(posedge reg_clk);
    @(posedge reg_clk);
    busy = 0;
  endtask

  // Access starting at a reg_clk edge that the caller has just seen
  task automatic access_from_edge(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  output logic [31:0] rdata);
    int cycles;
    busy       = 1;
    csr_req   <= #1.0 1'b1;
    csr_write <= #1.0 write;
    csr_addr  <= #1.0 addr;
    csr_wdata <= #1.0 wdata;

    // Values are taken at the falling edge, as the next rising edge samples them
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (trace)
        note($sformatf("csr task: ack %b rdata %08h in cycle %0d", csr_ack, csr_rdata, cycles));
      if (!reg_rst_n) begin
        abandon(addr);
        rdata = 'x;
        return;
      end
      if (csr_ack !== 1'b1)
        @(posedge reg_clk);
    end while (csr_ack !== 1'b1 && cycles < 40);
    accept_ps = last_edge_ps;
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack for %s of 0x%03h", write ? "write" : "read", addr));
    else if (cycles > 5)
      fail($sformatf("csr_ack for 0x%03h came %0d cycles after the request was sampled", addr, cycles - 1));
    rdata = csr_rdata;
    if (write && addr == 12'h001 && !wdata[0])
      link_disable_ps = accept_ps;
    if (write && csr_ack === 1'b1 && csr_rdata !== 32'h0)
      fail($sformatf("csr_rdata 0x%08h during a write acknowledge, expected 0", csr_rdata));

    // Release: the acknowledge falls in the cycle after csr_req is seen low
    @(posedge reg_clk);
    csr_req   <= #1.0 1'b0;
    csr_wdata <= #1.0 32'(random32());
    @(negedge reg_clk);
    if (reg_rst_n && csr_ack !== 1'b1)
      fail($sformatf("csr_ack for 0x%03h fell before csr_req was lowered", addr));
    @(negedge reg_clk);
    if (reg_rst_n && csr_ack !== 1'b0)
      fail($sformatf("csr_ack for 0x%03h still high in the cycle after csr_req fell", addr));
    else if (reg_rst_n && csr_rdata !== 32'h0)
      fail($sformatf("csr_rdata 0x%08h after csr_ack for 0x%03h fell, expected 0", csr_rdata, addr));
    @(posedge reg_clk);
    busy = 0;
    accesses++;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    while (pending)
      @(posedge reg_clk);
    pending_write = write;
    pending_addr  = addr;
    pending_wdata = wdata;
    pending       = 1;
    while (pending)
      @(posedge reg_clk);
    rdata = response;
  endtask

  // Read sampled in the first cycle after reg_rst_n ends
  function automatic void post_first_access(logic [11:0] addr = 12'h000, logic [31:0] expected = 32'h4D52_4102);
    first_expect  = expected;
    pending_write = 0;
    pending_addr  = addr;
    pending_wdata = '0;
    pending_first = 1;
    pending       = 1;
  endfunction

  // Accesses back to back, the first request raised 1 ns after the reg_clk
  // edge at start_ps. The requester reacts within the cycle, so with no gap
  // the accesses are accepted two edges apart, as the four-phase handshake
  // allows. gap[i] adds idle cycles before access i.
  task automatic burst(input int count, input bit write [16], input logic [11:0] addr [16],
                       input logic [31:0] wdata [16], input int gap [16], input longint start_ps,
                       output logic [31:0] rdata [16], output longint accepted [16]);
    int cycles;
    while (pending || busy)
      @(posedge reg_clk);
    busy = 1;
    if (now_ps() >= start_ps)
      fail($sformatf("register burst asked to start at %0d ps, already past", start_ps));
    while (last_edge_ps != start_ps && now_ps() < start_ps)
      @(posedge reg_clk);
    #1.0;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      /* verilator unroll_disable */
      repeat (gap[i]) begin
        @(posedge reg_clk);
        #1.0;
      end
      csr_req   = 1'b1;
      csr_write = write[i];
      csr_addr  = addr[i];
      csr_wdata = wdata[i];
      cycles    = 0;
      do begin
        @(posedge reg_clk);
        #1.0;
        cycles++;
      end while (csr_ack !== 1'b1 && cycles < 8 && reg_rst_n);
      accepted[i] = last_edge_ps;
      rdata[i]    = csr_rdata;
      if (write[i] && addr[i] == 12'h001 && !wdata[i][0] && csr_ack === 1'b1)
        link_disable_ps = accepted[i];
      if (!reg_rst_n && csr_ack !== 1'b1) begin
        note($sformatf("register burst access %0d to 0x%03h abandoned by reg_rst_n", i, addr[i]));
        csr_req = 1'b0;
        while (!reg_rst_n)
          @(posedge reg_clk);
        /* verilator unroll_disable */
        for (int j = i; j < count; j++)
          accepted[j] = -1;
        busy = 0;
        return;
      end
      if (csr_ack !== 1'b1) begin
        fail($sformatf("no csr_ack for the burst access %0d to 0x%03h", i, addr[i]));
        csr_req = 1'b0;
        busy    = 0;
        return;
      end
      if (cycles > 4)
        fail($sformatf("csr_ack for 0x%03h came %0d cycles after the request was sampled", addr[i], cycles));
      if (write[i] && csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata 0x%08h during a write acknowledge, expected 0", csr_rdata));
      csr_req   = 1'b0;
      csr_wdata = 32'(random32());
      @(posedge reg_clk);
      #1.0;
      if (reg_rst_n && csr_ack !== 1'b0)
        fail($sformatf("csr_ack for 0x%03h still high in the cycle after csr_req fell", addr[i]));
      else if (reg_rst_n && csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata 0x%08h after csr_ack for 0x%03h fell, expected 0", csr_rdata, addr[i]));
      accesses++;
    end
    busy = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    transfer(0, addr, '0, rdata);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    transfer(1, addr, wdata, rdata);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, rdata, expected));
  endtask

endmodule
