const
  BANKS: 2;
  REQUESTERS: 2;
  SLOTS: 2;
  CREDITS: 4;
  WITHHOLDERS: 1;
  TAGS_IN_FLIGHT: 2;

  A1_RULE: false;
  BANK_STAGING: false;
  RELEASE_AT_READ: false;

type
  Bank: scalarset(BANKS);
  Requester: scalarset(REQUESTERS);
  Slot: scalarset(SLOTS);
  Sector: 0..3;
  Version: 0..2;
  CreditCount: 0..CREDITS;
  LineCount: 0..REQUESTERS;
  TagCount: 0..BANKS * SLOTS;

  Data: array [Sector] of Version;

  TagState: record
    issued: boolean;
    version: Version;
    returned: boolean;
  end;

  SlotState: record
    mask: array [Sector] of boolean;
    ready: boolean;
    data: Data;
  end;

  BankState: record
    slot: array [Requester] of array [Slot] of SlotState;
    busy: array [Requester] of boolean;
    staged: array [Requester] of Slot;
  end;

  Line: record
    full: boolean;
    started: boolean;
    slot: Slot;
    data: Data;
  end;

  Port: record
    credit: CreditCount;
    active: boolean;
    bank: Bank;
    beat: Sector;
  end;

  RequesterState: record
    owed: CreditCount;
    withholding: boolean;
    outstanding: array [Bank] of array [Slot] of boolean;
    expected: array [Bank] of array [Slot] of Version;
    receiving: boolean;
    line_bank: Bank;
    line_slot: Slot;
    next_beat: Sector;
  end;

var
  tag: array [Bank] of array [Requester] of array [Slot] of TagState;
  bank: array [Bank] of BankState;
  staging: array [Bank] of array [Requester] of Line;
  crossbar_busy: array [Bank] of boolean;
  staging_credit: array [Bank] of array [Requester] of boolean;
  port: array [Requester] of Port;
  requester: array [Requester] of RequesterState;

