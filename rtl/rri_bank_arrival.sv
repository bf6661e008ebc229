module rri_bank_arrival
  import rri_pkg::*;
(
  input  logic                      ctrl_clk,
  input  logic                      rst,
  input  logic [1:0]                in_valid,
  input  logic [1:0][SLOT_BITS-1:0] in_slot,
  input  logic [1:0][1:0]           in_sector,
  input  logic                      pick_valid,
  input  logic [SLOT_BITS-1:0]      pick_slot,
  input  logic                      release_fire,
  input  logic [SLOT_BITS-1:0]      release_slot,
  output logic [1:0]                write_enable,
  output logic [SLOTS-1:0]          ready,
  output logic [1:0]                ev_dup
);

  logic [SLOTS-1:0][3:0] mask;
  logic [SLOTS-1:0][3:0] mask_next;
  logic [SLOTS-1:0] completed;
  logic [1:0] duplicate;

  // duplicate check
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      duplicate[channel] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (in_slot[channel] == SLOT_BITS'(slot)) begin
          duplicate[channel] = mask[slot][in_sector[channel]];
        end
      end
    end
  end

  assign write_enable = in_valid & ~duplicate;

  // mask merge of both writers
  // A duplicate sets a bit that is already set, so the merge needs no duplicate term and stays
  // off the path through the mask read.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      mask_next[slot] = mask[slot];
      for (int channel = 0; channel < 2; channel++) begin
        if (in_valid[channel] && in_slot[channel] == SLOT_BITS'(slot)) begin
          mask_next[slot][in_sector[channel]] = 1'b1;
        end
      end
      if (release_fire && release_slot == SLOT_BITS'(slot)) begin
        mask_next[slot] = '0;
      end
      completed[slot] = (mask_next[slot] == 4'hf) && (mask[slot] != 4'hf);
    end
  end

  // masks and ready bits
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      mask <= '0;
      ready <= '0;
      ev_dup <= '0;
    end else begin
      mask <= mask_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (completed[slot]) begin
          ready[slot] <= 1'b1;
        end else if (pick_valid && pick_slot == SLOT_BITS'(slot)) begin
          ready[slot] <= 1'b0;
        end
      end
      ev_dup <= in_valid & duplicate;
    end
  end

  // invariants
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_check
    assert property (@(posedge ctrl_clk) disable iff (rst !== 1'b0) ready[slot] |-> mask[slot] == 4'hf);
  end

  assert property (@(posedge ctrl_clk) disable iff (rst !== 1'b0) pick_valid |-> ready[pick_slot]);

endmodule
