`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [63:0] cycle,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Requests change at the falling edge of pclk, and the slave's outputs are sampled there.
  // Transfers queue up and one process runs them, each checked as its request says, so a
  // call site holds only the request and a wait.

  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OK    = 1;
  localparam int CHECK_ERROR = 2;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          check;
    logic [31:0] expected;
    logic [31:0] mask;
  } request_t;

  request_t    requests[$];
  int          errors = 0;
  int          timeout = 200;            // pclk cycles in the access phase
  int          issued = 0;
  int          completed = 0;
  int          accesses = 0;
  int          last_wait = 0;
  logic [31:0] last_data = 32'h0;
  bit          direct = 1'b0;
  bit          reset_clears_data = 1'b0;  // pwdata clears with psel and penable

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 16'h0;
    pwdata = 32'h0;
    pstrb = 4'h0;
    pprot = 3'h0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d apb: %s", cycle, message);
  endfunction

  // A requester whose registers clear on presetn may also drop its write data at once, while
  // the bridge still runs for a few edges before its own reset arrives.
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
    if (reset_clears_data)
      pwdata = 32'h0;
  end

  // One transfer, driven from the current falling edge. Returns at the falling edge where
  // pready is seen, so the transfer completes at the next rising edge.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobes,
                          output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    read_data = 32'h0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end

    // setup
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    pstrb = write ? strobes : 4'h0;
    pprot = 3'($urandom);
    @(negedge pclk);

    // access
    if (presetn)
      penable = 1'b1;
    while (presetn && !pready && waits <= timeout) begin
      @(negedge pclk);
      waits++;
    end
    if (!presetn) begin
      aborted = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
    end
    else if (!pready) begin
      fail($sformatf("no pready %0d cycles after a transfer to %04h (write %0d)", timeout, address, write));
      aborted = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
    end
    else begin
      read_data = prdata;
      error = pslverr;
      accesses++;
    end
    last_wait = waits;
  endtask

  function automatic void judge(request_t request, logic [31:0] read_data, bit error);
    string name;
    if (request.write)
      name = $sformatf("write of %04h", request.address);
    else
      name = $sformatf("read of %04h", request.address);
    if (request.write && read_data != 32'h0)
      fail($sformatf("%s returned prdata %08h", name, read_data));
    if (request.check == CHECK_OK) begin
      if (error)
        fail($sformatf("%s (data %08h, pstrb %h): pslverr", name, request.data, request.strobes));
      else if (!request.write && (read_data & request.mask) != (request.expected & request.mask))
        fail($sformatf("%s: %08h, expected %08h (mask %08h)", name, read_data, request.expected, request.mask));
    end
    if (request.check == CHECK_ERROR) begin
      if (!error)
        fail($sformatf("%s (data %08h, pstrb %h): no pslverr", name, request.data, request.strobes));
      else if (read_data != 32'h0)
        fail($sformatf("%s with pslverr returned %08h", name, read_data));
    end
  endfunction

  // TRANSFER ENGINE
  initial begin
    request_t    request;
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    forever begin
      @(negedge pclk);
      if (!direct) begin
        if (requests.size() != 0 && presetn) begin
          request = requests.pop_front();
          transfer(request.write, request.address, request.data, request.strobes, read_data, error, aborted);
          last_data = read_data;
          if (!aborted)
            judge(request, read_data, error);
          completed++;
        end
        else begin
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    end
  end

  // REQUESTS
  function automatic int post(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobes,
                              int check, logic [31:0] expected, logic [31:0] mask);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    requests.push_back(request);
    issued++;
    return issued;
  endfunction

  task automatic finish(int ticket);
    while (completed < ticket)
      @(negedge pclk);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    finish(post(1'b1, address, data, 4'hF, CHECK_OK, 32'h0, 32'h0));
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data);
    finish(post(1'b1, address, data, 4'hF, CHECK_ERROR, 32'h0, 32'h0));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input bit expect_error);
    finish(post(1'b1, address, data, strobes, expect_error ? CHECK_ERROR : CHECK_OK, 32'h0, 32'h0));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    finish(post(1'b0, address, 32'h0, 4'h0, CHECK_OK, 32'h0, 32'h0));
    data = last_data;
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    finish(post(1'b0, address, 32'h0, 4'h0, CHECK_OK, expected, mask));
  endtask

  task automatic read_any(input logic [15:0] address);
    finish(post(1'b0, address, 32'h0, 4'h0, CHECK_NONE, 32'h0, 32'h0));
  endtask

  task automatic write_any(input logic [15:0] address, input logic [31:0] data);
    finish(post(1'b1, address, data, 4'hF, CHECK_NONE, 32'h0, 32'h0));
  endtask

  task automatic read_error(input logic [15:0] address);
    finish(post(1'b0, address, 32'h0, 4'h0, CHECK_ERROR, 32'h0, 32'h0));
  endtask

  // A transfer outside the queue, driven at once, for the first cycle after a reset. The
  // caller calls it at a falling edge of pclk with the queue empty.
  task automatic access_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    direct = 1'b1;
    transfer(write, address, data, 4'hF, read_data, error, aborted);
    if (!aborted && write && read_data != 32'h0)
      fail($sformatf("write of %04h returned prdata %08h", address, read_data));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    direct = 1'b0;
  endtask

endmodule
