module rvb_lane_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,

  input  logic        running,
  input  logic        clear_busy,
  output logic        run_request,

  output logic        code_access,
  output logic        code_write,
  output logic [8:0]  code_address,
  output logic [63:0] code_write_data,
  input  logic [63:0] code_read_data,

  output logic        context_write,
  output logic [3:0]  context_index,
  output logic [3:0]  context_field,
  output logic [23:0] context_data,
  input  logic        start,
  output logic [3:0]  row_read_context,
  output logic [3:0]  row_read_field,
  input  logic [23:0] context_read_data,

  output logic        pointer_write,
  output logic [10:0] pointer_data,
  input  logic [10:0] pointer,

  input  logic        overrun,
  input  logic        in_underrun,
  input  logic        out_overflow,
  input  logic        ext_phase,
  input  logic        sec_single,
  input  logic        sec_double,
  input  logic        input_dropped,
  input  logic [14:0] slots_last_frame,

  output logic        inject_armed,
  output logic [38:0] inject_mask,
  input  logic        inject_taken
);

  localparam logic [11:0] CONTROL = 12'h600;
  localparam logic [11:0] POINTER = 12'h601;
  localparam logic [11:0] FLAGS = 12'h602;
  localparam logic [11:0] CORRECTED = 12'h603;
  localparam logic [11:0] UNCORRECTABLE = 12'h604;
  localparam logic [11:0] DROPPED = 12'h605;
  localparam logic [11:0] INJECT = 12'h606;
  localparam logic [11:0] SLOTS = 12'h607;

  logic        code_select;
  logic        low_write;
  logic        code_drop;
  logic [31:0] low_half;

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [23:0] request_data;
  logic        write;
  logic        read;
  logic        early_read;
  logic        late_read;
  logic        held;
  logic [23:0] held_data;
  logic        pointer_drop;
  logic [7:0]  events;
  logic [7:0]  flags;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] dropped_count;
  logic [5:0]  first_bit;
  logic [5:0]  second_bit;
  logic        flip_first;
  logic        flip_second;
  logic        read_code_low;
  logic        read_code_high;
  logic        read_control;
  logic        read_pointer;
  logic        read_flags;
  logic        read_corrected;
  logic        read_uncorrectable;
  logic        read_dropped;
  logic        read_inject;
  logic        read_slots;

  function automatic logic [15:0] counted(logic [15:0] count, logic clear, logic event_pulse);
    if (clear) begin
      return {15'd0, event_pulse};
    end else if (event_pulse && count != 16'hFFFF) begin
      return count + 16'd1;
    end else begin
      return count;
    end
  endfunction

  // Microcode goes to the macros in the cycle of bus_valid, so that read data is registered
  // one cycle later and the two-cycle answer holds. A low half waits in low_half.
  assign code_select = bus_valid && bus_addr[11:10] == 2'd0;
  assign low_write = code_select && bus_we && !bus_addr[0];
  assign code_access = code_select && !running && !low_write;
  assign code_write = bus_we;
  assign code_address = bus_addr[9:1];
  assign code_write_data = {bus_wdata, low_half};
  assign code_drop = code_select && bus_we && running;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_half <= '0;
    end else if (low_write && !running) begin
      low_half <= bus_wdata;
    end
  end

  // other registers one cycle after bus_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request <= bus_valid;
      if (bus_valid) begin
        request_write <= bus_we;
        request_address <= bus_addr;
        request_data <= bus_wdata[23:0];
      end
    end
  end

  assign write = request && request_write;

  // contexts
  assign context_write = write && request_address[11:8] == 4'h4;
  assign context_index = request_address[7:4];
  assign context_field = request_address[3:0];
  assign context_data = request_data;

  // Context reads use the row multiplexer in the cycle of bus_valid, or one cycle later when a
  // context start holds it. Starts are at least 2P cycles apart, so one of the two is free. The late
  // read is decided in the cycle of bus_valid and registered, so that only flops select the row.
  assign read = bus_valid && !bus_we;
  assign early_read = read && bus_addr[11:8] == 4'h4 && !start;
  assign row_read_context = late_read ? request_address[7:4] : bus_addr[7:4];
  assign row_read_field = late_read ? request_address[3:0] : bus_addr[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      late_read <= 1'b0;
      held_data <= '0;
    end else begin
      held <= early_read;
      late_read <= read && bus_addr[11:8] == 4'h4 && start;
      if (early_read) begin
        held_data <= context_read_data;
      end
    end
  end

  // delay pointer
  assign pointer_write = write && request_address == POINTER && !running;
  assign pointer_data = request_data[10:0];
  assign pointer_drop = write && request_address == POINTER && running;

  // control, flags and counters
  assign events = {sec_double, sec_single, ext_phase, out_overflow, in_underrun, pointer_drop, code_drop, overrun};

  always_ff @(posedge clk) begin
    if (rst) begin
      run_request <= 1'b0;
      flags <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      dropped_count <= '0;
    end else begin
      if (write && request_address == CONTROL) begin
        run_request <= request_data[0];
      end
      if (write && request_address == FLAGS) begin
        flags <= flags & ~request_data[7:0] | events;
      end else begin
        flags <= flags | events;
      end
      corrected_count <= counted(corrected_count, write && request_address == CORRECTED, sec_single);
      uncorrectable_count <= counted(uncorrectable_count, write && request_address == UNCORRECTABLE, sec_double);
      dropped_count <= counted(dropped_count, write && request_address == DROPPED, input_dropped);
    end
  end

  // error injection, a write in the cycle of inject_taken arms again
  always_ff @(posedge clk) begin
    if (rst) begin
      first_bit <= '0;
      second_bit <= '0;
      flip_first <= 1'b0;
      flip_second <= 1'b0;
      inject_armed <= 1'b0;
    end else if (write && request_address == INJECT) begin
      first_bit <= request_data[5:0];
      second_bit <= request_data[11:6];
      flip_first <= request_data[12];
      flip_second <= request_data[13];
      inject_armed <= request_data[14];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  // the same bit selected twice flips nothing
  always_comb begin
    for (int index = 0; index < 39; index++) begin
      inject_mask[index] = (flip_first && first_bit == 6'(index)) ^ (flip_second && second_bit == 6'(index));
    end
  end

  // Read selects are decoded from the bus in the cycle of bus_valid, so the answer cycle only
  // chooses among registers and the late context read.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_code_low <= 1'b0;
      read_code_high <= 1'b0;
      read_control <= 1'b0;
      read_pointer <= 1'b0;
      read_flags <= 1'b0;
      read_corrected <= 1'b0;
      read_uncorrectable <= 1'b0;
      read_dropped <= 1'b0;
      read_inject <= 1'b0;
      read_slots <= 1'b0;
    end else begin
      read_code_low <= read && code_select && !running && !bus_addr[0];
      read_code_high <= read && code_select && !running && bus_addr[0];
      read_control <= read && bus_addr == CONTROL;
      read_pointer <= read && bus_addr == POINTER;
      read_flags <= read && bus_addr == FLAGS;
      read_corrected <= read && bus_addr == CORRECTED;
      read_uncorrectable <= read && bus_addr == UNCORRECTABLE;
      read_dropped <= read && bus_addr == DROPPED;
      read_inject <= read && bus_addr == INJECT;
      read_slots <= read && bus_addr == SLOTS;
    end
  end

  // read data, zero outside the answer cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= ({32{read_code_low}} & code_read_data[31:0])
                 | ({32{read_code_high}} & code_read_data[63:32])
                 | ({32{held}} & {8'd0, held_data})
                 | ({32{late_read}} & {8'd0, context_read_data})
                 | ({32{read_control}} & {29'd0, clear_busy, running, run_request})
                 | ({32{read_pointer}} & {21'd0, pointer})
                 | ({32{read_flags}} & {24'd0, flags})
                 | ({32{read_corrected}} & {16'd0, corrected_count})
                 | ({32{read_uncorrectable}} & {16'd0, uncorrectable_count})
                 | ({32{read_dropped}} & {16'd0, dropped_count})
                 | ({32{read_inject}} & {17'd0, inject_armed, flip_second, flip_first, second_bit, first_bit})
                 | ({32{read_slots}} & {17'd0, slots_last_frame});
    end
  end

endmodule
