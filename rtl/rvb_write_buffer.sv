module rvb_write_buffer #(
  parameter int DISTANCE = 10
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [2:0]       read_bank,
  input  logic [10:0]      read_addr,

  input  logic [2:0]       write_bank,
  input  logic [10:0]      write_addr,
  input  logic [38:0]      write_word,

  output logic [5:0]       retire,
  output logic [5:0][10:0] retire_addr,
  output logic [5:0][38:0] retire_word,

  output logic             bypass_hit,
  output logic [38:0]      bypass_word,
  output logic             occupied
);

  // at most DISTANCE writes wait, and allocation never takes an entry freed at
  // the same edge, so one entry more is needed and the last one is spare
  localparam int DEPTH = DISTANCE + 2;

  logic [DEPTH-1:0]       entry_valid;
  logic [2:0]             entry_bank [DEPTH];
  logic [10:0]            entry_addr [DEPTH];
  logic [38:0]            entry_word [DEPTH];

  logic                   write_local;
  logic                   enqueue;
  logic [DEPTH-1:0]       supersede;
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       allocate;
  logic [DEPTH-1:0]       release_entry;
  logic [5:0][DEPTH-1:0]  pick;
  logic [DEPTH-1:0]       bypass_select;
  logic [38:0]            bypass_next;

  // a local write waits when its bank is read in the same cycle
  assign write_local = (write_bank < 3'd6);
  assign enqueue = write_local && (write_bank == read_bank);

  // compare against the waiting entries
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      supersede[index] = entry_valid[index] && write_local && (entry_bank[index] == write_bank) && (entry_addr[index] == write_addr);
      match[index] = entry_valid[index] && (entry_bank[index] == read_bank) && (entry_addr[index] == read_addr);
    end
  end

  // first free entry
  always_comb begin
    allocate = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        allocate = '0;
        allocate[index] = enqueue;
      end
    end
  end

  // retire candidate of each bank
  // it depends on the entries alone, so the slot's banks never steer the retire data
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      pick[bank] = '0;
      for (int index = DEPTH - 1; index >= 0; index--) begin
        if (entry_valid[index] && (entry_bank[index] == 3'(bank))) begin
          pick[bank] = '0;
          pick[bank][index] = 1'b1;
        end
      end
    end
  end

  // one retire per bank that is neither read nor written directly
  always_comb begin
    release_entry = '0;
    for (int bank = 0; bank < 6; bank++) begin
      retire[bank] = (|pick[bank]) && (read_bank != 3'(bank)) && (write_bank != 3'(bank));
      release_entry = release_entry | ({DEPTH{retire[bank]}} & pick[bank]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      retire_addr[bank] = '0;
      retire_word[bank] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        retire_addr[bank] = retire_addr[bank] | ({11{pick[bank][index]}} & entry_addr[index]);
        retire_word[bank] = retire_word[bank] | ({39{pick[bank][index]}} & entry_word[index]);
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        entry_bank[index] <= '0;
        entry_addr[index] <= '0;
        entry_word[index] <= '0;
      end
    end else begin
      entry_valid <= (entry_valid & ~supersede & ~release_entry) | allocate;
      for (int index = 0; index < DEPTH; index++) begin
        if (allocate[index]) begin
          entry_bank[index] <= write_bank;
          entry_addr[index] <= write_addr;
          entry_word[index] <= write_word;
        end
      end
    end
  end

  assign occupied = |entry_valid;

  // bypass, matched in A1 and read out in M0
  // an entry freed at the end of A1 keeps its word through M0, because allocation takes only entries free in A1
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_select <= '0;
    end else begin
      bypass_select <= match;
    end
  end

  always_comb begin
    bypass_next = '0;
    for (int index = 0; index < DEPTH; index++) begin
      bypass_next = bypass_next | ({39{bypass_select[index]}} & entry_word[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_hit <= 1'b0;
      bypass_word <= '0;
    end else begin
      bypass_hit <= |bypass_select;
      bypass_word <= bypass_next;
    end
  end

  // overflow and bound checks
  function automatic int waiting(logic [DEPTH-1:0] valid);
    int count;
    count = 0;
    for (int index = 0; index < DEPTH; index++) begin
      count = count + int'(valid[index]);
    end
    return count;
  endfunction

  buffer_free_entry : assert property (@(posedge clk) disable iff (rst) enqueue |-> !(&entry_valid));
  buffer_bound      : assert property (@(posedge clk) disable iff (rst) waiting(entry_valid) <= DISTANCE);

endmodule
