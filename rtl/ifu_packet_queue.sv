// Four-entry packet queue whose head drives the decode port.
module ifu_packet_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // F2 PUSH
  input  logic        push_valid,
  input  logic [31:1] push_pc,
  input  logic [63:0] push_data,
  input  logic        push_fault,
  input  logic        push_taken,
  input  logic [1:0]  push_slot,
  input  logic [31:1] push_target,
  input  logic [8:0]  push_gshare_index,
  input  logic [2:0]  push_ras_ptr,

  // HEAD
  input  logic        pop,
  output logic [3:0]  occupied,             // thermometer, bit 0 is the head
  output logic [31:1] head_pc,
  output logic [63:0] head_data,
  output logic        head_fault,
  output logic        head_taken,
  output logic [1:0]  head_slot,
  output logic [31:1] head_target,
  output logic [8:0]  head_gshare_index,
  output logic [2:0]  head_ras_ptr
);

  localparam int WIDTH = 31 + 64 + 1 + 1 + 2 + 31 + 9 + 3;

  logic [WIDTH-1:0] entry [4];
  logic [WIDTH-1:0] push_entry;
  logic [3:0]       shifted;
  logic [3:0]       free_slot;

  assign push_entry = {push_pc, push_data, push_fault, push_taken, push_slot,
                       push_target, push_gshare_index, push_ras_ptr};

  assign {head_pc, head_data, head_fault, head_taken, head_slot,
          head_target, head_gshare_index, head_ras_ptr} = entry[0];

  // SHIFT AND PUSH
  assign shifted   = pop ? {1'b0, occupied[3:1]} : occupied;
  assign free_slot = ~shifted & {shifted[2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (flush) begin
      occupied <= '0;
    end else begin
      occupied <= push_valid ? {shifted[2:0], 1'b1} : shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (push_valid && free_slot[i]) begin
          entry[i] <= push_entry;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
      if (push_valid && free_slot[3]) begin
        entry[3] <= push_entry;
      end
    end
  end

endmodule
