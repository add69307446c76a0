`timescale 1ns / 1ps
module reset_x_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial forever #4.1665 clk = ~clk;

  initial begin
    #3.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DESIGN
  // Every input sits at its idle value. The ring node strap is a nonzero id.
  logic        dec_valid;
  logic [31:1] dec_pc;
  logic [63:0] dec_data;
  logic        dec_fault;
  logic        dec_pred_taken;
  logic [1:0]  dec_pred_slot;
  logic [31:1] dec_pred_target;
  logic [8:0]  dec_pred_gshare_index;
  logic [2:0]  dec_pred_ras_ptr;
  logic        axi_arvalid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  igloo_ifu dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .dec_valid              (dec_valid),
    .dec_ready              (1'b0),
    .dec_pc                 (dec_pc),
    .dec_data               (dec_data),
    .dec_fault              (dec_fault),
    .dec_pred_taken         (dec_pred_taken),
    .dec_pred_slot          (dec_pred_slot),
    .dec_pred_target        (dec_pred_target),
    .dec_pred_gshare_index  (dec_pred_gshare_index),
    .dec_pred_ras_ptr       (dec_pred_ras_ptr),
    .ex_redirect_valid      (1'b0),
    .ex_redirect_pc         (31'h0),
    .ex_update_valid        (1'b0),
    .ex_update_pc           (29'h0),
    .ex_update_slot         (2'h0),
    .ex_update_type         (2'h0),
    .ex_update_taken        (1'b0),
    .ex_update_clear        (1'b0),
    .ex_update_target       (31'h0),
    .ex_update_gshare_index (9'h0),
    .ex_update_ras_ptr      (3'h0),
    .ex_invalidate          (1'b0),
    .ex_wfi                 (1'b0),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (1'b0),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (1'b0),
    .axi_rready             (axi_rready),
    .axi_rdata              (64'h0),
    .axi_rresp              (2'h0),
    .axi_rlast              (1'b0),
    .ring_in_valid          (1'b0),
    .ring_in_data           (8'h00),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .ring_node_id           (4'h5),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (8'h00),
    .scan_out               (scan_out)
  );

  // CHECKS
  // Control outputs are the single-bit outputs, held to 0 or 1 in every
  // checked cycle. Unknown bits on the buses are counted and printed.
  logic [5:0] control;
  assign control = {dec_valid, dec_fault, dec_pred_taken, axi_arvalid, axi_rready, ring_out_valid};
  string names [6];

  initial begin
    names[0] = "dec_valid";
    names[1] = "dec_fault";
    names[2] = "dec_pred_taken";
    names[3] = "axi_arvalid";
    names[4] = "axi_rready";
    names[5] = "ring_out_valid";
  end

  bit checking = 0;
  string phase = "power-up";
  int unknown [6];
  int checked = 0;
  int bus_unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < 6; i++) begin
        if (control[5 - i] !== 1'b0 && control[5 - i] !== 1'b1) begin
          if (unknown[i] == 0)
            $display("%s is %b at %0.1f ns, %s", names[i], control[5 - i], $realtime, phase);
          unknown[i]++;
        end
      end
      // Icarus misreads $isunknown of a concatenation, so the reduction is used.
      if (^{dec_pc, dec_data, dec_pred_slot, dec_pred_target, dec_pred_gshare_index, dec_pred_ras_ptr,
            axi_araddr, axi_arlen, axi_arsize, axi_arburst, ring_out_data, scan_out} === 1'bx)
        bus_unknown++;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // SEQUENCE
  // Both resets from power-up, then each reset alone. Outputs are checked
  // from the fourth cycle of each reset until the next one starts, which
  // covers the invalidate walk and the ring's resend of the configuration.
  initial begin
    int failed;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(4);
    checking = 1;
    core_cycles(20);
    phase = "after both resets";
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(700);

    phase = "in and after a core reset alone";
    @(negedge clk);
    checking = 0;
    rst_n = 1'b0;
    core_cycles(4);
    checking = 1;
    core_cycles(20);
    rst_n = 1'b1;
    core_cycles(700);

    phase = "in and after a ring reset alone";
    @(negedge ring_clk);
    checking = 0;
    ring_rst_n = 1'b0;
    core_cycles(4);
    checking = 1;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_cycles(700);

    failed = 0;
    for (int i = 0; i < 6; i++) begin
      $display("%-15s unknown in %0d of %0d checked cycles", names[i], unknown[i], checked);
      if (unknown[i] != 0)
        failed++;
    end
    $display("bus outputs with an unknown bit in %0d of %0d checked cycles", bus_unknown, checked);
    if (failed != 0)
      $display("RESET X FAIL: %0d of 6 control outputs unknown after reset", failed);
    else
      $display("RESET X PASS: 6 control outputs known in %0d cycles", checked);
    $finish;
  end

endmodule
