-- record pipeline of the aggregation slice, one set, cycle by cycle

const
  -- 0 as specified, 1 without U2, 2 without the epoch clear of in-flight flag copies,
  -- 3 without the epoch clear of U1 and U2, 4 without forwarding of valid and LRU bits,
  -- 5 (ECO) without forwarding of the held bit, 6 (ECO) without forwarding of the held bit from U2
  VARIANT: 0;
  -- re-arm rule: 0 base (hold flags and expiry), 1 ECO (held bit in the record, re-arm within one deviation)
  REARM: 0;
  FLOWS: 3;
  COUNT_LIMIT: 1;
  EPOCH_STEPS: 3;

type
  flow_t: scalarset(FLOWS);
  way_t: 0..1;
  parity_t: 0..1;
  count_t: 0..COUNT_LIMIT;
  step_t: 0..EPOCH_STEPS-1;

  record_t: record
    tag: flow_t;
    count: count_t;
    held: boolean;
  end;

  flags_t: array[parity_t] of boolean;

  set_bits_t: record
    valid: array[way_t] of boolean;
    lru: way_t;
    flags: array[way_t] of flags_t;
  end;

  report_t: record
    valid: boolean;
    flow: flow_t;
    step: step_t;
  end;

  forward_t: record
    valid: boolean;
    way: way_t;
    data: record_t;
    lru: way_t;
    flags: flags_t;
  end;

  stage2_t: record
    report: report_t;
    bits: set_bits_t;
    rdata: array[way_t] of record_t;
  end;

  stage3_t: record
    report: report_t;
    bits: set_bits_t;
    rdata: array[way_t] of record_t;
    select_u1: array[way_t] of boolean;
    select_u2: array[way_t] of boolean;
    lru_u1: boolean;
    lru_u2: boolean;
  end;

  event_kind_t: enum { NONE, TRIP, EVICT };

  event_t: record
    kind: event_kind_t;
    flow: flow_t;
    count: count_t;
  end;

  view_t: record
    data: array[way_t] of record_t;
    bits: set_bits_t;
  end;

  result_t: record
    way: way_t;
    epoch_clear: flags_t;
    event: event_t;
  end;

var
  -- macro and flops
  macro: array[way_t] of record_t;
  bits: set_bits_t;
  last_parity: parity_t;

  -- pipeline
  s1: report_t;
  s2: stage2_t;
  s3: stage3_t;
  u1: forward_t;
  u2: forward_t;

  -- sequential reference
  ref_macro: array[way_t] of record_t;
  ref_bits: set_bits_t;
  ref_last_parity: parity_t;

-- update rule, applied to a view of the set; before_expiry is the expiry compare in the base rule and
-- the test |err| < v in the ECO rule
procedure apply(report: report_t; exceed: boolean; before_expiry: boolean;
                var last: parity_t; var view: view_t; var result: result_t);
var
  parity: parity_t;
  held_parity: parity_t;
  hit: boolean;
  way: way_t;
  held: boolean;
begin
  undefine result;

  -- epoch advance
  if report.step = 1 then
    parity := 1 - last;
  else
    parity := last;
  end;
  for p: parity_t do
    result.epoch_clear[p] := report.step = 2 | (report.step = 1 & p = parity);
  end;
  for w: way_t do
    for p: parity_t do
      if result.epoch_clear[p] then
        view.bits.flags[w][p] := false;
      end;
    end;
  end;
  last := parity;

  -- lookup
  hit := false;
  for w: way_t do
    if !hit & view.bits.valid[w] then
      if view.data[w].tag = report.flow then
        hit := true;
        way := w;
      end;
    end;
  end;

  if hit then
    view.data[way].count := (view.data[way].count + 1) % (COUNT_LIMIT + 1);
    if view.bits.flags[way][parity] then
      held_parity := parity;
    else
      held_parity := 1 - parity;
    end;
    if REARM = 1 then
      held := view.data[way].held;
    else
      held := view.bits.flags[way][held_parity] & before_expiry;
    end;
    if exceed & !held then
      view.bits.flags[way][parity] := true;
      view.data[way].held := REARM = 1;
      result.event.kind := TRIP;
      result.event.flow := view.data[way].tag;
      result.event.count := view.data[way].count;
    else
      if REARM = 1 & held & before_expiry then
        view.data[way].held := false;
      end;
      result.event.kind := NONE;
    end;
  else
    -- victim
    if !view.bits.valid[0] then
      way := 0;
    elsif !view.bits.valid[1] then
      way := 1;
    else
      way := view.bits.lru;
    end;
    if view.bits.valid[way] then
      result.event.kind := EVICT;
      result.event.flow := view.data[way].tag;
      result.event.count := view.data[way].count;
    else
      result.event.kind := NONE;
    end;
    view.data[way].tag := report.flow;
    view.data[way].count := 1 % (COUNT_LIMIT + 1);
    view.data[way].held := false;
    view.bits.valid[way] := true;
    view.bits.flags[way][0] := false;
    view.bits.flags[way][1] := false;
  end;

  view.bits.lru := 1 - way;
  result.way := way;
