-- ======================================================================
-- link_message.m    Message model of the link protocol
-- ======================================================================

-- The model is cut to one lane, a channel of one flit each way, data from
-- port 0 only and a single reset of either kind at either port, to keep
-- the run under five minutes. Port 1 still sends idle and init flits with
-- live acknowledge, NAK and credit fields. Two lanes with data both ways
-- did not finish in fifteen minutes.

-- After a reset of either kind a port takes no flit during its quiet time,
-- which here ends once every flit that the far end sent before it saw the
-- port's first new flit has left the channel. QUIET_TIME set to false
-- restores the old rule, under which a stale flit of the far end brings the
-- port up at once and the run fails with a slot lost.

-- Sizes
const
  LANES          : 1;
  SLOTS          : 1;
  WINDOW         : 2;
  SEQUENCES      : 6;
  COUNTS         : 8;
  BUFFER         : 3;
  CHANNEL        : 1;
  TAGS           : 16;
  STAGING_SETS   : 2;
  SENDING_PORT   : 0;
  RESETS         : 1;
  QUIET_TIME     : true;

type
  port_id        : 0..1;
  lane_id        : 0..LANES-1;
  slot_id        : 0..SLOTS-1;
  window_id      : 0..WINDOW-1;
  sequence       : 0..SEQUENCES-1;
  count          : 0..COUNTS-1;
  tag            : 0..TAGS-1;
  entries        : 0..BUFFER;
  fill           : 0..CHANNEL;
  staging_set    : 0..STAGING_SETS-1;
  flit_kind      : enum { IDLE, DATA, INIT };
  nak_status     : enum { NAK_NONE, NAK_REQUESTED, NAK_OUTSTANDING };

  slot : record
    valid        : boolean;
    lane         : lane_id;
    serial       : tag;
  end;

  payload : array [slot_id] of slot;

  flit : record
    good         : boolean;
    kind         : flit_kind;
    init_rx      : boolean;
    seq          : sequence;
    ack          : sequence;
    nak          : boolean;
    nak_seq      : sequence;
    credit       : array [lane_id] of count;
    slots        : payload;
    early        : boolean;
  end;

  line : record
    fill         : fill;
    flits        : array [0..CHANNEL-1] of flit;
  end;

  link_port : record
    up           : boolean;
    init_rx      : boolean;

    next         : sequence;
    oldest       : sequence;
    replaying    : boolean;
    replay_next  : sequence;
    replay_valid : boolean;
    replay_from  : sequence;
    window       : array [window_id] of payload;
    held         : array [window_id] of boolean;
    held_seq     : array [window_id] of sequence;
    far_credit   : array [lane_id] of count;
    sent         : array [lane_id] of count;

    expected     : sequence;
    nak          : nak_status;
    nak_seq      : sequence;
    relayed      : array [lane_id] of count;
    accepted     : array [lane_id] of count;
  end;

  switch_buffer : record
    occupied     : array [lane_id] of entries;
  end;

var
  port           : array [port_id] of link_port;
  channel        : array [port_id] of line;
  switch_side    : array [port_id] of switch_buffer;

  -- Ghost state, relative to the next slot each far switch expects
  source         : array [port_id] of array [lane_id] of tag;
  loss_limit     : array [port_id] of array [lane_id] of tag;
  delivered      : array [port_id] of boolean;
  resets         : 0..RESETS;

  -- Quiet time
  quiet          : array [port_id] of boolean;
  heard          : array [port_id] of boolean;
  old_flits      : array [port_id] of fill;

-- ======================================================================
-- Serial arithmetic
-- ======================================================================

function other(p : port_id) : port_id;
begin
  return 1 - p;
end;

function sequence_distance(a : sequence; b : sequence) : sequence;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function newer_sequence(a : sequence; b : sequence) : boolean;
var
  d : sequence;
begin
  d := sequence_distance(a, b);
  return d >= 1 & d <= SEQUENCES / 2 - 1;
end;

function count_distance(a : count; b : count) : count;
begin
  return (a + COUNTS - b) % COUNTS;
end;

function newer_count(a : count; b : count) : boolean;
var
  d : count;
begin
  d := count_distance(a, b);
  return d >= 1 & d <= COUNTS / 2 - 1;
end;

function window_fill(p : port_id) : sequence;
begin
  return sequence_distance(port[p].next, port[p].oldest);
end;

function lane_staged(set : staging_set; l : lane_id) : boolean;
var
  bits : staging_set;
begin
  bits := set;
  for i : lane_id do
    if i < l then
      bits := bits / 2;
    endif;
  endfor;
  return bits % 2 = 1;
end;

-- ======================================================================
-- Ghost bookkeeping
-- ======================================================================

procedure mark_loss();
begin
  for p : port_id do
    for l : lane_id do
      loss_limit[p][l] := source[p][l];
    endfor;
    delivered[p] := false;
  endfor;
