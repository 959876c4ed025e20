-- ordering of hit records and watermarks from the partitions through the
-- four-way merge into the slice buffers, scaled down to two inputs
--
-- The merge writes each input's records into a list of its own, and the
-- read of a closed slice in time order is taken as a sort of those lists.
--
-- Scaling: coarse time is 4 bits compared as a signed 4-bit difference, an
-- orbit is 4 counts of which count 3 never occurs on a running group (as
-- 3564 to 4095 in the design), a slice is 2 counts and holds CAP records,
-- and the watermark runs LAT samples behind the last accepted sample (80 in
-- the design). A record carries the coarse time of the sample accepted last
-- or of the one before, so it can lie past its own watermark. The partition
-- output queue holds PQ records and the link (pin registers, top input queue
-- and prefetch) holds LQ entries ahead of the head register.
--
-- Inclusion follows the command path and the aligned flag in the core
-- domain. A group aligned by a load takes part only from a watermark of the
-- new count, one within NEWCOUNT counts of the loaded orbit's start (64 in
-- the design), and the core sets the aligned flag SETTLE samples after the
-- load (32 in the design). An included input that has seen the new count
-- holds the close until it takes part. With no such input the open slice
-- closes once it lies IDLE samples in the past, and the merge holds. While
-- it holds, each load seen on an aligned group raises the slice that closed
-- last to the slice before the loaded orbit, and the slice after it opens
-- next. The tags on times (tag, wmTag, accTag) are not
-- design state. They record whether a time was taken from a counter that
-- agreed with the running groups, and only the properties and the pace of
-- time read them.

const
  NP: 2;
  NL: 1;
  TN: 16;
  HALF: 8;
  ORBIT: 4;
  SLICE: 2;
  NS: 8;
  LAT: 1;
  MAXLAG: 3;
  PQ: 1;
  LQ: 1;
  CAP: 2;
  -- a record carries the last accepted sample or one up to MAXBACK before it
  MAXBACK: 1;

  -- each input's records form a list of their own in the slice buffer,
  -- read back in time order
  FIX_LISTS: true;
  -- head time after a pop is the larger of watermark and record time
  FIX_HEAD: true;
  -- an input included again comes back past its own last record written
  FIX_REJOIN: true;
  -- the slice that closed last bounds the slice loaded and the come-back
  FIX_CLOSED: true;
  -- an aligned input takes part only from a watermark of the new count
  FIX_COUNT: true;
  -- the aligned flag sets only once entries of the old count have drained
  FIX_SETTLE: true;
  -- a load raises the slice that closed last while no input is included
  FIX_FLOOR: true;
  -- an included input waiting for its come-back entry holds the close
  FIX_HOLD: true;
  NEWCOUNT: 1;
  SETTLE: 1;
  -- an open slice with no included input closes only once its end lies
  -- IDLE samples in the past, which stands for the design's 1,024 cycles
  FIX_IDLE: true;
  IDLE: 1;

  USE_STOP: false;
  USE_RESET: false;
  USE_ADC: false;
  -- GROUP_ENABLE writes, each setting any mask
  USE_ENABLE: false;
  -- group 1 starts left out (stopped by command, or disabled with
  -- USE_ENABLE) while group 0 runs alone
  HANDOVER: false;
  -- stop commands, group resets and ADC clock stops in one run, on the
  -- first EVGROUPS groups, and samples that a commanded stop may last
  MAXEV: 2;
  EVGROUPS: 2;
  STOPMAX: 3;
  -- stops of any length, applied by the group clock unit within a sample
  LONGSTOP: false;
  -- ADC clock stops of any length, else of one missed sample
  ADCLONG: false;
  CHECK_PROGRESS: false;

