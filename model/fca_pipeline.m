-- hornshark-fca allocator, bank and drain pipeline, one rule per clk_cap cycle

const
  SITES: 3;
  BANKS: 2;
  DEPTH: 2;
  EPOCHS: 6;

  -- models.mk runs the ring at two words a bank without the scoreboard,
  -- then at one word a bank with it
  WORDS: 2;
  TRACK: false;

  RING: BANKS * WORDS;
  SEQ_MOD: 2 * RING;
  BANK_MOD: 2 * WORDS;

  -- the pointer only spreads the waiting among the sites, and holding it at
  -- site 0 cuts the state space by three
  ROUND_ROBIN: false;

type
  site_t: 0..SITES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  seq_t: 0..SEQ_MOD-1;
  bank_count_t: 0..BANK_MOD-1;
  mark_t: enum { PLAIN, OLDER, PEER, YOUNGER, TRACKED };
  mask_t: array [site_t] of boolean;

  record_t: record
    mark: mark_t;
    site: site_t;
  end;

  bank_state_t: record
    wvalid: boolean;
    wrecord: record_t;
    written: array [word_t] of boolean;
    data: array [word_t] of record_t;
    wcount: bank_count_t;
    rcount: bank_count_t;
    pending: boolean;
    dout: record_t;
    full: boolean;
    rrecord: record_t;
  end;

var
  -- ingress stand-in
  fifo: array [site_t] of array [0..DEPTH-1] of mark_t;
  fill: array [site_t] of 0..DEPTH;

  -- allocator
  queue: array [0..EPOCHS-1] of mask_t;
  queued: 0..EPOCHS;
  pointer: site_t;
  write_count: seq_t;
  grant_q: mask_t;
  bank_valid_q: array [bank_t] of boolean;
  bank_site_q: array [bank_t] of site_t;

  -- crossbar
  wvalid_q: array [bank_t] of boolean;
  wrecord_q: array [bank_t] of record_t;

  -- banks
  bank: array [bank_t] of bank_state_t;

  -- drain
  drain_count: seq_t;
  take_q: array [bank_t] of boolean;

  -- scoreboard: one tracked record, and every other record tagged by its
  -- capture cycle relative to it
  tracked: boolean;
  tracked_site: site_t;

function ring_used(): seq_t;
begin
  return (write_count + SEQ_MOD - drain_count) % SEQ_MOD;
end;

function mask_empty(m: mask_t): boolean;
begin
  for s: site_t do
    if m[s] then
      return false;
    end;
  end;
  return true;
end;

function epochs_with(s: site_t): 0..EPOCHS;
var n: 0..EPOCHS;
begin
  n := 0;
  for e := 0 to EPOCHS-1 do
    if e < queued then
      if queue[e][s] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function count_in(r: record_t; k: mark_t): 0..1;
begin
  if !isundefined(r.mark) & r.mark = k then
    return 1;
  end;
  return 0;
end;

function copies(k: mark_t): 0..64;
var n: 0..64;
begin
  n := 0;
  for s: site_t do
    for i := 0 to DEPTH-1 do
      if i < fill[s] & fifo[s][i] = k then
        n := n + 1;
      end;
    end;
  end;
  for b: bank_t do
    if wvalid_q[b] then
      n := n + count_in(wrecord_q[b], k);
    end;
    if bank[b].wvalid then
      n := n + count_in(bank[b].wrecord, k);
    end;
    for w: word_t do
      if bank[b].written[w] then
        n := n + count_in(bank[b].data[w], k);
      end;
    end;
    if bank[b].pending then
      n := n + count_in(bank[b].dout, k);
    end;
    if bank[b].full & !take_q[b] then
      n := n + count_in(bank[b].rrecord, k);
    end;
  end;
  return n;
end;

procedure deliver(r: record_t);
begin
  if r.mark = TRACKED then
    assert tracked "tracked record delivered twice";
    assert r.site = tracked_site "tracked record changed on its way";
    assert copies(OLDER) = 0 "tracked record passed an older one";
    tracked := false;
  end;
  assert r.mark != YOUNGER "younger record passed the tracked one";
end;

procedure retag_record(var r: record_t; old_mark: mark_t; new_mark: mark_t);
begin
  if !isundefined(r.mark) then
    if r.mark = old_mark then
      r.mark := new_mark;
    end;
  end;
end;

procedure retag(old_mark: mark_t; new_mark: mark_t);
begin
  for s: site_t do
    for i := 0 to DEPTH-1 do
      if i < fill[s] then
        if fifo[s][i] = old_mark then
          fifo[s][i] := new_mark;
        end;
      end;
    end;
  end;
  for b: bank_t do
    retag_record(wrecord_q[b], old_mark, new_mark);
    retag_record(bank[b].wrecord, old_mark, new_mark);
    for w: word_t do
      retag_record(bank[b].data[w], old_mark, new_mark);
    end;
    retag_record(bank[b].dout, old_mark, new_mark);
    retag_record(bank[b].rrecord, old_mark, new_mark);
  end;
