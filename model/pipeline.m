-- Receive, reorder memory and release pipeline, one rule per core_clk cycle

const
  -- sizes
  FLOWS: 2;
  PLANES: 2;
  DEPTH: 2;
  SEQ_MOD: 8;
  LIVE_RANGE: 4;
  RESIDENCY_LIMIT: 4;
  SKID_CELLS: 2;

  -- ownership, capture and timer rules
  ORIGINAL_OWNERSHIP: false;
  RECEIVE_FIRST_AT_TWO: true;
  CAPTURE_FREED_PER_BEAT: true;
  TIMER_HELD_BY_WRITE_SLOT: true;
  TIMER_HELD_BY_READ_SLOT: true;

  -- One flow sprayed over the planes at one cell every two cycles, each
  -- plane with a fixed delay, egr_ready high and no timer expiry.
  THROUGHPUT: false;
  MAX_DELAY: 3;
  WARM_UP: 16;

  PLANE_SETS: 1 << PLANES;
  FLOW_SETS: 1 << FLOWS;
  LINK_CELLS: FLOWS * DEPTH;
  SKID_BEATS: 2 * SKID_CELLS;

type
  Flow: 0..FLOWS-1;
  Plane: 0..PLANES-1;
  Row: 0..DEPTH-1;
  Count: 0..DEPTH;
  Seq: 0..SEQ_MOD-1;
  Beat: 0..1;
  Entry: 0..1;
  LinkPosition: 0..LINK_CELLS-1;
  LinkCount: 0..LINK_CELLS;
  SkidPosition: 0..SKID_BEATS-1;
  SkidCount: 0..SKID_BEATS;
  Delay: 0..MAX_DELAY;
  Address: 0..2 * FLOWS * DEPTH - 1;
  TableRow: 0..FLOWS * DEPTH - 1;

  Cell: record
    flow: Flow;
    seq: Seq;
  end;

  -- A beat is written to memory as its own flow, sequence and beat number,
  -- so a read shows exactly which cell and beat it returned.
  Data: record
    flow: Flow;
    seq: Seq;
    beat: Beat;
  end;

  Capture: record
    beat0: Cell;
    beat1: Cell;
  end;

  SlotKind: enum { FREE, WRITING, READING };

  -- slot in its second cycle
  Slot: record
    kind: SlotKind;
    cell: Cell;
    entry: Entry;
    row: Row;
    keep: boolean;
    nextHead: Seq;
  end;

  Summary: record
    count: Count;
    head: Row;
    headSeq: Seq;
  end;

  PlaneState: record
    link: array [LinkPosition] of Cell;
    delay: array [LinkPosition] of Delay;
    linkLength: LinkCount;
    beat1Due: Cell;
    beat1Entry: Entry;
    capture: array [Entry] of Capture;
    captureNext: Entry;
    writeNext: Entry;
    slot: Slot;
    memory: array [Address] of Data;
    table: array [TableRow] of Seq;
    summary: array [Flow] of Summary;
    returnOut: Flow;
  end;

var
  -- planes, receive ports, reorder memories, queue tables and summaries
  plane: array [Plane] of PlaneState;

  -- sprayer
  nextSeq: array [Flow] of Seq;
  window: array [Flow] of array [Plane] of Count;

  -- release and egress
  expected: array [Flow] of Seq;
  readData: Data;
  muxData: Data;
  skid: array [SkidPosition] of Data;
  skidLength: SkidCount;
  egress: Data;

  -- egress order check
  lastOut: array [Flow] of Seq;
  beat1Owed: Cell;

  -- throughput scenario
  planeDelay: array [Plane] of Delay;
  sendPhase: 0..1;
  sendPlane: Plane;
  pickAge: 0..3;
  age: 0..WARM_UP;

-- functions

function address(f: Flow; r: Row; b: Beat): Address;
begin
  return (f * DEPTH + r) * 2 + b;
end;

function tableRow(f: Flow; r: Row): TableRow;
begin
  return f * DEPTH + r;
end;

function queuedRow(p: Plane; f: Flow; i: Row): Row;
begin
  return (plane[p].summary[f].head + i) % DEPTH;
end;

function bit(value: 0..3; i: 0..1): boolean;
begin
  return (value >> i) % 2 = 1;
end;

function live(s: Seq; e: Seq): boolean;
begin
  return (s + SEQ_MOD - e) % SEQ_MOD < LIVE_RANGE;
end;

