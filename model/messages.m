-- Sprayer, planes and resequencer of one flow, one message at a time

const
  -- sizes
  PLANES: 2;
  WINDOW: 2;
  SEQ_MOD: 32;
  LIVE_RANGE: 8;

  -- rules
  GAP_RETURN_AT_ARRIVAL: false;

  -- Limits on the environment. A flow is restarted at most RESTART_LIMIT
  -- times with no arrival of its cells in between, and a cell stays in a
  -- plane only while fewer than RESIDENCY_LIMIT cells of its flow are sent
  -- after it.
  RESTART_LIMIT: 1;
  RESIDENCY_LIMIT: 24;

  -- The sequence carries one ghost bit above SEQ_MOD so that the checks can
  -- tell a cell that is behind E from one that is ahead. The design itself
  -- only ever looks at the sequence modulo SEQ_MOD.
  TAG_MOD: 2 * SEQ_MOD;

type
  Plane: 0..PLANES-1;
  Position: 0..WINDOW-1;
  Count: 0..WINDOW;
  PlaneSeq: 0..WINDOW-1;
  Tag: 0..TAG_MOD-1;

  Cell: record
    tag: Tag;
    planeSeq: PlaneSeq;
    lostBefore: Count;
  end;

  Entry: record
    tag: Tag;
    gap: PlaneSeq;
  end;

  Link: record
    cells: array [Position] of Cell;
    length: Count;
  end;

  Queue: record
    entries: array [Position] of Entry;
    length: Count;
  end;

var
  -- sprayer
  nextTag: Tag;
  planeSeq: array [Plane] of PlaneSeq;
  window: array [Plane] of Count;

  -- planes and window returns in flight
  link: array [Plane] of Link;
  returns: array [Plane] of Count;
  lostTail: array [Plane] of Count;

  -- resequencer
  expected: Tag;
  expectedPlaneSeq: array [Plane] of PlaneSeq;
  queue: array [Plane] of Queue;

  -- restarts since the last arrival
  restarts: 0..RESTART_LIMIT;

-- sequence arithmetic

function seq(t: Tag): 0..SEQ_MOD-1;
begin
  return t % SEQ_MOD;
end;

function distance(origin: Tag; target: Tag): Tag;
begin
  return (target + TAG_MOD - origin) % TAG_MOD;
end;

function live(t: Tag): boolean;
begin
  return (seq(t) + SEQ_MOD - seq(expected)) % SEQ_MOD < LIVE_RANGE;
end;

function behind(t: Tag): boolean;
begin
  return distance(expected, t) >= SEQ_MOD;
end;

function headIsExpected(p: Plane): boolean;
begin
  return queue[p].length > 0 & seq(queue[p].entries[0].tag) = seq(expected);
end;

-- window accounting

function held(p: Plane): 0..4*WINDOW;
var total: 0..4*WINDOW;
begin
  total := lostTail[p] + returns[p] + queue[p].length;
  for i: Position do
    if i < link[p].length then
      total := total + 1 + link[p].cells[i].lostBefore;
    end;
    if i < queue[p].length then
      total := total + queue[p].entries[i].gap;
    end;
  end;
  return total;
end;

function quiescent(): boolean;
begin
  return forall p: Plane do
    link[p].length = 0 & queue[p].length = 0 & returns[p] = 0
  end;
end;

function residencyOk(): boolean;
begin
  return forall p: Plane do
    forall i: Position do
      i >= link[p].length | distance(link[p].cells[i].tag, nextTag) < RESIDENCY_LIMIT
    end
  end;
end;

procedure addReturns(p: Plane; amount: 0..WINDOW);
begin
  if returns[p] + amount > WINDOW then
    error "more window returns in flight than cells in the window";
  end;
  returns[p] := returns[p] + amount;
end;

procedure popLink(p: Plane; i: Position);
begin
  for j: Position do
    if j >= i & j + 1 < link[p].length then
      link[p].cells[j] := link[p].cells[j + 1];
    end;
  end;
  link[p].length := link[p].length - 1;
  undefine link[p].cells[link[p].length];
end;

procedure popQueue(p: Plane);
begin
  for j: Position do
    if j + 1 < queue[p].length then
      queue[p].entries[j] := queue[p].entries[j + 1];
    end;
  end;
  queue[p].length := queue[p].length - 1;
  undefine queue[p].entries[queue[p].length];
end;

