`timescale 1ns / 1ps

module scan_shift_tb;
  import rri_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MARKER_GAP = 15;
  localparam int WALKING_BITS = 64;
  localparam int RANDOM_BITS = 96;
  localparam int PATTERN_BITS = 1 + MARKER_GAP + WALKING_BITS + RANDOM_BITS;
  localparam int LATE_MARGIN = 32;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  int expected_length [SCAN_CHAINS];
  bit expected_inversion [SCAN_CHAINS];
  bit pattern [SCAN_CHAINS][PATTERN_BITS];
  logic samples [SCAN_CHAINS][$];
  int flush_cycles;
  int total_cycles;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  // shift mode: both clocks on the shift clock, resets inactive, functional inputs idle
  rri dut (
    .ctrl_clk       (shift_clock),
    .fab_clk        (shift_clock),
    .ctrl_rst_n     (1'b1),
    .fab_rst_n      (1'b1),
    .dfi_pc0_valid  (1'b0),
    .dfi_pc0_data   ('0),
    .dfi_pc0_tag    ('0),
    .dfi_pc0_sector (2'b00),
    .dfi_pc1_valid  (1'b0),
    .dfi_pc1_data   ('0),
    .dfi_pc1_tag    ('0),
    .dfi_pc1_sector (2'b00),
    .req0_credit    (1'b0),
    .req1_credit    (1'b0),
    .req2_credit    (1'b0),
    .req3_credit    (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic string chain_name(int chain);
    if (chain == 0) begin
      return "top ctrl";
    end
    if (chain == 1) begin
      return "top fab";
    end
    if (chain < TOP_CHAINS + BANKS * BANK_CHAINS) begin
      return $sformatf("bank%0d chain %0d", (chain - TOP_CHAINS) / BANK_CHAINS, (chain - TOP_CHAINS) % BANK_CHAINS);
    end
    return $sformatf("repack chain %0d", chain - TOP_CHAINS - BANKS * BANK_CHAINS);
  endfunction

  // expected lengths, one line per chain: index, flops, inverting stages
  task automatic read_expected();
    string path;
    int file;
    int index;
    int flops;
    int inversions;
    bit seen [SCAN_CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, inversions) == 3) begin
      if (index < 0 || index >= SCAN_CHAINS) begin
        $fatal(1, "scan_shift_tb: chain %0d in %s is not a port", index, path);
      end
      expected_length[index] = flops;
      expected_inversion[index] = inversions[0];
      seen[index] = 1'b1;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "scan_shift_tb: %s has no chain %0d", path, chain);
      end
    end
  endtask

  // a marker bit, a gap, a walking one in every byte, then random bits
  task automatic make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        int offset;
        offset = bit_index - 1 - MARKER_GAP;
        if (bit_index == 0) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (offset < 0) begin
          pattern[chain][bit_index] = 1'b0;
        end else if (offset < WALKING_BITS) begin
          pattern[chain][bit_index] = (offset % 8) == ((offset / 8 + chain) % 8);
        end else begin
          pattern[chain][bit_index] = $urandom_range(0, 1);
        end
      end
    end
  endtask

  function automatic logic input_bit(int chain, int cycle);
    int position;
    position = cycle - flush_cycles;
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[chain][position];
  endfunction

  // A zero flushed through the chain reads back as its inversion parity. The first sample that
  // differs from it after the flush is the marker, and its delay is the chain length.
  function automatic bit check_chain(int chain);
    logic flushed;
    int marker;
    int length;
    int compared;
    int mismatches;
    int unknown;
    string verdict;
    unknown = 0;
    for (int cycle = flush_cycles; cycle < total_cycles; cycle++) begin
      if ($isunknown(samples[chain][cycle])) begin
        unknown++;
      end
    end
    if (unknown != 0) begin
      $display("chain %2d (%s): %0d unknown samples after the flush: FAIL", chain, chain_name(chain), unknown);
      return 1'b0;
    end

    flushed = samples[chain][flush_cycles];
    marker = -1;
    for (int cycle = flush_cycles + 1; cycle < total_cycles; cycle++) begin
      if (samples[chain][cycle] !== flushed) begin
        marker = cycle;
        break;
      end
    end
    if (marker < 0) begin
      $display("chain %2d (%s): output stays at %b, no pattern seen: FAIL", chain, chain_name(chain), flushed);
      return 1'b0;
    end
    length = marker - flush_cycles;

    compared = 0;
    mismatches = 0;
    for (int cycle = marker; cycle < total_cycles; cycle++) begin
      logic expected;
      expected = input_bit(chain, cycle - length) ^ flushed;
      compared++;
      if (samples[chain][cycle] !== expected) begin
        mismatches++;
      end
    end

    verdict = "pass";
    if (mismatches != 0 || length != expected_length[chain] || flushed != expected_inversion[chain]) begin
      verdict = "FAIL";
    end
    $display("chain %2d (%s): length %0d (layout %0d), %s (layout %s), %0d bits compared, %0d mismatches: %s",
             chain, chain_name(chain), length, expected_length[chain], flushed ? "inverts" : "keeps polarity",
             expected_inversion[chain] ? "inverts" : "keeps polarity", compared, mismatches, verdict);
    return verdict == "pass";
  endfunction

  initial begin
    int longest;
    int passed;
    int failed;
    read_expected();
    make_patterns();
    longest = 0;
    foreach (expected_length[chain]) begin
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    flush_cycles = longest + LATE_MARGIN;
    total_cycles = flush_cycles + PATTERN_BITS + longest + LATE_MARGIN;

    // sample each output before the next bit goes in, at the falling edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        samples[chain].push_back(scan_out[chain]);
        scan_in[chain] = input_bit(chain, cycle);
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (check_chain(chain)) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