end;

-- Tags are kept relative to the far switch's next expected slot, so that
-- states that differ only by how far traffic has run are merged.
procedure rebase(p : port_id; l : lane_id; shift : tag);
begin
  for w : window_id do
    if port[p].held[w] then
      for s : slot_id do
        if port[p].window[w][s].valid & port[p].window[w][s].lane = l then
          port[p].window[w][s].serial := (port[p].window[w][s].serial + TAGS - shift) % TAGS;
        endif;
      endfor;
    endif;
  endfor;

  for i : 0..CHANNEL-1 do
    if i < channel[p].fill then
      if channel[p].flits[i].kind = DATA then
        for s : slot_id do
          if channel[p].flits[i].slots[s].valid & channel[p].flits[i].slots[s].lane = l then
            channel[p].flits[i].slots[s].serial := (channel[p].flits[i].slots[s].serial + TAGS - shift) % TAGS;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  source[p][l] := (source[p][l] + TAGS - shift) % TAGS;
  if loss_limit[p][l] >= shift then
    loss_limit[p][l] := loss_limit[p][l] - shift;
  else
    loss_limit[p][l] := 0;
  endif;
end;

-- ======================================================================
-- Port state changes
-- ======================================================================

procedure empty_window(p : port_id);
begin
  port[p].oldest := 0;
  port[p].next := 0;
  port[p].replaying := false;
  undefine port[p].replay_next;
  port[p].replay_valid := false;
  undefine port[p].replay_from;
  for w : window_id do
    port[p].held[w] := false;
    undefine port[p].held_seq[w];
    undefine port[p].window[w];
  endfor;
end;

procedure restart(p : port_id; received : boolean);
begin
  port[p].up := false;
  port[p].init_rx := received;
  empty_window(p);
  port[p].expected := 0;
  port[p].nak := NAK_NONE;
  undefine port[p].nak_seq;
  for l : lane_id do
    port[p].far_credit[l] := 0;
    port[p].sent[l] := 0;
  endfor;
  mark_loss();
end;

-- Flits of the far end that are already under way when the reset is seen
-- are early, as are those it sends before a new flit of this port arrives.
procedure reset_port(p : port_id);
begin
  restart(p, false);
  quiet[p] := QUIET_TIME;
  heard[other(p)] := false;
  old_flits[p] := channel[p].fill;
  for i : 0..CHANNEL-1 do
    if i < channel[other(p)].fill then
      channel[other(p)].flits[i].early := true;
    endif;
  endfor;
  for l : lane_id do
    port[p].relayed[l] := 0;
    port[p].accepted[l] := 0;
  endfor;
end;

procedure retire(p : port_id; a : sequence);
begin
  while port[p].oldest != a do
    port[p].held[port[p].oldest % WINDOW] := false;
    undefine port[p].held_seq[port[p].oldest % WINDOW];
    undefine port[p].window[port[p].oldest % WINDOW];
    if port[p].replay_valid & port[p].replay_from = port[p].oldest then
      port[p].replay_valid := false;
      undefine port[p].replay_from;
    endif;
    port[p].oldest := (port[p].oldest + 1) % SEQUENCES;
  endwhile;

  if port[p].replaying then
    if window_fill(p) = 0 then
      port[p].replaying := false;
      undefine port[p].replay_next;
    elsif sequence_distance(port[p].replay_next, port[p].oldest) > window_fill(p) then
      port[p].replay_next := port[p].oldest;
    endif;
  endif;
end;

procedure start_replay(p : port_id; n : sequence);
begin
  port[p].replaying := true;
  port[p].replay_next := n;
  port[p].replay_valid := true;
  port[p].replay_from := n;
end;

-- Grants are given as soon as an entry is free, so a late grant is
-- modelled as a slot that the switch drains later.
procedure grant_free_entries(p : port_id);
begin
  for l : lane_id do
    port[p].relayed[l] := (port[p].relayed[l] + BUFFER - switch_side[p].occupied[l]) % COUNTS;
  endfor;
end;

-- ======================================================================
-- Receive side
-- ======================================================================

procedure request_nak(p : port_id);
begin
  if port[p].nak = NAK_NONE then
    port[p].nak := NAK_REQUESTED;
    port[p].nak_seq := port[p].expected;
  endif;
end;

procedure link_slot(p : port_id; l : lane_id; serial : tag);
var
  q : port_id;
  allowed : tag;
begin
  q := other(p);

  -- Order and loss
  assert serial < TAGS / 2 "slot delivered twice or out of order";
  allowed := loss_limit[q][l];
  assert serial = 0 | serial <= allowed "slot lost without a reset or restart";
  rebase(q, l, serial + 1);
  delivered[q] := true;

  -- Switch buffer
  port[p].accepted[l] := (port[p].accepted[l] + 1) % COUNTS;
  assert switch_side[p].occupied[l] < BUFFER "switch buffer overflow";
  switch_side[p].occupied[l] := switch_side[p].occupied[l] + 1;
