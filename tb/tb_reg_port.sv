module tb_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import bench_pkg::*;

  // clk_reg edges from reg_req to reg_ack and back, one more than the specification's
  // 8 to 10 and 4 to 6 because the bench sees a change at the edge after it
  int rise_limit = 11;
  int fall_limit = 7;
  int wait_limit = 400;

  bit busy = 0;
  int accesses = 0;
  int aborted = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit checking = 0;
  realtime request_fell = 0;
  logic previous_req = 0;
  logic previous_ack = 0;
  logic [31:0] previous_rdata = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // host side of the four-phase handshake; done is 0 when a register reset ended it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int waited;
    bit disturbed;
    done = 0;
    read_data = 'x;
    while (busy)
      @(posedge clk_reg);
    busy = 1;
    while (rst_reg_n !== 1'b1)
      @(posedge clk_reg);
    @(posedge clk_reg);
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;

    waited = 0;
    disturbed = 0;
    forever begin
      @(posedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        reg_req <= 0;
        request_fell = $realtime;
        aborted++;
        busy = 0;
        return;
      end
      disturbed |= core_low_edges > 0 || rst_core_n !== 1'b1 || core_high_edges < 4;
      waited++;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        break;
      end
      if (waited > wait_limit && core_low_edges == 0) begin
        fail($sformatf("register access %04h: no reg_ack after %0d clk_reg cycles", address,
                       waited));
        reg_req <= 0;
        busy = 0;
        return;
      end
    end
    if (checking && !disturbed)
      check(waited <= rise_limit,
            $sformatf("register access %04h: reg_ack after %0d clk_reg cycles", address, waited));
    reg_req <= 0;
    request_fell = $realtime;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        aborted++;
        busy = 0;
        return;
      end
      waited++;
      if (reg_ack === 1'b0)
        break;
      if (waited > fall_limit) begin
        fail($sformatf("register access %04h: reg_ack held %0d cycles after reg_req fell",
                       address, waited));
        busy = 0;
        return;
      end
    end
    accesses++;
    done = 1;
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    access(1, address, data, ignored, done);
    check(done, $sformatf("register write %04h ended by a register reset", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    access(0, address, 0, data, done);
    check(done, $sformatf("register read %04h ended by a register reset", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] data;
    read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: read %04h gave %08h, expected %08h under mask %08h", what, address, data,
                    value, mask));
  endtask

  // protocol at the port
  always @(posedge clk_reg) begin
    if (rst_core_n !== 1'b1) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end

    if (checking) begin
      check(!$isunknown(reg_ack), "reg_ack is unknown");
      if (rst_reg_n !== 1'b1)
        check(reg_ack === 1'b0, "reg_ack high during the register reset");
      else begin
        if (reg_ack === 1'b1 && previous_ack !== 1'b1)
          check(previous_req === 1'b1, "reg_ack rose without reg_req");
        if (reg_ack !== 1'b1 && previous_ack === 1'b1 && previous_req === 1'b1)
          check(core_low_edges > 0 || core_high_edges < 4, "reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && previous_ack === 1'b1)
          check(reg_rdata === previous_rdata, "reg_rdata changed while reg_ack was high");
        if (core_low_edges >= 3)
          check(reg_ack === 1'b0, "reg_ack high three clk_reg cycles into the core reset");
        if (reg_ack === 1'b1)
          check(!$isunknown(reg_rdata), "reg_rdata is unknown while reg_ack is high");
      end
    end
    previous_req <= reg_req;
    previous_ack <= reg_ack;
    previous_rdata <= reg_rdata;
  end

  always @(negedge rst_reg_n) begin
    #0.001;
    if (checking)
      check(reg_ack === 1'b0, "reg_ack did not fall at once with rst_reg_n");
  end

endmodule
