// Packets, scoreboard and link neighbours of the router testbench
package coquille_bench_pkg;
  import rtr_model_pkg::*;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_LINK_DOWN = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_ACK = 2'd3;
  localparam logic [127:0] MARK_FLIT = 128'h4000_0000;
  localparam int INIT_PATIENCE = 32;

  // Heads carry the packet number in bits 51:32 and random bits above, so every data bit
  // toggles on every path. The top number belongs to no packet.
  localparam int ID_LSB = 32;
  localparam int ID_WIDTH = 20;
  localparam int NO_PACKET = (1 << ID_WIDTH) - 1;

  // Cycles that an output may keep sending after its link was taken away
  localparam longint OUTPUT_GRACE = 8;

  // Longest link the interface allows, in cycles each way
  localparam int LINK_LATENCY_MAX = 3;

  function automatic int buffer_slots(int vc);
    return vc == VC_ESCAPE ? 18 : 23;
  endfunction

  typedef struct {
    bit valid;
    logic [127:0] flit;
    logic [1:0] vc;
    bit head;
    bit tail;
    logic [2:0] credit;
    bit ready;
  } beat_t;

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 0;
    beat.flit = '0;
    beat.vc = '0;
    beat.head = 0;
    beat.tail = 0;
    beat.credit = '0;
    beat.ready = 0;
    return beat;
  endfunction

  function automatic logic [127:0] control_flit(logic [1:0] flit_type, logic [7:0] sequence_number);
    logic [127:0] flit;
    flit = '0;
    flit[29:28] = flit_type;
    flit[39:32] = sequence_number;
    return flit;
  endfunction

  function automatic logic [127:0] link_down_flit(link_t link);
    logic [127:0] flit;
    flit = '0;
    flit[29:28] = TYPE_LINK_DOWN;
    flit[43:32] = link.node;
    flit[45:44] = link.dimension;
    return flit;
  endfunction

  function automatic bit is_control(beat_t beat);
    return beat.head && !beat.flit[30] &&
           (beat.flit[29:28] == TYPE_INIT || beat.flit[29:28] == TYPE_ACK);
  endfunction

  function automatic bit is_link_down(beat_t beat);
    return beat.head && !beat.flit[30] && beat.flit[29:28] == TYPE_LINK_DOWN;
  endfunction

  function automatic bit is_init(beat_t beat);
    return is_control(beat) && beat.flit[29:28] == TYPE_INIT;
  endfunction

  function automatic int packet_number(logic [127:0] flit);
    return int'(flit[ID_LSB +: ID_WIDTH]);
  endfunction

  // A head that an upstream router forwards as the mark of a cut packet: any bits, mark bit clear
  function automatic logic [127:0] foreign_mark(logic [127:0] random_bits);
    logic [127:0] flit;
    flit = random_bits;
    flit[29:28] = TYPE_DATA;
    flit[31:30] = 2'b00;
    flit[ID_LSB +: ID_WIDTH] = ID_WIDTH'(NO_PACKET);
    return flit;
  endfunction

  // Errors and notes

  class bench_log;
    static int errors;
    static int limit;
    static longint cycle;
    static bit stopped;

    static function void error(string text);
      if (stopped)
        return;
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= limit) begin
        stopped = 1;
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // xorshift64*, so that a run repeats whatever happens to $urandom
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One packet, as sent by a neighbour and followed to an output

  class packet;
    int id;
    int source_port;
    int vc;
    node_t destination;
    int length;
    logic [127:0] flits[$];
    bit flit_head[$];
    bit flit_tail[$];
    bit control;
    int pause_after;

    // at the router's input pins
    int flits_in;
    longint head_in_cycle;
    bit cut_at_input;
    longint cut_cycle;
    bit marked_upstream;
    logic [127:0] upstream_mark;

    // expected
    bit predicted;
    bit expect_drop;
    route_t allowed[$];
    bit may_lose;
    bit must_not_appear;

    // at the output pins
    int flits_out;
    int out_port;
    int out_vc;
    longint head_out_cycle;
    bit delivered;
    bit marked;
    bit cut_at_output;
    bit lost_on_link;

    function new();
      pause_after = -1;
      head_in_cycle = -1;
      head_out_cycle = -1;
      out_port = -1;
      out_vc = -1;
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s vc %0d to %s, %0d flits)", id, port_name(source_port), vc,
                       node_name(destination), length);
    endfunction

    function bit allows(int port, int vc_out);
      foreach (allowed[i])
        if (allowed[i].port == port && allowed[i].vc == vc_out)
          return 1;
      return 0;
    endfunction

    function string expectation();
      string text;
      if (expect_drop)
        return "drop";
      text = "";
      foreach (allowed[i])
        text = {text, $sformatf(" %s/vc%0d", port_name(allowed[i].port), allowed[i].vc)};
      return text;
    endfunction
  endclass

  // Queues wrapped in classes: Verilator loses the items of an array of queues indexed by a variable

  class packet_queue;
    packet items[$];

    function void push(packet item);
      items.push_back(item);
    endfunction

    function packet pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class time_queue;
    longint items[$];

    function void push(longint item);
      items.push_back(item);
    endfunction

    function longint pop();
      return items.pop_front();
    endfunction

    function longint front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // Scoreboard: arrivals at the input pins, departures at the output pins

  class scoreboard;
    router_model model;
    random_source random;
    packet packets[int];
    int next_id;

    packet arriving[PORT_COUNT][3];
    packet open_packet[PORT_COUNT][3];

    // link state as the pins show it
    bit input_alive[PORT_COUNT];
    bit port_alive[PORT_COUNT];
    longint down_cycle[PORT_COUNT];

    int flood_seen[int];
    int flood_total;
    int predicted_drops;
    int predicted_cuts[PORT_COUNT];
    longint data_flits_out[PORT_COUNT];

    function new(router_model model_handle, random_source random_handle);
      model = model_handle;
      random = random_handle;
      next_id = 1;
      for (int port = 0; port < PORT_COUNT; port++) begin
        input_alive[port] = 0;
        port_alive[port] = 0;
        down_cycle[port] = 0;
        predicted_cuts[port] = 0;
        data_flits_out[port] = 0;
      end
    endfunction

    function packet create(int source_port, int vc, node_t destination, int length);
      packet item;
      node_t source;
      item = new();
      item.id = next_id++;
      item.source_port = source_port;
      item.vc = vc;
      item.destination = destination;
      item.length = length;
      source = is_torus_port(source_port) ? next_node(model.node, source_port) : model.node;
      for (int index = 0; index < length; index++) begin
        logic [127:0] flit;
        flit = {random.next(), random.next(), random.next(), random.next()};
        if (index == 0) begin
          flit[11:0] = destination;
          flit[23:12] = source;
          flit[27:24] = 4'(length - 1);
          flit[29:28] = TYPE_DATA;
          flit[31:30] = 2'b00;
          flit[ID_LSB +: ID_WIDTH] = ID_WIDTH'(item.id);
        end
        item.flits.push_back(flit);
        item.flit_head.push_back(index == 0);
        item.flit_tail.push_back(index == length - 1);
      end
      packets[item.id] = item;
      return item;
    endfunction

    function packet create_control(int source_port, int vc, logic [127:0] flit);
      packet item;
      item = new();
      item.id = 0;
      item.control = 1;
      item.source_port = source_port;
      item.vc = vc;
      item.length = 1;
      item.flits.push_back(flit);
      item.flit_head.push_back(1);
      item.flit_tail.push_back(1);
      return item;
    endfunction

    // What the router samples at its input pins this edge
    function void input_beat(int port, beat_t beat, longint cycle);
      packet item;
      if (beat.valid && is_init(beat) && input_alive[port])
        void'(input_cut(port));
      if (!beat.valid || is_control(beat))
        return;
      if (beat.head && arriving[port][beat.vc] != null) begin
        arriving[port][beat.vc].marked_upstream = 1;
        arriving[port][beat.vc].upstream_mark = beat.flit;
        arriving[port][beat.vc] = null;
        return;
      end
      if (beat.head) begin
        if (is_link_down(beat) || beat.flit[30])
          return;
        if (!packets.exists(packet_number(beat.flit)))
          return;
        item = packets[packet_number(beat.flit)];
        if (item.must_not_appear)
          return;
        if (!input_alive[port]) begin
          item.may_lose = 1;
          return;
        end
        item.head_in_cycle = cycle;
        item.flits_in = 1;
        predict(item, port, int'(beat.vc));
        if (!beat.tail)
          arriving[port][beat.vc] = item;
        return;
      end
      item = arriving[port][beat.vc];
      if (item == null)
        return;
      item.flits_in++;
      if (beat.tail)
        arriving[port][beat.vc] = null;
    endfunction

    function void predict(packet item, int port, int vc);
      route_t route;
      route = model.predict(port, vc, item.destination);
      item.predicted = 1;
      if (route.drop) begin
        item.expect_drop = 1;
        predicted_drops++;
      end else begin
        item.allowed.push_back(route);
      end
    endfunction

    // The router's side of an input link went down with these packets half received
    function int input_cut(int port);
      int cuts;
      cuts = 0;
      for (int vc = 0; vc < 3; vc++)
        if (arriving[port][vc] != null) begin
          arriving[port][vc].cut_at_input = 1;
          arriving[port][vc].cut_cycle = bench_log::cycle;
          cuts++;
          arriving[port][vc] = null;
        end
      predicted_cuts[port] += cuts;
      return cuts;
    endfunction

    // Every packet inside the router may now be lost, as at a router reset
    function void forgive_all();
      foreach (packets[id]) begin
        packet item;
        item = packets[id];
        if (!item.delivered && item.head_in_cycle >= 0)
          item.may_lose = 1;
      end
      for (int port = 0; port < PORT_COUNT; port++)
        for (int vc = 0; vc < 3; vc++)
          arriving[port][vc] = null;
    endfunction

    // A head lost on a wire that went down
    function void lost_on_wire(beat_t beat);
      packet item;
      if (beat.valid && beat.head && packets.exists(packet_number(beat.flit))) begin
        item = packets[packet_number(beat.flit)];
        item.may_lose = 1;
      end
    endfunction

    function void set_alive(int port, bit alive, longint cycle);
      if (port_alive[port] && !alive)
        down_cycle[port] = cycle;
      port_alive[port] = alive;
    endfunction

    // What the router drives at its output pins this edge
    function void output_beat(int port, beat_t beat, longint cycle);
      packet item;
      int id;

      if (!port_alive[port]) begin
        if (cycle == down_cycle[port] + OUTPUT_GRACE)
          for (int vc = 0; vc < 3; vc++)
            if (open_packet[port][vc] != null) begin
              open_packet[port][vc].cut_at_output = 1;
              predicted_cuts[open_packet[port][vc].source_port]++;
              open_packet[port][vc] = null;
            end
        if (!beat.valid)
          return;
        if (cycle >= down_cycle[port] + OUTPUT_GRACE) begin
          bench_log::error($sformatf("%s sends a flit on a link that is down", port_name(port)));
          return;
        end
      end
      if (!beat.valid)
        return;

      if (is_control(beat)) begin
        if (!beat.tail || beat.vc != 0)
          bench_log::error($sformatf("%s sends a link init or acknowledgement that is not a single flit on VC 0",
                                     port_name(port)));
        return;
      end

      if (is_link_down(beat) && open_packet[port][beat.vc] == null) begin
        link_t link;
        link.node = beat.flit[43:32];
        link.dimension = beat.flit[45:44];
        if (!beat.tail || int'(beat.vc) != VC_ESCAPE || !is_torus_port(port))
          bench_log::error($sformatf("%s sends a link-down flit that is not a single flit on VC 2 of a torus port",
                                     port_name(port)));
        if (int'(beat.flit[50:48]) != port)
          bench_log::error($sformatf("%s sends a link-down flit whose leave port is %0d", port_name(port),
                                     beat.flit[50:48]));
        flood_seen[int'(link) * 8 + port]++;
        flood_total++;
        bench_log::note($sformatf("link-down flit for %s leaves on %s", link_name(link), port_name(port)));
        return;
      end

      data_flits_out[port]++;
      item = open_packet[port][beat.vc];

      // our own mark is the bare one, a mark from upstream is forwarded as it came
      if (beat.head && item != null) begin
        if (!beat.tail || beat.flit != (item.marked_upstream ? item.upstream_mark : MARK_FLIT))
          bench_log::error($sformatf("%s vc %0d: a head that is not a truncation mark interleaves with open %s",
                                     port_name(port), beat.vc, item.describe()));
        else if (!item.cut_at_input && !item.marked_upstream)
          bench_log::error($sformatf("%s vc %0d: truncation mark closes %s, which was not cut",
                                     port_name(port), beat.vc, item.describe()));
        item.marked = 1;
        open_packet[port][beat.vc] = null;
        return;
      end

      if (beat.head) begin
        if (beat.flit == MARK_FLIT) begin
          bench_log::error($sformatf("%s vc %0d: truncation mark with no open packet", port_name(port), beat.vc));
          return;
        end
        id = packet_number(beat.flit);
        if (!packets.exists(id)) begin
          bench_log::error($sformatf("%s vc %0d: head of unknown packet %0d", port_name(port), beat.vc, id));
          return;
        end
        item = packets[id];
        if (item.must_not_appear) begin
          bench_log::error($sformatf("%s: %s was sent while the router was in reset and must never leave",
                                     port_name(port), item.describe()));
          return;
        end
        if (item.head_out_cycle >= 0) begin
          bench_log::error($sformatf("%s vc %0d: %s leaves a second time", port_name(port), beat.vc,
                                     item.describe()));
          return;
        end
        if (item.cut_at_input && cycle > item.cut_cycle + OUTPUT_GRACE)
          bench_log::error($sformatf("%s: %s leaves although its input link was cut before its head left",
                                     port_name(port), item.describe()));
        if (item.expect_drop)
          bench_log::error($sformatf("%s vc %0d: %s leaves but must be dropped", port_name(port), beat.vc,
                                     item.describe()));
        else if (!item.allows(port, int'(beat.vc)))
          bench_log::error($sformatf("%s vc %0d: %s leaves here, expected%s", port_name(port), beat.vc,
                                     item.describe(), item.expectation()));
        if (beat.flit != item.flits[0])
          bench_log::error($sformatf("%s: head of %s is changed", port_name(port), item.describe()));
        item.out_port = port;
        item.out_vc = int'(beat.vc);
        item.head_out_cycle = cycle;
        item.flits_out = 1;
        if (!port_alive[port])
          item.lost_on_link = 1;
        if (beat.tail) begin
          item.delivered = 1;
        end else begin
          if (item.length == 1)
            bench_log::error($sformatf("%s: single-flit %s leaves without tail", port_name(port),
                                       item.describe()));
          open_packet[port][beat.vc] = item;
        end
        return;
      end

      if (item == null) begin
        bench_log::error($sformatf("%s vc %0d: body flit with no open packet", port_name(port), beat.vc));
        return;
      end
      if (item.flits_out >= item.flits.size() || beat.flit != item.flits[item.flits_out])
        bench_log::error($sformatf("%s vc %0d: flit %0d of %s is wrong or out of order", port_name(port),
                                   beat.vc, item.flits_out, item.describe()));
      item.flits_out++;
      if (!port_alive[port])
        item.lost_on_link = 1;
      if (beat.tail) begin
        if (item.flits_out != item.length)
          bench_log::error($sformatf("%s: tail of %s after %0d flits", port_name(port), item.describe(),
                                     item.flits_out));
        item.delivered = 1;
        open_packet[port][beat.vc] = null;
      end else if (item.flits_out >= item.length) begin
        bench_log::error($sformatf("%s: last flit of %s has no tail", port_name(port), item.describe()));
      end
    endfunction

    function int floods(link_t link, int port);
      int key;
      key = int'(link) * 8 + port;
      return flood_seen.exists(key) ? flood_seen[key] : 0;
    endfunction

    function bit idle();
      foreach (packets[id])
        if (!packets[id].control && packets[id].head_in_cycle >= 0 && !packets[id].delivered &&
            !packets[id].expect_drop && !packets[id].cut_at_input && !packets[id].cut_at_output &&
            !packets[id].lost_on_link && !packets[id].may_lose && !packets[id].marked)
          return 0;
      return 1;
    endfunction

    function int missing();
      int count;
      count = 0;
      foreach (packets[id])
        if (!packets[id].control && packets[id].head_in_cycle >= 0 && !packets[id].delivered &&
            !packets[id].expect_drop && !packets[id].cut_at_input && !packets[id].cut_at_output &&
            !packets[id].lost_on_link && !packets[id].may_lose && !packets[id].marked)
          count++;
      return count;
    endfunction

    function string summary();
      int delivered;
      int dropped;
      int cut;
      int lost;
      int flits;
      delivered = 0;
      dropped = 0;
      cut = 0;
      lost = 0;
      flits = 0;
      foreach (packets[id]) begin
        packet item;
        item = packets[id];
        if (item.control)
          continue;
        if (item.delivered) begin
          delivered++;
          flits += item.length;
        end else if (item.expect_drop)
          dropped++;
        else if (item.cut_at_input || item.cut_at_output || item.marked)
          cut++;
        else
          lost++;
      end
      return $sformatf("%0d packets delivered (%0d flits), %0d dropped, %0d cut, %0d lost to resets or dead links, %0d link-down flits seen",
                       delivered, flits, dropped, cut, lost, flood_total);
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      foreach (packets[id]) begin
        packet item;
        item = packets[id];
        if (!item.control && item.head_in_cycle >= 0 && !item.delivered && !item.expect_drop &&
            !item.cut_at_input && !item.cut_at_output && !item.lost_on_link && !item.may_lose && !item.marked &&
            shown < 8) begin
          shown++;
          bench_log::note($sformatf("missing: %s, in at cycle %0d, %0d of its flits in, %0d out, expected%s",
                                    item.describe(), item.head_in_cycle, item.flits_in, item.flits_out,
                                    item.expectation()));
        end
      end
    endfunction

    function void final_check();
      int reported;
      reported = 0;
      foreach (packets[id]) begin
        packet item;
        item = packets[id];
        if (item.control || item.must_not_appear || item.may_lose)
          continue;
        if (item.head_in_cycle < 0) begin
          bench_log::error($sformatf("%s never reached the router", item.describe()));
          continue;
        end
        if (item.delivered || item.expect_drop || item.cut_at_output || item.lost_on_link)
          continue;

        if (item.cut_at_input || item.marked_upstream) begin
          if (item.head_out_cycle >= 0 && !item.marked)
            bench_log::error($sformatf("cut %s left without a truncation mark", item.describe()));
          continue;
        end
        if (reported++ < 10)
          bench_log::error($sformatf("%s was not delivered, expected%s", item.describe(), item.expectation()));
      end
      for (int port = 0; port < PORT_COUNT; port++)
        for (int vc = 0; vc < 3; vc++)
          if (open_packet[port][vc] != null)
            bench_log::error($sformatf("%s vc %0d: %s is still open at the end", port_name(port), vc,
                                       open_packet[port][vc].describe()));
    endfunction
  endclass

  // A neighbouring router or network interface, with its side of the link

  localparam int SEND_DOWN = 0;
  localparam int SEND_WAIT_ACK = 1;
  localparam int SEND_UP = 2;

  class neighbour;
    int port;
    bit local_port;
    scoreboard board;
    random_source random;
    longint cycle;

    // link and the views of its two ends
    bit wire_up;
    bit dut_link_up;
    bit view_up;
    bit active;
    bit router_end_was_up;
    bit far_end_was_up;
    bit router_end_down;
    bit far_end_down;
    int link_latency;
    beat_t to_router[LINK_LATENCY_MAX];
    beat_t from_router[LINK_LATENCY_MAX];

    // sending side
    int send_state;
    logic [7:0] init_sequence;
    int init_timer;
    int inits_sent;
    int second_init_delay;
    int credits[3];
    // cycles from taking a credit in to spending it
    int credit_delay;
    time_queue credit_due[3];
    packet_queue queue[3];
    packet current[3];
    int current_index[3];
    int last_vc;
    int gap_percent;
    bit pause;
    beat_t raw[$];

    // receiving side
    bit received_init;
    int inits_received;
    logic [7:0] epoch_sequence;
    bit credits_flow;
    int pending_credits[3];
    int occupancy[3];
    int outstanding[3];
    time_queue release_time[3];
    int release_min;
    int release_max;
    bit hold_credits;
    int first_ack_delay;
    beat_t control_beats[$];
    longint control_times[$];

    function new(int port_number, scoreboard board_handle, longint unsigned seed);
      port = port_number;
      local_port = port_number == PORT_LOCAL;
      board = board_handle;
      random = new(seed);
      wire_up = 1;
      dut_link_up = 1;
      view_up = 1;
      active = 0;
      router_end_was_up = 1;
      far_end_was_up = 1;
      router_end_down = 0;
      far_end_down = 0;
      link_latency = 2;
      for (int stage = 0; stage < LINK_LATENCY_MAX; stage++) begin
        to_router[stage] = idle_beat();
        from_router[stage] = idle_beat();
      end
      credit_delay = 0;
      send_state = SEND_DOWN;
      init_sequence = 8'(random.next());
      release_min = 2;
      release_max = 2;
      first_ack_delay = 0;
      second_init_delay = 0;
      gap_percent = 0;
      last_vc = 0;
      for (int vc = 0; vc < 3; vc++) begin
        queue[vc] = new();
        credit_due[vc] = new();
        release_time[vc] = new();
        credits[vc] = 0;
        current[vc] = null;
        current_index[vc] = 0;
        pending_credits[vc] = 0;
        occupancy[vc] = 0;
        outstanding[vc] = 0;
      end
    endfunction

    function string name();
      return port_name(port);
    endfunction

    function void send(packet item);
      queue[item.vc].push(item);
    endfunction

    // Packets still waiting here will never be sent
    function void withdraw();
      for (int vc = 0; vc < 3; vc++)
        while (queue[vc].size() > 0) begin
          packet item;
          item = queue[vc].pop();
          item.may_lose = 1;
        end
    endfunction

    // Sent whatever the link state, as a neighbour that ignores out_ready would
    function void force_beat(beat_t beat);
      raw.push_back(beat);
    endfunction

    function int queued();
      int count;
      count = 0;
      for (int vc = 0; vc < 3; vc++)
        count += queue[vc].size() + int'(current[vc] != null);
      return count;
    endfunction

    function bit brought_up();
      return active && send_state == SEND_UP && received_init && credits_flow;
    endfunction

    function bit credits_home();
      for (int vc = 0; vc < 3; vc++)
        if (credits[vc] != (local_port && vc == VC_ESCAPE ? 0 : buffer_slots(vc)))
          return 0;
      return 1;
    endfunction

    // Cut the physical link: everything on the wire is lost
    function void set_wire(bit up);
      if (wire_up && !up) begin
        for (int stage = 0; stage < LINK_LATENCY_MAX; stage++) begin
          board.lost_on_wire(to_router[stage]);
          to_router[stage] = idle_beat();
          from_router[stage] = idle_beat();
        end
      end
      wire_up = up;
    endfunction

    // Lengthening a link puts quiet stages ahead of the beats on it, and the router's ready carries on
    // through them. Shorten a link only when nothing is on it, because its last stages are dropped.
    function void set_link_latency(int cycles);
      for (int stage = link_latency; stage < cycles; stage++) begin
        to_router[stage] = idle_beat();
        from_router[stage] = idle_beat();
        from_router[stage].ready = from_router[link_latency - 1].ready;
      end
      link_latency = cycles;
    endfunction

    // Replace the rest of the packet being sent on this VC by a truncation mark
    function void close_with_mark(int vc);
      close_with_flit(vc, MARK_FLIT);
    endfunction

    function void close_with_flit(int vc, logic [127:0] mark);
      packet item;
      item = current[vc];
      if (item == null)
        return;
      while (item.flits.size() > current_index[vc]) begin
        void'(item.flits.pop_back());
        void'(item.flit_head.pop_back());
        void'(item.flit_tail.pop_back());
      end
      item.flits.push_back(mark);
      item.flit_head.push_back(1);
      item.flit_tail.push_back(1);
      item.pause_after = -1;
    endfunction

    // Bring-up again in mid-traffic. The packets being sent are given up, and the init cuts them
    // at the router.
    function void restart();
      for (int vc = 0; vc < 3; vc++) begin
        credits[vc] = 0;
        while (credit_due[vc].size() > 0)
          void'(credit_due[vc].pop());
        current[vc] = null;
        current_index[vc] = 0;
      end
      inits_sent = 0;
      send_state = SEND_WAIT_ACK;
      queue_init();
    endfunction

    // The link controllers promise that once either end reports the link down, neither end
    // reports it up again until both have. A test that breaks this is wrong, not the router.
    function void check_link_views();
      if (!dut_link_up)
        router_end_down = 1;
      if (!view_up)
        far_end_down = 1;
      if (((dut_link_up && !router_end_was_up) || (view_up && !far_end_was_up)) &&
          !(router_end_down && far_end_down))
        bench_log::error($sformatf("test setup: %s link reported up at one end before both ends saw it down",
                                   name()));
      if (dut_link_up && view_up) begin
        router_end_down = 0;
        far_end_down = 0;
      end
      router_end_was_up = dut_link_up;
      far_end_was_up = view_up;
    endfunction

    function void link_change(bit now_active);
      control_beats.delete();
      control_times.delete();
      for (int vc = 0; vc < 3; vc++) begin
        credits[vc] = 0;
        while (credit_due[vc].size() > 0)
          void'(credit_due[vc].pop());
        pending_credits[vc] = 0;
        outstanding[vc] = 0;
        if (current[vc] != null)
          current[vc].may_lose = 1;
        current[vc] = null;
        current_index[vc] = 0;
      end
      received_init = 0;
      credits_flow = 0;
      inits_received = 0;
      inits_sent = 0;
      if (now_active) begin
        send_state = SEND_WAIT_ACK;
        queue_init();
      end else begin
        send_state = SEND_DOWN;
      end
    endfunction

    function void queue_init();
      init_sequence++;
      control_beats.push_back(make_control(TYPE_INIT, init_sequence));
      control_times.push_back(cycle);
      init_timer = 0;
    endfunction

    function beat_t make_control(logic [1:0] flit_type, logic [7:0] sequence_number);
      beat_t beat;
      beat = idle_beat();
      beat.valid = 1;
      beat.flit = control_flit(flit_type, sequence_number);
      beat.head = 1;
      beat.tail = 1;
      return beat;
    endfunction

    function void take_credit(int vc);
      credits[vc]++;
      if (credits[vc] > buffer_slots(vc))
        bench_log::error($sformatf("%s: router returns more VC %0d credits than the buffer holds", name(), vc));
    endfunction

    function void receive(beat_t beat);
      logic [1:0] flit_type;

      for (int vc = 0; vc < 3; vc++)
        if (beat.credit[vc]) begin
          if (local_port && vc == VC_ESCAPE)
            bench_log::error("the local port returns a VC 2 credit");
          if (send_state == SEND_UP && credit_delay > 0)
            credit_due[vc].push(cycle + longint'(credit_delay));
          else if (send_state == SEND_UP)
            take_credit(vc);
        end

      if (!beat.valid)
        return;
      flit_type = beat.flit[29:28];

      if (is_control(beat)) begin
        if (flit_type == TYPE_INIT) begin
          int delay;
          delay = inits_received == 0 ? first_ack_delay : 0;
          inits_received++;
          received_init = 1;
          epoch_sequence = beat.flit[39:32];
          credits_flow = 0;
          for (int vc = 0; vc < 3; vc++) begin
            pending_credits[vc] = buffer_slots(vc) - occupancy[vc];
            outstanding[vc] = 0;
          end
          control_beats.push_back(make_control(TYPE_ACK, beat.flit[39:32]));
          control_times.push_back(cycle + longint'(delay));
        end else if (send_state == SEND_WAIT_ACK && beat.flit[39:32] == init_sequence) begin
          send_state = SEND_UP;
          if (beat.credit != 0)
            bench_log::error($sformatf("%s: router returns a credit together with its acknowledgement", name()));
        end
        return;
      end

      if (!received_init) begin
        bench_log::error($sformatf("%s: router sends a flit before link init", name()));
        return;
      end
      if (outstanding[beat.vc] <= 0)
        bench_log::error($sformatf("%s: router sends a VC %0d flit without a credit", name(), beat.vc));
      outstanding[beat.vc]--;
      occupancy[beat.vc]++;
      if (occupancy[beat.vc] > buffer_slots(int'(beat.vc)))
        bench_log::error($sformatf("%s: VC %0d buffer overflows", name(), beat.vc));
      release_time[beat.vc].push(cycle + longint'(random.range(release_min, release_max)));
    endfunction

    function beat_t next_data();
      beat_t beat;
      int vc;
      packet item;
      beat = idle_beat();
      if (send_state != SEND_UP || pause || random.chance(gap_percent))
        return beat;
      for (int offset = 1; offset <= 3; offset++) begin
        vc = (last_vc + offset) % 3;
        if (credits[vc] == 0)
          continue;
        if (current[vc] == null) begin
          if (queue[vc].size() == 0)
            continue;
          current[vc] = queue[vc].pop();
          current_index[vc] = 0;
        end
        item = current[vc];
        if (item.pause_after >= 0 && current_index[vc] > item.pause_after)
          continue;
        beat.valid = 1;
        beat.flit = item.flits[current_index[vc]];
        beat.vc = 2'(vc);
        beat.head = item.flit_head[current_index[vc]];
        beat.tail = item.flit_tail[current_index[vc]];
        credits[vc]--;
        current_index[vc]++;
        if (current_index[vc] == item.flits.size())
          current[vc] = null;
        last_vc = vc;
        return beat;
      end
      return beat;
    endfunction

    // One router clock edge: returns what drives the router's input pins now
    function beat_t clock(beat_t router_side, longint now);
      beat_t arriving;
      beat_t drive;
      beat_t sent;
      bit now_active;
      int chosen;

      cycle = now;
      arriving = from_router[link_latency - 1];
      drive = to_router[link_latency - 1];
      for (int stage = link_latency - 1; stage > 0; stage--)
        from_router[stage] = from_router[stage - 1];
      from_router[0] = wire_up ? router_side : idle_beat();

      now_active = wire_up && view_up && arriving.ready;
      if (now_active != active)
        link_change(now_active);
      active = now_active;

      if (active)
        receive(arriving);

      // credits through our own pipeline
      for (int vc = 0; vc < 3; vc++)
        while (credit_due[vc].size() > 0 && credit_due[vc].front() <= cycle) begin
          void'(credit_due[vc].pop());
          take_credit(vc);
        end

      // free slots of our own buffer
      for (int vc = 0; vc < 3; vc++)
        while (release_time[vc].size() > 0 && release_time[vc].front() <= cycle) begin
          void'(release_time[vc].pop());
          occupancy[vc]--;
          if (received_init)
            pending_credits[vc]++;
        end

      sent = idle_beat();
      if (active) begin
        if (send_state == SEND_WAIT_ACK) begin
          init_timer++;
          if (init_timer >= INIT_PATIENCE ||
              (second_init_delay > 0 && inits_sent == 1 && init_timer == second_init_delay))
            queue_init();
        end

        if (credits_flow && !hold_credits)
          for (int vc = 0; vc < 3; vc++)
            if (pending_credits[vc] > 0) begin
              sent.credit[vc] = 1;
              pending_credits[vc]--;
              outstanding[vc]++;
            end

        chosen = -1;
        foreach (control_times[i])
          if (control_times[i] <= cycle && (chosen < 0 || control_times[i] < control_times[chosen]))
            chosen = i;
        if (chosen >= 0) begin
          beat_t control;
          control = control_beats[chosen];
          control_beats.delete(chosen);
          control_times.delete(chosen);
          sent.valid = 1;
          sent.flit = control.flit;
          sent.head = 1;
          sent.tail = 1;
          sent.vc = 0;
          if (control.flit[29:28] == TYPE_INIT) begin
            inits_sent++;
            init_timer = 0;
          end else if (control.flit[39:32] == epoch_sequence) begin
            credits_flow = 1;
          end
        end else begin
          beat_t data;
          data = next_data();
          sent.valid = data.valid;
          sent.flit = data.flit;
          sent.vc = data.vc;
          sent.head = data.head;
          sent.tail = data.tail;
        end
      end

      if (raw.size() > 0 && !sent.valid) begin
        beat_t forced;
        forced = raw.pop_front();
        sent.valid = forced.valid;
        sent.flit = forced.flit;
        sent.vc = forced.vc;
        sent.head = forced.head;
        sent.tail = forced.tail;
      end

      for (int stage = link_latency - 1; stage > 0; stage--)
        to_router[stage] = to_router[stage - 1];
      to_router[0] = wire_up ? sent : idle_beat();
      return wire_up ? drive : idle_beat();
    endfunction
  endclass

endpackage
