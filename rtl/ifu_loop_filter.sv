// Loop filter with its trained bits and branch trace table.
module ifu_loop_filter #(
  parameter int BTT_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_loop_filter_enable,
  input  logic        flush,                // redirect, invalidate or WFI

  // F0 ADDRESS
  input  logic [31:3] fetch_packet,
  output logic        next_packet_trained,  // for the packet after fetch_packet

  // F1 LOOKUP
  input  logic        f1_valid,
  input  logic [31:3] f1_packet,

  // F2 BTT ENTRY
  output logic        f2_btt_hit,
  output logic [1:0]  f2_btt_slot,
  output logic [1:0]  f2_btt_type,
  output logic [31:1] f2_btt_target,
  output logic        f2_btt_pointer_valid,
  output logic [1:0]  f2_btt_pointer_way,
  output logic        f2_btt_target_trained,

  // F2 TRAINING
  input  logic        f2_commit,
  input  logic [31:3] f2_packet,
  input  logic        f2_btb_read,          // BTB entry or forwarded queued write
  input  logic        btb_hit,
  input  logic [1:0]  btb_slot,
  input  logic [1:0]  btb_type,
  input  logic [31:1] btb_target,
  input  logic        btb_pointer_valid,
  input  logic [1:0]  btb_pointer_way,
  input  logic        f2_taken,
  input  logic        f2_loop_type,         // conditional branch or jump
  input  logic [31:3] f2_target,

  // BTB WRITES
  input  logic        update_write,
  input  logic [7:0]  update_index,
  input  logic        pointer_write,
  input  logic [7:0]  pointer_index,

  output logic        filter_active
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_TRAIN  = 2'd1;
  localparam logic [1:0] STATE_FILTER = 2'd2;

  logic [1:0]  state;
  logic [31:3] loop_start;
  logic [31:3] loop_before;                 // loop start minus one packet
  logic [5:0]  loop_span;                   // loop end minus loop start, in packets
  logic [63:0] trained;

  logic        entry_valid [BTT_DEPTH];
  logic [5:0]  entry_offset [BTT_DEPTH];
  logic [1:0]  entry_slot [BTT_DEPTH];
  logic [1:0]  entry_type [BTT_DEPTH];
  logic [31:1] entry_target [BTT_DEPTH];
  logic        entry_pointer_valid [BTT_DEPTH];
  logic [1:0]  entry_pointer_way [BTT_DEPTH];
  logic        entry_target_inside [BTT_DEPTH];
  logic [5:0]  entry_target_offset [BTT_DEPTH];

  logic [31:3] next_distance;
  logic [31:3] f1_distance;
  logic        f1_inside;
  logic [BTT_DEPTH-1:0] f1_match;
  logic        lookup_hit;
  logic [1:0]  lookup_slot;
  logic [1:0]  lookup_type;
  logic [31:1] lookup_target;
  logic        lookup_pointer_valid;
  logic [1:0]  lookup_pointer_way;
  logic        lookup_target_inside;
  logic [5:0]  lookup_target_offset;

  logic [5:0]  f2_offset;
  logic        f2_inside;
  logic [BTT_DEPTH-1:0] f2_match;
  logic [BTT_DEPTH-1:0] free_entry;
  logic [BTT_DEPTH-1:0] insert_place;
  logic        insert_valid;
  logic        table_full;
  logic [31:3] target_distance;
  logic        target_inside;
  logic [29:0] back_distance;
  logic        loop_found;
  logic        loop_closed;
  logic        leave_body;
  logic        body_written;

  // BODY RANGE
  function automatic logic inside_body(input logic [31:3] distance, input logic [5:0] span);
    return distance[31:9] == '0 && distance[8:3] <= span;
  endfunction

  function automatic logic index_in_body(input logic [7:0] index, input logic [7:0] start, input logic [5:0] span);
    logic [7:0] offset;
    offset = index - start;
    return offset <= {2'b00, span};
  endfunction

  // F0 SEQUENTIAL ADDRESS
  // Measured from the packet before the loop start, so the F0 address needs one subtract.
  assign next_distance       = fetch_packet - loop_before;
  assign next_packet_trained = inside_body(next_distance, loop_span) && trained[next_distance[8:3]];

  // F1 LOOKUP
  assign f1_distance = f1_packet - loop_start;
  assign f1_inside   = inside_body(f1_distance, loop_span);

  always_comb begin
    lookup_hit           = 1'b0;
    lookup_slot          = '0;
    lookup_type          = '0;
    lookup_target        = '0;
    lookup_pointer_valid = 1'b0;
    lookup_pointer_way   = '0;
    lookup_target_inside = 1'b0;
    lookup_target_offset = '0;
    for (int i = 0; i < BTT_DEPTH; i++) begin
      f1_match[i] = entry_valid[i] && entry_offset[i] == f1_distance[8:3];
      if (f1_match[i]) begin
        lookup_hit           = f1_inside;
        lookup_slot          = lookup_slot | entry_slot[i];
        lookup_type          = lookup_type | entry_type[i];
        lookup_target        = lookup_target | entry_target[i];
        lookup_pointer_valid = lookup_pointer_valid | entry_pointer_valid[i];
        lookup_pointer_way   = lookup_pointer_way | entry_pointer_way[i];
        lookup_target_inside = lookup_target_inside | entry_target_inside[i];
        lookup_target_offset = lookup_target_offset | entry_target_offset[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_offset             <= '0;
      f2_inside             <= 1'b0;
      f2_btt_hit            <= 1'b0;
      f2_btt_slot           <= '0;
      f2_btt_type           <= '0;
      f2_btt_target         <= '0;
      f2_btt_pointer_valid  <= 1'b0;
      f2_btt_pointer_way    <= '0;
      f2_btt_target_trained <= 1'b0;
    end else if (f1_valid) begin
      f2_offset             <= f1_distance[8:3];
      f2_inside             <= f1_inside;
      f2_btt_hit            <= lookup_hit;
      f2_btt_slot           <= lookup_slot;
      f2_btt_type           <= lookup_type;
      f2_btt_target         <= lookup_target;
      f2_btt_pointer_valid  <= lookup_pointer_valid;
      f2_btt_pointer_way    <= lookup_pointer_way;
      f2_btt_target_trained <= lookup_target_inside && trained[lookup_target_offset];
    end
  end

  // F2 TRAINING
  // Only BTB reads train. A forwarded queued write counts as a read, because the
  // BTB holds the same entry once the queue drains.
  assign target_distance = btb_target[31:3] - loop_start;
  assign target_inside   = inside_body(target_distance, loop_span);

  always_comb begin
    for (int i = 0; i < BTT_DEPTH; i++) begin
      f2_match[i]   = entry_valid[i] && entry_offset[i] == f2_offset;
      free_entry[i] = !entry_valid[i];
    end
    insert_place = '0;
    if (|f2_match) begin
      insert_place = f2_match;
    end else begin
      for (int i = BTT_DEPTH - 1; i >= 0; i--) begin
        if (free_entry[i]) begin
          insert_place = '0;
          insert_place[i] = 1'b1;
        end
      end
    end
  end

  assign insert_valid = state != STATE_IDLE && f2_commit && f2_inside && f2_btb_read && btb_hit;
  assign table_full   = insert_valid && insert_place == '0;

  // LOOP DETECTION
  // A predicted-taken conditional branch or jump back by fewer than 64 packets.
  assign back_distance = {1'b0, f2_packet} - {1'b0, f2_target};
  assign loop_found    = f2_commit && f2_taken && f2_loop_type && !back_distance[29] && back_distance[28:6] == '0;
  assign loop_closed   = f2_commit && f2_taken && f2_inside && f2_offset == loop_span && f2_target == loop_start;
  assign leave_body    = f2_commit && !f2_inside;
  assign body_written  = (update_write && index_in_body(update_index, loop_start[10:3], loop_span))
                      || (pointer_write && index_in_body(pointer_index, loop_start[10:3], loop_span));

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      loop_start  <= '0;
      loop_before <= '0;
      loop_span   <= '0;
    end else if (flush || !cfg_loop_filter_enable) begin
      state <= STATE_IDLE;
    end else if (state == STATE_IDLE) begin
      if (loop_found) begin
        state       <= STATE_TRAIN;
        loop_start  <= f2_target;
        loop_before <= f2_target - 29'd1;
        loop_span   <= back_distance[5:0];
      end
    end else if (leave_body || body_written || table_full) begin
      state <= STATE_IDLE;
    end else if (loop_closed) begin
      state <= STATE_FILTER;
    end
  end

  assign filter_active = state == STATE_FILTER;

  // TRAINED BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained <= '0;
    end else if (state == STATE_IDLE) begin
      if (loop_found) begin
        trained <= '0;
      end
    end else if (f2_commit && f2_inside && f2_btb_read) begin
      trained[f2_offset] <= 1'b1;
    end
  end

  // BRANCH TRACE TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        entry_valid[i]         <= 1'b0;
        entry_offset[i]        <= '0;
        entry_slot[i]          <= '0;
        entry_type[i]          <= '0;
        entry_target[i]        <= '0;
        entry_pointer_valid[i] <= 1'b0;
        entry_pointer_way[i]   <= '0;
        entry_target_inside[i] <= 1'b0;
        entry_target_offset[i] <= '0;
      end
    end else if (state == STATE_IDLE) begin
      if (loop_found) begin
        for (int i = 0; i < BTT_DEPTH; i++) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end else if (insert_valid) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        if (insert_place[i]) begin
          entry_valid[i]         <= 1'b1;
          entry_offset[i]        <= f2_offset;
          entry_slot[i]          <= btb_slot;
          entry_type[i]          <= btb_type;
          entry_target[i]        <= btb_target;
          entry_pointer_valid[i] <= btb_pointer_valid;
          entry_pointer_way[i]   <= btb_pointer_way;
          entry_target_inside[i] <= target_inside;
          entry_target_offset[i] <= target_distance[8:3];
        end
      end
    end
  end

endmodule
