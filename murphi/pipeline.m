-- Router pipeline, one clock edge per firing of the "clock" rule. Torus input
-- port A carries VC 0 and VC 1, both routed by port A's table, and the local
-- port's VC 2 is fed by the re-inject store. O0 is the positive hop toward
-- destination D0 and O1 the negative hop toward D1, which is also the
-- negative-first detour to D0. VC 0 brings a two-flit packet to D0 and a
-- single-flit packet to D1, VC 1 four single-flit packets to D0. Flits
-- arrive, credits return and either output link fails between edges, at
-- any time.
--
-- Covered: buffer write with the route lookup of every head, the per-entry
-- route of queued heads, the table rewrite after a link fails (lookups that
-- meet it stay unrouted and are repeated at the front of the VC, a second
-- failure restarts it), the link-state override and negative-first routing
-- on VC 2, output VC allocation to front packets only, the hand-over at a
-- tail with its reservation, two-stage round-robin switch allocation with
-- credits, packets cut on a failed output, stranded packets drained into
-- the re-inject store when it has room for a packet of the longest length
-- and otherwise routed again once the rewrite has ended, drains and
-- repeated lookups sharing the port's buffer read and table with switch
-- grants and new heads, re-injection on VC 2 with the stored phase,
-- re-injected packets stranded again, and drops when no legal hop is left. The store may start with one packet drained
-- earlier from a VC 2 input in its positive phase.
--
-- Left out: the buffer read, switch traversal and link traversal stages (a
-- granted flit leaves in its grant cycle, three edges before the router's
-- output register takes it), a second torus input port, the dateline rule
-- (VC 1 packets here turn into a new dimension, so both VCs leave on VC 0),
-- table accesses over AHB, link-down flits and their flooding, cuts on the
-- receive side (the link model covers them), the network interface on the
-- local port, and the rate of one re-injected flit every two cycles.

const
  BUFFER_SLOTS : 3;
  STORE_SLOTS : 3;
  LONGEST_PACKET : 2;
  OUTPUT_CREDITS : 2;
  PACKETS : 7;
  REWRITE_CYCLES : 2;

type
  input_t : enum { I0, I1, IL };
  port_t : enum { PORT_A, PORT_L };
  output_t : enum { O0, O1 };
  channel_t : enum { O0_VC0, O1_VC0, O0_VC2, O1_VC2 };
  destination_t : enum { D0, D1 };
  phase_t : enum { NEGATIVE, POSITIVE };
  entry_t : enum { VIA_O0, VIA_O1, ESCAPE_O1, UNREACHABLE };
  fate_t : enum { PENDING, DELIVERED, DROPPED, CUT };
  wait_t : enum { FOR_OUTPUT_VC, FOR_DRAIN, FOR_LOOKUP };
  packet_t : 0..PACKETS - 1;
  index_t : 0..LONGEST_PACKET - 1;
  position_t : 0..4;
  rewrite_step_t : 0..REWRITE_CYCLES;

  flit_t : record
    packet : packet_t;
    index : index_t;
    routed : boolean;
    drop : boolean;
    route : channel_t;
    phase : phase_t;
  end;

  queue_t : record
    count : 0..STORE_SLOTS;
    slot : array [0..STORE_SLOTS - 1] of flit_t;
  end;

var
  -- port A input register and the upstream router
  arrival : flit_t;
  arrival_input : input_t;
  source_position : array [input_t] of position_t;
  source_index : array [input_t] of index_t;

  -- input VCs
  buffer : array [input_t] of queue_t;
  discarding : array [input_t] of boolean;
  started : array [input_t] of boolean;
  head_read : input_t;

  -- allocators and outputs
  owner : array [channel_t] of input_t;
  reserved : array [channel_t] of input_t;
  allocation_pointer : array [channel_t] of input_t;
  input_pointer : input_t;
  switch_pointer : array [output_t] of port_t;
  credits : array [channel_t] of 0..OUTPUT_CREDITS;
  failed : array [output_t] of boolean;
  failure_pending : array [output_t] of boolean;

  -- fault map and tables
  rewrite_step : rewrite_step_t;
  table : array [destination_t] of entry_t;

  -- re-inject unit
  store : queue_t;
  drain_input : input_t;

  -- checks: what the next router sees on each output VC, each packet's fate
  -- and phase, and which competitors have gone ahead of a waiting input VC
  next_open : array [channel_t] of boolean;
  next_packet : array [channel_t] of packet_t;
  owner_packet : array [channel_t] of packet_t;
  fate : array [packet_t] of fate_t;
  true_phase : array [packet_t] of phase_t;
  store_preloaded : boolean;
  passed_by : array [input_t] of array [input_t] of boolean;

