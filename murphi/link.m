-- Link protocol between two routers. Router A sends packets to router B over
-- one torus link, and B's output port on the same link carries the
-- acknowledgements and credits back. B's output toward the rest of the
-- network is the checker: it plays the next router and checks framing, order
-- and loss of every packet that leaves B.
--
-- Covered: flits with head and tail on VC 0 and VC 2, credits per VC, the
-- link going down and coming up at different times at each end, link init
-- with sequence numbers and acknowledgement (repeated on a timeout that may
-- fire at any time, which includes round trips longer than the timeout),
-- flits and credits lost in flight during an outage, the classification of
-- arriving flits, cuts at A's upstream side (A sends a mark), at B's receive
-- side (write pointer rolled back or a mark sent) and at B's output side
-- (discarding until a tail, a mark or an init), an output VC taken away at A
-- while the link stays brought up (the fault list or firmware), and
-- link-down flits flooded from A to B on VC 2, including B with a full fault
-- list and a second copy of a fault from B's other neighbour.
--
-- Sizes: two slots per VC at B, two messages in flight each way, one outage
-- after the first bring-up. VC 0 carries a two-flit packet and then a
-- single-flit one, VC 2 a two-flit packet and A's link-down flit. B's fault
-- list holds one entry and may start full.
--
-- Left out: traffic from B to A (only its acknowledgements and credits are
-- carried), VC 1 (it behaves as VC 0), longer packets, router reset, the link
-- enable (it reaches B as a link down through the ready output, so it is an
-- outage here), routing, the re-inject store and B's floods to its other
-- neighbours. Sequence numbers are kept as one bit per message that tells
-- whether it carries A's latest number, which is exact while fewer than 256
-- inits are outstanding. Both ends of the link see every outage: an end comes
-- up again only once both ends have seen the link go down.

const
  SLOTS : 2;
  PACKETS : 2;
  WIRE_DEPTH : 2;
  OUTAGES : 1;
  FAULTS : 2;
  FAULT_LIST_SIZE : 1;

type
  vc_t : enum { VC0, VC2 };
  packet_t : 0..PACKETS - 1;
  packet_count_t : 0..PACKETS;
  index_t : 0..1;
  slot_count_t : 0..SLOTS;
  wire_count_t : 0..WIRE_DEPTH;
  fault_t : 0..FAULTS - 1;
  fault_count_t : 0..FAULTS;
  kind_t : enum { DATA, MARK, LINK_DOWN, INIT, ACK, CREDIT };
  link_state_t : enum { INACTIVE, WAITING, BROUGHT_UP };
  end_t : enum { END_A, END_B };

  message_t : record
    kind : kind_t;
    vc : vc_t;
    packet : packet_t;
    index : index_t;
    current : boolean;
    fault : fault_t;
  end;

  wire_t : record
    count : wire_count_t;
    entry : array [0..WIRE_DEPTH - 1] of message_t;
  end;

  buffer_t : record
    count : slot_count_t;
    slot : array [0..SLOTS - 1] of message_t;
  end;

var
  -- router A, send side
  a_state : link_state_t;
  a_credits : array [vc_t] of slot_count_t;
  a_next_packet : array [vc_t] of packet_count_t;
  a_flits_sent : array [vc_t] of index_t;
  a_mark_due : array [vc_t] of boolean;
  a_fault_added : boolean;
  a_flood_due : boolean;
  a_cuts : 0..1;

  -- the link
  forward : wire_t;
  backward : wire_t;
  went_down : array [end_t] of boolean;
  outages : 0..OUTAGES;

  -- router B, receive side
  b_active : boolean;
  b_brought_up : boolean;
  b_ack_due : boolean;
  b_ack_current : boolean;
  b_owed : array [vc_t] of slot_count_t;
  b_buffer : array [vc_t] of buffer_t;
  b_open : array [vc_t] of boolean;
  b_open_packet : array [vc_t] of packet_t;
  b_discarding : array [vc_t] of boolean;
  b_mark_due : array [vc_t] of boolean;
  b_output_cuts : 0..1;

  -- router B, fault map
  b_listed : array [fault_t] of boolean;
  b_list_count : fault_count_t;
  b_heard_other : boolean;

  -- next router after B
  next_open : array [vc_t] of boolean;
  next_packet : array [vc_t] of packet_t;
  next_expected : array [vc_t] of packet_count_t;

  -- Packets that an outage or a cut may lose or truncate. A packet is exposed
  -- when it is in transit as an outage starts, sent during one, or cut.
  outage : boolean;
  exposed : array [vc_t] of array [packet_t] of boolean;

