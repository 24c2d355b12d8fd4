// Input port: flits from the pins are classified in the input register, written into
// their VC's region of the buffer and, for a new head, looked up in the port's route
// table, whose result is kept in flops beside the entry. Each VC keeps copies of its
// front entry and of the entry behind it in flops, together with its request flags,
// all formed a cycle ahead with the late switch grant as the last select, so the
// allocators see flops and a few gates only.
module rtr_input_port
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_mode,

  input  logic [FLIT_WIDTH-1:0]   in_flit,
  input  logic                    in_valid,
  input  logic [1:0]              in_vc,
  input  logic                    in_head,
  input  logic                    in_tail,
  output logic [NUM_VCS-1:0]      out_credit,
  input  logic                    link_up,
  input  logic                    link_enable,
  input  logic                    router_open,
  input  logic [11:0]             node_id,
  input  logic [5:0]              usable,

  input  logic                    rewrite_busy_next,
  input  logic                    table_write,
  input  logic [7:0]              table_write_addr,
  input  logic [TABLE_WIDTH-1:0]  table_write_data,
  input  logic                    access_request,
  input  logic                    access_write,
  input  logic [7:0]              access_addr,
  input  logic [TABLE_WIDTH-1:0]  access_write_data,
  output logic                    access_done,
  output logic [TABLE_WIDTH-1:0]  access_read_data,

  output logic                    init_seen,
  output logic                    ack_seen,
  output logic [7:0]              seen_sequence,
  input  logic                    ack_sent,
  output logic                    link_down_seen,
  output logic [13:0]             link_down_id,

  output logic [NUM_VCS-1:0]      va_request,
  output logic [NUM_VCS-1:0][2:0] va_request_port,
  output logic [NUM_VCS-1:0][1:0] va_request_vc,
  output logic [NUM_VCS-1:0]      va_release,
  output logic [NUM_VCS-1:0]      front_is_tail,
  input  logic [NUM_VCS-1:0]      vc_owned,
  output logic [NUM_VCS-1:0]      sa_request,
  output logic [NUM_VCS-1:0][2:0] sa_request_port,
  output logic [NUM_VCS-1:0][1:0] sa_request_vc,
  input  logic                    sa_grant,
  input  logic [1:0]              sa_grant_vc,

  output logic                    br_valid,
  output logic                    br_drain,
  output logic [2:0]              br_port,
  output logic [1:0]              br_vc,
  output logic                    br_head,
  output logic                    br_tail,
  output logic [FLIT_WIDTH-1:0]   br_flit,
  output logic                    br_phase,
  output logic [NUM_VCS-1:0]      stranded,
  input  logic [NUM_VCS-1:0]      drain_start,

  input  logic                    inject_valid,
  input  logic [FLIT_WIDTH-1:0]   inject_flit,
  input  logic                    inject_head,
  input  logic                    inject_tail,
  input  logic                    inject_phase,
  output logic                    inject_accept,

  output logic [2:0]              cut_count,
  output logic [1:0]              drop_count
);

  localparam bit LOCAL = PORT == PORT_LOC;

  // VC 2 arrivals on xn, yn and zn travel in the positive direction.
  localparam bit ESCAPE_POSITIVE = PORT % 2 == 1;

  // A stranded packet is looked up again only after the rewrite has been idle this
  // many cycles, so the fault map can start its rewrite and the re-inject unit can
  // claim the packet first.
  localparam int STRANDED_WAIT = 8;

  // Route compute marks a flood flit whose leave port has gone with VC 3 on port 7.
  // It is dropped like an unreachable packet but not counted as one.
  localparam logic [1:0] QUIET_DROP_VC = 2'd3;

  localparam logic [FLIT_WIDTH-1:0] MARK_FLIT = FLIT_WIDTH'(1) << MARK_BIT;

  function automatic int region_base(input int vc);
    return vc == 0 ? VC0_BASE : vc == 1 ? VC1_BASE : VC2_BASE;
  endfunction

  function automatic int region_slots(input int vc);
    return vc == 0 ? VC0_SLOTS : vc == 1 ? VC1_SLOTS : VC2_SLOTS;
  endfunction

  function automatic int region_of(input int entry);
    return entry < VC1_BASE ? 0 : entry < VC2_BASE ? 1 : 2;
  endfunction

  // flags and route of one buffer entry
  typedef struct packed {
    logic       head;
    logic       tail;
    logic       mark;
    logic       valid;
    logic [4:0] route;
  } entry_t;

  // an entry after this cycle's route write and buffer write
  function automatic entry_t refresh(input entry_t current, input logic routed, input logic [4:0] route,
                                     input logic written, input entry_t arriving);
    entry_t result;
    result = current;
    if (routed) begin
      result.valid = 1'b1;
      result.route = route;
    end
    if (written) begin
      result = arriving;
    end
    return result;
  endfunction

  // the local port always usable, port 7 never
  logic [7:0] port_usable;

  assign port_usable = {1'b0, 1'b1, usable};

  // input register
  logic [FLIT_WIDTH-1:0] in_flit_q;
  logic                  in_valid_q;
  logic [1:0]            in_vc_q;
  logic [NUM_VCS-1:0]    vc_hit;
  logic                  in_head_q;
  logic                  in_tail_q;
  logic                  in_phase_q;
  logic                  link_up_q;
  logic                  inject_take;

  // link state of the receive side
  logic                  active;
  logic                  active_q;
  logic                  run;
  logic                  returns_enabled;
  logic                  link_cut;
  logic                  link_cut_q;
  logic                  cut_init_q;

  // arriving flit
  logic [1:0]            in_type;
  logic                  in_mark;
  logic                  internal_flit;
  logic                  control_flit;
  logic                  accepted;
  logic                  selected_open;
  logic                  selected_discard;
  logic                  link_down_flit;
  logic                  write_flit;
  logic                  write_new_head;
  logic                  write_tail;
  logic                  write_mark;
  logic                  discard_credit;
  logic                  discard_end;
  logic [5:0]            write_address;
  logic [4:0]            write_index;
  entry_t                arriving;

  // per-VC state seen by the port
  logic [NUM_VCS-1:0]      vc_write;
  logic [NUM_VCS-1:0]      vc_open;
  logic [NUM_VCS-1:0]      vc_discard;
  logic [NUM_VCS-1:0]      vc_draining;
  logic [NUM_VCS-1:0]      vc_draining_next;
  logic [NUM_VCS-1:0]      vc_mark_pending;
  logic [NUM_VCS-1:0]      vc_read_head;
  logic [NUM_VCS-1:0]      vc_read_tail;
  logic [NUM_VCS-1:0]      vc_read_phase;
  logic [NUM_VCS-1:0][4:0] vc_packet_route;
  logic [NUM_VCS-1:0][5:0] vc_read_address;
  logic [NUM_VCS-1:0][4:0] vc_read_pointer;
  logic [NUM_VCS-1:0][5:0] vc_write_address;
  logic [NUM_VCS-1:0][4:0] vc_write_pointer;
  logic [NUM_VCS-1:0]      vc_unrouted;
  logic [NUM_VCS-1:0]      vc_want_relookup;
  logic [NUM_VCS-1:0]      vc_stranded;
  logic [NUM_VCS-1:0]      vc_cut;
  logic [NUM_VCS-1:0]      vc_cut_behind;
  logic [NUM_VCS-1:0]      vc_drop;
  logic [NUM_VCS-1:0]      vc_credit_return;
  logic                    escape_room;
  logic [NUM_VCS-1:0]      owned_q;

  // per-entry flags and routes
  logic [BUFFER_DEPTH-1:0]      entry_head;
  logic [BUFFER_DEPTH-1:0]      entry_tail;
  logic [BUFFER_DEPTH-1:0]      entry_mark;
  logic [BUFFER_DEPTH-1:0]      entry_valid;
  logic [BUFFER_DEPTH-1:0][4:0] entry_route;
  logic [BUFFER_DEPTH-1:0]      entry_written;
  logic [BUFFER_DEPTH-1:0]      entry_routed;
  logic                         flag_clock;
  logic                         route_clock;

  // buffer read
  logic                    drain_active;
  logic                    drain_active_next;
  logic [NUM_VCS-1:0]      grant_select;
  logic [NUM_VCS-1:0]      read_select;
  logic                    buffer_read_enable;
  logic [5:0]              buffer_read_address;
  logic [FLIT_WIDTH-1:0]   buffer_read_data;
  logic                    read_valid_q;
  logic                    read_drain_q;
  logic                    read_mark_q;
  logic                    read_head_q;
  logic                    read_tail_q;
  logic                    read_phase_q;
  logic [4:0]              read_route_q;

  // repeated lookup
  logic                    relookup_start;
  logic [1:0]              relookup_pick;
  logic [1:0]              relookup_vc_q;
  logic [NUM_VCS-1:0]      peek_select_q;
  logic                    peek_q;
  logic                    lookup_q;
  logic                    relookup_hold;

  // stranded packets looked up again
  logic                    rewrite_busy;
  logic [2:0]              stranded_wait;
  logic                    any_stranded;
  logic [NUM_VCS-1:0]      clear_pick;
  logic [NUM_VCS-1:0]      clear_pick_q;
  logic [NUM_VCS-1:0]      stranded_clear;

  // route table port
  logic                    access_busy;
  logic                    access_ready;
  logic                    access_read_q;
  logic [4:0]              access_wait;
  logic                    access_urgent;
  logic                    access_first;
  logic                    head_arriving;
  logic                    table_lookup;
  logic                    table_relookup;
  logic                    table_access;
  logic                    table_enable;
  logic                    table_write_enable;
  logic [7:0]              table_address;
  logic [TABLE_WIDTH-1:0]  table_data;
  logic [TABLE_WIDTH-1:0]  table_read_data;
  logic                    access_clock;

  // route compute stage
  logic                    rc_valid;
  logic [4:0]              rc_index;
  logic [1:0]              rc_vc;
  logic [11:0]             rc_dest;
  logic                    rc_phase;
  logic                    rc_link_down;
  logic [2:0]              rc_leave_port;
  logic                    rc_write;
  logic [2:0]              route_port;
  logic [1:0]              route_vc;

  // Input register, with internal flits on the local port. The network interface never
  // sends on VC 2, so such a flit is dropped here and returns no credit.
  assign inject_take = LOCAL && !in_valid && inject_valid && !inject_accept && escape_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      inject_accept <= 1'b0;
    end else begin
      in_valid_q <= (in_valid && !(LOCAL && in_vc == 2'(VC_ESCAPE))) || inject_take;
      inject_accept <= inject_take;
    end
    in_flit_q <= LOCAL && !in_valid ? inject_flit : in_flit;
    in_vc_q <= LOCAL && !in_valid ? 2'(VC_ESCAPE) : in_vc;
    for (int v = 0; v < NUM_VCS; v++) begin
      vc_hit[v] <= LOCAL && !in_valid ? v == VC_ESCAPE : in_vc == 2'(v);
    end
    in_head_q <= LOCAL && !in_valid ? inject_head : in_head;
    in_tail_q <= LOCAL && !in_valid ? inject_tail : in_tail;
    in_phase_q <= LOCAL ? inject_phase : ESCAPE_POSITIVE;
  end

  // link bring-up
  assign active = link_up_q && link_enable && router_open;

  assign in_type = in_flit_q[TYPE_LSB +: 2];
  assign in_mark = in_flit_q[MARK_BIT];
  assign internal_flit = LOCAL && in_vc_q == 2'(VC_ESCAPE);
  assign control_flit = in_valid_q && in_head_q && in_type[1] && !internal_flit;

  assign init_seen = control_flit && !in_type[0] && active;
  assign ack_seen = control_flit && in_type[0];
  assign seen_sequence = in_flit_q[SEQUENCE_LSB +: SEQUENCE_WIDTH];

  assign link_cut = (active_q && !active) || init_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q <= 1'b0;
      active_q <= 1'b0;
      run <= 1'b0;
      returns_enabled <= 1'b0;
      link_cut_q <= 1'b0;
      cut_init_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
      active_q <= active;
      run <= active && (run || init_seen);
      returns_enabled <= active && !init_seen && (returns_enabled || ack_sent);
      link_cut_q <= link_cut;
      cut_init_q <= init_seen;
    end
  end

  // classification of the arriving flit
  assign accepted = in_valid_q && !control_flit && (internal_flit || (run && active));

  assign selected_open = |(vc_hit & vc_open);
  assign selected_discard = |(vc_hit & vc_discard);
  assign link_down_flit = !LOCAL && in_head_q && !in_mark && in_type == TYPE_LINK_DOWN && vc_hit[VC_ESCAPE];

  assign write_flit = accepted && |vc_hit && !selected_discard
                      && (selected_open || (in_head_q && !in_mark && !link_down_flit));
  assign write_new_head = write_flit && !selected_open;
  assign write_tail = write_flit && (in_tail_q || (selected_open && in_head_q));
  assign write_mark = write_flit && selected_open && in_head_q;
  assign discard_credit = accepted && |vc_hit && !write_flit && !internal_flit;
  assign discard_end = selected_discard && (in_tail_q || (in_head_q && in_mark));

  assign link_down_seen = accepted && !selected_discard && !selected_open && link_down_flit;
  assign link_down_id = {in_flit_q[LINK_DIM_LSB +: 2], in_flit_q[LINK_NODE_LSB +: 12]};

  assign vc_write = {NUM_VCS{write_flit}} & vc_hit;

  // Fields in declaration order (head, tail, mark, valid, route). Icarus rejects an assignment
  // pattern on a continuous assign.
  assign arriving = {write_new_head, write_tail, write_mark, 1'b0, 5'd0};

  always_comb begin
    write_address = '0;
    write_index = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      write_address |= vc_hit[v] ? vc_write_address[v] : 6'd0;
      write_index |= vc_hit[v] ? vc_write_pointer[v] : 5'd0;
    end
  end

  // buffer read
  assign drain_active = |vc_draining;
  assign drain_active_next = |vc_draining_next;

  // The switch grant arrives late in the cycle, so the read address is a flat AND-OR
  // of the three registered read addresses. A peek or a drain never meets a grant,
  // because both hold every switch request of the port.
  always_comb begin
    buffer_read_address = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      grant_select[v] = sa_grant && sa_grant_vc == 2'(v);
      read_select[v] = grant_select[v] || peek_select_q[v] || (vc_draining[v] && !peek_q);
      buffer_read_address |= read_select[v] ? vc_read_address[v] : 6'd0;
    end
  end

  assign buffer_read_enable = sa_grant || peek_q || drain_active;

  rtr_sram_buffer u_buffer (
    .clk           (clk),
    .write_enable  (write_flit),
    .write_address (write_address),
    .write_data    (in_flit_q),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_drain_q <= 1'b0;
      read_mark_q <= 1'b0;
      read_head_q <= 1'b0;
      read_tail_q <= 1'b0;
      read_phase_q <= 1'b0;
      read_route_q <= '0;
    end else begin
      read_valid_q <= sa_grant;
      read_drain_q <= drain_active && !peek_q;
      read_mark_q <= |(grant_select & vc_mark_pending);
      read_head_q <= |(read_select & vc_read_head);
      read_tail_q <= |(read_select & vc_read_tail);
      read_phase_q <= |(read_select & vc_read_phase);
      read_route_q <= '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (read_select[v]) begin
          read_route_q <= vc_packet_route[v];
        end
      end
    end
  end

  // BR register
  always_ff @(posedge clk) begin
    if (reset) begin
      br_valid <= 1'b0;
      br_drain <= 1'b0;
      br_port <= '0;
      br_vc <= '0;
      br_head <= 1'b0;
      br_tail <= 1'b0;
      br_phase <= 1'b0;
    end else begin
      br_valid <= read_valid_q;
      br_drain <= read_drain_q;
      br_port <= read_route_q[4:2];
      br_vc <= read_route_q[1:0];
      br_head <= read_head_q;
      br_tail <= read_tail_q;
      br_phase <= read_phase_q;
    end
    br_flit <= read_mark_q ? MARK_FLIT : buffer_read_data;
  end

  // repeated lookup: peek at the front head, then read the table from the read data
  always_comb begin
    relookup_pick = 2'd0;
    for (int v = NUM_VCS - 1; v >= 0; v--) begin
      if (vc_want_relookup[v]) begin
        relookup_pick = 2'(v);
      end
    end
  end

  assign relookup_start = !peek_q && !lookup_q && |vc_want_relookup
                          && !rewrite_busy && !drain_active && !link_cut_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      peek_q <= 1'b0;
      peek_select_q <= '0;
      lookup_q <= 1'b0;
      relookup_vc_q <= '0;
    end else begin
      peek_q <= relookup_start;
      for (int v = 0; v < NUM_VCS; v++) begin
        peek_select_q[v] <= relookup_start && relookup_pick == 2'(v);
      end
      lookup_q <= peek_q && !link_cut_q;
      if (relookup_start) begin
        relookup_vc_q <= relookup_pick;
      end
    end
  end

  // Each port keeps its own copy of the rewrite flag, so that the stall reaches the
  // route and release logic from a nearby flop. keep stops synthesis from merging the
  // seven copies into one.
  (* keep *)
  always_ff @(posedge clk) begin
    rewrite_busy <= rewrite_busy_next;
  end

  // Stranded packets not drained. The VC to clear is picked a cycle ahead and cleared
  // only if it is still stranded and no drain has started on it meanwhile.
  assign any_stranded = |vc_stranded;

  always_comb begin
    clear_pick = '0;
    if (any_stranded && !rewrite_busy && stranded_wait == 3'(STRANDED_WAIT - 1)) begin
      for (int v = NUM_VCS - 1; v >= 0; v--) begin
        if (vc_stranded[v] && !drain_start[v]) begin
          clear_pick = NUM_VCS'(1) << v;
        end
      end
    end
  end

  assign stranded_clear = clear_pick_q & vc_stranded & ~drain_start & {NUM_VCS{!rewrite_busy}};

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pick_q <= '0;
    end else begin
      clear_pick_q <= clear_pick;
    end
    if (reset || !any_stranded || rewrite_busy || |clear_pick) begin
      stranded_wait <= '0;
    end else if (stranded_wait != 3'(STRANDED_WAIT - 1)) begin
      stranded_wait <= stranded_wait + 3'd1;
    end
  end

  // Table port: a rewrite owns it, then a head in BW, a repeated lookup and an AHB
  // access, except that an access which has waited its patience goes first. The
  // address is chosen from the input register before the flit is classified, so a
  // repeated lookup or an access also waits for any head that turns out not to be
  // written.
  assign access_busy = access_read_q || access_done;
  assign access_ready = access_request && !access_busy;
  assign access_urgent = access_wait == 5'(TABLE_ACCESS_PATIENCE);
  assign access_first = access_urgent && access_ready;
  assign head_arriving = in_valid_q && in_head_q;

  assign table_relookup = !rewrite_busy && lookup_q && !access_first && !head_arriving;
  assign table_lookup = !rewrite_busy && write_new_head && !access_first;
  assign table_access = !rewrite_busy && access_ready && (access_urgent || (!head_arriving && !lookup_q));

  always_comb begin
    table_enable = table_lookup || table_relookup || table_access;
    table_write_enable = table_access && access_write;
    table_address = access_addr;
    table_data = access_write_data;
    if (rewrite_busy) begin
      table_enable = table_write;
      table_write_enable = 1'b1;
      table_address = table_write_addr;
      table_data = table_write_data;
    end else if (access_first) begin
      table_address = access_addr;
    end else if (head_arriving) begin
      table_address = in_flit_q[DEST_LSB + 4 +: 8];
    end else if (lookup_q) begin
      table_address = buffer_read_data[DEST_LSB + 4 +: 8];
    end
  end

  rtr_sram_table u_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_wait <= '0;
      access_read_q <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (!access_ready || table_access) begin
        access_wait <= '0;
      end else if (!access_urgent) begin
        access_wait <= access_wait + 5'd1;
      end
      access_read_q <= table_access && !access_write;
      access_done <= (table_access && access_write) || access_read_q;
    end
  end

  // A repeated lookup that gave way to a head holds back the port's credits until one
  // gets the table. Under a head in every cycle it would otherwise displace the next
  // lookup each time, so the neighbour must run out of credits to leave a free cycle.
  always_ff @(posedge clk) begin
    if (reset || table_relookup || !(|vc_unrouted) || rewrite_busy || link_cut_q) begin
      relookup_hold <= 1'b0;
    end else if (lookup_q && head_arriving) begin
      relookup_hold <= 1'b1;
    end
  end

  // The bank gates see an early clock, so their enables come straight from flops: any flit
  // in the input register, or any route result, opens them, and the entries keep their own
  // write enables. Their reset term has a flop of its own, away from the reset's fan-out.
  // No register behind them is reset, so one cycle of delay there changes nothing.
  logic gate_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    gate_reset <= reset;
  end

  rtr_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_read_q || gate_reset),
    .test_enable (scan_mode),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_read_data <= table_read_data;
  end

  // Route compute stage. Its operands follow the table address and count only with
  // rc_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= table_lookup || table_relookup;
    end
    if (lookup_q && !head_arriving) begin
      rc_index <= vc_read_pointer[relookup_vc_q];
      rc_vc <= relookup_vc_q;
      rc_dest <= buffer_read_data[DEST_LSB +: 12];
      rc_phase <= read_phase_q;
      rc_link_down <= LOCAL && relookup_vc_q == 2'(VC_ESCAPE) && buffer_read_data[TYPE_LSB +: 2] == TYPE_LINK_DOWN;
      rc_leave_port <= buffer_read_data[LEAVE_PORT_LSB +: 3];
    end else begin
      rc_index <= write_index;
      rc_vc <= in_vc_q;
      rc_dest <= in_flit_q[DEST_LSB +: 12];
      rc_phase <= in_phase_q;
      rc_link_down <= LOCAL && vc_hit[VC_ESCAPE] && in_type == TYPE_LINK_DOWN;
      rc_leave_port <= in_flit_q[LEAVE_PORT_LSB +: 3];
    end
  end

  rtr_route_compute #(
    .PORT (PORT)
  ) u_route_compute (
    .table_word     (table_read_data),
    .dest           (rc_dest),
    .arrival_vc     (rc_vc),
    .positive_phase (rc_phase),
    .node_id        (node_id),
    .usable         (usable),
    .link_down      (rc_link_down),
    .leave_port     (rc_leave_port),
    .route_port     (route_port),
    .route_vc       (route_vc)
  );

  // A rewrite that has started since the table read leaves the route invalid.
  assign rc_write = rc_valid && !rewrite_busy && !link_cut_q;

  // entries written and routed this cycle
  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      entry_written[e] = vc_write[region_of(e)]
                         && vc_write_pointer[region_of(e)] == 5'(e - region_base(region_of(e)));
      entry_routed[e] = rc_write && rc_vc == 2'(region_of(e)) && rc_index == 5'(e - region_base(region_of(e)));
    end
  end

  // per-entry flag bank
  rtr_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (in_valid_q || gate_reset),
    .test_enable (scan_mode),
    .gated_clock (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (entry_written[e]) begin
        entry_head[e] <= write_new_head;
        entry_tail[e] <= write_tail;
        entry_mark[e] <= write_mark;
      end
    end
  end

  // per-entry route bank
  rtr_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (in_valid_q || rc_valid || gate_reset),
    .test_enable (scan_mode),
    .gated_clock (route_clock)
  );

  always_ff @(posedge route_clock) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (entry_routed[e]) begin
        entry_route[e] <= {route_port, route_vc};
      end
      if (entry_written[e]) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_routed[e]) begin
        entry_valid[e] <= 1'b1;
      end
    end
  end

  // virtual channels
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam int BASE = region_base(v);
    localparam int SLOTS = region_slots(v);
    localparam int POINTER_WIDTH = $clog2(SLOTS);

    // The local escape VC is written only by the router's own units.
    localparam bit INTERNAL = LOCAL && v == VC_ESCAPE;

    // request flags, registered a cycle ahead
    typedef struct packed {
      logic waiting;
      logic stuck;
      logic front_request;
      logic next_request;
      logic unstarted;
      logic sa_ready;
    } flags_t;

    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [5:0]               read_address;
    logic [4:0]               free;
    logic                     nonempty;
    logic [4:0]               tail_count;
    logic                     whole;
    entry_t                   front;
    entry_t                   behind;
    logic                     started;
    logic                     mark_pending;
    logic [4:0]               packet_route;
    flags_t                   flags;

    logic [POINTER_WIDTH-1:0] read_pointer_next;
    logic [4:0]               free_next;
    logic                     nonempty_next;
    logic [4:0]               tail_count_next;
    logic                     whole_next;
    entry_t                   front_next;
    entry_t                   behind_next;
    logic                     started_next;
    logic                     mark_pending_next;
    logic [4:0]               packet_route_next;
    flags_t                   flags_next [2];

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer_step;
    logic [POINTER_WIDTH-1:0] open_head;
    logic [3:0]               open_count;
    logic                     open;
    logic                     discard;
    logic                     dropping;
    logic                     dropping_next;
    logic                     draining;
    logic                     draining_next;
    logic                     stale;
    logic                     stale_next;

    logic [POINTER_WIDTH-1:0] read_pointer_step;
    logic [POINTER_WIDTH-1:0] lookahead_pointer;
    logic [4:0]               free_base;
    logic [4:0]               free_up;
    logic [4:0]               free_down;
    logic [4:0]               tail_up;
    logic [4:0]               tail_down;
    logic                     routed_some;
    entry_t [2:0]             candidate;
    logic [2:0]               routable;
    logic [1:0]               reachable;
    logic                     granted;
    logic                     advance;

    logic [SLOTS-1:0]         region_head;
    logic [SLOTS-1:0]         region_tail;
    logic [SLOTS-1:0]         region_mark;
    logic [SLOTS-1:0]         region_valid;
    logic [SLOTS-1:0][4:0]    region_route;
    entry_t                   lookahead;
    entry_t                   front_update;
    entry_t                   behind_update;
    entry_t                   lookahead_update;
    logic [2:0]               written_at;
    logic [2:0]               routed_at;

    logic                     write_here;
    logic                     tail_here;
    logic                     open_after_write;
    logic                     drop_start;
    logic                     drop_pop;
    logic                     drain_read;
    logic                     pop_early;
    logic                     drain_accept;
    logic                     front_open;
    logic                     receive_cut;
    logic                     roll_forward;
    logic                     roll_back;
    logic                     output_cut;
    logic                     cut_to_discard;
    logic                     stale_release;

    assign vc_read_address[v] = read_address;

    // The read address goes to the regfiles straight from flops. VC 1 and VC 2 keep it
    // in flops of their own, because only VC 0's pointer can simply be ORed onto its
    // base.
    if (BASE % (1 << POINTER_WIDTH) == 0) begin : g_aligned
      assign read_address = 6'(BASE) | 6'(read_pointer);
    end else begin : g_offset
      always_ff @(posedge clk) begin
        if (reset) begin
          read_address <= 6'(BASE);
        end else if (advance) begin
          read_address <= read_address == 6'(BASE + SLOTS - 1) ? 6'(BASE) : read_address + 6'd1;
        end
      end
    end
    assign vc_read_pointer[v] = 5'(read_pointer);
    assign vc_write_address[v] = 6'(BASE) + 6'(write_pointer);
    assign vc_write_pointer[v] = 5'(write_pointer);

    assign read_pointer_step = read_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
    assign lookahead_pointer = read_pointer_step == POINTER_WIDTH'(SLOTS - 1) ? '0 : read_pointer_step + 1'b1;
    assign write_pointer_step = write_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : write_pointer + 1'b1;

    // entry two places behind the front
    assign region_head = entry_head[BASE +: SLOTS];
    assign region_tail = entry_tail[BASE +: SLOTS];
    assign region_mark = entry_mark[BASE +: SLOTS];
    assign region_valid = entry_valid[BASE +: SLOTS];
    assign region_route = entry_route[BASE +: SLOTS];

    always_comb begin
      lookahead.head = region_head[lookahead_pointer];
      lookahead.tail = region_tail[lookahead_pointer];
      lookahead.mark = region_mark[lookahead_pointer];
      lookahead.valid = region_valid[lookahead_pointer];
      lookahead.route = region_route[lookahead_pointer];
    end

    // This cycle's buffer write lands at the front plus the occupancy, and the route
    // write at the entry that route compute names.
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        written_at[k] = write_here && free == 5'(SLOTS - k);
      end
      routed_at[0] = rc_write && rc_vc == 2'(v) && rc_index == 5'(read_pointer);
      routed_at[1] = rc_write && rc_vc == 2'(v) && rc_index == 5'(read_pointer_step);
      routed_at[2] = rc_write && rc_vc == 2'(v) && rc_index == 5'(lookahead_pointer);
    end

    assign front_update = refresh(front, routed_at[0], {route_port, route_vc}, written_at[0], arriving);
    assign behind_update = refresh(behind, routed_at[1], {route_port, route_vc}, written_at[1], arriving);
    assign lookahead_update = refresh(lookahead, routed_at[2], {route_port, route_vc}, written_at[2], arriving);

    assign vc_read_head[v] = front.head || front.mark || mark_pending;
    assign vc_read_tail[v] = front.tail || mark_pending;

    // Only the local escape VC keeps a phase per entry, because its packets come back
    // from the re-inject store with their own.
    if (INTERNAL) begin : g_phase
      logic [SLOTS-1:0] entry_phase;
      logic             front_phase;
      logic             behind_phase;
      logic             front_phase_update;
      logic             behind_phase_update;
      logic             lookahead_phase_update;

      always_ff @(posedge flag_clock) begin
        if (write_here) begin
          entry_phase[write_pointer] <= in_phase_q;
        end
      end

      assign front_phase_update = written_at[0] ? in_phase_q : front_phase;
      assign behind_phase_update = written_at[1] ? in_phase_q : behind_phase;
      assign lookahead_phase_update = written_at[2] ? in_phase_q : entry_phase[lookahead_pointer];

      always_ff @(posedge clk) begin
        front_phase <= advance ? behind_phase_update : front_phase_update;
        behind_phase <= advance ? lookahead_phase_update : behind_phase_update;
      end

      assign vc_read_phase[v] = front_phase;
    end else begin : g_no_phase
      assign vc_read_phase[v] = v == VC_ESCAPE && ESCAPE_POSITIVE;
    end

    // write side
    assign write_here = vc_write[v];
    assign tail_here = write_tail && vc_hit[v];
    assign open_after_write = write_here ? !tail_here : open;

    // read side
    assign granted = grant_select[v];
    assign drop_start = nonempty && front.head && front.valid && front.route[4:2] == PORT_NONE && !vc_owned[v]
                        && !link_cut_q;
    assign drop_pop = dropping && nonempty && !front.head;
    assign drain_read = draining && !peek_q;
    assign pop_early = drop_start || drop_pop || drain_read;

    // A drain start comes a cycle after the offer, when the link may be usable again.
    // It is still taken, because the packet has not asked for an output VC since.
    assign vc_stranded[v] = flags.stuck && !vc_owned[v];
    assign stranded[v] = vc_stranded[v] && whole && !clear_pick_q[v];
    assign drain_accept = drain_start[v] && flags.waiting && !vc_owned[v] && whole;

    assign vc_unrouted[v] = nonempty && front.head && !front.valid && !vc_owned[v];
    assign vc_want_relookup[v] = vc_unrouted[v] && !(rc_valid && rc_vc == 2'(v));

    // The open packet is the front one when no tail is buffered. A cut rolls the write
    // pointer back over it unless its head has already left, in which case its rest is
    // dropped from the front and a mark closes it downstream. While an earlier mark is
    // still waiting, started belongs to that older packet and the open one is rolled back.
    assign front_open = !whole;
    assign receive_cut = !INTERNAL && link_cut_q && open;
    assign roll_forward = receive_cut && front_open && started && !mark_pending;
    assign roll_back = receive_cut && !roll_forward;
    assign output_cut = owned_q[v] && !vc_owned[v] && started;
    assign cut_to_discard = (drop_start || output_cut) && front_open;
    assign vc_cut[v] = receive_cut || (output_cut && !mark_pending);

    // A whole packet cut at its output and an open one cut behind it are two cuts.
    assign vc_cut_behind[v] = receive_cut && output_cut && !mark_pending && !front_open;
    assign vc_drop[v] = drop_start && front.route[1:0] != QUIET_DROP_VC;

    // A roll-back behind a whole packet may leave a reservation for the cut packet, so
    // the VC is released once the front tail has gone.
    assign stale_release = stale && front_open;

    // An owned packet that has not started on a link that is no longer usable goes
    // back to stranded.
    assign va_release[v] = (roll_back && front_open && !mark_pending) || stale_release || stranded_clear[v]
                           || drain_accept || (vc_owned[v] && flags.unstarted);

    // state that does not wait for the grant
    assign free_base = roll_back ? free + 5'(open_count) : free;

    assign dropping_next = (drop_start && !front.tail) || output_cut || roll_forward || (drop_pop && !front.tail);

    always_comb begin
      draining_next = draining;
      if (drain_accept) begin
        draining_next = 1'b1;
      end else if (drain_read && front.tail) begin
        draining_next = 1'b0;
      end
      stale_next = stale;
      if (roll_back && tail_count == 5'd1) begin
        stale_next = 1'b1;
      end else if (front_open) begin
        stale_next = 1'b0;
      end
    end

    assign vc_draining_next[v] = draining_next;

    // Counter steps and entry checks, formed once from the registers. The buffer
    // write, the new route and the grant only select among them.
    always_comb begin
      free_up = free_base + 5'd1;
      free_down = free_base - 5'd1;
      tail_up = tail_count + 5'd1;
      tail_down = tail_count - 5'd1;

      routed_some = route_port != PORT_NONE;
      for (int k = 0; k < 3; k++) begin
        candidate[k] = k == 0 ? front : k == 1 ? behind : lookahead;
        routable[k] = !written_at[k]
                      && (routed_at[k] ? routed_some : candidate[k].valid && candidate[k].route[4:2] != PORT_NONE);
      end
      for (int k = 0; k < 2; k++) begin
        reachable[k] = routed_at[k] ? routed_some : port_usable[candidate[k].route[4:2]];
      end
    end

    // state after the grant, which moves the front on
    assign advance = pop_early || (granted && !mark_pending);

    always_comb begin
      read_pointer_next = advance ? read_pointer_step : read_pointer;

      if (write_here) begin
        free_next = advance ? free_base : free_down;
        nonempty_next = 1'b1;
      end else begin
        free_next = advance ? free_up : free_base;
        nonempty_next = advance ? free_up != 5'(SLOTS) : free_base != 5'(SLOTS);
      end

      if (advance && front.tail) begin
        tail_count_next = tail_here ? tail_count : tail_down;
        whole_next = tail_here || tail_count > 5'd1;
      end else begin
        tail_count_next = tail_here ? tail_up : tail_count;
        whole_next = tail_here || whole;
      end

      front_next = advance ? behind_update : front_update;
      if (stranded_clear[v]) begin
        front_next.valid = 1'b0;
      end
      behind_next = advance ? lookahead_update : behind_update;

      started_next = started;
      if (granted) begin
        started_next = !mark_pending && !front.tail;
      end else if (output_cut) begin
        started_next = 1'b0;
      end

      mark_pending_next = mark_pending;
      if (roll_forward && vc_owned[v]) begin
        mark_pending_next = 1'b1;
      end else if (granted || output_cut) begin
        mark_pending_next = 1'b0;
      end

      packet_route_next = packet_route;
      if (granted && !mark_pending && front.tail) begin
        packet_route_next = behind.route;
      end else if (nonempty && front.head && !vc_owned[v]) begin
        packet_route_next = front.route;
      end
    end

    // Request flags for both grant outcomes, so the grant only picks one. They use the
    // link state of this cycle and so follow usable one cycle late, which is harmless
    // because the allocator checks usable itself before it grants.
    for (genvar g = 0; g < 2; g++) begin : g_outcome
      logic       advance_after;
      logic       nonempty_after;
      logic       has_next_after;
      logic       whole_after;
      logic       front_tail_after;
      logic       mark_pending_after;
      logic       started_after;
      logic [2:0] packet_port_after;
      logic       front_ready;
      logic       front_usable;
      logic       behind_routable;
      flags_t     result;

      always_comb begin
        advance_after = pop_early || (g == 1 && !mark_pending);
        if (write_here) begin
          nonempty_after = 1'b1;
          has_next_after = advance_after ? free_base < 5'(SLOTS - 1) : free_down < 5'(SLOTS - 1);
        end else begin
          nonempty_after = advance_after ? free_up != 5'(SLOTS) : free_base != 5'(SLOTS);
          has_next_after = advance_after ? free_up < 5'(SLOTS - 1) : free_base < 5'(SLOTS - 1);
        end
        whole_after = tail_here || (advance_after && front.tail ? tail_count > 5'd1 : whole);
        front_tail_after = advance_after ? behind_update.tail : front_update.tail;

        mark_pending_after = mark_pending;
        if (roll_forward && vc_owned[v]) begin
          mark_pending_after = 1'b1;
        end else if (g == 1 || output_cut) begin
          mark_pending_after = 1'b0;
        end

        started_after = started;
        if (g == 1) begin
          started_after = !mark_pending && !front.tail;
        end else if (output_cut) begin
          started_after = 1'b0;
        end

        packet_port_after = packet_route[4:2];
        if (g == 1 && !mark_pending && front.tail) begin
          packet_port_after = behind.route[4:2];
        end else if (nonempty && front.head && !vc_owned[v]) begin
          packet_port_after = front.route[4:2];
        end

        front_ready = advance_after ? routable[1] && behind.head
                                    : routable[0] && front.head && !stranded_clear[v];
        front_usable = advance_after ? reachable[1] : reachable[0];
        behind_routable = advance_after ? routable[2] : routable[1];

        result.waiting = nonempty_after && front_ready && !draining_next;
        result.stuck = result.waiting && !front_usable;
        result.front_request = result.waiting && front_usable && !(stale_next && !whole_after) && !link_cut;
        result.next_request = nonempty_after && front_tail_after && !mark_pending_after && has_next_after
                              && behind_routable && !stale_next && !draining_next && !link_cut;
        result.unstarted = nonempty_after && !started_after && !mark_pending_after && !port_usable[packet_port_after];
        result.sa_ready = (nonempty_after || mark_pending_after) && !dropping_next && !(stale_next && !whole_after)
                          && !result.unstarted && !relookup_start && !drain_active_next && !link_cut;
      end

      assign flags_next[g] = result;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        free <= 5'(SLOTS);
        nonempty <= 1'b0;
        tail_count <= '0;
        whole <= 1'b0;
        started <= 1'b0;
        mark_pending <= 1'b0;
        packet_route <= '0;
        flags <= '0;
      end else begin
        read_pointer <= read_pointer_next;
        free <= free_next;
        nonempty <= nonempty_next;
        tail_count <= tail_count_next;
        whole <= whole_next;
        started <= started_next;
        mark_pending <= mark_pending_next;
        packet_route <= packet_route_next;
        flags <= flags_next[granted];
      end
      front <= front_next;
      behind <= behind_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        open <= 1'b0;
        discard <= 1'b0;
        dropping <= 1'b0;
        draining <= 1'b0;
        stale <= 1'b0;
      end else begin
        if (roll_back) begin
          write_pointer <= open_head;
        end else if (write_here) begin
          write_pointer <= write_pointer_step;
        end

        open <= !(link_cut_q && !INTERNAL) && !cut_to_discard && open_after_write;

        if (link_cut_q && !INTERNAL) begin
          discard <= 1'b0;
        end else if (cut_to_discard && open_after_write) begin
          discard <= 1'b1;
        end else if (discard_end && vc_hit[v] && accepted) begin
          discard <= 1'b0;
        end

        dropping <= dropping_next;
        draining <= draining_next;
        stale <= stale_next;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here && write_new_head) begin
        open_head <= write_pointer;
      end
      if (write_here) begin
        open_count <= write_new_head ? 4'd1 : open_count + 4'd1;
      end
    end

    assign vc_open[v] = open;
    assign vc_discard[v] = discard;
    assign vc_draining[v] = draining;
    assign vc_mark_pending[v] = mark_pending;
    assign vc_packet_route[v] = packet_route;

    // VC and switch requests
    assign va_request[v] = vc_owned[v] ? flags.next_request : flags.front_request;
    assign va_request_port[v] = vc_owned[v] ? behind.route[4:2] : front.route[4:2];
    assign va_request_vc[v] = vc_owned[v] ? behind.route[1:0] : front.route[1:0];

    assign sa_request[v] = vc_owned[v] && flags.sa_ready;
    assign sa_request_port[v] = packet_route[4:2];
    assign sa_request_vc[v] = packet_route[1:0];
    assign front_is_tail[v] = mark_pending || (nonempty && front.tail);

    // credits
    if (INTERNAL) begin : g_no_credit
      assign vc_credit_return[v] = 1'b0;
    end else begin : g_credit
      logic [4:0] pending;
      logic [4:0] pending_base;
      logic [4:0] free_early;
      logic       credit_hold;

      // The local port holds regular credits while an internal flit waits for a free
      // input cycle, but not while VC 2 is full, because the flit may then wait for a
      // packet that still needs flits from the network interface. Every port holds
      // them while a repeated lookup waits for the table.
      assign credit_hold = (LOCAL && inject_valid && escape_room) || relookup_hold;
      assign vc_credit_return[v] = returns_enabled && active && pending != '0 && !credit_hold;
      assign pending_base = pending - 5'(vc_credit_return[v]) + 5'(discard_credit && vc_hit[v]) + 5'(pop_early);

      // An init counts the free slots after this cycle's write and pops. No grant comes
      // in that cycle, because its cut holds the switch requests.
      assign free_early = free_base + 5'(pop_early) - 5'(write_here);

      always_ff @(posedge clk) begin
        if (reset) begin
          pending <= '0;
        end else if (cut_init_q) begin
          pending <= free_early;
        end else begin
          pending <= granted && !mark_pending ? pending_base + 5'd1 : pending_base;
        end
      end
    end

    if (v == VC_ESCAPE) begin : g_room
      assign escape_room = free != '0;
    end
  end

  // credit register and counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      out_credit <= '0;
      owned_q <= '0;
      cut_count <= '0;
      drop_count <= '0;
    end else begin
      out_credit <= vc_credit_return;
      owned_q <= vc_owned;
      cut_count <= 3'(vc_cut[0]) + 3'(vc_cut[1]) + 3'(vc_cut[2])
                 + 3'(vc_cut_behind[0]) + 3'(vc_cut_behind[1]) + 3'(vc_cut_behind[2]);
      drop_count <= 2'(vc_drop[0]) + 2'(vc_drop[1]) + 2'(vc_drop[2]);
    end
  end

endmodule
