// Eight-entry return stack with the way of each return line.
module ifu_return_stack (
  input  logic        clk,
  input  logic        rst_n,

  // F2 PREDICTION
  input  logic        push_valid,
  input  logic [31:1] push_pc,
  input  logic        push_way_valid,
  input  logic [1:0]  push_way,
  input  logic        push_source_valid,    // the way is the sequential pointer of the call's line
  input  logic [1:0]  push_source_way,      // way of the call's line
  input  logic        pop_valid,

  // RESTORE FROM EXECUTE
  input  logic        restore_valid,
  input  logic [2:0]  restore_ptr,
  input  logic        restore_call,
  input  logic        restore_return,
  input  logic [31:1] restore_pc,           // return address of the restoring call

  // STATE
  output logic [2:0]  ptr,
  output logic [31:1] top_pc,
  output logic        top_way_valid,
  output logic [1:0]  top_way,
  output logic        top_source_valid,
  output logic [7:0]  top_source_set,
  output logic [1:0]  top_source_way
);

  // The pointer names the top entry. A push writes the entry above it and moves up.
  logic [31:1] entry_pc [8];
  logic        entry_way_valid [8];
  logic [1:0]  entry_way [8];
  logic        entry_source_valid [8];
  logic [1:0]  entry_source_way [8];
  logic [2:0]  ptr_next;
  logic        write_valid;
  logic [2:0]  write_index;
  logic [31:1] write_pc;
  logic        write_way_valid;
  logic [1:0]  write_way;
  logic        write_source_valid;
  logic [31:1] top_pc_next;
  logic [7:0]  top_source_set_next;
  logic        top_from_write;
  logic [2:0]  read_index;
  logic [2:0]  restore_index;
  logic [2:0]  under_index;
  logic [31:1] read_pc;
  logic [7:0]  read_source_set;
  logic [7:0]  push_source_set;

  // NEXT POINTER AND WRITE
  always_comb begin
    ptr_next           = ptr;
    write_valid        = 1'b0;
    write_index        = ptr + 3'd1;
    write_pc           = push_pc;
    write_way_valid    = push_way_valid;
    write_way          = push_way;
    write_source_valid = push_source_valid;
    if (restore_valid) begin
      ptr_next = restore_ptr;
      if (restore_call) begin
        ptr_next           = restore_ptr + 3'd1;
        write_valid        = 1'b1;
        write_index        = restore_ptr + 3'd1;
        write_pc           = restore_pc;
        write_way_valid    = 1'b0;
        write_source_valid = 1'b0;
      end else if (restore_return) begin
        ptr_next = restore_ptr - 3'd1;
      end
    end else if (push_valid) begin
      ptr_next    = ptr + 3'd1;
      write_valid = 1'b1;
    end else if (pop_valid) begin
      ptr_next = ptr - 3'd1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_pc[i]           <= '0;
        entry_way_valid[i]    <= 1'b0;
        entry_way[i]          <= '0;
        entry_source_valid[i] <= 1'b0;
        entry_source_way[i]   <= '0;
      end
    end else if (write_valid) begin
      entry_pc[write_index]           <= write_pc;
      entry_way_valid[write_index]    <= write_way_valid;
      entry_way[write_index]          <= write_way;
      entry_source_valid[write_index] <= write_source_valid;
      entry_source_way[write_index]   <= push_source_way;
    end
  end

  // POINTER AND TOP
  // The top is kept in its own register so that F2 reads it without a mux.
  // A return address that opens a line came from the sequential pointer of the
  // line before it, whose set is kept ready for the pointer write-back.
  // The entry that can become the top is read from registered pointers, and the
  // F2 push and pop only pick between that read and the pushed address.
  assign restore_index = restore_return ? restore_ptr - 3'd1 : restore_ptr;
  assign under_index   = ptr - 3'd1;

  always_comb begin
    if (restore_valid) begin
      top_from_write = restore_call;
      read_index     = restore_index;
    end else if (push_valid) begin
      top_from_write = 1'b1;
      read_index     = ptr;
    end else if (pop_valid) begin
      top_from_write = 1'b0;
      read_index     = under_index;
    end else begin
      top_from_write = 1'b0;
      read_index     = ptr;
    end
  end

  // Late select of the entry read
  always_comb begin
    if (restore_valid) begin
      read_pc = entry_pc[restore_index];
    end else if (pop_valid) begin
      read_pc = entry_pc[under_index];
    end else begin
      read_pc = entry_pc[ptr];
    end
  end

  assign read_source_set = read_pc[11:4] - 8'd1;
  assign push_source_set = write_pc[11:4] - 8'd1;

  assign top_pc_next         = top_from_write ? write_pc : read_pc;
  assign top_source_set_next = top_from_write ? push_source_set : read_source_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr              <= '0;
      top_pc           <= '0;
      top_way_valid    <= 1'b0;
      top_way          <= '0;
      top_source_valid <= 1'b0;
      top_source_set   <= '0;
      top_source_way   <= '0;
    end else begin
      ptr            <= ptr_next;
      top_pc         <= top_pc_next;
      top_source_set <= top_source_set_next;
      if (top_from_write) begin
        top_way_valid    <= write_way_valid;
        top_way          <= write_way;
        top_source_valid <= write_source_valid;
        top_source_way   <= push_source_way;
      end else begin
        top_way_valid    <= entry_way_valid[read_index];
        top_way          <= entry_way[read_index];
        top_source_valid <= entry_source_valid[read_index];
        top_source_way   <= entry_source_way[read_index];
      end
    end
  end

endmodule
