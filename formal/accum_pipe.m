-- ----------------------------------------------------------------------------
-- accum_pipe.m : tile accumulate pipeline, forwards and row rule
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  NBANK      : 1;
  NROW       : 2;
  NIDX       : NBANK * 2 * NROW;
  NVAL       : 8;
  POISON     : NVAL;

  INDEX_RULE       : true;
  DISTANCE1_ASSERT : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  -- index i is in bank i % NBANK, half (i / NBANK) % 2, row i / (2 * NBANK)
  idx_t   : 0..NIDX-1;
  half_t  : 0..1;
  val_t   : 0..POISON;
  choice_t : 0..NIDX;
  count_t : 0..NVAL-1;

  stage_t : record
    valid : boolean;
    idx   : idx_t;
    rd    : array [half_t] of val_t;
    own   : val_t;
    other : val_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
-- a0 to a4 are the pipeline stages, a4 being the sum register. h1 and h2 hold
-- the two writes before the one in a4, newest first.
var
  mem      : array [idx_t] of val_t;
  a0       : stage_t;
  a1       : stage_t;
  a2       : stage_t;
  a3       : stage_t;
  a4       : stage_t;
  h1       : stage_t;
  h2       : stage_t;
  accepted : array [idx_t] of count_t;

-- ----------------------------------------------------------------------------
-- Index fields
-- ----------------------------------------------------------------------------
function half_of(i : idx_t) : half_t;
begin
  return (i / NBANK) % 2;
end;

function row_base(i : idx_t) : idx_t;
begin
  return i - half_of(i) * NBANK;
end;

function in_row(i : idx_t; h : half_t) : idx_t;
begin
  return row_base(i) + h * NBANK;
end;

function sibling(i : idx_t) : idx_t;
begin
  return in_row(i, 1 - half_of(i));
end;

-- row compare in the tile, bank and row bits
function same_row(a : idx_t; b : idx_t) : boolean;
begin
  return row_base(a) = row_base(b);
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure empty(var s : stage_t);
begin
  s.valid := false;
  undefine s.idx;
  undefine s.rd;
  undefine s.own;
  undefine s.other;
end;

function shifted(v : val_t; offset : val_t) : val_t;
begin
  if v = POISON then
    return POISON;
  endif;
  return (v + NVAL - offset) % NVAL;
end;

function unwritten(i : idx_t) : count_t;
var n : 0..5;
begin
  n := 0;
  if a0.valid then if a0.idx = i then n := n + 1; endif; endif;
  if a1.valid then if a1.idx = i then n := n + 1; endif; endif;
  if a2.valid then if a2.idx = i then n := n + 1; endif; endif;
  if a3.valid then if a3.idx = i then n := n + 1; endif; endif;
  if a4.valid then if a4.idx = i then n := n + 1; endif; endif;
  return n % NVAL;
end;

-- Sums are only ever compared or incremented, so every value that belongs to
-- index i is taken relative to mem[i]. The bank then reads all zeros in every
-- stored state and only the pipeline's offsets are kept.
procedure rebase_stage(var s : stage_t; i : idx_t; offset : val_t; has_rd : boolean; has_sum : boolean);
begin
  if s.valid then
    if has_rd then
      for h : half_t do
        if in_row(s.idx, h) = i then
          s.rd[h] := shifted(s.rd[h], offset);
        endif;
      end;
    endif;
    if has_sum then
      if s.idx = i then
        s.own := shifted(s.own, offset);
      endif;
      if sibling(s.idx) = i then
        s.other := shifted(s.other, offset);
      endif;
    endif;
  endif;
end;

procedure rebase();
var offset : val_t;
begin
  for i : idx_t do
    offset := mem[i];
    mem[i] := 0;
    accepted[i] := shifted(accepted[i], offset);
    rebase_stage(a1, i, offset, true, false);
    rebase_stage(a2, i, offset, true, false);
    rebase_stage(a3, i, offset, false, true);
    rebase_stage(a4, i, offset, false, true);
    rebase_stage(h1, i, offset, false, true);
    rebase_stage(h2, i, offset, false, true);
  end;
end;

procedure clear_pipeline();
begin
  empty(a0);
  empty(a1);
  empty(a2);
  empty(a3);
  empty(a4);
  empty(h1);
  empty(h2);
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
procedure clock(c : choice_t);
var
  n0, n1, n2, n3, n4 : stage_t;
  row : array [half_t] of val_t;
  v   : idx_t;
  w   : idx_t;
