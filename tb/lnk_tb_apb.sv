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
  bit          req_write [$];
  logic [11:0] req_addr [$];
  logic [31:0] req_data [$];
  logic [31:0] resp_data = '0;
  bit          resp_error = 1'b0;
  bit          resp_aborted = 1'b0;
  int          issued = 0;
  int          completed = 0;
  event        request;
  event        response;

  initial begin
    logic [31:0] rdata;
    bit error, aborted;
    forever begin
      while (req_addr.size() == 0) begin
        @(request);
      end
      bus_access(req_write[0], req_addr[0], req_data[0], rdata, error, aborted);
      void'(req_write.pop_front());
      void'(req_addr.pop_front());
      void'(req_data.pop_front());
      resp_data = rdata;
      resp_error = error;
      resp_aborted = aborted;
      completed++;
      -> response;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    req_write.push_back(write);
    req_addr.push_back(addr);
    req_data.push_back(wdata);
    issued++;
    ticket = issued;
    -> request;
    while (completed < ticket) begin
      @(response);
    end
    rdata = resp_data;
    error = resp_error;
    aborted = resp_aborted;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error, aborted;
    access(1'b1, addr, data, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h failed (pslverr %0d, aborted %0d)", data, addr, error, aborted));
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit error, aborted;
    access(1'b0, addr, 32'd0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read of 0x%03h failed (pslverr %0d, aborted %0d)", addr, error, aborted));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, value, mask));
    end
  endtask

endmodule
