-- ============================================================================
-- link_messages.m  Chain link records, pairing and Gram epochs
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CHIPS        : 3;
  SLOT_RECORDS : 2;
  SLOT_TAGS    : 2;
  BINS         : 2;
  SET_TAGS     : 2;
  ALIGN_DEPTH  : 3;
  RX_DEPTH     : 2;
  TX_SUM_DEPTH : 2;
  TX_GRAM_DEPTH: 1;

  -- Resets in a run and the kinds that may occur. make model runs the
  -- variants that protocol/model.mk sets.
  FAULTS       : 1;
  CORE_RESETS  : true;
  RX_RESETS    : true;
  ADC_RESETS   : true;
  TX_RESETS    : false;

type
  Chip      : 0..CHIPS-1;
  SlotTag   : 0..SLOT_TAGS-1;
  Index     : 0..SLOT_RECORDS-1;
  Bin       : 0..BINS-1;
  BinCount  : 0..BINS;
  SetTag    : 0..SET_TAGS-1;
  Epoch     : 0..1;
  Count     : 0..2;
  AlignFill : 0..ALIGN_DEPTH;
  RxFill    : 0..RX_DEPTH;
  TxSumFill : 0..TX_SUM_DEPTH;
  TxGramFill: 0..TX_GRAM_DEPTH;

  Kind : enum { SUM, GRAM };

  -- Link word. A sum word carries the slot and sample of its record, a Gram
  -- word the estimate set and bin of its row. Fields of the other kind stay
  -- undefined.
  Word : record
    kind  : Kind;
    sor   : boolean;
    sof   : boolean;
    epoch : Epoch;
    slot  : SlotTag;
    index : Index;
    set   : SetTag;
    bin   : Bin;
  end;

  SumRecord : record
    slot  : SlotTag;
    index : Index;
    first : boolean;
  end;

  -- Gram row contents, counted per source
  Row : record
    own      : Count;
    upstream : Count;
    set      : SetTag;
    bad      : boolean;
  end;

  Collect : enum { UP_WAIT, UP_TAKE, UP_DONE };

  ChipState : record
    -- radio
    in_slot       : boolean;

    -- partial-sum path
    align         : array [0..ALIGN_DEPTH-1] of SumRecord;
    align_fill    : AlignFill;
    local_sync    : boolean;
    upstream_sync : boolean;
    held          : Word;
    pending       : SumRecord;

    -- link buffers
    rx            : array [0..RX_DEPTH-1] of Word;
    rx_fill       : RxFill;
    tx_sum        : array [0..TX_SUM_DEPTH-1] of Word;
    tx_sum_fill   : TxSumFill;
    tx_gram       : array [0..TX_GRAM_DEPTH-1] of Word;
    tx_gram_fill  : TxGramFill;

    -- Gram engine
    clearing      : boolean;
    epoch         : Epoch;
    epoch_known   : boolean;
    rows          : array [Bin] of Row;
    own_bin       : Bin;
    own_started   : boolean;
    own_done      : boolean;
    own_skip      : boolean;
    collect       : Collect;
    up_bins       : BinCount;
    forwarding    : boolean;
    forward_bin   : Bin;
    forward_set   : SetTag;

    -- estimator feeding this chip
    est_bin       : BinCount;
  end;

var
  chip       : array [Chip] of ChipState;
  slot       : SlotTag;
  slot_next  : 0..SLOT_RECORDS;
  set        : SetTag;
  faults     : 0..FAULTS;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure rx_pop(c: Chip);
begin
  for i := 0 to RX_DEPTH-2 do
    chip[c].rx[i] := chip[c].rx[i+1];
  end;
  undefine chip[c].rx[RX_DEPTH-1];
  chip[c].rx_fill := chip[c].rx_fill - 1;
end;

procedure align_pop(c: Chip);
var i: 0..ALIGN_DEPTH;
begin
  i := 1;
  while i < ALIGN_DEPTH do
    chip[c].align[i-1] := chip[c].align[i];
    i := i + 1;
  end;
  undefine chip[c].align[ALIGN_DEPTH-1];
  chip[c].align_fill := chip[c].align_fill - 1;
end;

procedure align_flush(c: Chip);
begin
  undefine chip[c].align;
  chip[c].align_fill := 0;
end;

