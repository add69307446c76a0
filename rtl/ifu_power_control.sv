// Wait-for-interrupt control and root clock gate enables.
module ifu_power_control (
  input  logic clk,                    // free running
  input  logic rst_n,                  // synchronized core reset

  // EXECUTE AND CORE
  input  logic ex_wfi,
  output logic wfi_request,
  input  logic quiescent,
  input  logic wake_request,           // invalidate pending or walk running

  // RING EVENTS AND CONFIGURATION
  input  logic invalidate_pending,     // ring invalidate handshake in progress
  input  logic clear_pending,          // ring counter clear handshake in progress
  input  logic counters_enable,

  // ROOT GATE ENABLES
  output logic core_clock_enable,      // fetch, predictors and refill
  output logic counters_clock_enable
);

  // WFI INPUT REGISTER
  logic wfi_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wfi_level <= 1'b0;
    end else begin
      wfi_level <= ex_wfi;
    end
  end

  assign wfi_request = wfi_level;

  // GATE ENABLES
  // The enables are registered so that the root gates see a flop output with
  // almost a full cycle of slack against their early clock. A ring event
  // therefore raises its pending signal one cycle before its pulse reaches
  // the gated logic.
  logic asleep;
  logic invalidate_wake;

  assign asleep = wfi_level & quiescent;
  assign invalidate_wake = wake_request | invalidate_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clock_enable     <= 1'b1;
      counters_clock_enable <= 1'b1;
    end else begin
      core_clock_enable     <= ~asleep | invalidate_wake;
      counters_clock_enable <= (counters_enable & ~asleep) | clear_pending;
    end
  end

endmodule