end;

procedure take_fields(p : port_id; f : flit);
begin
  -- Acknowledge
  if sequence_distance(f.ack, port[p].oldest) <= window_fill(p) then
    retire(p, f.ack);
  endif;

  -- NAK
  if f.nak then
    if sequence_distance(f.nak_seq, port[p].oldest) < window_fill(p)
       & !(port[p].replay_valid & port[p].replay_from = f.nak_seq) then
      start_replay(p, f.nak_seq);
    endif;
  endif;

  -- Credits
  for l : lane_id do
    if newer_count(f.credit[l], port[p].far_credit[l]) then
      port[p].far_credit[l] := f.credit[l];
    endif;
  endfor;
end;

procedure receive_up(p : port_id; f : flit);
var
  shift : array [lane_id] of tag;
  serial : tag;
begin
  if f.kind = DATA then
    if f.seq = port[p].expected then
      for l : lane_id do
        shift[l] := 0;
      endfor;
      for s : slot_id do
        if f.slots[s].valid then
          serial := (f.slots[s].serial + TAGS - shift[f.slots[s].lane]) % TAGS;
          link_slot(p, f.slots[s].lane, serial);
          shift[f.slots[s].lane] := (shift[f.slots[s].lane] + serial + 1) % TAGS;
        endif;
      endfor;
      port[p].expected := (port[p].expected + 1) % SEQUENCES;
      port[p].nak := NAK_NONE;
      undefine port[p].nak_seq;
    elsif newer_sequence(f.seq, port[p].expected) then
      request_nak(p);
    endif;
  elsif f.kind != IDLE then
    error "unexpected flit kind while up";
  endif;

  take_fields(p, f);
end;

procedure receive(p : port_id; f : flit);
begin
  if quiet[p] then
    return;
  endif;

  if !f.good then
    if port[p].up then
      request_nak(p);
    endif;

  elsif !port[p].up then
    if f.kind = INIT then
      port[p].init_rx := true;
      port[p].expected := 0;
      for l : lane_id do
        port[p].far_credit[l] := 0;
        port[p].sent[l] := 0;
      endfor;
      if f.init_rx then
        port[p].up := true;
      endif;
    elsif port[p].init_rx then
      port[p].up := true;
      receive_up(p, f);
    endif;

  elsif f.kind = INIT then
    if !f.init_rx then
      restart(p, true);
      for l : lane_id do
        port[p].relayed[l] := count_distance(port[p].relayed[l], port[p].accepted[l]);
        port[p].accepted[l] := 0;
      endfor;
    endif;

  else
    receive_up(p, f);
  endif;
end;

-- ======================================================================
-- Transmit side
-- ======================================================================

procedure add_trailer(p : port_id; var f : flit);
begin
  f.ack := port[p].expected;
  if port[p].nak = NAK_REQUESTED then
    f.nak := true;
    f.nak_seq := port[p].nak_seq;
    port[p].nak := NAK_OUTSTANDING;
  else
    f.nak := false;
  endif;
  for l : lane_id do
    f.credit[l] := port[p].relayed[l];
  endfor;
end;

function has_credit(p : port_id; l : lane_id) : boolean;
var
  d : count;
begin
  d := count_distance(port[p].far_credit[l], port[p].sent[l]);
  return d >= 1 & d <= COUNTS / 2 - 1;
end;

procedure send(p : port_id; staged : staging_set);
var
  f : flit;
  w : window_id;
  found : boolean;
begin
  undefine f;
  f.good := true;
  f.early := quiet[other(p)] & !heard[p];

  -- Init while down
  if !port[p].up then
    f.kind := INIT;
    f.init_rx := port[p].init_rx;
    f.nak := false;

  -- Replay
  elsif port[p].replaying then
    w := port[p].replay_next % WINDOW;
    assert port[p].held[w] & port[p].held_seq[w] = port[p].replay_next "replay of a slot not held";
    f.kind := DATA;
    f.init_rx := false;
    f.seq := port[p].replay_next;
    f.slots := port[p].window[w];
    add_trailer(p, f);
    port[p].replay_next := (port[p].replay_next + 1) % SEQUENCES;
    if port[p].replay_next = port[p].next then
      port[p].replaying := false;
      undefine port[p].replay_next;
    endif;

  -- New data or idle
  else
    f.kind := IDLE;
    f.init_rx := false;
    if window_fill(p) < WINDOW then
      for s : slot_id do
        found := false;
        for l : lane_id do
          if !found & lane_staged(staged, l) & has_credit(p, l) then
            found := true;
            f.kind := DATA;
            f.slots[s].valid := true;
            f.slots[s].lane := l;
            f.slots[s].serial := source[p][l];
            assert source[p][l] < TAGS / 2 - 1 "tag range too small";
            source[p][l] := source[p][l] + 1;
            port[p].sent[l] := (port[p].sent[l] + 1) % COUNTS;
          endif;
        endfor;
        if !found then
          f.slots[s].valid := false;
        endif;
      endfor;
    endif;

    if f.kind = DATA then
      w := port[p].next % WINDOW;
      assert !port[p].held[w] "replay slot reused while held";
      f.seq := port[p].next;
      port[p].window[w] := f.slots;
      port[p].held[w] := true;
      port[p].held_seq[w] := port[p].next;
      port[p].next := (port[p].next + 1) % SEQUENCES;
    else
      undefine f.slots;
    endif;
    add_trailer(p, f);
  endif;

  channel[p].flits[channel[p].fill] := f;
  channel[p].fill := channel[p].fill + 1;