-- packets and ports

function packet_at(i : input_t; k : position_t) : packet_t;
begin
  return (i = I0) ? k : k + 2;
end;

function packets_from(i : input_t) : position_t;
begin
  return (i = I0) ? 2 : ((i = I1) ? 4 : 0);
end;

function destination(p : packet_t) : destination_t;
begin
  return (p = 1) ? D1 : D0;
end;

function last_index(p : packet_t) : index_t;
begin
  return (p = 0) ? 1 : 0;
end;

function port_of(c : channel_t) : output_t;
begin
  return (c = O0_VC0 | c = O0_VC2) ? O0 : O1;
end;

function input_port(i : input_t) : port_t;
begin
  return (i = IL) ? PORT_L : PORT_A;
end;

function escape(c : channel_t) : boolean;
begin
  return c = O0_VC2 | c = O1_VC2;
end;

function next_input(i : input_t) : input_t;
begin
  return (i = I0) ? I1 : ((i = I1) ? IL : I0);
end;

function other_vc(i : input_t) : input_t;
begin
  return (i = I0) ? I1 : I0;
end;

-- queues

procedure queue_push(var q : queue_t; f : flit_t; size : 0..STORE_SLOTS);
begin
  assert q.count < size "queue overflow";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure queue_pop(var q : queue_t);
