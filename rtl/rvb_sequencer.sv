module rvb_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [14:0] frame_cycle,
  input  logic        frame_start,
  input  logic        run_request,
  input  logic        clear_busy,
  output logic        running,
  output logic        frame_last,
  output logic        frame_parity,

  input  logic [15:0] runnable,
  output logic        start,
  output logic [3:0]  start_context,
  input  logic [8:0]  start_entry,
  input  logic [14:0] start_length,

  input  logic        code_access,
  input  logic        code_write,
  input  logic [8:0]  code_address,
  input  logic [63:0] code_write_data,
  output logic [63:0] code_read_data,

  output logic        d0_valid,
  output logic [3:0]  d0_context,
  output logic        d0_parity,
  output logic [7:0]  d0_index,
  output logic [3:0]  d0_stride,
  output logic [49:0] d0_fields,

  output logic        overrun,
  output logic [14:0] slots_last_frame
);

  localparam int ALIGN = 2 * (LANES + 1);
  localparam logic [14:0] LAST_CYCLE = 15'd23999;
  localparam int LOOP_BEGIN = 50;
  localparam int LOOP_END = 51;

  logic        running_frame;
  logic        parity_frame;
  logic [3:0]  align_count;
  logic [3:0]  align_now;
  logic        aligned;

  logic        first_found;
  logic [3:0]  first_found_context;
  logic        next_found;
  logic [3:0]  next_found_context;
  logic        first_valid;
  logic [3:0]  first_context;
  logic        next_valid;
  logic [3:0]  next_context;

  logic        run_started;
  logic        run_active;
  logic        run_ends;
  logic        start_due;
  logic [14:0] run_left;
  logic [3:0]  run_context;
  logic        resume;
  logic        issue;
  logic [14:0] slot_count;

  logic        jump;
  logic [8:0]  jump_address;
  logic [8:0]  fetch_address;
  logic        macro_enable;
  logic        macro_write;
  logic [8:0]  macro_address;
  logic        read_select;
  logic [63:0] read_word_0;
  logic [63:0] read_word_1;

  logic        f1_valid;
  logic        f1_first;
  logic        f1_back;
  logic        f1_parity;
  logic [3:0]  f1_context;
  logic [8:0]  f1_address;
  logic [63:0] instruction;
  logic        loop_entry;
  logic [7:0]  count_now;
  logic [7:0]  index_now;
  logic [8:0]  loop_start;
  logic [7:0]  loop_count;
  logic [7:0]  loop_index;

  // frame state, decided in frame cycle 0 so that slot 0 can issue
  assign running = frame_start ? run_request && !clear_busy : running_frame;
  assign frame_parity = frame_start ? !parity_frame : parity_frame;
  assign frame_last = frame_cycle == LAST_CYCLE;
  assign align_now = frame_start ? 4'd0 : align_count;
  assign aligned = align_now == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_frame <= 1'b0;
      parity_frame <= 1'b0;
      align_count <= '0;
    end else begin
      running_frame <= running;
      parity_frame <= frame_parity;
      align_count <= align_now == 4'(ALIGN - 1) ? 4'd0 : align_now + 4'd1;
    end
  end

  // lowest runnable context, overall and after the current run
  always_comb begin
    first_found = 1'b0;
    first_found_context = '0;
    next_found = 1'b0;
    next_found_context = '0;
    for (int index = 15; index >= 0; index--) begin
      if (runnable[index]) begin
        first_found = 1'b1;
        first_found_context = 4'(index);
      end
      if (runnable[index] && index > int'(run_context)) begin
        next_found = 1'b1;
        next_found_context = 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_context <= '0;
      next_valid <= 1'b0;
      next_context <= '0;
    end else begin
      first_valid <= first_found;
      first_context <= first_found_context;
      next_valid <= next_found;
      next_context <= next_found_context;
    end
  end

  // F0 slot choice
  always_comb begin
    if (frame_start) begin
      start = running && first_valid;
      start_context = first_context;
    end else begin
      start = start_due;
      start_context = next_context;
    end
  end

  assign resume = run_active && !frame_start;
  assign issue = start || resume;
  assign fetch_address = start ? start_entry : jump ? jump_address : f1_address + 9'd1;

  // Run state, cut at the frame boundary. An aligned slot after a run that finds no next context
  // ends the schedule of the frame. run_left holds one more than the slots still to issue, so a
  // start loads the length without arithmetic behind the row multiplexer.
  assign run_ends = frame_start || !run_active && aligned;

  // An aligned start is decided one cycle ahead, from the run state that follows this cycle. The
  // state after a start is left out, because the cycle after a start is never aligned.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_due <= 1'b0;
    end else begin
      start_due <= running && next_found && align_now == 4'(ALIGN - 1) && !run_ends && run_started
                   && !(resume ? run_left != 15'd2 : run_active);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_started <= 1'b0;
      run_active <= 1'b0;
      run_left <= '0;
      run_context <= '0;
      overrun <= 1'b0;
    end else begin
      overrun <= frame_start && (run_active || run_started && next_valid);
      if (start) begin
        run_started <= 1'b1;
        run_active <= start_length != 15'd1;
        run_left <= start_length;
        run_context <= start_context;
      end else if (run_ends) begin
        run_started <= 1'b0;
        run_active <= 1'b0;
      end else if (resume) begin
        run_active <= run_left != 15'd2;
        run_left <= run_left - 15'd1;
      end
    end
  end

  // slots of the last frame that ran
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      slots_last_frame <= '0;
    end else if (frame_start) begin
      slot_count <= {14'd0, issue};
      if (running_frame) begin
        slots_last_frame <= slot_count;
      end
    end else if (issue) begin
      slot_count <= slot_count + 15'd1;
    end
  end

  // microcode macros, shared with the register port while the lane is stopped
  assign macro_enable = issue || code_access;
  assign macro_write = code_access && code_write;
  assign macro_address = code_access ? code_address : fetch_address;

  rvb_sram_256x64 u_code_0 (
    .clk        (clk),
    .enable     (macro_enable && !macro_address[8]),
    .write      (macro_write),
    .address    (macro_address[7:0]),
    .write_data (code_write_data),
    .read_data  (read_word_0)
  );

  rvb_sram_256x64 u_code_1 (
    .clk        (clk),
    .enable     (macro_enable && macro_address[8]),
    .write      (macro_write),
    .address    (macro_address[7:0]),
    .write_data (code_write_data),
    .read_data  (read_word_1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 1'b0;
    end else if (macro_enable) begin
      read_select <= macro_address[8];
    end
  end

  assign code_read_data = read_select ? read_word_1 : read_word_0;

  // F1 slot
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f1_first <= 1'b0;
      f1_back <= 1'b0;
      f1_parity <= 1'b0;
      f1_context <= '0;
      f1_address <= '0;
    end else begin
      f1_valid <= issue;
      if (issue) begin
        f1_first <= start;
        f1_back <= !start && jump;
        f1_parity <= frame_parity;
        f1_context <= start ? start_context : run_context;
        f1_address <= fetch_address;
      end
    end
  end

  // Loop control works on the macro output in F1, so that the next F0 can branch without a
  // bubble. A loop_begin reached by the branch back does not reload the counter.
  assign instruction = code_read_data;
  assign loop_entry = instruction[LOOP_BEGIN] && !f1_back;
  assign count_now = loop_entry ? instruction[59:52] : f1_first ? 8'd0 : loop_count;
  assign index_now = loop_entry || f1_first ? 8'd0 : loop_index;
  assign jump_address = loop_entry ? f1_address : loop_start;
  assign jump = f1_valid && instruction[LOOP_END] && count_now != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_start <= '0;
      loop_count <= '0;
      loop_index <= '0;
    end else if (f1_valid) begin
      loop_start <= jump_address;
      if (jump) begin
        loop_count <= count_now - 8'd1;
        loop_index <= index_now + 8'd1;
      end else if (instruction[LOOP_END]) begin
        loop_count <= '0;
        loop_index <= '0;
      end else begin
        loop_count <= count_now;
        loop_index <= index_now;
      end
    end
  end

  // D0 slot
  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
      d0_context <= '0;
      d0_parity <= 1'b0;
      d0_index <= '0;
      d0_stride <= '0;
      d0_fields <= '0;
    end else begin
      d0_valid <= f1_valid;
      if (f1_valid) begin
        d0_context <= f1_context;
        d0_parity <= f1_parity;
        d0_index <= index_now;
        d0_stride <= instruction[63:60];
        d0_fields <= instruction[49:0];
      end
    end
  end

endmodule