function sameData(d: Data; f: Flow; s: Seq; b: Beat): boolean;
begin
  return !isundefined(d.flow) & d.flow = f & d.seq = s & d.beat = b;
end;

function waiting(p: Plane): 0..2;
var n: 0..2;
begin
  n := 0;
  for e: Entry do
    if !isundefined(plane[p].capture[e].beat0.flow) then
      n := n + 1;
    end;
  end;
  return n;
end;

function readingSecond(): boolean;
begin
  return exists p: Plane do plane[p].slot.kind = READING end;
end;

-- Cells counted against the skid: picked and not yet in the egress register
-- with their beat 1.
function cellsInFlight(): 0..SKID_BEATS + 4;
var n: 0..SKID_BEATS + 4;
begin
  n := 0;
  for p: Plane do
    if plane[p].slot.kind = READING then
      n := n + 1;
    end;
  end;
  if !isundefined(readData.flow) & readData.beat = 1 then
    n := n + 1;
  end;
  if !isundefined(muxData.flow) & muxData.beat = 1 then
    n := n + 1;
  end;
  for i: SkidPosition do
    if i < skidLength & skid[i].beat = 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

function releaseMayStart(p: Plane; beat0AtPins: boolean): boolean;
begin
  if ORIGINAL_OWNERSHIP then
    return plane[p].slot.kind = FREE & waiting(p) = 0 & !beat0AtPins;
  else
    return plane[p].slot.kind = FREE & (waiting(p) <= 1 | !RECEIVE_FIRST_AT_TWO);
  end;
end;

function headIsExpected(f: Flow; p: Plane): boolean;
begin
  return plane[p].summary[f].count > 0 &
         plane[p].summary[f].headSeq = expected[f];
end;

function readyOn(f: Flow; p: Plane; beat0AtPins: boolean): boolean;
begin
  return headIsExpected(f, p) &
         releaseMayStart(p, beat0AtPins) &
         !readingSecond() &
         cellsInFlight() < SKID_CELLS;
end;

-- The timer is also held while a slot of the flow is in its second cycle,
-- because the summary of that plane is not up to date until the slot ends.
function timerRuns(f: Flow): boolean;
begin
  if !(exists p: Plane do plane[p].summary[f].count > 0 end) then
    return false;
  end;
  if exists p: Plane do headIsExpected(f, p) end then
    return false;
  end;
  if exists p: Plane do
       exists e: Entry do
         !isundefined(plane[p].capture[e].beat0.flow) &
         plane[p].capture[e].beat0.flow = f
       end
     end then
    return false;
  end;
  if exists p: Plane do
       plane[p].slot.kind != FREE & plane[p].slot.cell.flow = f &
       ((plane[p].slot.kind = WRITING & TIMER_HELD_BY_WRITE_SLOT) |
        (plane[p].slot.kind = READING & TIMER_HELD_BY_READ_SLOT))
     end then
    return false;
  end;
  return true;
end;

function residencyOk(f: Flow): boolean;
begin
  return forall p: Plane do
    forall i: LinkPosition do
      i >= plane[p].linkLength | plane[p].link[i].flow != f |
      (nextSeq[f] + SEQ_MOD - plane[p].link[i].seq) % SEQ_MOD < RESIDENCY_LIMIT
    end
  end;
end;

function deliverable(p: Plane): boolean;
begin
  return isundefined(plane[p].beat1Due.flow) & plane[p].linkLength > 0 &
         (!THROUGHPUT | plane[p].delay[0] = 0);
end;

function drained(): boolean;
begin
  return isundefined(readData.flow) & isundefined(muxData.flow) &
         skidLength = 0 & isundefined(egress.flow) &
         forall p: Plane do
           plane[p].linkLength = 0 &
           isundefined(plane[p].beat1Due.flow) &
           plane[p].slot.kind = FREE &
           isundefined(plane[p].returnOut) &
           waiting(p) = 0 &
           forall f: Flow do plane[p].summary[f].count = 0 end
         end;
end;

-- a queued row counts unless a read slot is popping it
function queuedFrom(f: Flow; p: Plane): Count;
begin
  if plane[p].slot.kind = READING & plane[p].slot.cell.flow = f then
    return 1;
  else
    return 0;
  end;
end;