type
  time_t: 0..TN-1;
  diff_t: -HALF..HALF-1;
  slice_t: 0..NS-1;
  part_t: 0..NP-1;
  lch_t: 0..NL-1;
  gch_t: 0..NP*NL-1;
  count_t: 0..CAP;
  cmd_t: enum { NONE, STOP, RESTART };

  rec_t: record
    t: time_t;
    ch: lch_t;
    tag: boolean;
  end;

  entry_t: record
    isrec: boolean;
    t: time_t;
    ch: lch_t;
    tag: boolean;
    wm: time_t;
    wmTag: boolean;
  end;

  part_s: record
    cnt: time_t;
    acc: time_t;
    accTag: boolean;
    run: boolean;
    stopAge: 0..STOPMAX;
    adc: boolean;
    missed: boolean;
    synced: boolean;
    lastT: time_t;
    lastC: lch_t;
    pq: array [0..PQ-1] of rec_t;
    pqn: 0..PQ;
    sentValid: boolean;
    sentWm: time_t;
  end;

  top_s: record
    lq: array [0..LQ-1] of entry_t;
    base: time_t;
    countSeen: boolean;
    settle: 0..SETTLE;
    lqn: 0..LQ;
    headValid: boolean;
    head: rec_t;
    wmValid: boolean;
    wm: time_t;
    wmTag: boolean;
    aligned: boolean;
    alignPending: boolean;
    stopSeen: boolean;
    enabled: boolean;
    rejoin: boolean;
    contIncl: boolean;
  end;

var
  T: time_t;
  events: 0..MAXEV;
  part: array [part_t] of part_s;
  top: array [part_t] of top_s;
  cfgRun: array [part_t] of boolean;
  gcuCmd: array [part_t] of cmd_t;
  coreCmd: array [part_t] of cmd_t;
  openValid: boolean;
  openSlice: slice_t;
  closedSlice: slice_t;
  count: count_t;
  lastValid: array [part_t] of boolean;
  lastT: array [part_t] of time_t;
  lastCh: array [part_t] of lch_t;
  readValid: boolean;
  readT: time_t;
  readCh: gch_t;
  clusterBusy: boolean;

-- time arithmetic

function tadd(a: time_t; k: diff_t): time_t;
begin
  return (a + k + TN) % TN;
end;

function sdiff(a: time_t; b: time_t): diff_t;
begin
  return ((a - b + TN + HALF) % TN) - HALF;
end;

function sliceStart(s: slice_t): time_t;
begin
  return s * SLICE;
end;

function sliceEnd(s: slice_t): time_t;
begin
  return s * SLICE + SLICE - 1;
end;

function sliceOf(t: time_t): slice_t;
begin
  return t / SLICE;
end;

-- key order (time, channel)
function keyLess(t1: time_t; c1: gch_t; t2: time_t; c2: gch_t): boolean;
begin
  return sdiff(t1, t2) < 0 | (t1 = t2 & c1 < c2);
end;

function producing(i: part_t): boolean;
begin
  return part[i].run & !part[i].adc;
end;

-- enabled, not stopped by command, aligned
function included(i: part_t): boolean;
begin
  return top[i].enabled & top[i].aligned & !top[i].stopSeen;
end;

-- included and past its come-back entry
function takesPart(i: part_t): boolean;
begin
  return included(i) & !top[i].rejoin;
end;

-- included and past the new count, whether or not it takes part yet
function qualified(i: part_t): boolean;
begin
  return included(i) & top[i].countSeen;
end;

-- inputs that the close waits for; one aligned again takes part only after
-- an entry of the new count, so it counts from that entry on
function member(i: part_t): boolean;
begin
  if FIX_HOLD then
    return qualified(i);
  else
    return takesPart(i);
  endif;
end;

function noMember(): boolean;
begin
  return forall i: part_t do !member(i) endforall;
end;

-- the lanes can still form a record at or before time e
function formsBy(i: part_t; e: time_t): boolean;
begin
  if !producing(i) | !part[i].accTag then
    return false;
  endif;
  if sdiff(part[i].lastT, e) > 0 | sdiff(tadd(part[i].acc, -1), e) > 0 then
    return false;
  endif;
  -- the last count of an orbit takes no record on a running group
  if part[i].synced & sdiff(tadd(part[i].acc, -1), e) = 0 & e % ORBIT = ORBIT - 1 then
    return false;
  endif;
  if part[i].lastT = e & part[i].lastC = NL - 1 & sdiff(tadd(part[i].acc, -1), e) = 0 then
    return false;
  endif;
  return true;
end;

