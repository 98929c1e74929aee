module lnk_tb_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import lnk_tb_pkg::*;

  int  wait_limit = 400;
  bit  busy = 1'b0;
  int  accesses = 0;
  int  last_wait = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // ONE ACCESS
  // Inputs change 1 ns after an edge. A caller that has just seen an edge gets its setup phase at the next one.
  // An access cut by apb_rst_n returns aborted.
  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    while (busy) begin
      @(posedge apb_clk);
    end
    busy = 1;
    accesses++;
    rdata = '0;
    error = 0;
    aborted = 0;
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      aborted = 1;
    end else begin
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr === 1'b1;
          break;
        end
        waited++;
        if (waited > wait_limit) begin
          fail($sformatf("APB access to 0x%03h not answered in %0d cycles", addr, wait_limit));
          aborted = 1;
          break;
        end
      end
      last_wait = waited;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    busy = 0;
  endtask

  // REQUEST QUEUE
  // Callers queue their accesses for one process that drives the bus, which keeps a single copy of the
  // bus sequence in the compiled bench.
  // A request is {check, write, address, data}. With check set, the bus process itself reports an error or abort.
  logic [45:0] requests [$];
  logic [31:0] resp_data = '0;
  bit          resp_error = 1'b0;
  bit          resp_aborted = 1'b0;
  int          issued = 0;
  int          completed = 0;
  event        request;
  event        response;

  initial begin
    logic [45:0] next;
    logic [31:0] rdata;
    bit error, aborted;
    forever begin
      while (requests.size() == 0) begin
        @(request);
      end
      next = requests[0];
      bus_access(next[44], next[43:32], next[31:0], rdata, error, aborted);
      void'(requests.pop_front());
      if (next[45] && (error || aborted)) begin
        fail($sformatf("APB %s 0x%03h failed (data 0x%08h, pslverr %0d, aborted %0d)", next[44] ? "write to" : "read of",
                       next[43:32], next[44] ? next[31:0] : rdata, error, aborted));
      end
      resp_data = rdata;
      resp_error = error;
      resp_aborted = aborted;
      completed++;
      -> response;
    end
  end

  task automatic queue_access(input logic [45:0] item);
    int ticket;
    requests.push_back(item);
    issued++;
    ticket = issued;
    -> request;
    while (completed < ticket) begin
      @(response);
    end
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    queue_access({1'b0, write, addr, wdata});
    rdata = resp_data;
    error = resp_error;
    aborted = resp_aborted;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    queue_access({1'b1, 1'b1, addr, data});
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    queue_access({1'b1, 1'b0, addr, 32'd0});
    data = resp_data;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, value, mask));
    end
  endtask

endmodule
