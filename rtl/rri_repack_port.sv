module rri_repack_port
  import rri_pkg::*;
(
  input  logic                                         clock,
  input  logic                                         rst,
  input  logic                                         credit_in,
  input  logic [BANKS-1:0][BEATS-1:0]                  present,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]              line_slot,
  input  logic [BANKS-1:0][BEATS-1:0][SECTOR_BITS-1:0] entry_data,
  input  logic [BANKS-1:0][BEATS-1:0][1:0]             entry_status,
  output logic [BANKS-1:0][BEATS-1:0]                  read_select,
  output logic [BANKS-1:0]                             line_free,
  output logic                                         req_valid,
  output logic [SECTOR_BITS-1:0]                       req_data,
  output logic [SLOT_BITS+1:0]                         req_tag,
  output logic [1:0]                                   req_sector,
  output logic [1:0]                                   req_status,
  output logic [CREDIT_BITS-1:0]                       credit_count,
  output logic                                         credit_dropped
);

  logic credit_pulse;
  logic credit_nonzero;
  logic credit_full;
  (* keep *) logic [CREDIT_BITS-1:0] credit_if_grant;
  (* keep *) logic [CREDIT_BITS-1:0] credit_if_idle;
  logic credit_above_one;

  logic line_active;
  logic line_done;
  logic [BANKS-1:0][BEATS-1:1] next_entry;
  logic [BANKS-1:0][BEATS-1:0] select_next;
  logic [BANKS-2:0] last_pick;
  logic [BANKS-1:0] after_last;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0] upper_candidate;
  logic [BANKS-1:0] pool;
  logic [BANKS-1:0] pick;
  logic beat_present;
  (* keep *) logic start_allowed;
  (* keep *) logic beat_allowed;
  logic start;
  logic grant;

  logic [SECTOR_BITS-1:0] beat_data;
  logic [1:0] beat_status;
  logic [1:0] beat_bank;
  logic [1:0] beat_index;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [SLOT_BITS-1:0] tag_slot;
  logic [1:0] tag_bank;

  // credit input register
  always_ff @(posedge clock) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= credit_in;
    end
  end

  // credit counter
  assign credit_full = credit_count == '1;
  assign credit_above_one = credit_count[CREDIT_BITS-1:1] != '0;
  assign credit_if_grant = credit_pulse ? credit_count : credit_count - 1'b1;
  assign credit_if_idle = (credit_pulse && !credit_full) ? credit_count + 1'b1 : credit_count;
  assign credit_dropped = credit_pulse && credit_full && !grant;

  // grant arrives late, so it only selects between two counts formed in parallel. both are kept as
  // nets, which stops synthesis from folding grant into the adders. the nonzero flag is a flop of its
  // own to keep the compare out of the loop.
  always_ff @(posedge clock) begin
    if (rst) begin
      credit_count <= '0;
      credit_nonzero <= 1'b0;
    end else if (grant) begin
      credit_count <= credit_if_grant;
      credit_nonzero <= credit_pulse || credit_above_one;
    end else begin
      credit_count <= credit_if_idle;
      credit_nonzero <= credit_pulse || credit_nonzero;
    end
  end

  // rotating priority, from the bank after the last start. a start from the highest bank gives the
  // order after reset, so last_pick has no bit for it.
  assign after_last[0] = 1'b0;

  for (genvar bank = 1; bank < BANKS; bank++) begin : g_after_last
    assign after_last[bank] = last_pick[bank-1:0] != '0;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_candidate
    assign candidate[bank] = present[bank][0];
  end

  assign upper_candidate = candidate & after_last;
  assign pool = upper_candidate != '0 ? upper_candidate : candidate;
  assign pick = pool & (~pool + 1'b1);

  // start and beat rules. start_allowed and beat_allowed are kept as nets because the A1 stepping
  // patches start_allowed in metal.
  always_comb begin
    beat_present = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int beat = 1; beat < BEATS; beat++) begin
        beat_present = beat_present | (next_entry[bank][beat] & present[bank][beat]);
      end
    end
  end

  assign start_allowed = !line_active && credit_nonzero;
  assign beat_allowed = credit_nonzero && beat_present;
  assign start = start_allowed && candidate != '0;
  assign grant = start || beat_allowed;

  // crossbar selects. each select is formed from its own entry rather than from grant, which keeps
  // the wide fan-out of grant out of the credit loop.
  always_comb begin
    line_done = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      select_next[bank][0] = start_allowed && pick[bank];
      for (int beat = 1; beat < BEATS; beat++) begin
        select_next[bank][beat] = credit_nonzero && next_entry[bank][beat] && present[bank][beat];
      end
      line_done = line_done | select_next[bank][BEATS-1];
    end
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= select_next;
    end
  end

  // line state
  always_ff @(posedge clock) begin
    if (rst) begin
      line_active <= 1'b0;
    end else begin
      line_active <= start || (line_active && !line_done);
    end
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      next_entry <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int beat = 1; beat < BEATS; beat++) begin
          next_entry[bank][beat] <= select_next[bank][beat-1]
                                    || (next_entry[bank][beat] && !select_next[bank][beat]);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      last_pick <= '0;
    end else if (start) begin
      last_pick <= pick[BANKS-2:0];
    end
  end

  // bank by beat mux
  always_comb begin
    beat_data = '0;
    beat_status = '0;
    beat_bank = '0;
    beat_index = '0;
    beat_slot = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (read_select[bank][beat]) begin
          beat_data = beat_data | entry_data[bank][beat];
          beat_status = beat_status | entry_status[bank][beat];
          beat_bank = beat_bank | 2'(bank);
          beat_index = beat_index | 2'(beat);
          beat_slot = beat_slot | line_slot[bank];
        end
      end
    end
  end

  // port output register
  always_ff @(posedge clock) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= read_select != '0;
    end
  end

  always_ff @(posedge clock) begin
    req_data <= beat_data;
    req_status <= beat_status;
    req_sector <= beat_index;
    tag_slot <= beat_slot;
    tag_bank <= beat_bank;
  end

  assign req_tag = {tag_slot, tag_bank};

  // staging line free
  always_ff @(posedge clock) begin
    if (rst) begin
      line_free <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        line_free[bank] <= read_select[bank][BEATS-1];
      end
    end
  end

  // credit count never wraps
  assert property (@(posedge clock) disable iff (rst !== 1'b0) credit_nonzero == (credit_count != '0));
  assert property (@(posedge clock) disable iff (rst !== 1'b0) grant |-> credit_nonzero);
  assert property (@(posedge clock) disable iff (rst !== 1'b0) credit_full |=> credit_count != '0);
  assert property (@(posedge clock) disable iff (rst !== 1'b0) !credit_nonzero |=> !credit_full);

  // one line at a time
  assert property (@(posedge clock) disable iff (rst !== 1'b0) $onehot0(read_select));
  assert property (@(posedge clock) disable iff (rst !== 1'b0) $onehot0(next_entry));
  assert property (@(posedge clock) disable iff (rst !== 1'b0) line_active == (next_entry != '0));
  assert property (@(posedge clock) disable iff (rst !== 1'b0) start |-> !line_active);
  assert property (@(posedge clock) disable iff (rst !== 1'b0) grant == (select_next != '0));

  // beats of a line leave in order 0, 1, 2, 3
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_order
    assert property (@(posedge clock) disable iff (rst !== 1'b0)
      read_select[bank][0] |-> $past(!line_active));
    assert property (@(posedge clock) disable iff (rst !== 1'b0)
      read_select[bank][BEATS-1] |-> !line_active);

    for (genvar beat = 1; beat < BEATS; beat++) begin : g_beat
      assert property (@(posedge clock) disable iff (rst !== 1'b0)
        read_select[bank][beat] |-> $past(next_entry[bank][beat]));
      assert property (@(posedge clock) disable iff (rst !== 1'b0)
        read_select[bank][beat-1] |-> next_entry[bank][beat]);
    end
  end

endmodule