-- head time past a given time; an input without any watermark yet never is
function headPast(i: part_t; e: time_t): boolean;
begin
  if top[i].headValid then
    return sdiff(top[i].head.t, e) > 0;
  elsif top[i].wmValid then
    return sdiff(top[i].wm, e) > 0;
  else
    return false;
  endif;
end;

-- time lag rules
--
-- Time only advances while every time of the running time base that is
-- still in flight stays within MAXLAG of it, which stands for the design's
-- merge draining far faster than 8,192 samples. The same bound is the
-- invariant on the inputs that take part, so an input that takes part with
-- a time of another time base breaks it.

function memberWaits(): boolean;
begin
  return exists i: part_t do member(i) & !takesPart(i) endexists;
end;

-- while the close waits for a come-back entry, which needs the input's
-- next watermark, time may run two samples further ahead of the merge
function paceLag(): 0..HALF;
begin
  if memberWaits() then
    return MAXLAG + 2;
  else
    return MAXLAG;
  endif;
end;

function inWindow(x: time_t; step: 0..2): boolean;
begin
  return sdiff(x, T) - step >= -paceLag() & sdiff(x, T) <= 1;
end;

function headWithin(i: part_t): boolean;
begin
  if top[i].headValid & !(sdiff(top[i].head.t, T) >= -(MAXLAG + 2) & sdiff(top[i].head.t, T) <= 1) then
    return false;
  endif;
  if top[i].wmValid & !(sdiff(top[i].wm, T) >= -(MAXLAG + 2) & sdiff(top[i].wm, T) <= 1) then
    return false;
  endif;
  return true;
end;

function openInWindow(lag: 0..HALF; step: 0..2): boolean;
begin
  return sdiff(sliceEnd(openSlice), T) - step >= -lag & sdiff(sliceEnd(openSlice), T) <= 1;
end;

function headOk(i: part_t; step: 0..2): boolean;
begin
  if top[i].headValid & !inWindow(top[i].head.t, step) then
    return false;
  endif;
  if top[i].wmValid & !inWindow(top[i].wm, step) then
    return false;
  endif;
  return true;
end;

function wmToSend(i: part_t): boolean;
begin
  return !part[i].sentValid | tadd(part[i].acc, -LAT) != part[i].sentWm;
end;

function flightOk(i: part_t; step: 0..2): boolean;
begin
  for k: 0..LQ-1 do
    if k < top[i].lqn then
      if top[i].lq[k].wmTag & !inWindow(top[i].lq[k].wm, step) then
        return false;
      endif;
      if top[i].lq[k].isrec & top[i].lq[k].tag & !inWindow(top[i].lq[k].t, step) then
        return false;
      endif;
    endif;
  endfor;
  for k: 0..PQ-1 do
    if k < part[i].pqn & part[i].pq[k].tag & !inWindow(part[i].pq[k].t, step) then
      return false;
    endif;
  endfor;
  if producing(i) & part[i].synced & !inWindow(tadd(part[i].acc, -LAT), step) then
    return false;
  endif;
  -- the partition sends a watermark within cycles of its move, so the last
  -- one sent, or the one still to send, is never older than the window
  if producing(i) & part[i].synced & part[i].sentValid & !inWindow(part[i].sentWm, step) then
    return false;
  endif;
  if part[i].synced & part[i].accTag & wmToSend(i) & !inWindow(tadd(part[i].acc, -LAT), step) then
    return false;
  endif;
  return true;
end;

-- the core sets the aligned flag SETTLE samples after the load
function alignDue(i: part_t): boolean;
begin
  return top[i].alignPending & (!FIX_SETTLE | top[i].settle = SETTLE);
end;

-- Core-domain events reach the merge within one sample period (a few core
-- cycles), so time waits for them.
function settled(i: part_t): boolean;
begin
  return !(part[i].adc & part[i].synced) & coreCmd[i] = NONE & !alignDue(i)
    & !(!LONGSTOP & !part[i].run & part[i].stopAge = STOPMAX)
    & !(LONGSTOP & gcuCmd[i] != NONE)
    & !(!ADCLONG & part[i].adc & part[i].missed);
end;

