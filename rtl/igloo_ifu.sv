// Way-predicted instruction fetch unit of the Igloo RV32IMC controller.
module igloo_ifu #(
  parameter int BTT_DEPTH = 48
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

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ring_reset_n;

  ifu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  ifu_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // POWER CONTROL
  logic wfi_request;
  logic quiescent;
  logic wake_request;
  logic invalidate_pending;
  logic clear_pending;
  logic cfg_counters_enable;
  logic core_clock_enable;
  logic counters_clock_enable;

  ifu_power_control u_power (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ex_wfi                (ex_wfi),
    .wfi_request           (wfi_request),
    .quiescent             (quiescent),
    .wake_request          (wake_request),
    .invalidate_pending    (invalidate_pending),
    .clear_pending         (clear_pending),
    .counters_enable       (cfg_counters_enable),
    .core_clock_enable     (core_clock_enable),
    .counters_clock_enable (counters_clock_enable)
  );

  // ROOT CLOCK GATES
  logic clk_fetch;
  logic clk_predict;
  logic clk_refill;
  logic clk_counters;

  ifu_clock_gate u_gate_fetch (
    .clk_in      (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_fetch)
  );

  ifu_clock_gate u_gate_predict (
    .clk_in      (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_predict)
  );

  ifu_clock_gate u_gate_refill (
    .clk_in      (clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_refill)
  );

  ifu_clock_gate u_gate_counters (
    .clk_in      (clk),
    .enable      (counters_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_counters)
  );

  // FETCH CORE
  logic       cfg_predict_enable;
  logic       cfg_way_pointer_enable;
  logic       cfg_loop_filter_enable;
  logic       ring_invalidate;
  logic [7:0] count_event;

  ifu_core #(
    .BTT_DEPTH (BTT_DEPTH)
  ) u_core (
    .clk                    (clk),
    .clk_fetch              (clk_fetch),
    .clk_predict            (clk_predict),
    .clk_refill             (clk_refill),
    .rst_n                  (core_rst_n),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_pc                 (dec_pc),
    .dec_data               (dec_data),
    .dec_fault              (dec_fault),
    .dec_pred_taken         (dec_pred_taken),
    .dec_pred_slot          (dec_pred_slot),
    .dec_pred_target        (dec_pred_target),
    .dec_pred_gshare_index  (dec_pred_gshare_index),
    .dec_pred_ras_ptr       (dec_pred_ras_ptr),
    .ex_redirect_valid      (ex_redirect_valid),
    .ex_redirect_pc         (ex_redirect_pc),
    .ex_update_valid        (ex_update_valid),
    .ex_update_pc           (ex_update_pc),
    .ex_update_slot         (ex_update_slot),
    .ex_update_type         (ex_update_type),
    .ex_update_taken        (ex_update_taken),
    .ex_update_clear        (ex_update_clear),
    .ex_update_target       (ex_update_target),
    .ex_update_gshare_index (ex_update_gshare_index),
    .ex_update_ras_ptr      (ex_update_ras_ptr),
    .ex_invalidate          (ex_invalidate),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .cfg_predict_enable     (cfg_predict_enable),
    .cfg_way_pointer_enable (cfg_way_pointer_enable),
    .cfg_loop_filter_enable (cfg_loop_filter_enable),
    .ring_invalidate        (ring_invalidate),
    .wfi_request            (wfi_request),
    .quiescent              (quiescent),
    .wake_request           (wake_request),
    .clocks_running         (core_clock_enable),
    .count_event            (count_event)
  );

  // RING BRIDGE
  logic [3:0]       ring_request;
  logic [3:0]       config_data;
  logic             reset_acknowledge;
  logic [3:0]       core_acknowledge;
  logic             core_reset_flag_n;
  logic             counter_clear;
  logic             snapshot_capture;
  logic [7:0][31:0] snapshot;

  ifu_ring_bridge u_bridge (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .request                (ring_request),
    .config_data            (config_data),
    .reset_acknowledge      (reset_acknowledge),
    .acknowledge            (core_acknowledge),
    .core_reset_flag_n      (core_reset_flag_n),
    .cfg_predict_enable     (cfg_predict_enable),
    .cfg_way_pointer_enable (cfg_way_pointer_enable),
    .cfg_loop_filter_enable (cfg_loop_filter_enable),
    .cfg_counters_enable    (cfg_counters_enable),
    .ring_invalidate        (ring_invalidate),
    .counter_clear          (counter_clear),
    .snapshot_capture       (snapshot_capture),
    .invalidate_pending     (invalidate_pending),
    .clear_pending          (clear_pending)
  );

  // COUNTERS
  ifu_counters u_counters (
    .clk             (clk),
    .clk_counters    (clk_counters),
    .rst_n           (core_rst_n),
    .counters_enable (cfg_counters_enable),
    .count_event     (count_event),
    .clear           (counter_clear),
    .capture         (snapshot_capture),
    .snapshot        (snapshot)
  );

  // RING NODE
  ifu_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (ring_node_id),
    .request           (ring_request),
    .config_data       (config_data),
    .reset_acknowledge (reset_acknowledge),
    .acknowledge       (core_acknowledge),
    .core_reset_flag_n (core_reset_flag_n),
    .snapshot          (snapshot)
  );

  // TEST
  // Scan chains are stitched by the flow, which drives scan_out and reads
  // scan_in, so the RTL leaves scan_in unread.
  assign scan_out = 8'h00;

endmodule
