// Way-predicted instruction fetch unit of the Igloo RV32IMC controller.
module igloo_ifu #(
  parameter int BTT_DEPTH = 32
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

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
  input  logic        ex_wfi,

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

  // CONFIGURATION AND COUNTER RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic [3:0]  ring_node_id,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);
