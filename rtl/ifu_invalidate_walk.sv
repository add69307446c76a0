// Walk of all 256 sets that clears the tag and BTB valid bits.
module ifu_invalidate_walk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       active,
  output logic [7:0] index
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      index  <= '0;
    end else if (start) begin
      active <= 1'b1;
      index  <= '0;
    end else if (active) begin
      index <= index + 8'd1;
      if (index == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

endmodule