end;

procedure clear_flags(mask: flags_t; var flags: flags_t);
begin
  for p: parity_t do
    if mask[p] then
      flags[p] := false;
    end;
  end;
end;

procedure clear_set_bits(mask: flags_t; var set_bits: set_bits_t);
begin
  for w: way_t do
    clear_flags(mask, set_bits.flags[w]);
  end;
end;

procedure undefine_idle();
begin
  if !s1.valid then
    undefine s1.flow;
    undefine s1.step;
  end;
  if !s2.report.valid then
    undefine s2;
    s2.report.valid := false;
  end;
  if !s3.report.valid then
    undefine s3;
    s3.report.valid := false;
  end;
  if !u1.valid then
    undefine u1;
    u1.valid := false;
  end;
  if !u2.valid then
    undefine u2;
    u2.valid := false;
  end;
  for w: way_t do
    if !bits.valid[w] then
      undefine macro[w];
      bits.flags[w][0] := false;
      bits.flags[w][1] := false;
    end;
    if !ref_bits.valid[w] then
      undefine ref_macro[w];
    end;
  end;
end;

procedure read_macro(w: way_t; var data: record_t);
begin
  if bits.valid[w] then
    data := macro[w];
  else
    undefine data;
  end;
end;

-- one clk edge; exceed and before_expiry are the abstracted arithmetic and expiry compare of the report in S3
procedure clock_edge(incoming: report_t; exceed: boolean; before_expiry: boolean);
var
  view: view_t;
  result: result_t;
  ref_view: view_t;
  ref_result: result_t;
  next_u1: forward_t;
  next_u2: forward_t;
  next_s2: stage2_t;
  next_s3: stage3_t;
  written: boolean;