-- an entry or a record taken from a counter that disagreed with the
-- running groups, still between the partition queue and the merge
function staleInFlight(i: part_t): boolean;
begin
  for k: 0..LQ-1 do
    if k < top[i].lqn then
      if !top[i].lq[k].wmTag | (top[i].lq[k].isrec & !top[i].lq[k].tag) then
        return true;
      endif;
    endif;
  endfor;
  for k: 0..PQ-1 do
    if k < part[i].pqn & !part[i].pq[k].tag then
      return true;
    endif;
  endfor;
  return false;
end;

-- The design bounds the time from a load to the last entry of the old count
-- at the merge well below its hold-off, so time does not end a hold-off
-- while such an entry is in flight.
function settleOk(i: part_t): boolean;
begin
  return !(FIX_SETTLE & top[i].alignPending & top[i].settle = SETTLE - 1 & staleInFlight(i));
end;

function openLag(): 0..HALF;
begin
  if memberWaits() then
    return MAXLAG + 2;
  elsif noMember() then
    return MAXLAG + 1;
  else
    return MAXLAG;
  endif;
end;

function timeMayStep(step: 0..2): boolean;
begin
  for i: part_t do
    if !settled(i) | !flightOk(i, step) | !settleOk(i) then
      return false;
    endif;
    if takesPart(i) & !headOk(i, step) then
      return false;
    endif;
    -- an input that takes no part drops its head record in the next cycle,
    -- and one waiting for its come-back entry gets each entry within the
    -- sample, as the design sends and drops them within a few cycles
    if !takesPart(i) & top[i].headValid then
      return false;
    endif;
    if member(i) & !takesPart(i) & (wmToSend(i) | part[i].pqn > 0 | top[i].lqn > 0) then
      return false;
    endif;
  endfor;
  -- the open slice may fall one sample further behind while no input holds
  -- it, and two while an input waits for its come-back entry, which needs
  -- its next watermark
  if openValid & !openInWindow(openLag(), step) then
    return false;
  endif;
  return true;
end;

-- an input that leaves the merge forgets its head time
procedure noteExclusions();
begin
  for i: part_t do
    if !included(i) then
      top[i].rejoin := true;
    endif;
    if !top[i].aligned then
      top[i].countSeen := false;
      if !top[i].alignPending then
        undefine top[i].base;
      endif;
    endif;
    if !takesPart(i) then
      top[i].contIncl := false;
      top[i].wmValid := false;
      undefine top[i].wm;
      undefine top[i].wmTag;
    endif;
  endfor;
end;

procedure clearTop(i: part_t);
begin
  for k: 0..LQ-1 do
    undefine top[i].lq[k];
  endfor;
  top[i].lqn := 0;
  top[i].headValid := false;
  undefine top[i].head;
  top[i].wmValid := false;
  undefine top[i].wm;
  undefine top[i].wmTag;
end;

-- a watermark within NEWCOUNT samples from the start of the loaded orbit
function newCount(i: part_t; w: time_t): boolean;
begin
  return !FIX_COUNT | (sdiff(w, top[i].base) >= 0 & sdiff(w, top[i].base) < NEWCOUNT);
end;

-- while the merge holds, the slice that closed last is at least the one
-- before the start of an aligned group's latest orbit
procedure raiseFloor(b: time_t);
begin
  if FIX_FLOOR & !openValid & sdiff(sliceEnd(closedSlice), tadd(b, -1)) < 0 then
    closedSlice := sliceOf(tadd(b, -1));
  endif;
end;

procedure ageSettle(i: part_t);
begin
  if FIX_SETTLE & top[i].alignPending & top[i].settle < SETTLE then
    top[i].settle := top[i].settle + 1;
  endif;
end;

procedure forgetWritten();
begin
  for i: part_t do
    lastValid[i] := false;
    undefine lastT[i];
    undefine lastCh[i];
  endfor;
  readValid := false;
  undefine readT;
  undefine readCh;
end;

-- merge candidate

function candidate(): 0..NP;
var best: 0..NP;
begin
  best := NP;
  for i: part_t do
    if takesPart(i) & top[i].headValid then
      if best = NP then
        best := i;
      elsif keyLess(top[i].head.t, i * NL + top[i].head.ch, top[best].head.t, best * NL + top[best].head.ch) then
        best := i;
      endif;
    endif;
  endfor;
  return best;
end;