end;

startstate "reset"
begin
  for s: site_t do
    for i := 0 to DEPTH-1 do
      undefine fifo[s][i];
    end;
    fill[s] := 0;
    grant_q[s] := false;
  end;
  for e := 0 to EPOCHS-1 do
    undefine queue[e];
  end;
  queued := 0;
  pointer := 0;
  write_count := 0;
  for b: bank_t do
    bank_valid_q[b] := false;
    undefine bank_site_q[b];
    wvalid_q[b] := false;
    undefine wrecord_q[b];
    undefine bank[b];
    bank[b].wvalid := false;
    for w: word_t do
      bank[b].written[w] := false;
    end;
    bank[b].wcount := 0;
    bank[b].rcount := 0;
    bank[b].pending := false;
    bank[b].full := false;
    take_q[b] := false;
  end;
  drain_count := 0;
  tracked := false;
  undefine tracked_site;
end;

-- fail: sites failing this cycle, pick: site whose record the scoreboard
-- tracks (SITES for none), room and low: the drain FIFO has room for a record
-- and is below its low-water mark, chosen freely because the FIFO is left out
ruleset fail: 0..7; pick: 0..SITES; room: boolean; low: boolean do
rule "clk_cap edge"
  (pick = SITES | TRACK & (fail / (1 << pick)) % 2 = 1 & !tracked)
  & (room | !low & bank[drain_count % BANKS].full) & (!low | queued > 0)
==>
var
  push: mask_t;
  any_risk: boolean;
  ungranted: 0..DEPTH;
  budget: 0..BANKS;
  granted: mask_t;
  from_first: mask_t;
  from_second: mask_t;
  order: array [0..BANKS-1] of site_t;
  count: 0..BANKS;
  last: site_t;
  first_done: boolean;
  s: site_t;
  b: bank_t;
  w: word_t;
  new_queue: array [0..EPOCHS-1] of mask_t;
  new_queued: 0..EPOCHS;
  new_fifo: array [site_t] of array [0..DEPTH-1] of mark_t;
  new_fill: array [site_t] of 0..DEPTH;
  new_bank: array [bank_t] of bank_state_t;
  issue: boolean;
  take: boolean;
  reads: 0..BANKS;
  mark_kind: mark_t;
  was_tracked: boolean;
  moved: boolean;