begin

  -- bank write from the sum register, own half only
  if a4.valid then
    w := a4.idx;
    assert a4.own = (mem[w] + 1) % NVAL "update lost or counted twice";
  endif;

  -- bank read, poison for the row written at this edge
  empty(n1);
  if a0.valid then
    n1.valid := true;
    n1.idx := a0.idx;
    for h : half_t do
      n1.rd[h] := mem[in_row(a0.idx, h)];
      if a4.valid then
        if row_base(a4.idx) = row_base(a0.idx) then
          n1.rd[h] := POISON;
        endif;
      endif;
    end;
  endif;

  -- read data registered
  n2 := a1;

  -- a2 forward select, oldest writer first so that the newest wins
  empty(n3);
  if a2.valid then
    v := a2.idx;
    if DISTANCE1_ASSERT & a3.valid then
      assert a3.idx != v "same index at distance 1";
    endif;
    row := a2.rd;
    if h2.valid then
      if same_row(h2.idx, v) then
        row[half_of(h2.idx)] := h2.own;
        row[1 - half_of(h2.idx)] := h2.other;
      endif;
    endif;
    if h1.valid then
      if same_row(h1.idx, v) then
        row[half_of(h1.idx)] := h1.own;
      endif;
    endif;
    if a4.valid then
      if same_row(a4.idx, v) then
        row[half_of(a4.idx)] := a4.own;
      endif;
    endif;
    assert row[half_of(v)] != POISON "poison value selected as operand";
    assert row[1 - half_of(v)] != POISON "poison value kept as other half";
    n3.valid := true;
    n3.idx := v;
    n3.own := row[half_of(v)];
    n3.other := row[1 - half_of(v)];
  endif;

  -- a3 add and other half from distance 1
  empty(n4);
  if a3.valid then
    n4.valid := true;
    n4.idx := a3.idx;
    n4.own := (a3.own + 1) % NVAL;
    n4.other := a3.other;
    if a4.valid then
      if a4.idx = sibling(a3.idx) then
        n4.other := a4.own;
      endif;
    endif;
  endif;

  -- accept from the port
  empty(n0);
  if c != NIDX then
    n0.valid := true;
    n0.idx := c;
    accepted[c] := (accepted[c] + 1) % NVAL;
  endif;

  -- write history and stage advance
  if a4.valid then
    mem[a4.idx] := a4.own;
  endif;
  h2 := h1;
  h1 := a4;
  a4 := n4;
  a3 := n3;
  a2 := n2;
  a1 := n1;
  a0 := n0;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for i : idx_t do
    mem[i] := 0;
    accepted[i] := 0;
  end;
  clear_pipeline();
end;

-- The source offers any index or nothing. With the index rule it never offers
-- the index that was accepted at the previous edge.
ruleset c : choice_t do
  rule "clock"
    !(INDEX_RULE & c != NIDX & a0.valid & a0.idx = c)
  ==>
  begin
    clock(c);
    rebase();
  end;
end;

-- Updates in flight are lost and the sums are undefined until an init, so the
-- count restarts from whatever the bank holds. The write at the reset edge
-- may or may not be taken.
ruleset keep_write : boolean do
  rule "reset"
  begin
    if keep_write & a4.valid then
      mem[a4.idx] := a4.own;
    endif;
    clear_pipeline();
    for i : idx_t do
      accepted[i] := mem[i];
    end;
    rebase();
  end;
end;

-- Once the source stops the pipeline is deterministic, so it is run to its
-- end from every state. Nothing may still be in flight 5 cycles later.
rule "stop source and drain"
begin
  for k := 1 to 5 do
    clock(NIDX);
  end;
  assert !a0.valid & !a1.valid & !a2.valid & !a3.valid & !a4.valid "pipeline did not drain";
  rebase();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
ruleset i : idx_t do
  invariant "bank sum equals updates accepted less those in flight"
    (mem[i] + unwritten(i)) % NVAL = accepted[i];
end;

cover "row written at its read edge"
  a1.valid & a1.rd[0] = POISON;

cover "other half at distance 4"
  a2.valid & h2.valid & h2.idx = sibling(a2.idx);

cover "same index at distance 4"
  a2.valid & h2.valid & h2.idx = a2.idx;

cover "same index at distance 3"
  a2.valid & h1.valid & h1.idx = a2.idx;

cover "same index at distance 2"
  a2.valid & a4.valid & a4.idx = a2.idx;

cover "other half at distance 1"
  a3.valid & a4.valid & a4.idx = sibling(a3.idx);

cover "every stage full"
  a0.valid & a1.valid & a2.valid & a3.valid & a4.valid;
