const
  CHIPLETS: 3;
  RESPONDER: 2;
  FRAMES: 2;
  LANDING: 1;
  COUNT_MODULUS: 4;
  ADDRESSES: 4;
  CHANNEL: 2;
  QUEUE: 3;
  FAULTS: 1;

type
  chiplet_t: 0..CHIPLETS-1;
  tag_t: 0..3;
  rows_t: 0..1;
  address_t: 0..ADDRESSES-1;
  value_t: 0..ADDRESSES;
  count_t: 0..COUNT_MODULUS-1;
  kind_t: enum { DATA, COUNTS, OFFSETS, ABORT };
  phase_t: enum { APPLY, COUNTING, DRAINING, EXCHANGE, ROWS };

  message_t: record
    kind: kind_t;
    tag: tag_t;
    value: value_t;
  end;

  frame_t: record
    tag: tag_t;
    address: address_t;
  end;

  port_t: record
    -- transmit side
    launched: count_t;
    parity: boolean;
    buffer: array[0..FRAMES-1] of frame_t;
    buffered: 0..FRAMES;
    loaded: boolean;
    offset: value_t;
    queue: array[0..QUEUE-1] of message_t;
    queued: 0..QUEUE;
    -- receive side
    landing: array[0..LANDING-1] of frame_t;
    landed: 0..LANDING;
    held: boolean;
    held_frame: frame_t;
    held_stale: boolean;
    release: count_t;
    toggle: boolean;
  end;

  channel_t: record
    slots: array[0..CHANNEL-1] of message_t;
    length: 0..CHANNEL;
  end;

  core_t: record
    phase: phase_t;
    tag: tag_t;
    failed: boolean;
    rows: rows_t;
    taken: rows_t;
    counts: array[chiplet_t] of rows_t;
    heard: array[chiplet_t] of boolean;
    next_counts: array[chiplet_t] of rows_t;
    heard_next: array[chiplet_t] of boolean;
    next_abort: boolean;
    responded: boolean;
    given: array[chiplet_t] of value_t;
    expected: value_t;
    received: value_t;
    received_from: array[chiplet_t] of value_t;
  end;

  owner_t: record
    used: boolean;
    tag: tag_t;
    source: chiplet_t;
  end;
  owners_t: array[address_t] of owner_t;

var
  core: array[chiplet_t] of core_t;
  port: array[chiplet_t] of array[chiplet_t] of port_t;
  channel: array[chiplet_t] of array[chiplet_t] of channel_t;
  faults: 0..FAULTS;

function Distance(tag: tag_t; current: tag_t): tag_t;
begin
  return (tag + 4 - current) % 4;
end;

function Outstanding(launched: count_t; released: count_t): count_t;
begin
  return (launched + COUNT_MODULUS - released) % COUNT_MODULUS;
end;

-- control queue
procedure ClearQueue(c: chiplet_t; d: chiplet_t);
begin
  for i: 0..QUEUE-1 do
    undefine port[c][d].queue[i];
  end;
  port[c][d].queued := 0;
end;

procedure Enqueue(c: chiplet_t; d: chiplet_t; kind: kind_t; tag: tag_t; value: value_t);
begin
  alias p: port[c][d] do
    assert p.queued < QUEUE "control queue overrun";
    p.queue[p.queued].kind := kind;
    p.queue[p.queued].tag := tag;
    if kind = ABORT then
      undefine p.queue[p.queued].value;
    else
      p.queue[p.queued].value := value;
    end;
    p.queued := p.queued + 1;
  end;
end;

procedure Dequeue(c: chiplet_t; d: chiplet_t);
begin
  for i: 0..QUEUE-2 do
    port[c][d].queue[i] := port[c][d].queue[i + 1];
  end;
  undefine port[c][d].queue[QUEUE-1];
  port[c][d].queued := port[c][d].queued - 1;
end;

-- link
procedure ClearChannel(c: chiplet_t; d: chiplet_t);
begin
  for i: 0..CHANNEL-1 do
    undefine channel[c][d].slots[i];
  end;
  channel[c][d].length := 0;
end;

procedure Send(c: chiplet_t; d: chiplet_t; m: message_t);
begin
  assert channel[c][d].length < CHANNEL "link holds more frames than its credits allow";
  channel[c][d].slots[channel[c][d].length] := m;
  channel[c][d].length := channel[c][d].length + 1;
end;

procedure ClearBuffer(c: chiplet_t; d: chiplet_t);
begin
  for i: 0..FRAMES-1 do
    undefine port[c][d].buffer[i];
  end;
  port[c][d].buffered := 0;
end;