begin
  for k : 0..STORE_SLOTS - 2 do
    if k + 1 < q.count then
      q.slot[k] := q.slot[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- routing

-- negative-first on VC 2: a negative hop closer, else a positive hop closer
-- when no negative hop is needed, else a negative hop out of the way
function negative_first(d : destination_t; phase : phase_t; var hop : channel_t) : boolean;
begin
  if d = D0 then
    if !failed[O0] then
      hop := O0_VC2;
      return true;
    elsif phase = NEGATIVE & !failed[O1] then
      hop := O1_VC2;
      return true;
    end;
  elsif phase = NEGATIVE & !failed[O1] then
    hop := O1_VC2;
    return true;
  end;
  return false;
end;

procedure route_from_table(var f : flit_t);
var
  hop : channel_t;
  found : boolean;
begin
  f.routed := true;
  found := false;
  switch table[destination(f.packet)]
  case VIA_O0:
    if !failed[O0] then
      hop := O0_VC0;
      found := true;
    end;
  case VIA_O1:
    if !failed[O1] then
      hop := O1_VC0;
      found := true;
    end;
  case ESCAPE_O1:
    if !failed[O1] then
      hop := O1_VC2;
      found := true;
    end;
  end;

  -- link-state override
  if !found & table[destination(f.packet)] != UNREACHABLE then
    found := negative_first(destination(f.packet), NEGATIVE, hop);
  end;

  f.drop := !found;
  if found then
    f.route := hop;
  else
    undefine f.route;
  end;
end;

procedure route_by_logic(var f : flit_t);
var
  hop : channel_t;
begin
  f.routed := true;
  f.drop := !negative_first(destination(f.packet), f.phase, hop);
  if f.drop then
    undefine f.route;
  else
    f.route := hop;
  end;
end;

function table_entry(d : destination_t) : entry_t;
begin
  if d = D0 then
    if !failed[O0] then
      return VIA_O0;
    elsif !failed[O1] then
      return ESCAPE_O1;
    end;
  elsif !failed[O1] then
    return VIA_O1;
  end;
  return UNREACHABLE;
end;

-- input VC state

function front_wants(i : input_t; c : channel_t) : boolean;
begin
  if buffer[i].count = 0 then
    return false;
  end;
  return buffer[i].slot[0].index = 0 & buffer[i].slot[0].routed
         & !buffer[i].slot[0].drop & buffer[i].slot[0].route = c;
end;

function owned_channel(i : input_t; var c : channel_t) : boolean;
begin
  for k : channel_t do
    if !isundefined(owner[k]) then
      if owner[k] = i then
        c := k;
        return true;
      end;
    end;
  end;
  return false;
end;

function owns_any(i : input_t) : boolean;
var
  c : channel_t;
begin
  return owned_channel(i, c);
end;

function reserved_any(i : input_t) : boolean;
begin
  return exists c : channel_t do !isundefined(reserved[c]) & reserved[c] = i end;
end;

function draining(i : input_t) : boolean;
begin
  return !isundefined(drain_input) & drain_input = i;
end;

function tail_buffered(i : input_t) : boolean;
begin
  return exists k : 0..STORE_SLOTS - 1 do
           k < buffer[i].count & buffer[i].slot[k].packet = buffer[i].slot[0].packet
           & buffer[i].slot[k].index = last_index(buffer[i].slot[0].packet)
         end;
end;

function stranded(i : input_t) : boolean;
begin
  if buffer[i].count = 0 | draining(i) | owns_any(i) then
    return false;
  end;
  return buffer[i].slot[0].index = 0 & buffer[i].slot[0].routed
         & !buffer[i].slot[0].drop & failed[port_of(buffer[i].slot[0].route)];
end;

function needs_lookup(i : input_t) : boolean;
begin
  if i = IL | buffer[i].count = 0 then
    return false;
  end;
  return buffer[i].slot[0].index = 0 & !buffer[i].slot[0].routed;
end;

function switch_ready(i : input_t) : boolean;
var
  c : channel_t;
begin
  if buffer[i].count = 0 | !owned_channel(i, c) then
    return false;
  end;
  return credits[c] > 0;
end;

function drain_ready(i : input_t) : boolean;
begin
  return stranded(i) & tail_buffered(i) & isundefined(drain_input)
         & store.count + LONGEST_PACKET <= STORE_SLOTS;
end;

-- a buffer read for the port itself: a drain or a head to look up again
function read_ready(i : input_t) : boolean;
begin
  return draining(i) | drain_ready(i)
         | (needs_lookup(i) & isundefined(head_read) & rewrite_step = 0);
end;

-- starvation

procedure served(i : input_t);
begin
  for x : input_t do
    passed_by[i][x] := false;
  end;
end;

-- A waiting input VC may see each competitor go ahead once, as under
-- round-robin, but never twice.
procedure passed(i : input_t; x : input_t; reason : wait_t);
begin
  switch reason
  case FOR_OUTPUT_VC:
    assert !passed_by[i][x] "input VC passed over twice for an output VC";
  case FOR_DRAIN:
    assert !passed_by[i][x] "stranded packet passed over twice for the drain read";
  case FOR_LOOKUP:
    assert !passed_by[i][x] "head for a repeated lookup passed over twice for the buffer read";
  end;
  passed_by[i][x] := true;
end;

-- Remove the packet's buffered flits from the front and discard the rest of
-- it as it arrives.
procedure drop_front_packet(i : input_t; p : packet_t; outcome : fate_t);
var
  ended : boolean;
begin
  fate[p] := outcome;
  ended := false;
  while !ended & buffer[i].count > 0 do
    assert buffer[i].slot[0].packet = p "dropped packet is not at the front";
    ended := buffer[i].slot[0].index = last_index(p);
    queue_pop(buffer[i]);
  end;
  discarding[i] := !ended;
  started[i] := false;
  if !isundefined(head_read) then
    if head_read = i then
      undefine head_read;
    end;
  end;
  served(i);
end;

-- next router

procedure deliver(c : channel_t; f : flit_t);
var
  p : packet_t;
begin
  p := f.packet;
  if f.index = 0 then
    assert !next_open[c] "two packets interleave on an output VC";
    assert fate[p] = PENDING "packet leaves twice";
    if destination(p) = D1 then
      assert port_of(c) = O1 "packet leaves on a port that does not lead to it";
    elsif port_of(c) = O1 then
      assert escape(c) & true_phase[p] = NEGATIVE "positive-phase packet turns negative";
    end;
    if last_index(p) = 0 then
      fate[p] := DELIVERED;
    else
      next_open[c] := true;
      next_packet[c] := p;
    end;
  else
    assert next_open[c] & next_packet[c] = p "body flit leaves outside its packet";
    fate[p] := DELIVERED;
    next_open[c] := false;
    undefine next_packet[c];
  end;
end;

-- The link fails: the VC allocator takes its output VCs and reservations
-- away. A packet that has started on one is cut, and one that has not is
-- left stranded at the front of its VC.
procedure fail_output(o : output_t);
begin
  failed[o] := true;
  rewrite_step := 1;
  for c : channel_t do
    if port_of(c) = o then
      if !isundefined(owner[c]) then
        if started[owner[c]] then
          drop_front_packet(owner[c], owner_packet[c], CUT);
        end;
      end;
      undefine owner[c];
      undefine owner_packet[c];
      undefine reserved[c];
      credits[c] := 0;
      next_open[c] := false;
      undefine next_packet[c];
    end;
  end;
end;

function traffic_done() : boolean;
begin
  return isundefined(arrival_input)
         & (forall i : input_t do
              source_position[i] = packets_from(i) & buffer[i].count = 0
            end)
         & store.count = 0
         & (forall p : packet_t do fate[p] != PENDING | (p = 6 & !store_preloaded) end);
end;

ruleset preloaded : boolean do
startstate
begin
  undefine arrival;
  undefine arrival_input;
  for i : input_t do
    source_position[i] := 0;
    source_index[i] := 0;
    buffer[i].count := 0;
    undefine buffer[i].slot;
    discarding[i] := false;
    started[i] := false;
    for x : input_t do
      passed_by[i][x] := false;
    end;
  end;
  undefine head_read;

  for c : channel_t do
    undefine owner[c];
    undefine reserved[c];
    allocation_pointer[c] := I0;
    credits[c] := OUTPUT_CREDITS;
    next_open[c] := false;
    undefine next_packet[c];
    undefine owner_packet[c];
  end;
  input_pointer := I0;
  for o : output_t do
    switch_pointer[o] := PORT_A;
    failed[o] := false;
    failure_pending[o] := false;
  end;

  rewrite_step := 0;
  table[D0] := VIA_O0;
  table[D1] := VIA_O1;

  for p : packet_t do
    fate[p] := PENDING;
    true_phase[p] := NEGATIVE;
  end;
  true_phase[6] := POSITIVE;

  -- packet 6 was drained earlier from a VC 2 input in its positive phase
  store.count := 0;
  undefine store.slot;
  undefine drain_input;
  store_preloaded := preloaded;
  if preloaded then
    store.count := 1;
    store.slot[0].packet := 6;
    store.slot[0].index := 0;
    store.slot[0].routed := false;
    store.slot[0].drop := false;
    store.slot[0].phase := POSITIVE;
  end;
end;
end;

-- between clock edges

ruleset i : input_t do
  rule "upstream sends a flit"
    i != IL & source_position[i] < packets_from(i) & isundefined(arrival_input)
    & buffer[i].count < BUFFER_SLOTS
  ==>
  var
    p : packet_t;
  begin
    p := packet_at(i, source_position[i]);
    arrival.packet := p;
    arrival.index := source_index[i];
    arrival.routed := false;
    arrival.drop := false;
    arrival_input := i;
    if source_index[i] = last_index(p) then
      source_position[i] := source_position[i] + 1;
      source_index[i] := 0;
    else
      source_index[i] := source_index[i] + 1;
    end;
  end;
end;

ruleset c : channel_t do
  rule "downstream returns a credit"
    credits[c] < OUTPUT_CREDITS & !failed[port_of(c)]
  ==>
  begin
    credits[c] := credits[c] + 1;
  end;
end;

ruleset o : output_t do
  rule "output link fails"
    !failed[o] & !failure_pending[o]
  ==>
  begin
    failure_pending[o] := true;
  end;
end;

-- one clock edge

rule "clock"
  true
==>
var
  choice : array [port_t] of input_t;
  own_read : array [port_t] of input_t;
  granted : array [port_t] of input_t;
  repeat_now : boolean;
  f : flit_t;
  c : channel_t;
  i : input_t;
  winner : input_t;
  port : port_t;
begin
  -- link failures
  for o : output_t do
    if failure_pending[o] then
      failure_pending[o] := false;
      fail_output(o);
    end;
  end;

  -- Switch allocation, input stage: one VC per port, round-robin. A drain
  -- or a repeated lookup takes part in the round-robin and, when chosen,
  -- uses the buffer read instead of a switch request. Left to cycles without
  -- a switch request, either could wait for as long as the other VC streams.
  undefine choice;
  undefine own_read;
  i := input_pointer;
  for n : 1..2 do
    if isundefined(choice[PORT_A]) & isundefined(own_read[PORT_A]) then
      if switch_ready(i) then
        choice[PORT_A] := i;
      elsif read_ready(i) then
        own_read[PORT_A] := i;
        input_pointer := other_vc(i);
      end;
    end;
    i := other_vc(i);
  end;
  if switch_ready(IL) then
    choice[PORT_L] := IL;
  else
    own_read[PORT_L] := IL;
  end;

  -- switch allocation, output stage: round-robin over the ports
  undefine granted;
  for o : output_t do
    port := switch_pointer[o];
    for n : 1..2 do
      if !isundefined(choice[port]) & isundefined(granted[port]) then
        if owned_channel(choice[port], c) then
          if port_of(c) = o then
            granted[port] := choice[port];
            switch_pointer[o] := (port = PORT_A) ? PORT_L : PORT_A;
            undefine choice[port];
          end;
        end;
      end;
      port := (port = PORT_A) ? PORT_L : PORT_A;
    end;
  end;

  -- granted flits leave, and a tail hands its output VC over
  for q : port_t do
    if !isundefined(granted[q]) then
      i := granted[q];
      if q = PORT_A then
        input_pointer := other_vc(i);
      end;
      assert owned_channel(i, c) "granted input VC owns no output VC";
      f := buffer[i].slot[0];
      assert f.packet = owner_packet[c] "flit leaves on an output VC that its packet does not own";
      queue_pop(buffer[i]);
      credits[c] := credits[c] - 1;
      deliver(c, f);
      started[i] := f.index != last_index(f.packet);
      if !started[i] then
        if isundefined(reserved[c]) then
          undefine owner[c];
          undefine owner_packet[c];
        else
          owner[c] := reserved[c];
          undefine reserved[c];
          assert front_wants(owner[c], c) "output VC handed to a packet that does not want it";
          owner_packet[c] := buffer[owner[c]].slot[0].packet;
        end;
      end;
    end;
  end;

  -- Buffer write and route lookup. A repeated lookup takes the table first,
  -- because a stream of heads on the other VC would otherwise keep it from
  -- the table for ever. The displaced head is looked up at the front.
  repeat_now := !isundefined(head_read) & rewrite_step = 0;
  if !isundefined(arrival_input) then
    i := arrival_input;
    f := arrival;
    undefine arrival;
    undefine arrival_input;
    if discarding[i] then
      discarding[i] := f.index != last_index(f.packet);
    else
      -- a lookup that meets the rewrite is dropped and repeated later
      if f.index = 0 & rewrite_step = 0 & !repeat_now then
        route_from_table(f);
      end;
      queue_push(buffer[i], f, BUFFER_SLOTS);
    end;
  end;

  -- re-injection into the local port's VC 2
  if store.count > 0 & buffer[IL].count < BUFFER_SLOTS then
    f := store.slot[0];
    queue_pop(store);
    if discarding[IL] then
      discarding[IL] := f.index != last_index(f.packet);
    else
      if f.index = 0 then
        route_by_logic(f);
      end;
      queue_push(buffer[IL], f, BUFFER_SLOTS);
    end;
  end;

  -- front packets with no legal hop are dropped
  for j : input_t do
    if buffer[j].count > 0 & !draining(j) & !owns_any(j) then
      if buffer[j].slot[0].index = 0 & buffer[j].slot[0].routed & buffer[j].slot[0].drop then
        drop_front_packet(j, buffer[j].slot[0].packet, DROPPED);
      end;
    end;
  end;

  -- stranded packets: drained when the store has room, else routed again
  -- once the rewrite has ended
  for j : input_t do
    if stranded(j) then
      if drain_ready(j) then
        if !isundefined(own_read[input_port(j)]) then
          if own_read[input_port(j)] = j then
            drain_input := j;
            served(j);
          end;
        elsif !isundefined(granted[input_port(j)]) then
          passed(j, granted[input_port(j)], FOR_DRAIN);
        end;
      elsif rewrite_step = 0 then
        if j = IL then
          route_by_logic(buffer[j].slot[0]);
        else
          buffer[j].slot[0].routed := false;
          buffer[j].slot[0].drop := false;
          undefine buffer[j].slot[0].route;
        end;
      end;
    end;
  end;

  -- repeated lookup: the head is read in a cycle that the input stage gives
  -- it, then looked up once no rewrite runs
  if repeat_now then
    if needs_lookup(head_read) then
      route_from_table(buffer[head_read].slot[0]);
      served(head_read);
    end;
    undefine head_read;
  elsif isundefined(head_read) & rewrite_step = 0 then
    for j : input_t do
      if needs_lookup(j) then
        if !isundefined(own_read[PORT_A]) then
          if own_read[PORT_A] = j then
            head_read := j;
          end;
        elsif !isundefined(granted[PORT_A]) then
          passed(j, granted[PORT_A], FOR_LOOKUP);
        end;
      end;
    end;
  end;

  -- drain, one flit in each cycle that the input stage gives it
  if !isundefined(drain_input) then
    i := drain_input;
    if isundefined(own_read[input_port(i)]) then
      if !isundefined(granted[input_port(i)]) then
        passed(i, granted[input_port(i)], FOR_DRAIN);
      end;
    elsif own_read[input_port(i)] = i then
      f := buffer[i].slot[0];
      queue_pop(buffer[i]);
      if i != IL then
        f.phase := NEGATIVE;
      end;
      f.routed := false;
      f.drop := false;
      undefine f.route;
      queue_push(store, f, STORE_SLOTS);
      served(i);
      if f.index = last_index(f.packet) then
        undefine drain_input;
      end;
    end;
  end;

  -- output VC allocation to front packets, and reservation at a tail
  for k : channel_t do
    if !failed[port_of(k)] then
      undefine winner;
      i := allocation_pointer[k];
      for n : 1..3 do
        if isundefined(winner) then
          if isundefined(owner[k]) then
            if front_wants(i, k) & !owns_any(i) & !reserved_any(i) & !draining(i) then
              winner := i;
            end;
          elsif isundefined(reserved[k]) & buffer[owner[k]].count > 0 then
            if buffer[owner[k]].slot[0].index = last_index(buffer[owner[k]].slot[0].packet) then
              if i = owner[k] then
                -- the owner's own next packet, the entry after its tail
                if buffer[i].count > 1 then
                  if buffer[i].slot[1].index = 0 & buffer[i].slot[1].routed
                     & !buffer[i].slot[1].drop then
                    if buffer[i].slot[1].route = k then
                      winner := i;
                    end;
                  end;
                end;
              elsif front_wants(i, k) & !owns_any(i) & !reserved_any(i) & !draining(i) then
                winner := i;
              end;
            end;
          end;
        end;
        i := next_input(i);
      end;

      if !isundefined(winner) then
        for j : input_t do
          if j != winner & front_wants(j, k) & !owns_any(j) & !reserved_any(j) & !draining(j) then
            passed(j, winner, FOR_OUTPUT_VC);
          end;
        end;
        served(winner);
        allocation_pointer[k] := next_input(winner);
        if isundefined(owner[k]) then
          owner[k] := winner;
          owner_packet[k] := buffer[winner].slot[0].packet;
        else
          reserved[k] := winner;
        end;
      end;
    end;
  end;

  -- table rewrite, one entry a cycle
  if rewrite_step > 0 then
    table[(rewrite_step = 1) ? D0 : D1] := table_entry((rewrite_step = 1) ? D0 : D1);
    rewrite_step := (rewrite_step = REWRITE_CYCLES) ? 0 : rewrite_step + 1;
  end;
end;

-- properties

invariant "an input VC owns at most one output VC"
  forall k : channel_t do
    forall m : channel_t do
      (k != m & !isundefined(owner[k]) & !isundefined(owner[m])) -> owner[k] != owner[m]
    end
  end;

invariant "an owner's front flit belongs to the packet that owns the output VC"
  forall k : channel_t do
    !isundefined(owner[k]) ->
      (buffer[owner[k]].count = 0 | buffer[owner[k]].slot[0].packet = owner_packet[k])
  end;

invariant "every packet leaves unless it was cut or had no legal hop"
  traffic_done() ->
  forall p : packet_t do
    fate[p] = DELIVERED
    | ((fate[p] = CUT | fate[p] = DROPPED) & (failed[O0] | failed[O1]))
    | (p = 6 & !store_preloaded)
  end;

liveness "traffic always drains" traffic_done();
