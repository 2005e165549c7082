-- ============================================================================
-- gram_pipeline.m  Gram read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and schedule
-- ----------------------------------------------------------------------------

const
  BINS         : 2;
  ANTENNAS     : 2;
  BEAT_CYCLES  : 5;
  BIN_CYCLES   : 20;

  -- local beat, cycles after acceptance
  LOCAL_READ   : 4;
  LOCAL_WRITE  : 6;

  -- upstream bin and forward, cycles after the read
  OP_WRITE     : 2;

type
  Bin     : 0..BINS-1;
  Phase   : 0..BEAT_CYCLES-1;
  Beats   : 0..BINS*ANTENNAS;
  Step    : 0..LOCAL_WRITE;
  OpStep  : 0..OP_WRITE;
  Own     : 0..ANTENNAS+1;
  Up      : 0..2;
  Gap     : 0..BIN_CYCLES;

  Row : record
    own : Own;
    up  : Up;
  end;

  LocalOp : record
    busy : boolean;
    bin  : Bin;
    step : Step;
    data : Row;
  end;

  Op : record
    busy : boolean;
    read : boolean;
    bin  : Bin;
    step : OpStep;
    data : Row;
  end;

var
  phase        : Phase;
  rows         : array [Bin] of Row;

  -- at most two beats overlap
  local        : array [0..1] of LocalOp;
  beats_left   : Beats;
  local_bin    : Bin;

  upstream     : Op;
  up_bins_left : 0..BINS;
  up_bin       : Bin;
  up_gap       : Gap;

  forwarding   : boolean;
  sending      : boolean;
  forward      : Op;
  forward_bin  : Bin;
  frames       : boolean;

-- ----------------------------------------------------------------------------
-- Port and interlock
-- ----------------------------------------------------------------------------

-- A bin is in flight from the cycle its row is read until the cycle it is
-- written back.
function in_flight(b: Bin): boolean;
begin
  for i := 0 to 1 do
    if local[i].busy & local[i].bin = b & local[i].step > LOCAL_READ then
      return true;
    end;
  end;
  if upstream.busy & upstream.read & upstream.bin = b then
    return true;
  end;
  if forward.busy & forward.read & forward.bin = b then
    return true;
  end;
  return false;
end;

-- Local steps are fixed after acceptance, so the port use of every beat in
-- flight is known ahead.
function local_port(ahead: 0..OP_WRITE): boolean;
begin
  for i := 0 to 1 do
    if local[i].busy then
      if local[i].step + ahead = LOCAL_READ | local[i].step + ahead = LOCAL_WRITE then
        return true;
      end;
    end;
  end;
  return false;
end;

-- An upstream or forward read must not leave its bin in flight when an
-- accepted beat reads the same bin, or the beat would stall and miss its
-- five-cycle slot. The read waits instead.
function local_reads_soon(b: Bin): boolean;
begin
  for i := 0 to 1 do
    if local[i].busy & local[i].bin = b
       & local[i].step < LOCAL_READ & local[i].step + OP_WRITE >= LOCAL_READ then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

procedure new_set();
begin
  beats_left := BINS * ANTENNAS;
  local_bin := 0;
  up_bins_left := BINS;
  up_bin := 0;
end;

startstate "rows empty"
begin
  phase := 0;
  for b: Bin do
    rows[b].own := 0;
    rows[b].up := 0;
  end;
  undefine local;
  for i := 0 to 1 do
    local[i].busy := false;
  end;
  undefine upstream;
  upstream.busy := false;
  up_gap := BIN_CYCLES;
  forwarding := false;
  sending := false;
  undefine forward;
  forward.busy := false;
  undefine forward_bin;
  frames := false;
  new_set();
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- The estimator offers a beat or not, and the last upstream word of a bin
-- arrives or not. Everything else in the cycle is fixed by the pipeline.
ruleset est_valid: boolean; up_arrives: boolean do
rule "cycle"
  (!up_arrives | (up_bins_left > 0 & up_gap = BIN_CYCLES & !forwarding))
  & (!est_valid | beats_left > 0)
