// Byte-wide configuration and counter ring node on ring_clk.
module ifu_ring_node (
  input  logic             ring_clk,
  input  logic             ring_rst_n,          // synchronized ring reset

  // RING
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,
  input  logic [3:0]       ring_node_id,

  // TO AND FROM THE CORE SIDE
  output logic [3:0]       request,             // one per event
  output logic [3:0]       config_data,         // held while the configuration request is up
  output logic             reset_acknowledge,
  input  logic [3:0]       acknowledge,         // clk domain
  input  logic             core_reset_flag_n,   // clk domain
  input  logic [7:0][31:0] snapshot             // clk domain, stable once acknowledged
);

  localparam int EVENT_CONFIG     = 0;
  localparam int EVENT_INVALIDATE = 1;
  localparam int EVENT_CLEAR      = 2;
  localparam int EVENT_SNAPSHOT   = 3;

  localparam logic [3:0] COMMAND_WRITE_CONFIG  = 4'd1;
  localparam logic [3:0] COMMAND_READ_CONFIG   = 4'd2;
  localparam logic [3:0] COMMAND_INVALIDATE    = 4'd3;
  localparam logic [3:0] COMMAND_CLEAR         = 4'd4;
  localparam logic [3:0] COMMAND_SNAPSHOT      = 4'd5;
  localparam logic [3:0] COMMAND_READ_SNAPSHOT = 4'd6;

  localparam logic [7:0] STATUS_NONE       = 8'h00;
  localparam logic [7:0] STATUS_DONE       = 8'h01;
  localparam logic [7:0] STATUS_BUSY       = 8'h02;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h04;

  // SYNCHRONIZERS
  logic [3:0] acknowledge_sync;
  logic       core_released;
  logic       core_in_reset;

  for (genvar event_index = 0; event_index < 4; event_index++) begin : g_acknowledge_sync
    ifu_sync2 u_sync (
      .clk      (ring_clk),
      .rst_n    (ring_rst_n),
      .data_in  (acknowledge[event_index]),
      .data_out (acknowledge_sync[event_index])
    );
  end

  ifu_sync2 u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_reset_flag_n),
    .data_out (core_released)
  );

  // For two cycles after a ring reset the synchronizer still reads low, so
  // the node takes the core to be in reset. No frame reaches its status byte
  // that early, and the configuration word is sent after a ring reset anyway.
  assign core_in_reset = ~core_released;

  // FRAME POSITION
  logic [2:0] position;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 3'd0;
    end else if (ring_in_valid) begin
      position <= (position == 3'd6) ? 3'd0 : position + 3'd1;
    end
  end

  // FRAME HEADER
  logic       addressed;
  logic [3:0] command;
  logic [3:0] argument;                 // bits 7 to 4 are not used by any command

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      command   <= 4'd0;
      argument  <= 4'd0;
    end else if (ring_in_valid) begin
      if (position == 3'd0) begin
        addressed <= ring_in_data[3:0] == ring_node_id;
        command   <= ring_in_data[7:4];
      end
      if (position == 3'd1) begin
        argument <= ring_in_data[3:0];
      end
    end
  end

  // COMMAND DECODE
  logic [3:0] command_event;
  logic [3:0] busy;
  logic       command_busy;
  logic       needs_core;
  logic       snapshot_ready;
  logic [7:0] status;

  always_comb begin
    command_event = 4'b0000;
    case (command)
      COMMAND_INVALIDATE: command_event[EVENT_INVALIDATE] = 1'b1;
      COMMAND_CLEAR:      command_event[EVENT_CLEAR]      = 1'b1;
      COMMAND_SNAPSHOT:   command_event[EVENT_SNAPSHOT]   = 1'b1;
      default:            command_event = 4'b0000;
    endcase
  end

  assign busy         = request | acknowledge_sync;
  assign command_busy = (command_event & busy) != 4'b0000;
  assign needs_core   = command_event != 4'b0000 || command == COMMAND_READ_SNAPSHOT;

  always_comb begin
    if (needs_core && core_in_reset) begin
      status = STATUS_CORE_RESET;
    end else if (command_event != 4'b0000) begin
      status = command_busy ? STATUS_BUSY : STATUS_DONE;
    end else if (command == COMMAND_WRITE_CONFIG || command == COMMAND_READ_CONFIG) begin
      status = STATUS_DONE;
    end else if (command == COMMAND_READ_SNAPSHOT && snapshot_ready) begin
      status = STATUS_DONE;
    end else if (command == COMMAND_READ_SNAPSHOT && busy[EVENT_SNAPSHOT]) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_NONE;
    end
  end

  // STATUS BYTE
  // The ring inputs are read only inside clocked blocks, never through a
  // decode net, so every register takes the same byte even when the inputs
  // change in the time step of the clock edge. The status byte's decisions
  // are registered and act one cycle later.
  logic [3:0] accepted;                 // events answered done
  logic       write_config;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      accepted     <= 4'b0000;
      write_config <= 1'b0;
    end else if (ring_in_valid && addressed && position == 3'd2) begin
      accepted     <= status == STATUS_DONE ? command_event : 4'b0000;
      write_config <= command == COMMAND_WRITE_CONFIG;
    end else begin
      accepted     <= 4'b0000;
      write_config <= 1'b0;
    end
  end

  // CONFIGURATION WORD
  // A write is always taken and only marks the word as pending. The transfer
  // register below is loaded when the channel is free, so it stays stable
  // while its request is up and the core always ends with the latest word.
  logic [3:0] config_word;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_word <= 4'b1111;
    end else if (write_config) begin
      config_word <= argument;
    end
  end

  // HANDSHAKE REQUESTS
  // Every request is withdrawn while the core-reset flag is seen, so an event
  // caught by a core reset is dropped instead of being taken after it.
  logic [3:0] start;
  logic       config_pending;
  logic       send_config;

  assign send_config = config_pending && !busy[EVENT_CONFIG] && !core_in_reset;
  assign start       = accepted | {3'b000, send_config};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 4'b0000;
    end else if (core_in_reset) begin
      request <= 4'b0000;
    end else begin
      request <= (request & ~acknowledge_sync) | start;
    end
  end

  // No reset, so that a ring reset cannot change the word while the core may still
  // load it. It is loaded before every request, the resend after a reset included.
  always_ff @(posedge ring_clk) begin
    if (send_config) begin
      config_data <= config_word;
    end
  end

  // CORE-RESET HANDSHAKE AND RESEND
  // The word goes to the core again after a ring reset and after every core
  // reset. The end of a core reset is seen as the flag falling while it is
  // acknowledged.
  logic core_reset_ended;

  assign core_reset_ended = reset_acknowledge && !core_in_reset;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_acknowledge <= 1'b0;
      config_pending    <= 1'b1;
    end else begin
      reset_acknowledge <= core_in_reset && (reset_acknowledge || request == 4'b0000);
      config_pending    <= write_config || core_reset_ended || (config_pending && !send_config);
    end
  end

  // SNAPSHOT STATE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_ready <= 1'b0;
    end else if (start[EVENT_SNAPSHOT]) begin
      snapshot_ready <= 1'b0;
    end else if (request[EVENT_SNAPSHOT] && acknowledge_sync[EVENT_SNAPSHOT]) begin
      snapshot_ready <= 1'b1;
    end
  end

  // ANSWER DATA
  logic        answer_config;
  logic        answer_snapshot;
  logic [31:0] snapshot_word;
  logic [7:0]  snapshot_byte;
  logic [7:0]  answer_byte;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      answer_config   <= 1'b0;
      answer_snapshot <= 1'b0;
    end else if (ring_in_valid && position == 3'd2) begin
      answer_config   <= addressed && command == COMMAND_READ_CONFIG;
      answer_snapshot <= addressed && command == COMMAND_READ_SNAPSHOT && status == STATUS_DONE;
    end
  end

  // The snapshot registers belong to clk. They are read here only after the
  // acknowledge has been seen, and nothing writes them until the next
  // snapshot command, which cannot arrive within this frame.
  assign snapshot_word = snapshot[argument[2:0]];

  always_comb begin
    case (position)
      3'd3:    snapshot_byte = snapshot_word[7:0];
      3'd4:    snapshot_byte = snapshot_word[15:8];
      3'd5:    snapshot_byte = snapshot_word[23:16];
      default: snapshot_byte = snapshot_word[31:24];
    endcase
  end

  always_comb begin
    if (answer_snapshot) begin
      answer_byte = snapshot_byte;
    end else if (answer_config && position == 3'd3) begin
      answer_byte = {4'b0000, config_word};
    end else begin
      answer_byte = 8'h00;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        if (addressed && position == 3'd2) begin
          ring_out_data <= status;
        end else if (addressed && position >= 3'd3) begin
          ring_out_data <= answer_byte;
        end else begin
          ring_out_data <= ring_in_data;
        end
      end
    end
  end

endmodule
