// Fetch pipeline, predictors, cache arrays and refill of the fetch unit.
module ifu_core #(
  parameter int BTT_DEPTH = 48
) (
  // CLOCKS AND RESET
  input  logic        clk,                    // free running: execute port registers, redirect hold
  input  logic        clk_fetch,              // fetch pipeline, packet queue and all nine macros
  input  logic        clk_predict,            // gshare, return stack, BTB write queue, loop filter
  input  logic        clk_refill,             // AXI master, line buffer, pseudo-LRU, invalidate walk
  input  logic        rst_n,                  // synchronized core reset

  // DECODE
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:1] dec_pc,
  output logic [63:0] dec_data,
  output logic        dec_fault,
  output logic        dec_pred_taken,
  output logic [1:0]  dec_pred_slot,
  output logic [31:1] dec_pred_target,
  output logic [8:0]  dec_pred_gshare_index,
  output logic [2:0]  dec_pred_ras_ptr,

  // EXECUTE
  input  logic        ex_redirect_valid,
  input  logic [31:1] ex_redirect_pc,
  input  logic        ex_update_valid,
  input  logic [31:3] ex_update_pc,
  input  logic [1:0]  ex_update_slot,
  input  logic [1:0]  ex_update_type,
  input  logic        ex_update_taken,
  input  logic        ex_update_clear,
  input  logic [31:1] ex_update_target,
  input  logic [8:0]  ex_update_gshare_index,
  input  logic [2:0]  ex_update_ras_ptr,
  input  logic        ex_invalidate,

  // AXI4 READ MASTER
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // CONFIGURATION, WFI AND EVENTS
  input  logic        cfg_predict_enable,     // BTB, gshare and return stack predictions
  input  logic        cfg_way_pointer_enable, // single-way access on a valid pointer
  input  logic        cfg_loop_filter_enable,
  input  logic        ring_invalidate,        // one-cycle request from the ring bridge
  input  logic        wfi_request,            // drain and stop fetching
  input  logic        clocks_running,         // the fetch, predict and refill gates pass the edge ending this cycle
  output logic        quiescent,              // no burst, walk, fetch or queued packet
  output logic        wake_request,           // invalidate pending or walk running
  output logic [7:0]  count_event             // one-cycle event pulses for the counters
);

  localparam logic [1:0] POINTER_TAG = 2'd1;
  localparam logic [1:0] POINTER_BTB = 2'd2;
  localparam logic [1:0] TYPE_CONDITIONAL = 2'd0;
  localparam logic [1:0] TYPE_CALL = 2'd2;
  localparam logic [1:0] TYPE_RETURN = 2'd3;

  // EXECUTE PORT
  logic        redirect_arrived;
  logic        redirect_pending;
  logic [31:1] redirect_pc;
  logic        redirect_taken;
  logic        update_valid;
  logic        update_redirect;
  logic [31:3] update_pc;
  logic [1:0]  update_slot;
  logic [1:0]  update_type;
  logic        update_taken;
  logic        update_clear;
  logic [31:1] update_target;
  logic [8:0]  update_gshare_index;
  logic [2:0]  update_ras_ptr;
  logic        invalidate_request;
  logic        invalidate_flush;

  // CONTROL
  logic        walk_start;
  logic        walk_active;
  logic [7:0]  walk_index;
  logic        flush;
  logic        block;
  logic        update_write;
  logic        restore_valid;
  logic [8:0]  restore_base;
  logic [8:0]  restore_history;
  logic [31:1] restore_pc;

  // FETCH PIPELINE
  logic        f1_valid;
  logic [31:3] f1_packet;
  logic [3:0]  capture_ways;
  logic        capture_btb;
  logic        f2_valid;
  logic [31:1] f2_pc;
  logic [3:0]  f2_ways;
  logic [1:0]  f2_pointer_kind;
  logic [7:0]  f2_pointer_index;
  logic [1:0]  f2_pointer_way;
  logic        held_valid;
  logic [31:3] base_packet;
  logic        base_next_trained;
  logic        f2_next_trained;
  logic        target_next_trained;
  logic [31:3] f2_next_packet;
  logic        fetch_issued;
  logic        fetch_four_way;
  logic        fetch_btb;
  logic        fetch_btt;
  logic        f2_commit;
  logic        f2_miss_event;
  logic        f2_stale_event;

  // TAG COMPARE
  logic        array_hit;
  logic [1:0]  hit_way;
  logic        buffer_hit;
  logic        f2_stale;
  logic        f2_miss;
  logic [63:0] packet_data;
  logic        packet_fault;
  logic        sequential_pointer_valid;
  logic [1:0]  sequential_pointer_way;

  // PREDICTION
  logic [47:0] btb_entry;
  logic        f2_btb_source;
  logic        btb_hit;
  logic [1:0]  btb_slot;
  logic [1:0]  btb_type;
  logic [31:1] btb_target;
  logic        btb_pointer_valid;
  logic [1:0]  btb_pointer_way;
  logic        btt_hit;
  logic [1:0]  btt_slot;
  logic [1:0]  btt_type;
  logic [31:1] btt_target;
  logic        btt_pointer_valid;
  logic [1:0]  btt_pointer_way;
  logic        btt_target_trained;
  logic        filter_active;
  logic [8:0]  gshare_index;
  logic        gshare_taken;
  logic [2:0]  ras_ptr;
  logic [31:1] return_pc;
  logic        return_way_valid;
  logic [1:0]  return_way;
  logic        return_source_valid;
  logic [7:0]  return_source_set;
  logic [1:0]  return_source_way;
  logic        predict_taken;
  logic        predict_conditional;
  logic        predict_call;
  logic        predict_return;
  logic [1:0]  predict_slot;
  logic [31:1] target_pc;
  logic [3:0]  target_ways;
  logic        target_btb_read;
  logic [1:0]  target_pointer_kind;
  logic [7:0]  target_pointer_index;
  logic [1:0]  target_pointer_way;
  logic [31:1] call_return_pc;
  logic        call_return_way_valid;
  logic [1:0]  call_return_way;
  logic        call_return_source;
  logic        pointer_resolved;

  // WRITE QUEUES
  logic        btb_pointer_write;
  logic        tag_pointer_write;
  logic [3:0]  tag_pointer_pending;
  logic [3:0][7:0] tag_pointer_set;
  logic [3:0][1:0] tag_pointer_way;
  logic [3:0]  tag_pointer_written;
  logic        tag_pointer_aged;
  logic        btb_queue_valid;
  logic [7:0]  btb_queue_index;
  logic [47:0] btb_queue_data;
  logic [47:0] btb_queue_mask;
  logic        btb_queue_written;
  logic        btb_queue_full;
  logic        btb_queue_overflow;
  logic        btb_queue_aged;

  // REFILL
  logic        replay_pending;
  logic [31:1] replay_pc;
  logic [1:0]  replay_pointer_kind;
  logic [7:0]  replay_pointer_index;
  logic [1:0]  replay_pointer_way;
  logic        replay_taken;
  logic [1:0]  victim_way;
  logic        line_write_request;
  logic        line_write_locked;
  logic        line_write_tag;
  logic [1:0]  line_write_way;
  logic [7:0]  line_write_set;
  logic        line_write_packet;
  logic [63:0] line_write_data;
  logic [19:0] line_write_tag_value;
  logic        line_write_go;
  logic        line_serving;
  logic [31:4] line_address;
  logic [1:0][63:0] line_data;
  logic [1:0]  line_error;
  logic        refill_busy;
  logic        burst_issued;

  // PACKET QUEUE
  logic [3:0]  queue_occupied;
  logic        queue_pop;
  logic        head_taken;

  // MACRO PORTS
  logic [3:0]       data_enable;
  logic [3:0]       data_write;
  logic [3:0][8:0]  data_address;
  logic [63:0]      data_write_data;
  logic [3:0][63:0] data_read_data;
  logic [3:0]       tag_enable;
  logic [3:0]       tag_write;
  logic [3:0][7:0]  tag_address;
  logic [3:0][31:0] tag_write_data;
  logic [3:0][31:0] tag_write_mask;
  logic [3:0][31:0] tag_read_data;
  logic [3:0][23:0] tag_read_entry;
  logic             btb_enable;
  logic             btb_write;
  logic [7:0]       btb_address;
  logic [47:0]      btb_write_data;
  logic [47:0]      btb_write_mask;
  logic [47:0]      btb_read_data;

  // EXECUTE PORT
  ifu_execute_port u_execute_port (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ex_redirect_valid      (ex_redirect_valid),
    .ex_redirect_pc         (ex_redirect_pc),
    .ex_update_valid        (ex_update_valid),
    .ex_update_pc           (ex_update_pc),
    .ex_update_slot         (ex_update_slot),
    .ex_update_type         (ex_update_type),
    .ex_update_taken        (ex_update_taken),
    .ex_update_clear        (ex_update_clear),
    .ex_update_target       (ex_update_target),
    .ex_update_gshare_index (ex_update_gshare_index),
    .ex_update_ras_ptr      (ex_update_ras_ptr),
    .ex_invalidate          (ex_invalidate),
    .ring_invalidate        (ring_invalidate),
    .clocks_running         (clocks_running),
    .redirect_arrived       (redirect_arrived),
    .redirect_pending       (redirect_pending),
    .redirect_pc            (redirect_pc),
    .redirect_taken         (redirect_taken),
    .update_valid           (update_valid),
    .update_redirect        (update_redirect),
    .update_pc              (update_pc),
    .update_slot            (update_slot),
    .update_type            (update_type),
    .update_taken           (update_taken),
    .update_clear           (update_clear),
    .update_target          (update_target),
    .update_gshare_index    (update_gshare_index),
    .update_ras_ptr         (update_ras_ptr),
    .invalidate_request     (invalidate_request),
    .invalidate_flush       (invalidate_flush),
    .walk_start             (walk_start)
  );

  // FLUSH AND BLOCK
  // A registered redirect, an execute or reset invalidate or WFI discards the queue and
  // every fetch in flight. Nothing is handed from the free clock to the gated ones while
  // their gates are shut, because the gate enables follow the requests by a cycle.
  // A ring invalidate only blocks issue: the fetches in flight go on to the queue, the
  // refill replay or the held address, and its walk starts once F1 and F2 are empty,
  // so fetch goes on from there after the walk and decode keeps taking the queue.
  assign walk_start = invalidate_request && !walk_active && clocks_running
                   && (invalidate_flush || !(f1_valid || f2_valid));
  assign flush      = redirect_arrived || invalidate_flush || wfi_request;
  assign block      = walk_active || invalidate_request || wfi_request || !clocks_running;

  // UPDATE DECODE
  assign update_write    = update_valid && (update_clear || (update_taken && update_redirect));
  assign restore_valid   = update_valid && update_redirect;
  assign restore_base    = update_gshare_index ^ update_pc[11:3];
  assign restore_history = (!update_clear && update_type == TYPE_CONDITIONAL) ? {restore_base[7:0], update_taken} : restore_base;
  assign restore_pc      = {update_pc, update_slot} + 31'd1;

  // NEXT FETCH
  ifu_next_fetch u_next_fetch (
    .clk                         (clk_fetch),
    .rst_n                       (rst_n),
    .cfg_way_pointer_enable      (cfg_way_pointer_enable),
    .flush                       (flush),
    .block                       (block),
    .write_aged                  (btb_queue_aged || tag_pointer_aged),
    .btb_queue_full              (btb_queue_full),
    .btb_queue_overflow          (btb_queue_overflow),
    .invalidate_request          (invalidate_request),
    .filter_active               (filter_active),
    .queue_occupied              (queue_occupied[3:1]),
    .redirect_pending            (redirect_pending),
    .redirect_pc                 (redirect_pc),
    .redirect_taken              (redirect_taken),
    .replay_pending              (replay_pending),
    .replay_pc                   (replay_pc),
    .replay_pointer_kind         (replay_pointer_kind),
    .replay_pointer_index        (replay_pointer_index),
    .replay_pointer_way          (replay_pointer_way),
    .replay_taken                (replay_taken),
    .line_write_request          (line_write_request),
    .line_write_locked           (line_write_locked),
    .line_write_tag              (line_write_tag),
    .line_write_way              (line_write_way),
    .line_write_set              (line_write_set),
    .line_write_packet           (line_write_packet),
    .line_write_data             (line_write_data),
    .line_write_tag_value        (line_write_tag_value),
    .line_write_go               (line_write_go),
    .walk_active                 (walk_active),
    .walk_index                  (walk_index),
    .tag_pointer_pending         (tag_pointer_pending),
    .tag_pointer_set             (tag_pointer_set),
    .tag_pointer_way             (tag_pointer_way),
    .tag_pointer_written         (tag_pointer_written),
    .btb_queue_valid             (btb_queue_valid),
    .btb_queue_index             (btb_queue_index),
    .btb_queue_data              (btb_queue_data),
    .btb_queue_mask              (btb_queue_mask),
    .btb_queue_written           (btb_queue_written),
    .f2_stale                    (f2_stale),
    .f2_miss                     (f2_miss),
    .f2_hit_way                  (hit_way),
    .f2_sequential_pointer_valid (sequential_pointer_valid),
    .f2_sequential_pointer_way   (sequential_pointer_way),
    .f2_taken                    (predict_taken),
    .target_pc                   (target_pc),
    .target_ways                 (target_ways),
    .target_btb_read             (target_btb_read),
    .target_pointer_kind         (target_pointer_kind),
    .target_pointer_index        (target_pointer_index),
    .target_pointer_way          (target_pointer_way),
    .f2_btb_read                 (f2_btb_source),
    .base_packet                 (base_packet),
    .base_next_trained           (base_next_trained),
    .f2_next_trained             (f2_next_trained),
    .target_next_trained         (target_next_trained),
    .f1_valid                    (f1_valid),
    .f1_packet                   (f1_packet),
    .capture_ways                (capture_ways),
    .capture_btb                 (capture_btb),
    .f2_valid                    (f2_valid),
    .f2_pc                       (f2_pc),
    .f2_next_packet              (f2_next_packet),
    .f2_ways                     (f2_ways),
    .f2_pointer_kind             (f2_pointer_kind),
    .f2_pointer_index            (f2_pointer_index),
    .f2_pointer_way              (f2_pointer_way),
    .held_valid                  (held_valid),
    .data_enable                 (data_enable),
    .data_write                  (data_write),
    .data_address                (data_address),
    .data_write_data             (data_write_data),
    .tag_enable                  (tag_enable),
    .tag_write                   (tag_write),
    .tag_address                 (tag_address),
    .tag_write_data              (tag_write_data),
    .tag_write_mask              (tag_write_mask),
    .btb_enable                  (btb_enable),
    .btb_write                   (btb_write),
    .btb_address                 (btb_address),
    .btb_write_data              (btb_write_data),
    .btb_write_mask              (btb_write_mask),
    .fetch_issued                (fetch_issued),
    .fetch_four_way              (fetch_four_way),
    .fetch_btb                   (fetch_btb),
    .fetch_btt                   (fetch_btt)
  );

  // CACHE ARRAYS
  for (genvar w = 0; w < 4; w++) begin : g_way
    ifu_data_ram u_data (
      .clk        (clk_fetch),
      .enable     (data_enable[w]),
      .write      (data_write[w]),
      .address    (data_address[w]),
      .write_data (data_write_data),
      .write_mask ({64{1'b1}}),
      .read_data  (data_read_data[w])
    );

    ifu_tag_ram u_tag (
      .clk        (clk_fetch),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (tag_address[w]),
      .write_data (tag_write_data[w]),
      .write_mask (tag_write_mask[w]),
      .read_data  (tag_read_data[w])
    );

    // Bits 31:24 of a tag word are written as zero and never read.
    assign tag_read_entry[w] = tag_read_data[w][23:0];
  end

  ifu_btb_ram u_btb_ram (
    .clk        (clk_fetch),
    .enable     (btb_enable),
    .write      (btb_write),
    .address    (btb_address),
    .write_data (btb_write_data),
    .write_mask (btb_write_mask),
    .read_data  (btb_read_data)
  );

  // TAG COMPARE
  ifu_tag_compare u_tag_compare (
    .clk                      (clk_fetch),
    .rst_n                    (rst_n),
    .capture_ways             (capture_ways),
    .tag_read_data            (tag_read_entry),
    .data_read_data           (data_read_data),
    .f1_valid                 (f1_valid),
    .f1_line                  (f1_packet[31:4]),
    .line_serving             (line_serving),
    .line_address             (line_address),
    .line_data                (line_data),
    .line_error               (line_error),
    .f2_tag                   (f2_pc[31:12]),
    .f2_second                (f2_pc[3]),
    .f2_ways                  (f2_ways),
    .array_hit                (array_hit),
    .hit_way                  (hit_way),
    .buffer_hit               (buffer_hit),
    .stale                    (f2_stale),
    .miss                     (f2_miss),
    .packet_data              (packet_data),
    .packet_fault             (packet_fault),
    .sequential_pointer_valid (sequential_pointer_valid),
    .sequential_pointer_way   (sequential_pointer_way)
  );

  // F2 EVENTS
  assign f2_commit      = f2_valid && (array_hit || buffer_hit) && !flush;
  assign f2_miss_event  = f2_valid && f2_miss && !flush;
  assign f2_stale_event = f2_valid && f2_stale && !flush;

  // BTB
  ifu_btb u_btb (
    .clk_fetch      (clk_fetch),
    .clk_predict    (clk_predict),
    .rst_n          (rst_n),
    .clear          (walk_start || walk_active),
    .capture        (capture_btb),
    .read_data      (btb_read_data),
    .f2_entry       (btb_entry),
    .f1_valid       (f1_valid),
    .f1_index       (f1_packet[10:3]),
    .f2_btb_source  (f2_btb_source),
    .update_write   (update_write),
    .update_pc      (update_pc[19:3]),
    .update_slot    (update_slot),
    .update_type    (update_type),
    .update_clear   (update_clear),
    .update_target  (update_target),
    .pointer_write  (btb_pointer_write),
    .pointer_index  (f2_pointer_index),
    .pointer_way    (hit_way),
    .fetch_issued   (fetch_issued),
    .written        (btb_queue_written),
    .queue_valid    (btb_queue_valid),
    .queue_index    (btb_queue_index),
    .queue_data     (btb_queue_data),
    .queue_mask     (btb_queue_mask),
    .queue_full     (btb_queue_full),
    .queue_overflow (btb_queue_overflow),
    .queue_aged     (btb_queue_aged)
  );

  // BRANCH SELECT
  ifu_branch_select u_branch_select (
    .cfg_predict_enable     (cfg_predict_enable),
    .cfg_way_pointer_enable (cfg_way_pointer_enable),
    .filter_active          (filter_active),
    .f2_partial_tag         (f2_pc[19:11]),
    .f2_index               (f2_pc[10:3]),
    .f2_start               (f2_pc[2:1]),
    .f2_btb_read            (f2_btb_source),
    .btb_entry              (btb_entry),
    .btt_hit                (btt_hit),
    .btt_slot               (btt_slot),
    .btt_type               (btt_type),
    .btt_target             (btt_target),
    .btt_pointer_valid      (btt_pointer_valid),
    .btt_pointer_way        (btt_pointer_way),
    .btt_target_trained     (btt_target_trained),
    .gshare_taken           (gshare_taken),
    .return_pc              (return_pc),
    .return_way_valid       (return_way_valid),
    .return_way             (return_way),
    .return_source_valid    (return_source_valid),
    .return_source_set      (return_source_set),
    .return_source_way      (return_source_way),
    .btb_hit                (btb_hit),
    .btb_slot               (btb_slot),
    .btb_type               (btb_type),
    .btb_target             (btb_target),
    .btb_pointer_valid      (btb_pointer_valid),
    .btb_pointer_way        (btb_pointer_way),
    .taken                  (predict_taken),
    .conditional            (predict_conditional),
    .call                   (predict_call),
    .return_hit             (predict_return),
    .slot                   (predict_slot),
    .target_pc              (target_pc),
    .target_ways            (target_ways),
    .target_btb_read        (target_btb_read),
    .target_pointer_kind    (target_pointer_kind),
    .target_pointer_index   (target_pointer_index),
    .target_pointer_way     (target_pointer_way)
  );

  // GSHARE
  ifu_gshare u_gshare (
    .clk             (clk_predict),
    .rst_n           (rst_n),
    .fetch_valid     (f1_valid),
    .fetch_pc        (f1_packet[11:3]),
    .f2_index        (gshare_index),
    .f2_taken        (gshare_taken),
    .shift_valid     (f2_commit && predict_conditional),
    .shift_taken     (gshare_taken),
    .restore_valid   (restore_valid),
    .restore_history (restore_history),
    .train_valid     (update_valid && !update_clear && update_type == TYPE_CONDITIONAL),
    .train_index     (update_gshare_index),
    .train_taken     (update_taken)
  );

  // RETURN STACK
  // A call pushes the halfword after its slot with that line's way. When the
  // return address opens the next line, the way is that line's sequential pointer,
  // and the call line's way goes along so that the return can write that pointer.
  // The packet after F2 comes registered, so the return address needs no adder.
  assign call_return_pc     = predict_slot == 2'd3 ? {f2_next_packet, 2'b00} : {f2_pc[31:3], predict_slot + 2'd1};
  assign call_return_source = !buffer_hit && predict_slot == 2'd3 && f2_pc[3];

  always_comb begin
    if (buffer_hit) begin
      call_return_way_valid = 1'b0;
      call_return_way       = '0;
    end else if (call_return_source) begin
      call_return_way_valid = sequential_pointer_valid;
      call_return_way       = sequential_pointer_way;
    end else begin
      call_return_way_valid = 1'b1;
      call_return_way       = hit_way;
    end
  end

  ifu_return_stack u_return_stack (
    .clk               (clk_predict),
    .rst_n             (rst_n),
    .push_valid        (f2_commit && predict_taken && predict_call),
    .push_pc           (call_return_pc),
    .push_way_valid    (call_return_way_valid),
    .push_way          (call_return_way),
    .push_source_valid (call_return_source),
    .push_source_way   (hit_way),
    .pop_valid         (f2_commit && predict_taken && predict_return),
    .restore_valid     (restore_valid),
    .restore_ptr       (update_ras_ptr),
    .restore_call      (!update_clear && update_type == TYPE_CALL),
    .restore_return    (!update_clear && update_type == TYPE_RETURN),
    .restore_pc        (restore_pc),
    .ptr               (ras_ptr),
    .top_pc            (return_pc),
    .top_way_valid     (return_way_valid),
    .top_way           (return_way),
    .top_source_valid  (return_source_valid),
    .top_source_set    (return_source_set),
    .top_source_way    (return_source_way)
  );

  // LOOP FILTER
  ifu_loop_filter #(
    .BTT_DEPTH (BTT_DEPTH)
  ) u_loop_filter (
    .clk                    (clk_predict),
    .rst_n                  (rst_n),
    .cfg_loop_filter_enable (cfg_loop_filter_enable),
    .flush                  (flush || walk_start),   // a walk clears the BTB that the BTT stands for
    .base_packet            (base_packet),
    .base_next_trained      (base_next_trained),
    .f2_next_trained        (f2_next_trained),
    .target_next_trained    (target_next_trained),
    .f1_valid               (f1_valid),
    .f1_packet              (f1_packet),
    .f2_btt_hit             (btt_hit),
    .f2_btt_slot            (btt_slot),
    .f2_btt_type            (btt_type),
    .f2_btt_target          (btt_target),
    .f2_btt_pointer_valid   (btt_pointer_valid),
    .f2_btt_pointer_way     (btt_pointer_way),
    .f2_btt_target_trained  (btt_target_trained),
    .f2_commit              (f2_commit),
    .f2_packet              (f2_pc[31:3]),
    .f2_btb_read            (f2_btb_source),
    .btb_hit                (btb_hit),
    .btb_slot               (btb_slot),
    .btb_type               (btb_type),
    .btb_target             (btb_target),
    .btb_pointer_valid      (btb_pointer_valid),
    .btb_pointer_way        (btb_pointer_way),
    .f2_taken               (predict_taken),
    .f2_loop_type           (!predict_call && !predict_return),
    .f2_target              (target_pc[31:3]),
    .update_write           (update_write),
    .update_index           (update_pc[10:3]),
    .pointer_write          (btb_pointer_write),
    .pointer_index          (f2_pointer_index),
    .filter_active          (filter_active)
  );

  // POINTER WRITE-BACK
  // A four-way fetch that was meant to follow a pointer writes the way it found.
  assign pointer_resolved  = f2_commit && array_hit && (&f2_ways) && cfg_way_pointer_enable;
  assign tag_pointer_write = pointer_resolved && f2_pointer_kind == POINTER_TAG;
  assign btb_pointer_write = pointer_resolved && f2_pointer_kind == POINTER_BTB && !walk_active;

  ifu_tag_pointer u_tag_pointer (
    .clk                 (clk_fetch),
    .rst_n               (rst_n),
    .clear               (walk_start || walk_active),
    .write_valid         (tag_pointer_write),
    .write_way           (f2_pointer_way),
    .write_set           (f2_pointer_index),
    .write_pointer_way   (hit_way),
    .fill_valid          (line_write_go && line_write_tag),
    .fill_way            (line_write_way),
    .fill_set            (line_write_set),
    .fetch_issued        (fetch_issued),
    .written             (tag_pointer_written),
    .pending             (tag_pointer_pending),
    .pending_set         (tag_pointer_set),
    .pending_pointer_way (tag_pointer_way),
    .aged                (tag_pointer_aged)
  );

  // REFILL
  ifu_refill u_refill (
    .clk                  (clk_refill),
    .rst_n                (rst_n),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .miss_valid           (f2_miss_event),
    .miss_pc              (f2_pc),
    .miss_pointer_kind    (f2_pointer_kind),
    .miss_pointer_index   (f2_pointer_index),
    .miss_pointer_way     (f2_pointer_way),
    .flush                (flush),
    .redirect_arrived     (redirect_arrived),
    .redirect_taken       (redirect_taken),
    .walk_start           (walk_start),
    .replay_pending       (replay_pending),
    .replay_pc            (replay_pc),
    .replay_pointer_kind  (replay_pointer_kind),
    .replay_pointer_index (replay_pointer_index),
    .replay_pointer_way   (replay_pointer_way),
    .replay_taken         (replay_taken),
    .victim_way           (victim_way),
    .write_request        (line_write_request),
    .write_locked         (line_write_locked),
    .write_tag            (line_write_tag),
    .write_way            (line_write_way),
    .write_set            (line_write_set),
    .write_packet         (line_write_packet),
    .write_data           (line_write_data),
    .write_tag_value      (line_write_tag_value),
    .write_go             (line_write_go),
    .line_serving         (line_serving),
    .line_address         (line_address),
    .line_data            (line_data),
    .line_error           (line_error),
    .busy                 (refill_busy),
    .burst_issued         (burst_issued)
  );

  ifu_plru u_plru (
    .clk        (clk_refill),
    .rst_n      (rst_n),
    .hit_valid  (f2_commit && array_hit && !buffer_hit),
    .hit_set    (f2_pc[11:4]),
    .hit_way    (hit_way),
    .fill_valid (line_write_go && line_write_tag),
    .fill_set   (line_write_set),
    .fill_way   (line_write_way),
    .victim_set (line_write_set),
    .victim_way (victim_way)
  );

  ifu_invalidate_walk u_invalidate_walk (
    .clk    (clk_refill),
    .rst_n  (rst_n),
    .start  (walk_start),
    .active (walk_active),
    .index  (walk_index)
  );

  // PACKET QUEUE
  // A registered redirect, an invalidate or WFI withdraws the head at once.
  assign dec_valid = queue_occupied[0] && !flush;
  assign queue_pop = dec_valid && dec_ready;

  ifu_packet_queue u_packet_queue (
    .clk               (clk_fetch),
    .rst_n             (rst_n),
    .flush             (flush),
    .push_valid        (f2_commit),
    .push_pc           (f2_pc),
    .push_data         (packet_data),
    .push_fault        (packet_fault),
    .push_taken        (predict_taken),
    .push_slot         (predict_taken ? predict_slot : 2'b00),
    .push_target       (predict_taken ? target_pc : 31'd0),
    .push_gshare_index (gshare_index),
    .push_ras_ptr      (ras_ptr),
    .pop               (queue_pop),
    .occupied          (queue_occupied),
    .head_pc           (dec_pc),
    .head_data         (dec_data),
    .head_fault        (dec_fault),
    .head_taken        (head_taken),
    .head_slot         (dec_pred_slot),
    .head_target       (dec_pred_target),
    .head_gshare_index (dec_pred_gshare_index),
    .head_ras_ptr      (dec_pred_ras_ptr)
  );

  assign dec_pred_taken = head_taken;

  // STATUS AND EVENTS
  assign quiescent    = !refill_busy && !walk_active && !invalidate_request && !f1_valid && !f2_valid
                     && !queue_occupied[0] && !held_valid && !replay_pending;
  assign wake_request = invalidate_request || walk_active;

  assign count_event[0] = queue_pop;
  assign count_event[1] = redirect_taken;
  assign count_event[2] = burst_issued;
  assign count_event[3] = f2_stale_event;
  assign count_event[4] = fetch_four_way;
  assign count_event[5] = fetch_btb;
  assign count_event[6] = fetch_btt;
  assign count_event[7] = queue_pop && head_taken;

endmodule