procedure ClearPort(c: chiplet_t; d: chiplet_t);
begin
  alias p: port[c][d] do
    p.launched := 0;
    p.parity := false;
    ClearBuffer(c, d);
    p.loaded := false;
    undefine p.offset;
    ClearQueue(c, d);
    undefine p.landing;
    p.landed := 0;
    p.release := 0;
    p.toggle := false;
  end;
end;

-- an abort replaces the counts or offsets of this batch that still wait for the credit
procedure QueueAbort(c: chiplet_t; d: chiplet_t);
var
  kept: array[0..QUEUE-1] of message_t;
  count: 0..QUEUE;
  found: boolean;
begin
  count := 0;
  found := false;
  undefine kept;
  for i: 0..QUEUE-1 do
    if i < port[c][d].queued then
      if port[c][d].queue[i].tag != core[c].tag | port[c][d].queue[i].kind = ABORT then
        if port[c][d].queue[i].tag = core[c].tag then
          found := true;
        end;
        kept[count] := port[c][d].queue[i];
        count := count + 1;
      end;
    end;
  end;
  port[c][d].queue := kept;
  port[c][d].queued := count;
  if !found then
    Enqueue(c, d, ABORT, core[c].tag, 0);
  end;
end;

procedure RaiseError(c: chiplet_t);
begin
  if !core[c].failed then
    core[c].failed := true;
    for d: chiplet_t do
      if d != c then
        QueueAbort(c, d);
      end;
    end;
  end;
end;

-- tags are kept relative to chiplet 0, since only their differences matter
function Shifted(tag: tag_t; amount: tag_t): tag_t;
begin
  return (tag + 4 - amount) % 4;
end;

procedure Rotate(amount: tag_t);
begin
  for c: chiplet_t do
    core[c].tag := Shifted(core[c].tag, amount);
    for d: chiplet_t do
      if d != c then
        alias p: port[c][d]; line: channel[c][d] do
          for i: 0..FRAMES-1 do
            if i < p.buffered then
              p.buffer[i].tag := Shifted(p.buffer[i].tag, amount);
            end;
          end;
          for i: 0..QUEUE-1 do
            if i < p.queued then
              p.queue[i].tag := Shifted(p.queue[i].tag, amount);
            end;
          end;
          for i: 0..LANDING-1 do
            if i < p.landed then
              p.landing[i].tag := Shifted(p.landing[i].tag, amount);
            end;
          end;
          if p.held then
            p.held_frame.tag := Shifted(p.held_frame.tag, amount);
          end;
          for i: 0..CHANNEL-1 do
            if i < line.length then
              line.slots[i].tag := Shifted(line.slots[i].tag, amount);
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- only a count's distance from the receiver's count matters, and only
-- whether a toggle equals its parity, so both ends are shifted together
procedure Normalize();
begin
  for c: chiplet_t do
    for d: chiplet_t do
      if d != c then
        if port[d][c].toggle then
          port[d][c].toggle := false;
          port[c][d].parity := !port[c][d].parity;
        end;
        if port[d][c].release != 0 then
          port[c][d].launched := Outstanding(port[c][d].launched, port[d][c].release);
          port[d][c].release := 0;
        end;
      end;
    end;
  end;
end;

-- batch sequence
procedure ClearBatch(c: chiplet_t);
begin
  alias k: core[c] do
    k.failed := false;
    k.rows := 0;
    k.taken := 0;
    k.responded := false;
    k.expected := 0;
    k.received := 0;
    k.next_abort := false;
    for d: chiplet_t do
      undefine k.given[d];
      k.received_from[d] := 0;
      if d != c then
        port[c][d].loaded := false;
        undefine port[c][d].offset;
      end;
    end;
  end;
end;

procedure NextBatch(c: chiplet_t);
var
  aborted: boolean;
begin
  alias k: core[c] do
    aborted := k.next_abort;
    ClearBatch(c);
    k.tag := (k.tag + 1) % 4;
    k.phase := COUNTING;
    for d: chiplet_t do
      if isundefined(k.next_counts[d]) then
        undefine k.counts[d];
      else
        k.counts[d] := k.next_counts[d];
      end;
      undefine k.next_counts[d];
      k.heard[d] := k.heard_next[d];
      k.heard_next[d] := false;
    end;
    if aborted then
      RaiseError(c);
    end;
  end;
end;

procedure ResetCore(c: chiplet_t);
begin
  alias k: core[c] do
    ClearBatch(c);
    k.phase := APPLY;
    k.tag := 0;
    for d: chiplet_t do
      undefine k.counts[d];
      undefine k.next_counts[d];
      k.heard[d] := false;
      k.heard_next[d] := false;
    end;
  end;
