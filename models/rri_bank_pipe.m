const
  REQUESTERS: 2;
  SLOTS: 2;
  RELEASE_GAP: 4;
  DUPLICATES: true;
  LATE_DUPLICATES: false;

  CHOICES: 2 * SLOTS + 1;
  PULSE_SETS: 1 << REQUESTERS;

type
  SlotIndex: 0..SLOTS - 1;
  Requester: 0..REQUESTERS - 1;
  Sector: 0..3;
  Column: 0..1;
  Row: 0..1;
  Choice: 0..CHOICES - 1;
  PulseSet: 0..PULSE_SETS - 1;
  Wait: 0..RELEASE_GAP - 1;

  Input: record
    valid: boolean;
    slot: SlotIndex;
    sector: Sector;
    duplicate: boolean;
  end;

  Repack: record
    holding: boolean;
    slot: SlotIndex;
  end;

var
  -- bank input register
  input: array [Column] of Input;

  -- arrival masks, ready bits and the two columns
  mask: array [SlotIndex] of array [Sector] of boolean;
  ready: array [SlotIndex] of boolean;
  sram: array [Column] of array [SlotIndex] of array [Row] of boolean;

  -- read scheduler
  busy: array [Requester] of boolean;
  staged: array [Requester] of SlotIndex;
  last_requester: Requester;
  last_slot: array [Requester] of SlotIndex;
  reading: boolean;
  read_slot: SlotIndex;
  read_beat: Sector;

  -- staging credit and release
  credit_in: array [Requester] of boolean;
  release_pending: array [Requester] of boolean;
  release_wait: Wait;
  last_released: Requester;
  rel_valid: boolean;
  rel_slot: SlotIndex;

  -- scheduler, PHY and repack around the bank
  active: array [SlotIndex] of boolean;
  sent: array [SlotIndex] of array [Sector] of boolean;
  picked: array [SlotIndex] of boolean;
  credited: array [SlotIndex] of boolean;
  repack: array [Requester] of Repack;

function owner(s: SlotIndex): Requester;
begin
  return s % REQUESTERS;
end;

function complete(s: SlotIndex): boolean;
begin
  return forall k: Sector do mask[s][k] end;
end;

function choice_slot(c: Choice): SlotIndex;
begin
  return (c - 1) / 2;
end;

function choice_sector(p: Column; c: Choice): Sector;
begin
  return 2 * p + (c - 1) % 2;
end;

-- the scheduler sees rel_valid one cycle after the bank releases the slot
function freed(s: SlotIndex): boolean;
begin
  return rel_valid & rel_slot = s;
end;

function line_open(s: SlotIndex): boolean;
begin
  return active[s] & !freed(s);
end;

-- A duplicate is sent only before the staging credit of its line, so it
-- reaches the mask before the release clears it. LATE_DUPLICATES lets it come
-- up to the cycle in which the scheduler sees the release.
function legal_choice(p: Column; c: Choice): boolean;
var s: SlotIndex;
var k: Sector;
begin
  if c = 0 then
    return true;
  end;
  s := choice_slot(c);
  k := choice_sector(p, c);
  if !line_open(s) then
    return true;
  end;
  if !sent[s][k] then
    return true;
  end;
  return DUPLICATES & (LATE_DUPLICATES | !credited[s]);
end;

function legal_pulses(pulses: PulseSet): boolean;
begin
  return forall r: Requester do
    ((pulses >> r) & 1) = 0 | repack[r].holding
  end;
end;

function eligible(s: SlotIndex): boolean;
begin
  return ready[s] & !busy[owner(s)];
end;

procedure clear_input(p: Column);
begin
  input[p].valid := false;
  undefine input[p].slot;
  undefine input[p].sector;
  undefine input[p].duplicate;
end;

