// AXI4 read master, line buffer, line write and refill replay.
module ifu_refill (
  input  logic            clk,
  input  logic            rst_n,

  // AXI4 READ MASTER
  output logic            axi_arvalid,
  input  logic            axi_arready,
  output logic [31:0]     axi_araddr,
  output logic [7:0]      axi_arlen,
  output logic [2:0]      axi_arsize,
  output logic [1:0]      axi_arburst,
  input  logic            axi_rvalid,
  output logic            axi_rready,
  input  logic [63:0]     axi_rdata,
  input  logic [1:0]      axi_rresp,

  // MISS
  input  logic            miss_valid,
  input  logic [31:1]     miss_pc,
  input  logic [1:0]      miss_pointer_kind,
  input  logic [7:0]      miss_pointer_index,
  input  logic [1:0]      miss_pointer_way,
  input  logic            flush,                // redirect, invalidate or WFI
  input  logic            redirect_arrived,     // free clock, lost while the gates are shut
  input  logic            redirect_taken,       // fetch takes the redirect, clocks running
  input  logic            walk_start,

  // REPLAY
  output logic            replay_pending,
  output logic [31:1]     replay_pc,
  output logic [1:0]      replay_pointer_kind,
  output logic [7:0]      replay_pointer_index,
  output logic [1:0]      replay_pointer_way,
  input  logic            replay_taken,

  // LINE WRITE
  input  logic [1:0]      victim_way,
  output logic            write_request,
  output logic            write_locked,         // second half of the line is due
  output logic            write_tag,
  output logic [1:0]      write_way,
  output logic [7:0]      write_set,
  output logic            write_packet,
  output logic [63:0]     write_data,
  output logic [19:0]     write_tag_value,
  input  logic            write_go,

  // LINE BUFFER
  output logic            line_serving,
  output logic [31:4]     line_address,
  output logic [1:0][63:0] line_data,
  output logic [1:0]      line_error,

  output logic            busy,
  output logic            burst_issued
);

  logic [31:3] burst_packet;                // critical packet of the open burst
  logic        burst_open;
  logic        beat;
  logic        no_allocate;
  logic        write_phase;
  logic        replay_want;
  logic        accept;
  logic        burst_done;
  logic        done_error;
  logic        want_now;
  logic        line_written;

  // AXI
  // One WRAP burst of two 8-byte beats, critical packet first.
  assign axi_araddr   = {burst_packet, 3'b000};
  assign axi_arlen    = 8'd1;
  assign axi_arsize   = 3'd3;
  assign axi_arburst  = 2'd2;
  assign accept       = axi_rvalid && axi_rready && burst_open && !axi_arvalid;
  assign burst_done   = accept && beat;
  assign done_error   = line_error[burst_packet[3]] || axi_rresp[1];
  assign burst_issued = axi_arvalid && axi_arready;
  assign busy         = burst_open || write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
    end
  end

  // BURST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid  <= 1'b0;
      burst_open   <= 1'b0;
      burst_packet <= '0;
      beat         <= 1'b0;
      no_allocate  <= 1'b0;
    end else begin
      if (miss_valid && !busy) begin
        axi_arvalid  <= 1'b1;
        burst_open   <= 1'b1;
        burst_packet <= miss_pc[31:3];
        beat         <= 1'b0;
        no_allocate  <= 1'b0;
      end else begin
        if (burst_issued) begin
          axi_arvalid <= 1'b0;
        end
        if (accept) begin
          beat <= 1'b1;
        end
        if (burst_done) begin
          burst_open <= 1'b0;
        end
        // A burst open when a walk starts completes without allocating.
        if (walk_start && burst_open) begin
          no_allocate <= 1'b1;
        end
      end
    end
  end

  // LINE BUFFER
  // Beat n of the burst holds the packet at the critical packet's index XOR n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data  <= '0;
      line_error <= '0;
    end else if (accept) begin
      line_data[burst_packet[3] ^ beat]  <= axi_rdata;
      line_error[burst_packet[3] ^ beat] <= axi_rresp[1];
    end
  end

  // A redirect ends the service. Its arrival pulse comes from the free clock and is
  // lost when it arrives in WFI with the gates shut, so the take ends it as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_serving <= 1'b0;
      line_address <= '0;
    end else if (redirect_arrived || redirect_taken || walk_start || (miss_valid && !busy)) begin
      line_serving <= 1'b0;
    end else if (burst_done && done_error && !no_allocate && !(walk_start && burst_open)) begin
      line_serving <= 1'b1;
      line_address <= burst_packet[31:4];
    end
  end

  // LINE WRITE
  // Packet 0 goes with the tag, packet 1 follows at once, so no fetch sees half a line.
  assign write_set       = burst_packet[11:4];
  assign write_tag_value = burst_packet[31:12];
  assign write_tag       = !write_phase;
  assign write_packet    = write_phase;
  assign write_data      = line_data[write_phase];
  assign write_locked    = write_request && write_phase;
  assign line_written    = write_go && write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_phase   <= 1'b0;
      write_way     <= '0;
    end else if (walk_start) begin
      write_request <= 1'b0;
      write_phase   <= 1'b0;
    end else if (burst_done && !done_error && !no_allocate) begin
      write_request <= 1'b1;
      write_phase   <= 1'b0;
      write_way     <= victim_way;
    end else if (write_go) begin
      write_phase <= ~write_phase;
      if (write_phase) begin
        write_request <= 1'b0;
      end
    end
  end

  // REPLAY
  // A miss that meets a busy refill waits for it and is then fetched again. A ring
  // walk that drops the line, as its burst ends or while its write is due, lets the
  // waiting miss be fetched again at once.
  assign want_now = miss_valid || (replay_want && !flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_want    <= 1'b0;
      replay_pending <= 1'b0;
    end else if (flush) begin
      replay_want    <= 1'b0;
      replay_pending <= 1'b0;
    end else if ((burst_done && (done_error || no_allocate)) || line_written
                 || (walk_start && (write_request || burst_done))) begin
      replay_want    <= 1'b0;
      replay_pending <= want_now;
    end else begin
      replay_want <= want_now;
      if (replay_taken) begin
        replay_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_pc            <= '0;
      replay_pointer_kind  <= '0;
      replay_pointer_index <= '0;
      replay_pointer_way   <= '0;
    end else if (miss_valid) begin
      replay_pc            <= miss_pc;
      replay_pointer_kind  <= miss_pointer_kind;
      replay_pointer_index <= miss_pointer_index;
      replay_pointer_way   <= miss_pointer_way;
    end
  end

endmodule