begin
  written := false;
  undefine result;

  -- S3 forward mux and update
  if s3.report.valid then
    for w: way_t do
      if s3.select_u1[w] then
        view.data[w] := u1.data;
        view.bits.flags[w] := u1.flags;
      elsif s3.select_u2[w] then
        view.data[w] := u2.data;
        view.bits.flags[w] := u2.flags;
      else
        if s3.bits.valid[w] then
          view.data[w] := s3.rdata[w];
        else
          undefine view.data[w];
        end;
        view.bits.flags[w] := s3.bits.flags[w];
      end;
      if (VARIANT = 5 & (s3.select_u1[w] | s3.select_u2[w])) | (VARIANT = 6 & !s3.select_u1[w] & s3.select_u2[w]) then
        -- the held bit taken from the read data, which misses the last two writes
        view.data[w].held := s3.bits.valid[w] & s3.rdata[w].held;
      end;
      if VARIANT = 4 then
        view.bits.valid[w] := s3.bits.valid[w];
      else
        view.bits.valid[w] := s3.select_u1[w] | s3.select_u2[w] | s3.bits.valid[w];
      end;
    end;
    if s3.lru_u1 & VARIANT != 4 then
      view.bits.lru := u1.lru;
    elsif s3.lru_u2 & VARIANT != 4 then
      view.bits.lru := u2.lru;
    else
      view.bits.lru := s3.bits.lru;
    end;

    apply(s3.report, exceed, before_expiry, last_parity, view, result);
    written := true;

    -- sequential reference, applied in the same order
    ref_view.data := ref_macro;
    ref_view.bits := ref_bits;
    apply(s3.report, exceed, before_expiry, ref_last_parity, ref_view, ref_result);
    ref_macro := ref_view.data;
    ref_bits := ref_view.bits;
    for w: way_t do
      if !ref_bits.valid[w] then
        undefine ref_macro[w];
      end;
    end;

    assert result.event.kind = ref_result.event.kind "event kind differs from the sequential rule";
    if result.event.kind != NONE then
      assert result.event.flow = ref_result.event.flow "event flow differs from the sequential rule";
      assert result.event.count = ref_result.event.count "event record differs from the sequential rule";
    end;
  end;

  -- forward registers
  if written then
    next_u1.valid := true;
    next_u1.way := result.way;
    next_u1.data := view.data[result.way];
    next_u1.lru := view.bits.lru;
    next_u1.flags := view.bits.flags[result.way];
  else
    undefine next_u1;
    next_u1.valid := false;
  end;
  next_u2 := u1;
  if written & next_u2.valid & VARIANT != 3 then
    clear_flags(result.epoch_clear, next_u2.flags);
  end;
  if VARIANT = 1 then
    undefine next_u2;
    next_u2.valid := false;
  end;

  -- S2 to S3: read data registered, forward selects from S3 and U1
  next_s3.report := s2.report;
  if s2.report.valid then
    next_s3.bits := s2.bits;
    if written & VARIANT != 2 then
      clear_set_bits(result.epoch_clear, next_s3.bits);
    end;
    next_s3.rdata := s2.rdata;
    for w: way_t do
      next_s3.select_u1[w] := written & result.way = w;
      next_s3.select_u2[w] := u1.valid & u1.way = w & VARIANT != 1;
    end;
    next_s3.lru_u1 := written;
    next_s3.lru_u2 := u1.valid & VARIANT != 1;
  else
    undefine next_s3;
    next_s3.report.valid := false;
  end;

  -- S1 to S2: macros and flops read
  next_s2.report := s1;
  if s1.valid then
    next_s2.bits := bits;
    if written & VARIANT != 2 then
      clear_set_bits(result.epoch_clear, next_s2.bits);
    end;
    for w: way_t do
      read_macro(w, next_s2.rdata[w]);
    end;
  else
    undefine next_s2;
    next_s2.report.valid := false;
  end;

  -- S3 writes: macro, valid, LRU and flags, with the epoch clear of every flag
  if written then
    macro[result.way] := view.data[result.way];
    clear_set_bits(result.epoch_clear, bits);
    bits.valid[result.way] := true;
    bits.lru := view.bits.lru;
    bits.flags[result.way] := view.bits.flags[result.way];
  end;

  u1 := next_u1;
  u2 := next_u2;
  s3 := next_s3;
  s2 := next_s2;

  s1 := incoming;
  undefine_idle();
end;

ruleset exceed: boolean; before_expiry: boolean do
  rule "clk edge, no report"
    (s3.report.valid | (!exceed & !before_expiry)) & !(REARM = 1 & exceed & before_expiry)
  ==>
  var
    incoming: report_t;
  begin
    undefine incoming;
    incoming.valid := false;
    clock_edge(incoming, exceed, before_expiry);
  end;
end;

ruleset flow: flow_t; step: step_t; exceed: boolean; before_expiry: boolean do
  rule "clk edge, report captured"
    (s3.report.valid | (!exceed & !before_expiry)) & !(REARM = 1 & exceed & before_expiry)
  ==>
  var
    incoming: report_t;
  begin
    incoming.valid := true;
    incoming.flow := flow;
    incoming.step := step;
    clock_edge(incoming, exceed, before_expiry);
  end;
end;

startstate "reset"
begin
  undefine macro;
  for w: way_t do
    bits.valid[w] := false;
    bits.flags[w][0] := false;
    bits.flags[w][1] := false;
  end;
  bits.lru := 0;
  last_parity := 0;

  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.report.valid := false;
  undefine s3;
  s3.report.valid := false;
  undefine u1;
  u1.valid := false;
  undefine u2;
  u2.valid := false;

  undefine ref_macro;
  ref_bits := bits;
  ref_last_parity := 0;
end;

-- committed state equals the sequential reference after every edge
invariant "macros and flops match the sequential rule"
  bits.valid[0] = ref_bits.valid[0] & bits.valid[1] = ref_bits.valid[1] & bits.lru = ref_bits.lru &
  last_parity = ref_last_parity &
  forall w: way_t do
    (bits.valid[w] ->
      (macro[w].tag = ref_macro[w].tag & macro[w].count = ref_macro[w].count & macro[w].held = ref_macro[w].held &
       bits.flags[w][0] = ref_bits.flags[w][0] & bits.flags[w][1] = ref_bits.flags[w][1]))
  end;

-- ownership: one record per flow in the set
invariant "one way per flow"
  !(bits.valid[0] & bits.valid[1] & macro[0].tag = macro[1].tag);
