-- hornshark-fca ring and drain FIFO messages, in any interleaving

const
  BANKS: 2;
  WORDS: 2;
  RING: 4;
  SEQ_MOD: 8;
  BANK_MOD: 4;
  DRAIN_DEPTH: 2;
  POINTER_MOD: 4;
  OUT_REGS: 3;
  LANE: 2;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  seq_t: 0..SEQ_MOD-1;
  bank_count_t: 0..BANK_MOD-1;
  pointer_t: 0..POINTER_MOD-1;
  entry_t: 0..DRAIN_DEPTH-1;
  register_t: enum { EMPTY, FULL, TAKEN };

  lane_t: record
    count: 0..LANE;
    seq: array [0..LANE-1] of seq_t;
  end;

  bank_state_t: record
    lane: lane_t;
    written: array [word_t] of boolean;
    data: array [word_t] of seq_t;
    write_count: bank_count_t;
    read_count: bank_count_t;
    state: register_t;
    held_seq: seq_t;
  end;

var
  write_count: seq_t;
  drain_seen: seq_t;
  bank: array [bank_t] of bank_state_t;

  drain_count: seq_t;
  entry_written: array [entry_t] of boolean;
  entry_data: array [entry_t] of seq_t;
  write_pointer: pointer_t;
  write_seen: pointer_t;
  read_pointer: pointer_t;
  read_seen: pointer_t;
  in_flight: boolean;
  flight_data: seq_t;
  held: array [0..OUT_REGS-1] of seq_t;
  held_count: 0..OUT_REGS;
  next_out: seq_t;

startstate "reset"
begin
  write_count := 0;
  drain_seen := 0;
  for b: bank_t do
    undefine bank[b];
    bank[b].lane.count := 0;
    for w: word_t do
      bank[b].written[w] := false;
    end;
    bank[b].write_count := 0;
    bank[b].read_count := 0;
    bank[b].state := EMPTY;
  end;
  drain_count := 0;
  for e: entry_t do
    entry_written[e] := false;
    undefine entry_data[e];
  end;
  write_pointer := 0;
  write_seen := 0;
  read_pointer := 0;
  read_seen := 0;
  in_flight := false;
  undefine flight_data;
  for i := 0 to OUT_REGS-1 do
    undefine held[i];
  end;
  held_count := 0;
  next_out := 0;
end;

-- grant: the allocator sends record write_count toward its bank while the
-- drain count it last saw leaves a free slot
rule "grant"
  (write_count + SEQ_MOD - drain_seen) % SEQ_MOD < RING & bank[write_count % BANKS].lane.count < LANE
==>
var b: bank_t;
begin
  b := write_count % BANKS;
  bank[b].lane.seq[bank[b].lane.count] := write_count;
  bank[b].lane.count := bank[b].lane.count + 1;
  write_count := (write_count + 1) % SEQ_MOD;
end;

rule "drain count reaches the allocator"
  drain_seen != drain_count
==>
begin
  drain_seen := drain_count;
end;

ruleset b: bank_t do

  rule "bank write"
    bank[b].lane.count > 0
  ==>
  var w: word_t; s: seq_t;
  begin
    s := bank[b].lane.seq[0];
    w := bank[b].write_count % WORDS;
    assert s % BANKS = b & (s / BANKS) % WORDS = w "record reached the wrong slot";
    assert !bank[b].written[w] "write onto an unread record";
    bank[b].written[w] := true;
    bank[b].data[w] := s;
    bank[b].write_count := (bank[b].write_count + 1) % BANK_MOD;
    if LANE > 1 then
      for i := 0 to LANE-2 do
        if i + 1 < bank[b].lane.count then
          bank[b].lane.seq[i] := bank[b].lane.seq[i+1];
        else
          undefine bank[b].lane.seq[i];
        end;
      end;
    end;
    undefine bank[b].lane.seq[LANE-1];
    bank[b].lane.count := bank[b].lane.count - 1;
  end;

  rule "bank read ahead"
    bank[b].state = EMPTY & bank[b].write_count != bank[b].read_count
  ==>
  var w: word_t;
  begin
    w := bank[b].read_count % WORDS;
    assert bank[b].written[w] "read of an unwritten slot";
    bank[b].held_seq := bank[b].data[w];
    bank[b].state := FULL;
    bank[b].written[w] := false;
    undefine bank[b].data[w];
    bank[b].read_count := (bank[b].read_count + 1) % BANK_MOD;
  end;

  rule "take reaches the bank"
    bank[b].state = TAKEN
  ==>
  begin
    bank[b].state := EMPTY;
    undefine bank[b].held_seq;
  end;

end;

-- the drain copies record drain_count into the FIFO; the read pointer it
-- uses may be old
rule "drain take"
  bank[drain_count % BANKS].state = FULL
  & (drain_count % POINTER_MOD + POINTER_MOD - read_seen) % POINTER_MOD < DRAIN_DEPTH
==>
var b: bank_t; e: entry_t;
begin
  b := drain_count % BANKS;
  assert bank[b].held_seq = drain_count "drain took a record out of sequence";
  e := write_pointer % DRAIN_DEPTH;
  assert !entry_written[e] "drain FIFO write onto an unread entry";
  entry_written[e] := true;
  entry_data[e] := bank[b].held_seq;
  write_pointer := (write_pointer + 1) % POINTER_MOD;
  bank[b].state := TAKEN;
  drain_count := (drain_count + 1) % SEQ_MOD;
end;

rule "write pointer reaches clk_drn"
  write_seen != write_pointer
==>
begin
  write_seen := write_pointer;
end;

rule "read pointer reaches clk_cap"
  read_seen != read_pointer
==>
begin
  read_seen := read_pointer;
end;

rule "port B read"
  read_pointer != write_seen & held_count < OUT_REGS & !in_flight
==>
var e: entry_t;
begin
  e := read_pointer % DRAIN_DEPTH;
  assert entry_written[e] "drain FIFO read of an unwritten entry";
  flight_data := entry_data[e];
  in_flight := true;
  entry_written[e] := false;
  undefine entry_data[e];
  read_pointer := (read_pointer + 1) % POINTER_MOD;
end;

rule "port B data"
  in_flight
==>
begin
  assert held_count < OUT_REGS "output stage overflow";
  held[held_count] := flight_data;
  held_count := held_count + 1;
  in_flight := false;
  undefine flight_data;
end;

rule "port transfer"
  held_count > 0
==>
begin
  assert held[0] = next_out "record delivered out of order, twice or changed";
  next_out := (next_out + 1) % SEQ_MOD;
  for i := 0 to OUT_REGS-2 do
    if i + 1 < held_count then
      held[i] := held[i+1];
    else
      undefine held[i];
    end;
  end;
  undefine held[OUT_REGS-1];
  held_count := held_count - 1;
end;

invariant "ring holds at most its slots"
  (write_count + SEQ_MOD - drain_count) % SEQ_MOD <= RING;

invariant "drain FIFO holds at most its entries"
  (write_pointer + POINTER_MOD - read_pointer) % POINTER_MOD <= DRAIN_DEPTH;
