-- overhead frames in flight each way
const
  DEPTH: 2;

type
  calendar_t: 0..1;
  phase_t: enum { IDLE, FILL, WAIT_CA, REQUESTED };
  outcome_t: enum { NONE, DONE, LOCK_LOST, TIMED_OUT };
  depth_t: 0..DEPTH;

  frame_t: record
    c: calendar_t;
    cr: calendar_t;
    ca: calendar_t;
  end;

  reply_t: record
    cr: calendar_t;
    ca: calendar_t;
  end;

  frames_t: record
    count: depth_t;
    item: array [0..DEPTH - 1] of frame_t;
  end;

  replies_t: record
    count: depth_t;
    item: array [0..DEPTH - 1] of reply_t;
  end;

var
  -- sequencer
  phase: phase_t;
  outcome: outcome_t;
  cr: calendar_t;
  target: calendar_t;
  in_use: calendar_t;
  boundary_seen: boolean;

  -- receive side and the transmitted CA
  rx_lock: boolean;
  rx_cr: calendar_t;
  rx_ca: calendar_t;
  ca: calendar_t;
  echo: calendar_t;

  -- partition
  c: calendar_t;
  pending: boolean;
  written: array [calendar_t] of boolean;
  request_sent: boolean;
  report_sent: boolean;
  report_c: calendar_t;

  -- far end
  far_lock: boolean;
  far_c: calendar_t;
  far_cr: calendar_t;
  far_ca: calendar_t;

  -- link
  forward: frames_t;
  backward: replies_t;

procedure write_calendar(x: calendar_t);
begin
  assert x != c & !pending "calendar write refused";
  written[x] := true;
end;

procedure abort(why: outcome_t);
begin
  cr := in_use;
  phase := IDLE;
  outcome := why;
  undefine target;
  undefine boundary_seen;
end;

procedure send_frame();
begin
  forward.item[forward.count].c := c;
  forward.item[forward.count].cr := cr;
  forward.item[forward.count].ca := ca;
  forward.count := forward.count + 1;
end;

procedure pop_frame();
begin
  for k: 0..DEPTH - 2 do
    forward.item[k] := forward.item[k + 1];
  endfor;
  undefine forward.item[DEPTH - 1];
  forward.count := forward.count - 1;
end;

procedure pop_reply();
begin
  for k: 0..DEPTH - 2 do
    backward.item[k] := backward.item[k + 1];
  endfor;
  undefine backward.item[DEPTH - 1];
  backward.count := backward.count - 1;
end;

procedure take_reply();
begin
  rx_cr := backward.item[0].cr;
  rx_ca := backward.item[0].ca;
  ca := rx_cr;
  echo := backward.item[0].cr;
  pop_reply();
end;

startstate
begin
  phase := IDLE;
  outcome := NONE;
  cr := 0;
  undefine target;
  in_use := 0;
  undefine boundary_seen;

  rx_lock := false;
  undefine rx_cr;
  undefine rx_ca;
  ca := 0;
  echo := 0;

  c := 0;
  pending := false;
  written[0] := false;
  written[1] := false;
  request_sent := false;
  report_sent := false;
  undefine report_c;

  far_lock := false;
  undefine far_c;
  far_cr := 0;
  far_ca := 0;

  forward.count := 0;
  undefine forward.item;
  backward.count := 0;
  undefine backward.item;
end;

-- software
rule "start"
  phase = IDLE
==>
begin
  phase := FILL;
  outcome := NONE;
  target := 1 - in_use;
end;

rule "load target into the idle calendar"
  phase = IDLE
==>
begin
  write_calendar(1 - in_use);
end;

-- sequencer. it requests the switch only after a multiframe boundary has passed
-- since the fill, so that the far end has the new CR and a whole multiframe of
-- the new entries before C changes.
rule "fill"
  phase = FILL & rx_lock
==>
begin
  write_calendar(target);
  cr := target;
  boundary_seen := false;
  phase := WAIT_CA;
end;

