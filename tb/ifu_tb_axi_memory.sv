`timescale 1ns / 1ps
module ifu_tb_axi_memory
  import ifu_tb_memory_map::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast
);

  localparam int INJECTIONS = 16;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] DECERR = 2'd3;

  // PROGRAM IMAGE
  logic [63:0] memory [WORDS];
  bit          last_error [WORDS];       // response of the latest beat that carried each word

  // SETTINGS
  int unsigned latency = 4;              // cycles from address to first beat
  int unsigned latency_jitter = 0;
  int unsigned arready_stall_percent = 0;
  int unsigned rvalid_gap_percent = 0;
  int unsigned beat_gap = 0;             // fixed idle cycles between the two beats
  logic [31:0] random_state = 32'h1234_5678;

  // one-shot responses for the next burst of a line
  logic [31:0] inject_line [INJECTIONS];
  logic [1:0]  inject_first [INJECTIONS];
  logic [1:0]  inject_second [INJECTIONS];
  bit          inject_armed [INJECTIONS];
  int          injections_used = 0;

  // STATUS
  bit          burst_open = 0;
  int          beats_done = 0;
  int          burst_count = 0;
  int          error_beats = 0;
  logic [31:0] burst_address;

  logic [1:0]  burst_response [2];
  int          wait_cycles;

  // outputs for the next cycle, applied at the falling edge
  logic        arready_drive;
  logic        rvalid_drive;
  logic        rlast_drive;
  logic [1:0]  rresp_drive;
  logic [63:0] rdata_drive;
  bit          held_arvalid = 0;
  logic [31:0] held_araddr;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL axi: %s at %0t", reason, $realtime);
    failed = 1;
    $finish;
  endfunction

  function automatic void clear_image();
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      last_error[i] = 0;
    end
    for (int i = 0; i < INJECTIONS; i++)
      inject_armed[i] = 0;
  endfunction

  function automatic void inject(logic [31:0] line, logic [1:0] first, logic [1:0] second);
    for (int i = 0; i < INJECTIONS; i++)
      if (!inject_armed[i]) begin
        inject_line[i] = {line[31:4], 4'h0};
        inject_first[i] = first;
        inject_second[i] = second;
        inject_armed[i] = 1;
        return;
      end
    fail("too many injections");
  endfunction

  function automatic logic [1:0] region_response(logic [31:0] address);
    return answers(address) ? OKAY : DECERR;
  endfunction

  function automatic int beat_word(int beat);
    return word_index(beat == 0 ? burst_address : burst_address ^ 32'h8);
  endfunction

  // ADDRESS CHANNEL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_drive <= 1'b0;
      rvalid_drive <= 1'b0;
      rlast_drive <= 1'b0;
      rresp_drive <= OKAY;
      rdata_drive <= '0;
      burst_open <= 0;
      beats_done <= 0;
      held_arvalid <= 0;
    end else begin
      // address held until accepted
      if (held_arvalid && (!axi_arvalid || axi_araddr !== held_araddr))
        fail("axi_arvalid or axi_araddr changed before axi_arready");
      held_arvalid <= axi_arvalid && !axi_arready;
      held_araddr <= axi_araddr;

      if (axi_arvalid && axi_arready) begin
        if (burst_open)
          fail("a second burst was issued while one was outstanding");
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd3 || axi_arburst !== 2'd2)
          fail($sformatf("burst shape len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
        if (axi_araddr[2:0] !== 3'b000)
          fail($sformatf("unaligned address %h", axi_araddr));
        burst_open <= 1;
        beats_done <= 0;
        burst_count <= burst_count + 1;
        burst_address <= axi_araddr;
        burst_response[0] = region_response(axi_araddr);
        burst_response[1] = region_response(axi_araddr ^ 32'h8);
        for (int i = 0; i < INJECTIONS; i++)
          if (inject_armed[i] && inject_line[i] == {axi_araddr[31:4], 4'h0}) begin
            burst_response[0] = (axi_araddr[3] ? inject_second[i] : inject_first[i]);
            burst_response[1] = (axi_araddr[3] ? inject_first[i] : inject_second[i]);
            inject_armed[i] = 0;
            injections_used <= injections_used + 1;
            break;
          end
        wait_cycles = latency + (latency_jitter > 0 ? next_random() % (latency_jitter + 1) : 0);
        arready_drive <= 1'b0;
      end else begin
        arready_drive <= !burst_open && (next_random() % 100 >= arready_stall_percent);
      end

      // DATA CHANNEL
      if (axi_rvalid && axi_rready) begin
        if (beat_word(beats_done) >= 0)
          last_error[beat_word(beats_done)] = axi_rresp != OKAY;
        if (axi_rresp != OKAY)
          error_beats <= error_beats + 1;
        rvalid_drive <= 1'b0;
        rlast_drive <= 1'b0;
        if (beats_done == 1)
          burst_open <= 0;
        beats_done <= beats_done + 1;
        wait_cycles = beat_gap;
      end else if (burst_open && !axi_rvalid && !(axi_arvalid && axi_arready)) begin
        if (wait_cycles > 0)
          wait_cycles--;
        else if (next_random() % 100 >= rvalid_gap_percent) begin
          rvalid_drive <= 1'b1;
          rlast_drive <= beats_done == 1;
          rresp_drive <= burst_response[beats_done];
          rdata_drive <= burst_response[beats_done] == OKAY ? memory[beat_word(beats_done)]
                                                            : {32'hdead_0bad, 32'(beat_word(beats_done))};
        end
      end
    end
  end

  // OUTPUT DRIVE
  // The responses change at the falling edge, away from the edge at which the
  // core samples them.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      axi_arready <= arready_drive;
      axi_rvalid <= rvalid_drive;
      axi_rlast <= rlast_drive;
      axi_rresp <= rresp_drive;
      axi_rdata <= rdata_drive;
    end
  end

  // axi_rready follows the core's reset through its synchronizer
  int released_cycles = 0;
  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (!rst_n && (axi_arvalid || axi_rready) && edges > 1)
      fail("axi_arvalid or axi_rready high during reset");
    released_cycles = rst_n ? released_cycles + 1 : 0;
    if (released_cycles > 3 && !axi_rready)
      fail("axi_rready low with the core out of reset");
  end

endmodule