startstate
begin
  for p: Column do
    clear_input(p);
  end;
  for s: SlotIndex do
    for k: Sector do
      mask[s][k] := false;
      sent[s][k] := false;
    end;
    ready[s] := false;
    for p: Column do
      for w: Row do
        sram[p][s][w] := false;
      end;
    end;
    active[s] := false;
    picked[s] := false;
    credited[s] := false;
  end;
  for r: Requester do
    busy[r] := false;
    undefine staged[r];
    credit_in[r] := false;
    release_pending[r] := false;
    repack[r].holding := false;
    undefine repack[r].slot;
  end;

  -- pointers start on the last slot of each requester
  last_requester := REQUESTERS - 1;
  for s: SlotIndex do
    last_slot[owner(s)] := s;
  end;
  reading := false;
  undefine read_slot;
  undefine read_beat;

  release_wait := 0;
  last_released := REQUESTERS - 1;
  rel_valid := false;
  undefine rel_slot;
end;

ruleset c0: Choice; c1: Choice; pulses: PulseSet do

  rule "clock edge"
    legal_choice(0, c0) & legal_choice(1, c1) & legal_pulses(pulses)
  ==>
  var write: array [Column] of boolean;
  var write_slot: array [Column] of SlotIndex;
  var write_row: array [Column] of Row;
  var write_sector: array [Column] of Sector;
  var read: boolean;
  var beat_slot: SlotIndex;
  var beat: Sector;
  var pick: boolean;
  var pick_slot: SlotIndex;
  var release: boolean;
  var release_requester: Requester;
  var release_slot: SlotIndex;
  var r: Requester;
  var s: SlotIndex;
  var k: Sector;
  var c: Choice;
  var next_input: array [Column] of Input;
  begin

    -- PHY choice, taken before the edge changes anything
    for p: Column do
      if p = 0 then
        c := c0;
      else
        c := c1;
      end;
      if c = 0 then
        next_input[p].valid := false;
        undefine next_input[p].slot;
        undefine next_input[p].sector;
        undefine next_input[p].duplicate;
      else
        s := choice_slot(c);
        k := choice_sector(p, c);
        next_input[p].valid := true;
        next_input[p].slot := s;
        next_input[p].sector := k;
        next_input[p].duplicate := line_open(s) & sent[s][k];
      end;
    end;

    -- scheduler frees the slot named by rel_valid
    if rel_valid then
      s := rel_slot;
      if !picked[s] | !credited[s] then
        error "slot freed for a line that has not left";
      end;
      active[s] := false;
      picked[s] := false;
      credited[s] := false;
      for k2: Sector do
        sent[s][k2] := false;
      end;
    end;

    -- mask read, duplicate drop
    for p: Column do
      write[p] := false;
      undefine write_slot[p];
      undefine write_row[p];
      undefine write_sector[p];
      if input[p].valid then
        s := input[p].slot;
        k := input[p].sector;
        if mask[s][k] then
          if !input[p].duplicate then
            error "new sector dropped as a duplicate";
          end;
        else
          if input[p].duplicate then
            error "duplicate sector accepted";
          end;
          write[p] := true;
          write_slot[p] := s;
          write_sector[p] := k;
          write_row[p] := k % 2;
        end;
      end;
    end;

    -- read scheduler: continue a line or pick the next one
    read := false;
    pick := false;
    undefine pick_slot;
    undefine beat_slot;
    undefine beat;
    if reading then
      read := true;
      beat_slot := read_slot;
      beat := read_beat;
    else
      for i: Requester do
        r := (last_requester + 1 + i) % REQUESTERS;
        if !pick then
          for j: SlotIndex do
            s := (last_slot[r] + 1 + j) % SLOTS;
            if !pick & owner(s) = r & eligible(s) then
              pick := true;
              pick_slot := s;
            end;
          end;
        end;
      end;
      if pick then
        read := true;
        beat_slot := pick_slot;
        beat := 0;
      end;
    end;

    -- SRAM read and write ports
    if read then
      if !sram[beat / 2][beat_slot][beat % 2] then
        error "read of a row that the line has not written";
      end;
      for p: Column do
        if write[p] & p = beat / 2 & write_slot[p] = beat_slot & write_row[p] = beat % 2 then
          error "write meets a read of the same row";
        end;
      end;
    end;
    for p: Column do
      if write[p] then
        if sram[p][write_slot[p]][write_row[p]] then
          error "SRAM row overwritten before release";
        end;
        sram[p][write_slot[p]][write_row[p]] := true;
      end;
    end;

    -- release arbiter, one release every RELEASE_GAP cycles
    release := false;
    undefine release_requester;
    undefine release_slot;
    if release_wait = 0 then
      for i: Requester do
        r := (last_released + 1 + i) % REQUESTERS;
        if !release & release_pending[r] then
          release := true;
          release_requester := r;
          release_slot := staged[r];
        end;
      end;
    end;

    -- mask and ready update
    for p: Column do
      if write[p] then
        s := write_slot[p];
        mask[s][write_sector[p]] := true;
        if complete(s) then
          ready[s] := true;
        end;
      end;
    end;

    -- pick
    if pick then
      s := pick_slot;
      r := owner(s);
      if picked[s] then
        error "line picked twice";
      end;
      if !complete(s) | (exists k2: Sector do !sent[s][k2] end) then
        error "line picked before it is complete";
      end;
      picked[s] := true;
      ready[s] := false;
      busy[r] := true;
      staged[r] := s;
      last_requester := r;
      last_slot[r] := s;
    end;

    -- read sequence, the fourth beat hands the line to the repack partition
    if read then
      if beat = 3 then
        reading := false;
        undefine read_slot;
        undefine read_beat;
        r := owner(beat_slot);
        if repack[r].holding then
          error "repack line still holds a line";
        end;
        repack[r].holding := true;
        repack[r].slot := beat_slot;
      else
        reading := true;
        read_slot := beat_slot;
        read_beat := beat + 1;
      end;
    end;

    -- release clears busy and the arrival mask
    if release then
      r := release_requester;
      s := release_slot;
      if !credited[s] then
        error "release before the staging credit";
      end;
      for p: Column do
        if write[p] & write_slot[p] = s then
          error "sector written in the cycle of its slot release";
        end;
      end;
      if ready[s] then
        error "release of a slot with a waiting line";
      end;
      for k2: Sector do
        mask[s][k2] := false;
      end;
      for p: Column do
        for w: Row do
          sram[p][s][w] := false;
        end;
      end;
      busy[r] := false;
      undefine staged[r];
      release_pending[r] := false;
      last_released := r;
      release_wait := RELEASE_GAP - 1;
      rel_valid := true;
      rel_slot := s;
    else
      if release_wait > 0 then
        release_wait := release_wait - 1;
      end;
      rel_valid := false;
      undefine rel_slot;
    end;

    -- staging credit entry register
    for i: Requester do
      if credit_in[i] then
        if !busy[i] | release_pending[i] then
          error "staging credit for a requester with no line staged";
        end;
        release_pending[i] := true;
      end;
      credit_in[i] := ((pulses >> i) & 1) = 1;
      if credit_in[i] then
        credited[repack[i].slot] := true;
        repack[i].holding := false;
        undefine repack[i].slot;
      end;
    end;

    -- PHY loads the bank input register
    for p: Column do
      input[p] := next_input[p];
      if next_input[p].valid then
        active[next_input[p].slot] := true;
        sent[next_input[p].slot][next_input[p].sector] := true;
      end;
    end;

  end;

end;

invariant "a ready line is complete and not picked"
  forall s: SlotIndex do
    ready[s] -> (forall k: Sector do mask[s][k] end) & !picked[s]
  end;

invariant "a busy requester line holds a picked line of that requester"
  forall r: Requester do
    busy[r] -> owner(staged[r]) = r & picked[staged[r]] & !ready[staged[r]]
  end;

invariant "a complete line is ready, picked or released"
  forall s: SlotIndex do
    active[s] & (forall k: Sector do mask[s][k] end) -> ready[s] | picked[s]
  end;

invariant "sram rows follow the arrival mask"
  forall s: SlotIndex do forall k: Sector do
    sram[k / 2][s][k % 2] = mask[s][k]
  end end;

liveness "every line is released"
  forall s: SlotIndex do !active[s] end;
