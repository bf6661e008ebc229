`timescale 1ns / 1ps

module reset_x_tb;
  import rri_pkg::*;

  localparam real CTRL_PERIOD_NS = 1.0;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_OFFSET_NS = 0.37;
  localparam int CTRL_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int FIRST_WORKING_EDGE = 5;
  localparam int IDLE_CYCLES = 40;

  logic ctrl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  wire req0_valid;
  wire req1_valid;
  wire req2_valid;
  wire req3_valid;
  wire rel_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [SCAN_CHAINS-1:0] scan_out;

  always #(CTRL_PERIOD_NS / 2.0) ctrl_clk = ~ctrl_clk;

  initial begin
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // functional mode, every input idle
  rri dut (
    .ctrl_clk       (ctrl_clk),
    .fab_clk        (fab_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .fab_rst_n      (fab_rst_n),
    .dfi_pc0_valid  (1'b0),
    .dfi_pc0_data   ('0),
    .dfi_pc0_tag    ('0),
    .dfi_pc0_sector (2'b00),
    .dfi_pc1_valid  (1'b0),
    .dfi_pc1_data   ('0),
    .dfi_pc1_tag    ('0),
    .dfi_pc1_sector (2'b00),
    .req0_valid     (req0_valid),
    .req0_credit    (1'b0),
    .req1_valid     (req1_valid),
    .req1_credit    (1'b0),
    .req2_valid     (req2_valid),
    .req2_credit    (1'b0),
    .req3_valid     (req3_valid),
    .req3_credit    (1'b0),
    .rel_valid      (rel_valid),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // control outputs of the top, then the partitions' own valids, which the netlist keeps as ports
  localparam int SIGNALS = 7 + SCAN_CHAINS + 2 * BANKS;
  logic watched [SIGNALS];
  string names [SIGNALS];
  int unknown_cycles [SIGNALS];
  logic first_value [SIGNALS];

  always_comb begin
    watched[0] = req0_valid;
    watched[1] = req1_valid;
    watched[2] = req2_valid;
    watched[3] = req3_valid;
    watched[4] = rel_valid;
    watched[5] = ahb_hreadyout;
    watched[6] = ahb_hresp;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      watched[7 + chain] = scan_out[chain];
    end
    watched[7 + SCAN_CHAINS + 0] = dut.u_bank0.bk_valid;
    watched[7 + SCAN_CHAINS + 1] = dut.u_bank0.rel_valid;
    watched[7 + SCAN_CHAINS + 2] = dut.u_bank1.bk_valid;
    watched[7 + SCAN_CHAINS + 3] = dut.u_bank1.rel_valid;
    watched[7 + SCAN_CHAINS + 4] = dut.u_bank2.bk_valid;
    watched[7 + SCAN_CHAINS + 5] = dut.u_bank2.rel_valid;
    watched[7 + SCAN_CHAINS + 6] = dut.u_bank3.bk_valid;
    watched[7 + SCAN_CHAINS + 7] = dut.u_bank3.rel_valid;
  end

  initial begin
    names[0] = "req0_valid";
    names[1] = "req1_valid";
    names[2] = "req2_valid";
    names[3] = "req3_valid";
    names[4] = "rel_valid";
    names[5] = "ahb_hreadyout";
    names[6] = "ahb_hresp";
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      names[7 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      names[7 + SCAN_CHAINS + 2 * bank] = $sformatf("u_bank%0d.bk_valid", bank);
      names[7 + SCAN_CHAINS + 2 * bank + 1] = $sformatf("u_bank%0d.rel_valid", bank);
    end
  end

  // both resets at their minimum lengths from time zero, each released at a falling edge
  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
  end

  initial begin
    int passed;
    int failed;
    repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    if (fab_rst_n !== 1'b1) begin
      $fatal(1, "reset_x_tb: fab_rst_n still low at the ctrl release");
    end

    // from E5 on, sampled at each falling edge
    repeat (FIRST_WORKING_EDGE) @(posedge ctrl_clk);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge ctrl_clk);
      for (int index = 0; index < SIGNALS; index++) begin
        if (cycle == 0) begin
          first_value[index] = watched[index];
        end
        if ($isunknown(watched[index])) begin
          unknown_cycles[index]++;
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("known    %s: %b from E5 for %0d cycles", names[index], first_value[index], IDLE_CYCLES);
        passed++;
      end else begin
        $display("UNKNOWN  %s: %b at E5, unknown in %0d of %0d cycles", names[index], first_value[index],
                 unknown_cycles[index], IDLE_CYCLES);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_x_tb: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