end;

function Drained(c: chiplet_t): boolean;
begin
  return forall d: chiplet_t do
    d = c | (port[c][d].buffered = 0 & port[c][d].launched = port[d][c].release)
  end;
end;

function LandingEmpty(c: chiplet_t): boolean;
begin
  return forall d: chiplet_t do
    d = c | (port[c][d].landed = 0 & !port[c][d].held)
  end;
end;

function AllCounts(c: chiplet_t): boolean;
begin
  return forall d: chiplet_t do
    d = c | !isundefined(core[c].counts[d])
  end;
end;

function AllHeard(c: chiplet_t): boolean;
begin
  return forall d: chiplet_t do
    d = c | core[c].heard[d] | core[c].heard_next[d]
  end;
end;

-- receiving
procedure CheckArrival(r: chiplet_t; m: message_t);
var
  distance: tag_t;
begin
  distance := Distance(m.tag, core[r].tag);
  if distance = 0 then
    assert r = RESPONDER & core[r].responded "data frame arrived before its offsets were sent";
  elsif distance = 1 then
    error "data frame of a later batch";
  end;
end;

-- a frame counts for the batch only with the current tag and after the offsets went out
procedure Written(r: chiplet_t; s: chiplet_t; f: frame_t);
begin
  if Distance(f.tag, core[r].tag) = 0 & core[r].responded then
    assert f.address = core[r].given[s] + core[r].received_from[s] "frame landed away from its address or out of order";
    core[r].received_from[s] := core[r].received_from[s] + 1;
    core[r].received := core[r].received + 1;
  else
    assert Distance(f.tag, core[r].tag) != 1 "frame of a later batch at the write port";
  end;
end;

procedure TakeControl(r: chiplet_t; s: chiplet_t; m: message_t);
var
  distance: tag_t;
begin
  distance := Distance(m.tag, core[r].tag);
  alias k: core[r] do
    switch m.kind
    case COUNTS:
      if distance = 0 then
        assert isundefined(k.counts[s]) "second COUNTS of one batch";
        k.counts[s] := m.value;
        k.heard[s] := true;
      elsif distance = 1 then
        assert isundefined(k.next_counts[s]) "second COUNTS of the next batch";
        k.next_counts[s] := m.value;
        k.heard_next[s] := true;
      elsif distance = 2 then
        error "COUNTS two batches ahead";
      end;
    case OFFSETS:
      if distance = 0 then
        k.heard[s] := true;
        if !k.failed then
          assert k.phase = EXCHANGE & !port[r][s].loaded "unexpected OFFSETS";
          port[r][s].offset := m.value;
          port[r][s].loaded := true;
        end;
      elsif distance != 3 then
        error "OFFSETS of a later batch";
      end;
    case ABORT:
      if distance = 0 then
        k.heard[s] := true;
        RaiseError(r);
      elsif distance = 1 then
        k.heard_next[s] := true;
        k.next_abort := true;
      elsif distance = 2 then
        error "ABORT two batches ahead";
      end;
    else
      error "data frame in the control mailbox";
    end;
  end;
end;

-- transmit
procedure LaunchControl(c: chiplet_t; d: chiplet_t);
begin
  assert forall i: 0..CHANNEL-1 do
    i >= channel[c][d].length | channel[c][d].slots[i].kind = DATA
  end "control mailbox overwritten";
  Send(c, d, port[c][d].queue[0]);
  Dequeue(c, d);
  port[c][d].parity := !port[c][d].parity;
end;

procedure LaunchData(c: chiplet_t; d: chiplet_t);
var
  m: message_t;
begin
  alias p: port[c][d] do
    m.kind := DATA;
    m.tag := p.buffer[0].tag;
    m.value := p.buffer[0].address;
    Send(c, d, m);
    p.launched := (p.launched + 1) % COUNT_MODULUS;
    for i: 0..FRAMES-2 do
      p.buffer[i] := p.buffer[i + 1];
    end;
    undefine p.buffer[FRAMES-1];
    p.buffered := p.buffered - 1;
  end;
end;

procedure Respond(c: chiplet_t);
var
  base: value_t;
begin
  base := 0;
  for s: chiplet_t do
    if s != c then
      if c = RESPONDER then
        core[c].given[s] := base;
        base := base + FRAMES * core[c].counts[s];
      end;
      Enqueue(c, s, OFFSETS, core[c].tag, (c = RESPONDER ? core[c].given[s] : 0));
    end;
  end;
  core[c].expected := base;
  core[c].responded := true;
end;