==>
var port: boolean;
var est_ready: boolean;
begin
  port := false;

  -- writes
  for i := 0 to 1 do
    if local[i].busy & local[i].step = LOCAL_WRITE then
      assert !port "two writes in one cycle";
      port := true;
      rows[local[i].bin] := local[i].data;
      local[i].busy := false;
      undefine local[i].bin;
      undefine local[i].step;
      undefine local[i].data;
    end;
  end;
  if upstream.busy & upstream.read & upstream.step = OP_WRITE then
    assert !port "upstream write meets another port use";
    port := true;
    rows[upstream.bin] := upstream.data;
    upstream.busy := false;
    undefine upstream.read;
    undefine upstream.bin;
    undefine upstream.step;
    undefine upstream.data;
  end;
  if forward.busy & forward.read & forward.step = OP_WRITE then
    assert !port "forward clear meets another port use";
    port := true;
    rows[forward.bin].own := 0;
    rows[forward.bin].up := 0;
    forward.busy := false;
    undefine forward.read;
    undefine forward.bin;
    undefine forward.step;
    undefine forward.data;
  end;

  -- local reads, which have the port first
  for i := 0 to 1 do
    if local[i].busy & local[i].step = LOCAL_READ then
      assert !port "local read finds the port taken";
      assert !in_flight(local[i].bin) "local read waits on a bin in flight";
      port := true;
      local[i].data := rows[local[i].bin];
      if local[i].data.own <= ANTENNAS then
        local[i].data.own := local[i].data.own + 1;
      end;
    end;
  end;

  -- upstream read when the port is free now and at its write
  if upstream.busy & !upstream.read & !port & !local_port(OP_WRITE)
     & !in_flight(upstream.bin) & !local_reads_soon(upstream.bin) then
    port := true;
    upstream.read := true;
    upstream.step := 0;
    upstream.data := rows[upstream.bin];
    if upstream.data.up < 2 then
      upstream.data.up := upstream.data.up + 1;
    end;
  end;

  -- forward read and check
  if forwarding & !forward.busy & !port & !local_port(OP_WRITE)
     & !in_flight(forward_bin) & !local_reads_soon(forward_bin) then
    port := true;
    assert rows[forward_bin].own = ANTENNAS "forwarded bin lost or doubled a beat";
    assert rows[forward_bin].up = 1 "forwarded bin lost or doubled an upstream bin";
    forward.busy := true;
    forward.read := true;
    forward.bin := forward_bin;
    forward.step := 0;
    if forward_bin = BINS - 1 then
      forwarding := false;
      undefine forward_bin;
    else
      forward_bin := forward_bin + 1;
    end;
  end;

  -- beat acceptance, one in every BEAT_CYCLES
  est_ready := phase = 0 & !forwarding & beats_left > 0
               & !(local[0].busy & local[1].busy);
  if est_valid & phase = 0 & !forwarding then
    assert est_ready "beat refused while both sources run";
  end;
  if est_valid & est_ready then
    for i := 0 to 1 do
      if !local[i].busy & est_ready then
        local[i].busy := true;
        local[i].bin := local_bin;
        local[i].step := 0;
        undefine local[i].data;
        est_ready := false;
      end;
    end;
    beats_left := beats_left - 1;
    local_bin := (local_bin + 1) % BINS;
  end;

  -- upstream operand complete
  if up_arrives then
    assert !upstream.busy "upstream operand overwritten before its read";
    upstream.busy := true;
    upstream.read := false;
    upstream.bin := up_bin;
    undefine upstream.step;
    undefine upstream.data;
    up_bins_left := up_bins_left - 1;
    up_bin := (up_bin + 1) % BINS;
    up_gap := 0;
  elsif up_gap < BIN_CYCLES then
    up_gap := up_gap + 1;
  end;

  -- advance steps
  for i := 0 to 1 do
    if local[i].busy & local[i].step < LOCAL_WRITE then
      local[i].step := local[i].step + 1;
    end;
  end;
  if upstream.busy & upstream.read then
    upstream.step := upstream.step + 1;
  end;
  if forward.busy & forward.read then
    forward.step := forward.step + 1;
  end;

  -- set complete, forward it
  if !forwarding & !sending & beats_left = 0 & up_bins_left = 0
     & !local[0].busy & !local[1].busy & !upstream.busy then
    forwarding := true;
    sending := true;
    forward_bin := 0;
  end;

  -- frame sent, next set
  if sending & !forwarding & !forward.busy then
    sending := false;
    frames := !frames;
    new_set();
  end;

  phase := (phase + 1) % BEAT_CYCLES;
end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "frames keep leaving"  frames;
liveness "frames keep leaving " !frames;
