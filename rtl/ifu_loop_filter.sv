// Loop filter with its trained bits and branch trace table.
module ifu_loop_filter #(
  parameter int BTT_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_loop_filter_enable,
  input  logic        flush,                // redirect, invalidate or WFI

  // F0 TRAINED BITS OF THE NEXT PACKET
  input  logic [31:3] base_packet,          // redirect, replay, held or sequential candidate
  output logic        base_next_trained,
  output logic        f2_next_trained,
  output logic        target_next_trained,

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

  // Body addresses are compared in two parts: the low six packet bits with a
  // short subtract, and the rest for equality against the loop start's upper
  // bits or those bits plus one. This keeps 29-bit arithmetic off every path.
  logic [1:0]  state;
  logic [31:3] loop_start;
  logic [31:9] start_upper_plus;            // loop_start[31:9] + 1
  logic [31:9] start_upper_minus;           // loop_start[31:9] - 1
  logic [5:0]  loop_span;                   // loop end minus loop start, in packets
  logic [63:0] trained;                     // by packet address bits 8:3

  logic        entry_valid [BTT_DEPTH];
  logic [5:0]  entry_packet [BTT_DEPTH];    // packet address bits 8:3
  logic [1:0]  entry_slot [BTT_DEPTH];
  logic [1:0]  entry_type [BTT_DEPTH];
  logic [31:1] entry_target [BTT_DEPTH];
  logic        entry_pointer_valid [BTT_DEPTH];
  logic [1:0]  entry_pointer_way [BTT_DEPTH];
  logic        entry_target_inside [BTT_DEPTH];

  logic [8:3]  before_lower;
  logic [31:9] before_upper;
  logic [31:9] before_upper_plus;
  logic        f1_inside;
  logic [5:0]  f1_offset;
  logic [BTT_DEPTH-1:0] f1_match;
  logic        lookup_hit;
  logic [1:0]  lookup_slot;
  logic [1:0]  lookup_type;
  logic [31:1] lookup_target;
  logic        lookup_pointer_valid;
  logic [1:0]  lookup_pointer_way;
  logic        lookup_target_inside;

  logic [5:0]  f2_offset;
  logic        f2_inside;
  logic [BTT_DEPTH-1:0] f2_match;
  logic [BTT_DEPTH-1:0] free_entry;
  logic [BTT_DEPTH-1:0] insert_place;
  logic        insert_valid;
  logic        table_full;
  logic        loop_found;
  logic        loop_closed;
  logic        leave_body;
  logic        body_written;
  logic [31:9] packet_upper_minus;
  logic [6:0]  back_lower;

  // INSERT STAGE
  logic        pending_valid;
  logic [BTT_DEPTH-1:0] pending_place;
  logic [5:0]  pending_packet;
  logic [1:0]  pending_slot;
  logic [1:0]  pending_type;
  logic [31:1] pending_target;
  logic        pending_pointer_valid;
  logic [1:0]  pending_pointer_way;
  logic        pending_target_inside;

  // BODY RANGE
  // True when packet minus base lies in 0 to span, modulo 2^29.
  function automatic logic in_range(input logic [31:3] packet, input logic [8:3] base_lower,
                                    input logic [31:9] base_upper, input logic [31:9] base_upper_plus,
                                    input logic [5:0] span);
    logic [6:0] lower;
    lower = {1'b0, packet[8:3]} - {1'b0, base_lower};
    return (lower[6] ? packet[31:9] == base_upper_plus : packet[31:9] == base_upper) && lower[5:0] <= span;
  endfunction

  function automatic logic index_in_body(input logic [7:0] index, input logic [7:0] start, input logic [5:0] span);
    logic [7:0] offset;
    offset = index - start;
    return offset <= {2'b00, span};
  endfunction

  // F0 TRAINED BITS
  // The next packet lies in the body when the candidate itself lies within the
  // span of the packet before the loop start. Each candidate comes from a register,
  // so F0 only selects one of the three bits.
  assign before_lower      = loop_start[8:3] - 6'd1;
  assign before_upper      = loop_start[8:3] == '0 ? start_upper_minus : loop_start[31:9];
  assign before_upper_plus = loop_start[8:3] == '0 ? loop_start[31:9] : start_upper_plus;

  assign base_next_trained = in_range(base_packet, before_lower, before_upper, before_upper_plus, loop_span)
                          && trained[base_packet[8:3] + 6'd1];
  assign f2_next_trained = in_range(f2_packet, before_lower, before_upper, before_upper_plus, loop_span)
                        && trained[f2_packet[8:3] + 6'd1];
  assign target_next_trained = in_range(f2_target, before_lower, before_upper, before_upper_plus, loop_span)
                            && trained[f2_target[8:3] + 6'd1];

  // F1 LOOKUP
  // Entries are found by packet address bits 8:3, which are unique inside a body
  // of at most 64 packets, so no offset is needed before the compare.
  assign f1_inside = in_range(f1_packet, loop_start[8:3], loop_start[31:9], start_upper_plus, loop_span);
  assign f1_offset = f1_packet[8:3] - loop_start[8:3];

  always_comb begin
    lookup_hit           = 1'b0;
    lookup_slot          = '0;
    lookup_type          = '0;
    lookup_target        = '0;
    lookup_pointer_valid = 1'b0;
    lookup_pointer_way   = '0;
    lookup_target_inside = 1'b0;
    for (int i = 0; i < BTT_DEPTH; i++) begin
      f1_match[i] = entry_valid[i] && entry_packet[i] == f1_packet[8:3];
      if (f1_match[i]) begin
        lookup_hit           = f1_inside;
        lookup_slot          = lookup_slot | entry_slot[i];
        lookup_type          = lookup_type | entry_type[i];
        lookup_target        = lookup_target | entry_target[i];
        lookup_pointer_valid = lookup_pointer_valid | entry_pointer_valid[i];
        lookup_pointer_way   = lookup_pointer_way | entry_pointer_way[i];
        lookup_target_inside = lookup_target_inside | entry_target_inside[i];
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
      f2_offset             <= f1_offset;
      f2_inside             <= f1_inside;
      f2_btt_hit            <= lookup_hit;
      f2_btt_slot           <= lookup_slot;
      f2_btt_type           <= lookup_type;
      f2_btt_target         <= lookup_target;
      f2_btt_pointer_valid  <= lookup_pointer_valid;
      f2_btt_pointer_way    <= lookup_pointer_way;
      f2_btt_target_trained <= lookup_target_inside && trained[lookup_target[8:3]];
    end
  end

  // F2 TRAINING
  // Only BTB reads train. A forwarded queued write counts as a read, because the
  // BTB holds the same entry once the queue drains. The entry is written one cycle
  // later from the insert stage, which F2 sees as an entry already in place.
  always_comb begin
    for (int i = 0; i < BTT_DEPTH; i++) begin
      f2_match[i]   = (entry_valid[i] && entry_packet[i] == f2_packet[8:3])
                   || (pending_valid && pending_place[i] && pending_packet == f2_packet[8:3]);
      free_entry[i] = !entry_valid[i] && !(pending_valid && pending_place[i]);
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
  // A predicted-taken conditional branch or jump back by fewer than 64 packets,
  // without wrapping below address zero.
  assign packet_upper_minus = f2_packet[31:9] - 23'd1;
  assign back_lower         = {1'b0, f2_packet[8:3]} - {1'b0, f2_target[8:3]};

  assign loop_found = f2_commit && f2_taken && f2_loop_type
                   && (back_lower[6] ? f2_target[31:9] == packet_upper_minus && f2_packet[31:9] != '0
                                     : f2_target[31:9] == f2_packet[31:9]);
  assign loop_closed  = f2_commit && f2_taken && f2_inside && f2_offset == loop_span && f2_target == loop_start;
  assign leave_body   = f2_commit && !f2_inside;
  assign body_written = (update_write && index_in_body(update_index, loop_start[10:3], loop_span))
                     || (pointer_write && index_in_body(pointer_index, loop_start[10:3], loop_span));

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (flush || !cfg_loop_filter_enable) begin
      state <= STATE_IDLE;
    end else if (state == STATE_IDLE) begin
      if (loop_found) begin
        state <= STATE_TRAIN;
      end
    end else if (leave_body || body_written || table_full) begin
      state <= STATE_IDLE;
    end else if (loop_closed) begin
      state <= STATE_FILTER;
    end
  end

  assign filter_active = state == STATE_FILTER;

  // LOOP BOUNDS
  // Loaded in every idle cycle, not only when a loop is found, so that the load
  // enable is a state bit and not the F2 prediction. Nothing reads the bounds
  // while the filter is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start        <= '0;
      start_upper_plus  <= 23'd1;
      start_upper_minus <= '1;
      loop_span         <= '0;
    end else if (state == STATE_IDLE) begin
      loop_start        <= f2_target;
      start_upper_plus  <= f2_target[31:9] + 23'd1;
      start_upper_minus <= f2_target[31:9] - 23'd1;
      loop_span         <= back_lower[5:0];
    end
  end

  // TRAINED BITS
  // Cleared in every idle cycle for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained <= '0;
    end else if (state == STATE_IDLE) begin
      trained <= '0;
    end else if (f2_commit && f2_inside && f2_btb_read) begin
      trained[f2_packet[8:3]] <= 1'b1;
    end
  end

  // INSERT STAGE
  // The entry fields load in every cycle and pending_valid qualifies them, so
  // that no clock gate takes its enable from the F2 hit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid         <= 1'b0;
      pending_place         <= '0;
      pending_packet        <= '0;
      pending_slot          <= '0;
      pending_type          <= '0;
      pending_target        <= '0;
      pending_pointer_valid <= 1'b0;
      pending_pointer_way   <= '0;
    end else begin
      pending_valid         <= insert_valid && insert_place != '0;
      pending_place         <= insert_place;
      pending_packet        <= f2_packet[8:3];
      pending_slot          <= btb_slot;
      pending_type          <= btb_type;
      pending_target        <= btb_target;
      pending_pointer_valid <= btb_pointer_valid;
      pending_pointer_way   <= btb_pointer_way;
    end
  end

  assign pending_target_inside = in_range(pending_target[31:3], loop_start[8:3], loop_start[31:9],
                                          start_upper_plus, loop_span);

  // BRANCH TRACE TABLE
  // Cleared in every idle cycle, which also drops an insert left from the last loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else if (state == STATE_IDLE) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else if (pending_valid) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        if (pending_place[i]) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        entry_packet[i]        <= '0;
        entry_slot[i]          <= '0;
        entry_type[i]          <= '0;
        entry_target[i]        <= '0;
        entry_pointer_valid[i] <= 1'b0;
        entry_pointer_way[i]   <= '0;
        entry_target_inside[i] <= 1'b0;
      end
    end else if (pending_valid) begin
      for (int i = 0; i < BTT_DEPTH; i++) begin
        if (pending_place[i]) begin
          entry_packet[i]        <= pending_packet;
          entry_slot[i]          <= pending_slot;
          entry_type[i]          <= pending_type;
          entry_target[i]        <= pending_target;
          entry_pointer_valid[i] <= pending_pointer_valid;
          entry_pointer_way[i]   <= pending_pointer_way;
          entry_target_inside[i] <= pending_target_inside;
        end
      end
    end
  end

endmodule