procedure tx_sum_push(c: Chip; w: Word);
begin
  chip[c].tx_sum[chip[c].tx_sum_fill] := w;
  chip[c].tx_sum_fill := chip[c].tx_sum_fill + 1;
end;

procedure tx_sum_pop(c: Chip);
begin
  for i := 0 to TX_SUM_DEPTH-2 do
    chip[c].tx_sum[i] := chip[c].tx_sum[i+1];
  end;
  undefine chip[c].tx_sum[TX_SUM_DEPTH-1];
  chip[c].tx_sum_fill := chip[c].tx_sum_fill - 1;
end;

procedure tx_gram_pop(c: Chip);
var i: 0..TX_GRAM_DEPTH;
begin
  i := 1;
  while i < TX_GRAM_DEPTH do
    chip[c].tx_gram[i-1] := chip[c].tx_gram[i];
    i := i + 1;
  end;
  undefine chip[c].tx_gram[TX_GRAM_DEPTH-1];
  chip[c].tx_gram_fill := chip[c].tx_gram_fill - 1;
end;

-- ----------------------------------------------------------------------------
-- Partial-sum path
-- ----------------------------------------------------------------------------

procedure resync(c: Chip);
begin
  align_flush(c);
  undefine chip[c].held;
  undefine chip[c].pending;
  chip[c].local_sync := true;
  chip[c].upstream_sync := c > 0;
end;

-- The last chip's words go straight to the baseband unit, which always
-- accepts them.
procedure send_record(c: Chip; s: SlotTag; i: Index; first: boolean);
var w: Word;
begin
  if c = CHIPS - 1 then
    return;
  end;
  undefine w;
  w.kind := SUM;
  w.slot := s;
  w.index := i;
  w.sor := true;
  w.sof := first;
  tx_sum_push(c, w);
  w.sor := false;
  w.sof := false;
  tx_sum_push(c, w);
end;

procedure local_record(c: Chip; s: SlotTag; i: Index);
var r: SumRecord;
begin
  r.slot := s;
  r.index := i;
  r.first := i = 0;

  -- A local first record finds stale records of a slot whose upstream
  -- partners can no longer arrive. They are dropped so that two first
  -- records never pair across a slot.
  if r.first & chip[c].align_fill > 0 then
    align_flush(c);
  end;

  if chip[c].local_sync then
    if r.first then
      chip[c].local_sync := false;
    else
      return;
    end;
  end;

  if chip[c].align_fill = ALIGN_DEPTH then
    resync(c);
    return;
  end;

  chip[c].align[chip[c].align_fill] := r;
  chip[c].align_fill := chip[c].align_fill + 1;
end;

function sums_quiet(): boolean;
begin
  for c: Chip do
    if chip[c].tx_sum_fill > 0 | (c = 0 & chip[c].align_fill > 0) then
      return false;
    end;
    if !isundefined(chip[c].pending.slot) then
      return false;
    end;
    for i := 0 to RX_DEPTH-1 do
      if i < chip[c].rx_fill & chip[c].rx[i].kind = SUM then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Gram engine
-- ----------------------------------------------------------------------------

procedure add_row(var row: Row; s: SetTag; own: boolean; good_bin: boolean);
begin
  if row.own = 0 & row.upstream = 0 then
    row.set := s;
    row.bad := false;
  elsif row.set != s then
    row.bad := true;
  end;
  if !good_bin then
    row.bad := true;
  end;
  if own then
    if row.own < 2 then
      row.own := row.own + 1;
    end;
  else
    if row.upstream < 2 then
      row.upstream := row.upstream + 1;
    end;
  end;
end;

procedure clear_rows(c: Chip);
begin
  for b: Bin do
    chip[c].rows[b].own := 0;
    chip[c].rows[b].upstream := 0;
    undefine chip[c].rows[b].set;
    undefine chip[c].rows[b].bad;
  end;
end;

-- Set discard: rows cleared, both sources start over. Own beats are skipped
-- to the next est_last when the discard cuts a set in progress, because a
-- beat carries no bin and the rest of that set would land in the wrong rows.
procedure discard_set(c: Chip);
begin
  clear_rows(c);
  if chip[c].own_started & !chip[c].own_done then
    chip[c].own_skip := true;
  end;
  chip[c].own_bin := 0;
  chip[c].own_started := false;
  chip[c].own_done := false;
  chip[c].collect := UP_WAIT;
  chip[c].up_bins := 0;
end;

