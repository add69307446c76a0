// Pending sequential-pointer writes, one for each tag way.
module ifu_tag_pointer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,                // invalidate walk

  // NEW WRITE
  input  logic            write_valid,
  input  logic [1:0]      write_way,            // way of the line that holds the pointer
  input  logic [7:0]      write_set,
  input  logic [1:0]      write_pointer_way,

  // LINE FILL
  input  logic            fill_valid,
  input  logic [1:0]      fill_way,
  input  logic [7:0]      fill_set,

  // MACRO PORT
  input  logic            fetch_issued,
  input  logic [3:0]      written,
  output logic [3:0]      pending,
  output logic [3:0][7:0] pending_set,
  output logic [3:0][1:0] pending_pointer_way,
  output logic            aged
);

  logic [3:0][3:0] age;
  logic [3:0]      aged_way;

  // PENDING WRITES
  // A newer write for a way replaces the older one and keeps its age, so that writes
  // replaced again and again still come due. A fill of the same line drops it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending             <= '0;
      pending_set         <= '0;
      pending_pointer_way <= '0;
      age                 <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (clear) begin
          pending[w] <= 1'b0;
        end else if (write_valid && write_way == 2'(w)) begin
          pending[w]             <= 1'b1;
          pending_set[w]         <= write_set;
          pending_pointer_way[w] <= write_pointer_way;
          if (!pending[w] || written[w]) begin
            age[w] <= '0;
          end
        end else if (written[w]) begin
          pending[w] <= 1'b0;
        end else if (fill_valid && fill_way == 2'(w) && fill_set == pending_set[w]) begin
          pending[w] <= 1'b0;
        end else if (pending[w] && fetch_issued && !aged_way[w]) begin
          age[w] <= age[w] + 4'd1;
        end
      end
    end
  end

  // AGE RULE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      aged_way[w] = pending[w] && age[w] == 4'd15;
    end
  end

  assign aged = |aged_way;

endmodule