begin
  -- ingress push and at_risk
  any_risk := false;
  for i: site_t do
    push[i] := ((fail / (1 << i)) % 2 = 1) & fill[i] - (grant_q[i] ? 1 : 0) < DEPTH;
    ungranted := fill[i] - (grant_q[i] ? 1 : 0);
    if ungranted + (push[i] ? 1 : 0) >= DEPTH then
      any_risk := true;
    end;
  end;

  -- tags of this cycle's records
  was_tracked := tracked;
  if tracked then
    mark_kind := YOUNGER;
  elsif pick < SITES & push[pick] then
    mark_kind := PEER;
  else
    mark_kind := PLAIN;
  end;

  -- grant budget
  budget := BANKS;
  if RING - ring_used() < budget then
    budget := RING - ring_used();
  end;
  if low & !any_risk & budget = BANKS then
    budget := BANKS - 1;
  end;

  -- oldest epoch, then the next one
  count := 0;
  first_done := false;
  last := pointer;
  for i: site_t do
    granted[i] := false;
    from_first[i] := false;
    from_second[i] := false;
  end;
  if queued > 0 then
    first_done := true;
    for i := 0 to SITES-1 do
      s := (pointer + i) % SITES;
      if queue[0][s] then
        if count < budget then
          granted[s] := true;
          from_first[s] := true;
          order[count] := s;
          count := count + 1;
          last := s;
        else
          first_done := false;
        end;
      end;
    end;
  end;
  if first_done & queued > 1 then
    for i := 0 to SITES-1 do
      s := (pointer + i) % SITES;
      if queue[1][s] & !granted[s] & count < budget then
        granted[s] := true;
        from_second[s] := true;
        order[count] := s;
        count := count + 1;
      end;
    end;
  end;

  -- epoch queue
  new_queued := 0;
  for e := 0 to EPOCHS-1 do
    undefine new_queue[e];
  end;
  for e := 0 to EPOCHS-1 do
    if e < queued then
      new_queue[new_queued] := queue[e];
      if e = 0 then
        for i: site_t do
          if from_first[i] then
            new_queue[new_queued][i] := false;
          end;
        end;
      end;
      if e = 1 then
        for i: site_t do
          if from_second[i] then
            new_queue[new_queued][i] := false;
          end;
        end;
      end;
      if mask_empty(new_queue[new_queued]) then
        assert e <= 1 "an epoch emptied out of turn";
        undefine new_queue[new_queued];
      else
        new_queued := new_queued + 1;
      end;
    end;
  end;
  if !mask_empty(push) then
    assert new_queued < EPOCHS "epoch queue overflow";
    new_queue[new_queued] := push;
    new_queued := new_queued + 1;
  end;

  -- ingress FIFOs
  new_fifo := fifo;
  new_fill := fill;
  for i: site_t do
    if grant_q[i] then
      assert fill[i] > 0 "pop of an empty ingress FIFO";
      for j := 0 to DEPTH-2 do
        if j + 1 < fill[i] then
          new_fifo[i][j] := fifo[i][j+1];
        else
          undefine new_fifo[i][j];
        end;
      end;
      undefine new_fifo[i][DEPTH-1];
      new_fill[i] := fill[i] - 1;
    end;
    if push[i] then
      if pick = i then
        new_fifo[i][new_fill[i]] := TRACKED;
      else
        new_fifo[i][new_fill[i]] := mark_kind;
      end;
      new_fill[i] := new_fill[i] + 1;
    end;
  end;

  -- banks
  new_bank := bank;
  reads := 0;
  for j: bank_t do
    issue := !bank[j].wvalid & bank[j].wcount != bank[j].rcount & (!(bank[j].full | bank[j].pending) | take_q[j]);
    assert !(bank[j].wvalid & issue) "bank port used twice in one cycle";
    if bank[j].wvalid then
      w := bank[j].wcount % WORDS;
      assert !bank[j].written[w] "write onto an unread record";
      new_bank[j].written[w] := true;
      new_bank[j].data[w] := bank[j].wrecord;
      new_bank[j].wcount := (bank[j].wcount + 1) % BANK_MOD;
    end;
    if issue then
      w := bank[j].rcount % WORDS;
      assert bank[j].written[w] "read of an unwritten slot";
      new_bank[j].dout := bank[j].data[w];
      new_bank[j].written[w] := false;
      undefine new_bank[j].data[w];
      new_bank[j].rcount := (bank[j].rcount + 1) % BANK_MOD;
      reads := reads + 1;
    else
      undefine new_bank[j].dout;
    end;
    assert !(take_q[j] & !bank[j].full) "take of an empty read register";
    assert !(take_q[j] & bank[j].pending) "take while a read is in flight";
    if bank[j].pending then
      new_bank[j].full := true;
      new_bank[j].rrecord := bank[j].dout;
    elsif take_q[j] then
      new_bank[j].full := false;
      undefine new_bank[j].rrecord;
    end;
    new_bank[j].pending := issue;
    new_bank[j].wvalid := wvalid_q[j];
    new_bank[j].wrecord := wrecord_q[j];
  end;

  -- sequence-order take into the drain FIFO
  b := drain_count % BANKS;
  take := bank[b].full & room;
  if take then
    deliver(bank[b].rrecord);
    drain_count := (drain_count + 1) % SEQ_MOD;
  end;
  for j: bank_t do
    take_q[j] := take & j = b;
  end;

  -- crossbar
  for j: bank_t do
    wvalid_q[j] := bank_valid_q[j];
    if bank_valid_q[j] then
      s := bank_site_q[j];
      assert grant_q[s] & fill[s] > 0 "crossbar select without a granted record";
      wrecord_q[j].mark := fifo[s][0];
      if fifo[s][0] = TRACKED then
        wrecord_q[j].site := s;
      else
        wrecord_q[j].site := 0;
      end;
    else
      undefine wrecord_q[j];
    end;
  end;

  -- progress with the drain FIFO accepting
  moved := count > 0 | take | reads > 0;
  for j: bank_t do
    moved := moved | bank_valid_q[j] | new_bank[j].wvalid | bank[j].wvalid | bank[j].pending;
  end;
  assert moved | !room | write_count = drain_count & queued = 0 "pipeline stalled while holding records";

  -- allocator registers
  for i: site_t do
    grant_q[i] := granted[i];
  end;
  for j: bank_t do
    bank_valid_q[j] := false;
    undefine bank_site_q[j];
  end;
  for k := 0 to BANKS-1 do
    if k < count then
      b := (write_count + k) % BANKS;
      bank_valid_q[b] := true;
      bank_site_q[b] := order[k];
    end;
  end;
  write_count := (write_count + count) % SEQ_MOD;
  if ROUND_ROBIN & count > 0 & from_first[last] then
    pointer := (last + 1) % SITES;
  end;

  queue := new_queue;
  queued := new_queued;
  fifo := new_fifo;
  fill := new_fill;
  bank := new_bank;

  -- retag once the tracked record is captured or delivered
  if pick < SITES & !was_tracked & push[pick] then
    tracked := true;
    tracked_site := pick;
    retag(PLAIN, OLDER);
  elsif was_tracked & !tracked then
    retag(OLDER, PLAIN);
    retag(PEER, PLAIN);
    retag(YOUNGER, PLAIN);
  end;
end;
end;

invariant "ring holds at most its slots"
  (write_count + SEQ_MOD - drain_count) % SEQ_MOD <= RING;

invariant "epoch queue matches the ingress FIFOs"
  forall s: site_t do
    fill[s] - (grant_q[s] ? 1 : 0) = epochs_with(s)
  end;

invariant "tracked record held exactly once"
  copies(TRACKED) = (tracked ? 1 : 0);