rule "lock lost before the request"
  (phase = FILL | phase = WAIT_CA) & !rx_lock
==>
begin
  abort(LOCK_LOST);
end;

rule "time-out"
  phase = FILL | phase = WAIT_CA
==>
begin
  abort(TIMED_OUT);
end;

rule "request the switch"
  phase = WAIT_CA & rx_lock & rx_ca = cr & boundary_seen
==>
begin
  request_sent := true;
  phase := REQUESTED;
end;

rule "switch report"
  report_sent
==>
begin
  assert phase = REQUESTED "switch report while no switch was requested";
  in_use := report_c;
  undefine report_c;
  report_sent := false;
  phase := IDLE;
  outcome := DONE;
  undefine target;
  undefine boundary_seen;
end;

-- partition
rule "switch request"
  request_sent
==>
begin
  assert !pending "switch request while a switch is pending";
  request_sent := false;
  pending := true;
end;

-- a boundary waits for room on the link, which stands for a link that delivers
-- frames far faster than multiframes pass
rule "multiframe boundary"
  forward.count < DEPTH
==>
begin
  if pending then
    assert !written[1 - c] "switch to a calendar that the last multiframe did not announce";
    assert !report_sent "second switch before the first was reported";
    c := 1 - c;
    pending := false;
    report_sent := true;
    report_c := c;
  endif;
  written[0] := false;
  written[1] := false;
  if phase = WAIT_CA then
    boundary_seen := true;
  endif;
  send_frame();
end;

rule "overhead frame"
  forward.count < DEPTH
==>
begin
  send_frame();
end;

-- far end, which echoes CR as this shim does
rule "far end receives a frame"
  forward.count > 0
==>
begin
  alias f: forward.item[0] do
    if far_lock then
      if !isundefined(far_c) then
        if f.c != far_c then
          assert far_ca = f.c "far end saw C change to a calendar that it had not acknowledged";
        endif;
      endif;
      far_c := f.c;
      far_ca := f.cr;
    endif;
  endalias;
  pop_frame();
end;

rule "far end loses lock"
  far_lock
==>
begin
  far_lock := false;
  undefine far_c;
end;

rule "far end locks"
  !far_lock
==>
begin
  far_lock := true;
end;

rule "far end changes its request"
  true
==>
begin
  far_cr := 1 - far_cr;
end;

rule "far end sends a frame"
  backward.count < DEPTH
==>
begin
  backward.item[backward.count].cr := far_cr;
  backward.item[backward.count].ca := far_ca;
  backward.count := backward.count + 1;
end;

-- receive side. lock returns only with a frame, and rx_cr and rx_ca are
-- undefined while it is low, so any use of them then is an error.
rule "receive a frame"
  backward.count > 0
==>
begin
  if rx_lock then
    take_reply();
  else
    pop_reply();
  endif;
end;

rule "receive locks"
  !rx_lock & backward.count > 0
==>
begin
  rx_lock := true;
  take_reply();
end;

rule "receive loses lock"
  rx_lock
==>
begin
  rx_lock := false;
  undefine rx_cr;
  undefine rx_ca;
end;

invariant "sequencer and partition agree on C"
  report_sent ? in_use != c : in_use = c;

invariant "idle CR names the calendar in use"
  phase = IDLE -> cr = in_use;

invariant "one switch per request"
  (phase = REQUESTED ? 1 : 0)
    = (request_sent ? 1 : 0) + (pending ? 1 : 0) + (report_sent ? 1 : 0);

invariant "requested switch keeps its CR"
  phase = REQUESTED -> cr = target & target != in_use;

invariant "CA echoes the last CR received with lock"
  ca = echo;

liveness "sequencer returns to idle"
  phase = IDLE;

cover "lock lost after the request"
  phase = REQUESTED & !rx_lock;

cover "done"
  outcome = DONE;

cover "aborted on lock"
  outcome = LOCK_LOST;

cover "aborted on time-out"
  outcome = TIMED_OUT;
