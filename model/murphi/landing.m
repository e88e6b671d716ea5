const
  FLITS: 2;
  SLOTS: 2;
  COUNT_MODULUS: 4;
  FIFO: 2;
  SYNC: 2;

type
  flit_t: 0..FLITS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..COUNT_MODULUS-1;
  sequence_t: 0..COUNT_MODULUS-1;
  state_t: enum { FREE, FILLING, GOOD, BAD };

  flit_record_t: record
    sequence: sequence_t;
    index: flit_t;
    good: boolean;
  end;

  entry_t: record
    state: state_t;
    sequence: sequence_t;
    written: 0..FLITS;
  end;

  register_t: record
    valid: boolean;
    sequence: sequence_t;
    index: flit_t;
    slot: slot_t;
    stale: boolean;
  end;

var
  -- sender, tx_clk of the far end
  launched: count_t;
  sending: boolean;
  next_flit: flit_t;
  next_sequence: sequence_t;
  credit_sync: array[0..SYNC-1] of count_t;

  -- receiver and receive FIFO, rx_fclk
  fifo: array[0..FIFO-1] of flit_record_t;
  fifo_length: 0..FIFO;
  stopped: boolean;

  -- landing buffer and write port, core_clk
  table: array[slot_t] of entry_t;
  write_slot: slot_t;
  read_slot: slot_t;
  read_flit: flit_t;
  release_slot: slot_t;
  port: register_t;
  release: count_t;

  -- release count back to the sender, tx_clk here and rx_fclk at the far end
  release_sync: array[0..SYNC-1] of count_t;
  previous_word: count_t;
  accepted: count_t;
  corrupted: boolean;

  -- checks
  expected_sequence: sequence_t;
  expected_flit: flit_t;
  quiet: boolean;

function Same(a: register_t; b: register_t): boolean;
begin
  return a.valid & b.valid & a.sequence = b.sequence & a.index = b.index & a.slot = b.slot;
end;

function Outstanding(count: count_t; released: count_t): count_t;
begin
  return (count + COUNT_MODULUS - released) % COUNT_MODULUS;
end;

function Frames(): 0..SLOTS+FIFO+1;
var
  count: 0..SLOTS+FIFO+1;
begin
  count := 0;
  for s: slot_t do
    if table[s].state != FREE then
      count := count + 1;
    end;
  end;
  for i: 0..FIFO-1 do
    if i < fifo_length then
      if fifo[i].index = 0 then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure LinkReset();
begin
  launched := 0;
  sending := false;
  next_flit := 0;
  next_sequence := 0;
  for i: 0..SYNC-1 do
    credit_sync[i] := 0;
    release_sync[i] := 0;
  end;
  undefine fifo;
  fifo_length := 0;
  stopped := false;
  for s: slot_t do
    table[s].state := FREE;
    undefine table[s].sequence;
    table[s].written := 0;
  end;
  write_slot := 0;
  read_slot := 0;
  read_flit := 0;
  release_slot := 0;
  release := 0;
  previous_word := 0;
  accepted := 0;
  corrupted := false;
  expected_sequence := 0;
  expected_flit := 0;

  -- the write-port register stays out of the reset
  if port.valid then
    port.stale := true;
  end;
end;

startstate
begin
  undefine port;
  port.valid := false;
  LinkReset();
  quiet := false;
end;

-- one link cycle from the sender to the receive FIFO; the FIFO never fills
-- because core_clk is faster than the link
ruleset good: boolean do
  rule "link cycle toward the landing buffer"
    fifo_length < FIFO & (good | !quiet)
  ==>
  var
    word: flit_record_t;
    carries: boolean;
  begin
    carries := false;

    -- transmit
    if sending then
      carries := true;
    elsif Outstanding(launched, credit_sync[SYNC-1]) < SLOTS then
      sending := true;
      next_flit := 0;
      launched := (launched + 1) % COUNT_MODULUS;
      carries := true;
    end;
    if carries then
      word.sequence := next_sequence;
      word.index := next_flit;
      word.good := true;
      if next_flit = FLITS-1 then
        sending := false;
        next_flit := 0;
        next_sequence := (next_sequence + 1) % COUNT_MODULUS;
      else
        next_flit := next_flit + 1;
      end;
    end;

    -- credit count into tx_clk
    for i: 0..SYNC-2 do
      credit_sync[SYNC-1-i] := credit_sync[SYNC-2-i];
    end;
    credit_sync[0] := accepted;

    -- receive: the verdict arrives with the last flit
    if carries & !stopped then
      if word.index = FLITS-1 then
        word.good := good;
        if !good then
          stopped := true;
        end;
      end;
      fifo[fifo_length] := word;
      fifo_length := fifo_length + 1;
    end;
  end;