-- steps that depend only on a chiplet's own state are taken as soon as they can be
procedure Settle();
var
  moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for c: chiplet_t do
      alias k: core[c] do

        -- counts once the previous batch has drained
        if k.phase = DRAINING & !k.failed & Drained(c) then
          for d: chiplet_t do
            if d != c then
              Enqueue(c, d, COUNTS, k.tag, (d = RESPONDER ? k.rows : 0));
            end;
          end;
          k.phase := EXCHANGE;
          moved := true;
        end;

        -- responder
        if (k.phase = DRAINING | k.phase = EXCHANGE | k.phase = ROWS)
           & !k.failed & !k.responded & AllCounts(c) & LandingEmpty(c) then
          Respond(c);
          moved := true;
        end;

        -- requester
        if k.phase = EXCHANGE & !k.failed
           & forall d: chiplet_t do d = c | port[c][d].loaded end then
          k.phase := ROWS;
          moved := true;
        end;

        -- rows of a failed batch are taken and dropped
        if k.failed & k.phase != APPLY & k.phase != COUNTING & k.taken < k.rows then
          k.taken := k.rows;
          moved := true;
        end;

        -- batch end
        if k.phase = ROWS & !k.failed & k.taken = k.rows
           & k.responded & k.received = k.expected then
          NextBatch(c);
          Rotate(core[0].tag);
          moved := true;
        elsif k.failed & k.phase != APPLY & k.phase != COUNTING & k.taken = k.rows
              & (forall d: chiplet_t do d = c | port[c][d].buffered = 0 end)
              & AllHeard(c) then
          NextBatch(c);
          Rotate(core[0].tag);
          moved := true;
        end;

        -- landing buffer to the write-port register
        for d: chiplet_t do
          if d != c then
            alias rx: port[c][d] do
              if rx.landed > 0 & !rx.held then
                rx.held_frame := rx.landing[0];
                rx.held := true;
                rx.held_stale := false;
                for i: 0..LANDING-1 do
                  if i < LANDING-1 then
                    rx.landing[i] := rx.landing[i + 1];
                  end;
                end;
                undefine rx.landing[LANDING-1];
                rx.landed := rx.landed - 1;
                moved := true;
              end;
            end;
          end;
        end;

        -- transmit order
        for d: chiplet_t do
          if d != c then
            if port[c][d].queued > 0 & port[d][c].toggle = port[c][d].parity then
              LaunchControl(c, d);
              moved := true;
            elsif port[c][d].buffered > 0
                  & Outstanding(port[c][d].launched, port[d][c].release) < LANDING then
              LaunchData(c, d);
              moved := true;
            end;
          end;
        end;
      end;
    end;
  end;
  Normalize();
end;

-- ownership
procedure Claim(var owners: owners_t; var ok: boolean; tag: tag_t; address: address_t; source: chiplet_t);
begin
  if owners[address].used then
    ok := false;
  else
    owners[address].used := true;
    owners[address].tag := tag;
    owners[address].source := source;
  end;
end;

function Ownership(): boolean;
var
  owners: owners_t;
  ok: boolean;
begin
  ok := true;
  for a: address_t do
    owners[a].used := false;
    owners[a].tag := 0;
    owners[a].source := 0;
  end;

  -- frames and unsent rows that hold an address
  for s: chiplet_t do
    if s != RESPONDER then
      alias tx: port[s][RESPONDER]; rx: port[RESPONDER][s]; line: channel[s][RESPONDER] do
        for i: 0..FRAMES-1 do
          if i < tx.buffered then
            Claim(owners, ok, tx.buffer[i].tag, tx.buffer[i].address, s);
          end;
        end;
        for i: 0..CHANNEL-1 do
          if i < line.length then
            if line.slots[i].kind = DATA then
              Claim(owners, ok, line.slots[i].tag, line.slots[i].value, s);
            end;
          end;
        end;
        for i: 0..LANDING-1 do
          if i < rx.landed then
            Claim(owners, ok, rx.landing[i].tag, rx.landing[i].address, s);
          end;
        end;
        if rx.held then
          Claim(owners, ok, rx.held_frame.tag, rx.held_frame.address, s);
        end;
        if core[s].phase = ROWS & !core[s].failed & tx.loaded & core[s].taken < core[s].rows then
          for a := tx.offset + FRAMES * core[s].taken to tx.offset + FRAMES * core[s].rows - 1 do
            Claim(owners, ok, core[s].tag, a, s);
          end;
        end;
      end;
    end;
  end;

  -- addresses handed out for the responder's batch
  if core[RESPONDER].responded then
    for s: chiplet_t do
      if s != RESPONDER then
        if core[RESPONDER].counts[s] > 0 then
          for a := core[RESPONDER].given[s] to core[RESPONDER].given[s] + FRAMES * core[RESPONDER].counts[s] - 1 do
            if owners[a].used & (owners[a].tag != core[RESPONDER].tag | owners[a].source != s) then
              ok := false;
            end;
          end;
        end;
      end;
    end;
  end;
  return ok;
