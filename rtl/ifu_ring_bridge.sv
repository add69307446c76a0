// Core side of the ring handshakes, configuration word and core-reset flag.
module ifu_ring_bridge (
  input  logic       clk,                     // free running
  input  logic       rst_n,                   // synchronized core reset

  // FROM AND TO THE RING NODE
  input  logic [3:0] request,                 // ring_clk domain, one per event
  input  logic [3:0] config_data,             // ring_clk domain, held while its request is up
  input  logic       reset_acknowledge,       // ring_clk domain
  output logic [3:0] acknowledge,
  output logic       core_reset_flag_n,       // core-reset flag, active low

  // CONFIGURATION
  output logic       cfg_predict_enable,
  output logic       cfg_way_pointer_enable,
  output logic       cfg_loop_filter_enable,
  output logic       cfg_counters_enable,

  // EVENTS
  output logic       ring_invalidate,         // one-cycle pulse
  output logic       counter_clear,           // one-cycle pulse
  output logic       snapshot_capture,        // one-cycle pulse
  output logic       invalidate_pending,
  output logic       clear_pending
);

  localparam int EVENT_CONFIG     = 0;
  localparam int EVENT_INVALIDATE = 1;
  localparam int EVENT_CLEAR      = 2;
  localparam int EVENT_SNAPSHOT   = 3;

  // SYNCHRONIZERS
  logic [3:0] request_sync;
  logic       reset_acknowledge_sync;

  for (genvar event_index = 0; event_index < 4; event_index++) begin : g_request_sync
    ifu_sync2 u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (request[event_index]),
      .data_out (request_sync[event_index])
    );
  end

  ifu_sync2 u_reset_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reset_acknowledge),
    .data_out (reset_acknowledge_sync)
  );

  // CORE-RESET FLAG
  // Raised by the reset itself, so even a reset shorter than a ring_clk period
  // leaves a level that the ring node is sure to sample. It is lowered only
  // once the node has acknowledged it and has dropped every request, so that
  // no request from before the reset can be taken after it. The flag is kept
  // active low so that the ring node's synchronizer is fed straight from a
  // reset flop, because the kit has no plain set flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag_n <= 1'b0;
    end else if (reset_acknowledge_sync && request_sync == 4'b0000) begin
      core_reset_flag_n <= 1'b1;
    end
  end

  // FOUR-PHASE ACKNOWLEDGE
  // A request is taken on its rising level only while the flag is clear.
  logic [3:0] start;

  assign start = request_sync & ~acknowledge & {4{core_reset_flag_n}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 4'b0000;
    end else begin
      acknowledge <= request_sync & (acknowledge | start);
    end
  end

  // CONFIGURATION WORD
  logic [3:0] config_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_word <= 4'b1111;
    end else if (start[EVENT_CONFIG]) begin
      config_word <= config_data;
    end
  end

  assign cfg_predict_enable     = config_word[0];
  assign cfg_way_pointer_enable = config_word[1];
  assign cfg_loop_filter_enable = config_word[2];
  assign cfg_counters_enable    = config_word[3];

  // EVENT PULSES
  // Invalidate and clear go to gated logic, so they leave one cycle after the
  // acknowledge rises, by which time the pending signal has opened the gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_invalidate <= 1'b0;
      counter_clear   <= 1'b0;
    end else begin
      ring_invalidate <= start[EVENT_INVALIDATE];
      counter_clear   <= start[EVENT_CLEAR];
    end
  end

  assign snapshot_capture   = start[EVENT_SNAPSHOT];
  assign invalidate_pending = request_sync[EVENT_INVALIDATE] | acknowledge[EVENT_INVALIDATE];
  assign clear_pending      = request_sync[EVENT_CLEAR] | acknowledge[EVENT_CLEAR];

endmodule