end;

-- one link cycle carrying the release count back
ruleset flip: 0..2 do
  rule "link cycle toward the sender"
    flip = 0 | (!quiet & !corrupted)
  ==>
  var
    word: count_t;
  begin
    -- transmit: the count joins at the last stage
    word := release_sync[SYNC-1];
    for i: 0..SYNC-2 do
      release_sync[SYNC-1-i] := release_sync[SYNC-2-i];
    end;
    release_sync[0] := release;

    -- a single bit error in the count field
    word := word ^ flip;
    corrupted := flip != 0;

    -- receive: take a new count only when two successive words agree
    if word = previous_word then
      accepted := word;
    end;
    previous_word := word;
  end;
end;

-- one core cycle of the landing buffer
ruleset ready: boolean do
  rule "core cycle"
    true
  ==>
  var
    taken: boolean;
    readable: boolean;
    free: boolean;
    word: flit_record_t;
    offered: register_t;
  begin
    -- values at the start of the cycle
    offered := port;
    taken := port.valid & ready;
    readable := table[read_slot].state = GOOD;
    free := table[write_slot].state = FREE;

    -- write port
    if taken then
      if !port.stale then
        assert table[port.slot].state = GOOD "flit left before a good verdict";
        assert port.sequence = expected_sequence & port.index = expected_flit "flits left out of order";
        if port.index = FLITS-1 then
          expected_flit := 0;
          expected_sequence := (expected_sequence + 1) % COUNT_MODULUS;
          release := (release + 1) % COUNT_MODULUS;
          table[release_slot].state := FREE;
          undefine table[release_slot].sequence;
          table[release_slot].written := 0;
          release_slot := (release_slot + 1) % SLOTS;
        else
          expected_flit := expected_flit + 1;
        end;
      end;
      port.valid := false;
      undefine port.sequence;
      undefine port.index;
      undefine port.slot;
      port.stale := false;
    end;

    -- release after the verdict
    if !port.valid & readable then
      port.valid := true;
      port.sequence := table[read_slot].sequence;
      port.index := read_flit;
      port.slot := read_slot;
      port.stale := false;
      if read_flit = FLITS-1 then
        read_flit := 0;
        read_slot := (read_slot + 1) % SLOTS;
      else
        read_flit := read_flit + 1;
      end;
    end;

    assert !offered.valid | taken | (Same(offered, port) & offered.stale = port.stale) "offered flit changed before it was taken";

    -- landing write
    if fifo_length > 0 then
      word := fifo[0];
      for i: 0..FIFO-2 do
        fifo[i] := fifo[i + 1];
      end;
      undefine fifo[FIFO-1];
      fifo_length := fifo_length - 1;
      if word.index = 0 then
        assert free "landing buffer overrun";
        table[write_slot].state := FILLING;
        table[write_slot].sequence := word.sequence;
      end;
      assert table[write_slot].written = word.index "flits landed out of order";
      table[write_slot].written := table[write_slot].written + 1;
      if word.index = FLITS-1 then
        table[write_slot].state := (word.good ? GOOD : BAD);
        write_slot := (write_slot + 1) % SLOTS;
      end;
    end;
  end;
end;

rule "link reset"
  !quiet | stopped
==>
var
  offered: register_t;
begin
  offered := port;
  LinkReset();
  assert !offered.valid | Same(offered, port) "offered flit lost at a link reset";
end;

rule "no further errors"
  !quiet
==>
begin
  quiet := true;
end;

invariant "a bad frame never reaches the write port"
  !port.valid | port.stale | table[port.slot].state = GOOD;

invariant "the sender's credit never exceeds the landing buffer"
  Outstanding(launched, credit_sync[SYNC-1]) <= SLOTS
  & Frames() <= SLOTS;

invariant "no stale release count after a link reset"
  forall i: 0..SYNC-1 do
    Outstanding(launched, release_sync[i]) <= SLOTS
    & Outstanding(launched, credit_sync[i]) <= SLOTS
  end
  & Outstanding(launched, release) <= SLOTS
  & Outstanding(launched, accepted) <= SLOTS
  & (Outstanding(launched, previous_word) <= SLOTS | corrupted);

liveness "the sender can always start another frame"
  sending & next_flit = 1;
