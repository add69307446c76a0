`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 200;   // bits checked after each chain has filled
  localparam int LENGTH_MAX = 8192;

  // CLOCKS
  // Both clocks run at the shift period. The ring clock is offset so that
  // the two domains never share an edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #25.0 clk = ~clk;

  initial begin
    #12.5;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  igloo_ifu dut (
    .clk                    (clk),
    .rst_n                  (1'b1),
    .ring_clk               (ring_clk),
    .ring_rst_n             (1'b1),
    .dec_valid              (),
    .dec_ready              (1'b0),
    .dec_pc                 (),
    .dec_data               (),
    .dec_fault              (),
    .dec_pred_taken         (),
    .dec_pred_slot          (),
    .dec_pred_target        (),
    .dec_pred_gshare_index  (),
    .dec_pred_ras_ptr       (),
    .ex_redirect_valid      (1'b0),
    .ex_redirect_pc         ('0),
    .ex_update_valid        (1'b0),
    .ex_update_pc           ('0),
    .ex_update_slot         ('0),
    .ex_update_type         ('0),
    .ex_update_taken        (1'b0),
    .ex_update_clear        (1'b0),
    .ex_update_target       ('0),
    .ex_update_gshare_index ('0),
    .ex_update_ras_ptr      ('0),
    .ex_invalidate          (1'b0),
    .ex_wfi                 (1'b0),
    .axi_arvalid            (),
    .axi_arready            (1'b0),
    .axi_araddr             (),
    .axi_arlen              (),
    .axi_arsize             (),
    .axi_arburst            (),
    .axi_rvalid             (1'b0),
    .axi_rready             (),
    .axi_rdata              ('0),
    .axi_rresp              ('0),
    .axi_rlast              (1'b0),
    .ring_in_valid          (1'b0),
    .ring_in_data           ('0),
    .ring_out_valid         (),
    .ring_out_data          (),
    .ring_node_id           (4'h5),
    .scan_en                (1'b1),
    .test_mode              (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // EXPECTED LENGTHS
  int length [CHAINS];
  bit inverted [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int flip;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > LENGTH_MAX) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      inverted[chain] = $value$plusargs(name, flip) && flip != 0;
    end
  end

  // SHIFT
  // Every chain gets its own pseudo-random stream. The bit presented before
  // edge n must appear on scan_out before edge n + length.
  bit sent [CHAINS][LENGTH_MAX + EXTRA];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [31:0] state [CHAINS];

  task automatic shift_chain(int chain);
    int edges;
    bit expected;
    edges = length[chain] + EXTRA;
    state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    for (int cycle = 0; cycle < edges; cycle++) begin
      if (chain < 7)
        @(negedge clk);
      else
        @(negedge ring_clk);
      if (cycle >= length[chain]) begin
        expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("chain %0d: bit %0d left as %b, %b expected", chain, cycle - length[chain], scan_out[chain], expected);
          errors[chain]++;
        end
      end
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      sent[chain][cycle] = state[chain][0];
      scan_in[chain] = state[chain][0];
    end
  endtask

  initial begin
    int failed;
    #1;
    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string domain;
      domain = chain < 7 ? "clk" : "ring_clk";
      $display("chain %0d: %0d flops on %0s, %0d of %0d bits wrong", chain, length[chain], domain,
               errors[chain], checked[chain]);
      if (errors[chain] != 0 || checked[chain] != EXTRA)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
