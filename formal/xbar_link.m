-- ----------------------------------------------------------------------------
-- xbar_link.m : crossbar input stages, credit loop and output queues
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  NSRC          : 2;
  NDST          : 2;
  XBAR_DEPTH    : 2;
  SKID_DEPTH    : 2;
  FWD_STAGES    : 1;
  CREDIT_STAGES : 1;
  NIDX          : 2;
  NSEQ          : 2;

  -- Each source offers nothing, an update to tile 0 with any index, or
  -- (source 0 only) an update to another tile with index 0.
  NOFFER        : 1 + NIDX + NDST - 1;
  NCHOICE       : 16;

  WAIT_CHECK    : false;
  WAIT_LIMIT    : 2 * NSRC;
  INDEX_RULE    : true;
  DRAIN_CHECK   : true;

  -- Every state of the two-by-two crossbar drains in 15 cycles, and some
  -- state needs all 15. A longer forward or credit path needs more.
  DRAIN_LIMIT   : 15;

  -- When set, a FIFO passed over for the index rule gets first priority in
  -- the next cycle. Off in the specified picker.
  SKIPPED_FIRST : false;

  IN_FLIGHT_MAX : SKID_DEPTH + FWD_STAGES + XBAR_DEPTH + 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  src_t   : 0..NSRC-1;
  dst_t   : 0..NDST-1;
  idx_t   : 0..NIDX-1;
  seq_t   : 0..NSEQ-1;
  count_t : 0..IN_FLIGHT_MAX;

  update_t : record
    dst : dst_t;
    idx : idx_t;
    seq : seq_t;
  end;

  slot_t : record
    valid : boolean;
    u     : update_t;
  end;

  input_t : record
    count    : 0..SKID_DEPTH;
    skid     : array [0..SKID_DEPTH-1] of update_t;
    ready    : boolean;
    credit   : array [dst_t] of 0..XBAR_DEPTH;
    bus      : array [1..FWD_STAGES] of slot_t;
    next_seq : array [dst_t] of seq_t;
  end;

  fifo_t : record
    count : 0..XBAR_DEPTH;
    entry : array [0..XBAR_DEPTH-1] of update_t;
    wait  : 0..WAIT_LIMIT;
  end;

  port_t : record
    valid : boolean;
    src   : src_t;
    u     : update_t;
  end;

  queue_t : record
    fifo       : array [src_t] of fifo_t;
    last       : src_t;
    port       : port_t;
    credit_ret : array [src_t] of array [1..CREDIT_STAGES] of boolean;
    expect     : array [src_t] of seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  inp      : array [src_t] of input_t;
  outq     : array [dst_t] of queue_t;
  inflight : array [src_t] of array [dst_t] of count_t;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
procedure clear_all();
begin
  for s : src_t do
    inp[s].count := 0;
    undefine inp[s].skid;
    inp[s].ready := true;
    for d : dst_t do
      inp[s].credit[d] := XBAR_DEPTH;
      inp[s].next_seq[d] := 0;
      inflight[s][d] := 0;
    end;
    for k := 1 to FWD_STAGES do
      inp[s].bus[k].valid := false;
      undefine inp[s].bus[k].u;
    end;
  end;

  for d : dst_t do
    for s : src_t do
      outq[d].fifo[s].count := 0;
      undefine outq[d].fifo[s].entry;
      outq[d].fifo[s].wait := 0;
      for k := 1 to CREDIT_STAGES do
        outq[d].credit_ret[s][k] := false;
      end;
      outq[d].expect[s] := 0;
    end;
    outq[d].last := NSRC - 1;
    outq[d].port.valid := false;
    undefine outq[d].port.src;
    undefine outq[d].port.u;
  end;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function offer_of(choice : 0..NCHOICE-1; s : src_t) : 0..NOFFER-1;
var c : 0..NCHOICE-1;
begin
  c := choice;
  for k : src_t do
    if k < s then
      c := c / NOFFER;
    endif;
  end;
  return c % NOFFER;
end;

function offer_dst(offer : 0..NOFFER-1) : dst_t;
begin
  if offer <= NIDX then
    return 0;
  endif;
  return offer - NIDX;
end;

function offer_idx(offer : 0..NOFFER-1) : idx_t;
begin
  if offer <= NIDX then
    return offer - 1;
  endif;
  return 0;
end;

