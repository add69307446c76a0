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
  assign fetch_index = fetch_pc ^ history_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_index <= '0;
      f2_taken <= 1'b0;
    end else if (fetch_valid) begin
      f2_index <= fetch_index;
      f2_taken <= counter[fetch_index][1];
    end
  end

  // COUNTER TRAINING
  assign train_counter = counter[train_index];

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
      for (int i = 0; i < 512; i++) begin
        counter[i] <= 2'b01;
      end
    end else if (train_valid) begin
      counter[train_index] <= train_result;
    end
  end

endmodule
