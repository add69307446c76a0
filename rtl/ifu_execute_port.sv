// Execute inputs registered at the port, with the redirect hold and the invalidate request.
module ifu_execute_port (
  input  logic        clk,
  input  logic        rst_n,

  // EXECUTE PORT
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
  input  logic        ring_invalidate,
  input  logic        clocks_running,

  // REDIRECT
  output logic        redirect_arrived,     // first cycle after the redirect was presented
  output logic        redirect_pending,
  output logic [31:1] redirect_pc,
  input  logic        redirect_taken,

  // UPDATE
  output logic        update_valid,
  output logic        update_redirect,      // the update came with a redirect
  output logic [31:3] update_pc,
  output logic [1:0]  update_slot,
  output logic [1:0]  update_type,
  output logic        update_taken,
  output logic        update_clear,
  output logic [31:1] update_target,
  output logic [8:0]  update_gshare_index,
  output logic [2:0]  update_ras_ptr,

  // INVALIDATE
  output logic        invalidate_request,   // a walk is due
  output logic        invalidate_flush,     // the walk is an execute or reset one, which discards fetch
  input  logic        walk_start
);

  logic [31:1] port_pc;
  logic        hold_valid;
  logic [31:1] hold_pc;
  logic        invalidate_port;
  logic        invalidate_held;
  logic        flush_held;

  // PORT REGISTERS
  // An update that arrives while the gated clocks are stopped waits here until they run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_arrived <= 1'b0;
      update_valid     <= 1'b0;
      invalidate_port  <= 1'b0;
    end else begin
      redirect_arrived <= ex_redirect_valid;
      update_valid     <= ex_update_valid || (update_valid && !clocks_running);
      invalidate_port  <= ex_invalidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pc <= '0;
    end else if (ex_redirect_valid) begin
      port_pc <= ex_redirect_pc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_redirect     <= 1'b0;
      update_pc           <= '0;
      update_slot         <= '0;
      update_type         <= '0;
      update_taken        <= 1'b0;
      update_clear        <= 1'b0;
      update_target       <= '0;
      update_gshare_index <= '0;
      update_ras_ptr      <= '0;
    end else if (ex_update_valid) begin
      update_redirect     <= ex_redirect_valid;
      update_pc           <= ex_update_pc;
      update_slot         <= ex_update_slot;
      update_type         <= ex_update_type;
      update_taken        <= ex_update_taken;
      update_clear        <= ex_update_clear;
      update_target       <= ex_update_target;
      update_gshare_index <= ex_update_gshare_index;
      update_ras_ptr      <= ex_update_ras_ptr;
    end
  end

  // REDIRECT HOLD
  // A newer redirect replaces a held one.
  assign redirect_pending = redirect_arrived | hold_valid;
  assign redirect_pc      = redirect_arrived ? port_pc : hold_pc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_pc    <= '0;
    end else begin
      hold_valid <= redirect_pending & ~redirect_taken;
      hold_pc    <= redirect_pc;
    end
  end

  // INVALIDATE REQUEST
  // The held requests come out of reset set, so every core reset starts a walk
  // that discards fetch. A ring request alone starts a walk without discarding
  // the queue, so fetch goes on after it.
  assign invalidate_request = invalidate_port | ring_invalidate | invalidate_held;
  assign invalidate_flush   = invalidate_port | flush_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_held <= 1'b1;
      flush_held      <= 1'b1;
    end else begin
      invalidate_held <= invalidate_request & ~walk_start;
      flush_held      <= invalidate_flush & ~walk_start;
    end
  end

endmodule
