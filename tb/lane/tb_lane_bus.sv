`timescale 1ns/1ps

module tb_lane_bus (
  input  logic        clk,
  input  logic        rst,
  output logic        bus_valid,
  output logic        bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);
  import bench_pkg::*;

  typedef struct {
    bit          we;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          compare;
    logic [31:0] mask;
    logic [31:0] value;
    string       what;
  } request_t;

  request_t    requests [$];
  int          posted = 0;
  int          completed = 0;
  logic [31:0] answer = '0;
  longint      cycle = 0;
  longint      answer_cycle = -1;
  bit          lost = 0;
  int          accesses = 0;
  logic        in_reset = 1;

  initial begin
    bus_valid = 0;
    bus_we = 0;
    bus_addr = '0;
    bus_wdata = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_reset <= rst;
  end

  // read data stands only in the third cycle after the request
  always @(negedge clk)
    if (!in_reset && cycle != answer_cycle && bus_rdata != 0)
      fail($sformatf("bus_rdata is %08h in cycle %0d, outside the answer of an access", bus_rdata,
                     cycle));

  // The register core, driven at the falling edge: the lane registers the bus at its edge, so
  // a request stands in the cycle of the falling edge that raises it and is answered in the
  // third cycle after it. The fields are loaded one cycle ahead of bus_valid and held until
  // the cycle after the answer.
  initial begin
    request_t request;
    forever begin
      do
        @(negedge clk);
      while (requests.size() == 0);
      request = requests.pop_front();
      lost = 0;
      bus_we <= request.we;
      bus_addr <= request.addr;
      bus_wdata <= request.wdata;
      @(negedge clk);
      bus_valid <= !in_reset;
      answer_cycle = cycle + 3;
      @(negedge clk);
      bus_valid <= 0;
      repeat (2)
        @(negedge clk);
      answer = bus_rdata;
      if (!lost && request.compare)
        check((answer & request.mask) === (request.value & request.mask),
              $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                        request.what, request.addr, answer, request.value & request.mask,
                        request.mask));
      accesses++;
      completed++;
    end
  end

  always @(posedge clk)
    if (rst)
      lost = 1;

  function automatic int post(bit we, logic [11:0] addr, logic [31:0] wdata, bit compare,
                              logic [31:0] mask, logic [31:0] value, string what);
    request_t request;
    request.we = we;
    request.addr = addr;
    request.wdata = wdata;
    request.compare = compare;
    request.mask = mask;
    request.value = value;
    request.what = what;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  // a read whose request stands in this cycle, called at the falling edge that ends a reset;
  // fields and request come together, as nothing else is queued then
  logic [31:0] first_answer = '0;

  task automatic read_at_fall(input logic [11:0] addr);
    bus_we <= 0;
    bus_addr <= addr;
    bus_wdata <= '0;
    bus_valid <= 1;
    answer_cycle = cycle + 3;
    fork
      begin
        @(negedge clk);
        bus_valid <= 0;
        repeat (2)
          @(negedge clk);
        first_answer = bus_rdata;
        accesses++;
      end
    join_none
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    int ticket;
    ticket = post(1, addr, data, 0, 0, 0, "");
    wait (completed >= ticket);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = post(0, addr, 0, 0, 0, 0, "");
    wait (completed >= ticket);
    data = answer;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    int ticket;
    ticket = post(0, addr, 0, 1, mask, value, what);
    wait (completed >= ticket);
  endtask

endmodule