procedure checkEgress(b: Data);
var d: Seq;
begin
  if !isundefined(beat1Owed.flow) then
    if b.beat != 1 | b.flow != beat1Owed.flow | b.seq != beat1Owed.seq then
      error "cell split on the egress bus";
    end;
    undefine beat1Owed;
  else
    if b.beat != 0 then
      error "beat 1 on the egress bus without its beat 0";
    end;
    d := (b.seq + SEQ_MOD - lastOut[b.flow]) % SEQ_MOD;
    if d = 0 | d > LIVE_RANGE then
      error "cell out of order on the egress bus";
    end;
    lastOut[b.flow] := b.seq;
    beat1Owed.flow := b.flow;
    beat1Owed.seq := b.seq;
  end;
end;

procedure pushSkid(b: Data);
begin
  if skidLength = SKID_BEATS then
    error "egress skid overflow";
  end;
  skid[skidLength] := b;
  skidLength := skidLength + 1;
end;

procedure popLink(p: Plane);
begin
  for i: LinkPosition do
    if i + 1 < plane[p].linkLength then
      plane[p].link[i] := plane[p].link[i + 1];
      if THROUGHPUT then
        plane[p].delay[i] := plane[p].delay[i + 1];
      end;
    end;
  end;
  plane[p].linkLength := plane[p].linkLength - 1;
  undefine plane[p].link[plane[p].linkLength];
  undefine plane[p].delay[plane[p].linkLength];
end;

procedure appendLink(p: Plane; f: Flow; s: Seq; d: Delay);
begin
  if plane[p].linkLength = LINK_CELLS then
    error "plane holds more cells than the windows allow";
  end;
  plane[p].link[plane[p].linkLength].flow := f;
  plane[p].link[plane[p].linkLength].seq := s;
  if THROUGHPUT then
    plane[p].delay[plane[p].linkLength] := d;
  end;
  plane[p].linkLength := plane[p].linkLength + 1;
end;

-- Every comparison of sequences is an equality or a difference, so the
-- state is stored with each flow's sequences taken relative to its E. This
-- divides the state count by SEQ_MOD per flow. Traces show E as 0.
function shifted(s: Seq; offset: Seq): Seq;
begin
  return (s + SEQ_MOD - offset) % SEQ_MOD;
end;

procedure shiftCell(var c: Cell; f: Flow; offset: Seq);
begin
  if !isundefined(c.flow) then
    if c.flow = f then
      c.seq := shifted(c.seq, offset);
    end;
  end;
end;

procedure shiftData(var d: Data; f: Flow; offset: Seq);
begin
  if !isundefined(d.flow) then
    if d.flow = f then
      d.seq := shifted(d.seq, offset);
    end;
  end;
end;

procedure normalize();
var offset: Seq;
begin
  for f: Flow do
    offset := expected[f];
    if offset != 0 then
      expected[f] := 0;
      nextSeq[f] := shifted(nextSeq[f], offset);
      lastOut[f] := shifted(lastOut[f], offset);
      shiftCell(beat1Owed, f, offset);
      shiftData(readData, f, offset);
      shiftData(muxData, f, offset);
      shiftData(egress, f, offset);
      for i: SkidPosition do
        shiftData(skid[i], f, offset);
      end;
      for p: Plane do
        alias here: plane[p] do
          for i: LinkPosition do
            shiftCell(here.link[i], f, offset);
          end;
          shiftCell(here.beat1Due, f, offset);
          for e: Entry do
            shiftCell(here.capture[e].beat0, f, offset);
            shiftCell(here.capture[e].beat1, f, offset);
          end;
          if here.slot.kind != FREE then
            if here.slot.cell.flow = f then
              here.slot.cell.seq := shifted(here.slot.cell.seq, offset);
              if !isundefined(here.slot.nextHead) then
                here.slot.nextHead := shifted(here.slot.nextHead, offset);
              end;
            end;
          end;
          for r: Row do
            if !isundefined(here.table[tableRow(f, r)]) then
              here.table[tableRow(f, r)] := shifted(here.table[tableRow(f, r)], offset);
            end;
            for b: Beat do
              shiftData(here.memory[address(f, r, b)], f, offset);
            end;
          end;
          if !isundefined(here.summary[f].headSeq) then
            here.summary[f].headSeq := shifted(here.summary[f].headSeq, offset);
          end;
        end;
      end;
    end;
  end;
end;

-- The arbiter picks some ready flow whenever there is one.
function pickAllowed(pick: Flow; deliver: 0..PLANE_SETS - 1): boolean;
begin
  if exists f: Flow do exists p: Plane do readyOn(f, p, bit(deliver, p)) end end then
    return exists p: Plane do readyOn(pick, p, bit(deliver, p)) end;
  else
    return pick = 0;
  end;
