-- sizes
const
  INSTANCES: 2;
  ROUND_CYCLES: 2;
  OH_INTERVAL: 2;
  OVERHEAD_BLOCKS: 2;
  GAP: 2;

  -- the queue must hold GAP + 2 slots. the lagging instance's overhead cycle
  -- and the registered full flag each cost one more cycle of lead.
  PREFETCH: 4;

  PERIOD: ROUND_CYCLES * OH_INTERVAL;
  CYCLES: PERIOD * OVERHEAD_BLOCKS;
  STREAM: (PERIOD + 1) * OVERHEAD_BLOCKS;
  SLOTS: ROUND_CYCLES * INSTANCES;

type
  instance_t: 0..INSTANCES - 1;
  cycle_t: 0..CYCLES - 1;
  position_t: 0..STREAM - 1;
  slot_t: 0..SLOTS - 1;
  calendar_t: 0..1;
  entry_t: enum { UNASSIGNED, CLIENT };
  count_t: 0..PREFETCH;
  lag_t: 0..GAP;
  outstanding_t: 0..2;

  descriptor_t: record
    cycle: cycle_t;
    calendar: calendar_t;
    entry: entry_t;
    last: boolean;
  end;

  queue_t: record
    count: count_t;
    item: array [0..PREFETCH - 1] of descriptor_t;
  end;

  output_t: record
    position: position_t;
    next_c: calendar_t;
    announced: calendar_t;
    outstanding: outstanding_t;
  end;

var
  table: array [calendar_t] of array [slot_t] of entry_t;
  walk_cycle: cycle_t;
  walk_calendar: calendar_t;
  pending: boolean;
  queue: array [instance_t] of queue_t;
  output: array [instance_t] of output_t;
  lag: lag_t;

function slot_of(cycle: cycle_t; i: instance_t): slot_t;
begin
  return (cycle % ROUND_CYCLES) * INSTANCES + i;
end;

function is_overhead(position: position_t): boolean;
begin
  return position % (PERIOD + 1) = 0;
end;

function cycle_at(position: position_t): cycle_t;
begin
  return (position / (PERIOD + 1)) * PERIOD + position % (PERIOD + 1) - 1;
end;

function marks(i: instance_t): 0..PREFETCH;
var n: 0..PREFETCH;
begin
  n := 0;
  for k: 0..PREFETCH - 1 do
    if k < queue[i].count then
      if queue[i].item[k].last then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure send(i: instance_t);
var head: descriptor_t;
begin
  alias o: output[i]; q: queue[i] do

    if is_overhead(o.position) then
      if o.position = 0 then
        o.announced := o.next_c;
      else
        assert o.next_c = o.announced "C changed inside a multiframe";
      endif;
    else
      assert q.count > 0 "stream ran dry";
      head := q.item[0];

      -- far end view
      assert head.cycle = cycle_at(o.position) "slot out of order";
      assert head.calendar = o.announced "slot read from a calendar that frame 0 did not announce";
      assert head.entry = table[o.announced][slot_of(head.cycle, i)] "slot data differs from the announced calendar";

      if head.last then
        assert head.cycle = CYCLES - 1 "marker away from the boundary";
        o.next_c := 1 - o.next_c;
        o.outstanding := o.outstanding - 1;
      endif;

      for k: 0..PREFETCH - 2 do
        q.item[k] := q.item[k + 1];
      endfor;
      undefine q.item[PREFETCH - 1];
      q.count := q.count - 1;
    endif;

    o.position := (o.position + 1) % STREAM;
  endalias;
end;

startstate
begin
  -- one client grows from one slot to three
  for s: slot_t do
    table[0][s] := UNASSIGNED;
    table[1][s] := UNASSIGNED;
  endfor;
  table[0][0] := CLIENT;
  table[1][0] := CLIENT;
  table[1][1] := CLIENT;
  table[1][2] := CLIENT;

  walk_cycle := 0;
  walk_calendar := 0;
  pending := false;
  lag := 0;
  for i: instance_t do
    queue[i].count := 0;
    undefine queue[i].item;
    output[i].position := 0;
    output[i].next_c := 0;
    undefine output[i].announced;
    output[i].outstanding := 0;
  endfor;
end;

-- one clock cycle. only instance 0 can stall, and never more than GAP cycles in
-- all, which stands for the largest skew that alignment-marker gaps leave
-- between instances. write = SLOTS is a cycle without a calendar write.
ruleset ready: boolean; request: boolean; write: 0..SLOTS do
  rule "cycle"
    (ready | lag < GAP) & (!request | !pending)
  ==>
  var full: boolean;
  var locked: boolean;
  var mark: boolean;
  begin
    full := exists i: instance_t do queue[i].count = PREFETCH endexists;
    locked := pending | exists i: instance_t do marks(i) > 0 endexists;

    -- outputs
    if ready then
      send(0);
    else
      lag := lag + 1;
    endif;
    for i: instance_t do
      if i != 0 then
        send(i);
      endif;
    endfor;

    -- walk
    if !full then
      mark := pending & walk_cycle = CYCLES - 1;
      for i: instance_t do
        alias q: queue[i] do
          q.item[q.count].cycle := walk_cycle;
          q.item[q.count].calendar := walk_calendar;
          q.item[q.count].entry := table[walk_calendar][slot_of(walk_cycle, i)];
          q.item[q.count].last := mark;
          q.count := q.count + 1;
        endalias;
      endfor;
      if mark then
        walk_calendar := 1 - walk_calendar;
        pending := false;
      endif;
      walk_cycle := (walk_cycle + 1) % CYCLES;
    endif;

    -- calendar write to the idle calendar. it is also refused from the request
    -- until every instance has sent its marked slot, because the outputs still
    -- send slots of the old calendar after the walk has left it.
    if write != SLOTS & !locked then
      if table[1 - walk_calendar][write] = CLIENT then
        table[1 - walk_calendar][write] := UNASSIGNED;
      else
        table[1 - walk_calendar][write] := CLIENT;
      endif;
    endif;

    -- switch request, registered
    if request then
      pending := true;
      for i: instance_t do
        output[i].outstanding := output[i].outstanding + 1;
      endfor;
    endif;
  end;
endruleset;

invariant "one switch per request"
  forall i: instance_t do
    output[i].outstanding = (pending ? 1 : 0) + marks(i)
  endforall;

invariant "queued markers carry the switch"
  forall i: instance_t do
    walk_calendar = (output[i].next_c + marks(i)) % 2
  endforall;

liveness "every switch reaches every output"
  !pending & forall i: instance_t do output[i].outstanding = 0 endforall;

cover "request in time for the next boundary"
  pending & walk_cycle = CYCLES - 1;

cover "switch marked while instance 0 lags"
  lag = GAP & !pending & output[0].outstanding = 1;

cover "two switches in flight"
  output[0].outstanding = 2;
