`timescale 1ns / 1ps

module lockstep_tb;
  import rri_pkg::*;

  localparam int B0 = 0;
  localparam int W1 = 1;
  localparam int TAGS = BANKS * SLOTS;

  localparam real CTRL_PERIOD_NS = 1.0;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_OFFSET_NS = 0.37;

  localparam int CTRL_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int ACCEPT_DELAY = 5;
  localparam int INITIAL_CREDITS = 16;
  localparam int CREDIT_LATENCY = 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int DRAIN_CYCLES = 600;
  localparam int SWEEP_LIMIT = 4000;

  class lockstep_random;
    bit [31:0] state;

    function new(input int unsigned seed);
      state = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function bit [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(input int limit);
      return int'(word() % limit);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [SECTOR_BITS-1:0] sector();
      logic [SECTOR_BITS-1:0] value;
      for (int part = 0; part < SECTOR_BITS / 32; part++) begin
        value[32*part +: 32] = word();
      end
      return value;
    endfunction
  endclass

  typedef struct {
    logic [TAG_BITS-1:0]    tag;
    logic [1:0]             sector;
    logic [SECTOR_BITS-1:0] data;
  } dfi_sector_t;

  // inputs, shared by both copies
  logic ctrl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ctrl_rst_n;
  logic fab_rst_n;
  logic dfi_valid [2];
  logic [SECTOR_BITS-1:0] dfi_data [2];
  logic [TAG_BITS-1:0] dfi_tag [2];
  logic [1:0] dfi_sector [2];
  logic [REQUESTERS-1:0] req_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;

  // outputs of each copy
  wire req_valid [2][REQUESTERS];
  wire [SECTOR_BITS-1:0] req_data [2][REQUESTERS];
  wire [TAG_BITS-1:0] req_tag [2][REQUESTERS];
  wire [1:0] req_sector [2][REQUESTERS];
  wire [1:0] req_status [2][REQUESTERS];
  wire rel_valid [2];
  wire [TAG_BITS-1:0] rel_tag [2];
  wire [31:0] ahb_hrdata [2];
  wire ahb_hreadyout [2];
  wire ahb_hresp [2];
  wire [SCAN_CHAINS-1:0] scan_out [2];

  // B0 is the reference: the bus master and the requesters follow its outputs
  wire ahb_hready = ahb_hreadyout[B0];

  always #(CTRL_PERIOD_NS / 2.0) ctrl_clk = ~ctrl_clk;

  initial begin
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  int ctrl_cycle = 0;
  int fab_cycle = 0;

  always @(posedge ctrl_clk) begin
    ctrl_cycle <= ctrl_cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  b0_rri u_b0 (
    .ctrl_clk       (ctrl_clk),
    .fab_clk        (fab_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .fab_rst_n      (fab_rst_n),
    .dfi_pc0_valid  (dfi_valid[0]),
    .dfi_pc0_data   (dfi_data[0]),
    .dfi_pc0_tag    (dfi_tag[0]),
    .dfi_pc0_sector (dfi_sector[0]),
    .dfi_pc1_valid  (dfi_valid[1]),
    .dfi_pc1_data   (dfi_data[1]),
    .dfi_pc1_tag    (dfi_tag[1]),
    .dfi_pc1_sector (dfi_sector[1]),
    .req0_valid     (req_valid[B0][0]),
    .req0_data      (req_data[B0][0]),
    .req0_tag       (req_tag[B0][0]),
    .req0_sector    (req_sector[B0][0]),
    .req0_status    (req_status[B0][0]),
    .req0_credit    (req_credit[0]),
    .req1_valid     (req_valid[B0][1]),
    .req1_data      (req_data[B0][1]),
    .req1_tag       (req_tag[B0][1]),
    .req1_sector    (req_sector[B0][1]),
    .req1_status    (req_status[B0][1]),
    .req1_credit    (req_credit[1]),
    .req2_valid     (req_valid[B0][2]),
    .req2_data      (req_data[B0][2]),
    .req2_tag       (req_tag[B0][2]),
    .req2_sector    (req_sector[B0][2]),
    .req2_status    (req_status[B0][2]),
    .req2_credit    (req_credit[2]),
    .req3_valid     (req_valid[B0][3]),
    .req3_data      (req_data[B0][3]),
    .req3_tag       (req_tag[B0][3]),
    .req3_sector    (req_sector[B0][3]),
    .req3_status    (req_status[B0][3]),
    .req3_credit    (req_credit[3]),
    .rel_valid      (rel_valid[B0]),
    .rel_tag        (rel_tag[B0]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata[B0]),
    .ahb_hreadyout  (ahb_hreadyout[B0]),
    .ahb_hresp      (ahb_hresp[B0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[B0])
  );

  rri u_w1 (
    .ctrl_clk       (ctrl_clk),
    .fab_clk        (fab_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .fab_rst_n      (fab_rst_n),
    .dfi_pc0_valid  (dfi_valid[0]),
    .dfi_pc0_data   (dfi_data[0]),
    .dfi_pc0_tag    (dfi_tag[0]),
    .dfi_pc0_sector (dfi_sector[0]),
    .dfi_pc1_valid  (dfi_valid[1]),
    .dfi_pc1_data   (dfi_data[1]),
    .dfi_pc1_tag    (dfi_tag[1]),
    .dfi_pc1_sector (dfi_sector[1]),
    .req0_valid     (req_valid[W1][0]),
    .req0_data      (req_data[W1][0]),
    .req0_tag       (req_tag[W1][0]),
    .req0_sector    (req_sector[W1][0]),
    .req0_status    (req_status[W1][0]),
    .req0_credit    (req_credit[0]),
    .req1_valid     (req_valid[W1][1]),
    .req1_data      (req_data[W1][1]),
    .req1_tag       (req_tag[W1][1]),
    .req1_sector    (req_sector[W1][1]),
    .req1_status    (req_status[W1][1]),
    .req1_credit    (req_credit[1]),
    .req2_valid     (req_valid[W1][2]),
    .req2_data      (req_data[W1][2]),
    .req2_tag       (req_tag[W1][2]),
    .req2_sector    (req_sector[W1][2]),
    .req2_status    (req_status[W1][2]),
    .req2_credit    (req_credit[2]),
    .req3_valid     (req_valid[W1][3]),
    .req3_data      (req_data[W1][3]),
    .req3_tag       (req_tag[W1][3]),
    .req3_sector    (req_sector[W1][3]),
    .req3_status    (req_status[W1][3]),
    .req3_credit    (req_credit[3]),
    .rel_valid      (rel_valid[W1]),
    .rel_tag        (rel_tag[W1]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata[W1]),
    .ahb_hreadyout  (ahb_hreadyout[W1]),
    .ahb_hresp      (ahb_hresp[W1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[W1])
  );

  // every output in every cycle
  int ctrl_compared = 0;
  int fab_compared = 0;

  function automatic void compare(input string port, input string domain, input int cycle,
                                  input logic [SECTOR_BITS-1:0] b0_value, input logic [SECTOR_BITS-1:0] w1_value);
    assert (w1_value === b0_value)
    else $fatal(1, "output %s differs in %s cycle %0d: B0 %0h, W1 %0h", port, domain, cycle, b0_value, w1_value);
  endfunction

  function automatic void compare_outputs(input string domain, input int cycle);
    for (int port = 0; port < REQUESTERS; port++) begin
      if (req_valid[W1][port] !== req_valid[B0][port] || req_data[W1][port] !== req_data[B0][port]
          || req_tag[W1][port] !== req_tag[B0][port] || req_sector[W1][port] !== req_sector[B0][port]
          || req_status[W1][port] !== req_status[B0][port]) begin
        compare($sformatf("req%0d_valid", port), domain, cycle, req_valid[B0][port], req_valid[W1][port]);
        compare($sformatf("req%0d_data", port), domain, cycle, req_data[B0][port], req_data[W1][port]);
        compare($sformatf("req%0d_tag", port), domain, cycle, req_tag[B0][port], req_tag[W1][port]);
        compare($sformatf("req%0d_sector", port), domain, cycle, req_sector[B0][port], req_sector[W1][port]);
        compare($sformatf("req%0d_status", port), domain, cycle, req_status[B0][port], req_status[W1][port]);
      end
    end
    compare("rel_valid", domain, cycle, rel_valid[B0], rel_valid[W1]);
    compare("rel_tag", domain, cycle, rel_tag[B0], rel_tag[W1]);
    compare("ahb_hrdata", domain, cycle, ahb_hrdata[B0], ahb_hrdata[W1]);
    compare("ahb_hreadyout", domain, cycle, ahb_hreadyout[B0], ahb_hreadyout[W1]);
    compare("ahb_hresp", domain, cycle, ahb_hresp[B0], ahb_hresp[W1]);
    compare("scan_out", domain, cycle, scan_out[B0], scan_out[W1]);
  endfunction

  // Outputs are compared at the falling edges of both clocks, where no input and no register
  // moves, so the order in which the simulator updates the two copies cannot show as a difference.
  always @(negedge ctrl_clk) begin
    compare_outputs("ctrl", ctrl_cycle);
    ctrl_compared++;
  end

  always @(negedge fab_clk) begin
    compare_outputs("fab", fab_cycle);
    fab_compared++;
  end

  // spine inputs of every bank, indexed by copy, bank and pseudo-channel, and W1's valids
  logic w1_spine_valid [BANKS][2];
  logic [SLOT_BITS-1:0] spine_slot [2][BANKS][2];
  logic [1:0] spine_sector [2][BANKS][2];
  logic [SECTOR_BITS-1:0] spine_data [2][BANKS][2];
  logic [CHECK_BITS-1:0] spine_check [2][BANKS][2];

  assign w1_spine_valid[0][0] = u_w1.u_bank0.sp_pc0_valid;
  assign w1_spine_valid[0][1] = u_w1.u_bank0.sp_pc1_valid;
  assign w1_spine_valid[1][0] = u_w1.u_bank1.sp_pc0_valid;
  assign w1_spine_valid[1][1] = u_w1.u_bank1.sp_pc1_valid;
  assign w1_spine_valid[2][0] = u_w1.u_bank2.sp_pc0_valid;
  assign w1_spine_valid[2][1] = u_w1.u_bank2.sp_pc1_valid;
  assign w1_spine_valid[3][0] = u_w1.u_bank3.sp_pc0_valid;
  assign w1_spine_valid[3][1] = u_w1.u_bank3.sp_pc1_valid;

  assign spine_slot[B0][0][0] = u_b0.u_bank0.sp_pc0_slot;
  assign spine_slot[B0][0][1] = u_b0.u_bank0.sp_pc1_slot;
  assign spine_slot[B0][1][0] = u_b0.u_bank1.sp_pc0_slot;
  assign spine_slot[B0][1][1] = u_b0.u_bank1.sp_pc1_slot;
  assign spine_slot[B0][2][0] = u_b0.u_bank2.sp_pc0_slot;
  assign spine_slot[B0][2][1] = u_b0.u_bank2.sp_pc1_slot;
  assign spine_slot[B0][3][0] = u_b0.u_bank3.sp_pc0_slot;
  assign spine_slot[B0][3][1] = u_b0.u_bank3.sp_pc1_slot;
  assign spine_slot[W1][0][0] = u_w1.u_bank0.sp_pc0_slot;
  assign spine_slot[W1][0][1] = u_w1.u_bank0.sp_pc1_slot;
  assign spine_slot[W1][1][0] = u_w1.u_bank1.sp_pc0_slot;
  assign spine_slot[W1][1][1] = u_w1.u_bank1.sp_pc1_slot;
  assign spine_slot[W1][2][0] = u_w1.u_bank2.sp_pc0_slot;
  assign spine_slot[W1][2][1] = u_w1.u_bank2.sp_pc1_slot;
  assign spine_slot[W1][3][0] = u_w1.u_bank3.sp_pc0_slot;
  assign spine_slot[W1][3][1] = u_w1.u_bank3.sp_pc1_slot;

  assign spine_sector[B0][0][0] = u_b0.u_bank0.sp_pc0_sector;
  assign spine_sector[B0][0][1] = u_b0.u_bank0.sp_pc1_sector;
  assign spine_sector[B0][1][0] = u_b0.u_bank1.sp_pc0_sector;
  assign spine_sector[B0][1][1] = u_b0.u_bank1.sp_pc1_sector;
  assign spine_sector[B0][2][0] = u_b0.u_bank2.sp_pc0_sector;
  assign spine_sector[B0][2][1] = u_b0.u_bank2.sp_pc1_sector;
  assign spine_sector[B0][3][0] = u_b0.u_bank3.sp_pc0_sector;
  assign spine_sector[B0][3][1] = u_b0.u_bank3.sp_pc1_sector;
  assign spine_sector[W1][0][0] = u_w1.u_bank0.sp_pc0_sector;
  assign spine_sector[W1][0][1] = u_w1.u_bank0.sp_pc1_sector;
  assign spine_sector[W1][1][0] = u_w1.u_bank1.sp_pc0_sector;
  assign spine_sector[W1][1][1] = u_w1.u_bank1.sp_pc1_sector;
  assign spine_sector[W1][2][0] = u_w1.u_bank2.sp_pc0_sector;
  assign spine_sector[W1][2][1] = u_w1.u_bank2.sp_pc1_sector;
  assign spine_sector[W1][3][0] = u_w1.u_bank3.sp_pc0_sector;
  assign spine_sector[W1][3][1] = u_w1.u_bank3.sp_pc1_sector;

  assign spine_data[B0][0][0] = u_b0.u_bank0.sp_pc0_data;
  assign spine_data[B0][0][1] = u_b0.u_bank0.sp_pc1_data;
  assign spine_data[B0][1][0] = u_b0.u_bank1.sp_pc0_data;
  assign spine_data[B0][1][1] = u_b0.u_bank1.sp_pc1_data;
  assign spine_data[B0][2][0] = u_b0.u_bank2.sp_pc0_data;
  assign spine_data[B0][2][1] = u_b0.u_bank2.sp_pc1_data;
  assign spine_data[B0][3][0] = u_b0.u_bank3.sp_pc0_data;
  assign spine_data[B0][3][1] = u_b0.u_bank3.sp_pc1_data;
  assign spine_data[W1][0][0] = u_w1.u_bank0.sp_pc0_data;
  assign spine_data[W1][0][1] = u_w1.u_bank0.sp_pc1_data;
  assign spine_data[W1][1][0] = u_w1.u_bank1.sp_pc0_data;
  assign spine_data[W1][1][1] = u_w1.u_bank1.sp_pc1_data;
  assign spine_data[W1][2][0] = u_w1.u_bank2.sp_pc0_data;
  assign spine_data[W1][2][1] = u_w1.u_bank2.sp_pc1_data;
  assign spine_data[W1][3][0] = u_w1.u_bank3.sp_pc0_data;
  assign spine_data[W1][3][1] = u_w1.u_bank3.sp_pc1_data;

  assign spine_check[B0][0][0] = u_b0.u_bank0.sp_pc0_check;
  assign spine_check[B0][0][1] = u_b0.u_bank0.sp_pc1_check;
  assign spine_check[B0][1][0] = u_b0.u_bank1.sp_pc0_check;
  assign spine_check[B0][1][1] = u_b0.u_bank1.sp_pc1_check;
  assign spine_check[B0][2][0] = u_b0.u_bank2.sp_pc0_check;
  assign spine_check[B0][2][1] = u_b0.u_bank2.sp_pc1_check;
  assign spine_check[B0][3][0] = u_b0.u_bank3.sp_pc0_check;
  assign spine_check[B0][3][1] = u_b0.u_bank3.sp_pc1_check;
  assign spine_check[W1][0][0] = u_w1.u_bank0.sp_pc0_check;
  assign spine_check[W1][0][1] = u_w1.u_bank0.sp_pc1_check;
  assign spine_check[W1][1][0] = u_w1.u_bank1.sp_pc0_check;
  assign spine_check[W1][1][1] = u_w1.u_bank1.sp_pc1_check;
  assign spine_check[W1][2][0] = u_w1.u_bank2.sp_pc0_check;
  assign spine_check[W1][2][1] = u_w1.u_bank2.sp_pc1_check;
  assign spine_check[W1][3][0] = u_w1.u_bank3.sp_pc0_check;
  assign spine_check[W1][3][1] = u_w1.u_bank3.sp_pc1_check;

  // capture registers of each pseudo-channel
  logic w1_capture_valid [2];
  logic [SECTOR_BITS-1:0] capture_data [2][2];
  logic [TAG_BITS-1:0] capture_tag [2][2];
  logic [1:0] capture_sector [2][2];

  assign w1_capture_valid[0] = u_w1.u_dfi_capture0.capture_valid;
  assign w1_capture_valid[1] = u_w1.u_dfi_capture1.capture_valid;

  assign capture_data[B0][0] = u_b0.u_dfi_capture0.capture_data;
  assign capture_data[B0][1] = u_b0.u_dfi_capture1.capture_data;
  assign capture_data[W1][0] = u_w1.u_dfi_capture0.capture_data;
  assign capture_data[W1][1] = u_w1.u_dfi_capture1.capture_data;
  assign capture_tag[B0][0] = u_b0.u_dfi_capture0.capture_tag;
  assign capture_tag[B0][1] = u_b0.u_dfi_capture1.capture_tag;
  assign capture_tag[W1][0] = u_w1.u_dfi_capture0.capture_tag;
  assign capture_tag[W1][1] = u_w1.u_dfi_capture1.capture_tag;
  assign capture_sector[B0][0] = u_b0.u_dfi_capture0.capture_sector;
  assign capture_sector[B0][1] = u_b0.u_dfi_capture1.capture_sector;
  assign capture_sector[W1][0] = u_w1.u_dfi_capture0.capture_sector;
  assign capture_sector[W1][1] = u_w1.u_dfi_capture1.capture_sector;

  // held registers read only under their valid
  int spine_checked [BANKS][2];
  int capture_checked [2];
  int held_apart = 0;

  function automatic void check_held(input string register, input int cycle,
                                     input logic [SECTOR_BITS-1:0] b0_value, input logic [SECTOR_BITS-1:0] w1_value);
    assert (w1_value === b0_value)
    else $fatal(1, "%s differs under its valid in ctrl cycle %0d: B0 %0h, W1 %0h", register, cycle, b0_value, w1_value);
  endfunction

  // The values are those that the registers behind them load at the next rising edge.
  always @(negedge ctrl_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (w1_spine_valid[bank][channel] === 1'b1) begin
          check_held($sformatf("u_bank%0d.sp_pc%0d_slot", bank, channel), ctrl_cycle,
                     spine_slot[B0][bank][channel], spine_slot[W1][bank][channel]);
          check_held($sformatf("u_bank%0d.sp_pc%0d_sector", bank, channel), ctrl_cycle,
                     spine_sector[B0][bank][channel], spine_sector[W1][bank][channel]);
          check_held($sformatf("u_bank%0d.sp_pc%0d_data", bank, channel), ctrl_cycle,
                     spine_data[B0][bank][channel], spine_data[W1][bank][channel]);
          check_held($sformatf("u_bank%0d.sp_pc%0d_check", bank, channel), ctrl_cycle,
                     spine_check[B0][bank][channel], spine_check[W1][bank][channel]);
          spine_checked[bank][channel]++;
        end else if (spine_data[W1][bank][channel] !== spine_data[B0][bank][channel]) begin
          held_apart++;
        end
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (w1_capture_valid[channel] === 1'b1) begin
        check_held($sformatf("u_dfi_capture%0d.capture_data", channel), ctrl_cycle,
                   capture_data[B0][channel], capture_data[W1][channel]);
        check_held($sformatf("u_dfi_capture%0d.capture_tag", channel), ctrl_cycle,
                   capture_tag[B0][channel], capture_tag[W1][channel]);
        check_held($sformatf("u_dfi_capture%0d.capture_sector", channel), ctrl_cycle,
                   capture_sector[B0][channel], capture_sector[W1][channel]);
        capture_checked[channel]++;
      end else if (capture_data[W1][channel] !== capture_data[B0][channel]) begin
        held_apart++;
      end
    end
  end

  // Held registers load only with a beat for them, so a gate that opens too often fails here
  // although the outputs and the reads above still agree. The enables are taken from B0's
  // capture registers and the DFI inputs, not from W1's gates.
  logic [SECTOR_BITS-1:0] copy_data_before [2][2];
  logic [CHECK_BITS-1:0] copy_check_before [2][2];
  logic [SECTOR_BITS-1:0] capture_before [2];
  logic copy_loads [2][2];
  logic capture_loads [2];
  logic hold_armed = 1'b0;
  int copy_held [2][2];
  int capture_held [2];

  always @(negedge ctrl_clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (hold_armed && copy_loads[channel][pair] === 1'b0) begin
          assert (spine_data[W1][2 * pair][channel] === copy_data_before[channel][pair]
                  && spine_check[W1][2 * pair][channel] === copy_check_before[channel][pair])
          else $fatal(1, "u_dfi_encode%0d copy of pair %0d loaded without a beat for its pair in ctrl cycle %0d",
                      channel, pair, ctrl_cycle);
          copy_held[channel][pair]++;
        end
        copy_data_before[channel][pair] = spine_data[W1][2 * pair][channel];
        copy_check_before[channel][pair] = spine_check[W1][2 * pair][channel];
        copy_loads[channel][pair] = !(u_b0_capture_valid(channel) === 1'b0)
                                    && !(capture_tag[B0][channel][1] === 1'(1 - pair));
      end
      // the DFI inputs change just after this edge, so they still hold what the last rising edge took
      capture_loads[channel] = !(dfi_valid[channel] === 1'b0);
      if (hold_armed && capture_loads[channel] === 1'b0) begin
        assert (capture_data[W1][channel] === capture_before[channel])
        else $fatal(1, "u_dfi_capture%0d loaded while dfi_valid was low in ctrl cycle %0d", channel, ctrl_cycle);
        capture_held[channel]++;
      end
      capture_before[channel] = capture_data[W1][channel];
    end
    hold_armed = 1'b1;
  end

  function automatic logic u_b0_capture_valid(input int channel);
    return channel == 0 ? u_b0.u_dfi_capture0.capture_valid : u_b0.u_dfi_capture1.capture_valid;
  endfunction

  // traffic settings of the current phase
  lockstep_random traffic;
  lockstep_random bus;
  int gap_percent;
  int window;
  int dup_percent;
  int junk_percent;
  int noise_percent;
  bit [BANKS-1:0] bank_mask;
  bit [REQUESTERS-1:0] requester_mask;
  int hot_tags [$];
  bit running;
  int access_percent;

  // scheduler
  bit busy [TAGS];
  dfi_sector_t queue [2][$];
  int accept_edge;

  // requesters
  int initial_left [REQUESTERS];
  int due [REQUESTERS][$];
  int stall_percent [REQUESTERS];
  int burst_limit [REQUESTERS];
  int burst_left [REQUESTERS];
  bit burst_stalled [REQUESTERS];
  bit stopped [REQUESTERS];

  // figures of the run
  int sectors_sent = 0;
  int beats [REQUESTERS];
  int releases = 0;
  int ctrl_resets = 0;
  int fab_resets = 0;
  int register_reads = 0;
  int register_writes = 0;
  int error_responses = 0;

  function automatic bit accepting(input int edge_number);
    return ctrl_rst_n === 1'b1 && edge_number >= accept_edge;
  endfunction

  function automatic void flush();
    queue[0].delete();
    queue[1].delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      busy[tag] = 1'b0;
    end
    for (int port = 0; port < REQUESTERS; port++) begin
      initial_left[port] = INITIAL_CREDITS;
      due[port].delete();
      burst_left[port] = 0;
      burst_stalled[port] = 1'b0;
    end
  endfunction

  function automatic int pick_tag();
    int candidates [$];
    if (hot_tags.size() != 0) begin
      foreach (hot_tags[index]) begin
        if (!busy[hot_tags[index]]) begin
          candidates.push_back(hot_tags[index]);
        end
      end
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (!busy[tag] && bank_mask[tag % BANKS] && requester_mask[(tag / BANKS) % REQUESTERS]) begin
          candidates.push_back(tag);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[traffic.below(candidates.size())];
  endfunction

  // a new line's sectors 0 and 1 go to pseudo-channel 0 and sectors 2 and 3 to pseudo-channel 1,
  // each pair in either order
  function automatic void refill();
    int tag;
    int first;
    dfi_sector_t item;
    while (running && queue[0].size() < QUEUE_DEPTH && queue[1].size() < QUEUE_DEPTH) begin
      tag = pick_tag();
      if (tag < 0) begin
        return;
      end
      busy[tag] = 1'b1;
      for (int channel = 0; channel < 2; channel++) begin
        first = traffic.below(2);
        for (int step = 0; step < 2; step++) begin
          item.tag = TAG_BITS'(tag);
          item.sector = 2'(2 * channel + (first ^ step));
          item.data = traffic.sector();
          queue[channel].push_back(item);
        end
      end
    end
  endfunction

  function automatic bit next_sector(input int channel, output dfi_sector_t item);
    int index;
    if (queue[channel].size() == 0 || traffic.chance(gap_percent)) begin
      return 1'b0;
    end
    index = traffic.below((queue[channel].size() < window) ? queue[channel].size() : window);
    item = queue[channel][index];
    queue[channel].delete(index);
    if (traffic.chance(dup_percent)) begin
      dfi_sector_t copy;
      copy = item;
      copy.data = traffic.sector();
      queue[channel].push_front(copy);
    end
    return 1'b1;
  endfunction

  // Sectors and credit pulses sampled before E5 are dropped by the block, so random ones are
  // driven there on purpose.
  function automatic void drive_sectors(input int edge_number);
    dfi_sector_t item;
    bit valid;
    for (int channel = 0; channel < 2; channel++) begin
      valid = 1'b0;
      if (accepting(edge_number)) begin
        if (traffic.chance(junk_percent)) begin
          item.tag = TAG_BITS'(traffic.word());
          item.sector = {~channel[0], traffic.chance(50)};
          item.data = traffic.sector();
          valid = 1'b1;
        end else begin
          valid = next_sector(channel, item);
        end
      end else if (traffic.chance(noise_percent)) begin
        item.tag = TAG_BITS'(traffic.word());
        item.sector = {channel[0], traffic.chance(50)};
        item.data = traffic.sector();
        valid = 1'b1;
      end
      if (!valid) begin
        item.tag = TAG_BITS'(traffic.word());
        item.sector = 2'(traffic.word());
        item.data = traffic.sector();
      end
      dfi_valid[channel] = valid;
      dfi_data[channel] = item.data;
      dfi_tag[channel] = item.tag;
      dfi_sector[channel] = item.sector;
      sectors_sent += valid;
    end
  endfunction

  function automatic bit credit_pulse(input int port, input int edge_number);
    if (!accepting(edge_number)) begin
      return traffic.chance(noise_percent);
    end
    if (stopped[port]) begin
      return 1'b0;
    end
    if (burst_limit[port] > 0) begin
      if (burst_left[port] == 0) begin
        burst_stalled[port] = !burst_stalled[port];
        burst_left[port] = 1 + traffic.below(burst_limit[port]);
      end
      burst_left[port]--;
      if (burst_stalled[port]) begin
        return 1'b0;
      end
    end
    if (traffic.chance(stall_percent[port])) begin
      return 1'b0;
    end
    if (initial_left[port] > 0) begin
      initial_left[port]--;
      return 1'b1;
    end
    if (due[port].size() != 0 && due[port][0] <= edge_number) begin
      void'(due[port].pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // beats and releases of the reference copy, seen half a cycle after their edge
  function automatic void watch_ports(input int edge_number);
    if (!accepting(edge_number)) begin
      return;
    end
    for (int port = 0; port < REQUESTERS; port++) begin
      if (req_valid[B0][port] === 1'b1) begin
        due[port].push_back(edge_number + CREDIT_LATENCY);
        beats[port]++;
      end
    end
    if (rel_valid[B0] === 1'b1) begin
      busy[rel_tag[B0]] = 1'b0;
      releases++;
    end
  endfunction

  function automatic void drive_ctrl(input int edge_number);
    if (edge_number == accept_edge) begin
      flush();
    end
    if (accepting(edge_number)) begin
      refill();
    end
    for (int port = 0; port < REQUESTERS; port++) begin
      req_credit[port] = credit_pulse(port, edge_number);
    end
    drive_sectors(edge_number);
    watch_ports(edge_number);
    scan_in = SCAN_CHAINS'(traffic.word());
  endfunction

  // register slave master
  typedef enum {
    BUS_IDLE,
    BUS_ADDRESS,
    BUS_DATA
  } bus_state_t;

  localparam int MAPPED = 10;

  bus_state_t bus_state = BUS_IDLE;
  bit bus_was_reset = 1'b0;
  bit bus_write;
  bit bus_legal;
  int sweep_next = -1;

  task automatic bus_idle();
    ahb_hsel = bus.chance(50);
    ahb_htrans = ahb_hsel ? 2'b00 : 2'(bus.below(3) & 2'b10);
    ahb_haddr = 12'(bus.word());
    ahb_hwrite = bus.chance(50);
    ahb_hsize = 3'(bus.word());
  endtask

  // mostly reads of the map, some writes that clear counters and status, and some accesses
  // that take an ERROR response
  task automatic bus_address();
    int choice;
    ahb_hsel = 1'b1;
    ahb_htrans = bus.chance(80) ? 2'b10 : 2'b11;
    ahb_hsize = 3'b010;
    ahb_hwrite = 1'b0;
    if (sweep_next >= 0) begin
      ahb_haddr = 12'(4 * sweep_next);
      sweep_next = (sweep_next + 1 < MAPPED) ? sweep_next + 1 : -2;
    end else begin
      choice = bus.below(100);
      ahb_haddr = 12'(4 * bus.below(MAPPED));
      if (choice < 8) begin
        ahb_hwrite = 1'b1;
        ahb_haddr = bus.chance(50) ? REG_STATUS : 12'(REG_CORR_COUNT + 4 * bus.below(3));
      end else if (choice < 14) begin
        ahb_haddr = 12'(bus.word()) & 12'hffc;
      end else if (choice < 18) begin
        ahb_hsize = bus.chance(50) ? 3'b001 : 3'b011;
      end else if (choice < 20) begin
        ahb_haddr = ahb_haddr | 12'(1 + bus.below(3));
      end
    end
    bus_write = ahb_hwrite;
    bus_legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  endtask

  task automatic bus_step();
    if (fab_rst_n !== 1'b1) begin
      bus_idle();
      bus_state = BUS_IDLE;
      bus_was_reset = 1'b1;
      return;
    end
    case (bus_state)
      BUS_ADDRESS: begin
        bus_idle();
        ahb_hwdata = bus.word();
        bus_state = BUS_DATA;
      end
      BUS_DATA: begin
        if (ahb_hready === 1'b1) begin
          if (ahb_hresp[B0] === 1'b1 || !bus_legal) begin
            error_responses++;
          end else if (bus_write) begin
            register_writes++;
          end else begin
            register_reads++;
          end
          bus_state = BUS_IDLE;
        end
      end
      default: ;
    endcase
    if (bus_state == BUS_IDLE) begin
      if (ahb_hready === 1'b1 && ahb_hresp[B0] === 1'b0
          && (sweep_next >= 0 || bus_was_reset || bus.chance(access_percent))) begin
        bus_address();
        bus_state = BUS_ADDRESS;
      end else begin
        bus_idle();
      end
    end
    bus_was_reset = 1'b0;
  endtask

  always @(negedge fab_clk) begin
    #0.1;
    bus_step();
  end

  // fab_rst_n moves just after a rising edge of fab_clk, as HRESETn does
  int fab_reset_length = 0;

  always @(posedge fab_clk) begin
    if (fab_reset_length > 0 && fab_rst_n === 1'b1) begin
      #0.05;
      fab_rst_n = 1'b0;
      fab_resets++;
      repeat (fab_reset_length) begin
        @(posedge fab_clk);
      end
      #0.05;
      fab_rst_n = 1'b1;
      fab_reset_length = 0;
    end
  end

  task automatic ctrl_step();
    @(negedge ctrl_clk);
    #0.1;
  endtask

  // phases
  int phase_end;
  int ctrl_reset_start;
  int ctrl_reset_end;
  int fab_reset_start;

  function automatic int reset_cycles(input int minimum);
    return traffic.chance(50) ? minimum : minimum + traffic.below(3 * minimum);
  endfunction

  // Phase 0 is the workload. Later phases narrow the traffic, stall credits and reset either
  // domain in mid-traffic, the first three of them certainly and the rest by chance.
  function automatic void plan_phase(input int index, input int start, input int last);
    int length;
    string credits;
    gap_percent = 5;
    window = 3;
    dup_percent = 0;
    junk_percent = 0;
    bank_mask = '1;
    requester_mask = '1;
    hot_tags.delete();
    access_percent = 0;
    for (int port = 0; port < REQUESTERS; port++) begin
      stall_percent[port] = 0;
      burst_limit[port] = 0;
      stopped[port] = 1'b0;
    end
    ctrl_reset_start = -1;
    fab_reset_start = -1;

    if (index == 0) begin
      length = (last - start) / 4;
      phase_end = start + ((length < 8000) ? length : 8000);
      $display("phase 0 from cycle %0d: workload", start);
      return;
    end

    length = 500 + traffic.below(1000);
    phase_end = (start + length < last) ? start + length : last;
    dup_percent = 2;
    junk_percent = 1;
    access_percent = bus.chance(50) ? 0 : 10;
    case (traffic.below(7))
      1: gap_percent = 50;
      2: bank_mask = BANKS'(1) << traffic.below(BANKS);
      3: bank_mask = traffic.chance(50) ? 4'b0011 : 4'b1100;
      4: requester_mask = REQUESTERS'(1) << traffic.below(REQUESTERS);
      5: begin
        for (int count = 0; count < 4; count++) begin
          hot_tags.push_back(traffic.below(TAGS));
        end
      end
      6: begin
        window = 1;
        gap_percent = 0;
      end
      default: ;
    endcase
    credits = "free";
    case (traffic.below(4))
      1: begin
        credits = "stalled";
        for (int port = 0; port < REQUESTERS; port++) begin
          stall_percent[port] = 10 + 10 * port;
        end
      end
      2: begin
        credits = "in bursts";
        for (int port = 0; port < REQUESTERS; port++) begin
          burst_limit[port] = 20 + 20 * port;
        end
      end
      3: begin
        credits = "one port stopped";
        stopped[traffic.below(REQUESTERS)] = 1'b1;
      end
      default: ;
    endcase

    // resets end well before the phase does, so the next phase starts out of reset
    if (phase_end - start > 300) begin
      if (index == 1 || index == 3 || traffic.chance(30)) begin
        ctrl_reset_start = start + 20 + traffic.below(phase_end - start - 200);
      end
      if (index == 2 || index == 3 || traffic.chance(30)) begin
        fab_reset_start = start + 20 + traffic.below(phase_end - start - 200);
        if (index == 3) begin
          fab_reset_start = ctrl_reset_start + traffic.below(8);
        end
      end
    end
    $display("phase %0d from cycle %0d: gap %0d%%, window %0d, banks %b, requesters %b, hot tags %0d, credits %0s%s%s",
             index, start, gap_percent, window, bank_mask, requester_mask, hot_tags.size(),
             credits,
             (ctrl_reset_start >= 0) ? ", ctrl reset" : "", (fab_reset_start >= 0) ? ", fab reset" : "");
  endfunction

  function automatic void reset_events(input int step);
    if (step == ctrl_reset_start) begin
      ctrl_rst_n = 1'b0;
      ctrl_resets++;
      ctrl_reset_end = step + reset_cycles(CTRL_RESET_CYCLES);
      queue[0].delete();
      queue[1].delete();
    end else if (step == ctrl_reset_end) begin
      ctrl_rst_n = 1'b1;
      accept_edge = ctrl_cycle + ACCEPT_DELAY;
    end
    if (step == fab_reset_start) begin
      fab_reset_length = reset_cycles(FAB_RESET_CYCLES);
    end
  endfunction

  // report
  function automatic int verdict(input string name, input int count);
    $display("checked %s: %0d", name, count);
    return (count > 0) ? 1 : 0;
  endfunction

  initial begin
    int seed;
    int cycles;
    int phase;
    int step;
    int passed;
    int checks;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    traffic = new(seed);
    bus = new(seed + 7919);
    $display("lockstep: seed %0d, %0d cycles of traffic", seed, cycles);

    for (int tag = 0; tag < TAGS; tag++) begin
      busy[tag] = 1'b0;
    end
    for (int port = 0; port < REQUESTERS; port++) begin
      beats[port] = 0;
    end
    flush();
    running = 1'b0;
    noise_percent = 20;
    gap_percent = 0;
    window = 3;
    dup_percent = 0;
    junk_percent = 0;
    bank_mask = '1;
    requester_mask = '1;
    access_percent = 0;
    accept_edge = 1 << 30;
    ctrl_reset_start = -1;
    ctrl_reset_end = -1;
    fab_reset_start = -1;
    scan_en = 1'b0;
    scan_in = '0;
    req_credit = '0;
    ahb_hwdata = '0;
    bus_idle();
    for (int channel = 0; channel < 2; channel++) begin
      dfi_valid[channel] = 1'b0;
      dfi_data[channel] = '0;
      dfi_tag[channel] = '0;
      dfi_sector[channel] = '0;
    end

    // power-on reset of both domains at their minimum lengths
    ctrl_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (FAB_RESET_CYCLES + 1) begin
      @(posedge fab_clk);
    end
    #0.05;
    fab_rst_n = 1'b1;
    while (ctrl_cycle < CTRL_RESET_CYCLES + 4) begin
      ctrl_step();
      drive_ctrl(ctrl_cycle + 1);
    end
    ctrl_rst_n = 1'b1;
    accept_edge = ctrl_cycle + ACCEPT_DELAY;

    // traffic
    running = 1'b1;
    phase = 0;
    phase_end = 0;
    for (step = 0; step < cycles; step++) begin
      ctrl_step();
      if (step == phase_end) begin
        plan_phase(phase, step, cycles);
        phase++;
      end
      reset_events(step);
      drive_ctrl(ctrl_cycle + 1);
    end

    // drain with free credits, then read every register of the map
    running = 1'b0;
    junk_percent = 0;
    dup_percent = 0;
    gap_percent = 0;
    for (int port = 0; port < REQUESTERS; port++) begin
      stall_percent[port] = 0;
      burst_limit[port] = 0;
      stopped[port] = 1'b0;
    end
    while (ctrl_rst_n !== 1'b1 || fab_rst_n !== 1'b1 || fab_reset_length != 0 || !accepting(ctrl_cycle + 1)) begin
      ctrl_step();
      reset_events(step);
      step++;
      drive_ctrl(ctrl_cycle + 1);
    end
    repeat (DRAIN_CYCLES) begin
      ctrl_step();
      drive_ctrl(ctrl_cycle + 1);
    end
    sweep_next = 0;
    for (int wait_cycles = 0; sweep_next != -2 || bus_state != BUS_IDLE; wait_cycles++) begin
      if (wait_cycles == SWEEP_LIMIT) begin
        $fatal(1, "register sweep not finished in %0d ctrl cycles", SWEEP_LIMIT);
      end
      ctrl_step();
      drive_ctrl(ctrl_cycle + 1);
    end
    repeat (10) begin
      ctrl_step();
      drive_ctrl(ctrl_cycle + 1);
    end

    $display("traffic: %0d sectors, beats per port %0d %0d %0d %0d, %0d releases, %0d ctrl resets, %0d fab resets",
             sectors_sent, beats[0], beats[1], beats[2], beats[3], releases, ctrl_resets, fab_resets);
    $display("traffic: %0d register reads, %0d register writes, %0d ERROR responses or illegal accesses",
             register_reads, register_writes, error_responses);
    passed = 0;
    checks = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < 2; channel++) begin
        passed += verdict($sformatf("u_bank%0d spine of pseudo-channel %0d", bank, channel), spine_checked[bank][channel]);
        checks++;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      passed += verdict($sformatf("u_dfi_capture%0d beat", channel), capture_checked[channel]);
      checks++;
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int pair = 0; pair < 2; pair++) begin
        passed += verdict($sformatf("u_dfi_encode%0d copy of pair %0d held without a beat", channel, pair),
                          copy_held[channel][pair]);
        checks++;
      end
      passed += verdict($sformatf("u_dfi_capture%0d held while dfi_valid was low", channel), capture_held[channel]);
      checks++;
    end
    passed += verdict("outputs at ctrl_clk", ctrl_compared);
    passed += verdict("outputs at fab_clk", fab_compared);
    checks += 2;
    for (int port = 0; port < REQUESTERS; port++) begin
      passed += verdict($sformatf("beats on requester port %0d", port), beats[port]);
      checks++;
    end
    passed += verdict("ctrl resets in traffic", ctrl_resets);
    passed += verdict("fab resets in traffic", fab_resets);
    passed += verdict("register reads", register_reads);
    passed += verdict("unread cycles in which W1 held other data than B0", held_apart);
    checks += 4;
    $display("%0d passed, %0d failed", passed, checks - passed);
    if (passed != checks) begin
      $error("lockstep: %0d checks saw nothing to check", checks - passed);
    end
    $finish;
  end

endmodule
