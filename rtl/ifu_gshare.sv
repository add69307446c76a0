// Gshare direction table of 512 two-bit counters and the speculative global history.
module ifu_gshare (
  input  logic        clk,
  input  logic        rst_n,

  // F1 READ
  input  logic        fetch_valid,
  input  logic [11:3] fetch_pc,
  output logic [8:0]  f2_index,
  output logic        f2_taken,

  // HISTORY
  input  logic        shift_valid,          // conditional hit committed in F2
  input  logic        shift_taken,
  input  logic        restore_valid,
  input  logic [8:0]  restore_history,

  // TRAINING
  input  logic        train_valid,
  input  logic [8:0]  train_index,
  input  logic        train_taken
);

  logic [8:0] history;
  logic [8:0] history_next;
  logic [8:0] fetch_index;
  logic [1:0] counter [512];
  logic [1:0] train_counter;
  logic [1:0] train_result;

  // WRITE STAGE
  logic       write_valid;
  logic [8:0] write_index;
  logic [1:0] write_result;

  // SPLIT READ
  logic [8:0] hold_index;
  logic [7:0] shift_upper;
  logic       hold_taken;
  logic [1:0] shift_taken_pair;

  // HISTORY
  // The F1 index already sees the F2 packet's direction, because F1 holds its successor.
  always_comb begin
    history_next = history;
    if (restore_valid) begin
      history_next = restore_history;
    end else if (shift_valid) begin
      history_next = {history[7:0], shift_taken};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  // F1 READ
  // Both counters that a shift can select are read with the history before the
  // F2 packet's direction is known, and that direction only picks one of them.
  // A counter still in the write stage is taken from there.
  assign fetch_index = fetch_pc ^ history_next;
  assign hold_index  = fetch_pc ^ (restore_valid ? restore_history : history);
  assign shift_upper = fetch_pc[11:4] ^ history[7:0];

  assign hold_taken = (write_valid && write_index == hold_index) ? write_result[1] : counter[hold_index][1];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (write_valid && write_index == {shift_upper, 1'(j)}) begin
        shift_taken_pair[j] = write_result[1];
      end else begin
        shift_taken_pair[j] = counter[{shift_upper, 1'(j)}][1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_index <= '0;
      f2_taken <= 1'b0;
    end else if (fetch_valid) begin
      f2_index <= fetch_index;
      f2_taken <= (!restore_valid && shift_valid) ? shift_taken_pair[fetch_pc[3] ^ shift_taken] : hold_taken;
    end
  end

  // COUNTER TRAINING
  // The new count is written one cycle after the update, so the read and the
  // write each get a cycle. A second update to the same counter reads the first
  // one's result from the write stage.
  assign train_counter = (write_valid && write_index == train_index) ? write_result : counter[train_index];

  always_comb begin
    train_result = train_counter;
    if (train_taken && train_counter != 2'b11) begin
      train_result = train_counter + 2'b01;
    end else if (!train_taken && train_counter != 2'b00) begin
      train_result = train_counter - 2'b01;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_index  <= '0;
      write_result <= 2'b01;
    end else begin
      write_valid  <= train_valid;
      write_index  <= train_index;
      write_result <= train_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 512; i++) begin
        counter[i] <= 2'b01;
      end
    end else if (write_valid) begin
      counter[write_index] <= write_result;
    end
  end

endmodule
