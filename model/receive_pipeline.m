-- ======================================================================
-- receive_pipeline.m    Cycle model of the receive pool and drain
-- ======================================================================

-- HEAD_BYPASS set to false restores the old rule, under which a slot linked
-- onto a lane in the cycle in which the drain takes the lane's only slot
-- leaves the lane without a head. FAR_DATA_IN_LOOPBACK set to true lets the
-- far port send data flits while the loopback is set, and the pool then
-- passes its occupancy bound while the drain waits.

-- The model allows one reset of either kind, to keep the run under five
-- minutes. A port reset followed by a switch core reset is not covered.
-- Every beat takes the lowest free slot, so other allocation orders are
-- not covered.

-- Sizes
const
  POOL           : 8;
  SLOTS          : 2;
  LANES          : 2;
  MAPS           : 9;
  SEQUENCES      : 4;
  TAGS           : 16;
  OCCUPANCY      : 5;
  RESETS         : 1;
  HEAD_BYPASS          : true;
  FAR_DATA_IN_LOOPBACK : false;

type
  pool_slot      : 0..POOL-1;
  slot_id        : 0..SLOTS-1;
  beat_count     : 0..SLOTS;
  lane_id        : 0..LANES-1;
  list_length    : 0..POOL;
  map_id         : 0..MAPS-1;
  sequence       : 0..SEQUENCES-1;
  tag            : 0..TAGS-1;
  slot_use       : enum { UNUSED, LANDING, LINKING, LISTED };
  nak_status     : enum { NAK_NONE, NAK_REQUESTED, NAK_OUTSTANDING };
  outcome        : enum { IN_ORDER, AHEAD, BEHIND, IDLE, INIT_CLEAR, INIT_SET, BAD_CRC };

  -- Slot map of the landing flit, as sent
  map_entry : record
    valid        : boolean;
    lane         : lane_id;
  end;

  lane_list : record
    head         : pool_slot;
    tail         : pool_slot;
    count        : list_length;
  end;

  -- Ghost contents of a pool slot
  contents : record
    use          : slot_use;
    valid        : boolean;
    lane         : lane_id;
    serial       : tag;
  end;

var
  -- Pool tables
  free           : array [pool_slot] of boolean;
  next           : array [pool_slot] of pool_slot;
  lists          : array [lane_id] of lane_list;

  -- Landing flit
  landing        : boolean;
  landed         : beat_count;
  landing_slot   : array [slot_id] of pool_slot;
  landing_map    : array [slot_id] of map_entry;

  -- Linking queue of the accepted flit
  linking        : beat_count;
  link_slot      : array [slot_id] of pool_slot;
  link_lane      : array [slot_id] of lane_id;

  -- Checker state
  up             : boolean;
  init_rx        : boolean;
  expected       : sequence;
  nak            : nak_status;
  loopback       : boolean;

  -- Ghost state, tags relative to the next slot the switch expects
  pool           : array [pool_slot] of contents;
  source         : array [lane_id] of tag;
  loss_limit     : array [lane_id] of tag;
  resets         : 0..RESETS;

-- ======================================================================
-- Helpers
-- ======================================================================

function occupancy() : list_length;
var
  n : list_length;
