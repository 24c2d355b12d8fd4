// The fault-map unit keeps the list of failed links, fed by local link failures, by
// link-down flits and by firmware. Links that hardware reports or firmware adds are
// screened in one cycle and written into free entries in the next, and each link that
// hardware added is flooded to the usable neighbours a flit at a time. A change of the
// list or of the link enables, and the router enable, starts a rewrite that recomputes
// UPDATE_WIDTH route-table entries a cycle and writes each 64-bit word into all seven
// tables at once.
module rtr_fault_map
  import rtr_pkg::*;
#(
  parameter int UPDATE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_mode,
  input  logic                           router_enable,
  input  logic [11:0]                    node_id,
  input  logic [NUM_PORTS-1:0]           link_enable,
  input  logic [5:0]                     link_up,
  input  logic [5:0]                     tx_ready,
  input  logic [5:0]                     link_down_seen,
  input  logic [5:0][LINK_ID_WIDTH-1:0]  link_down_id,
  input  logic                           fault_write,
  input  logic [2:0]                     fault_write_index,
  input  logic [14:0]                    fault_write_data,
  input  logic                           fault_add,
  input  logic [LINK_ID_WIDTH-1:0]       fault_add_link,
  input  logic                           overflow_clear,
  output logic                           router_open,
  output logic                           rewrite_busy,
  output logic                           rewrite_busy_next,
  output logic [5:0]                     usable,
  output logic                           table_write,
  output logic [7:0]                     table_write_addr,
  output logic [63:0]                    table_write_data,
  output logic [FAULT_ENTRIES-1:0][14:0] fault_list,
  output logic                           fault_overflow,
  output logic                           fault_added,
  output logic                           overflow_event,
  output logic                           flood_valid,
  output logic [127:0]                   flood_flit,
  input  logic                           flood_ready
);

  // six link-down ports and one local failure are looked at each cycle
  localparam int CANDIDATES = 7;
  localparam int LOCAL_CANDIDATE = 6;
  localparam int STEPS = TABLE_WORDS * 16 / UPDATE_WIDTH;
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam int VALID_BIT = LINK_ID_WIDTH;

  logic gated_clock;
  logic gate_enable;

  // state behind the clock gate
  logic [14:0]              fault_entry [FAULT_ENTRIES];
  logic [5:0]               flood_pending [FAULT_ENTRIES];
  logic [LINK_ID_WIDTH-1:0] pending_link [FAULT_ENTRIES];
  logic [LINK_ID_WIDTH-1:0] flood_link;
  logic [2:0]               flood_port;
  logic                     rewrite_running;
  logic [STEP_WIDTH-1:0]    rewrite_step;
  logic [LINK_ID_WIDTH-1:0] down_id [6];
  logic [LINK_ID_WIDTH-1:0] add_link;

  // link state on the free clock
  logic [5:0]               link_up_registered;
  logic [5:0]               link_up_previous;
  logic [5:0]               link_failed;
  logic [5:0]               local_pending;
  logic [5:0]               down_valid;
  logic                     add_waiting;
  logic                     staged_firmware;
  logic                     router_enable_previous;
  logic [NUM_PORTS-1:0]     link_enable_previous;

  rtr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  for (genvar e = 0; e < FAULT_ENTRIES; e++) begin : g_fault_list
    assign fault_list[e] = fault_entry[e];
  end

  // own links and whether they are listed
  logic [LINK_ID_WIDTH-1:0] local_link [6];
  logic [5:0]               local_listed;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      local_link[q] = port_link(node_id, q);
      local_listed[q] = 1'b0;
      for (int e = 0; e < FAULT_ENTRIES; e++) begin
        if (fault_entry[e][VALID_BIT] && fault_entry[e][LINK_ID_WIDTH-1:0] == local_link[q]) begin
          local_listed[q] = 1'b1;
        end
      end
    end
  end

  // link failures and link-down flits
  assign link_failed = link_up_previous & ~link_up_registered & link_enable[5:0] & {6{router_open}};

  always_ff @(posedge clk) begin
    link_up_registered <= link_up;
    link_up_previous <= link_up_registered;
  end

  // the link fields follow the flit bits, so they are taken only on the gated clock
  always_ff @(posedge gated_clock) begin
    for (int q = 0; q < 6; q++) begin
      down_id[q] <= link_down_id[q];
    end
    if (fault_add) begin
      add_link <= fault_add_link;
    end
  end

  // Firmware adds go in through the local candidate, the last of the hardware ones, in a
  // cycle with no local failure waiting. That keeps them behind every hardware addition
  // of their cycle without a screen and allocation lane of their own.
  logic add_select;
  logic add_listed;

  assign add_select = add_waiting && !(|local_pending);

  always_comb begin
    add_listed = 1'b0;
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      if (fault_entry[e][VALID_BIT] && fault_entry[e][LINK_ID_WIDTH-1:0] == add_link) begin
        add_listed = 1'b1;
      end
    end
  end

  // one local failure a cycle, lowest port first
  logic [5:0] local_select;

  always_comb begin
    local_select = '0;
    for (int q = 5; q >= 0; q--) begin
      if (local_pending[q]) begin
        local_select = 6'b1 << q;
      end
    end
  end

  logic [CANDIDATES-1:0]    candidate_valid;
  logic [LINK_ID_WIDTH-1:0] candidate_id [CANDIDATES];
  logic [CANDIDATES-1:0]    candidate_known;
  logic [CANDIDATES-1:0]    staged_valid;
  logic [LINK_ID_WIDTH-1:0] staged_id [CANDIDATES];
  logic [CANDIDATES-1:0]    staged_dropped;

  always_comb begin
    candidate_valid[5:0] = down_valid;
    for (int q = 0; q < 6; q++) begin
      candidate_id[q] = down_id[q];
    end
    candidate_valid[LOCAL_CANDIDATE] = |local_pending || add_waiting;
    candidate_id[LOCAL_CANDIDATE] = add_select ? add_link : '0;
    for (int q = 0; q < 6; q++) begin
      if (local_select[q]) begin
        candidate_id[LOCAL_CANDIDATE] = local_link[q];
      end
    end

    // Screen: drop a link that is listed, being written by firmware, being added this
    // cycle, or named by an earlier candidate of this cycle.
    for (int c = 0; c < 6; c++) begin
      candidate_known[c] = 1'b0;
      for (int e = 0; e < FAULT_ENTRIES; e++) begin
        if (fault_entry[e][VALID_BIT] && fault_entry[e][LINK_ID_WIDTH-1:0] == candidate_id[c]) begin
          candidate_known[c] = 1'b1;
        end
      end
    end
    candidate_known[LOCAL_CANDIDATE] = |(local_select & local_listed) || (add_select && add_listed);
    for (int c = 0; c < CANDIDATES; c++) begin
      if (fault_write && fault_write_data == {1'b1, candidate_id[c]}) begin
        candidate_known[c] = 1'b1;
      end
      for (int stage = 0; stage < CANDIDATES; stage++) begin
        if (staged_valid[stage] && !staged_dropped[stage] && staged_id[stage] == candidate_id[c]) begin
          candidate_known[c] = 1'b1;
        end
      end
      for (int earlier = 0; earlier < CANDIDATES; earlier++) begin
        if (earlier < c && candidate_valid[earlier] && candidate_id[earlier] == candidate_id[c]) begin
          candidate_known[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      staged_id[c] <= candidate_id[c];
    end
  end

  // Allocation: staged links go to the free entries in order, the lowest entry first. An
  // entry's flood mask and link outlive firmware writes to it, so the entry is not free
  // again until every copy owed for its last hardware addition has been loaded.
  logic [FAULT_ENTRIES-1:0] entry_free;
  logic [2:0]               free_rank [FAULT_ENTRIES];
  logic [3:0]               free_count;
  logic [2:0]               new_rank [CANDIDATES];
  logic [2:0]               new_count;
  logic [CANDIDATES-1:0]    entry_assign [FAULT_ENTRIES];
  logic [FAULT_ENTRIES-1:0] entry_added;
  logic [FAULT_ENTRIES-1:0] entry_reported;
  logic [LINK_ID_WIDTH-1:0] added_id [FAULT_ENTRIES];

  always_comb begin
    free_count = '0;
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      entry_free[e] = !fault_entry[e][VALID_BIT] && !(|flood_pending[e]);
      free_rank[e] = free_count[2:0];
      free_count = free_count + 4'(entry_free[e]);
    end

    new_count = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      new_rank[c] = new_count;
      new_count = new_count + 3'(staged_valid[c]);
    end

    for (int c = 0; c < CANDIDATES; c++) begin
      staged_dropped[c] = staged_valid[c] && {1'b0, new_rank[c]} >= free_count;
    end

    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      added_id[e] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        entry_assign[e][c] = entry_free[e] && staged_valid[c] && new_rank[c] == free_rank[e];
        if (entry_assign[e][c]) begin
          added_id[e] = added_id[e] | staged_id[c];
        end
      end
      entry_added[e] = |entry_assign[e];
      entry_reported[e] = entry_added[e] && !(staged_firmware && entry_assign[e][LOCAL_CANDIDATE]);
    end
  end

  // next flood flit: the lowest entry with a port pending, its lowest port
  logic [FAULT_ENTRIES-1:0] flood_entry_select;
  logic [5:0]               flood_port_vector;
  logic [5:0]               flood_port_select;
  logic                     flood_load;

  always_comb begin
    flood_entry_select = '0;
    for (int e = FAULT_ENTRIES - 1; e >= 0; e--) begin
      if (|flood_pending[e]) begin
        flood_entry_select = FAULT_ENTRIES'(1) << e;
      end
    end

    flood_port_vector = '0;
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      if (flood_entry_select[e]) begin
        flood_port_vector = flood_port_vector | flood_pending[e];
      end
    end

    flood_port_select = '0;
    for (int q = 5; q >= 0; q--) begin
      if (flood_port_vector[q]) begin
        flood_port_select = 6'b1 << q;
      end
    end
  end

  assign flood_load = (|flood_entry_select) && (!flood_valid || flood_ready);

  // list and flood masks
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      for (int e = 0; e < FAULT_ENTRIES; e++) begin
        fault_entry[e] <= '0;
        flood_pending[e] <= '0;
      end
    end else begin
      for (int e = 0; e < FAULT_ENTRIES; e++) begin
        if (flood_load && flood_entry_select[e]) begin
          flood_pending[e] <= flood_pending[e] & ~flood_port_select;
        end
        if (entry_added[e]) begin
          fault_entry[e] <= {1'b1, added_id[e]};
        end
        if (entry_reported[e]) begin
          flood_pending[e] <= usable;
        end
        if (fault_write && fault_write_index == 3'(e)) begin
          fault_entry[e] <= fault_write_data;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      if (entry_reported[e]) begin
        pending_link[e] <= added_id[e];
      end
    end
  end

  // flood flit register
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      flood_valid <= 1'b0;
    end else if (flood_load) begin
      flood_valid <= 1'b1;
    end else if (flood_ready) begin
      flood_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (flood_load) begin
      for (int e = 0; e < FAULT_ENTRIES; e++) begin
        if (flood_entry_select[e]) begin
          flood_link <= pending_link[e];
        end
      end
      for (int q = 0; q < 6; q++) begin
        if (flood_port_select[q]) begin
          flood_port <= 3'(q);
        end
      end
    end
  end

  always_comb begin
    flood_flit = '0;
    flood_flit[DEST_LSB +: 12] = node_id;
    flood_flit[TYPE_LSB +: 2] = TYPE_LINK_DOWN;
    flood_flit[LINK_NODE_LSB +: 12] = flood_link[11:0];
    flood_flit[LINK_DIM_LSB +: 2] = flood_link[13:12];
    flood_flit[LEAVE_PORT_LSB +: 3] = flood_port;
  end

  // Rewrite triggers. A list change restarts the rewrite one cycle later, to keep the
  // allocation of new entries off the sequencer's path.
  logic enable_rise;
  logic list_changed;
  logic rewrite_trigger;

  assign enable_rise = router_enable && !router_enable_previous;
  assign rewrite_trigger = enable_rise || (router_enable && (list_changed || link_enable != link_enable_previous));

  // rewrite sequencer
  logic [7:0] rewrite_word;
  logic [3:0] x_base;
  logic       word_last;

  assign rewrite_word = rewrite_step[STEP_WIDTH-1 -: 8];
  assign x_base = 4'(32'(rewrite_step) * UPDATE_WIDTH);
  assign word_last = x_base == 4'(16 - UPDATE_WIDTH);
  assign rewrite_busy = rewrite_running || table_write;

  // The last step always writes a word, so the flag next cycle is running or starting.
  assign rewrite_busy_next = !reset && (rewrite_trigger || rewrite_running);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      rewrite_running <= 1'b0;
      rewrite_step <= '0;
      table_write <= 1'b0;
    end else begin
      if (rewrite_trigger) begin
        rewrite_running <= 1'b1;
        rewrite_step <= '0;
      end else if (rewrite_running) begin
        rewrite_step <= rewrite_step + 1'b1;
        if (rewrite_step == STEP_WIDTH'(STEPS - 1)) begin
          rewrite_running <= 1'b0;
        end
      end
      table_write <= rewrite_running && word_last;
    end
  end

  // Route entries. A link lies on the X segment when it is in this node's X ring and
  // its lower node is within the span walked from here, the same for Y in the ring at
  // the destination's x and this node's z, and for Z at the destination's x and y.
  logic [3:0] here_x;
  logic [3:0] here_y;
  logic [3:0] here_z;
  logic [3:0] dest_y;
  logic [3:0] dest_z;
  logic [5:0] table_usable;

  assign here_x = node_id[3:0];
  assign here_y = node_id[7:4];
  assign here_z = node_id[11:8];
  assign dest_y = rewrite_word[3:0];
  assign dest_z = rewrite_word[7:4];
  // The table sees only the configuration and the fault list. Live link state is left
  // to route compute's override, so a link that comes up later needs no rewrite.
  assign table_usable = link_enable[5:0] & ~local_listed;

  logic [3:0] y_span_up;
  logic [3:0] y_span_down;
  logic [3:0] z_span_up;
  logic [3:0] z_span_down;
  logic       y_up;
  logic       z_up;

  assign y_span_up = dest_y - here_y;
  assign y_span_down = here_y - dest_y;
  assign z_span_up = dest_z - here_z;
  assign z_span_down = here_z - dest_z;
  assign y_up = y_span_up <= 4'd8;
  assign z_up = z_span_up <= 4'd8;

  // per-link terms shared by every lane
  logic [FAULT_ENTRIES-1:0] x_row;
  logic [3:0]               x_ahead [FAULT_ENTRIES];
  logic [3:0]               x_behind [FAULT_ENTRIES];
  logic [FAULT_ENTRIES-1:0] yz_hit;
  logic [3:0]               link_x [FAULT_ENTRIES];

  always_comb begin
    for (int f = 0; f < FAULT_ENTRIES; f++) begin
      logic       link_valid;
      logic [1:0] link_dim;
      logic [3:0] link_y;
      logic [3:0] link_z;
      logic       y_within;
      logic       z_within;
      link_valid = fault_entry[f][VALID_BIT];
      link_dim = fault_entry[f][13:12];
      link_x[f] = fault_entry[f][3:0];
      link_y = fault_entry[f][7:4];
      link_z = fault_entry[f][11:8];

      x_row[f] = link_valid && link_dim == 2'd0 && link_y == here_y && link_z == here_z;
      x_ahead[f] = link_x[f] - here_x;
      x_behind[f] = here_x - 4'd1 - link_x[f];

      y_within = y_up ? (4'(link_y - here_y) < y_span_up) : (4'(here_y - 4'd1 - link_y) < y_span_down);
      z_within = z_up ? (4'(link_z - here_z) < z_span_up) : (4'(here_z - 4'd1 - link_z) < z_span_down);
      yz_hit[f] = link_valid && ((link_dim == 2'd1 && link_z == here_z && y_within)
                              || (link_dim == 2'd2 && link_y == dest_y && z_within));
    end
  end

  logic [3:0] lane_entry [UPDATE_WIDTH];

  always_comb begin
    for (int lane = 0; lane < UPDATE_WIDTH; lane++) begin
      logic [3:0]  dest_x;
      logic [3:0]  x_span_up;
      logic [3:0]  x_span_down;
      logic        x_up;
      logic        blocked;
      logic [11:0] destination;
      logic [2:0]  escape_hop;
      dest_x = x_base + 4'(lane);
      x_span_up = dest_x - here_x;
      x_span_down = here_x - dest_x;
      x_up = x_span_up <= 4'd8;

      blocked = 1'b0;
      for (int f = 0; f < FAULT_ENTRIES; f++) begin
        if (x_row[f] && (x_up ? x_ahead[f] < x_span_up : x_behind[f] < x_span_down)) begin
          blocked = 1'b1;
        end
        if (yz_hit[f] && link_x[f] == dest_x) begin
          blocked = 1'b1;
        end
      end

      destination = {dest_z, dest_y, dest_x};
      escape_hop = nf_hop(node_id, destination, 1'b0, table_usable);
      if (blocked) begin
        lane_entry[lane] = {escape_hop != PORT_NONE, escape_hop};
      end else begin
        lane_entry[lane] = {1'b0, dor_hop(node_id, destination)};
      end
    end
  end

  // table word, built up over 16 / UPDATE_WIDTH cycles
  always_ff @(posedge gated_clock) begin
    if (rewrite_running) begin
      table_write_addr <= rewrite_word;
      for (int n = 0; n < 16; n++) begin
        if ((4'(n) & ~4'(UPDATE_WIDTH - 1)) == x_base) begin
          table_write_data[4*n +: 4] <= lane_entry[n % UPDATE_WIDTH];
        end
      end
    end
  end

  // free-running state: link-down arrivals, edges, open, usable and events
  always_ff @(posedge clk) begin
    if (reset) begin
      down_valid <= '0;
      add_waiting <= 1'b0;
      staged_valid <= '0;
      staged_firmware <= 1'b0;
      local_pending <= '0;
      router_enable_previous <= 1'b0;
      list_changed <= 1'b0;
      router_open <= 1'b0;
      usable <= '0;
      fault_overflow <= 1'b0;
      fault_added <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      down_valid <= link_down_seen;
      add_waiting <= fault_add || (add_waiting && !add_select);
      staged_valid <= candidate_valid & ~candidate_known;
      staged_firmware <= add_select;
      local_pending <= (local_pending & ~local_select) | link_failed;
      router_enable_previous <= router_enable;
      list_changed <= (|entry_added) || fault_write;
      if (!router_enable) begin
        router_open <= 1'b0;
      end else if (table_write && !rewrite_running && !rewrite_trigger) begin
        router_open <= 1'b1;
      end
      for (int q = 0; q < 6; q++) begin
        usable[q] <= router_open && link_enable[q] && link_up[q] && tx_ready[q] && !local_listed[q];
      end
      if (|staged_dropped) begin
        fault_overflow <= 1'b1;
      end else if (overflow_clear) begin
        fault_overflow <= 1'b0;
      end
      fault_added <= |entry_reported;
      overflow_event <= |staged_dropped;
    end
  end

  // the previous link enables only feed the change detection, which waits for router_enable
  always_ff @(posedge clk) begin
    link_enable_previous <= link_enable;
  end

  assign gate_enable = reset || rewrite_running || table_write || rewrite_trigger || (|link_down_seen)
                    || (|candidate_valid) || (|staged_valid) || fault_write || fault_add || flood_valid
                    || (|flood_entry_select);

endmodule
