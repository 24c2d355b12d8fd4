// Input port: flits from the pins are classified in the input register, written into
// their VC's region of the buffer and, for a new head, looked up in the port's route
// table. The result is kept in flops beside the entry until the head reaches the front
// of its VC, where it drives the VC and switch requests; granted flits are read into
// the BR register. Cuts, drops, drains and repeated lookups work on the same VC state.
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

  input  logic                    rewrite_busy,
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

  output logic [1:0]              cut_count,
  output logic                    drop_event
);

  localparam bit LOCAL = PORT == PORT_LOC;

  // VC 2 arrivals on xn, yn and zn travel in the positive direction
  localparam bit ESCAPE_POSITIVE = PORT % 2 == 1;

  // A stranded packet is looked up again only after the rewrite has been idle this
  // many cycles, so the fault map can start its rewrite and the re-inject unit can
  // claim the packet first.
  localparam int STRANDED_WAIT = 8;

  localparam logic [FLIT_WIDTH-1:0] MARK_FLIT = FLIT_WIDTH'(1) << MARK_BIT;

  function automatic int region_base(input int vc);
    return vc == 0 ? VC0_BASE : vc == 1 ? VC1_BASE : VC2_BASE;
  endfunction

  function automatic int region_slots(input int vc);
    return vc == 0 ? VC0_SLOTS : vc == 1 ? VC1_SLOTS : VC2_SLOTS;
  endfunction

  // input register
  logic [FLIT_WIDTH-1:0] in_flit_q;
  logic                  in_valid_q;
  logic [1:0]            in_vc_q;
  logic                  in_head_q;
  logic                  in_tail_q;
  logic                  in_phase_q;
  logic                  link_up_q;
  logic                  escape_room;
  logic                  inject_take;

  // link state of the receive side
  logic                  active;
  logic                  active_q;
  logic                  run;
  logic                  returns_enabled;
  logic                  link_cut_q;
  logic                  cut_init_q;

  // arriving flit
  logic [1:0]            in_type;
  logic                  in_mark;
  logic                  internal_flit;
  logic                  control_flit;
  logic                  accepted;
  logic [NUM_VCS-1:0]    vc_hit;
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

  // per-VC state seen by the port
  logic [NUM_VCS-1:0]      vc_open;
  logic [NUM_VCS-1:0]      vc_discard;
  logic [NUM_VCS-1:0]      vc_draining;
  logic [NUM_VCS-1:0]      vc_mark_pending;
  logic [NUM_VCS-1:0]      vc_front_head;
  logic [NUM_VCS-1:0]      vc_front_tail;
  logic [NUM_VCS-1:0]      vc_front_mark;
  logic [NUM_VCS-1:0]      vc_front_phase;
  logic [NUM_VCS-1:0][4:0] vc_packet_route;
  logic [NUM_VCS-1:0][5:0] vc_read_address;
  logic [NUM_VCS-1:0][5:0] vc_write_address;
  logic [NUM_VCS-1:0]      vc_want_relookup;
  logic [NUM_VCS-1:0]      vc_stranded;
  logic [NUM_VCS-1:0]      vc_cut;
  logic [NUM_VCS-1:0]      vc_drop_start;
  logic [NUM_VCS-1:0]      vc_credit_return;
  logic [4:0]              escape_occupancy;
  logic [NUM_VCS-1:0]      owned_q;

  // per-entry flags and routes
  logic [BUFFER_DEPTH-1:0]      entry_head;
  logic [BUFFER_DEPTH-1:0]      entry_tail;
  logic [BUFFER_DEPTH-1:0]      entry_mark;
  logic [BUFFER_DEPTH-1:0]      entry_valid;
  logic [BUFFER_DEPTH-1:0][4:0] entry_route;
  logic [VC2_SLOTS-1:0]         entry_phase;
  logic                         flag_clock;
  logic                         route_clock;

  // buffer read
  logic                    drain_active;
  logic                    read_blocked;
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
  logic                    peek_q;
  logic                    fetch_q;
  logic                    lookup_q;

  // stranded packets looked up again
  logic [2:0]              stranded_wait;
  logic                    any_stranded;
  logic [NUM_VCS-1:0]      stranded_clear;

  // route table port
  logic                    access_busy;
  logic                    access_ready;
  logic                    access_read_q;
  logic [4:0]              access_wait;
  logic                    access_urgent;
  logic                    table_lookup;
  logic                    table_relookup;
  logic                    table_access;
  logic                    table_enable;
  logic                    table_write_enable;
  logic [7:0]              table_address;
  logic [7:0]              head_table_address;
  logic [7:0]              peek_table_address;
  logic [TABLE_WIDTH-1:0]  table_data;
  logic [TABLE_WIDTH-1:0]  table_read_data;
  logic                    access_clock;

  // route compute stage
  logic                    rc_valid;
  logic                    rc_relookup;
  logic [5:0]              rc_entry;
  logic [1:0]              rc_vc;
  logic [11:0]             rc_dest;
  logic                    rc_phase;
  logic                    rc_link_down;
  logic [2:0]              rc_leave_port;
  logic                    rc_write;
  logic [2:0]              route_port;
  logic [1:0]              route_vc;

  // the local port takes an internal flit in a cycle that the network interface leaves free
  assign escape_room = escape_occupancy != 5'(VC2_SLOTS);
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
      link_cut_q <= (active_q && !active) || init_seen;
      cut_init_q <= init_seen;
    end
  end

  // classification of the arriving flit
  assign accepted = in_valid_q && !control_flit && (internal_flit || (run && active));

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      vc_hit[v] = in_vc_q == 2'(v);
    end
  end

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

  always_comb begin
    write_address = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      write_address |= vc_hit[v] ? vc_write_address[v] : 6'd0;
    end
  end

  // buffer read: a switch grant, a peek for a repeated lookup, or a drained flit
  assign drain_active = |vc_draining;
  assign read_blocked = peek_q || drain_active || link_cut_q;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      read_select[v] = (sa_grant && sa_grant_vc == 2'(v))
                       || (peek_q && relookup_vc_q == 2'(v))
                       || (vc_draining[v] && !peek_q);
    end
  end

  // The grant arrives late in the cycle, so the read address is a flat AND-OR of the
  // three read pointers.
  always_comb begin
    buffer_read_address = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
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
      read_mark_q <= sa_grant && |(read_select & vc_mark_pending);
      read_head_q <= |(read_select & (vc_front_head | vc_front_mark | vc_mark_pending));
      read_tail_q <= |(read_select & (vc_front_tail | vc_mark_pending));
      read_phase_q <= |(read_select & vc_front_phase);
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

  // repeated lookup: peek, fetch into BR, table read, route compute
  always_comb begin
    relookup_pick = 2'd0;
    for (int v = NUM_VCS - 1; v >= 0; v--) begin
      if (vc_want_relookup[v]) begin
        relookup_pick = 2'(v);
      end
    end
  end

  assign relookup_start = !peek_q && !fetch_q && !lookup_q && |vc_want_relookup
                          && !rewrite_busy && !drain_active && !link_cut_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      peek_q <= 1'b0;
      fetch_q <= 1'b0;
      lookup_q <= 1'b0;
      relookup_vc_q <= '0;
    end else begin
      peek_q <= relookup_start;
      fetch_q <= peek_q && !link_cut_q;
      lookup_q <= fetch_q && !link_cut_q;
      if (relookup_start) begin
        relookup_vc_q <= relookup_pick;
      end
    end
  end

  // stranded packets that nobody drains are looked up again
  assign any_stranded = |vc_stranded;

  always_comb begin
    stranded_clear = '0;
    if (any_stranded && !rewrite_busy && stranded_wait == 3'(STRANDED_WAIT - 1)) begin
      for (int v = NUM_VCS - 1; v >= 0; v--) begin
        if (vc_stranded[v] && !drain_start[v]) begin
          stranded_clear = NUM_VCS'(1) << v;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !any_stranded || rewrite_busy || |stranded_clear) begin
      stranded_wait <= '0;
    end else if (stranded_wait != 3'(STRANDED_WAIT - 1)) begin
      stranded_wait <= stranded_wait + 3'd1;
    end
  end

  // Table port: a rewrite owns it, then a head in BW, a repeated lookup and an AHB
  // access, except that an access which has waited its patience goes first.
  assign access_busy = access_read_q || access_done;
  assign access_ready = access_request && !access_busy;
  assign access_urgent = access_wait == 5'(TABLE_ACCESS_PATIENCE);

  assign table_lookup = !rewrite_busy && write_new_head && !(access_urgent && access_ready);
  assign table_relookup = !rewrite_busy && lookup_q && !write_new_head && !(access_urgent && access_ready);
  assign table_access = !rewrite_busy && access_ready && (access_urgent || (!write_new_head && !lookup_q));

  // a table word holds the destinations that share y and z
  assign head_table_address = in_flit_q[DEST_LSB + 4 +: 8];
  assign peek_table_address = br_flit[DEST_LSB + 4 +: 8];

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
    end else if (table_lookup) begin
      table_address = head_table_address;
    end else if (table_relookup) begin
      table_address = peek_table_address;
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

  rtr_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_read_q || reset),
    .test_enable (scan_mode),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_read_data <= table_read_data;
  end

  // route compute stage, loaded by a lookup from BW or from the BR register
  always_ff @(posedge clk) begin
    if (reset) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= table_lookup || table_relookup;
    end
    rc_relookup <= table_relookup;
    if (table_lookup) begin
      rc_entry <= write_address;
      rc_vc <= in_vc_q;
      rc_dest <= in_flit_q[DEST_LSB +: 12];
      rc_phase <= in_phase_q;
      rc_link_down <= LOCAL && vc_hit[VC_ESCAPE] && in_type == TYPE_LINK_DOWN;
      rc_leave_port <= in_flit_q[LEAVE_PORT_LSB +: 3];
    end else begin
      rc_entry <= vc_read_address[relookup_vc_q];
      rc_vc <= relookup_vc_q;
      rc_dest <= br_flit[DEST_LSB +: 12];
      rc_phase <= br_phase;
      rc_link_down <= LOCAL && relookup_vc_q == 2'(VC_ESCAPE) && br_flit[TYPE_LSB +: 2] == TYPE_LINK_DOWN;
      rc_leave_port <= br_flit[LEAVE_PORT_LSB +: 3];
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

  // a rewrite that started meanwhile leaves the route invalid
  assign rc_write = rc_valid && !rewrite_busy && !link_cut_q;

  // per-entry flag bank, written with the buffer
  rtr_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (write_flit || reset),
    .test_enable (scan_mode),
    .gated_clock (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (write_flit && write_address == 6'(e)) begin
        entry_head[e] <= write_new_head;
        entry_tail[e] <= write_tail;
        entry_mark[e] <= write_mark;
      end
    end
  end

  always_ff @(posedge flag_clock) begin
    for (int e = 0; e < VC2_SLOTS; e++) begin
      if (write_flit && write_address == 6'(VC2_BASE + e)) begin
        entry_phase[e] <= in_phase_q;
      end
    end
  end

  // per-entry route bank: cleared by a write, set by route compute
  rtr_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (write_flit || rc_write || reset),
    .test_enable (scan_mode),
    .gated_clock (route_clock)
  );

  always_ff @(posedge route_clock) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (rc_write && rc_entry == 6'(e)) begin
        entry_route[e] <= {route_port, route_vc};
      end
      if (write_flit && write_address == 6'(e)) begin
        entry_valid[e] <= 1'b0;
      end else if (rc_write && rc_entry == 6'(e)) begin
        entry_valid[e] <= 1'b1;
      end
    end
  end

  // virtual channels
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam int BASE = region_base(v);
    localparam int SLOTS = region_slots(v);
    localparam int POINTER_WIDTH = $clog2(SLOTS);

    // the local escape VC is written only by the router's own units
    localparam bit INTERNAL = LOCAL && v == VC_ESCAPE;

    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer_step;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer_step;
    logic [POINTER_WIDTH-1:0] open_head;
    logic [4:0]               occupancy;
    logic [4:0]               occupancy_early;
    logic [4:0]               tail_count;
    logic [4:0]               tail_count_early;
    logic [3:0]               open_count;
    logic                     open;
    logic                     discard;
    logic                     started;
    logic                     dropping;
    logic                     mark_pending;
    logic                     draining;
    logic                     stale;
    logic                     route_stale;
    logic [4:0]               packet_route;

    logic [SLOTS-1:0]         region_head;
    logic [SLOTS-1:0]         region_tail;
    logic [SLOTS-1:0]         region_mark;
    logic [SLOTS-1:0]         region_valid;
    logic [SLOTS-1:0][4:0]    region_route;

    logic                     nonempty;
    logic                     has_next;
    logic                     front_head;
    logic                     front_tail;
    logic [POINTER_WIDTH-1:0] route_pointer;
    logic                     route_valid;
    logic [4:0]               route;
    logic                     front_usable;

    logic                     write_here;
    logic                     tail_here;
    logic                     open_after_write;
    logic                     grant_here;
    logic                     grant_flit;
    logic                     drop_start;
    logic                     drop_pop;
    logic                     drain_read;
    logic                     pop_early;
    logic                     waiting_front;
    logic                     drain_accept;
    logic                     front_open;
    logic                     receive_cut;
    logic                     roll_forward;
    logic                     roll_back;
    logic                     output_cut;
    logic                     cut_to_discard;
    logic                     stale_release;
    logic                     request_blocked;
    logic                     front_request;
    logic                     next_request;

    assign vc_read_address[v] = 6'(BASE) + 6'(read_pointer);
    assign vc_write_address[v] = 6'(BASE) + 6'(write_pointer);

    assign read_pointer_step = read_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
    assign write_pointer_step = write_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : write_pointer + 1'b1;

    // front entry, and the route of the front packet or, for a VC that owns its
    // output VC, of the packet behind it
    assign region_head = entry_head[BASE +: SLOTS];
    assign region_tail = entry_tail[BASE +: SLOTS];
    assign region_mark = entry_mark[BASE +: SLOTS];
    assign region_valid = entry_valid[BASE +: SLOTS];
    assign region_route = entry_route[BASE +: SLOTS];

    assign nonempty = occupancy != '0;
    assign has_next = occupancy[4:1] != '0;
    assign front_head = region_head[read_pointer];
    assign front_tail = region_tail[read_pointer];
    assign route_pointer = vc_owned[v] ? read_pointer_step : read_pointer;
    assign route_valid = region_valid[route_pointer] && !route_stale;
    assign route = region_route[route_pointer];

    assign vc_front_head[v] = front_head;
    assign vc_front_tail[v] = front_tail;
    assign vc_front_mark[v] = region_mark[read_pointer];

    if (v == VC_ESCAPE) begin : g_escape_phase
      assign vc_front_phase[v] = LOCAL ? entry_phase[read_pointer] : ESCAPE_POSITIVE;
    end else begin : g_regular_phase
      assign vc_front_phase[v] = 1'b0;
    end

    // port 7 is never usable, the local port always
    assign front_usable = route[4:2] == 3'(PORT_LOC) || (route[4:2] != PORT_NONE && usable[route[4:2]]);

    // write side
    assign write_here = write_flit && vc_hit[v];
    assign tail_here = write_tail && vc_hit[v];
    assign open_after_write = write_here ? !tail_here : open;

    // read side
    assign grant_here = sa_grant && sa_grant_vc == 2'(v);
    assign grant_flit = grant_here && !mark_pending;
    assign drop_start = nonempty && front_head && route_valid && route[4:2] == PORT_NONE && !vc_owned[v]
                        && !link_cut_q;
    assign drop_pop = dropping && nonempty && !front_head;
    assign drain_read = draining && !peek_q;
    assign pop_early = drop_start || drop_pop || drain_read;

    // A drain start comes a cycle after the offer, when the link may be usable again.
    // It is still taken, because the packet has not asked for an output VC since.
    assign waiting_front = nonempty && front_head && route_valid && route[4:2] != PORT_NONE
                           && !vc_owned[v] && !draining;
    assign vc_stranded[v] = waiting_front && !front_usable;
    assign stranded[v] = vc_stranded[v] && tail_count != '0 && !stranded_clear[v];
    assign drain_accept = drain_start[v] && waiting_front && tail_count != '0;

    assign vc_want_relookup[v] = nonempty && front_head && !route_valid && !vc_owned[v]
                                 && !(rc_valid && rc_vc == 2'(v));

    // The open packet is the front one when no tail is buffered. A cut rolls the write
    // pointer back over it unless its head has already left, in which case its rest is
    // dropped from the front and a mark closes it downstream.
    assign front_open = tail_count == '0;
    assign receive_cut = !INTERNAL && link_cut_q && open;
    assign roll_forward = receive_cut && front_open && started;
    assign roll_back = receive_cut && !(front_open && started);
    assign output_cut = owned_q[v] && !vc_owned[v] && started;
    assign cut_to_discard = (drop_start || output_cut) && front_open;
    assign vc_cut[v] = receive_cut || (output_cut && !mark_pending);
    assign vc_drop_start[v] = drop_start;

    // a roll-back behind a whole packet may have left a reservation for its next packet
    assign stale_release = stale && tail_count == '0;

    assign va_release[v] = (roll_back && front_open) || stale_release || stranded_clear[v] || drain_accept;

    assign occupancy_early = occupancy + 5'(write_here) - 5'(pop_early) - (roll_back ? 5'(open_count) : 5'd0);
    assign tail_count_early = tail_count + 5'(tail_here) - 5'(pop_early && front_tail);

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        occupancy <= '0;
        tail_count <= '0;
        open <= 1'b0;
        discard <= 1'b0;
        started <= 1'b0;
        dropping <= 1'b0;
        mark_pending <= 1'b0;
        draining <= 1'b0;
        stale <= 1'b0;
        route_stale <= 1'b0;
        packet_route <= '0;
      end else begin
        if (pop_early || grant_flit) begin
          read_pointer <= read_pointer_step;
        end

        if (roll_back) begin
          write_pointer <= open_head;
        end else if (write_here) begin
          write_pointer <= write_pointer_step;
        end

        occupancy <= grant_flit ? occupancy_early - 5'd1 : occupancy_early;
        tail_count <= grant_flit && front_tail ? tail_count_early - 5'd1 : tail_count_early;

        open <= !(link_cut_q && !INTERNAL) && !cut_to_discard && open_after_write;

        if (link_cut_q && !INTERNAL) begin
          discard <= 1'b0;
        end else if (cut_to_discard && open_after_write) begin
          discard <= 1'b1;
        end else if (discard_end && vc_hit[v] && accepted) begin
          discard <= 1'b0;
        end

        if (grant_here) begin
          started <= !mark_pending && !front_tail;
        end else if (output_cut) begin
          started <= 1'b0;
        end

        dropping <= (drop_start && !front_tail) || output_cut || roll_forward || (drop_pop && !front_tail);

        if (roll_forward && vc_owned[v]) begin
          mark_pending <= 1'b1;
        end else if (grant_here || output_cut) begin
          mark_pending <= 1'b0;
        end

        if (drain_accept) begin
          draining <= 1'b1;
        end else if (drain_read && front_tail) begin
          draining <= 1'b0;
        end

        if (roll_back && tail_count == 5'd1) begin
          stale <= 1'b1;
        end else if (front_open) begin
          stale <= 1'b0;
        end

        // a stranded front head keeps its route flops but is looked up again
        if (stranded_clear[v]) begin
          route_stale <= 1'b1;
        end else if (rc_write && rc_relookup && rc_vc == 2'(v)) begin
          route_stale <= 1'b0;
        end

        if (grant_flit && front_tail) begin
          packet_route <= route;
        end else if (nonempty && front_head && !vc_owned[v]) begin
          packet_route <= route;
        end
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
    assign request_blocked = draining || link_cut_q;

    assign next_request = nonempty && front_tail && !mark_pending && has_next && route_valid
                          && route[4:2] != PORT_NONE && !stale;
    assign front_request = nonempty && front_head && route_valid && front_usable && !drain_start[v] && !stale_release;
    assign va_request[v] = (vc_owned[v] ? next_request : front_request) && !request_blocked;
    assign va_request_port[v] = route[4:2];
    assign va_request_vc[v] = route[1:0];

    assign sa_request[v] = vc_owned[v] && (nonempty || mark_pending) && !dropping && !stale_release && !read_blocked;
    assign sa_request_port[v] = packet_route[4:2];
    assign sa_request_vc[v] = packet_route[1:0];
    assign front_is_tail[v] = mark_pending || (nonempty && front_tail);

    // credits
    if (INTERNAL) begin : g_no_credit
      assign vc_credit_return[v] = 1'b0;
    end else begin : g_credit
      logic [4:0] pending;
      logic [4:0] pending_early;
      logic       credit_hold;

      // the local port holds regular credits while an internal flit waits for its slot
      assign credit_hold = LOCAL && inject_valid;
      assign vc_credit_return[v] = returns_enabled && pending != '0 && !credit_hold;
      assign pending_early = pending + 5'(pop_early) + 5'(discard_credit && vc_hit[v]) - 5'(vc_credit_return[v]);

      always_ff @(posedge clk) begin
        if (reset) begin
          pending <= '0;
        end else if (cut_init_q) begin
          pending <= 5'(SLOTS) - occupancy_early;
        end else begin
          pending <= grant_flit ? pending_early + 5'd1 : pending_early;
        end
      end
    end

    if (v == VC_ESCAPE) begin : g_room
      assign escape_occupancy = occupancy;
    end
  end

  // credit register and events for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      out_credit <= '0;
      owned_q <= '0;
      cut_count <= '0;
      drop_event <= 1'b0;
    end else begin
      out_credit <= vc_credit_return;
      owned_q <= vc_owned;
      cut_count <= 2'(vc_cut[0]) + 2'(vc_cut[1]) + 2'(vc_cut[2]);
      drop_event <= |vc_drop_start;
    end
  end

endmodule