begin
  n := 0;
  for s : pool_slot do
    if !free[s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function map_of(m : map_id; s : slot_id) : map_entry;
var
  code : map_id;
  e : map_entry;
begin
  code := m;
  for i : slot_id do
    if i < s then
      code := code / (LANES + 1);
    endif;
  endfor;
  code := code % (LANES + 1);
  e.valid := code < LANES;
  if e.valid then
    e.lane := code;
  else
    undefine e.lane;
  endif;
  return e;
end;

function lowest_free(s : pool_slot) : boolean;
begin
  return free[s] & forall t : pool_slot do t >= s | !free[t] endforall;
end;

function pool_has_room() : boolean;
begin
  return exists s : pool_slot do free[s] endexists;
end;

function map_has_data(m : map_id) : boolean;
var
  e : map_entry;
begin
  for b : slot_id do
    e := map_of(m, b);
    if e.valid then
      return true;
    endif;
  endfor;
  return false;
end;

function landing_has_data() : boolean;
begin
  return exists b : slot_id do landing_map[b].valid endexists;
end;

function list_intact(l : lane_id) : boolean;
var
  seen : array [pool_slot] of boolean;
  x : pool_slot;
  members : list_length;
begin
  for s : pool_slot do
    seen[s] := false;
  endfor;
  if lists[l].count > 0 then
    x := lists[l].head;
    for i : 1..POOL do
      if i <= lists[l].count then
        if seen[x] | pool[x].use != LISTED then
          return false;
        endif;
        if pool[x].lane != l then
          return false;
        endif;
        seen[x] := true;
        if i < lists[l].count then
          x := next[x];
        elsif x != lists[l].tail then
          return false;
        endif;
      endif;
    endfor;
  endif;
  members := 0;
  for s : pool_slot do
    if pool[s].use = LISTED then
      if pool[s].lane = l then
        members := members + 1;
      endif;
    endif;
  endfor;
  return members = lists[l].count;
end;

procedure mark_loss();
begin
  for l : lane_id do
    loss_limit[l] := source[l];
  endfor;
end;

procedure rebase(l : lane_id; shift : tag);
begin
  for s : pool_slot do
    if pool[s].use != UNUSED & pool[s].valid then
      if pool[s].lane = l then
        pool[s].serial := (pool[s].serial + TAGS - shift) % TAGS;
      endif;
    endif;
  endfor;
  source[l] := (source[l] + TAGS - shift) % TAGS;
  if loss_limit[l] >= shift then
    loss_limit[l] := loss_limit[l] - shift;
  else
    loss_limit[l] := 0;
  endif;
end;

-- Nothing of a discarded pool can drain, so the switch's next expected
-- slot moves past everything the port had accepted.
procedure skip_lost();
begin
  for l : lane_id do
    rebase(l, source[l]);
  endfor;
end;

-- ======================================================================
-- Pool slot ownership
-- ======================================================================

procedure allocate(s : pool_slot; b : slot_id);
var
  e : map_entry;
  before : tag;
begin
  assert free[s] & pool[s].use = UNUSED "slot allocated while in use";
  landing_slot[b] := s;
  undefine next[s];

  e := landing_map[b];
  pool[s].use := LANDING;
  pool[s].valid := e.valid;
  if e.valid then
    before := 0;
    for i : slot_id do
      if i < b & landing_map[i].valid then
        if landing_map[i].lane = e.lane then
          before := before + 1;
        endif;
      endif;
    endfor;
    assert source[e.lane] + before < TAGS / 2 "tag range too small";
    pool[s].lane := e.lane;
    pool[s].serial := source[e.lane] + before;
  else
    undefine pool[s].lane;
    undefine pool[s].serial;
  endif;
end;

-- The free map takes the bit at the clock edge, so a slot freed in this
-- cycle is allocatable from the next one.
procedure release(var new_free : array [pool_slot] of boolean; s : pool_slot);
begin
  assert pool[s].use != UNUSED & !free[s] & !new_free[s] "slot freed twice";
  new_free[s] := true;
  undefine pool[s];
  pool[s].use := UNUSED;
  undefine next[s];
end;

procedure release_landing(var new_free : array [pool_slot] of boolean);
begin
  for b : slot_id do
    if b < landed then
      release(new_free, landing_slot[b]);
    endif;
  endfor;
  landed := 0;
  undefine landing_slot;
end;

-- ======================================================================
-- Link state
-- ======================================================================

procedure restart(received : boolean);
begin
  up := false;
  init_rx := received;
  expected := 0;
  nak := NAK_NONE;
  mark_loss();
end;

procedure request_nak();
begin
  if nak = NAK_NONE then
    nak := NAK_REQUESTED;
  endif;
end;

procedure discard_pool();
begin
  for s : pool_slot do
    free[s] := true;
    undefine pool[s];
    pool[s].use := UNUSED;
    undefine next[s];
  endfor;
  for l : lane_id do
    undefine lists[l].head;
    undefine lists[l].tail;
    lists[l].count := 0;
  endfor;
  landing := false;
  landed := 0;
  undefine landing_slot;
  undefine landing_map;
  linking := 0;
  undefine link_slot;
  undefine link_lane;
end;

-- ======================================================================
-- Trailer check
-- ======================================================================

procedure accept(var new_free : array [pool_slot] of boolean);
var
  n : beat_count;
begin
  n := 0;
  for b : slot_id do
    if landing_map[b].valid then
      pool[landing_slot[b]].use := LINKING;
      link_slot[n] := landing_slot[b];
      link_lane[n] := landing_map[b].lane;
      n := n + 1;
      source[landing_map[b].lane] := (source[landing_map[b].lane] + 1) % TAGS;
    else
      release(new_free, landing_slot[b]);
    endif;
  endfor;
  assert linking = 0 "trailer accepted while the previous flit is linking";
  linking := n;
  landed := 0;
  undefine landing_slot;
  expected := (expected + 1) % SEQUENCES;
  nak := NAK_NONE;
end;

procedure trailer(var new_free : array [pool_slot] of boolean; o : outcome);
begin
  if o = BAD_CRC then
    release_landing(new_free);
    if up then
      request_nak();
    endif;

  elsif !up then
    if o = INIT_CLEAR | o = INIT_SET then
      init_rx := true;
      expected := 0;
      if o = INIT_SET then
        up := true;
      endif;
      release_landing(new_free);
    elsif init_rx then
      up := true;
      if o = IN_ORDER then
        accept(new_free);
      else
        if o = AHEAD then
          request_nak();
        endif;
        release_landing(new_free);
      endif;
    else
      release_landing(new_free);
    endif;

  elsif o = INIT_CLEAR then
    release_landing(new_free);
    restart(true);

  elsif o = IN_ORDER then
    accept(new_free);

  else
    if o = AHEAD then
      request_nak();
    endif;
    release_landing(new_free);
  endif;

  landing := false;
  undefine landing_map;
end;

-- ======================================================================
-- One clock cycle
-- ======================================================================

procedure drain_and_link(var new_free : array [pool_slot] of boolean; wait : boolean);
var
  new_lists : array [lane_id] of lane_list;
  new_next : array [pool_slot] of pool_slot;
  found : boolean;
  x : pool_slot;
  y : pool_slot;
  m : lane_id;
  t : tag;
  drained : lane_id;
begin
  new_lists := lists;
  new_next := next;

  -- Drain
  found := false;
  undefine drained;
  if !wait then
    for l : lane_id do
      if !found & lists[l].count > 0 then
        found := true;
        drained := l;
        x := lists[l].head;
        assert pool[x].use = LISTED & pool[x].lane = l "drained slot not on its lane list";
        t := pool[x].serial;
        assert t < TAGS / 2 "slot drained twice or out of order";
        assert t = 0 | t <= loss_limit[l] "slot lost without a reset or restart";
        new_lists[l].count := lists[l].count - 1;
        if lists[l].count > 1 then
          new_lists[l].head := next[x];
        else
          undefine new_lists[l].head;
          undefine new_lists[l].tail;
        endif;
        release(new_free, x);
        undefine new_next[x];
        rebase(l, t + 1);
      endif;
    endfor;
  endif;

  -- Link the next slot of the accepted flit
  if linking > 0 then
    y := link_slot[0];
    m := link_lane[0];
    assert pool[y].use = LINKING "linked slot not from the accepted flit";
    pool[y].use := LISTED;
    if lists[m].count = 0
       | (HEAD_BYPASS & found & drained = m & lists[m].count = 1) then
      new_lists[m].head := y;
    else
      new_next[lists[m].tail] := y;
    endif;
    new_lists[m].tail := y;
    new_lists[m].count := new_lists[m].count + 1;

    for i : slot_id do
      if i + 1 < linking then
        link_slot[i] := link_slot[i + 1];
        link_lane[i] := link_lane[i + 1];
      endif;
    endfor;
    undefine link_slot[linking - 1];
    undefine link_lane[linking - 1];
    linking := linking - 1;
  endif;

  lists := new_lists;
  next := new_next;
end;

procedure finish_cycle(var new_free : array [pool_slot] of boolean);
begin
  free := new_free;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate "port out of reset"
begin
  for l : lane_id do
    source[l] := 0;
  endfor;
  discard_pool();
  restart(false);
  loopback := false;
  resets := RESETS;
end;

-- ======================================================================
-- Rules
-- ======================================================================

ruleset wait : boolean do

  rule "cycle without a beat"
    !wait | loopback
  ==>
  var
    new_free : array [pool_slot] of boolean;
  begin
    new_free := free;
    drain_and_link(new_free, wait);
    finish_cycle(new_free);
  end;

  ruleset s : pool_slot do
    rule "cycle with a payload beat"
      (!wait | loopback) & landing & landed < SLOTS & lowest_free(s)
    ==>
    var
      new_free : array [pool_slot] of boolean;
    begin
      new_free := free;
      drain_and_link(new_free, wait);
      allocate(s, landed);
      new_free[s] := false;
      landed := landed + 1;
      finish_cycle(new_free);
    end;

    ruleset m : map_id do
      rule "cycle with the first beat of a flit"
        (!wait | loopback) & lowest_free(s)
        & (!loopback | !map_has_data(m) | FAR_DATA_IN_LOOPBACK)
      ==>
      var
        new_free : array [pool_slot] of boolean;
      begin
        new_free := free;
        drain_and_link(new_free, wait);
        if landing then
          release_landing(new_free);
        endif;
        landing := true;
        for b : slot_id do
          landing_map[b] := map_of(m, b);
        endfor;
        allocate(s, 0);
        new_free[s] := false;
        landed := 1;
        finish_cycle(new_free);
      end;
    endruleset;
  endruleset;

  ruleset o : outcome do
    rule "cycle with a trailer"
      (!wait | loopback) & landing & landed = SLOTS
      & (landing_has_data() = (o = IN_ORDER | o = AHEAD | o = BEHIND) | o = BAD_CRC)
    ==>
    var
      new_free : array [pool_slot] of boolean;
    begin
      new_free := free;
      drain_and_link(new_free, wait);
      trailer(new_free, o);
      finish_cycle(new_free);
    end;
  endruleset;

endruleset;

rule "beat arrives with the pool full"
  !pool_has_room()
==>
begin
  error "beat arrived with no free pool slot";
end;

-- Local transmitter and timers
rule "local trailer carries the NAK"
  nak = NAK_REQUESTED
==>
begin
  nak := NAK_OUTSTANDING;
end;

rule "NAK timeout"
  nak = NAK_OUTSTANDING
==>
begin
  nak := NAK_NONE;
end;

-- A data flit that is landing when the bit is set would also arrive while
-- it is set, so the far stream rule holds the write back until it has landed.
rule "CONTROL loopback toggled"
  loopback | !landing | !landing_has_data() | FAR_DATA_IN_LOOPBACK
==>
begin
  loopback := !loopback;
end;

-- Resets
rule "switch core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  discard_pool();
  restart(false);
  skip_lost();
end;

rule "port reset"
  resets > 0
==>
begin
  resets := resets - 1;
  discard_pool();
  restart(false);
  skip_lost();
  loopback := false;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "free map matches slot ownership"
  forall s : pool_slot do
    free[s] = (pool[s].use = UNUSED)
  endforall;

invariant "every listed slot is on exactly its own lane list"
  forall l : lane_id do
    list_intact(l)
  endforall;

invariant "pool occupancy within its bound"
  occupancy() <= OCCUPANCY;

liveness "pool drains"
  forall l : lane_id do lists[l].count = 0 endforall & linking = 0;
