// BTB capture register, write forwarding and the two-entry BTB write queue.
module ifu_btb (
  input  logic        clk_fetch,
  input  logic        clk_predict,
  input  logic        rst_n,
  input  logic        clear,                // invalidate walk starting or running

  // CAPTURE
  input  logic        capture,              // the F1 fetch read the BTB
  input  logic [47:0] read_data,
  output logic [47:0] f2_entry,

  // FORWARDING
  input  logic        f1_valid,
  input  logic [10:3] f1_index,
  output logic        f2_btb_source,        // F2 entry comes from the BTB or a queued write

  // EXECUTE WRITE
  input  logic        update_write,
  input  logic [19:3] update_pc,
  input  logic [1:0]  update_slot,
  input  logic [1:0]  update_type,
  input  logic        update_clear,
  input  logic [31:1] update_target,

  // POINTER WRITE
  input  logic        pointer_write,
  input  logic [7:0]  pointer_index,
  input  logic [1:0]  pointer_way,

  // MACRO PORT
  input  logic        fetch_issued,
  input  logic        written,
  output logic        queue_valid,
  output logic [7:0]  queue_index,
  output logic [47:0] queue_data,
  output logic [47:0] queue_mask,
  output logic        queue_full,
  output logic        queue_overflow,       // an execute write arrives with two queued and no drain yet
  output logic        queue_aged
);

  // Entry bits: 0 valid, 9:1 partial tag, 11:10 slot, 13:12 type, 44:14 target,
  // 45 pointer valid, 47:46 pointer way.
  localparam logic [47:0] POINTER_MASK = {3'b111, 45'b0};

  logic [1:0]       slot_valid;
  logic [1:0]       slot_pointer;         // pointer-only write
  logic [1:0][7:0]  slot_index;
  logic [1:0][47:0] slot_data;
  logic [1:0][3:0]  slot_age;
  logic [7:0]       update_index;
  logic [47:0]      update_data;
  logic [47:0]      pointer_data;
  logic             drain_second;
  logic [1:0]       drained;
  logic [1:0]       after_drain;
  logic [1:0]       update_match;
  logic [1:0]       update_place;
  logic [1:0]       after_update;
  logic [1:0]       pointer_match;
  logic [1:0]       pointer_place;
  logic             pointer_drop;
  logic [47:0]      captured_entry;
  logic [1:0]       forward_slot;
  logic             forward_hit;
  logic [44:0]      forward_data;
  logic             f2_forward;
  logic [44:0]      f2_forward_entry;

  // CAPTURE
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      captured_entry <= '0;
    end else if (capture) begin
      captured_entry <= read_data;
    end
  end

  // WRITE DATA
  assign update_index = update_pc[10:3];
  assign update_data  = update_clear ? '0 : {3'b000, update_target, update_type, update_slot, update_pc[19:11], 1'b1};
  assign pointer_data = {pointer_way, 1'b1, 45'b0};

  // DRAIN
  // The older entry drains first, so the age rule always frees the entry that forced it.
  assign drain_second = slot_valid[1] && (!slot_valid[0] || slot_age[1] > slot_age[0]);
  assign queue_valid  = |slot_valid;
  assign queue_index  = drain_second ? slot_index[1] : slot_index[0];
  assign queue_data   = drain_second ? slot_data[1] : slot_data[0];
  assign queue_mask   = (drain_second ? slot_pointer[1] : slot_pointer[0]) ? POINTER_MASK : '1;
  assign queue_full   = &slot_valid;
  assign queue_aged   = (slot_valid[0] && slot_age[0] == 4'd15) || (slot_valid[1] && slot_age[1] == 4'd15);

  // Execute writes come with redirects, which read the BTB. A redirect that meets
  // two queued execute writes and brings a third waits for a drain, and a queued
  // pointer write gives up its place to an execute write.
  assign queue_overflow = update_write && (&slot_valid) && !(|slot_pointer);

  assign drained     = written ? (drain_second ? 2'b10 : 2'b01) : 2'b00;
  assign after_drain = slot_valid & ~drained;

  // PLACEMENT
  // An index is queued once. A later execute write replaces it, and a pointer
  // write never replaces an execute write.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      update_match[s]  = after_drain[s] && slot_index[s] == update_index;
    end
    if (!update_write) begin
      update_place = 2'b00;
    end else if (|update_match) begin
      update_place = update_match;
    end else if (!after_drain[0]) begin
      update_place = 2'b01;
    end else if (!after_drain[1] || !slot_pointer[0]) begin
      update_place = 2'b10;
    end else begin
      update_place = 2'b01;
    end
    after_update = after_drain | update_place;

    for (int s = 0; s < 2; s++) begin
      pointer_match[s] = after_update[s] && slot_index[s] == pointer_index && !update_place[s];
    end
    pointer_drop = (update_write && update_index == pointer_index)
                || (|(pointer_match & ~slot_pointer));
    if (!pointer_write || pointer_drop) begin
      pointer_place = 2'b00;
    end else if (|pointer_match) begin
      pointer_place = pointer_match;
    end else if (!after_update[0]) begin
      pointer_place = 2'b01;
    end else if (!after_update[1]) begin
      pointer_place = 2'b10;
    end else begin
      pointer_place = 2'b00;
    end
  end

  always_ff @(posedge clk_predict or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_pointer <= '0;
      slot_index   <= '0;
      slot_data    <= '0;
      slot_age     <= '0;
    end else if (clear) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (update_place[s]) begin
          slot_valid[s]   <= 1'b1;
          slot_pointer[s] <= 1'b0;
          slot_index[s]   <= update_index;
          slot_data[s]    <= update_data;
          if (!update_match[s]) begin
            slot_age[s] <= '0;
          end
        end else if (pointer_place[s]) begin
          slot_valid[s]   <= 1'b1;
          slot_pointer[s] <= 1'b1;
          slot_index[s]   <= pointer_index;
          slot_data[s]    <= pointer_data;
          if (!pointer_match[s]) begin
            slot_age[s] <= '0;
          end
        end else begin
          slot_valid[s] <= after_drain[s];
          if (after_drain[s] && fetch_issued && slot_age[s] != 4'd15) begin
            slot_age[s] <= slot_age[s] + 4'd1;
          end
        end
      end
    end
  end

  // FORWARDING
  // The F1 index is compared with the queue and with the write entering it, so F2
  // keeps a single mux ahead of its compare. The entering write is the youngest,
  // and the queue holds at most one execute write for an index. Execute writes
  // carry no pointer, so bits 47:45 are not kept.
  for (genvar s = 0; s < 2; s++) begin : g_forward
    assign forward_slot[s] = slot_valid[s] && !slot_pointer[s] && slot_index[s] == f1_index;
  end

  always_comb begin
    if (update_write && update_index == f1_index) begin
      forward_hit  = 1'b1;
      forward_data = update_data[44:0];
    end else if (forward_slot[0]) begin
      forward_hit  = 1'b1;
      forward_data = slot_data[0][44:0];
    end else begin
      forward_hit  = forward_slot[1];
      forward_data = slot_data[1][44:0];
    end
  end

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      f2_forward    <= 1'b0;
      f2_btb_source <= 1'b0;
    end else if (f1_valid) begin
      f2_forward    <= forward_hit;
      f2_btb_source <= capture || forward_hit;
    end
  end

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      f2_forward_entry <= '0;
    end else if (f1_valid && forward_hit) begin
      f2_forward_entry <= forward_data;
    end
  end

  assign f2_entry = f2_forward ? {3'b000, f2_forward_entry} : captured_entry;

endmodule
