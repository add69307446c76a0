// Fetch pipeline, predictors, cache arrays and refill of the fetch unit.
module ifu_core #(
  parameter int BTT_DEPTH = 32
) (
  // CLOCKS AND RESET
  input  logic        clk,                    // free running: execute port registers, redirect hold
  input  logic        clk_fetch,              // fetch pipeline, packet queue and all nine macros
  input  logic        clk_predict,            // gshare, return stack, BTB write queue, loop filter
  input  logic        clk_refill,             // AXI master, line buffer, pseudo-LRU, invalidate walk
  input  logic        rst_n,                  // synchronized core reset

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

  // CONFIGURATION, WFI AND EVENTS
  input  logic        cfg_predict_enable,     // BTB, gshare and return stack predictions
  input  logic        cfg_way_pointer_enable, // single-way access on a valid pointer
  input  logic        cfg_loop_filter_enable,
  input  logic        ring_invalidate,        // one-cycle request from the ring bridge
  input  logic        wfi_request,            // drain and stop fetching
  output logic        quiescent,              // no burst, walk, fetch or queued packet
  output logic        wake_request,           // invalidate pending or walk running
  output logic        walk_busy,
  output logic [7:0]  count_event             // one-cycle event pulses for the counters
);