-- 0 none, 1 write, 2 drop late, 3 drop full
function mergeAction(): 0..3;
var c: 0..NP;
begin
  c := candidate();
  if c = NP then
    return 0;
  endif;
  if !openValid then
    return 0;
  endif;
  if sdiff(top[c].head.t, sliceStart(openSlice)) < 0 then
    return 2;
  endif;
  if sdiff(top[c].head.t, sliceEnd(openSlice)) > 0 then
    return 0;
  endif;
  if count = CAP then
    return 3;
  endif;
  return 1;
end;

startstate
begin
  T := 0;
  events := 0;
  for i: part_t do
    part[i].cnt := 0;
    part[i].acc := 0;
    part[i].accTag := true;
    part[i].run := true;
    part[i].stopAge := 0;
    part[i].adc := false;
    part[i].missed := false;
    part[i].synced := true;
    part[i].lastT := TN - 1;
    part[i].lastC := NL - 1;
    for k: 0..PQ-1 do
      undefine part[i].pq[k];
    endfor;
    part[i].pqn := 0;
    part[i].sentValid := false;
    undefine part[i].sentWm;
    clearTop(i);
    top[i].base := 0;
    top[i].countSeen := true;
    top[i].settle := 0;
    top[i].aligned := true;
    top[i].alignPending := false;
    top[i].stopSeen := false;
    top[i].enabled := true;
    top[i].rejoin := false;
    top[i].contIncl := true;
    cfgRun[i] := true;
    gcuCmd[i] := NONE;
    coreCmd[i] := NONE;
  endfor;
  if HANDOVER then
    if USE_ENABLE then
      top[1].enabled := false;
    else
      cfgRun[1] := false;
      part[1].run := false;
      top[1].stopSeen := true;
    endif;
    top[1].rejoin := true;
    top[1].contIncl := false;
  endif;
  openValid := true;
  openSlice := 0;
  -- as if the slice before slice 0 had closed
  closedSlice := NS - 1;
  count := 0;
  forgetWritten();
  clusterBusy := false;
end;

-- sample clocks and the time-counter reset

rule "sample tick"
  T % ORBIT != ORBIT - 2 & timeMayStep(1)
==>
begin
  T := tadd(T, 1);
  for i: part_t do
    ageSettle(i);
    if !part[i].run & !LONGSTOP then
      part[i].stopAge := part[i].stopAge + 1;
    endif;
    if part[i].adc then
      part[i].missed := true;
    else
      part[i].cnt := tadd(part[i].cnt, 1);
      if part[i].run then
        part[i].acc := part[i].cnt;
        part[i].accTag := part[i].cnt = T;
      endif;
    endif;
  endfor;
end;

-- The counter goes from the last count of an orbit to the next orbit, a
-- step of 2 here. Records already formed keep their times and new ones
-- start at the new orbit.
rule "time-counter reset"
  T % ORBIT = ORBIT - 2 & timeMayStep(2)
==>
begin
  T := tadd(T, 2);
  for i: part_t do
    ageSettle(i);
    if !part[i].run & !LONGSTOP then
      part[i].stopAge := part[i].stopAge + 1;
    endif;
    if part[i].adc then
      part[i].missed := true;
    else
      if !part[i].synced then
        part[i].synced := true;
        top[i].alignPending := true;
        top[i].settle := 0;
      endif;
      top[i].base := T;
      if top[i].aligned then
        raiseFloor(T);
      endif;
      part[i].cnt := T;
      part[i].lastT := tadd(T, -1);
      part[i].lastC := NL - 1;
      if part[i].run then
        part[i].acc := T;
        part[i].accTag := true;
      endif;
    endif;
  endfor;
end;

-- partition: lanes release a record of the last sample or the one before

ruleset i: part_t; c: lch_t; back: 0..MAXBACK do
  rule "lanes release record"
    producing(i) & part[i].pqn < PQ
    & !(part[i].synced & tadd(part[i].acc, -back) % ORBIT = ORBIT - 1)
    & keyLess(part[i].lastT, part[i].lastC, tadd(part[i].acc, -back), c)
  ==>
  begin
    part[i].lastT := tadd(part[i].acc, -back);
    part[i].lastC := c;
    part[i].pq[part[i].pqn].t := part[i].lastT;
    part[i].pq[part[i].pqn].ch := c;
    part[i].pq[part[i].pqn].tag := part[i].accTag;
    part[i].pqn := part[i].pqn + 1;
  end;
