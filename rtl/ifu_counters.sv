// Event counters and their snapshot registers.
module ifu_counters (
  input  logic            clk,                // free running, snapshot registers
  input  logic            clk_counters,       // counters root gate
  input  logic            rst_n,              // synchronized core reset
  input  logic            counters_enable,
  input  logic [7:0]      count_event,
  input  logic            clear,
  input  logic            capture,
  output logic [7:0][31:0] snapshot
);

  // COUNTERS
  logic [7:0][31:0] count;

  always_ff @(posedge clk_counters or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (clear) begin
          count[index] <= 32'd0;
        end else if (counters_enable && count_event[index]) begin
          count[index] <= count[index] + 32'd1;
        end
      end
    end
  end

  // SNAPSHOT REGISTERS
  // No reset, so that a core reset cannot change a snapshot that the ring is
  // reading. The ring side reads them only after the capture is acknowledged.
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= count;
    end
  end

endmodule
