// F0 next-fetch select, the F1 and F2 fetch registers and the drive of all nine macros.
module ifu_next_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_way_pointer_enable,

  // ISSUE CONTROL
  input  logic             flush,                // redirect arrived, invalidate or WFI
  input  logic             block,                // nothing issues, not even a redirect
  input  logic             write_aged,           // a queued write has waited 16 fetches
  input  logic             btb_queue_full,       // a full BTB write queue takes the fetch cycle
  input  logic             btb_queue_overflow,   // an execute write meets two queued ones
  input  logic             invalidate_request,
  input  logic             filter_active,
  input  logic [3:1]       queue_occupied,       // thermometer of queue entries in use

  // REDIRECT
  input  logic             redirect_pending,
  input  logic [31:1]      redirect_pc,
  output logic             redirect_taken,

  // REFILL REPLAY
  input  logic             replay_pending,
  input  logic [31:1]      replay_pc,
  input  logic [1:0]       replay_pointer_kind,
  input  logic [7:0]       replay_pointer_index,
  input  logic [1:0]       replay_pointer_way,
  output logic             replay_taken,

  // LINE WRITE
  input  logic             line_write_request,
  input  logic             line_write_locked,
  input  logic             line_write_tag,
  input  logic [1:0]       line_write_way,
  input  logic [7:0]       line_write_set,
  input  logic             line_write_packet,
  input  logic [63:0]      line_write_data,
  input  logic [19:0]      line_write_tag_value,
  output logic             line_write_go,

  // WALK, POINTER WRITES AND BTB WRITE QUEUE
  input  logic             walk_active,
  input  logic [7:0]       walk_index,
  input  logic [3:0]       tag_pointer_pending,
  input  logic [3:0][7:0]  tag_pointer_set,
  input  logic [3:0][1:0]  tag_pointer_way,
  output logic [3:0]       tag_pointer_written,
  input  logic             btb_queue_valid,
  input  logic [7:0]       btb_queue_index,
  input  logic [47:0]      btb_queue_data,
  input  logic [47:0]      btb_queue_mask,
  output logic             btb_queue_written,

  // F2 RESULTS
  input  logic             f2_stale,
  input  logic             f2_miss,
  input  logic [1:0]       f2_hit_way,
  input  logic             f2_sequential_pointer_valid,
  input  logic [1:0]       f2_sequential_pointer_way,
  input  logic             f2_taken,
  input  logic [31:1]      target_pc,
  input  logic [3:0]       target_ways,
  input  logic             target_btb_read,
  input  logic [1:0]       target_pointer_kind,
  input  logic [7:0]       target_pointer_index,
  input  logic [1:0]       target_pointer_way,
  input  logic             f2_btb_read,          // F2 entry from the BTB or a forwarded write

  // LOOP FILTER
  output logic [31:3]      base_packet,
  input  logic             base_next_trained,
  input  logic             f2_next_trained,
  input  logic             target_next_trained,

  // FETCH REGISTERS
  output logic             f1_valid,
  output logic [31:3]      f1_packet,
  output logic [3:0]       capture_ways,
  output logic             capture_btb,
  output logic             f2_valid,
  output logic [31:1]      f2_pc,
  output logic [31:3]      f2_next_packet,
  output logic [3:0]       f2_ways,
  output logic [1:0]       f2_pointer_kind,
  output logic [7:0]       f2_pointer_index,
  output logic [1:0]       f2_pointer_way,
  output logic             held_valid,

  // DATA MACROS
  output logic [3:0]       data_enable,
  output logic [3:0]       data_write,
  output logic [3:0][8:0]  data_address,
  output logic [63:0]      data_write_data,

  // TAG MACROS
  output logic [3:0]       tag_enable,
  output logic [3:0]       tag_write,
  output logic [3:0][7:0]  tag_address,
  output logic [3:0][31:0] tag_write_data,
  output logic [3:0][31:0] tag_write_mask,

  // BTB MACRO
  output logic             btb_enable,
  output logic             btb_write,
  output logic [7:0]       btb_address,
  output logic [47:0]      btb_write_data,
  output logic [47:0]      btb_write_mask,

  // EVENTS
  output logic             fetch_issued,
  output logic             fetch_four_way,
  output logic             fetch_btb,
  output logic             fetch_btt
);

  localparam logic [1:0]  POINTER_NONE = 2'd0;
  localparam logic [1:0]  POINTER_TAG  = 2'd1;
  localparam logic [31:0] TAG_POINTER_MASK = 32'h00E0_0000;

  // F1 REGISTERS
  logic [31:1] f1_pc;
  logic [3:0]  f1_ways;
  logic [1:0]  f1_pointer_kind;
  logic [7:0]  f1_pointer_index;
  logic [1:0]  f1_pointer_way;
  logic        f1_follows;                   // sequential successor of the fetch now in F2
  logic [31:3] f1_next_packet;
  logic        f1_next_trained;

  // HELD NEXT ADDRESS
  logic [31:1] held_pc;
  logic [3:0]  held_ways;
  logic        held_btb_read;
  logic        held_follows;                 // held sequential successor of the fetch now in F2
  logic [1:0]  held_pointer_kind;
  logic [7:0]  held_pointer_index;
  logic [1:0]  held_pointer_way;
  logic        held_load;

  // SELECT
  logic        credit_ok;
  logic        normal_go;
  logic        f2_break;
  logic        f2_miss_event;
  logic        pick_replay;
  logic        pick_stale;
  logic        pick_taken;
  logic        pick_held;
  logic        pick_sequential;
  logic        pick_any;
  logic        redirect_wait;
  logic        grant_redirect;
  logic        issue;

  // CANDIDATES
  logic        sequential_head;
  logic [3:0]  sequential_ways;
  logic        sequential_btb_read;
  logic [31:1] pick_pc;
  logic [3:0]  pick_ways;
  logic        pick_btb_read;
  logic [1:0]  pick_pointer_kind;
  logic [7:0]  pick_pointer_index;
  logic [1:0]  pick_pointer_way;
  logic [31:1] f0_pc;
  logic [3:0]  f0_ways;
  logic        f0_btb_read;
  logic [1:0]  f0_pointer_kind;
  logic [7:0]  f0_pointer_index;
  logic [1:0]  f0_pointer_way;
  logic [31:3] next_packet;
  logic        next_trained;

  // MACRO PORTS
  logic [3:0]  line_write_way_select;
  logic [3:0]  tag_line_write;
  logic [3:0]  tag_other;

  // CREDIT RULE
  // Room in the queue for every fetch in flight and this one, from registers only.
  always_comb begin
    case ({f1_valid, f2_valid})
      2'b00:   credit_ok = !queue_occupied[3];
      2'b11:   credit_ok = !queue_occupied[1];
      default: credit_ok = !queue_occupied[2];
    endcase
  end

  // PRIORITY
  assign f2_break      = f2_valid && (f2_stale || f2_taken);
  assign f2_miss_event = f2_valid && f2_miss && !flush;
  assign normal_go     = !block && !redirect_pending && !line_write_request && !write_aged && !btb_queue_full && credit_ok;

  // A redirect goes ahead of queued writes and line writes. It waits a cycle only
  // to read the unwritten half of a line or to let the BTB queue make room.
  assign redirect_wait  = (line_write_locked && redirect_pc[11:3] == {line_write_set, 1'b1}) || btb_queue_overflow;
  assign grant_redirect = redirect_pending && !block && !redirect_wait;

  assign pick_replay     = replay_pending;
  assign pick_stale      = !replay_pending && f2_valid && f2_stale;
  assign pick_taken      = !replay_pending && f2_valid && !f2_stale && f2_taken;
  assign pick_held       = !replay_pending && !f2_break && held_valid;
  assign pick_sequential = !replay_pending && !f2_break && !held_valid && f1_valid;
  assign pick_any        = pick_replay || pick_stale || pick_taken || pick_held || pick_sequential;

  assign issue          = grant_redirect || (normal_go && pick_any);
  assign redirect_taken = grant_redirect;
  assign replay_taken   = normal_go && pick_replay;

  // SEQUENTIAL CANDIDATE
  // The second packet of a line reuses the first packet's ways. The first packet
  // of the next line uses the pointer read with the head of the line now in F2.
  assign sequential_head = f1_pc[3] && f1_follows;

  always_comb begin
    if (!f1_pc[3]) begin
      sequential_ways = f1_ways;
    end else if (sequential_head && f2_sequential_pointer_valid && cfg_way_pointer_enable) begin
      sequential_ways = 4'(1 << f2_sequential_pointer_way);
    end else begin
      sequential_ways = 4'b1111;
    end
  end

  assign sequential_btb_read = !(filter_active && f1_next_trained);

  // CANDIDATE MUX
  // One-hot AND-OR of registered candidates, so the loop sees one flat level.
  always_comb begin
    pick_pc = ({31{pick_replay}} & replay_pc)
            | ({31{pick_stale}} & f2_pc)
            | ({31{pick_taken}} & target_pc)
            | ({31{pick_held}} & held_pc)
            | ({31{pick_sequential}} & {f1_next_packet, 2'b00});
    pick_ways = ({4{pick_replay}} & 4'b1111)
              | ({4{pick_stale}} & 4'b1111)
              | ({4{pick_taken}} & target_ways)
              | ({4{pick_held}} & held_ways)
              | ({4{pick_sequential}} & sequential_ways);
    pick_btb_read = pick_replay
                  | (pick_stale & (f2_btb_read | !filter_active))
                  | (pick_taken & target_btb_read)
                  | (pick_held & (held_btb_read | !filter_active))
                  | (pick_sequential & sequential_btb_read);
    pick_pointer_kind = ({2{pick_replay}} & replay_pointer_kind)
                      | ({2{pick_stale}} & f2_pointer_kind)
                      | ({2{pick_taken}} & target_pointer_kind)
                      | ({2{pick_held}} & held_pointer_kind)
                      | ({2{pick_sequential && sequential_head}} & POINTER_TAG);
    pick_pointer_index = ({8{pick_replay}} & replay_pointer_index)
                       | ({8{pick_stale}} & f2_pointer_index)
                       | ({8{pick_taken}} & target_pointer_index)
                       | ({8{pick_held}} & held_pointer_index)
                       | ({8{pick_sequential}} & f2_pc[11:4]);
    pick_pointer_way = ({2{pick_replay}} & replay_pointer_way)
                     | ({2{pick_stale}} & f2_pointer_way)
                     | ({2{pick_taken}} & target_pointer_way)
                     | ({2{pick_held}} & held_pointer_way)
                     | ({2{pick_sequential}} & f2_hit_way);
  end

  always_comb begin
    f0_pc            = ({31{grant_redirect}} & redirect_pc) | ({31{normal_go}} & pick_pc);
    f0_ways          = ({4{grant_redirect}}) | ({4{normal_go}} & pick_ways);
    f0_btb_read      = grant_redirect | (normal_go & pick_btb_read);
    f0_pointer_kind  = {2{normal_go}} & pick_pointer_kind;
    f0_pointer_index = {8{normal_go}} & pick_pointer_index;
    f0_pointer_way   = {2{normal_go}} & pick_pointer_way;
  end

  assign next_packet  = f0_pc[31:3] + 29'd1;
  assign f1_packet    = f1_pc[31:3];

  // NEXT TRAINED BIT
  // The loop filter looks up the trained bit of the packet after each registered
  // candidate, and F0 only selects one. Only a redirect, a refill replay, the held
  // address or the sequential address can be picked outside a stale replay or a
  // taken prediction, and each of these is a register, so one lookup serves them.
  always_comb begin
    if (redirect_pending) begin
      base_packet = redirect_pc[31:3];
    end else if (replay_pending) begin
      base_packet = replay_pc[31:3];
    end else if (held_valid) begin
      base_packet = held_pc[31:3];
    end else begin
      base_packet = f1_next_packet;
    end
  end

  always_comb begin
    if (!redirect_pending && pick_stale) begin
      next_trained = f2_next_trained;
    end else if (!redirect_pending && pick_taken) begin
      next_trained = target_next_trained;
    end else begin
      next_trained = base_next_trained;
    end
  end

  // F1 REGISTERS
  // A miss in F2 discards the fetch issued beside it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid     <= 1'b0;
      capture_ways <= '0;
      capture_btb  <= 1'b0;
    end else begin
      f1_valid     <= grant_redirect || (normal_go && pick_any && !f2_miss_event);
      capture_ways <= f0_ways;
      capture_btb  <= f0_btb_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_pc            <= '0;
      f1_ways          <= '0;
      f1_pointer_kind  <= POINTER_NONE;
      f1_pointer_index <= '0;
      f1_pointer_way   <= '0;
      f1_follows       <= 1'b0;
      f1_next_packet   <= '0;
      f1_next_trained  <= 1'b0;
    end else if (issue) begin
      f1_pc            <= f0_pc;
      f1_ways          <= f0_ways;
      f1_pointer_kind  <= f0_pointer_kind;
      f1_pointer_index <= f0_pointer_index;
      f1_pointer_way   <= f0_pointer_way;
      f1_follows       <= normal_go && (pick_sequential || (pick_held && held_follows));
      f1_next_packet   <= next_packet;
      f1_next_trained  <= next_trained;
    end
  end

  // F2 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid && !flush && !(f2_valid && (f2_stale || f2_taken || f2_miss));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_pc            <= '0;
      f2_next_packet   <= '0;
      f2_ways          <= '0;
      f2_pointer_kind  <= POINTER_NONE;
      f2_pointer_index <= '0;
      f2_pointer_way   <= '0;
    end else if (f1_valid) begin
      f2_pc            <= f1_pc;
      f2_next_packet   <= f1_next_packet;
      f2_ways          <= f1_ways;
      f2_pointer_kind  <= f1_pointer_kind;
      f2_pointer_index <= f1_pointer_index;
      f2_pointer_way   <= f1_pointer_way;
    end
  end

  // HELD NEXT ADDRESS
  // Keeps the selected candidate when F0 may not issue, so an F2 decision is never lost.
  // Nothing enters F1 while a candidate is held, so the F2 registers keep the fetch
  // that a held sequential candidate follows, with its sequential pointer.
  assign held_load = !normal_go && !redirect_pending && !flush && !f2_miss_event
                  && (pick_stale || pick_taken || pick_held || pick_sequential);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pc            <= '0;
      held_ways          <= '0;
      held_btb_read      <= 1'b0;
      held_follows       <= 1'b0;
      held_pointer_kind  <= POINTER_NONE;
      held_pointer_index <= '0;
      held_pointer_way   <= '0;
    end else if (held_load) begin
      held_pc            <= pick_pc;
      held_ways          <= pick_ways;
      held_btb_read      <= pick_btb_read;
      held_follows       <= pick_sequential || (pick_held && held_follows);
      held_pointer_kind  <= pick_pointer_kind;
      held_pointer_index <= pick_pointer_index;
      held_pointer_way   <= pick_pointer_way;
    end
  end

  // DATA MACROS
  // The line write owns its way's macro, and F0 issues no fetch in that cycle.
  // A redirect may come between the two halves of a line, because it never
  // reads the half that is still due and every other fetch waits for it.
  assign line_write_go         = line_write_request && !walk_active && !invalidate_request && !grant_redirect;
  assign line_write_way_select = line_write_go ? 4'(1 << line_write_way) : 4'b0000;
  assign data_write_data       = line_write_data;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      data_write[w]   = line_write_way_select[w];
      data_enable[w]  = f0_ways[w] | line_write_way_select[w];
      data_address[w] = line_write_way_select[w] ? {line_write_set, line_write_packet} : f0_pc[11:3];
    end
  end

  // TAG MACROS
  // A pointer write takes any cycle in which its way is not read.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_line_write[w]      = line_write_way_select[w] & line_write_tag;
      tag_other[w]           = walk_active | tag_line_write[w];
      tag_pointer_written[w] = tag_pointer_pending[w] & !f0_ways[w] & !tag_other[w];
      tag_enable[w]          = f0_ways[w] | tag_other[w] | tag_pointer_pending[w];
      tag_write[w]           = tag_other[w] | tag_pointer_written[w];
      if (walk_active) begin
        tag_address[w]    = walk_index;
        tag_write_data[w] = '0;
        tag_write_mask[w] = '1;
      end else if (tag_line_write[w]) begin
        tag_address[w]    = line_write_set;
        tag_write_data[w] = {11'b0, line_write_tag_value, 1'b1};
        tag_write_mask[w] = '1;
      end else begin
        tag_address[w]    = f0_ways[w] ? f0_pc[11:4] : tag_pointer_set[w];
        tag_write_data[w] = {8'b0, tag_pointer_way[w], 1'b1, 21'b0};
        tag_write_mask[w] = TAG_POINTER_MASK;
      end
    end
  end

  // BTB MACRO
  // The write queue drains in any cycle in which F0 does not read the BTB.
  assign btb_queue_written = btb_queue_valid && !f0_btb_read && !walk_active;
  assign btb_enable        = f0_btb_read || walk_active || btb_queue_valid;
  assign btb_write         = walk_active || btb_queue_written;

  always_comb begin
    if (walk_active) begin
      btb_address    = walk_index;
      btb_write_data = '0;
      btb_write_mask = '1;
    end else begin
      btb_address    = f0_btb_read ? f0_pc[10:3] : btb_queue_index;
      btb_write_data = btb_queue_data;
      btb_write_mask = btb_queue_mask;
    end
  end

  // EVENTS
  assign fetch_issued   = issue;
  assign fetch_four_way = issue && (&f0_ways);
  assign fetch_btb      = f0_btb_read;
  assign fetch_btt      = issue && !f0_btb_read;

endmodule
