// Tree pseudo-LRU replacement, three bits for each of the 256 sets.
module ifu_plru (
  input  logic       clk,
  input  logic       rst_n,

  // ACCESS
  input  logic       hit_valid,
  input  logic [7:0] hit_set,
  input  logic [1:0] hit_way,
  input  logic       fill_valid,
  input  logic [7:0] fill_set,
  input  logic [1:0] fill_way,

  // VICTIM
  input  logic [7:0] victim_set,
  output logic [1:0] victim_way
);

  // Bit 0 picks the victim pair, bit 1 the way in pair 0-1, bit 2 the way in pair 2-3.
  logic [2:0] tree [256];
  logic [2:0] victim_tree;

  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result    = bits;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // UPDATE
  // A fill and a hit to the same set in one cycle keep the fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        tree[i] <= '0;
      end
    end else begin
      if (hit_valid && !(fill_valid && fill_set == hit_set)) begin
        tree[hit_set] <= touch(tree[hit_set], hit_way);
      end
      if (fill_valid) begin
        tree[fill_set] <= touch(tree[fill_set], fill_way);
      end
    end
  end

  // VICTIM
  assign victim_tree = tree[victim_set];
  assign victim_way  = victim_tree[0] ? {1'b1, victim_tree[2]} : {1'b0, victim_tree[1]};

endmodule
