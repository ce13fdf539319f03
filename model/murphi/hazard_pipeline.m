-- lane 0 is PC0 (snoop0, PC bit 0) and lane 1 is PC3 (snoop1, PC bit 1).
-- Both lanes read line A (address 0). Only PC0 line A is ever written.

const
  ENTRIES: 2;
  PC0_BEFORE: 2;
  PC0_AFTER: 1;
  PC3_BURSTS: 2;
  LINE_A: 0;
  LINE_B: 1;

type
  Lane: 0 .. 1;
  Port: 0 .. 1;
  Level: 0 .. 3;
  Address: 0 .. 1;
  Half: 0 .. 1;
  Version: 0 .. 1;
  Index: 0 .. ENTRIES - 1;
  Fill: 0 .. ENTRIES;
  Tally: 0 .. 4;
  Choice: 0 .. 4;

  Data: record
    lane: Lane;
    half: Half;
    version: Version;
  end;

  Burst: record
    valid: boolean;
    address: Address;
    no_scrub: boolean;
    data: Data;
  end;

  Staged: record
    valid: boolean;
    address: Address;
    data: Data;
  end;

  Entry: record
    valid: boolean;
    lane: Lane;
    address: Address;
    half: Half;
  end;

  Read: record
    valid: boolean;
    index: Index;
  end;

  Scrub: record
    valid: boolean;
    index: Index;
    lane: Lane;
    address: Address;
    half: Half;
    data: Data;
  end;

  Snoop: record
    valid: boolean;
    pc: 0 .. 1;
    address: Address;
  end;

var
  stage: array [Lane] of array [Level] of Burst;
  staging: array [Lane] of Staged;
  entry: array [Index] of Entry;
  word: array [Index] of Data;
  head: Index;
  tail: Index;
  fill: Fill;
  turn: Lane;
  read1: Read;
  read2: Read;
  read_data: Data;
  scrub: Scrub;
  snoop: array [Port] of Snoop;

  memory: array [Lane] of Version;
  written: array [Lane] of boolean;
  early: array [Lane] of Tally;
  late: 0 .. PC0_AFTER;
  finished: array [Lane] of Tally;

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

-- pin choices: 1 PC bit 0 line A, 2 PC bit 1 line A, 3 PC bit 0 line B, 4 PC bit 1 line B
function PinSnoop(choice: Choice): Snoop;
var
  s: Snoop;
begin
  undefine s;
  s.valid := choice != 0;
  if choice != 0 then
    s.pc := (choice - 1) % 2;
    s.address := (choice - 1) / 2;
  end;
  return s;
end;

function SnoopHits(s: Snoop; port: Port; lane: Lane; address: Address): boolean;
begin
  return s.valid & 2 * port + s.pc = PcOf(lane) & s.address = address;
end;

function Hit(lane: Lane; address: Address): boolean;
begin
  return exists port: Port do SnoopHits(snoop[port], port, lane, address) end;
end;

function EntryHit(i: Index): boolean;
begin
  return Hit(entry[i].lane, entry[i].address);
end;

function Holders(lane: Lane): Tally;
var
  n: Tally;
begin
  n := 0;
  for k: Level do
    if stage[lane][k].valid then
      n := n + 1;
    end;
  end;
  if staging[lane].valid then
    n := n + 1;
  end;
  for i: Index do
    if entry[i].valid & entry[i].lane = lane then
      n := n + 1;
    end;
  end;
  return n;
end;

function Drained(): boolean;
begin
  return fill = 0 & !read1.valid & !read2.valid & !scrub.valid
    & forall i: Index do !entry[i].valid end
    & forall l: Lane do
        !staging[l].valid & forall k: Level do !stage[l][k].valid end
      end;
end;

procedure Covered(lane: Lane; version: Version; now: boolean);
begin
  assert "snoop cancelled a burst of a line that was not written" written[lane] | now;
  assert "snoop cancelled a burst returned after the write" version = 0;
end;

startstate "reset"
begin
  undefine stage;
  undefine staging;
  undefine entry;
  undefine word;
  undefine read1;
  undefine read2;
  undefine read_data;
  undefine scrub;
  undefine snoop;
  for l: Lane do
    for k: Level do
      stage[l][k].valid := false;
    end;
    staging[l].valid := false;
    memory[l] := 0;
    written[l] := false;
    early[l] := 0;
    finished[l] := 0;
  end;
  for i: Index do
    entry[i].valid := false;
  end;
  read1.valid := false;
  read2.valid := false;
  scrub.valid := false;
  for p: Port do
    snoop[p].valid := false;
  end;
  head := 0;
  tail := 0;
  fill := 0;
  turn := 0;
  late := 0;