end;

procedure ResetAll();
begin
  for c: chiplet_t do
    ResetCore(c);
    for d: chiplet_t do
      ClearChannel(c, d);
      if d != c then
        ClearPort(c, d);
        port[c][d].held := false;
        undefine port[c][d].held_frame;
        port[c][d].held_stale := false;
      end;
    end;
  end;
end;

startstate "core reset"
begin
  undefine core;
  undefine port;
  faults := FAULTS;
  ResetAll();
end;

ruleset c: chiplet_t do

  rule "apply"
    core[c].phase = APPLY
  ==>
  begin
    core[c].phase := COUNTING;
    Settle();
  end;

  -- chiplet 0 sends the responder zero rows or one, chiplet 1 always one
  ruleset n: rows_t do
    rule "count routing list"
      core[c].phase = COUNTING & n = (c = 1 ? 1 : (c = 0 ? n : 0))
    ==>
    begin
      core[c].rows := n;
      core[c].phase := DRAINING;
      Settle();
    end;
  end;

  rule "take row"
    c != RESPONDER & core[c].phase = ROWS & !core[c].failed
    & core[c].taken < core[c].rows & port[c][RESPONDER].buffered = 0
  ==>
  begin
    alias p: port[c][RESPONDER] do
      for i: 0..FRAMES-1 do
        p.buffer[i].tag := core[c].tag;
        p.buffer[i].address := p.offset + FRAMES * core[c].taken + i;
      end;
      p.buffered := FRAMES;
    end;
    core[c].taken := core[c].taken + 1;
    Settle();
  end;

  ruleset d: chiplet_t do

    -- frames from c arrive at d
    rule "deliver frame"
      d != c & channel[c][d].length > 0
    ==>
    var
      m: message_t;
    begin
      m := channel[c][d].slots[0];
      for i: 0..CHANNEL-2 do
        channel[c][d].slots[i] := channel[c][d].slots[i + 1];
      end;
      undefine channel[c][d].slots[CHANNEL-1];
      channel[c][d].length := channel[c][d].length - 1;
      alias rx: port[d][c] do
        if m.kind = DATA then
          CheckArrival(d, m);
          assert rx.landed < LANDING "landing buffer overrun";
          rx.landing[rx.landed].tag := m.tag;
          rx.landing[rx.landed].address := m.value;
          rx.landed := rx.landed + 1;
        else
          -- the core takes the mailbox as the frame arrives
          rx.toggle := !rx.toggle;
          TakeControl(d, c, m);
        end;
      end;
      Settle();
    end;

    rule "write port takes frame"
      d != c & port[c][d].held
    ==>
    begin
      alias rx: port[c][d] do
        if !rx.held_stale then
          rx.release := (rx.release + 1) % COUNT_MODULUS;
          Written(c, d, rx.held_frame);
        end;
        rx.held := false;
        undefine rx.held_frame;
        rx.held_stale := false;
      end;
      Settle();
    end;

    rule "link reset"
      c < d & faults > 0
    ==>
    begin
      faults := faults - 1;
      ClearPort(c, d);
      ClearPort(d, c);
      ClearChannel(c, d);
      ClearChannel(d, c);
      if port[c][d].held then
        port[c][d].held_stale := true;
      end;
      if port[d][c].held then
        port[d][c].held_stale := true;
      end;
      RaiseError(c);
      RaiseError(d);
      Settle();
    end;

  end;
end;

-- a core reset of one chiplet restarts the batch sequence of the package
rule "core reset"
  faults > 0
==>
begin
  faults := faults - 1;
  ResetAll();
end;

rule "no further faults"
  faults > 0
==>
begin
  faults := 0;
end;

invariant "no address handed out while a frame of another batch holds it"
  Ownership();

invariant "credits never exceed the landing buffer"
  forall s: chiplet_t do
    forall r: chiplet_t do
      s = r | Outstanding(port[s][r].launched, port[r][s].release) <= LANDING
    end
  end;

-- a chiplet ends a batch only once every peer has reached it, so chiplet 0
-- starting batch n + 2 means that every chiplet has finished batch n
liveness "chiplet 0 can always start another batch"
  core[0].phase = COUNTING & !core[0].failed;
