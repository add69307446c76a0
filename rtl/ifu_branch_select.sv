// F2 branch prediction from the BTB or BTT entry, the gshare counter and the return stack.
module ifu_branch_select (
  input  logic        cfg_predict_enable,
  input  logic        cfg_way_pointer_enable,
  input  logic        filter_active,

  // F2 FETCH
  input  logic [19:11] f2_partial_tag,
  input  logic [10:3]  f2_index,
  input  logic [2:1]  f2_start,             // first halfword of the fetch
  input  logic        f2_btb_read,          // low when the entry comes from the BTT
  input  logic [47:0] btb_entry,
  input  logic        btt_hit,
  input  logic [1:0]  btt_slot,
  input  logic [1:0]  btt_type,
  input  logic [31:1] btt_target,
  input  logic        btt_pointer_valid,
  input  logic [1:0]  btt_pointer_way,
  input  logic        btt_target_trained,
  input  logic        gshare_taken,
  input  logic [31:1] return_pc,
  input  logic        return_way_valid,
  input  logic [1:0]  return_way,
  input  logic        return_source_valid,  // the return way came from a sequential pointer
  input  logic [7:0]  return_source_set,
  input  logic [1:0]  return_source_way,

  // BTB ENTRY FOR THE LOOP FILTER
  output logic        btb_hit,              // valid entry for this packet, any slot
  output logic [1:0]  btb_slot,
  output logic [1:0]  btb_type,
  output logic [31:1] btb_target,
  output logic        btb_pointer_valid,
  output logic [1:0]  btb_pointer_way,

  // PREDICTION
  output logic        taken,
  output logic        conditional,
  output logic        call,
  output logic        return_hit,
  output logic [1:0]  slot,
  output logic [31:1] target_pc,
  output logic [3:0]  target_ways,
  output logic        target_btb_read,
  output logic [1:0]  target_pointer_kind,  // the pointer that names the target's way
  output logic [7:0]  target_pointer_index,
  output logic [1:0]  target_pointer_way
);

  localparam logic [1:0] TYPE_CONDITIONAL = 2'd0;
  localparam logic [1:0] TYPE_CALL        = 2'd2;
  localparam logic [1:0] TYPE_RETURN      = 2'd3;
  localparam logic [1:0] POINTER_NONE     = 2'd0;
  localparam logic [1:0] POINTER_TAG      = 2'd1;
  localparam logic [1:0] POINTER_BTB      = 2'd2;

  logic [1:0] entry_type;
  logic       entry_hit;
  logic       hit;
  logic       pointer_valid;
  logic [1:0] pointer_way;

  // BTB ENTRY
  assign btb_hit           = f2_btb_read && btb_entry[0] && btb_entry[9:1] == f2_partial_tag;
  assign btb_slot          = btb_entry[11:10];
  assign btb_type          = btb_entry[13:12];
  assign btb_target        = btb_entry[44:14];
  assign btb_pointer_valid = btb_entry[45];
  assign btb_pointer_way   = btb_entry[47:46];

  // SOURCE SELECT
  assign slot       = f2_btb_read ? btb_slot : btt_slot;
  assign entry_type = f2_btb_read ? btb_type : btt_type;
  assign entry_hit  = btb_hit || (!f2_btb_read && btt_hit);

  // DIRECTION
  assign hit         = cfg_predict_enable && entry_hit && slot >= f2_start;
  assign conditional = hit && entry_type == TYPE_CONDITIONAL;
  assign call        = hit && entry_type == TYPE_CALL;
  assign return_hit  = hit && entry_type == TYPE_RETURN;
  assign taken       = hit && (entry_type != TYPE_CONDITIONAL || gshare_taken);

  // TARGET
  always_comb begin
    if (entry_type == TYPE_RETURN) begin
      target_pc     = return_pc;
      pointer_valid = return_way_valid;
      pointer_way   = return_way;
    end else if (f2_btb_read) begin
      target_pc     = btb_target;
      pointer_valid = btb_pointer_valid;
      pointer_way   = btb_pointer_way;
    end else begin
      target_pc     = btt_target;
      pointer_valid = btt_pointer_valid;
      pointer_way   = btt_pointer_way;
    end
  end

  assign target_ways     = (cfg_way_pointer_enable && pointer_valid) ? 4'(1 << pointer_way) : 4'b1111;
  assign target_btb_read = !(filter_active && !f2_btb_read && entry_type != TYPE_RETURN && btt_target_trained);

  // POINTER WRITE-BACK
  // A return never names the BTB pointer. When its way came from the sequential
  // pointer of the call's line, that tag pointer is the one to write back.
  always_comb begin
    if (entry_type != TYPE_RETURN) begin
      target_pointer_kind  = POINTER_BTB;
      target_pointer_index = f2_index;
      target_pointer_way   = '0;
    end else if (return_source_valid) begin
      target_pointer_kind  = POINTER_TAG;
      target_pointer_index = return_source_set;
      target_pointer_way   = return_source_way;
    end else begin
      target_pointer_kind  = POINTER_NONE;
      target_pointer_index = return_source_set;
      target_pointer_way   = return_source_way;
    end
  end

endmodule