endruleset;

-- partition: send one entry into the link
--
-- The first entry after a restart needs a sample to pass the FIFO and the
-- lanes, far longer than the core takes to see the restart, so a partition
-- sends nothing while its restart is not yet seen.

ruleset i: part_t do
  -- a watermark never passes a record still queued behind it
  rule "partition sends record"
    part[i].pqn > 0 & top[i].lqn < LQ & coreCmd[i] != RESTART
  ==>
  var e: entry_t;
  begin
    e.isrec := true;
    e.t := part[i].pq[0].t;
    e.ch := part[i].pq[0].ch;
    e.tag := part[i].pq[0].tag;
    e.wm := tadd(part[i].acc, -LAT);
    e.wmTag := part[i].accTag;
    if part[i].pqn > 1 & sdiff(part[i].pq[1].t, e.wm) < 0 then
      e.wm := part[i].pq[1].t;
      e.wmTag := part[i].pq[1].tag;
    endif;
    for k: 0..PQ-1 do
      if k < PQ - 1 then
        part[i].pq[k] := part[i].pq[k+1];
      endif;
    endfor;
    part[i].pqn := part[i].pqn - 1;
    undefine part[i].pq[part[i].pqn];
    top[i].lq[top[i].lqn] := e;
    top[i].lqn := top[i].lqn + 1;
    part[i].sentValid := true;
    part[i].sentWm := e.wm;
  end;

  rule "partition sends watermark"
    part[i].pqn = 0 & top[i].lqn < LQ & wmToSend(i) & coreCmd[i] != RESTART
  ==>
  var e: entry_t;
  begin
    e.isrec := false;
    undefine e.t;
    undefine e.ch;
    undefine e.tag;
    e.wm := tadd(part[i].acc, -LAT);
    e.wmTag := part[i].accTag;
    top[i].lq[top[i].lqn] := e;
    top[i].lqn := top[i].lqn + 1;
    part[i].sentValid := true;
    part[i].sentWm := e.wm;
  end;
endruleset;

-- top: prefetch into the head register

ruleset i: part_t do
  rule "top takes entry"
    top[i].lqn > 0 & !top[i].headValid
  ==>
  var e: entry_t;
  begin
    e := top[i].lq[0];
    for k: 0..LQ-1 do
      if k < LQ - 1 then
        top[i].lq[k] := top[i].lq[k+1];
      endif;
    endfor;
    top[i].lqn := top[i].lqn - 1;
    undefine top[i].lq[top[i].lqn];

    -- come back at the first entry past the input's own last record
    -- written, or past the slice that closed last while the open slice
    -- holds no record of the input
    if top[i].aligned then
      if newCount(i, e.wm) then
        top[i].countSeen := true;
      endif;
    endif;
    if included(i) & top[i].rejoin & top[i].countSeen then
      if !FIX_REJOIN then
        top[i].rejoin := false;
      elsif lastValid[i] then
        if e.isrec then
          top[i].rejoin := !keyLess(lastT[i], lastCh[i], e.t, e.ch);
        else
          top[i].rejoin := sdiff(e.wm, lastT[i]) <= 0;
        endif;
      elsif !FIX_CLOSED then
        top[i].rejoin := false;
      elsif e.isrec then
        top[i].rejoin := sdiff(e.t, sliceEnd(closedSlice)) <= 0;
      else
        top[i].rejoin := sdiff(e.wm, sliceEnd(closedSlice)) <= 0;
      endif;
    endif;

    if takesPart(i) then
      top[i].wmValid := true;
      top[i].wm := e.wm;
      top[i].wmTag := e.wmTag;
      if e.isrec then
        top[i].headValid := true;
        top[i].head.t := e.t;
        top[i].head.ch := e.ch;
        top[i].head.tag := e.tag;
        if FIX_HEAD & sdiff(e.t, e.wm) > 0 then
          top[i].wm := e.t;
          top[i].wmTag := e.tag;
        endif;
      endif;
      -- never reopen the slice that closed last or one before it
      if !openValid then
        openValid := true;
        if FIX_CLOSED & sdiff(e.wm, sliceEnd(closedSlice)) <= 0 then
          openSlice := (closedSlice + 1) % NS;
        else
          openSlice := sliceOf(e.wm);
        endif;
        count := 0;
      endif;
    endif;
    noteExclusions();
  end;

  rule "top drops head of excluded input"
    top[i].headValid & !takesPart(i)
  ==>
  begin
    top[i].headValid := false;
    undefine top[i].head;
  end;
