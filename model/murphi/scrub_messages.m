-- lane 0 is PC0 and lane 1 is PC3, and both read line A.
-- Only PC0 line A is written, with version 1 of its data.

const
  ENTRIES: 2;
  QUEUE: 3;
  DEPTH: 4;
  PC0_READS: 2;
  PC3_READS: 1;

type
  Lane: 0 .. 1;
  Half: 0 .. 1;
  Version: 0 .. 1;
  Index: 0 .. ENTRIES - 1;
  Slot: 0 .. DEPTH - 1;
  Count: 0 .. DEPTH;
  Kind: enum { READ, WRITE, SCRUB };
  Step: enum { WAITING, DISPATCHED, OFFERED };

  Request: record
    kind: Kind;
    lane: Lane;
    half: Half;
    version: Version;
  end;

  Reply: record
    valid: boolean;
    version: Version;
  end;

  Burst: record
    valid: boolean;
    half: Half;
    version: Version;
    no_scrub: boolean;
  end;

  Entry: record
    valid: boolean;
    step: Step;
    lane: Lane;
    half: Half;
    version: Version;
  end;

var
  reads_left: array [Lane] of 0 .. PC0_READS;
  in_memory: array [Lane] of boolean;
  expect: array [Lane] of Version;
  to_present: array [Lane] of array [Half] of boolean;
  held: array [Lane] of Version;
  written: array [Lane] of boolean;

  queue: array [0 .. QUEUE - 1] of Request;
  queued: 0 .. QUEUE;
  line: array [Lane] of Version;
  reply: array [Lane] of Reply;

  decode: array [Lane] of array [Slot] of Burst;
  staging: array [Lane] of Burst;
  entry: array [Index] of Entry;

  pending: array [Lane] of array [Half] of array [Version] of Count;

function PcOf(lane: Lane): 0 .. 3;
begin
  return 3 * lane;
end;

function Newest(lane: Lane): Version;
begin
  if written[lane] then
    return 1;
  end;
  return 0;
end;

function Holds(lane: Lane; half: Half; version: Version): Count;
var
  n: Count;
begin
  n := 0;
  for k: Slot do
    if decode[lane][k].valid then
      if decode[lane][k].half = half & decode[lane][k].version = version then
        n := n + 1;
      end;
    end;
  end;
  if staging[lane].valid then
    if staging[lane].half = half & staging[lane].version = version then
      n := n + 1;
    end;
  end;
  for i: Index do
    if entry[i].valid then
      if entry[i].lane = lane & entry[i].half = half & entry[i].version = version then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Busy(): boolean;
begin
  return exists i: Index do entry[i].valid & entry[i].step != WAITING end;
end;

function Quiet(): boolean;
begin
  return queued = 0
    & forall i: Index do !entry[i].valid end
    & forall l: Lane do
        !in_memory[l] & !reply[l].valid & !staging[l].valid
        & forall h: Half do !to_present[l][h] end
        & forall k: Slot do !decode[l][k].valid end
      end;
end;

procedure Send(kind: Kind; lane: Lane; half: Half; version: Version);
begin
  assert "command queue overflow" queued < QUEUE;
  undefine queue[queued];
  queue[queued].kind := kind;
  queue[queued].lane := lane;
  if kind != READ then
    queue[queued].version := version;
  end;
  if kind = SCRUB then
    queue[queued].half := half;
  end;
  queued := queued + 1;
end;

procedure Finish(lane: Lane; half: Half; version: Version);
begin
  assert "a burst left the block twice" pending[lane][half][version] > 0;
  pending[lane][half][version] := pending[lane][half][version] - 1;
end;

procedure Covered(lane: Lane; version: Version);
begin
  assert "snoop cancelled a burst of a line that was not written" written[lane];
  assert "snoop cancelled a burst returned after the write" version < Newest(lane);
end;

-- the block cancels every copy of the line, wherever it is
procedure Snoop(pc: 0 .. 3);
begin
  for l: Lane do
    if PcOf(l) = pc then
      for k: Slot do
        if decode[l][k].valid then
          if !decode[l][k].no_scrub then
            Covered(l, decode[l][k].version);
            decode[l][k].no_scrub := true;
          end;
        end;
      end;
      if staging[l].valid then
        Covered(l, staging[l].version);
        Finish(l, staging[l].half, staging[l].version);
        undefine staging[l];
        staging[l].valid := false;
      end;
    end;
  end;
  for i: Index do
    if entry[i].valid then
      if PcOf(entry[i].lane) = pc then
        Covered(entry[i].lane, entry[i].version);
        cover "snoop withdraws an offered scrub" entry[i].step = OFFERED;
        cover "snoop cancels a dispatched scrub" entry[i].step = DISPATCHED;
        Finish(entry[i].lane, entry[i].half, entry[i].version);
        undefine entry[i];
        entry[i].valid := false;
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine queue;
  undefine expect;
  undefine held;
  undefine reply;
  undefine decode;
  undefine staging;
  undefine entry;
  reads_left[0] := PC0_READS;
  reads_left[1] := PC3_READS;
  queued := 0;
  for l: Lane do
    in_memory[l] := false;
    written[l] := false;
    line[l] := 0;
    reply[l].valid := false;
    staging[l].valid := false;
    for h: Half do
      to_present[l][h] := false;
      for v: Version do
        pending[l][h][v] := 0;
      end;
    end;
    for k: Slot do
      decode[l][k].valid := false;
    end;
  end;
  for i: Index do
    entry[i].valid := false;
  end;
