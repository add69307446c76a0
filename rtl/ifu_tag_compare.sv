// F2 tag compare, way select and stale-pointer detection.
module ifu_tag_compare (
  input  logic            clk,
  input  logic            rst_n,

  // CAPTURE
  input  logic [3:0]      capture_ways,
  input  logic [3:0][23:0] tag_read_data,
  input  logic [3:0][63:0] data_read_data,

  // LINE BUFFER
  input  logic            f1_valid,
  input  logic [31:4]     f1_line,
  input  logic            line_serving,
  input  logic [31:4]     line_address,
  input  logic [1:0][63:0] line_data,
  input  logic [1:0]      line_error,

  // F2 FETCH
  input  logic [31:12]    f2_tag,
  input  logic            f2_second,            // second packet of its line
  input  logic [3:0]      f2_ways,

  // RESULT
  output logic            array_hit,
  output logic [1:0]      hit_way,
  output logic            buffer_hit,
  output logic            stale,
  output logic            miss,
  output logic [63:0]     packet_data,
  output logic            packet_fault,
  output logic            sequential_pointer_valid,
  output logic [1:0]      sequential_pointer_way
);

  // Tag bits: 0 valid, 20:1 tag, 21 pointer valid, 23:22 pointer way.
  logic [23:0] tag_entry [4];
  logic [63:0] data_entry [4];
  logic [3:0]       hit;

  // CAPTURE
  // Macro outputs go straight into these registers with no logic in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 4; w++) begin
        tag_entry[w]  <= '0;
        data_entry[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (capture_ways[w]) begin
          tag_entry[w]  <= tag_read_data[w];
          data_entry[w] <= data_read_data[w];
        end
      end
    end
  end

  // LINE BUFFER MATCH
  // Fetches of a line that failed on the bus are served from the line buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_hit <= 1'b0;
    end else if (f1_valid) begin
      buffer_hit <= line_serving && f1_line == line_address;
    end
  end

  // COMPARE
  // Only the ways that were read take part, because the others hold old data.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit[w] = f2_ways[w] && tag_entry[w][0] && tag_entry[w][20:1] == f2_tag;
    end
  end

  assign array_hit = |hit;
  assign hit_way   = {hit[3] | hit[2], hit[3] | hit[1]};
  assign stale     = !(&f2_ways) && !array_hit && !buffer_hit;
  assign miss      = (&f2_ways) && !array_hit && !buffer_hit;

  // WAY SELECT
  always_comb begin
    packet_data              = '0;
    sequential_pointer_valid = 1'b0;
    sequential_pointer_way   = '0;
    for (int w = 0; w < 4; w++) begin
      packet_data              = packet_data | ({64{hit[w]}} & data_entry[w]);
      sequential_pointer_valid = sequential_pointer_valid | (hit[w] & tag_entry[w][21]);
      sequential_pointer_way   = sequential_pointer_way | ({2{hit[w]}} & tag_entry[w][23:22]);
    end
    if (buffer_hit) begin
      packet_data = line_data[f2_second];
    end
  end

  assign packet_fault = buffer_hit && line_error[f2_second];

endmodule