end;

-- reset

ruleset d0: Delay; d1: Delay do
  startstate
  begin
    undefine plane;
    undefine readData;
    undefine muxData;
    undefine skid;
    undefine egress;
    undefine beat1Owed;
    undefine planeDelay;
    undefine sendPhase;
    undefine sendPlane;
    undefine pickAge;
    undefine age;
    for p: Plane do
      plane[p].linkLength := 0;
      plane[p].captureNext := 0;
      plane[p].writeNext := 0;
      plane[p].slot.kind := FREE;
      for f: Flow do
        plane[p].summary[f].count := 0;
        plane[p].summary[f].head := 0;
      end;
    end;
    for f: Flow do
      nextSeq[f] := 0;
      expected[f] := 0;
      lastOut[f] := SEQ_MOD - 1;
      for p: Plane do
        window[f][p] := 0;
      end;
    end;
    skidLength := 0;
    if THROUGHPUT then
      planeDelay[0] := d0;
      if PLANES > 1 then
        planeDelay[PLANES - 1] := d1;
      end;
      sendPhase := 0;
      sendPlane := 0;
      pickAge := 0;
      age := 0;
    end;
  end;
end;

-- one core_clk cycle

ruleset deliver: 0..PLANE_SETS - 1; expire: 0..FLOW_SETS - 1; pick: Flow; ready: boolean do
  rule "cycle"
    (forall p: Plane do bit(deliver, p) -> deliverable(p) end) &
    (expire > 0 -> (!THROUGHPUT & forall f: Flow do bit(expire, f) -> timerRuns(f) end)) &
    (THROUGHPUT -> (ready & forall p: Plane do bit(deliver, p) = deliverable(p) end)) &
    pickAllowed(pick, deliver)
  ==>
  var old: array [Plane] of PlaneState;
      oldExpected: array [Flow] of Seq;
      oldReadData: Data;
      oldMuxData: Data;
      oldSkid: array [SkidPosition] of Data;
      oldSkidLength: SkidCount;
      oldEgress: Data;
      beat0At: array [Plane] of boolean;
      beat1At: array [Plane] of boolean;
      readStart: array [Plane] of boolean;
      writeStart: array [Plane] of boolean;
      picking: boolean;
      pickPlane: Plane;
      readOut: Data;
      egressFree: boolean;
      memoryUsers: 0..4;
      tableUsers: 0..4;
      f: Flow;
      row: Row;
      cell: Cell;
      e: Entry;
      keep: boolean;
  begin
    old := plane;
    oldExpected := expected;
    oldReadData := readData;
    oldMuxData := muxData;
    oldSkid := skid;
    oldSkidLength := skidLength;
    oldEgress := egress;
    undefine readOut;

    -- plane receive pins
    for p: Plane do
      beat1At[p] := !isundefined(old[p].beat1Due.flow);
      beat0At[p] := bit(deliver, p);
    end;

    -- arbiter picks and issues the beat-0 read in the same cycle
    picking := false;
    for p: Plane do
      if readyOn(pick, p, beat0At[p]) then
        picking := true;
        pickPlane := p;
      end;
    end;

    -- slot starts and ownership
    for p: Plane do
      readStart[p] := picking & pickPlane = p;
      if ORIGINAL_OWNERSHIP then
        writeStart[p] := waiting(p) >= 1;
      else
        writeStart[p] := waiting(p) >= 1 & old[p].slot.kind = FREE &
                         !readStart[p];
      end;

      memoryUsers := 0;
      tableUsers := 0;
      if writeStart[p] then
        memoryUsers := memoryUsers + 1;
        tableUsers := tableUsers + 1;
      end;
      if readStart[p] then
        memoryUsers := memoryUsers + 1;
        tableUsers := tableUsers + 1;
      end;
      if old[p].slot.kind = WRITING then
        memoryUsers := memoryUsers + 1;
        tableUsers := tableUsers + 1;
      end;
      if old[p].slot.kind = READING then
        memoryUsers := memoryUsers + 1;
      end;
      if memoryUsers > 1 then
        error "two users of one reorder memory in a cycle";
      end;
      if tableUsers > 1 then
        error "two users of one queue table in a cycle";
      end;
    end;

    -- slots in their second cycle
    for p: Plane do
      undefine plane[p].returnOut;
      alias slot: old[p].slot do
        if slot.kind = WRITING then
          cell := slot.cell;
          alias captured: old[p].capture[slot.entry].beat1 do
            if isundefined(captured.flow) | captured.flow != cell.flow |
               captured.seq != cell.seq then
              error "beat 1 not in the capture buffer when its write slot needs it";
            end;
          end;
          undefine plane[p].capture[slot.entry].beat1;
          if slot.keep then
            if !isundefined(old[p].memory[address(cell.flow, slot.row, 1)].flow) then
              error "reorder memory row overwritten while queued";
            end;
            plane[p].memory[address(cell.flow, slot.row, 1)].flow := cell.flow;
            plane[p].memory[address(cell.flow, slot.row, 1)].seq := cell.seq;
            plane[p].memory[address(cell.flow, slot.row, 1)].beat := 1;
            plane[p].table[tableRow(cell.flow, slot.row)] := cell.seq;
            alias summary: plane[p].summary[cell.flow] do
              if summary.count = 0 then
                summary.headSeq := cell.seq;
              end;
              summary.count := summary.count + 1;
            end;
          else
            plane[p].returnOut := cell.flow;
          end;
        elsif slot.kind = READING then
          f := slot.cell.flow;
          readOut := old[p].memory[address(f, slot.row, 1)];
          if !sameData(readOut, f, slot.cell.seq, 1) then
            error "beat-1 read does not return the beat written for that cell";
          end;
          undefine plane[p].memory[address(f, slot.row, 0)];
          undefine plane[p].memory[address(f, slot.row, 1)];
          undefine plane[p].table[tableRow(f, slot.row)];
          alias summary: plane[p].summary[f] do
            summary.count := summary.count - 1;
            summary.head := (summary.head + 1) % DEPTH;
            if summary.count > 0 then
              if isundefined(slot.nextHead) then
                error "next head missing from the table read";
              end;
              summary.headSeq := slot.nextHead;
            else
              undefine summary.headSeq;
            end;
          end;
          plane[p].returnOut := f;
        end;
      end;
      undefine plane[p].slot;
      plane[p].slot.kind := FREE;
    end;

    -- slots starting this cycle
    for p: Plane do
      if readStart[p] then
        if !isundefined(readOut.flow) then
          error "two beats on the read mux in one cycle";
        end;
        f := pick;
        row := old[p].summary[f].head;
        readOut := old[p].memory[address(f, row, 0)];
        if !sameData(readOut, f, oldExpected[f], 0) then
          error "beat-0 read does not return the expected cell";
        end;
        plane[p].slot.kind := READING;
        plane[p].slot.cell.flow := f;
        plane[p].slot.cell.seq := oldExpected[f];
        plane[p].slot.row := row;
        if old[p].summary[f].count >= 2 then
          plane[p].slot.nextHead := old[p].table[tableRow(f, (row + 1) % DEPTH)];
        end;
        expected[f] := (oldExpected[f] + 1) % SEQ_MOD;
      end;

      if writeStart[p] then
        e := old[p].writeNext;
        cell := old[p].capture[e].beat0;
        if isundefined(cell.flow) then
          error "write slot started with no captured cell";
        end;
        alias summary: old[p].summary[cell.flow] do
          keep := live(cell.seq, oldExpected[cell.flow]);
          if keep & summary.count = DEPTH then
            error "arrival for a full queue";
          end;
          row := (summary.head + summary.count) % DEPTH;
        end;
        if keep then
          if !isundefined(old[p].memory[address(cell.flow, row, 0)].flow) then
            error "reorder memory row overwritten while queued";
          end;
          plane[p].memory[address(cell.flow, row, 0)].flow := cell.flow;
          plane[p].memory[address(cell.flow, row, 0)].seq := cell.seq;
          plane[p].memory[address(cell.flow, row, 0)].beat := 0;
        end;
        undefine plane[p].capture[e].beat0;
        plane[p].writeNext := 1 - e;
        plane[p].slot.kind := WRITING;
        plane[p].slot.cell := cell;
        plane[p].slot.entry := e;
        plane[p].slot.row := row;
        plane[p].slot.keep := keep;
      end;
    end;

    -- capture registers
    for p: Plane do
      if beat1At[p] then
        e := old[p].beat1Entry;
        if !isundefined(plane[p].capture[e].beat1.flow) then
          error "capture buffer overwritten before it was written";
        end;
        plane[p].capture[e].beat1 := old[p].beat1Due;
        undefine plane[p].beat1Due;
        undefine plane[p].beat1Entry;
      end;
      if beat0At[p] then
        e := old[p].captureNext;
        if !isundefined(plane[p].capture[e].beat0.flow) |
           (!CAPTURE_FREED_PER_BEAT & !isundefined(plane[p].capture[e].beat1.flow)) then
          error "capture buffer overwritten before it was written";
        end;
        plane[p].capture[e].beat0 := old[p].link[0];
        plane[p].beat1Due := old[p].link[0];
        plane[p].beat1Entry := e;
        plane[p].captureNext := 1 - e;
        popLink(p);
      end;
    end;

    -- window returns reach the sprayer
    if !THROUGHPUT then
      for p: Plane do
        if !isundefined(old[p].returnOut) then
          f := old[p].returnOut;
          if window[f][p] = 0 then
            error "window return for a count of zero";
          end;
          window[f][p] := window[f][p] - 1;
        end;
      end;
    end;

    -- flow timers
    for f: Flow do
      if bit(expire, f) then
        expected[f] := (expected[f] + 1) % SEQ_MOD;
      end;
    end;

    -- sprayer and planes in the throughput scenario
    if THROUGHPUT then
      for p: Plane do
        for i: LinkPosition do
          if i < plane[p].linkLength & plane[p].delay[i] > 0 then
            plane[p].delay[i] := plane[p].delay[i] - 1;
          end;
        end;
      end;
      if sendPhase = 0 then
        appendLink(sendPlane, 0, nextSeq[0], planeDelay[sendPlane]);
        nextSeq[0] := (nextSeq[0] + 1) % SEQ_MOD;
        sendPlane := (sendPlane + 1) % PLANES;
      end;
      sendPhase := 1 - sendPhase;
    end;

    -- read pipeline, skid and egress register
    egressFree := isundefined(oldEgress.flow) | ready;
    if !isundefined(oldEgress.flow) & ready then
      checkEgress(oldEgress);
    end;
    readData := readOut;
    muxData := oldReadData;
    if egressFree then
      if oldSkidLength > 0 then
        egress := oldSkid[0];
        for i: SkidPosition do
          if i + 1 < oldSkidLength then
            skid[i] := oldSkid[i + 1];
          end;
        end;
        skidLength := oldSkidLength - 1;
        undefine skid[skidLength];
        if !isundefined(oldMuxData.flow) then
          pushSkid(oldMuxData);
        end;
      else
        egress := oldMuxData;
      end;
    elsif !isundefined(oldMuxData.flow) then
      pushSkid(oldMuxData);
    end;

    -- release spacing
    if THROUGHPUT then
      if picking then
        pickAge := 1;
      elsif pickAge < 3 then
        pickAge := pickAge + 1;
      end;
      if age < WARM_UP then
        age := age + 1;
      end;
    end;

    normalize();
  end;