startstate
begin
  nextTag := 0;
  expected := 0;
  restarts := 0;
  for p: Plane do
    planeSeq[p] := 0;
    window[p] := 0;
    link[p].length := 0;
    undefine link[p].cells;
    returns[p] := 0;
    lostTail[p] := 0;
    expectedPlaneSeq[p] := 0;
    queue[p].length := 0;
    undefine queue[p].entries;
  end;
end;

-- sprayer

ruleset p: Plane do
  rule "send"
    window[p] < WINDOW & residencyOk()
  ==>
  begin
    alias cell: link[p].cells[link[p].length] do
      cell.tag := nextTag;
      cell.planeSeq := planeSeq[p];
      cell.lostBefore := lostTail[p];
    end;
    lostTail[p] := 0;
    link[p].length := link[p].length + 1;
    planeSeq[p] := (planeSeq[p] + 1) % WINDOW;
    window[p] := window[p] + 1;
    nextTag := (nextTag + 1) % TAG_MOD;
  end;
end;

-- planes

ruleset p: Plane; i: Position do
  rule "lose"
    i < link[p].length
  ==>
  var lost: Count;
  begin
    lost := 1 + link[p].cells[i].lostBefore;
    if i + 1 < link[p].length then
      link[p].cells[i + 1].lostBefore := link[p].cells[i + 1].lostBefore + lost;
    else
      lostTail[p] := lostTail[p] + lost;
    end;
    popLink(p, i);
  end;
end;

ruleset p: Plane do
  rule "window return"
    returns[p] > 0
  ==>
  begin
    returns[p] := returns[p] - 1;
    if window[p] = 0 then
      error "window return for a count of zero";
    end;
    window[p] := window[p] - 1;
  end;
end;

-- resequencer

ruleset p: Plane do
  rule "arrive"
    link[p].length > 0
  ==>
  var cell: Cell;
      gap: PlaneSeq;
      deferred: PlaneSeq;
  begin
    cell := link[p].cells[0];
    popLink(p, 0);
    restarts := 0;

    gap := (cell.planeSeq + WINDOW - expectedPlaneSeq[p]) % WINDOW;
    if gap != cell.lostBefore then
      error "plane-sequence gap does not match the cells lost";
    end;
    expectedPlaneSeq[p] := (cell.planeSeq + 1) % WINDOW;

    if GAP_RETURN_AT_ARRIVAL then
      addReturns(p, gap);
      deferred := 0;
    else
      deferred := gap;
    end;

    if !live(cell.tag) then
      if !behind(cell.tag) then
        error "good cell dropped as stale";
      end;
      addReturns(p, 1 + deferred);
    elsif queue[p].length = WINDOW then
      error "arrival for a full queue";
    else
      queue[p].entries[queue[p].length].tag := cell.tag;
      queue[p].entries[queue[p].length].gap := deferred;
      queue[p].length := queue[p].length + 1;
    end;
  end;
end;

ruleset p: Plane do
  rule "release"
    headIsExpected(p)
  ==>
  begin
    if queue[p].entries[0].tag != expected then
      error "released cell is not the expected one";
    end;
    addReturns(p, 1 + queue[p].entries[0].gap);
    popQueue(p);
    expected := (expected + 1) % TAG_MOD;
  end;
end;

-- Expiry is allowed in any state where the timer runs, which covers every
-- programmed timeout down to one tick.
rule "timeout"
  (exists p: Plane do queue[p].length > 0 end) &
  (forall p: Plane do !headIsExpected(p) end)
==>
begin
  expected := (expected + 1) % TAG_MOD;
end;

-- configuration

rule "restart"
  quiescent() & restarts < RESTART_LIMIT &
  (exists p: Plane do window[p] = WINDOW end)
==>
begin
  for p: Plane do
    if window[p] = WINDOW then
      window[p] := 0;
      lostTail[p] := 0;
    end;
  end;
  restarts := restarts + 1;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- checks

invariant "window count equals the cells it holds"
  forall p: Plane do window[p] = held(p) end;

invariant "quiescent windows hold only lost cells"
  quiescent() -> forall p: Plane do window[p] = lostTail[p] end;

invariant "no queued cell is behind E"
  forall p: Plane do
    forall i: Position do
      i >= queue[p].length | !behind(queue[p].entries[i].tag)
    end
  end;

invariant "at most one head equals E"
  forall p: Plane do
    forall q: Plane do
      p = q | !(headIsExpected(p) & headIsExpected(q))
    end
  end;

invariant "sequence space not overrun"
  distance(expected, nextTag) <= SEQ_MOD;

liveness "every cell leaves the planes and queues"
  quiescent();