end;

-- controller

ruleset l: Lane do
  rule "controller sends a read"
    reads_left[l] > 0 & !in_memory[l] & !to_present[l][0] & !to_present[l][1] & queued < QUEUE
  ==>
  begin
    Send(READ, l, 0, 0);
    in_memory[l] := true;
    expect[l] := Newest(l);
    reads_left[l] := reads_left[l] - 1;
  end;

  rule "controller takes read data"
    reply[l].valid
  ==>
  begin
    if !in_memory[l] then
      error "read data for a read that was never sent";
    end;
    if reply[l].version != expect[l] then
      error "read data out of order with the write";
    end;
    in_memory[l] := false;
    undefine expect[l];
    held[l] := reply[l].version;
    to_present[l][0] := true;
    to_present[l][1] := true;
    undefine reply[l];
    reply[l].valid := false;
  end;
end;

-- the rd port has no ready, so the block takes the burst in the same cycle
ruleset l: Lane; h: Half do
  rule "controller presents a read return"
    to_present[l][h]
  ==>
  var
    k: Slot;
  begin
    if decode[l][DEPTH - 1].valid then
      error "decoder pipeline overflow";
    end;
    k := 0;
    while decode[l][k].valid do
      k := k + 1;
    end;
    decode[l][k].valid := true;
    decode[l][k].half := h;
    decode[l][k].version := held[l];
    decode[l][k].no_scrub := false;
    pending[l][h][held[l]] := pending[l][h][held[l]] + 1;
    to_present[l][h] := false;
    if !to_present[l][0] & !to_present[l][1] then
      undefine held[l];
    end;
  end;
end;

-- the snoop and the write's place in the command queue are one step, so a
-- scrub accepted up to the snoop is queued ahead of the write
rule "controller orders the write of PC0 line A"
  !written[0] & !in_memory[0] & !to_present[0][0] & !to_present[0][1] & queued < QUEUE
==>
begin
  cover "write ordered while a scrub is offered"
    exists i: Index do entry[i].valid & entry[i].step = OFFERED & entry[i].lane = 0 end;
  written[0] := true;
  Snoop(PcOf(0));
  Send(WRITE, 0, 0, 1);
end;

ruleset i: Index do
  rule "controller accepts a scrub"
    entry[i].valid & entry[i].step = OFFERED & queued < QUEUE
  ==>
  begin
    if entry[i].version < Newest(entry[i].lane) then
      error "scrub of a line offered after the snoop of its write";
    end;
    cover "PC3 scrub accepted after the PC0 write" written[0] & entry[i].lane = 1;
    cover "scrub of data returned after the write" entry[i].version = 1;
    Send(SCRUB, entry[i].lane, entry[i].half, entry[i].version);
    Finish(entry[i].lane, entry[i].half, entry[i].version);
    undefine entry[i];
    entry[i].valid := false;
  end;
end;

-- memory

rule "memory applies the queue head"
  queued > 0
==>
var
  r: Request;
begin
  r := queue[0];
  switch r.kind
  case READ:
    if reply[r.lane].valid then
      error "read reply while the last one is unread";
    end;
    reply[r.lane].valid := true;
    reply[r.lane].version := line[r.lane];
  case WRITE:
    line[r.lane] := r.version;
  case SCRUB:
    if r.version < line[r.lane] then
      error "scrub would overwrite newer data";
    end;
    line[r.lane] := r.version;
  end;
  for k := 0 to QUEUE - 2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- block

ruleset l: Lane do
  rule "block captures from the decoder"
    decode[l][0].valid
  ==>
  var
    b: Burst;
  begin
    b := decode[l][0];
    for k := 0 to DEPTH - 2 do
      decode[l][k] := decode[l][k + 1];
    end;
    undefine decode[l][DEPTH - 1];
    decode[l][DEPTH - 1].valid := false;
    if b.no_scrub then
      Finish(l, b.half, b.version);
    elsif staging[l].valid then
      cover "capture dropped" true;
      Finish(l, b.half, b.version);
    else
      staging[l] := b;
    end;
  end;
end;

ruleset l: Lane; i: Index do
  rule "block moves a staging register into the table"
    staging[l].valid & !entry[i].valid
  ==>
  begin
    entry[i].valid := true;
    entry[i].step := WAITING;
    entry[i].lane := l;
    entry[i].half := staging[l].half;
    entry[i].version := staging[l].version;
    undefine staging[l];
    staging[l].valid := false;
  end;
end;

ruleset i: Index do
  rule "block dispatches a scrub"
    entry[i].valid & entry[i].step = WAITING & !Busy()
  ==>
  begin
    entry[i].step := DISPATCHED;
  end;

  rule "block offers a scrub"
    entry[i].valid & entry[i].step = DISPATCHED
  ==>
  begin
    entry[i].step := OFFERED;
  end;
end;

rule "idle"
  Quiet()
==>
begin
end;

invariant "every burst is held once until it leaves"
  forall l: Lane do forall h: Half do forall v: Version do
    pending[l][h][v] = Holds(l, h, v)
  end end end;

invariant "at most one scrub in flight"
  forall i: Index do forall j: Index do
    (i != j & entry[i].valid & entry[j].valid) -> (entry[i].step = WAITING | entry[j].step = WAITING)
  end end;

invariant "a quiet memory holds the newest data"
  Quiet() -> forall l: Lane do line[l] = Newest(l) end;

liveness "every request can complete"
  Quiet();