procedure advance_epoch(c: Chip);
begin
  if chip[c].epoch_known then
    chip[c].epoch := 1 - chip[c].epoch;
  end;
end;

procedure forget_epoch(c: Chip);
begin
  chip[c].epoch_known := false;
  undefine chip[c].epoch;
end;

function gram_quiet(): boolean;
begin
  for c: Chip do
    if chip[c].est_bin < BINS | chip[c].forwarding | chip[c].tx_gram_fill > 0 then
      return false;
    end;
    if chip[c].own_done & (c = 0 | chip[c].collect = UP_DONE) then
      return false;
    end;
    for i := 0 to RX_DEPTH-1 do
      if i < chip[c].rx_fill & chip[c].rx[i].kind = GRAM then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure take_upstream(c: Chip; w: Word);
begin
  add_row(chip[c].rows[chip[c].up_bins], w.set, false, w.bin = chip[c].up_bins);
  chip[c].up_bins := chip[c].up_bins + 1;
  if chip[c].up_bins = BINS then
    chip[c].collect := UP_DONE;
  else
    chip[c].collect := UP_TAKE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets and start state
-- ----------------------------------------------------------------------------

-- Software enables the uplink again before the next marker, so a chip
-- rejoins at the next slot.
procedure chip_reset(c: Chip);
begin
  chip[c].in_slot := false;

  -- The chain path leaves reset resynchronizing, because words of a record
  -- cut by the reset may still arrive.
  align_flush(c);
  chip[c].local_sync := true;
  chip[c].upstream_sync := c > 0;
  undefine chip[c].held;
  undefine chip[c].pending;

  undefine chip[c].rx;
  chip[c].rx_fill := 0;
  undefine chip[c].tx_sum;
  chip[c].tx_sum_fill := 0;
  undefine chip[c].tx_gram;
  chip[c].tx_gram_fill := 0;

  chip[c].clearing := true;
  clear_rows(c);
  if c = 0 then
    chip[c].epoch := 0;
    chip[c].epoch_known := true;
  else
    forget_epoch(c);
  end;
  chip[c].own_bin := 0;
  chip[c].own_started := false;
  chip[c].own_done := false;
  chip[c].own_skip := chip[c].est_bin > 0 & chip[c].est_bin < BINS;
  chip[c].collect := UP_WAIT;
  chip[c].up_bins := 0;
  chip[c].forwarding := false;
  undefine chip[c].forward_bin;
  undefine chip[c].forward_set;
end;

startstate "power on"
begin
  slot := 0;
  slot_next := SLOT_RECORDS;
  set := 0;
  faults := 0;
  for c: Chip do
    chip[c].est_bin := BINS;
    chip_reset(c);
    chip[c].clearing := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Radio and estimators
-- ----------------------------------------------------------------------------

-- The next slot's marker comes only after every record of the last slot has
-- left the links, which is the stated least gap between uplink slots.
rule "slot marker"
  slot_next = SLOT_RECORDS & sums_quiet()
==>
begin
  slot := (slot + 1) % SLOT_TAGS;
  slot_next := 1;
  for c: Chip do
    chip[c].in_slot := true;
    local_record(c, slot, 0);
  end;
end;

rule "sample"
  slot_next < SLOT_RECORDS
==>
begin
  for c: Chip do
    if chip[c].in_slot then
      local_record(c, slot, slot_next);
    end;
  end;
  slot_next := slot_next + 1;
end;

-- A new estimate set starts only when the last one has left every chip,
-- which is the stated least interval between estimate sets.
rule "estimate set"
  gram_quiet()
==>
begin
  set := (set + 1) % SET_TAGS;
  for c: Chip do
    chip[c].est_bin := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Per-chip rules
-- ----------------------------------------------------------------------------