function full_lines(b: Bank): LineCount;
var count: LineCount;
begin
  count := 0;
  for r: Requester do
    if bank[b].busy[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function issued_tags(r: Requester): TagCount;
var count: TagCount;
begin
  count := 0;
  for b: Bank do
    for s: Slot do
      if tag[b][r][s].issued then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function withholders(): LineCount;
var count: LineCount;
begin
  count := 0;
  for r: Requester do
    if requester[r].withholding then
      count := count + 1;
    end;
  end;
  return count;
end;

function complete(mask: array [Sector] of boolean): boolean;
begin
  return forall k: Sector do mask[k] end;
end;

function empty(mask: array [Sector] of boolean): boolean;
begin
  return forall k: Sector do !mask[k] end;
end;

-- Stale copies of a tag's data must be told apart from the new line, so a new
-- version avoids every copy still in the block. With correct rules none is
-- left and the version is always 0, which keeps the state space small.
function version_in_use(b: Bank; r: Requester; s: Slot; v: Version): boolean;
begin
  if exists k: Sector do !isundefined(bank[b].slot[r][s].data[k]) & bank[b].slot[r][s].data[k] = v end then
    return true;
  end;
  if staging[b][r].full & staging[b][r].slot = s then
    if exists k: Sector do staging[b][r].data[k] = v end then
      return true;
    end;
  end;
  if requester[r].outstanding[b][s] & requester[r].expected[b][s] = v then
    return true;
  end;
  return false;
end;

function fresh_version(b: Bank; r: Requester; s: Slot): Version;
begin
  for v: Version do
    if !version_in_use(b, r, s, v) then
      return v;
    end;
  end;
  error "no free data version";
  return 0;
end;

procedure clear_slot(b: Bank; r: Requester; s: Slot);
begin
  for k: Sector do
    bank[b].slot[r][s].mask[k] := false;
    undefine bank[b].slot[r][s].data[k];
  end;
  bank[b].slot[r][s].ready := false;
end;

procedure release(b: Bank; r: Requester; s: Slot);
begin
  if !tag[b][r][s].issued then
    error "release of a tag that is not issued";
  end;
  tag[b][r][s].issued := false;
  tag[b][r][s].returned := false;
  undefine tag[b][r][s].version;
end;

procedure requester_takes_beat(r: Requester; b: Bank; s: Slot; sector: Sector; v: Version);
begin
  alias q: requester[r] do

    -- first beat
    if !q.receiving then
      if sector != 0 then
        error "line does not start with sector 0";
      end;
      if !q.outstanding[b][s] then
        error "beat for a tag that is not in flight";
      end;
      q.receiving := true;
      q.line_bank := b;
      q.line_slot := s;
      q.next_beat := 0;
    end;

    -- order and data
    if q.line_bank != b | q.line_slot != s then
      error "two lines interleaved on one port";
    end;
    if sector != q.next_beat then
      error "beats out of order";
    end;
    if v != q.expected[b][s] then
      error "wrong data in beat";
    end;
    q.owed := q.owed + 1;

    -- last beat
    if sector = 3 then
      q.outstanding[b][s] := false;
      undefine q.expected[b][s];
      q.receiving := false;
      undefine q.line_bank;
      undefine q.line_slot;
      undefine q.next_beat;
    else
      q.next_beat := q.next_beat + 1;
    end;

  end;
end;

procedure send_beat(r: Requester);
var b: Bank;
var s: Slot;
var k: Sector;
begin
  b := port[r].bank;
  k := port[r].beat;
  s := staging[b][r].slot;

  if port[r].credit = 0 then
    error "beat sent without a credit";
  end;
  port[r].credit := port[r].credit - 1;
  requester_takes_beat(r, b, s, k, staging[b][r].data[k]);

  if k = 3 then
    staging[b][r].full := false;
    staging[b][r].started := false;
    undefine staging[b][r].slot;
    undefine staging[b][r].data;
    port[r].active := false;
    undefine port[r].bank;
    undefine port[r].beat;
    crossbar_busy[b] := false;
    if staging_credit[b][r] then
      error "second staging credit for one line";
    end;
    staging_credit[b][r] := true;
  else
    port[r].beat := k + 1;
  end;
end;

procedure bank_takes_sector(b: Bank; r: Requester; s: Slot; k: Sector);
begin
  alias line: bank[b].slot[r][s] do
    if line.mask[k] then
      error "duplicate sector";
    end;
    line.mask[k] := true;
    line.data[k] := tag[b][r][s].version;
    if complete(line.mask) then
      line.ready := true;
    end;
  end;
end;

startstate
begin
  for b: Bank do
    for r: Requester do
      for s: Slot do
        tag[b][r][s].issued := false;
        undefine tag[b][r][s].version;
        tag[b][r][s].returned := false;
        clear_slot(b, r, s);
      end;
      bank[b].busy[r] := false;
      undefine bank[b].staged[r];
      staging[b][r].full := false;
      staging[b][r].started := false;
      undefine staging[b][r].slot;
      undefine staging[b][r].data;
      staging_credit[b][r] := false;
    end;
    crossbar_busy[b] := false;
  end;

  -- credits start with the requester, which returns them after reset
  for r: Requester do
    port[r].credit := 0;
    port[r].active := false;
    undefine port[r].bank;
    undefine port[r].beat;
    requester[r].owed := CREDITS;
    requester[r].withholding := false;
    for b: Bank do
      for s: Slot do
        requester[r].outstanding[b][s] := false;
        undefine requester[r].expected[b][s];
      end;
    end;
    requester[r].receiving := false;
    undefine requester[r].line_bank;
    undefine requester[r].line_slot;
    undefine requester[r].next_beat;
  end;
end;

-- scheduler
ruleset b: Bank; r: Requester; s: Slot do

  rule "scheduler issues a tag"
    !tag[b][r][s].issued
    & issued_tags(r) < TAGS_IN_FLIGHT
  ==>
  var v: Version;
  begin
    if requester[r].outstanding[b][s] then
      error "two lines of one tag in flight";
    end;
    v := fresh_version(b, r, s);
    tag[b][r][s].issued := true;
    tag[b][r][s].version := v;
    tag[b][r][s].returned := false;
    requester[r].outstanding[b][s] := true;
    requester[r].expected[b][s] := v;
  end;

end;

-- The four sectors of a line are taken in one step. The bank answers each one
-- from the arrival mask alone, so every order gives the same checks and end
-- state, and the steps of one slot commute with all others in this model.
-- Orders and timing are covered cycle by cycle in the bank pipeline model.
ruleset b: Bank; r: Requester; s: Slot do

  rule "bank takes the sectors of a line"
    tag[b][r][s].issued
    & !tag[b][r][s].returned
  ==>
  begin
    tag[b][r][s].returned := true;
    for k: Sector do
      bank_takes_sector(b, r, s, k);
    end;
  end;

end;

-- bank read scheduler and repack staging
ruleset b: Bank; r: Requester; s: Slot do

  rule "bank reads a line into staging"
    bank[b].slot[r][s].ready
    & !bank[b].busy[r]
    & (!BANK_STAGING | full_lines(b) < 2)
  ==>
  begin
    bank[b].slot[r][s].ready := false;
    bank[b].busy[r] := true;
    bank[b].staged[r] := s;

    if staging[b][r].full then
      error "staging line already holds a line";
    end;
    if BANK_STAGING & (exists q: Requester do q != r & staging[b][q].full end)
       & (forall q: Requester do q = r | staging[b][q].full end) then
      error "no free staging line in the bank";
    end;
    staging[b][r].full := true;
    staging[b][r].started := false;
    staging[b][r].slot := s;
    staging[b][r].data := bank[b].slot[r][s].data;
    for k: Sector do
      undefine bank[b].slot[r][s].data[k];
    end;

    if RELEASE_AT_READ then
      clear_slot(b, r, s);
      release(b, r, s);
    end;
  end;

end;

ruleset b: Bank; r: Requester do

  rule "bank takes a staging credit"
    staging_credit[b][r]
  ==>
  var s: Slot;
  begin
    staging_credit[b][r] := false;
    if !bank[b].busy[r] then
      error "staging credit for a requester with no line staged";
    end;
    s := bank[b].staged[r];
    bank[b].busy[r] := false;
    undefine bank[b].staged[r];

    if !RELEASE_AT_READ then
      clear_slot(b, r, s);
      release(b, r, s);
    end;
  end;

end;

-- port allocator
ruleset r: Requester; b: Bank do

  rule "port starts a line"
    !port[r].active
    & staging[b][r].full
    & !staging[b][r].started
    & port[r].credit >= (A1_RULE ? 4 : 1)
    & (!BANK_STAGING | !crossbar_busy[b])
  ==>
  begin
    staging[b][r].started := true;
    port[r].active := true;
    port[r].bank := b;
    port[r].beat := 0;
    if BANK_STAGING then
      crossbar_busy[b] := true;
    end;
    send_beat(r);
  end;

end;

ruleset r: Requester do

  -- both rules keep the credit check on later beats, as beat_allowed does in
  -- the RTL, and under the A1 rule the invariant on started lines shows that
  -- this check never holds a beat back
  rule "port sends the next beat"
    port[r].active
    & port[r].credit > 0
  ==>
  begin
    send_beat(r);
  end;

end;

-- requesters
ruleset r: Requester do

  rule "requester returns a credit"
    requester[r].owed > 0
    & !requester[r].withholding
  ==>
  begin
    requester[r].owed := requester[r].owed - 1;
    if port[r].credit = CREDITS then
      error "credit counter overflow";
    end;
    port[r].credit := port[r].credit + 1;
  end;

  rule "requester withholds its credits"
    !requester[r].withholding
    & withholders() < WITHHOLDERS
  ==>
  begin
    requester[r].withholding := true;
  end;

end;

-- ownership
invariant "a free tag has nothing left in the block"
  forall b: Bank do forall r: Requester do forall s: Slot do
    !tag[b][r][s].issued ->
      ( empty(bank[b].slot[r][s].mask)
      & !bank[b].slot[r][s].ready
      & !(bank[b].busy[r] & bank[b].staged[r] = s)
      & !requester[r].outstanding[b][s] )
  end end end;

invariant "a staging line holds the staged line of its bank and requester"
  forall b: Bank do forall r: Requester do
    staging[b][r].full ->
      ( bank[b].busy[r]
      & bank[b].staged[r] = staging[b][r].slot
      & !staging_credit[b][r] )
  end end;

invariant "a busy requester line is staged or its staging credit is on the way"
  forall b: Bank do forall r: Requester do
    bank[b].busy[r] = (staging[b][r].full | staging_credit[b][r])
  end end;

invariant "a staged line is not ready again"
  forall b: Bank do forall r: Requester do
    bank[b].busy[r] & !RELEASE_AT_READ -> !bank[b].slot[r][bank[b].staged[r]].ready
  end end;

invariant "an active port sends a started line"
  forall r: Requester do
    port[r].active ->
      ( staging[port[r].bank][r].full & staging[port[r].bank][r].started )
  end;

invariant "a started line holds a credit for each beat left"
  forall r: Requester do
    A1_RULE & port[r].active -> port[r].credit >= 4 - port[r].beat
  end;

invariant "credits are conserved"
  forall r: Requester do port[r].credit + requester[r].owed = CREDITS end;

-- deadlock and starvation
liveness "every line of a requester that returns credits is delivered"
  forall b: Bank do forall r: Requester do forall s: Slot do
    requester[r].outstanding[b][s] -> requester[r].withholding
  end end end;
