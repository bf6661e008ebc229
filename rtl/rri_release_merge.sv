module rri_release_merge
  import rri_pkg::*;
(
  input  logic                 ctrl_clk,
  input  logic                 rst,
  input  logic [BANKS-1:0]     bank_release_valid,
  input  logic [SLOT_BITS-1:0] bank_release_slot [BANKS],
  output logic                 rel_valid,
  output logic [TAG_BITS-1:0]  rel_tag
);

  logic [BANKS-1:0] held_valid;
  logic [SLOT_BITS-1:0] held_slot [BANKS];
  logic [1:0] last_sent;
  logic [1:0] candidate;
  logic [1:0] pick;
  logic pick_found;
  logic [BANKS-1:0] sent;

  // holding registers
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= bank_release_valid | (held_valid & ~sent);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    for (int source = 0; source < BANKS; source++) begin
      if (bank_release_valid[source]) begin
        held_slot[source] <= bank_release_slot[source];
      end
    end
  end

  // rotating pick, starting after the bank sent last
  always_comb begin
    pick = last_sent;
    pick_found = 1'b0;
    candidate = last_sent;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last_sent + 2'(step);
      if (!pick_found && held_valid[candidate]) begin
        pick = candidate;
        pick_found = 1'b1;
      end
    end
  end

  always_comb begin
    sent = '0;
    sent[pick] = pick_found;
  end

  // output register
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_tag <= '0;
      last_sent <= 2'(BANKS - 1);
    end else begin
      rel_valid <= pick_found;
      if (pick_found) begin
        rel_tag <= {held_slot[pick], pick};
        last_sent <= pick;
      end
    end
  end

  // A bank releases at most once every four cycles and the pick serves every
  // held bank within four cycles, so a holding register is never overwritten.
  for (genvar source = 0; source < BANKS; source++) begin : g_overrun
    assert property (@(posedge ctrl_clk) disable iff (rst !== 1'b0)
      !(bank_release_valid[source] && held_valid[source] && !sent[source]));
  end

endmodule
