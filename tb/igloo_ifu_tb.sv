`timescale 1ns / 1ps
module igloo_ifu_tb;

  localparam int TRACE_MAX = 16384;
  localparam int RECORD_MAX = 8192;
  localparam logic [3:0] NODE = 4'h5;

  // ring commands and status bits
  localparam logic [3:0] WRITE_CONFIG = 4'd1;
  localparam logic [3:0] READ_CONFIG = 4'd2;
  localparam logic [3:0] RING_INVALIDATE = 4'd3;
  localparam logic [3:0] COUNTER_CLEAR = 4'd4;
  localparam logic [3:0] SNAPSHOT = 4'd5;
  localparam logic [3:0] READ_SNAPSHOT = 4'd6;
  localparam logic [7:0] DONE = 8'h01;

  // special instructions
  localparam logic [31:0] WFI = 32'h1050_0073;
  localparam logic [31:0] FENCE_I = 32'h0000_100f;

  // CLOCKS AND RESETS
  real  period_ns = 8.333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A run can stretch one low phase of ring_clk to move its edges against
  // clk. The stretch is kept in ps, because the activity dumps of the bench
  // must hold no real value that changes.
  int   ring_stretch_ps = 0;

  initial begin
    #3.1;
    forever begin
      #25.0 ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ps > 0) begin
        #(ring_stretch_ps / 1000.0);
        ring_stretch_ps = 0;
      end
    end
  end

  // PORTS
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [31:1] dec_pc;
  logic [63:0] dec_data;
  logic        dec_fault;
  logic        dec_pred_taken;
  logic [1:0]  dec_pred_slot;
  logic [31:1] dec_pred_target;
  logic [8:0]  dec_pred_gshare_index;
  logic [2:0]  dec_pred_ras_ptr;
  logic        ex_redirect_valid = 1'b0;
  logic [31:1] ex_redirect_pc = '0;
  logic        ex_update_valid = 1'b0;
  logic [31:3] ex_update_pc = '0;
  logic [1:0]  ex_update_slot = '0;
  logic [1:0]  ex_update_type = '0;
  logic        ex_update_taken = 1'b0;
  logic        ex_update_clear = 1'b0;
  logic [31:1] ex_update_target = '0;
  logic [8:0]  ex_update_gshare_index = '0;
  logic [2:0]  ex_update_ras_ptr = '0;
  logic        ex_invalidate = 1'b0;
  logic        ex_wfi = 1'b0;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  igloo_ifu dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_pc                 (dec_pc),
    .dec_data               (dec_data),
    .dec_fault              (dec_fault),
    .dec_pred_taken         (dec_pred_taken),
    .dec_pred_slot          (dec_pred_slot),
    .dec_pred_target        (dec_pred_target),
    .dec_pred_gshare_index  (dec_pred_gshare_index),
    .dec_pred_ras_ptr       (dec_pred_ras_ptr),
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
    .ex_wfi                 (ex_wfi),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .ring_node_id           (NODE),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (8'h00),
    .scan_out               (scan_out)
  );

  ifu_tb_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  ifu_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (NODE)
  );

  // RUN STATE
  string       test_name = "workload";
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h2545_f491;
  bit          failed = 0;
  int          cycle = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
    failed = 1;
    $finish;
  endfunction

  // TRACE
  logic [31:0] trace_pc [TRACE_MAX];
  logic [31:0] trace_target [TRACE_MAX];
  int          trace_length [TRACE_MAX];
  int          trace_type [TRACE_MAX];
  bit          trace_taken [TRACE_MAX];
  int          trace_count = 0;
  logic [31:0] start_pc;
  logic [31:0] end_pc;

  task automatic load_program(string name);
    int file;
    string line;
    logic [31:0] pc;
    logic [31:0] target;
    int length;
    int kind;
    int taken;
    u_memory.clear_image();
    $readmemh({"tests/cases/", name, ".mem"}, u_memory.memory);
    file = $fopen({"tests/cases/", name, ".trace"}, "r");
    if (file == 0)
      fail({"cannot open the trace of ", name});
    trace_count = 0;
    end_pc = '1;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 4) == "start") begin
        if ($sscanf(line, "start %h", start_pc) != 1)
          fail({"unreadable trace line: ", line});
      end else if (line.substr(0, 2) == "end") begin
        if ($sscanf(line, "end %h", end_pc) != 1)
          fail({"unreadable trace line: ", line});
      end else if ($sscanf(line, "%h %d %d %d %h", pc, length, kind, taken, target) == 5) begin
        if (trace_count == TRACE_MAX)
          fail("trace too long");
        trace_pc[trace_count] = pc;
        trace_length[trace_count] = length;
        trace_type[trace_count] = kind;
        trace_taken[trace_count] = taken != 0;
        trace_target[trace_count] = target;
        trace_count++;
      end else if (line.len() > 1) begin
        fail({"unreadable trace line: ", line});
      end
    end
    $fclose(file);
    if (end_pc == '1)
      fail("trace has no end line");
  endtask

  function automatic logic [15:0] halfword_at(logic [31:0] address);
    logic [63:0] word;
    word = u_memory.memory[ifu_tb_memory_map::word_index(address)];
    return word[16 * address[2:1] +: 16];
  endfunction

  // EXECUTE MODEL
  typedef struct packed {
    logic [31:0] address;
    logic [63:0] data;
    logic        fault;
    logic        taken;
    logic [1:0]  slot;
    logic [31:0] target;
    logic [8:0]  gshare_index;
    logic [2:0]  ras_ptr;
    logic [31:0] due;           // cycle from which execute may take it
    logic [2:0]  cursor;        // next halfword to consume
  } packet_t;

  localparam int QUEUE_MAX = 64;
  packet_t     execute_queue [QUEUE_MAX];    // circular, packets taken from decode
  int          queue_head = 0;
  int          queue_count = 0;
  packet_t     packet;                       // the packet that execute works on
  bit          update_used;                  // the update port is taken in this cycle
  logic [31:0] true_pc;                      // next halfword on the true path
  logic [31:0] instruction_start;
  int          instruction_left = 0;         // halfwords still to come of the current instruction
  int          trace_index = 0;
  bit          program_done = 0;
  bit          drop_packets = 0;             // an executed WFI or fence drops younger packets
  bit          wfi_pending = 0;
  int          executed_halfwords = 0;
  int          stall_cycles = 0;

  // settings of the run
  int unsigned ready_stall_percent = 0;
  int unsigned ready_stall_max = 4;
  int unsigned execute_lag_max = 0;
  int unsigned execute_lag_min = 0;
  int          fence_mode [$];             // per fence: 0 redirect together, else cycles until the redirect
  int          fence_count = 0;
  bit          pause = 0;                  // dec_ready held low
  logic [31:0] ready_region_low = '1;      // dec_ready high while fetching here
  logic [31:0] ready_region_high = '0;
  logic [31:0] probe_low = '1;             // redirect probes while executing here
  logic [31:0] probe_high = '0;
  logic [31:0] probe_far_low = '1;         // and here
  logic [31:0] probe_far_high = '0;
  int          probe_interval = 40;
  int          probe_next = 0;
  bit          no_prediction = 0;          // predict enable is off

  // requests from the run tasks, raised between clock edges
  bit          request_resync = 0;
  bit          request_resync_invalidate = 0;
  bit          request_invalidate = 0;
  bit          request_decoy = 0;
  logic [31:0] decoy_pc;
  bit          request_release = 0;
  bit          request_release_resync = 0;
  int          resync_due = -1;

  // drive values for the next cycle, applied at the falling edge
  bit          drive_redirect = 0;
  logic [31:0] drive_redirect_pc = '0;
  bit          drive_update = 0;
  logic [31:3] drive_update_pc = '0;
  logic [1:0]  drive_update_slot = '0;
  logic [1:0]  drive_update_type = '0;
  bit          drive_update_taken = 0;
  bit          drive_update_clear = 0;
  logic [31:0] drive_update_target = '0;
  logic [8:0]  drive_update_gshare_index = '0;
  logic [2:0]  drive_update_ras_ptr = '0;
  bit          drive_invalidate = 0;
  bit          drive_release = 0;
  bit          drive_ready = 0;
  int          ready_stall_left = 0;

  // DECODE CHECK STATE
  bit          in_reset = 1;
  bit          blocked = 1;                // no packet may be offered
  int          blocked_from = 0;
  bit          awaiting = 0;               // the next packet must be the redirect's
  int          awaiting_since = 0;
  logic [31:0] expect_pc;
  bit          stream_valid = 0;
  logic [31:0] stream_pc;
  bit          held_offer = 0;
  bit          withdraw_allowed = 0;
  logic [31:0] held_pc;
  logic [63:0] held_data;
  logic [45:0] held_prediction;
  bit          held_fault;
  int          wfi_high_cycles = 0;
  bit          ring_withdraw_window = 0;

  // cache contents: a line can only be delivered after a burst of the current generation
  int          generation = 1;
  int          line_generation [ifu_tb_memory_map::LINES];
  int          line_bursts [ifu_tb_memory_map::LINES];
  bit          error_line_open = 0;
  logic [31:0] error_line;
  bit          burst_error = 0;              // a beat of the open burst was an error
  int          line_error_end [ifu_tb_memory_map::LINES];  // last beat of the line's latest error burst
  int          last_redirect_cycle = -1;     // latest redirect presented before this cycle

  // a ring-started walk: packets fetched before it may still reach decode,
  // at most a queue's worth, and fetch goes on after it without a redirect
  int          old_generation_allowance = 0;
  bit          ring_walk_watch = 0;
  int          ring_walk_first_cycle = 0;
  int          ring_walk_first_redirects = 0;

  // EVENT COUNTS
  int          transfers = 0;
  int          redirects_presented = 0;
  int          updates_sent = 0;
  int          clears_sent = 0;
  int          bursts_seen = 0;
  int          fault_packets = 0;
  int          fault_retries = 0;
  int          predicted_taken_seen = 0;
  int          invalidates_presented = 0;
  int          walk_until = 0;               // a walk may hold fetch until this cycle
  int          walk_started = 0;             // latest reset or invalidate walk
  int          btb_written [256];            // latest update that wrote each BTB index
  bit          request_walk_write = 0;       // a BTB write with the next redirect, during a walk
  bit          drive_dropped = 0;            // the update presented will be dropped by a walk
  int          return_misses = 0;

  // passes of four loops whose last line's sequential pointer went stale:
  // the gap at decode between that line's first packet and the packet before
  // it, counted once the branch watched at index 4 + loop has executed
  logic [31:0] short_line [4] = '{'1, '1, '1, '1};
  int          short_passes [4] = '{0, 0, 0, 0};
  int          short_slow_passes [4] = '{0, 0, 0, 0};
  logic [31:0] last_transfer_address = '1;
  int          last_transfer_cycle = 0;

  // FIGURES
  int          redirect_latency_max = -1;
  int          redirect_latency_samples = 0;
  int          slow_redirects = 0;
  bit          latency_open = 0;
  bit          latency_clean = 0;
  int          latency_from = 0;
  int          seq_first_cycle;
  int          seq_packets;
  bit          seq_open = 0;
  bit          seq_clean = 0;
  logic [31:0] seq_first = '1;
  logic [31:0] seq_last = '1;
  int          seq_rate = -1;
  real         seq_start_ns;
  real         seq_end_ns;
  real         seq_open_ns;
  bit          gap_open = 0;
  bit          gap_clean = 0;
  int          gap_from;
  logic [31:0] gap_target;
  logic [31:0] gap_source;
  bit          bubble_window = 0;
  int          bubble_max = -1;
  int          bubble_samples = 0;
  logic [31:0] probe_gap_pc = '1;
  int          probe_gaps [$];

  // END-OF-RUN COUNTERS
  // Runs whose stimulus the reference model follows present WFI in the cycle
  // after execute passes the end address, so that fetch stops where the
  // model stops, and then compare all eight counters with the model's.
  localparam int COUNTER_PASSES = 2;
  logic [31:0] expected_counters [8 * COUNTER_PASSES];
  bit          stop_at_end = 0;
  bit          drive_stop = 0;
  bit          stopped = 0;
  int          counter_pass = 0;

  // transfers logged around a ring reset, for the configuration window
  localparam int WINDOW_LOG_MAX = 1024;
  bit          window_logging = 0;
  int          window_log_count = 0;
  int          window_log_cycle [WINDOW_LOG_MAX];
  bit          window_log_taken [WINDOW_LOG_MAX];

  // branch counts by address, for run triggers
  logic [31:0] watch_pc [8];
  int          watch_count [8];

  // packet stream record, for runs that compare two passes
  bit          recording = 0;
  int          record_count = 0;
  logic [63:0] record [RECORD_MAX];

  // RESET OF THE MODEL
  function automatic void restart_point();
    if (instruction_left > 0) begin
      true_pc = instruction_start;
      instruction_left = 0;
    end
  endfunction

  function automatic void flush_execute();
    queue_count = 0;
  endfunction

  function automatic void restart_trace();
    true_pc = start_pc;
    instruction_left = 0;
    trace_index = 0;
    program_done = 0;
    stopped = 0;
    flush_execute();
  endfunction

  // REDIRECTS AND UPDATES
  function automatic void present_redirect(logic [31:0] pc);
    drive_redirect = 1;
    drive_redirect_pc = pc;
  endfunction

  function automatic void present_update(packet_t source, int slot, int kind, bit taken, bit clear,
                                         logic [31:0] target);
    drive_update = 1;
    drive_update_pc = source.address[31:3];
    drive_update_slot = 2'(slot);
    drive_update_type = 2'(kind);
    drive_update_taken = taken;
    drive_update_clear = clear;
    drive_update_target = target;
    drive_update_gshare_index = source.gshare_index;
    drive_update_ras_ptr = source.ras_ptr;
    updates_sent++;
    if (clear)
      clears_sent++;
  endfunction

  function automatic void resync();
    restart_point();
    flush_execute();
    drop_packets = 0;
    resync_due = -1;
    present_redirect(true_pc);
  endfunction

  function automatic void note_record(packet_t source);
    if (recording && record_count < RECORD_MAX) begin
      record[record_count] = {source.address, source.taken, source.slot, source.target[28:0]};
      record_count++;
    end
  endfunction

  // Consumes the halfwords of one packet along the true path. Returns 0 when
  // the packet is used up, 1 when it waits for the update port, 2 when it
  // ended in a redirect or a stop.
  function automatic int consume();
    int last;
    logic [31:0] base;
    logic [31:0] address;
    logic [15:0] halfword;
    logic [31:0] word;
    bit complete;
    bit branch;
    bit predicted_here;
    bit taken;
    logic [31:0] target;
    last = packet.taken ? int'(packet.slot) : 3;
    base = {packet.address[31:3], 3'b000};
    for (int slot = int'(packet.cursor); slot <= last; slot++) begin
      address = base + 32'(2 * slot);
      if (address != true_pc)
        fail($sformatf("packet %h holds halfword %h, the true path is at %h", packet.address, address, true_pc));

      // access fault: execute takes the trap and fetches the instruction again
      if (packet.fault) begin
        fault_retries++;
        resync();
        return 2;
      end

      if (instruction_left == 0) begin
        instruction_start = address;
        halfword = halfword_at(address);
        instruction_left = halfword[1:0] == 2'b11 ? 2 : 1;
      end
      complete = instruction_left == 1;
      branch = complete && trace_index < trace_count && instruction_start == trace_pc[trace_index];
      predicted_here = packet.taken && int'(packet.slot) == slot;
      if ((branch || predicted_here) && update_used) begin
        packet.cursor = 3'(slot);
        return 1;
      end

      instruction_left--;
      true_pc = address + 2;
      executed_halfwords++;
      stall_cycles = 0;

      if (branch) begin
        if (trace_length[trace_index] != int'(address + 2 - instruction_start))
          fail($sformatf("trace gives length %0d at %h", trace_length[trace_index], instruction_start));
        taken = trace_taken[trace_index];
        target = trace_target[trace_index];
        for (int i = 0; i < 8; i++)
          if (watch_pc[i] == instruction_start)
            watch_count[i]++;
        update_used = 1;
        if (taken && predicted_here && packet.target == target) begin
          present_update(packet, slot, trace_type[trace_index], 1, 0, target);
          true_pc = target;
        end else if (taken) begin
          present_update(packet, slot, trace_type[trace_index], 1, 0, target);
          present_redirect(target);
          true_pc = target;
          if (trace_type[trace_index] == 3)
            return_misses++;
        end else if (predicted_here) begin
          present_update(packet, slot, trace_type[trace_index], 0, 0, target);
          present_redirect(true_pc);
        end else begin
          present_update(packet, slot, trace_type[trace_index], 0, 0, target);
        end
        trace_index++;
      end else if (predicted_here) begin
        // the predicted slot ends no branch: remove the entry
        update_used = 1;
        present_update(packet, slot, 1, 0, 1, true_pc);
        present_redirect(true_pc);
      end

      if (trace_index == trace_count && true_pc == end_pc && instruction_left == 0) begin
        program_done = 1;
        return 2;
      end
      if (drive_redirect)
        return 2;

      // WFI and fence.i stop the younger instructions
      if (complete && address != instruction_start) begin
        word = {halfword_at(address), halfword_at(instruction_start)};
        if (word == WFI) begin
          drop_packets = 1;
          wfi_pending = 1;
          return 2;
        end
        if (word == FENCE_I) begin
          drop_packets = 1;
          drive_invalidate = 1;
          fence_count++;
          if (fence_mode.size() == 0 || fence_mode[(fence_count - 1) % fence_mode.size()] == 0)
            resync();
          else
            resync_due = cycle + fence_mode[(fence_count - 1) % fence_mode.size()];
          return 2;
        end
      end
    end
    return 0;
  endfunction

  function automatic void execute_step();
    int result;
    update_used = 0;
    while (queue_count > 0) begin
      packet = execute_queue[queue_head];
      if (int'(packet.due) > cycle)
        break;
      result = consume();
      if (result == 1) begin
        execute_queue[queue_head] = packet;
        break;
      end
      note_record(packet);
      queue_head = (queue_head + 1) % QUEUE_MAX;
      queue_count--;
      if (result == 2) begin
        flush_execute();
        break;
      end
    end
  endfunction

  // DECODE PORT CHECKS
  function automatic void check_packet();
    logic [31:0] address;
    logic [31:0] target;
    int line;
    int word;
    bit old_packet;
    address = {dec_pc, 1'b0};
    target = {dec_pred_target, 1'b0};
    word = ifu_tb_memory_map::word_index(address);
    line = ifu_tb_memory_map::line_index(address);

    if (stream_valid && address != stream_pc)
      fail($sformatf("packet at %h, the fetch stream continues at %h", address, stream_pc));
    if (dec_pred_taken && dec_pred_slot < dec_pc[2:1])
      fail($sformatf("predicted slot %0d below the start halfword of %h", dec_pred_slot, address));
    if (!dec_pred_taken && (dec_pred_slot != 0 || dec_pred_target != 0))
      fail($sformatf("prediction fields not zero in a not-taken packet at %h", address));
    if (dec_pred_taken && no_prediction)
      fail($sformatf("packet at %h predicted taken with predict enable off", address));
    // BTB writes queued when a walk starts, or presented during it, are dropped
    if (word < 0) begin
      fail($sformatf("packet outside the program memory at %h", address));
      return;
    end
    old_packet = line_generation[line] != generation && line_generation[line] == generation - 1
              && old_generation_allowance > 0;
    if (dec_pred_taken && !old_packet && btb_written[address[10:3]] < walk_started)
      fail($sformatf("packet at %h predicted taken from a BTB entry that a walk has cleared", address));
    if (old_packet) begin
      old_generation_allowance--;
    end else if (line_generation[line] != generation) begin
      fail($sformatf("packet at %h delivered without a burst since the last invalidate or reset", address));
    end else begin
      old_generation_allowance = 0;
      if (ring_walk_watch) begin
        ring_walk_watch = 0;
        ring_walk_first_cycle = cycle;
        ring_walk_first_redirects = redirects_presented;
      end
    end
    if (dec_fault) begin
      fault_packets++;
      if (!u_memory.last_error[word])
        fail($sformatf("dec_fault at %h, whose beat was answered OKAY", address));
      // the line buffer serves an errored line only until the next redirect
      if (line_error_end[line] <= last_redirect_cycle)
        fail($sformatf("dec_fault at %h from a burst that ended in cycle %0d, before the redirect of cycle %0d",
                       address, line_error_end[line], last_redirect_cycle));
    end else begin
      if (u_memory.last_error[word])
        fail($sformatf("packet at %h without dec_fault, whose beat was an error", address));
      if (dec_data !== u_memory.memory[word])
        fail($sformatf("data at %h is %h, memory holds %h", address, dec_data, u_memory.memory[word]));
    end

    stream_valid = 1;
    stream_pc = dec_pred_taken ? target : {address[31:3] + 29'd1, 3'b000};
    transfers++;
    if (dec_pred_taken)
      predicted_taken_seen++;
    if (window_logging) begin
      if (window_log_count == WINDOW_LOG_MAX)
        fail("transfer log of the configuration window is full");
      window_log_cycle[window_log_count] = cycle;
      window_log_taken[window_log_count] = dec_pred_taken;
      window_log_count++;
    end
  endfunction

  function automatic void measure_packet();
    logic [31:0] address;
    address = {dec_pc, 1'b0};

    // sequential window
    if (address == seq_first) begin
      seq_open = 1;
      seq_clean = 1;
      seq_first_cycle = cycle;
      seq_packets = 0;
      seq_open_ns = $realtime;
    end
    if (seq_open) begin
      seq_packets++;
      if (dec_pred_taken && address != seq_last)
        seq_clean = 0;
      if (address == seq_last) begin
        seq_open = 0;
        if (seq_clean) begin
          seq_rate = 1000 * seq_packets / (cycle - seq_first_cycle + 1);
          seq_start_ns = seq_open_ns;
          seq_end_ns = $realtime;
        end
      end
    end

    // bubbles after a predicted-taken packet
    if (dec_pred_taken) begin
      gap_open = 1;
      gap_clean = 1;
      gap_from = cycle;
      gap_target = {dec_pred_target, 1'b0};
      gap_source = address;
    end

    // a line whose first packet should follow the one before it at once
    for (int i = 0; i < 4; i++)
      if (watch_count[4 + i] > 0 && address == short_line[i] && last_transfer_address == short_line[i] - 32'd8) begin
        short_passes[i]++;
        if (cycle - last_transfer_cycle > 1)
          short_slow_passes[i]++;
      end
    last_transfer_address = address;
    last_transfer_cycle = cycle;
  endfunction

  function automatic void measure_gap();
    if (!gap_open || cycle == gap_from)
      return;
    if (!dec_ready || (axi_arvalid && axi_arready) || u_memory.burst_open || ex_redirect_valid)
      gap_clean = 0;
    if (dec_valid) begin
      gap_open = 0;
      if (gap_clean && {dec_pc, 1'b0} == gap_target) begin
        if (bubble_window) begin
          bubble_samples++;
          if (cycle - gap_from - 1 > bubble_max)
            bubble_max = cycle - gap_from - 1;
        end
        if (gap_source == probe_gap_pc)
          probe_gaps.push_back(cycle - gap_from - 1);
      end
    end
  endfunction

  function automatic void measure_latency();
    if (!latency_open)
      return;
    if ((axi_arvalid && axi_arready) || u_memory.burst_open || ex_wfi || cycle < walk_until)
      latency_clean = 0;
    if (dec_valid && cycle > latency_from) begin
      latency_open = 0;
      if (latency_clean) begin
        if (cycle - latency_from > 4) begin
          slow_redirects++;
          if (slow_redirects <= 3)
            $display("note: the redirect of cycle %0d to %h reached decode after %0d cycles on a hit",
                     latency_from, {dec_pc, 1'b0}, cycle - latency_from);
        end
        redirect_latency_samples++;
        if (cycle - latency_from > redirect_latency_max)
          redirect_latency_max = cycle - latency_from;
      end
    end
  endfunction

  // inputs presented in this cycle
  function automatic void observe_inputs();
    if (ex_invalidate) begin
      invalidates_presented++;
      blocked = 1;
      blocked_from = cycle + 1;
      awaiting = 0;
      error_line_open = 0;
      walk_until = cycle + 300;
      walk_started = cycle;
    end
    if (ex_redirect_valid) begin
      redirects_presented++;
      awaiting = 1;
      awaiting_since = cycle;
      expect_pc = {ex_redirect_pc, 1'b0};
      blocked = 0;
      error_line_open = 0;
      latency_open = 1;
      latency_clean = 1;
      latency_from = cycle;
      gap_open = 0;
    end
    if (ex_wfi) begin
      if (wfi_high_cycles == 0) begin
        blocked = 1;
        blocked_from = cycle + 2;
        awaiting = 0;
      end
      wfi_high_cycles++;
    end else begin
      if (wfi_high_cycles > 0 && !awaiting) begin
        blocked = 1;
        blocked_from = cycle;
      end
      wfi_high_cycles = 0;
    end
  endfunction

  function automatic void observe_axi();
    if (axi_arvalid && axi_arready) begin
      bursts_seen++;
      if (error_line_open && axi_araddr[31:4] == error_line[31:4])
        fail($sformatf("line %h fetched again before a redirect after an error", error_line));
      if (ifu_tb_memory_map::answers(axi_araddr)) begin
        line_generation[ifu_tb_memory_map::line_index(axi_araddr)] = generation;
        line_bursts[ifu_tb_memory_map::line_index(axi_araddr)]++;
      end
    end
    if (axi_rvalid && axi_rready && axi_rresp != 2'd0) begin
      error_line_open = 1;
      error_line = u_memory.burst_address;
      burst_error = 1;
    end
    if (axi_rvalid && axi_rready && axi_rlast) begin
      if (burst_error && ifu_tb_memory_map::answers(u_memory.burst_address))
        line_error_end[ifu_tb_memory_map::line_index(u_memory.burst_address)] = cycle;
      burst_error = 0;
    end
  endfunction

  function automatic void check_decode();
    packet_t arrival;
    bit take;

    // a held offer keeps its payload unless something withdrew it
    if (held_offer && !withdraw_allowed) begin
      if (!dec_valid)
        fail($sformatf("dec_valid fell without a transfer at %h", held_pc));
      if ({dec_pc, 1'b0} != held_pc || dec_data !== held_data || dec_fault != held_fault
          || {dec_pred_taken, dec_pred_slot, dec_pred_target, dec_pred_gshare_index, dec_pred_ras_ptr} != held_prediction)
        fail($sformatf("payload at %h changed while dec_ready was low", held_pc));
    end

    if (dec_valid) begin
      if (blocked && cycle >= blocked_from)
        fail($sformatf("packet at %h offered while fetch must be stopped", {dec_pc, 1'b0}));
      if (ex_wfi && wfi_high_cycles > 2)
        fail("dec_valid high during WFI");
      if (awaiting && cycle == awaiting_since + 1)
        fail("dec_valid high in the cycle after a redirect");
      if (awaiting && cycle > awaiting_since + 1) begin
        if ({dec_pc, 1'b0} != expect_pc)
          fail($sformatf("first packet after the redirect to %h is at %h", expect_pc, {dec_pc, 1'b0}));
        awaiting = 0;
      end
    end

    measure_latency();
    measure_gap();

    take = dec_valid && dec_ready;
    if (take) begin
      check_packet();
      measure_packet();
      // a packet taken with a redirect or invalidate, or after WFI, is younger and dropped
      if (!ex_redirect_valid && !ex_invalidate && !drop_packets && !blocked && !awaiting && !program_done) begin
        arrival.address = {dec_pc, 1'b0};
        arrival.data = dec_data;
        arrival.fault = dec_fault;
        arrival.taken = dec_pred_taken;
        arrival.slot = dec_pred_slot;
        arrival.target = {dec_pred_target, 1'b0};
        arrival.gshare_index = dec_pred_gshare_index;
        arrival.ras_ptr = dec_pred_ras_ptr;
        arrival.due = 32'(cycle + int'(execute_lag_min)
                            + (execute_lag_max > 0 ? int'(next_random() % (execute_lag_max + 1)) : 0));
        arrival.cursor = 3'(dec_pc[2:1]);
        if (queue_count == QUEUE_MAX)
          fail("execute queue overflow");
        execute_queue[(queue_head + queue_count) % QUEUE_MAX] = arrival;
        queue_count++;
      end
    end

    // a packet taken with a redirect still belongs to the old stream
    if (ex_redirect_valid) begin
      stream_valid = 1;
      stream_pc = expect_pc;
    end else if (ex_invalidate) begin
      stream_valid = 0;
    end
    if (ex_invalidate)
      generation++;

    held_offer = dec_valid && !dec_ready;
    held_pc = {dec_pc, 1'b0};
    held_data = dec_data;
    held_fault = dec_fault;
    held_prediction = {dec_pred_taken, dec_pred_slot, dec_pred_target, dec_pred_gshare_index, dec_pred_ras_ptr};
    withdraw_allowed = ex_redirect_valid || ex_invalidate || ex_wfi || ring_withdraw_window;
    if (ex_redirect_valid)
      last_redirect_cycle = cycle;
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    drive_redirect = 0;
    drive_update = 0;
    drive_invalidate = 0;
    drive_release = 0;
    drive_dropped = 0;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        generation++;
        restart_point();
        flush_execute();
        drop_packets = 0;
        awaiting = 0;
        stream_valid = 0;
        error_line_open = 0;
        latency_open = 0;
        gap_open = 0;
        seq_open = 0;
        resync_due = -1;
      end
      blocked = 1;
      blocked_from = cycle;
      held_offer = 0;
      walk_started = cycle;
      if (dec_valid && cycle > 1)
        fail("dec_valid high during reset");
      if (request_release) begin
        request_release = 0;
        drive_release = 1;
        walk_until = cycle + 300;
        // the synchronizer holds the core in reset for two more cycles
        if (request_release_resync) begin
          request_release_resync = 0;
          resync_due = cycle + 2;
        end
      end
    end else begin
      in_reset = 0;
      observe_inputs();
      observe_axi();
      check_decode();

      if (request_decoy) begin
        request_decoy = 0;
        present_redirect(decoy_pc);
      end else if (request_resync) begin
        request_resync = 0;
        resync();
        drive_invalidate = request_resync_invalidate;
        request_resync_invalidate = 0;
        // the BTB write of the next taken branch, which the walk must drop
        if (request_walk_write) begin
          int next;
          logic [31:0] last;
          request_walk_write = 0;
          next = trace_index;
          while (next < trace_count && !trace_taken[next])
            next++;
          if (next < trace_count) begin
            last = trace_pc[next] + 32'(trace_length[next]) - 32'd2;
            drive_update = 1;
            drive_dropped = 1;
            drive_update_pc = last[31:3];
            drive_update_slot = last[2:1];
            drive_update_type = 2'(trace_type[next]);
            drive_update_taken = 1;
            drive_update_clear = 0;
            drive_update_target = trace_target[next];
            drive_update_gshare_index = '0;
            drive_update_ras_ptr = '0;
          end
        end
      end else if (request_invalidate) begin
        request_invalidate = 0;
        restart_point();
        flush_execute();
        drop_packets = 1;
        drive_invalidate = 1;
      end else if (resync_due >= 0 && cycle >= resync_due) begin
        resync();
      end else if (!drop_packets) begin
        execute_step();
      end

      // redirect probes over a hit region
      if (!drive_redirect && !drop_packets && executed_halfwords >= probe_next && !awaiting
          && (true_pc >= probe_low && true_pc < probe_high || true_pc >= probe_far_low && true_pc < probe_far_high)) begin
        probe_next = executed_halfwords + probe_interval;
        resync();
      end

      if (stop_at_end && program_done && !stopped) begin
        stopped = 1;
        drive_stop = 1;
      end

      // progress, unless the run holds fetch on purpose
      if (pause || program_done || drop_packets || wfi_high_cycles > 0 || resync_due >= 0 || ring_withdraw_window
          || (blocked && !awaiting && cycle < walk_until)) begin
        stall_cycles = 0;
      end else begin
        stall_cycles++;
        if (stall_cycles > 4000)
          fail($sformatf("no progress for 4000 cycles, the true path is at %h%s", true_pc,
                         awaiting ? $sformatf(" and the redirect to %h is not served", expect_pc) : ""));
      end
    end

    if (drive_update && drive_redirect && drive_update_taken && !drive_update_clear && !drive_dropped)
      btb_written[drive_update_pc[10:3]] = cycle;

    // decode readiness
    if (pause || (!rst_n && !drive_release)) begin
      drive_ready = 0;
    end else if (dec_valid && {dec_pc, 1'b0} >= ready_region_low && {dec_pc, 1'b0} < ready_region_high) begin
      drive_ready = 1;
      ready_stall_left = 0;
    end else if (ready_stall_left > 0) begin
      ready_stall_left--;
      drive_ready = 0;
    end else if (ready_stall_percent > 0 && next_random() % 100 < ready_stall_percent) begin
      ready_stall_left = int'(next_random() % ready_stall_max);
      drive_ready = 0;
    end else begin
      drive_ready = 1;
    end
  end

  // INPUT DRIVE
  // Every input changes at the falling edge, half a cycle away from the edge
  // that samples it, so no result depends on the order of events at an edge.
  always @(negedge clk) begin
    if (drive_release)
      rst_n = 1'b1;
    ex_redirect_valid = drive_redirect;
    ex_redirect_pc = drive_redirect ? drive_redirect_pc[31:1] : '0;
    ex_update_valid = drive_update;
    ex_update_pc = drive_update ? drive_update_pc : '0;
    ex_update_slot = drive_update ? drive_update_slot : '0;
    ex_update_type = drive_update ? drive_update_type : '0;
    ex_update_taken = drive_update && drive_update_taken;
    ex_update_clear = drive_update && drive_update_clear;
    ex_update_target = drive_update ? drive_update_target[31:1] : '0;
    ex_update_gshare_index = drive_update ? drive_update_gshare_index : '0;
    ex_update_ras_ptr = drive_update ? drive_update_ras_ptr : '0;
    ex_invalidate = drive_invalidate;
    dec_ready = drive_ready;
    if (drive_stop) begin
      ex_wfi = 1'b1;
      drive_stop = 0;
    end
  end

  // RUN HELPERS
  // Run tasks wait on falling edges, where the clock-edge process above has
  // settled, so they never race it for the state of a cycle.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic between_edges();
    @(negedge clk);
  endtask

  task automatic wait_resync_done();
    while (request_resync || request_decoy || request_invalidate)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic request_redirect(bit with_invalidate);
    between_edges();
    request_resync = 1;
    request_resync_invalidate = with_invalidate;
    wait_resync_done();
  endtask

  task automatic wait_halfwords(int count);
    int target_count;
    target_count = executed_halfwords + count;
    while (executed_halfwords < target_count && !program_done)
      @(negedge clk);
  endtask

  task automatic wait_done();
    while (!program_done)
      @(negedge clk);
  endtask

  task automatic pause_fetch(int count);
    between_edges();
    pause = 1;
    cycles(count);
  endtask

  task automatic resume_fetch();
    between_edges();
    pause = 0;
  endtask

  // Asserts rst_n between edges, holds it for the given cycles and releases it
  // at a falling edge. The restart redirect comes in the first cycle after
  // the two-flop synchronizer has released the core.
  task automatic core_reset(int count, bit redirect_first, bit from_start = 0);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    // A run stopped at its end holds WFI until here, so that a redirect it
    // presented last is never taken.
    if (stopped)
      ex_wfi = 1'b0;
    cycles(count);
    if (from_start)
      restart_trace();
    between_edges();
    request_release = 1;
    request_release_resync = redirect_first;
    cycles(2);
  endtask

  task automatic ring_command(logic [3:0] command, logic [7:0] argument, logic [7:0] status_expected,
                              output logic [31:0] data);
    logic [7:0] status;
    u_ring.send_frame(command, NODE, argument, status, data);
    if (status !== status_expected)
      fail($sformatf("ring command %0d answered status %h, expected %h", command, status, status_expected));
  endtask

  task automatic write_config(logic [7:0] word);
    logic [31:0] data;
    ring_command(WRITE_CONFIG, word, DONE, data);
    if (data !== 32'h0)
      fail($sformatf("write config answered data %h", data));
  endtask

  task automatic expect_config(logic [7:0] word);
    logic [31:0] data;
    ring_command(READ_CONFIG, 8'h00, DONE, data);
    if (data !== {24'h0, 4'h0, word[3:0]})
      fail($sformatf("configuration reads %h, expected %h", data, word[3:0]));
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    ring_command(READ_SNAPSHOT, 8'(index), DONE, value);
  endtask

  task automatic snapshot_counters();
    logic [31:0] data;
    ring_command(SNAPSHOT, 8'h00, DONE, data);
  endtask

  task automatic clear_counters();
    logic [31:0] data;
    ring_command(COUNTER_CLEAR, 8'h00, DONE, data);
  endtask

  // Invalidates over the ring while decode stalls. The walk may withdraw the
  // queued packets, and fetch restarts with a redirect once it has ended.
  task automatic ring_invalidate(bit restart);
    logic [31:0] data;
    pause_fetch(40);
    ring_withdraw_window = 1;
    ring_command(RING_INVALIDATE, 8'h00, DONE, data);
    generation++;
    walk_until = cycle + 400;
    walk_started = cycle;
    if (restart) begin
      cycles(400);
      request_redirect(0);
      ring_withdraw_window = 0;
      resume_fetch();
    end
  endtask

  task automatic expect_counters();
    for (int i = 0; i < 8 * COUNTER_PASSES; i++)
      expected_counters[i] = 'x;
    $readmemh({"tests/cases/", test_name, ".counters"}, expected_counters);
    stop_at_end = 1;
  endtask

  // Every counter must equal the model's figure exactly.
  task automatic check_counters(output logic [31:0] counts [8]);
    logic [31:0] expected;
    while (!stopped)
      @(negedge clk);
    cycles(4);
    snapshot_counters();
    for (int i = 0; i < 8; i++)
      read_counter(i, counts[i]);
    $display("%s: counters %0d %0d %0d %0d %0d %0d %0d %0d at the end of pass %0d", test_name,
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7],
             counter_pass + 1);
    for (int i = 0; i < 8; i++) begin
      expected = expected_counters[8 * counter_pass + i];
      if (counts[i] !== expected)
        fail($sformatf("counter %0d reads %0d at the end of pass %0d, the model gives %0d",
                       i, counts[i], counter_pass + 1, expected));
    end
    counter_pass++;
  endtask

  task automatic print_figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // WFI
  int          wfi_count = 0;
  int          wfi_hold = 400;
  bit          wfi_ring_commands = 0;
  real         wfi_start_ns = 0.0;
  real         wfi_end_ns = 0.0;

  task automatic serve_wfi();
    logic [31:0] data;
    int bursts_before;
    int transfers_before;
    int saved_stall;
    wfi_count++;
    between_edges();
    ex_wfi = 1'b1;
    saved_stall = int'(ready_stall_percent);
    ready_stall_percent = 50;
    cycles(100);
    bursts_before = bursts_seen;
    transfers_before = transfers;
    wfi_start_ns = $realtime;
    if (wfi_ring_commands) begin
      write_config(8'h0f);
      expect_config(8'h0f);
      ring_withdraw_window = 1;
      ring_command(RING_INVALIDATE, 8'h00, DONE, data);
      generation++;
      walk_started = cycle;
      cycles(400);
      clear_counters();
      snapshot_counters();
      for (int i = 0; i < 8; i++) begin
        read_counter(i, data);
        if (data !== 32'h0)
          fail($sformatf("counter %0d reads %0d after a clear in WFI", i, data));
      end
      if (wfi_count % 2 == 1) begin
        write_config(8'h0e);
        expect_config(8'h0e);
        write_config(8'h0f);
      end
      ring_withdraw_window = 0;
    end else begin
      cycles(wfi_hold);
    end
    wfi_end_ns = $realtime;
    if (bursts_seen != bursts_before || transfers != transfers_before)
      fail("a burst or a transfer during WFI");

    // every second WFI presents its redirect while ex_wfi is still high
    if (wfi_count % 2 == 0) begin
      request_redirect(0);
      cycles(30);
    end
    between_edges();
    ex_wfi = 1'b0;
    wfi_pending = 0;
    ready_stall_percent = saved_stall;
    if (wfi_count % 2 == 1) begin
      cycles(12);
      request_redirect(0);
    end
  endtask

  initial begin
    for (int i = 0; i < ifu_tb_memory_map::LINES; i++) begin
      line_generation[i] = 0;
      line_bursts[i] = 0;
      line_error_end[i] = -1;
    end
    for (int i = 0; i < 256; i++)
      btb_written[i] = -1000;
    for (int i = 0; i < 4; i++) begin
      watch_pc[i] = '1;
      watch_count[i] = 0;
    end
    fork
      forever begin
        wait (wfi_pending);
        serve_wfi();
      end
    join_none
  end

  // RUNS
  task automatic run_workload();
    ready_stall_percent = 15;
    ready_stall_max = 6;
    execute_lag_max = 2;
    u_memory.latency = 6;
    u_memory.latency_jitter = 3;
    u_memory.arready_stall_percent = 30;
    u_memory.rvalid_gap_percent = 20;
    ready_region_low = 32'h0008_0000;
    ready_region_high = 32'h0008_0800;
    seq_first = 32'h0008_0040;
    seq_last = 32'h0008_07c0;
    wfi_hold = 1200;
    wait_done();
    if (seq_rate < 0)
      fail("no clean sequential window");
    print_figure("seq_packets_per_kcycle", seq_rate);
    print_figure("redirect_to_packet_cycles", redirect_latency_max);
    $display("FIGURE seq_start_ns %0.1f", seq_start_ns);
    $display("FIGURE seq_end_ns %0.1f", seq_end_ns);
    $display("FIGURE wfi_start_ns %0.1f", wfi_start_ns);
    $display("FIGURE wfi_end_ns %0.1f", wfi_end_ns);
  endtask

  task automatic run_sequential();
    u_memory.latency = 4;
    seq_first = 32'h0001_0040;
    seq_last = 32'h0001_07c0;
    probe_low = 32'h0002_0000;
    probe_high = 32'h0002_0200;
    probe_far_low = 32'hfff2_0000;
    probe_far_high = 32'hfff2_0200;
    probe_interval = 40;
    wait_done();
    if (seq_rate < 0)
      fail("no clean sequential window");
    if (redirect_latency_samples < 10)
      fail($sformatf("only %0d redirects to a hit were measured", redirect_latency_samples));
    print_figure("seq_packets_per_kcycle", seq_rate);
    print_figure("redirect_to_packet_cycles", redirect_latency_max);
    if (seq_rate < 1000)
      fail($sformatf("%0d packets per 1000 cycles on sequential hits", seq_rate));
    if (redirect_latency_max > 4)
      fail($sformatf("redirect to first packet took %0d cycles on a hit", redirect_latency_max));
  endtask

  task automatic run_stalls();
    ready_stall_percent = 35;
    ready_stall_max = 12;
    execute_lag_max = 3;
    u_memory.latency = 5;
    u_memory.latency_jitter = 6;
    u_memory.arready_stall_percent = 40;
    u_memory.rvalid_gap_percent = 30;
    wait_done();
  endtask

  task automatic loops_pass(logic [7:0] word, output int redirects, output logic [31:0] filtered,
                            output logic [31:0] stale);
    int refetched;
    logic [31:0] counts [8];
    write_config(word);
    core_reset(4, 1, 1);
    for (int i = 0; i < ifu_tb_memory_map::LINES; i++)
      line_bursts[i] = 0;
    while (awaiting || blocked)
      @(negedge clk);
    recording = 1;
    record_count = 0;
    redirects = redirects_presented;
    wait_done();
    recording = 0;
    redirects = redirects_presented - redirects;
    check_counters(counts);
    filtered = counts[6];
    stale = counts[3];

    // every line stays where it was filled, so none is fetched twice
    refetched = 0;
    for (int i = 0; i < ifu_tb_memory_map::LINES; i++)
      if (line_bursts[i] > 1)
        refetched++;
    if (refetched != 0)
      fail($sformatf("%0d lines fetched again from memory although no line is ever replaced", refetched));
  endtask

  task automatic run_loops();
    int redirects_on;
    int redirects_off;
    int count_on;
    logic [31:0] filtered_on;
    logic [31:0] filtered_off;
    logic [31:0] stale_on;
    logic [31:0] stale_off;
    logic [63:0] first_pass [RECORD_MAX];
    u_memory.latency = 5;
    expect_counters();
    loops_pass(8'h0f, redirects_on, filtered_on, stale_on);
    count_on = record_count;
    for (int i = 0; i < count_on; i++)
      first_pass[i] = record[i];
    loops_pass(8'h0b, redirects_off, filtered_off, stale_off);
    $display("loops: %0d packets, redirects %0d with the filter and %0d without, %0d BTT predictions, %0d and %0d stale replays",
             count_on, redirects_on, redirects_off, filtered_on, stale_on, stale_off);
    if (record_count != count_on)
      fail($sformatf("%0d executed packets with the filter, %0d without", count_on, record_count));
    for (int i = 0; i < count_on; i++)
      if (first_pass[i] != record[i])
        fail($sformatf("packet %0d differs with the loop filter: %h against %h", i, first_pass[i], record[i]));
    if (redirects_on != redirects_off)
      fail("the loop filter changed the number of redirects");
    // Each loop is found in its second pass, trained in the third and filtered
    // from then on. The thirty-one branch loop runs twelve times and the
    // forty-six branch loop sixteen, so at least eight and twelve passes of
    // their branches come from the table.
    if (filtered_on < 8 * 31 + 12 * 46)
      fail($sformatf("only %0d predictions came from the branch trace table with the filter on", filtered_on));
    if (filtered_off != 0)
      fail("predictions came from the branch trace table with the filter off");

    // every line stays where it was filled, so no way pointer can be stale
    if (stale_on != 0 || stale_off != 0)
      fail($sformatf("%0d stale-pointer replays with the filter and %0d without", stale_on, stale_off));
    write_config(8'h0f);
  endtask

  task automatic counter_at_branch(int watch, int count, int index, output logic [31:0] value, input bit hold = 1);
    while (watch_count[watch] < count && !program_done)
      @(negedge clk);
    if (hold)
      pause_fetch(30);
    snapshot_counters();
    read_counter(index, value);
    if (hold)
      resume_fetch();
  endtask

  task automatic run_calls();
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    logic [31:0] wide_before;
    logic [31:0] wide_after;
    logic [31:0] aging_before;
    logic [31:0] aging_after;
    int returns_from;
    int returns;
    int misses_from;
    int missed_returns;
    logic [31:0] counts [8];
    u_memory.latency = 5;
    expect_counters();
    watch_pc[0] = 32'h0000_6020;
    watch_pc[1] = 32'h0000_a180;
    watch_pc[2] = 32'h0000_c2b4;
    probe_gap_pc = 32'h0000_7170;

    // Counters are read while fetch runs, because idle cycles would drain
    // the pending pointer writes that the loops must complete on their own.
    counter_at_branch(0, 15, 3, stale_before, 0);
    bubble_window = 1;
    returns_from = probe_gaps.size();
    misses_from = return_misses;
    counter_at_branch(0, 35, 3, stale_after, 0);
    bubble_window = 0;
    returns = probe_gaps.size() - returns_from;
    missed_returns = return_misses - misses_from;
    counter_at_branch(1, 20, 4, wide_before, 0);
    counter_at_branch(1, 50, 4, wide_after, 0);
    read_counter(3, stale_after);

    // In the twelve-line loop every fetch reads one way and no cycle is idle,
    // so only the rule for a write that has waited 16 fetches can complete the
    // first line's sequential pointer. Four-way fetches then stop.
    counter_at_branch(2, 17, 4, aging_before, 0);
    counter_at_branch(2, 37, 4, aging_after, 0);
    wait_done();
    check_counters(counts);
    $display("calls: stale replays %0d then %0d, four-way fetches %0d then %0d",
             stale_before, stale_after, wide_before, wide_after);
    $display("calls: four-way fetches %0d then %0d over twenty passes of the twelve-line loop",
             aging_before, aging_after);
    $display("calls: %0d predicted-taken hits measured, %0d of them returns of the shared callee, %0d returns mispredicted",
             bubble_samples, returns, missed_returns);
    if (bubble_samples < 100 || returns < 30)
      fail("too few predicted-taken hits were measured after training");
    print_figure("taken_hit_bubbles", bubble_max);

    // no line of this program is ever replaced, so no pointer can be stale
    if (stale_before != 0 || stale_after != 0)
      fail($sformatf("%0d stale-pointer replays with alternating call sites", stale_after));
    if (missed_returns != 0)
      fail($sformatf("%0d returns mispredicted after training", missed_returns));
    if (wide_after != wide_before)
      fail($sformatf("%0d four-way fetches after training on a loop with a call", wide_after - wide_before));
    if (aging_after != aging_before)
      fail($sformatf("%0d four-way fetches in twenty passes of a loop whose only pending write must age",
                     aging_after - aging_before));
    if (bubble_max > 1)
      fail($sformatf("%0d bubbles after a predicted-taken hit", bubble_max));
  endtask

  task automatic run_pointers();
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    int trained;
    int stale;
    u_memory.latency = 5;
    probe_gap_pc = 32'h0000_d010;
    watch_pc[0] = 32'h0000_e804;
    // the jumps of the tenth evicting lines, which start the short loops' second runs
    for (int i = 0; i < 4; i++) begin
      short_line[i] = i == 0 ? 32'h0001_7230 : 32'h0001_7430 + 32'(i) * 32'h100;
      watch_pc[4 + i] = 32'h0006_9000 + 32'(i) * 32'h1_0000 + {20'h0, short_line[i][11:0]};
    end
    counter_at_branch(0, 6, 3, stale_before);
    counter_at_branch(0, 10, 3, stale_after);
    wait_done();
    if (probe_gaps.size() < 3)
      fail("the jumps to the moved line were not measured");
    trained = probe_gaps[probe_gaps.size() - 3];
    $display("pointers: %0d bubbles after the jump with a trained pointer, %0d and %0d after the two moves, %0d stale replays",
             trained, probe_gaps[probe_gaps.size() - 2], probe_gaps[probe_gaps.size() - 1], stale_after - stale_before);
    if (stale_after - stale_before < 2)
      fail($sformatf("two moves of the target line gave %0d stale-pointer replays", stale_after - stale_before));
    stale = probe_gaps[probe_gaps.size() - 2];
    print_figure("stale_replay_cycles", stale - trained);
    for (int move = 2; move >= 1; move--)
      if (probe_gaps[probe_gaps.size() - move] - trained != 2)
        fail($sformatf("a stale pointer cost %0d cycles at decode", probe_gaps[probe_gaps.size() - move] - trained));
    // Each short loop at the end of the program, one in each way, runs a
    // second time with its last line moved to another way, so the third
    // line's sequential pointer is stale and the loop reads that line's way in
    // every cycle. The pointer write is queued again in each pass and keeps
    // its wait, so it is due in the cycle after the sixteenth fetch from the
    // first replay, within the third pass. Passes one to three read the old
    // pointer and replay, and the rest do not, as the model gives: three
    // passes see the last line's first packet late at decode, where a wait
    // that restarts gives every pass and a write due early gives fewer.
    for (int i = 0; i < 4; i++) begin
      $display("pointers: %0d of %0d passes of short loop %0d's second run replayed its last line",
               short_slow_passes[i], short_passes[i], i);
      if (short_passes[i] < 38)
        fail($sformatf("only %0d passes of short loop %0d's second run were measured", short_passes[i], i));
      if (short_slow_passes[i] != 3)
        fail($sformatf("%0d passes of short loop %0d replayed a stale pointer, not three", short_slow_passes[i], i));
    end
  endtask

  task automatic run_errors();
    int line;
    ready_stall_percent = 10;
    u_memory.latency = 6;
    u_memory.latency_jitter = 2;
    // the program's one WFI counts as the second, which wakes while ex_wfi is high
    wfi_count = 1;
    u_memory.inject(32'h0001_0100, 2'd2, 2'd0);
    u_memory.inject(32'h0001_0200, 2'd0, 2'd2);
    u_memory.inject(32'h0001_0300, 2'd2, 2'd2);
    u_memory.inject(32'h0001_0400, 2'd3, 2'd0);
    u_memory.inject(32'h0001_0500, 2'd0, 2'd3);
    u_memory.inject(32'h0001_1000, 2'd3, 2'd3);
    u_memory.inject(32'h0001_1200, 2'd0, 2'd2);
    u_memory.inject(32'h0001_2000, 2'd3, 2'd0);
    u_memory.inject(32'h0001_9010, 2'd2, 2'd0);

    // A WFI in the line at 0x19000 while the burst of the next line is open.
    // That burst ends with an error in WFI, and the wake redirect is presented
    // while ex_wfi is still high. The redirect ends the line buffer's service,
    // so the line is fetched again and its packet carries the new burst's
    // response, OKAY; the decode check fails a fault served from a burst that
    // ended before the latest redirect.
    while (true_pc[31:12] != 20'h0_0019 && !program_done)
      @(negedge clk);
    u_memory.latency = 20;
    u_memory.latency_jitter = 0;
    while (!ex_wfi && !program_done)
      @(negedge clk);
    if (!(u_memory.burst_open && u_memory.burst_address[31:4] == 28'h000_1901))
      fail("the burst of the line after the WFI is not open when ex_wfi rises");
    wait_done();
    line = ifu_tb_memory_map::line_index(32'h0001_9010);
    $display("errors: %0d error beats, %0d fault packets, %0d retries, %0d bursts of the line after the WFI",
             u_memory.error_beats, fault_packets, fault_retries, line_bursts[line]);
    if (u_memory.injections_used != 9)
      fail($sformatf("only %0d of 9 error bursts were issued", u_memory.injections_used));
    if (fault_retries < 7)
      fail($sformatf("only %0d faulting packets reached execute", fault_retries));
    if (wfi_count != 2)
      fail("the WFI was not served");
    if (line_bursts[line] < 2)
      fail("the line whose burst ended with an error in WFI was not fetched again after the wake redirect");
  endtask

  logic [31:0] open_lines [$];

  task automatic run_invalidate();
    logic [31:0] line;
    int refetched = 0;
    u_memory.latency = 12;
    u_memory.beat_gap = 6;
    ready_stall_percent = 10;
    fence_mode = '{0, 60, 320};
    for (int round = 0; round < 8; round++) begin
      cycles(300 + int'(next_random() % 300));
      while (!(u_memory.burst_open && u_memory.beats_done == round % 2) && !program_done)
        @(negedge clk);
      if (program_done)
        break;
      between_edges();
      if (round / 2 % 2 == 0) begin
        open_lines.push_back(u_memory.burst_address);
        request_invalidate = 1;
        cycles(round < 4 ? 30 : 280);
        // a BTB write presented during the walk must not survive it
        request_walk_write = round < 4;
        request_redirect(0);
      end else begin
        request_resync = 1;
        wait_resync_done();
      end
    end
    wait_done();
    foreach (open_lines[i]) begin
      line = open_lines[i];
      if (line_bursts[ifu_tb_memory_map::line_index(line)] > 1)
        refetched++;
    end
    $display("invalidate: %0d invalidates, %0d fences, %0d of %0d lines open at an invalidate fetched again",
             invalidates_presented, fence_count, refetched, open_lines.size());
    if (refetched == 0)
      fail("no line that was open at an invalidate was fetched again");
    if (fence_count < 3)
      fail("fewer than three fences executed");
  endtask

  task automatic expect_predictions(bit present);
    int mark;
    // the word takes a few cycles to reach the core, and queued packets keep their predictions
    if (!present && !no_prediction)
      cycles(100);
    mark = predicted_taken_seen;
    no_prediction = !present;
    wait_halfwords(3000);
    if (present && predicted_taken_seen == mark)
      fail("no predicted-taken packet with predict enable on");
  endtask

  // Counts the logged transfers from a clock edge on, all and predicted taken.
  function automatic void window_counts(int first, output int all, output int taken);
    all = 0;
    taken = 0;
    for (int i = 0; i < window_log_count; i++)
      if (window_log_cycle[i] >= first) begin
        all++;
        if (window_log_taken[i])
          taken++;
      end
  endfunction

  // A ring reset alone in mid-traffic, with predictions and counters turned
  // off by the word 06. The node sends the default word on the fifth rising
  // ring_clk edge after the release, and the core takes it on the third or
  // fourth clk edge after that one. No packet up to the third edge may be
  // predicted taken, and counters 0 and 7 must hold exactly the transfers
  // from the second edge after the one that took the word. The stretch puts
  // the sending edge at the given fraction of a clk period after a clk edge.
  // Decode is held from the release to that edge and execute lags by eight
  // cycles, so that a packet crosses decode in every cycle of the window and
  // the counters single out the edge that took the word.
  task automatic ring_reset_window(real phase);
    real clk_rise_ns;
    real clk_period_ns;
    real ring_rise_ns;
    real offset_ns;
    real stretch_ns;
    int send_cycle;
    int earliest;
    int latest;
    int all;
    int taken;
    logic [31:0] count_all;
    logic [31:0] count_taken;

    write_config(8'h06);
    expect_config(8'h06);
    cycles(100);
    no_prediction = 1;
    clear_counters();
    ready_stall_percent = 0;
    execute_lag_min = 8;
    wait_halfwords(200);

    @(posedge clk);
    clk_rise_ns = $realtime;
    @(posedge clk);
    clk_period_ns = $realtime - clk_rise_ns;

    // The release comes at the next falling ring_clk edge, and the stretch
    // applies to the low phase that follows it.
    u_ring.assert_reset(4);
    ring_rise_ns = $realtime + 250.0;
    @(posedge clk);
    clk_rise_ns = $realtime;
    offset_ns = ring_rise_ns - clk_rise_ns;
    offset_ns = offset_ns - clk_period_ns * $floor(offset_ns / clk_period_ns);
    stretch_ns = phase * clk_period_ns - offset_ns;
    if (stretch_ns <= 0.0)
      stretch_ns += clk_period_ns;
    ring_stretch_ps = int'(stretch_ns * 1000.0);
    window_log_count = 0;
    window_logging = 1;
    between_edges();
    pause = 1;
    u_ring.release_reset();
    repeat (5) @(posedge ring_clk);
    send_cycle = cycle;
    offset_ns = $realtime - clk_rise_ns;
    offset_ns = offset_ns - clk_period_ns * $floor(offset_ns / clk_period_ns);
    if (offset_ns < 1.0 || offset_ns > clk_period_ns - 1.0)
      fail($sformatf("the ring edge that sends the word is %0.2f ns after a clk edge", offset_ns));
    between_edges();
    pause = 0;

    while (cycle < send_cycle + 3)
      @(negedge clk);
    no_prediction = 0;
    cycles(60);
    pause_fetch(20);
    window_logging = 0;
    execute_lag_min = 0;
    if (program_done)
      fail("the program ended inside a configuration window");
    snapshot_counters();
    read_counter(0, count_all);
    read_counter(7, count_taken);
    resume_fetch();

    earliest = 100;
    latest = -100;
    for (int edge_index = -20; edge_index <= 40; edge_index++) begin
      window_counts(send_cycle + edge_index + 2, all, taken);
      if (count_all == 32'(all) && count_taken == 32'(taken)) begin
        earliest = edge_index < earliest ? edge_index : earliest;
        latest = edge_index > latest ? edge_index : latest;
      end
    end
    window_counts(send_cycle, all, taken);
    $display("resets: ring reset at phase %0.2f, sending edge %0.2f ns after a clk edge, counters %0d and %0d, word taken %0d to %0d edges after it",
             phase, offset_ns, count_all, count_taken, earliest, latest);
    if (earliest == -20)
      $display("resets: no transfer before the sending edge tells the earlier edges apart");
    if (taken == 0)
      fail("no predicted-taken packet within 60 cycles of the configuration window");
    if (earliest > latest)
      fail($sformatf("counters 0 and 7 read %0d and %0d after a ring reset, which no clk edge gives", count_all, count_taken));
    else if (earliest < 3 || latest > 4)
      fail($sformatf("counters 0 and 7 after a ring reset give the word taken %0d to %0d clk edges after the sending edge, not 3 or 4",
                     earliest, latest));
    ready_stall_percent = 10;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] snapshot_before;
    logic [7:0] status;
    int mark;
    ready_stall_percent = 10;
    u_memory.latency = 5;
    u_memory.latency_jitter = 3;

    // core reset alone in mid-traffic
    wait_halfwords(2000);
    core_reset(8, 1);
    expect_predictions(1);

    // ring reset alone in mid-traffic, and a frame in its first ring cycle
    mark = executed_halfwords;
    u_ring.assert_reset(6);
    if (executed_halfwords == mark)
      fail("fetch stopped during a ring reset");
    u_ring.release_with_frame = 1;
    expect_config(8'h0f);

    // ring reset after an odd and an even number of configuration writes
    for (int writes = 1; writes <= 2; writes++) begin
      for (int i = 0; i < writes; i++)
        write_config(8'h0e);
      expect_predictions(0);
      no_prediction = 0;
      u_ring.assert_reset(4);
      u_ring.release_reset();
      cycles(100);
      expect_config(8'h0f);
      expect_predictions(1);
    end

    // the default word after a ring reset alone, at three phases of ring_clk
    ring_reset_window(0.2);
    ring_reset_window(0.45);
    ring_reset_window(0.7);

    // core reset after an odd and an even number of writes, the first of two cycles
    for (int writes = 1; writes <= 2; writes++) begin
      for (int i = 0; i < writes; i++)
        write_config(8'h0e);
      no_prediction = 1;
      core_reset(writes == 1 ? 2 : 8, 1);
      expect_predictions(0);
      expect_config(8'h0e);
      no_prediction = 0;
      write_config(8'h0f);
      expect_predictions(1);
    end

    // each reset after an odd and an even number of ring invalidates
    for (int count = 1; count <= 2; count++) begin
      for (int i = 0; i < count; i++)
        ring_invalidate(1);
      wait_halfwords(500);
      u_ring.assert_reset(4);
      u_ring.release_reset();
      wait_halfwords(2000);
      for (int i = 0; i < count; i++)
        ring_invalidate(1);
      wait_halfwords(500);
      core_reset(6, 1);
      wait_halfwords(1000);
    end

    // a counter read during a core reset answers with the reset status, and
    // the snapshot taken before it survives the reset
    pause_fetch(30);
    snapshot_counters();
    read_counter(0, snapshot_before);
    resume_fetch();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    u_ring.send_frame(READ_SNAPSHOT, NODE, 8'h00, status, data);
    if (!status[2] || data !== 32'h0)
      fail($sformatf("counter read during a core reset answered status %h data %h", status, data));
    between_edges();
    request_release = 1;
    request_release_resync = 1;
    cycles(100);
    read_counter(0, data);
    if (data !== snapshot_before)
      fail($sformatf("snapshot of counter 0 read %0d before a core reset and %0d after it", snapshot_before, data));
    wait_halfwords(1000);

    // An invalidate that a short core reset catches is taken before the reset
    // or dropped, never taken after it, where its walk would follow the reset
    // walk. The reset falls just after each ring edge of the frame in turn, so
    // that one of them meets the open request.
    for (int edge_index = 1; edge_index <= 10; edge_index++) begin
      ring_withdraw_window = 1;
      fork
        u_ring.send_frame(RING_INVALIDATE, NODE, 8'h00, status, data);
        begin
          repeat (edge_index) @(posedge ring_clk);
          #3.0;
          rst_n = 1'b0;
          between_edges();
          request_release = 1;
          request_release_resync = 1;
          mark = cycle;
        end
      join
      while (!awaiting && cycle < mark + 20)
        @(negedge clk);
      while (awaiting && cycle < mark + 400)
        @(negedge clk);
      if (awaiting)
        fail("fetch did not restart within 400 cycles of a core reset that caught a ring invalidate");
      ring_withdraw_window = 0;
      wait_halfwords(200);
    end

    // A configuration write that a short core reset catches is dropped too,
    // and the core runs on the defaults until the node sends the word again.
    // The ring is reset just after the core, so that no word can come for a
    // long time, and predictions must go on all that time.
    for (int edge_index = 1; edge_index <= 10; edge_index++) begin
      u_ring.loss_allowed = 1;
      ring_withdraw_window = 1;
      fork
        u_ring.send_frame(WRITE_CONFIG, NODE, 8'h0e, status, data);
        begin
          repeat (edge_index) @(posedge ring_clk);
          #3.0;
          rst_n = 1'b0;
          between_edges();
          request_release = 1;
          request_release_resync = 1;
          cycles(12);
          u_ring.assert_reset(1);
        end
      join
      u_ring.loss_allowed = 0;
      while (awaiting || blocked)
        @(negedge clk);
      ring_withdraw_window = 0;
      mark = predicted_taken_seen;
      wait_halfwords(3000);
      if (predicted_taken_seen == mark)
        fail("no predicted-taken packet after a core reset that caught a configuration write");
      u_ring.release_reset();
      cycles(100);
      expect_config(8'h0f);
    end

    // a ring reset that cuts a counter read loses the frame
    u_ring.loss_allowed = 1;
    fork
      u_ring.send_frame(READ_SNAPSHOT, NODE, 8'h00, status, data);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.assert_reset(12);
        u_ring.release_reset();
      end
    join
    u_ring.loss_allowed = 0;
    cycles(50);
    expect_config(8'h0f);

    // A ring reset that falls after the core's synchronizer has taken a
    // configuration request, one or two clk edges after the ring edge that
    // raised it, so before the core loads the word. The node holds the word
    // through the reset, and the core takes it and keeps it until the node
    // sends the defaults after the release. The word 06 turns predictions off.
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      expect_predictions(1);
      u_ring.loss_allowed = 1;
      fork
        u_ring.send_frame(WRITE_CONFIG, NODE, 8'h06, status, data);
        begin
          // byte 2 meets the third rising edge, and the word leaves two edges later
          @(negedge ring_clk);
          repeat (5) @(posedge ring_clk);
          repeat (edge_index) @(posedge clk);
          #(period_ns * 0.5);
          u_ring.ring_rst_n = 1'b0;
        end
      join
      u_ring.loss_allowed = 0;
      cycles(30);
      no_prediction = 1;
      mark = executed_halfwords;
      repeat (40) @(posedge ring_clk);
      if (executed_halfwords == mark)
        fail("fetch stopped during a ring reset");
      no_prediction = 0;
      u_ring.release_reset();
      cycles(100);
      expect_config(8'h0f);
    end

    // redirects during the reset walk, the later replacing the earlier
    core_reset(8, 0);
    cycles(60);
    between_edges();
    decoy_pc = start_pc + 32'h40;
    request_decoy = 1;
    cycles(60);
    request_redirect(0);
    wait_done();
  endtask

  task automatic run_wfi();
    ready_stall_percent = 10;
    u_memory.latency = 5;
    wfi_ring_commands = 1;
    wait_done();
    if (wfi_count != 3)
      fail($sformatf("%0d WFI windows instead of 3", wfi_count));
  endtask

  task automatic run_alias();
    ready_stall_percent = 20;
    ready_stall_max = 5;
    execute_lag_max = 1;
    u_memory.latency = 5;
    wait_halfwords(1500);

    // withdrawal of a full queue by a redirect, alone and with an invalidate walk
    pause_fetch(30);
    request_redirect(0);
    cycles(30);
    request_redirect(1);
    resume_fetch();
    wait_done();
    $display("alias: %0d clear updates", clears_sent);
    if (clears_sent == 0)
      fail("the aliased entry was never cleared");
  endtask

  task automatic counted_window(int length, output int transfer_count, output int redirect_count,
                                output int burst_count);
    pause_fetch(200);
    clear_counters();
    transfer_count = transfers;
    redirect_count = redirects_presented;
    burst_count = bursts_seen;
    resume_fetch();
    cycles(length);
    pause_fetch(200);
    transfer_count = transfers - transfer_count;
    redirect_count = redirects_presented - redirect_count;
    burst_count = bursts_seen - burst_count;
    snapshot_counters();
  endtask

  // Ring invalidates while the loop at the end of the ring program runs from
  // the cache. A ring-started walk must not stop fetch: decode gets the rest of
  // the stream in order, which the execute model checks halfword by halfword,
  // and a packet from a line fetched after the walk must arrive within 1000
  // cycles. In the first four rounds the loop is trained, so no packet fetched
  // before the walk brings a redirect, and that first packet must come with no
  // redirect presented since the command. The loop needs a few mispredicted
  // passes after each walk before gshare predicts its branch, so these rounds
  // wait for a thousand halfwords. Decode is held across the command in every
  // second round, so that a full queue fetched before the walk reaches decode
  // after it. The later rounds send the command 1 to 36 cycles after the first
  // packet of the previous walk, while the loop's lines are being fetched
  // again, with the memory's latency between 5 and 9 cycles and the ring edges
  // moved against clk by a stretch each time, so that walks meet open bursts,
  // ending bursts and line writes; a packet fetched before such a walk may
  // bring a redirect for the untrained loop branch.
  task automatic ring_walk_rounds();
    logic [31:0] data;
    int redirects_before;
    int mark;
    int saved_stall;
    int saved_gap;
    int saved_latency;
    saved_stall = int'(ready_stall_percent);
    saved_latency = int'(u_memory.latency);
    saved_gap = int'(u_ring.gap_percent);
    while (!(true_pc >= 32'h0001_6000 && true_pc < 32'h0001_60a0) && !program_done)
      @(negedge clk);
    ready_stall_percent = 0;
    u_ring.gap_percent = 0;
    u_memory.latency = 9;
    for (int round = 0; round < 44; round++) begin
      if (round < 4) begin
        wait_halfwords(round == 0 ? 1500 : 1000);
      end else begin
        ring_stretch_ps = 1300;
        u_memory.latency = 5 + round % 5;
        cycles(7 * (round % 6) + 1);
      end
      between_edges();
      if (round % 2 == 1)
        pause = 1;
      redirects_before = redirects_presented;
      ring_command(RING_INVALIDATE, 8'h00, DONE, data);
      generation++;
      walk_started = cycle;
      old_generation_allowance = 4;
      ring_walk_watch = 1;
      between_edges();
      pause = 0;
      mark = cycle;
      while (ring_walk_watch && cycle < mark + 1000 && !program_done)
        @(negedge clk);
      if (program_done)
        fail("the program ended inside a ring-started walk");
      if (ring_walk_watch)
        fail($sformatf("no packet from a line fetched after the ring-started walk within 1000 cycles of round %0d", round));
      if (round < 4 && ring_walk_first_redirects != redirects_before)
        fail($sformatf("fetch needed a redirect to go on after the ring-started walk of round %0d", round));
    end
    $display("ring: 44 ring-started walks in a running loop, fetch went on after each");
    ready_stall_percent = saved_stall;
    u_ring.gap_percent = saved_gap;
    u_memory.latency = saved_latency;
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [7:0] status;
    logic [31:0] counts [3];
    int transfer_count;
    int redirect_count;
    int burst_count;
    ready_stall_percent = 15;
    u_memory.latency = 5;
    u_ring.gap_percent = 30;

    // frames for other nodes
    for (int i = 0; i < 12; i++) begin
      logic [3:0] node;
      node = 4'(next_random());
      if (node == NODE)
        node = node + 1;
      u_ring.send_frame(4'(next_random()), node, 8'(next_random()), status, data);
    end
    if (u_ring.frames_passed < 12)
      fail("frames for other nodes did not pass");

    // configuration word
    write_config(8'hff);
    expect_config(8'h0f);
    write_config(8'h0a);
    expect_config(8'h0a);
    write_config(8'h0f);
    expect_config(8'h0f);

    // unknown commands
    for (int command = 0; command < 16; command++)
      if (command == 0 || command > 6)
        ring_command(4'(command), 8'h00, 8'h00, data);

    // invalidate
    ring_invalidate(1);

    // counters against the bench's own counts
    counted_window(1500, transfer_count, redirect_count, burst_count);
    for (int i = 0; i < 3; i++)
      read_counter(i, counts[i]);
    resume_fetch();
    $display("ring: counters %0d %0d %0d, bench %0d %0d %0d", counts[0], counts[1], counts[2],
             transfer_count, redirect_count, burst_count);
    if (counts[0] != 32'(transfer_count) || counts[1] != 32'(redirect_count) || counts[2] != 32'(burst_count))
      fail("counters 0 to 2 disagree with the transfers, redirects and bursts seen");

    // counters hold with their enable off
    write_config(8'h07);
    counted_window(800, transfer_count, redirect_count, burst_count);
    read_counter(0, data);
    resume_fetch();
    if (data != 0 || transfer_count == 0)
      fail($sformatf("counter 0 moved to %0d with counters disabled", data));
    write_config(8'h0f);

    ring_walk_rounds();

    // core-in-reset status while the core is held in reset
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    u_ring.send_frame(RING_INVALIDATE, NODE, 8'h00, status, data);
    u_ring.send_frame(READ_SNAPSHOT, NODE, 8'h02, status, data);
    if (!status[2] || data !== 32'h0)
      fail($sformatf("counter read during a core reset answered status %h data %h", status, data));
    between_edges();
    request_release = 1;
    request_release_resync = 1;
    generation++;
    walk_until = cycle + 700;
    wait_done();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    u_memory.random_state = 32'h1234_5678 ^ (seed * 32'h85eb_ca6b);
    u_ring.random_state = 32'h0bad_cafe ^ (seed * 32'hc2b2_ae35);
    load_program(test_name);
    restart_trace();

    // both resets at once, with a falling edge so that asynchronous resets act
    // before the first clock edge, then a redirect once the core is out of reset
    #1;
    rst_n = 1'b0;
    cycles(8);
    u_ring.release_reset();
    repeat (4) @(posedge ring_clk);
    u_ring.checking = 1;
    between_edges();
    request_release = 1;
    request_release_resync = 1;
    cycles(2);

    if (test_name == "workload")
      run_workload();
    else if (test_name == "sequential")
      run_sequential();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "loops")
      run_loops();
    else if (test_name == "calls")
      run_calls();
    else if (test_name == "pointers")
      run_pointers();
    else if (test_name == "errors")
      run_errors();
    else if (test_name == "invalidate")
      run_invalidate();
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "wfi")
      run_wfi();
    else if (test_name == "alias")
      run_alias();
    else if (test_name == "ring")
      run_ring();

    else
      fail({"unknown test ", test_name});

    cycles(200);
    $display("%s: %0d transfers, %0d redirects, %0d updates, %0d bursts, %0d cycles",
             test_name, transfers, redirects_presented, updates_sent, bursts_seen, cycle);
    $display("%s: %0d of %0d redirects to a hit took more than four cycles", test_name, slow_redirects,
             redirect_latency_samples);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish within 3 ms");
  end

endmodule