endruleset;

-- merge: compare and pop

rule "merge pops"
  mergeAction() != 0
==>
var c: part_t;
    a: 0..3;
    g: gch_t;
begin
  a := mergeAction();
  c := candidate();
  g := c * NL + top[c].head.ch;
  if a = 1 then
    assert top[c].head.tag "a record of another time base is written";
    if lastValid[c] then
      assert !(lastT[c] = top[c].head.t & lastCh[c] = top[c].head.ch) "record written twice";
      assert keyLess(lastT[c], lastCh[c], top[c].head.t, top[c].head.ch) "records of an input are written out of order";
    endif;
    lastValid[c] := true;
    lastT[c] := top[c].head.t;
    lastCh[c] := top[c].head.ch;

    -- without the lists clustering reads the slice in the order written
    if !FIX_LISTS then
      if readValid then
        assert keyLess(readT, readCh, top[c].head.t, g) "records of a slice are read out of time order";
      endif;
      readValid := true;
      readT := top[c].head.t;
      readCh := g;
    endif;
    count := count + 1;
  elsif a = 2 then
    assert !top[c].contIncl "record of an input included since its slice closed is dropped as late";
  endif;
  top[c].headValid := false;
  undefine top[c].head;
end;

-- slice close

rule "slice closes"
  openValid & !clusterBusy
  & (noMember() & FIX_IDLE -> sdiff(T, sliceEnd(openSlice)) >= IDLE)
  & forall i: part_t do !member(i) | (takesPart(i) & headPast(i, sliceEnd(openSlice))) endforall
==>
var e: time_t;
    any: boolean;
begin
  e := sliceEnd(openSlice);
  any := false;
  for i: part_t do
    if takesPart(i) then
      any := true;
      if top[i].headValid then
        assert sdiff(top[i].head.t, e) > 0 "slice closes while an included input holds a record for it";
      endif;
      for k: 0..LQ-1 do
        if k < top[i].lqn then
          if top[i].lq[k].isrec & top[i].lq[k].tag then
            assert sdiff(top[i].lq[k].t, e) > 0 "slice closes while an included input has a record for it in flight";
          endif;
        endif;
      endfor;
      for k: 0..PQ-1 do
        if k < part[i].pqn then
          if part[i].pq[k].tag then
            assert sdiff(part[i].pq[k].t, e) > 0 "slice closes while an included partition queues a record for it";
          endif;
        endif;
      endfor;
      if producing(i) & part[i].accTag then
        assert sdiff(tadd(part[i].acc, -1), e) > 0 | sdiff(part[i].lastT, e) > 0 "slice closes while an included partition can still form a record for it";
      endif;
    elsif qualified(i) then
      assert !formsBy(i, e) "slice closes while an included input waiting for its come-back entry can still form a record for it";
    endif;
    top[i].contIncl := takesPart(i);
  endfor;

  clusterBusy := true;
  closedSlice := openSlice;
  count := 0;
  forgetWritten();
  if any then
    openSlice := (openSlice + 1) % NS;
  else
    openValid := false;
    undefine openSlice;
  endif;
end;

rule "clustering releases buffer"
  clusterBusy
==>
begin
  clusterBusy := false;
end;

-- commands from the config unit