end;

-- one rule firing is one core_clk cycle
ruleset present0: boolean; present1: boolean; pin0: 0 .. 3; pin1: Choice; ready: boolean do
  rule "cycle"
    (!present0 | (written[0] ? late < PC0_AFTER : early[0] < PC0_BEFORE))
    & (!present1 | early[1] < PC3_BURSTS)
    & (pin1 = 0 | pin1 = 1 | pin1 = 4)
    & (pin0 != 1 | !written[0])
  ==>
  var
    pins: array [Port] of Snoop;
    writing: boolean;
    next_stage: array [Lane] of array [Level] of Burst;
    next_staging: array [Lane] of Staged;
    next_entry: array [Index] of Entry;
    next_word: array [Index] of Data;
    next_read1: Read;
    next_read2: Read;
    next_read_data: Data;
    next_scrub: Scrub;
    handshake: boolean;
    room: boolean;
    grant: boolean;
    granted: Lane;
    lane: Lane;
    hit: boolean;
    advance: boolean;
  begin
    pins[0] := PinSnoop(pin0);
    pins[1] := PinSnoop(pin1);
    writing := pin0 = 1;
    next_stage := stage;
    next_staging := staging;
    next_entry := entry;
    next_word := word;

    -- scrub port handshake
    handshake := scrub.valid & ready;
    if handshake then
      assert "scrub data belongs to another line" scrub.data.lane = scrub.lane & scrub.data.half = scrub.half;
      assert "scrub of a covered burst completed after its snoop" scrub.data.version >= Newest(scrub.lane);
      cover "scrub completes in the snoop's own cycle" writing & scrub.lane = 0 & scrub.data.version = 0;
      cover "PC3 scrub completes after the PC0 write" written[0] & scrub.lane = 1;
      cover "scrub of a burst returned after the write" scrub.data.version = 1;
      memory[scrub.lane] := scrub.data.version;
      undefine next_entry[scrub.index];
      next_entry[scrub.index].valid := false;
      undefine next_word[scrub.index];
      finished[scrub.lane] := finished[scrub.lane] + 1;
    end;

    -- output register
    if scrub.valid & !handshake then
      next_scrub := scrub;
    elsif read2.valid & !EntryHit(read2.index) then
      next_scrub.valid := true;
      next_scrub.index := read2.index;
      next_scrub.lane := entry[read2.index].lane;
      next_scrub.address := entry[read2.index].address;
      next_scrub.half := entry[read2.index].half;
      next_scrub.data := read_data;
    else
      undefine next_scrub;
      next_scrub.valid := false;
    end;

    -- pin compare on the output register's next value
    if next_scrub.valid then
      if exists p: Port do SnoopHits(pins[p], p, next_scrub.lane, next_scrub.address) end then
        Covered(next_scrub.lane, next_scrub.data.version, writing & next_scrub.lane = 0);
        cover "pin compare clears the output register" true;
        undefine next_scrub;
        next_scrub.valid := false;
      end;
    end;

    -- read stage 1 to read stage 2
    if read1.valid & !EntryHit(read1.index) then
      next_read2 := read1;
      next_read_data := word[read1.index];
    else
      cover "snoop cancels read stage 1" read1.valid;
      undefine next_read2;
      next_read2.valid := false;
      undefine next_read_data;
    end;
    cover "snoop cancels read stage 2" read2.valid & EntryHit(read2.index);

    -- dispatch from the fifo head
    undefine next_read1;
    next_read1.valid := false;
    advance := !read1.valid & !read2.valid & !scrub.valid & fill > 0;
    -- a head entry that the registered snoop matches is skipped, since a
    -- dispatch now would carry it past every compare
    if advance then
      if entry[head].valid & !EntryHit(head) then
        next_read1.valid := true;
        next_read1.index := head;
      else
        cover "cancelled entry skipped at the head" true;
      end;
    end;

    -- registered snoop against every entry
    for i: Index do
      if entry[i].valid & !(handshake & scrub.index = i) then
        if EntryHit(i) then
          Covered(entry[i].lane, word[i].version, false);
          cover "snoop cancels an entry" true;
          finished[entry[i].lane] := finished[entry[i].lane] + 1;
          undefine next_entry[i];
          next_entry[i].valid := false;
          undefine next_word[i];
        end;
      end;
    end;

    -- staging to table transfer, round robin
    room := fill < ENTRIES & !entry[tail].valid & !read1.valid;
    cover "allocation waits on an entry in flight" fill < ENTRIES & entry[tail].valid
      & exists l: Lane do staging[l].valid end;
    cover "transfer waits on the dispatch read" fill < ENTRIES & !entry[tail].valid & read1.valid
      & exists l: Lane do staging[l].valid end;
    grant := false;
    for k: Lane do
      lane := (turn + k) % 2;
      if !grant & room & staging[lane].valid then
        if !Hit(lane, staging[lane].address) then
          grant := true;
          granted := lane;
        end;
      end;
    end;
    if grant then
      next_entry[tail].valid := true;
      next_entry[tail].lane := granted;
      next_entry[tail].address := staging[granted].address;
      next_entry[tail].half := staging[granted].data.half;
      next_word[tail] := staging[granted].data;
      undefine next_staging[granted];
      next_staging[granted].valid := false;
    end;

    -- registered snoop against staging
    for l: Lane do
      if staging[l].valid then
        if Hit(l, staging[l].address) then
          Covered(l, staging[l].data.version, false);
          cover "snoop cancels a staging register" true;
          finished[l] := finished[l] + 1;
          undefine next_staging[l];
          next_staging[l].valid := false;
        end;
      end;
    end;

    -- capture from decoder stage 3
    for l: Lane do
      if stage[l][3].valid then
        hit := Hit(l, stage[l][3].address);
        if hit then
          Covered(l, stage[l][3].data.version, false);
        end;
        if !stage[l][3].no_scrub & !hit & (!staging[l].valid | (grant & granted = l)) then
          next_staging[l].valid := true;
          next_staging[l].address := stage[l][3].address;
          next_staging[l].data := stage[l][3].data;
        else
          cover "capture dropped" !stage[l][3].no_scrub & !hit;
          finished[l] := finished[l] + 1;
        end;
      end;
    end;

    -- input register and decoder stages 1 to 3
    for l: Lane do
      for k := 3 to 1 by -1 do
        next_stage[l][k] := stage[l][k - 1];
        if stage[l][k - 1].valid then
          if Hit(l, stage[l][k - 1].address) then
            Covered(l, stage[l][k - 1].data.version, false);
            cover "snoop marks the input register" k = 1;
            next_stage[l][k].no_scrub := true;
          end;
        end;
      end;
      undefine next_stage[l][0];
      next_stage[l][0].valid := false;
    end;

    -- read returns on the pins
    if present0 then
      next_stage[0][0].valid := true;
      next_stage[0][0].address := LINE_A;
      next_stage[0][0].no_scrub := false;
      next_stage[0][0].data.lane := 0;
      if written[0] then
        next_stage[0][0].data.half := late;
        next_stage[0][0].data.version := 1;
        late := late + 1;
      else
        next_stage[0][0].data.half := early[0];
        next_stage[0][0].data.version := 0;
        early[0] := early[0] + 1;
      end;
    end;
    if present1 then
      next_stage[1][0].valid := true;
      next_stage[1][0].address := LINE_A;
      next_stage[1][0].no_scrub := false;
      next_stage[1][0].data.lane := 1;
      next_stage[1][0].data.half := early[1];
      next_stage[1][0].data.version := 0;
      early[1] := early[1] + 1;
    end;

    -- clock edge
    if advance then
      head := (head + 1) % ENTRIES;
      fill := fill - 1;
    end;
    if grant then
      tail := (tail + 1) % ENTRIES;
      fill := fill + 1;
      turn := (granted + 1) % 2;
    end;
    stage := next_stage;
    staging := next_staging;
    entry := next_entry;
    word := next_word;
    read1 := next_read1;
    read2 := next_read2;
    read_data := next_read_data;
    scrub := next_scrub;
    snoop := pins;

    -- the write is ordered after a handshake in the same cycle
    if writing then
      memory[0] := 1;
      written[0] := true;
    end;

    cover "snoops on both ports in one cycle" pins[0].valid & pins[1].valid;
    cover "read return in the snoop's own cycle" present0 & writing;
  end;
end;

invariant "memory holds the newest data"
  forall l: Lane do memory[l] = Newest(l) end;

invariant "every burst is held once until it finishes"
  early[0] + late = finished[0] + Holders(0)
  & early[1] = finished[1] + Holders(1);

invariant "a valid entry owns its sram word"
  forall i: Index do
    entry[i].valid -> (word[i].lane = entry[i].lane & word[i].half = entry[i].half)
  end;

invariant "read stages and the output register point at valid entries"
  (read1.valid -> entry[read1.index].valid)
  & (read2.valid -> entry[read2.index].valid)
  & (scrub.valid -> entry[scrub.index].valid);

liveness "the scrub path can always drain"
  Drained();
