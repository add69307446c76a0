`timescale 1ns / 1ps
module ifu_tb_ring_master (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  input  logic [3:0] node_id
);

  // SETTINGS
  int unsigned gap_percent = 0;          // chance of an idle ring cycle before a byte
  logic [31:0] random_state = 32'h0bad_cafe;

  // STATUS
  logic [7:0]  answer [7];               // bytes of the latest own frame as they left the node
  int          answers = 0;
  int          frames_passed = 0;
  bit          checking = 0;             // set once both resets have been applied

  bit          sent_valid = 0;
  logic [7:0]  sent_data;
  int          in_position = 0;
  bit          own_frame = 0;

  bit          release_with_frame = 0;   // release ring_rst_n just ahead of the next frame
  bit          loss_allowed = 0;         // a ring reset may cut the next frame

  initial begin
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #1;
    ring_rst_n = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL ring: %s at %0t", reason, $realtime);
    failed = 1;
    $finish;
  endfunction

  // MONITOR
  // A byte presented in one ring cycle must leave in the next one.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (checking && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      in_position = 0;
      sent_valid = 0;
    end else begin
      if (checking) begin
        if (ring_out_valid !== sent_valid)
          fail($sformatf("ring_out_valid %b, expected %b one ring cycle after the input", ring_out_valid, sent_valid));
        if (sent_valid) begin
          if (!(own_frame && in_position >= 2) && ring_out_data !== sent_data)
            fail($sformatf("byte %0d of a frame changed from %h to %h", in_position, sent_data, ring_out_data));
          if (own_frame)
            answer[in_position] = ring_out_data;
          if (in_position == 0 && !own_frame)
            frames_passed++;
          if (in_position == 6 && own_frame)
            answers++;
        end
      end
      if (sent_valid)
        in_position = (in_position + 1) % 7;
      sent_valid = ring_in_valid;
      sent_data = ring_in_data;
      if (ring_in_valid && in_position == 0)
        own_frame = ring_in_data[3:0] == node_id;
    end
  end

  // RESET
  task automatic assert_reset(input int cycles);
    @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Inputs change at the falling edge of ring_clk, away from the edge that
  // samples them.
  task automatic release_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // FRAMES
  task automatic send_frame(input logic [3:0] command, input logic [3:0] node, input logic [7:0] argument,
                            output logic [7:0] status, output logic [31:0] data);
    logic [7:0] bytes [7];
    int mark;
    bytes[0] = {command, node};
    bytes[1] = argument;
    for (int i = 2; i < 7; i++)
      bytes[i] = 8'(next_random());
    mark = answers;

    // The node's own synchronizer holds it in reset for two ring cycles, so
    // byte 0 meets the third rising edge after the release.
    if (release_with_frame) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      release_with_frame = 0;
    end
    for (int i = 0; i < 7; i++) begin
      while (gap_percent > 0 && next_random() % 100 < gap_percent) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(posedge ring_clk);
    if (node == node_id && loss_allowed && answers == mark) begin
      status = 8'hff;
      data = '0;
    end else if (node == node_id) begin
      if (answers != mark + 1)
        fail($sformatf("no answer to command %0d", command));
      status = answer[2];
      data = {answer[6], answer[5], answer[4], answer[3]};
    end else begin
      status = bytes[2];
      data = {bytes[6], bytes[5], bytes[4], bytes[3]};
    end
  endtask

endmodule