ruleset c: Chip do

  rule "head sends local record"
    c = 0 & chip[c].align_fill > 0 & chip[c].tx_sum_fill + 2 <= TX_SUM_DEPTH
  ==>
  begin
    send_record(c, chip[c].align[0].slot, chip[c].align[0].index, chip[c].align[0].first);
    align_pop(c);
  end;

  -- receive dispatch, sum words
  rule "receive sum word"
    c > 0 & chip[c].rx_fill > 0 & chip[c].rx[0].kind = SUM & isundefined(chip[c].pending.slot)
  ==>
  var w: Word;
  begin
    w := chip[c].rx[0];
    rx_pop(c);

    -- A record cut by a reset or an overflow upstream shows as a word 0
    -- where word 1 is due, or the reverse. It is dropped and the chip
    -- resynchronizes as after an overflow.
    if w.sor then
      if !isundefined(chip[c].held.kind) & !chip[c].upstream_sync then
        resync(c);
      end;
      chip[c].held := w;
    elsif isundefined(chip[c].held.kind) then
      if !chip[c].upstream_sync then
        resync(c);
      end;
    elsif chip[c].held.slot != w.slot | chip[c].held.index != w.index then
      if !chip[c].upstream_sync then
        error "sum words of two records joined";
      end;
      undefine chip[c].held;
    else
      if chip[c].upstream_sync & chip[c].held.sof then
        chip[c].upstream_sync := false;
      end;
      if !chip[c].upstream_sync then
        chip[c].pending.slot := w.slot;
        chip[c].pending.index := w.index;
        chip[c].pending.first := chip[c].held.sof;
      end;
      undefine chip[c].held;
    end;
  end;

  -- An upstream record that finds no local record has lost its partner,
  -- because local records always lead. It is dropped and the upstream side
  -- resynchronizes.
  rule "upstream record without local record"
    c > 0 & !isundefined(chip[c].pending.slot) & chip[c].align_fill = 0
  ==>
  begin
    undefine chip[c].pending;
    chip[c].upstream_sync := true;
  end;

  rule "pair records"
    c > 0 & !isundefined(chip[c].pending.slot) & chip[c].align_fill > 0
    & chip[c].tx_sum_fill + 2 <= TX_SUM_DEPTH
  ==>
  var l: SumRecord;
  var u: SumRecord;
  begin
    l := chip[c].align[0];
    u := chip[c].pending;
    if l.first = u.first then
      assert l.slot = u.slot & l.index = u.index "forwarded sum mixes samples";
      send_record(c, l.slot, l.index, l.first);
      align_pop(c);
      undefine chip[c].pending;
    elsif l.first then
      undefine chip[c].pending;
      chip[c].upstream_sync := true;
    else
      align_pop(c);
      chip[c].local_sync := true;
      while chip[c].align_fill > 0 & !chip[c].align[0].first do
        align_pop(c);
      end;
      if chip[c].align_fill > 0 then
        chip[c].local_sync := false;
      end;
    end;
  end;

  -- receive dispatch, Gram words
  rule "receive Gram word"
    c > 0 & chip[c].rx_fill > 0 & chip[c].rx[0].kind = GRAM & !chip[c].clearing
  ==>
  var w: Word;
  begin
    w := chip[c].rx[0];
    rx_pop(c);
    if chip[c].forwarding then
      return;
    end;
    if w.sof then
      if chip[c].collect = UP_TAKE then
        discard_set(c);
        forget_epoch(c);
      elsif chip[c].collect = UP_DONE then
        error "start of frame with an upstream frame already held";
      elsif chip[c].own_started | chip[c].own_done then
        chip[c].epoch := w.epoch;
        chip[c].epoch_known := true;
        take_upstream(c, w);
      end;
    else
      if chip[c].collect = UP_TAKE then
        take_upstream(c, w);
      elsif chip[c].collect = UP_DONE then
        discard_set(c);
        forget_epoch(c);
      end;
    end;
  end;

  rule "estimate beat"
    chip[c].est_bin < BINS & !chip[c].clearing & !chip[c].forwarding
  ==>
  var last: boolean;
  begin
    last := chip[c].est_bin = BINS - 1;
    if chip[c].own_skip then
      chip[c].own_skip := !last;
    else
      if chip[c].own_done then
        discard_set(c);
        advance_epoch(c);
      end;
      add_row(chip[c].rows[chip[c].own_bin], set, true, chip[c].est_bin = chip[c].own_bin);
      chip[c].own_bin := (chip[c].own_bin + 1) % BINS;
      chip[c].own_started := true;
      chip[c].own_done := last;
    end;
    chip[c].est_bin := chip[c].est_bin + 1;
  end;

  rule "rows cleared"
    chip[c].clearing
  ==>
  begin
    chip[c].clearing := false;
  end;

  rule "start forwarding"
    !chip[c].forwarding & chip[c].own_done & (c = 0 | chip[c].collect = UP_DONE)
  ==>
  begin
    chip[c].forwarding := true;
    chip[c].forward_bin := 0;
    chip[c].forward_set := chip[c].rows[0].set;
    chip[c].collect := UP_WAIT;
    chip[c].up_bins := 0;
  end;

  rule "forward bin"
    chip[c].forwarding & chip[c].tx_gram_fill < TX_GRAM_DEPTH
  ==>
  var b: Bin;
  var w: Word;
  begin
    b := chip[c].forward_bin;
    assert chip[c].rows[b].own = 1 "forwarded row holds a chip's own set twice or never";
    assert chip[c].rows[b].upstream = (c > 0 ? 1 : 0) "forwarded row holds the upstream frame twice or never";
    assert !chip[c].rows[b].bad "forwarded row mixes sets or bins";
    assert chip[c].rows[b].set = chip[c].forward_set "forwarded frame mixes sets";

    undefine w;
    w.kind := GRAM;
    w.sor := true;
    w.sof := b = 0;
    w.epoch := chip[c].epoch;
    w.set := chip[c].rows[b].set;
    w.bin := b;
    if c < CHIPS - 1 then
      chip[c].tx_gram[chip[c].tx_gram_fill] := w;
      chip[c].tx_gram_fill := chip[c].tx_gram_fill + 1;
    end;

    chip[c].rows[b].own := 0;
    chip[c].rows[b].upstream := 0;
    undefine chip[c].rows[b].set;
    undefine chip[c].rows[b].bad;

    if b = BINS - 1 then
      chip[c].forwarding := false;
      undefine chip[c].forward_bin;
      undefine chip[c].forward_set;
      advance_epoch(c);
      chip[c].own_bin := 0;
      chip[c].own_started := false;
      chip[c].own_done := false;
    else
      chip[c].forward_bin := b + 1;
    end;
  end;

  -- link to the next chip
  rule "link sends sum word"
    c < CHIPS - 1 & chip[c].tx_sum_fill > 0
  ==>
  var w: Word;
  begin
    w := chip[c].tx_sum[0];
    tx_sum_pop(c);
    if chip[c+1].rx_fill = RX_DEPTH then
      resync(c+1);
    else
      chip[c+1].rx[chip[c+1].rx_fill] := w;
      chip[c+1].rx_fill := chip[c+1].rx_fill + 1;
    end;
  end;

  -- A frame reaches the next chip only after that chip's own set has begun,
  -- which the stated estimator skew guarantees.
  rule "link sends Gram word"
    c < CHIPS - 1 & chip[c].tx_gram_fill > 0 & chip[c+1].est_bin > 0
  ==>
  var w: Word;
  begin
    w := chip[c].tx_gram[0];
    tx_gram_pop(c);
    if chip[c+1].rx_fill = RX_DEPTH then
      resync(c+1);
    else
      chip[c+1].rx[chip[c+1].rx_fill] := w;
      chip[c+1].rx_fill := chip[c+1].rx_fill + 1;
    end;
  end;

  -- resets of one domain
  rule "core reset"
    CORE_RESETS & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    chip_reset(c);
  end;

  rule "chain_rx reset"
    RX_RESETS & faults < FAULTS & c > 0
  ==>
  begin
    faults := faults + 1;
    undefine chip[c].rx;
    chip[c].rx_fill := 0;
    resync(c);
    if chip[c].collect = UP_TAKE then
      discard_set(c);
      forget_epoch(c);
    end;
  end;

  rule "adc reset"
    ADC_RESETS & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    chip[c].in_slot := false;
    resync(c);
  end;

  -- Both rings are emptied, except the second word of a record whose first
  -- word has left, and pairing resyncs. The last chip's link goes to the
  -- baseband unit and is not modelled.
  rule "chain_tx reset"
    TX_RESETS & faults < FAULTS & c < CHIPS - 1
  ==>
  var second: boolean;
  begin
    faults := faults + 1;
    second := chip[c].tx_sum_fill > 0 & !chip[c].tx_sum[0].sor;
    while chip[c].tx_sum_fill > (second ? 1 : 0) do
      chip[c].tx_sum_fill := chip[c].tx_sum_fill - 1;
      undefine chip[c].tx_sum[chip[c].tx_sum_fill];
    end;
    undefine chip[c].tx_gram;
    chip[c].tx_gram_fill := 0;
    resync(c);
  end;

end;