ruleset i: part_t do
  rule "config sends stop"
    USE_STOP & events < MAXEV & i < EVGROUPS & cfgRun[i] & gcuCmd[i] = NONE & coreCmd[i] = NONE
  ==>
  begin
    events := events + 1;
    cfgRun[i] := false;
    gcuCmd[i] := STOP;
    coreCmd[i] := STOP;
  end;

  rule "config sends restart"
    !cfgRun[i] & gcuCmd[i] = NONE & coreCmd[i] = NONE
  ==>
  begin
    cfgRun[i] := true;
    gcuCmd[i] := RESTART;
    coreCmd[i] := RESTART;
  end;

  -- a restart clears the lane history, so new records start after it
  rule "group clock unit applies command"
    gcuCmd[i] != NONE & !part[i].adc
  ==>
  begin
    if gcuCmd[i] = STOP then
      part[i].run := false;
    elsif !part[i].run then
      part[i].run := true;
      part[i].stopAge := 0;
      part[i].acc := part[i].cnt;
      part[i].accTag := part[i].cnt = T;
      part[i].lastT := part[i].cnt;
      part[i].lastC := NL - 1;
    endif;
    gcuCmd[i] := NONE;
  end;

  -- the core takes the stop from the run state of the group clock unit
  rule "core sees command"
    coreCmd[i] != NONE & gcuCmd[i] = NONE
  ==>
  begin
    top[i].stopSeen := coreCmd[i] = STOP;
    coreCmd[i] := NONE;
    noteExclusions();
    if !openValid & qualified(i) then
      assert !formsBy(i, sliceEnd(closedSlice)) "a group restarted while the merge holds can form a record for the slice that closed last";
    endif;
  end;

  rule "core sees group aligned"
    alignDue(i)
  ==>
  begin
    top[i].alignPending := false;
    top[i].settle := 0;
    top[i].aligned := true;
    raiseFloor(top[i].base);
    noteExclusions();
  end;
endruleset;

-- GROUP_ENABLE writes

ruleset mask: 0..3 do
  rule "GROUP_ENABLE write"
    USE_ENABLE & events < MAXEV
  ==>
  var rest: 0..3;
  begin
    events := events + 1;
    rest := mask;
    for i: part_t do
      top[i].enabled := rest % 2 = 1;
      rest := rest / 2;
    endfor;
    noteExclusions();
  end;
endruleset;

-- group reset and ADC clock stop

ruleset i: part_t do
  rule "group reset"
    USE_RESET & events < MAXEV & i < EVGROUPS
  ==>
  begin
    events := events + 1;
    part[i].cnt := 0;
    part[i].acc := 0;
    part[i].accTag := T = 0;
    part[i].run := true;
    part[i].stopAge := 0;
    part[i].adc := false;
    part[i].missed := false;
    part[i].synced := false;
    part[i].lastT := TN - 1;
    part[i].lastC := NL - 1;
    for k: 0..PQ-1 do
      undefine part[i].pq[k];
    endfor;
    part[i].pqn := 0;
    part[i].sentValid := false;
    undefine part[i].sentWm;
    clearTop(i);
    top[i].aligned := false;
    top[i].alignPending := false;
    top[i].settle := 0;
    noteExclusions();
  end;

  rule "ADC stops sample clock"
    USE_ADC & events < MAXEV & i < EVGROUPS & !part[i].adc
  ==>
  begin
    events := events + 1;
    part[i].adc := true;
    part[i].missed := false;
  end;

  -- the core side notices the stopped toggle before the next sample
  rule "stream loss detected"
    part[i].adc & part[i].synced
  ==>
  begin
    part[i].synced := false;
    top[i].aligned := false;
    top[i].alignPending := false;
    top[i].settle := 0;
    noteExclusions();
  end;

  -- detection takes 16 core cycles, two samples, so a stop that is seen
  -- always misses a count
  rule "ADC restarts sample clock"
    part[i].adc & part[i].missed
  ==>
  begin
    part[i].adc := false;
  end;
endruleset;

-- properties

invariant "included inputs stay within the compare window"
  forall i: part_t do !takesPart(i) | headWithin(i) endforall;

invariant "open slice within the compare window"
  !openValid | openInWindow(MAXLAG + 2, 0);

invariant "no record of the open slice waits at the merge"
  !openValid | mergeAction() != 0
  | forall i: part_t do !(takesPart(i) & top[i].headValid & sdiff(top[i].head.t, sliceEnd(openSlice)) <= 0) endforall;

liveness "queues drain"
  !CHECK_PROGRESS | forall i: part_t do !top[i].headValid & top[i].lqn = 0 & part[i].pqn = 0 endforall;