end;

-- A lost flit still marks the time at which it would have arrived
procedure pop(p : port_id; var f : flit);
begin
  if old_flits[p] > 0 then
    old_flits[p] := old_flits[p] - 1;
  else
    heard[other(p)] := true;
  endif;
  f := channel[p].flits[0];
  for i : 0..CHANNEL-1 do
    if i + 1 < channel[p].fill then
      channel[p].flits[i] := channel[p].flits[i + 1];
    endif;
  endfor;
  undefine channel[p].flits[channel[p].fill - 1];
  channel[p].fill := channel[p].fill - 1;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate "both ports out of reset"
begin
  for p : port_id do
    for l : lane_id do
      source[p][l] := 0;
      switch_side[p].occupied[l] := 0;
    endfor;
    channel[p].fill := 0;
    undefine channel[p].flits;
  endfor;
  for p : port_id do
    heard[p] := true;
    old_flits[p] := 0;
  endfor;
  for p : port_id do
    reset_port(p);
    grant_free_entries(p);
  endfor;
  resets := RESETS;
end;

-- ======================================================================
-- Rules
-- ======================================================================

ruleset p : port_id do

  -- Line events
  ruleset staged : staging_set do
    rule "send flit"
      channel[p].fill < CHANNEL & (p = SENDING_PORT | staged = 0)
    ==>
    begin
      send(p, staged);
    end;
  endruleset;

  rule "receive flit"
    channel[other(p)].fill > 0
  ==>
  var
    f : flit;
  begin
    pop(other(p), f);
    receive(p, f);
  end;

  rule "receive corrupted flit"
    channel[other(p)].fill > 0
  ==>
  var
    f : flit;
  begin
    pop(other(p), f);
    undefine f;
    f.good := false;
    receive(p, f);
  end;

  rule "lose flit"
    channel[p].fill > 0
  ==>
  var
    f : flit;
  begin
    pop(p, f);
  end;

  -- Timers
  rule "quiet time ends"
    quiet[p] & heard[other(p)]
    & forall i : 0..CHANNEL-1 do
        i >= channel[other(p)].fill | !channel[other(p)].flits[i].early
      endforall
  ==>
  begin
    quiet[p] := false;
  end;

  rule "replay timeout"
    window_fill(p) > 0
  ==>
  begin
    start_replay(p, port[p].oldest);
  end;

  rule "NAK timeout"
    port[p].nak = NAK_OUTSTANDING
  ==>
  begin
    port[p].nak := NAK_NONE;
    undefine port[p].nak_seq;
  end;

  -- Switch behind the port
  ruleset l : lane_id do
    rule "switch drains a slot and grants its entry"
      switch_side[p].occupied[l] > 0
    ==>
    begin
      switch_side[p].occupied[l] := switch_side[p].occupied[l] - 1;
      port[p].relayed[l] := (port[p].relayed[l] + 1) % COUNTS;
    end;
  endruleset;

  -- Resets
  rule "port reset"
    resets > 0
  ==>
  begin
    resets := resets - 1;
    reset_port(p);
    grant_free_entries(p);
  end;

  rule "switch core reset"
    resets > 0
  ==>
  begin
    resets := resets - 1;
    reset_port(p);
    for l : lane_id do
      switch_side[p].occupied[l] := 0;
    endfor;
    grant_free_entries(p);
  end;

endruleset;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "replay window within its size"
  forall p : port_id do
    window_fill(p) <= WINDOW
  endforall;

invariant "held replay slots match the window"
  forall p : port_id do
    forall w : window_id do
      port[p].held[w] = (exists n : sequence do
                           sequence_distance(n, port[p].oldest) < window_fill(p) & n % WINDOW = w
                         endexists)
    endforall
  endforall;

liveness "link up and data moving"
  port[0].up & port[1].up & delivered[SENDING_PORT];