end;

-- The sprayer runs between cycles, since the plane between it and the
-- receive port has any delay anyway.
ruleset f: Flow; p: Plane do
  rule "send"
    !THROUGHPUT & window[f][p] < DEPTH & residencyOk(f)
  ==>
  begin
    appendLink(p, f, nextSeq[f], 0);
    nextSeq[f] := (nextSeq[f] + 1) % SEQ_MOD;
    window[f][p] := window[f][p] + 1;
  end;
end;

-- checks

invariant "no queued cell is behind E"
  forall p: Plane do
    forall f: Flow do
      forall i: Row do
        (i < queuedFrom(f, p) | i >= plane[p].summary[f].count) |
        live(plane[p].table[tableRow(f, queuedRow(p, f, i))], expected[f])
      end
    end
  end;

invariant "queued rows hold the beats written for their cell"
  forall p: Plane do
    forall f: Flow do
      forall i: Row do
        i >= plane[p].summary[f].count |
        (!isundefined(plane[p].table[tableRow(f, queuedRow(p, f, i))]) &
         forall b: Beat do
           sameData(plane[p].memory[address(f, queuedRow(p, f, i), b)], f,
                    plane[p].table[tableRow(f, queuedRow(p, f, i))], b)
         end)
      end
    end
  end;

invariant "summary head matches the queue table"
  forall p: Plane do
    forall f: Flow do
      plane[p].summary[f].count = 0 |
      plane[p].summary[f].headSeq = plane[p].table[tableRow(f, plane[p].summary[f].head)]
    end
  end;

invariant "full rate after warm-up"
  !THROUGHPUT | age < WARM_UP | pickAge <= 2;

liveness "every cell leaves"
  THROUGHPUT | drained();