-- packets and flits

function packets_on(v : vc_t) : packet_count_t;
begin
  return (v = VC0) ? 2 : 1;
end;

function last_index(p : packet_t) : index_t;
begin
  -- packet 0 has a head and one body flit, packet 1 is a single flit
  return (p = 0) ? 1 : 0;
end;

function is_head(m : message_t) : boolean;
begin
  return m.kind != DATA | m.index = 0;
end;

function is_tail(m : message_t) : boolean;
begin
  return m.kind != DATA | m.index = last_index(m.packet);
end;

function episode_open() : boolean;
begin
  return went_down[END_A] | went_down[END_B];
end;

-- wires

procedure push(var w : wire_t; m : message_t);
begin
  assert w.count < WIRE_DEPTH "wire full";
  w.entry[w.count] := m;
  w.count := w.count + 1;
end;

procedure pop(var w : wire_t);
begin
  for i : 0..WIRE_DEPTH - 2 do
    if i + 1 < w.count then
      w.entry[i] := w.entry[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.entry[w.count];
end;

procedure buffer_pop(var b : buffer_t);
begin
  for i : 0..SLOTS - 2 do
    if i + 1 < b.count then
      b.slot[i] := b.slot[i + 1];
    end;
  end;
  b.count := b.count - 1;
  undefine b.slot[b.count];
end;

procedure buffer_push(var b : buffer_t; m : message_t);
begin
  assert b.count < SLOTS "buffer overflow at B";
  b.slot[b.count] := m;
  b.count := b.count + 1;
end;

-- Every init makes the earlier ones stale, wherever they and their
-- acknowledgements are.
procedure send_init();
var m : message_t;
begin
  for i : 0..WIRE_DEPTH - 1 do
    if i < forward.count then
      if forward.entry[i].kind = INIT then
        forward.entry[i].current := false;
      end;
    end;
    if i < backward.count then
      if backward.entry[i].kind = ACK then
        backward.entry[i].current := false;
      end;
    end;
  end;
  if b_ack_due then
    b_ack_current := false;
  end;

  undefine m;
  m.kind := INIT;
  m.current := true;
  push(forward, m);
end;

-- exposure

procedure start_outage();
begin
  outages := outages + 1;
  outage := true;

  for v : vc_t do
    if a_flits_sent[v] > 0 then
      exposed[v][a_next_packet[v]] := true;
    end;
    if b_open[v] then
      exposed[v][b_open_packet[v]] := true;
    end;
  end;

  for i : 0..WIRE_DEPTH - 1 do
    if i < forward.count then
      if forward.entry[i].kind = DATA then
        exposed[forward.entry[i].vc][forward.entry[i].packet] := true;
      end;
    end;
  end;
end;

-- next router

procedure deliver(v : vc_t; m : message_t);
begin
  if m.kind = MARK then
    assert next_open[v] "mark leaves B on a VC with no open packet";
    assert exposed[v][next_packet[v]] "packet truncated although it was never cut";
    next_open[v] := false;
    undefine next_packet[v];
  elsif m.index = 0 then
    assert !next_open[v] "new packet leaves B on an open VC";
    assert m.packet >= next_expected[v] "packet duplicated or out of order";
    for p : packet_t do
      if p >= next_expected[v] & p < m.packet then
        assert exposed[v][p] "whole packet lost";
      end;
    end;
    next_expected[v] := m.packet + 1;
    if !is_tail(m) then
      next_open[v] := true;
      next_packet[v] := m.packet;
    end;
  else
    assert next_open[v] "body flit leaves B with no open packet";
    assert next_packet[v] = m.packet "flit leaves B inside another packet";
    next_open[v] := false;
    undefine next_packet[v];
  end;
end;

-- router B

procedure free_slot(v : vc_t);
begin
  if b_brought_up then
    b_owed[v] := b_owed[v] + 1;
  end;
end;

-- A cut on the receive side ends every open packet. The packet's flits go
-- from its head on when the head is still buffered. Once the head has left,
-- every buffered flit is the packet's and a mark closes it downstream.
procedure cut_open_packets();
var
  head_at : 0..SLOTS;
begin
  for v : vc_t do
    if b_open[v] then
      head_at := SLOTS;
      for i : 0..SLOTS - 1 do
        if i < b_buffer[v].count & head_at = SLOTS then
          if b_buffer[v].slot[i].kind = DATA then
            if b_buffer[v].slot[i].packet = b_open_packet[v] & b_buffer[v].slot[i].index = 0 then
              head_at := i;
            end;
          end;
        end;
      end;

      if head_at = SLOTS then
        assert next_open[v] & next_packet[v] = b_open_packet[v] "open packet neither buffered nor leaving";
        head_at := 0;
        b_mark_due[v] := true;
      end;

      while b_buffer[v].count > head_at do
        b_buffer[v].count := b_buffer[v].count - 1;
        undefine b_buffer[v].slot[b_buffer[v].count];
      end;

      b_open[v] := false;
      undefine b_open_packet[v];
    end;
  end;
end;

-- a full list drops an unlisted fault
procedure fault_heard(f : fault_t);
begin
  if !b_listed[f] & b_list_count < FAULT_LIST_SIZE then
    b_listed[f] := true;
    b_list_count := b_list_count + 1;
  end;
end;

procedure receive_init(m : message_t);
begin
  cut_open_packets();
  for v : vc_t do
    b_discarding[v] := false;
    b_owed[v] := SLOTS - b_buffer[v].count;
  end;
  b_brought_up := true;
  b_ack_due := true;
  b_ack_current := m.current;
end;

procedure receive_flit(m : message_t);
var
  v : vc_t;
begin
  v := m.vc;
  if b_discarding[v] then
    assert m.kind != LINK_DOWN "link-down flit discarded with a cut packet";
    b_owed[v] := b_owed[v] + 1;
    if is_tail(m) then
      b_discarding[v] := false;
    end;

  elsif b_open[v] then
    -- a head on an open VC is taken as the mark that closes the packet,
    -- which loses the flit unless it really is a mark
    assert !is_head(m) | m.kind = MARK "new head arrives at B on an open VC";
    buffer_push(b_buffer[v], m);
    if is_tail(m) then
      b_open[v] := false;
      undefine b_open_packet[v];
    end;

  elsif m.kind = MARK then
    error "mark arrives at B on a VC with no open packet";

  elsif m.kind = LINK_DOWN then
    b_owed[v] := b_owed[v] + 1;
    fault_heard(m.fault);

  elsif is_head(m) then
    buffer_push(b_buffer[v], m);
    if !is_tail(m) then
      b_open[v] := true;
      b_open_packet[v] := m.packet;
    end;

  else
    error "body flit arrives at B with no open packet";
  end;
end;

-- invariants

function in_flight(v : vc_t) : 0..WIRE_DEPTH * 2;
var
  n : 0..WIRE_DEPTH * 2;
begin
  n := 0;
  for i : 0..WIRE_DEPTH - 1 do
    if i < forward.count then
      if forward.entry[i].kind != INIT then
        if forward.entry[i].vc = v then
          n := n + 1;
        end;
      end;
    end;
    if i < backward.count then
      if backward.entry[i].kind = CREDIT then
        if backward.entry[i].vc = v then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function traffic_done() : boolean;
begin
  return forall v : vc_t do
           a_next_packet[v] = packets_on(v) & a_flits_sent[v] = 0 & !a_mark_due[v]
           & b_buffer[v].count = 0 & !b_open[v] & !b_discarding[v]
           & !b_mark_due[v] & !next_open[v]
         end
         & !a_flood_due
         & forall i : 0..WIRE_DEPTH - 1 do
             i < forward.count -> forward.entry[i].kind = INIT
           end;
end;

ruleset list_full : boolean do
startstate
begin
  a_state := INACTIVE;
  for v : vc_t do
    a_credits[v] := 0;
    a_next_packet[v] := 0;
    a_flits_sent[v] := 0;
    a_mark_due[v] := false;
    b_owed[v] := 0;
    b_buffer[v].count := 0;
    undefine b_buffer[v].slot;
    b_open[v] := false;
    undefine b_open_packet[v];
    b_discarding[v] := false;
    b_mark_due[v] := false;
    next_open[v] := false;
    undefine next_packet[v];
    next_expected[v] := 0;
    for p : packet_t do
      exposed[v][p] := false;
    end;
  end;
  a_fault_added := false;
  a_flood_due := false;
  b_heard_other := false;
  a_cuts := 0;

  forward.count := 0;
  undefine forward.entry;
  backward.count := 0;
  undefine backward.entry;

  -- both ends start down, as after the routers are enabled
  went_down[END_A] := true;
  went_down[END_B] := true;
  outages := 0;
  outage := true;

  b_active := false;
  b_brought_up := false;
  b_ack_due := false;
  undefine b_ack_current;
  b_output_cuts := 0;

  -- B's fault list starts empty or full with fault 1
  b_listed[0] := false;
  b_listed[1] := list_full;
  b_list_count := list_full ? 1 : 0;
end;
end;

-- link state at each end

rule "A sees the link up"
  a_state = INACTIVE & went_down[END_A] & went_down[END_B] & forward.count < WIRE_DEPTH
==>
begin
  a_state := WAITING;
  send_init();
  if b_active then
    went_down[END_A] := false;
    went_down[END_B] := false;
  end;
end;

rule "A sees the link down"
  a_state != INACTIVE & !went_down[END_A] & (episode_open() | outages < OUTAGES)
==>
begin
  if !episode_open() then
    start_outage();
  end;
  went_down[END_A] := true;
  a_state := INACTIVE;

  -- packets that had started are cut, and nothing more goes on this link
  for v : vc_t do
    a_credits[v] := 0;
    if a_flits_sent[v] > 0 then
      a_next_packet[v] := a_next_packet[v] + 1;
      a_flits_sent[v] := 0;
    end;
    a_mark_due[v] := false;
  end;
  a_flood_due := false;
end;

rule "B sees the link up"
  !b_active & went_down[END_A] & went_down[END_B]
==>
begin
  b_active := true;
  if a_state != INACTIVE then
    went_down[END_A] := false;
    went_down[END_B] := false;
  end;
end;

rule "B sees the link down"
  b_active & !went_down[END_B] & (episode_open() | outages < OUTAGES)
==>
begin
  if !episode_open() then
    start_outage();
  end;
  went_down[END_B] := true;
  cut_open_packets();
  b_active := false;
  b_brought_up := false;
  b_ack_due := false;
  undefine b_ack_current;
  for v : vc_t do
    b_owed[v] := 0;
    b_discarding[v] := false;
  end;
end;

-- A failing link loses what was sent last, never a message ahead of one
-- that still arrives.
rule "flit or init lost in flight"
  episode_open() & forward.count > 0
==>
begin
  forward.count := forward.count - 1;
  undefine forward.entry[forward.count];
end;

rule "acknowledgement or credit lost in flight"
  episode_open() & backward.count > 0
==>
begin
  backward.count := backward.count - 1;
  undefine backward.entry[backward.count];
end;

-- router A

rule "A repeats init after a timeout"
  a_state = WAITING & forward.count < WIRE_DEPTH
==>
begin
  send_init();
end;

rule "A receives from B"
  backward.count > 0
==>
var
  m : message_t;
begin
  m := backward.entry[0];
  pop(backward);

  if m.kind = ACK then
    if a_state = WAITING then
      if m.current then
        a_state := BROUGHT_UP;
        if !episode_open() then
          outage := false;
        end;
      end;
    elsif a_state = BROUGHT_UP then
      error "acknowledgement arrives after bring-up";
    end;
  else
    if a_state = BROUGHT_UP then
      assert a_credits[m.vc] < SLOTS "more credits than slots";
      a_credits[m.vc] := a_credits[m.vc] + 1;
    end;
  end;
end;

ruleset v : vc_t do
  rule "A sends a flit"
    a_state = BROUGHT_UP & a_credits[v] > 0 & forward.count < WIRE_DEPTH
    & (a_mark_due[v] | a_next_packet[v] < packets_on(v))
  ==>
  var
    m : message_t;
  begin
    undefine m;
    m.vc := v;
    if a_mark_due[v] then
      m.kind := MARK;
      a_mark_due[v] := false;
    else
      m.kind := DATA;
      m.packet := a_next_packet[v];
      m.index := a_flits_sent[v];
      if outage then
        exposed[v][m.packet] := true;
      end;
      if m.index = last_index(m.packet) then
        a_next_packet[v] := a_next_packet[v] + 1;
        a_flits_sent[v] := 0;
      else
        a_flits_sent[v] := a_flits_sent[v] + 1;
      end;
    end;
    a_credits[v] := a_credits[v] - 1;
    push(forward, m);
  end;

  -- A's input VC loses the rest of the packet to a cut upstream, or the
  -- packet loses its output VC because the link entered A's fault list while
  -- both ends keep it brought up. A closes it with a mark in both cases,
  -- because B sees no link down and would hold the packet open.
  rule "A cuts a packet that has started"
    a_flits_sent[v] > 0 & a_cuts = 0
  ==>
  begin
    a_cuts := 1;
    exposed[v][a_next_packet[v]] := true;
    a_mark_due[v] := true;
    a_next_packet[v] := a_next_packet[v] + 1;
    a_flits_sent[v] := 0;
  end;
end;

-- A floods fault 0 over the link, and B's other neighbour may send B the
-- same fault before or after A does.
rule "A adds a fault to its list"
  !a_fault_added
==>
begin
  a_fault_added := true;
  if a_state = BROUGHT_UP then
    a_flood_due := true;
  end;
end;

-- link-down flits go between packets on VC 2
rule "A floods a link-down flit"
  a_flood_due & a_state = BROUGHT_UP & a_credits[VC2] > 0
  & a_flits_sent[VC2] = 0 & !a_mark_due[VC2] & forward.count < WIRE_DEPTH
==>
var
  m : message_t;
begin
  undefine m;
  m.kind := LINK_DOWN;
  m.vc := VC2;
  m.fault := 0;
  a_flood_due := false;
  a_credits[VC2] := a_credits[VC2] - 1;
  push(forward, m);
end;

rule "B hears the fault from its other neighbour"
  !b_heard_other
==>
begin
  b_heard_other := true;
  fault_heard(0);
end;

-- router B

rule "B receives from A"
  forward.count > 0
==>
var
  m : message_t;
begin
  m := forward.entry[0];
  pop(forward);

  if m.kind = INIT then
    if b_active then
      receive_init(m);
    end;
  elsif b_brought_up then
    receive_flit(m);
  end;
end;

rule "B sends the acknowledgement"
  b_ack_due & backward.count < WIRE_DEPTH
==>
var
  m : message_t;
begin
  undefine m;
  m.kind := ACK;
  m.current := b_ack_current;
  b_ack_due := false;
  undefine b_ack_current;
  push(backward, m);
end;

ruleset v : vc_t do
  rule "B returns a credit"
    b_brought_up & !b_ack_due & b_owed[v] > 0 & backward.count < WIRE_DEPTH
  ==>
  var
    m : message_t;
  begin
    undefine m;
    m.kind := CREDIT;
    m.vc := v;
    b_owed[v] := b_owed[v] - 1;
    push(backward, m);
  end;

  rule "B sends a flit on"
    b_mark_due[v] | b_buffer[v].count > 0
  ==>
  var
    m : message_t;
  begin
    if b_mark_due[v] then
      undefine m;
      m.kind := MARK;
      m.vc := v;
      b_mark_due[v] := false;
    else
      m := b_buffer[v].slot[0];
      buffer_pop(b_buffer[v]);
      free_slot(v);
    end;
    deliver(v, m);
  end;

  -- B's output link fails under a packet that has started on it
  rule "B's output cuts a packet"
    next_open[v] & b_output_cuts = 0
  ==>
  var
    p : packet_t;
    ended : boolean;
  begin
    b_output_cuts := 1;
    p := next_packet[v];
    exposed[v][p] := true;
    next_open[v] := false;
    undefine next_packet[v];
    -- a pending mark means that the packet has no flit left in the buffer
    ended := b_mark_due[v];
    b_mark_due[v] := false;
    while !ended & b_buffer[v].count > 0 do
      ended := is_tail(b_buffer[v].slot[0]);
      buffer_pop(b_buffer[v]);
      free_slot(v);
    end;

    -- Discard only while the packet's tail is still to come. A VC that also
    -- discarded after a buffered tail would swallow the next packet.
    if b_open[v] then
      if b_open_packet[v] = p then
        b_open[v] := false;
        undefine b_open_packet[v];
        b_discarding[v] := true;
      end;
    end;
  end;
end;

-- properties

invariant "credits, flits in flight and occupied slots fit the buffer"
  a_state = BROUGHT_UP ->
  forall v : vc_t do
    a_credits[v] + in_flight(v) + b_buffer[v].count + b_owed[v] <= SLOTS
  end;

invariant "every packet that was not cut arrives"
  traffic_done() ->
  forall v : vc_t do
    forall p : packet_t do
      p < next_expected[v] | p >= packets_on(v) | exposed[v][p]
    end
  end;

liveness "traffic always completes" traffic_done();
