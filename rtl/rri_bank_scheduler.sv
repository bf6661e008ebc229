module rri_bank_scheduler
  import rri_pkg::*;
(
  input  logic                       ctrl_clk,
  input  logic                       rst,
  input  logic [SLOTS-1:0]           ready,
  input  logic [REQUESTERS-1:0]      stg_free,
  output logic                       pick_valid,
  output logic [SLOT_BITS-1:0]       pick_slot,
  output logic [1:0]                 read_enable,
  output logic [1:0][5:0]            read_row,
  output logic                       read_valid,
  output logic [1:0]                 read_beat,
  output logic [SLOT_BITS-1:0]       read_slot,
  output logic                       release_fire,
  output logic [SLOT_BITS-1:0]       release_slot,
  output logic                       rel_valid,
  output logic [SLOT_BITS-1:0]       rel_slot
);

  localparam int INDEX_BITS = SLOT_BITS - 2;
  localparam int REQUESTER_SLOTS = SLOTS / REQUESTERS;

  // lowest set bit strictly above last, else the lowest set bit
  function automatic logic [2:0] rotate_pick(input logic [7:0] candidates, input logic [2:0] last);
    logic [7:0] above;
    above = candidates & ~((8'd2 << last) - 8'd1);
    if (above == '0) begin
      above = candidates;
    end
    rotate_pick = '0;
    for (int index = 7; index >= 0; index--) begin
      if (above[index]) begin
        rotate_pick = 3'(index);
      end
    end
  endfunction

  logic [REQUESTERS-1:0] busy;
  logic [REQUESTERS-1:0][INDEX_BITS-1:0] slot_pointer;
  logic [REQUESTERS-1:0][INDEX_BITS-1:0] staged_index;
  logic [1:0] last_requester;
  logic [REQUESTERS-1:0][7:0] waiting;
  logic [REQUESTERS-1:0][INDEX_BITS-1:0] candidate_index;
  logic [REQUESTERS-1:0] requester_eligible;
  logic [1:0] pick_requester;
  logic read_free;

  // candidate slot per requester
  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      waiting[requester] = '0;
      for (int index = 0; index < REQUESTER_SLOTS; index++) begin
        waiting[requester][index] = ready[index * REQUESTERS + requester];
      end
      candidate_index[requester] = rotate_pick(waiting[requester], slot_pointer[requester]);
      requester_eligible[requester] = (waiting[requester] != '0) && !busy[requester];
    end
  end

  // requester round-robin
  assign read_free = !read_valid || (read_beat == 2'd3);
  assign pick_requester = 2'(rotate_pick({4'b0, requester_eligible}, {1'b0, last_requester}));
  assign pick_valid = read_free && (requester_eligible != '0);
  assign pick_slot = {candidate_index[pick_requester], pick_requester};

  // column reads
  assign read_enable[0] = pick_valid || (read_valid && read_beat == 2'd0);
  assign read_row[0] = pick_valid ? {pick_slot, 1'b0} : {read_slot, 1'b1};
  assign read_enable[1] = read_valid && (read_beat == 2'd1 || read_beat == 2'd2);
  assign read_row[1] = {read_slot, read_beat[1]};

  // read sequence
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_beat <= '0;
      read_slot <= '0;
    end else if (pick_valid) begin
      read_valid <= 1'b1;
      read_beat <= '0;
      read_slot <= pick_slot;
    end else if (read_valid && read_beat != 2'd3) begin
      read_beat <= read_beat + 2'd1;
    end else begin
      read_valid <= 1'b0;
    end
  end

  // pick state
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      slot_pointer <= '1;
      last_requester <= '1;
    end else if (pick_valid) begin
      slot_pointer[pick_requester] <= candidate_index[pick_requester];
      last_requester <= pick_requester;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (pick_valid) begin
      staged_index[pick_requester] <= candidate_index[pick_requester];
    end
  end

  logic [REQUESTERS-1:0] free_seen;
  logic [REQUESTERS-1:0] release_pending;
  logic [1:0] release_wait;
  logic [1:0] last_released;
  logic [1:0] release_requester;

  // release arbiter
  assign release_requester = 2'(rotate_pick({4'b0, release_pending}, {1'b0, last_released}));
  assign release_fire = (release_wait == 2'd0) && (release_pending != '0);
  assign release_slot = {staged_index[release_requester], release_requester};

  // Three idle cycles follow each release because the top holds one release per bank and
  // drains the four banks in turn.
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      free_seen <= '0;
      release_pending <= '0;
      release_wait <= '0;
      last_released <= '1;
      rel_valid <= 1'b0;
      rel_slot <= '0;
    end else begin
      free_seen <= stg_free;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (free_seen[requester]) begin
          release_pending[requester] <= 1'b1;
        end else if (release_fire && release_requester == 2'(requester)) begin
          release_pending[requester] <= 1'b0;
        end
      end
      rel_valid <= release_fire;
      if (release_fire) begin
        rel_slot <= release_slot;
        last_released <= release_requester;
        release_wait <= 2'd3;
      end else if (release_wait != 2'd0) begin
        release_wait <= release_wait - 2'd1;
      end
    end
  end

  // staging line per requester
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (pick_valid && pick_requester == 2'(requester)) begin
          busy[requester] <= 1'b1;
        end else if (release_fire && release_requester == 2'(requester)) begin
          busy[requester] <= 1'b0;
        end
      end
    end
  end

  // invariants
  assert property (@(posedge ctrl_clk) disable iff (rst !== 1'b0) pick_valid |-> !busy[pick_requester]);
  assert property (@(posedge ctrl_clk) disable iff (rst !== 1'b0)
                   rel_valid |-> !$past(rel_valid, 1) && !$past(rel_valid, 2) && !$past(rel_valid, 3));

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_check
    assert property (@(posedge ctrl_clk) disable iff (rst !== 1'b0)
                     free_seen[requester] |-> busy[requester] && !release_pending[requester]);
  end

endmodule