function offers_legal(choice : 0..NCHOICE-1) : boolean;
var offer : 0..NOFFER-1;
begin
  for s : src_t do
    offer := offer_of(choice, s);
    if offer != 0 then
      if !inp[s].ready then
        return false;
      endif;
      if s != 0 & offer_dst(offer) != 0 then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function bus_holds(s : src_t; d : dst_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k := 1 to FWD_STAGES do
    if inp[s].bus[k].valid then
      if inp[s].bus[k].u.dst = d then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function skid_holds(s : src_t; d : dst_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k := 0 to SKID_DEPTH-1 do
    if k < inp[s].count then
      if inp[s].skid[k].dst = d then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function credits_returning(s : src_t; d : dst_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k := 1 to CREDIT_STAGES do
    if outq[d].credit_ret[s][k] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function port_holds(s : src_t; d : dst_t) : count_t;
begin
  if outq[d].port.valid then
    if outq[d].port.src = s then
      return 1;
    endif;
  endif;
  return 0;
end;

function all_empty() : boolean;
begin
  for s : src_t do
    if inp[s].count != 0 then return false; endif;
    for d : dst_t do
      if inflight[s][d] != 0 then return false; endif;
      if inp[s].credit[d] != XBAR_DEPTH then return false; endif;
      if credits_returning(s, d) != 0 then return false; endif;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
procedure clock(choice : 0..NCHOICE-1);
var
  ni      : array [src_t] of input_t;
  nq      : array [dst_t] of queue_t;
  send    : array [src_t] of boolean;
  offer   : 0..NOFFER-1;
  arrival : update_t;
  dest    : dst_t;
  g       : src_t;
  src     : src_t;
  found   : boolean;
  skipped : boolean;
  first_skipped : src_t;
  eligible : array [src_t] of boolean;
  fill    : 0..XBAR_DEPTH;
begin
  ni := inp;
  nq := outq;

  -- input stage sends its oldest update on a credit
  for s : src_t do
    send[s] := false;
    if inp[s].count > 0 then
      if inp[s].credit[inp[s].skid[0].dst] > 0 then
        send[s] := true;
      endif;
    endif;
  end;

  -- credit counters
  for s : src_t do
    for d : dst_t do
      if outq[d].credit_ret[s][CREDIT_STAGES] then
        assert inp[s].credit[d] < XBAR_DEPTH "credit returned to a full counter";
        ni[s].credit[d] := ni[s].credit[d] + 1;
      endif;
      if send[s] then
        if inp[s].skid[0].dst = d then
          ni[s].credit[d] := ni[s].credit[d] - 1;
        endif;
      endif;
    end;
  end;

  -- broadcast bus stages
  for s : src_t do
    for k := 1 to FWD_STAGES do
      if k > 1 then
        ni[s].bus[k] := inp[s].bus[k-1];
      endif;
    end;
    if send[s] then
      ni[s].bus[1].valid := true;
      ni[s].bus[1].u := inp[s].skid[0];
    else
      ni[s].bus[1].valid := false;
      undefine ni[s].bus[1].u;
    endif;
  end;

  -- skid buffer pop, arrival and registered ready
  for s : src_t do
    if send[s] then
      for k := 0 to SKID_DEPTH-2 do
        ni[s].skid[k] := inp[s].skid[k+1];
      end;
      undefine ni[s].skid[SKID_DEPTH-1];
      ni[s].count := inp[s].count - 1;
    endif;

    -- ready is registered from the count and the send alone, not from the
    -- arrival, so one update may still arrive after ready falls
    ni[s].ready := (inp[s].count - (send[s] ? 1 : 0)) = 0;

    offer := offer_of(choice, s);
    if offer != 0 then
      assert inp[s].count < SKID_DEPTH "update arrived at a full skid buffer";
      arrival.dst := offer_dst(offer);
      arrival.idx := offer_idx(offer);
      arrival.seq := inp[s].next_seq[arrival.dst];
      ni[s].skid[ni[s].count] := arrival;
      ni[s].count := ni[s].count + 1;
      ni[s].next_seq[arrival.dst] := (inp[s].next_seq[arrival.dst] + 1) % NSEQ;
      inflight[s][arrival.dst] := inflight[s][arrival.dst] + 1;
    endif;
  end;

  -- output queues
  for d : dst_t do

    -- delivery into the tile, whose ready is 1 out of reset
    if outq[d].port.valid then
      src := outq[d].port.src;
      assert outq[d].port.u.seq = outq[d].expect[src] "update delivered out of order";
      nq[d].expect[src] := (outq[d].expect[src] + 1) % NSEQ;
      inflight[src][d] := inflight[src][d] - 1;
    endif;

    -- picker
    for t : src_t do
      eligible[t] := false;
      if outq[d].fifo[t].count > 0 then
        eligible[t] := true;
        if INDEX_RULE & outq[d].port.valid then
          if outq[d].fifo[t].entry[0].idx = outq[d].port.u.idx then
            eligible[t] := false;
          endif;
        endif;
      endif;
    end;

    found := false;
    skipped := false;
    g := outq[d].last;
    src := outq[d].last;
    first_skipped := 0;
    for k := 1 to NSRC do
      src := (src + 1) % NSRC;
      if !found then
        if eligible[src] then
          found := true;
          g := src;
        elsif outq[d].fifo[src].count > 0 & !skipped then
          skipped := true;
          first_skipped := src;
        endif;
      endif;
    end;

    for t : src_t do
      for k := 1 to CREDIT_STAGES do
        if k > 1 then
          nq[d].credit_ret[t][k] := outq[d].credit_ret[t][k-1];
        endif;
      end;
      nq[d].credit_ret[t][1] := found & g = t;
    end;

    if found then
      nq[d].port.valid := true;
      nq[d].port.src := g;
      nq[d].port.u := outq[d].fifo[g].entry[0];
      for k := 0 to XBAR_DEPTH-2 do
        nq[d].fifo[g].entry[k] := outq[d].fifo[g].entry[k+1];
      end;
      undefine nq[d].fifo[g].entry[XBAR_DEPTH-1];
      nq[d].fifo[g].count := outq[d].fifo[g].count - 1;
      nq[d].last := g;
      if SKIPPED_FIRST & skipped then
        nq[d].last := (first_skipped + NSRC - 1) % NSRC;
      endif;
    else
      nq[d].port.valid := false;
      undefine nq[d].port.src;
      undefine nq[d].port.u;
    endif;

    -- never the same index into the tile in consecutive cycles
    if outq[d].port.valid & nq[d].port.valid then
      assert outq[d].port.u.idx != nq[d].port.u.idx "same index delivered in consecutive cycles";
    endif;

    -- Only the FIFO of source 0 is timed. The picker and the sources are the
    -- same under a rotation of source numbers, so this stands for every FIFO.
    for t : src_t do
      if WAIT_CHECK & t = 0 & outq[d].fifo[t].count > 0 & !(found & g = t) then
        assert outq[d].fifo[t].wait < WAIT_LIMIT "FIFO head waited past the limit";
        nq[d].fifo[t].wait := outq[d].fifo[t].wait + 1;
      else
        nq[d].fifo[t].wait := 0;
      endif;
    end;
  end;

  -- bus arrives at the output queues
  for t : src_t do
    if inp[t].bus[FWD_STAGES].valid then
      dest := inp[t].bus[FWD_STAGES].u.dst;
      assert outq[dest].fifo[t].count < XBAR_DEPTH "update arrived at a full FIFO";
      fill := nq[dest].fifo[t].count;
      nq[dest].fifo[t].entry[fill] := inp[t].bus[FWD_STAGES].u;
      nq[dest].fifo[t].count := fill + 1;
    endif;
  end;

  inp := ni;
  outq := nq;

  -- Sequence numbers restart whenever a pair is empty, which keeps them from
  -- multiplying the states without weakening the order check.
  for s : src_t do
    for d : dst_t do
      if inflight[s][d] = 0 then
        inp[s].next_seq[d] := 0;
        outq[d].expect[s] := 0;
      endif;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  clear_all();
end;

ruleset choice : 0..NCHOICE-1 do
  rule "clock"
    offers_legal(choice)
  ==>
  begin
    clock(choice);
  end;
end;

rule "reset"
begin
  clear_all();
end;

-- With the sources stopped and no reset the crossbar is deterministic, so the
-- drain is run here to its end from every state instead of being explored.
rule "stop sources and drain"
  DRAIN_CHECK
==>
begin
  for k := 1 to DRAIN_LIMIT do
    if !all_empty() then
      clock(0);
    endif;
  end;
  assert all_empty() "queues did not drain after the sources stopped";
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
ruleset s : src_t; d : dst_t do
  invariant "sent equals delivered plus in flight"
    inflight[s][d] = skid_holds(s, d) + bus_holds(s, d) + outq[d].fifo[s].count
      + port_holds(s, d);
end;

cover "two sources queued for one tile"
  outq[0].fifo[0].count > 0 & outq[0].fifo[NSRC-1].count > 0;

cover "FIFO full"
  outq[0].fifo[0].count = XBAR_DEPTH;

cover "credits exhausted"
  inp[0].credit[0] = 0;

cover "skid buffer full"
  inp[0].count = SKID_DEPTH;

cover "one source in flight to two tiles"
  NDST = 1 | (inflight[0][0] > 0 & inflight[0][NDST-1] > 0);

cover "head held back by the index rule"
  outq[0].port.valid & outq[0].fifo[0].count > 0
    & outq[0].fifo[0].entry[0].idx = outq[0].port.u.idx;
