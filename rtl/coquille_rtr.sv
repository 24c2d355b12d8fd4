// Coquille-RTR router plane, top level
module coquille_rtr
  import rtr_pkg::*;
#(
  parameter int UPDATE_WIDTH = 8
) (
  input  logic         clk_router,
  input  logic         clk_fabric,
  input  logic         rst_router_n,
  input  logic         rst_fabric_n,

  // plus X
  input  logic [127:0] xp_in_flit,
  input  logic         xp_in_valid,
  input  logic [1:0]   xp_in_vc,
  input  logic         xp_in_head,
  input  logic         xp_in_tail,
  output logic [2:0]   xp_out_credit,
  output logic [127:0] xp_out_flit,
  output logic         xp_out_valid,
  output logic [1:0]   xp_out_vc,
  output logic         xp_out_head,
  output logic         xp_out_tail,
  input  logic [2:0]   xp_in_credit,
  input  logic         xp_link_up,
  output logic         xp_out_ready,

  // minus X
  input  logic [127:0] xn_in_flit,
  input  logic         xn_in_valid,
  input  logic [1:0]   xn_in_vc,
  input  logic         xn_in_head,
  input  logic         xn_in_tail,
  output logic [2:0]   xn_out_credit,
  output logic [127:0] xn_out_flit,
  output logic         xn_out_valid,
  output logic [1:0]   xn_out_vc,
  output logic         xn_out_head,
  output logic         xn_out_tail,
  input  logic [2:0]   xn_in_credit,
  input  logic         xn_link_up,
  output logic         xn_out_ready,

  // plus Y
  input  logic [127:0] yp_in_flit,
  input  logic         yp_in_valid,
  input  logic [1:0]   yp_in_vc,
  input  logic         yp_in_head,
  input  logic         yp_in_tail,
  output logic [2:0]   yp_out_credit,
  output logic [127:0] yp_out_flit,
  output logic         yp_out_valid,
  output logic [1:0]   yp_out_vc,
  output logic         yp_out_head,
  output logic         yp_out_tail,
  input  logic [2:0]   yp_in_credit,
  input  logic         yp_link_up,
  output logic         yp_out_ready,

  // minus Y
  input  logic [127:0] yn_in_flit,
  input  logic         yn_in_valid,
  input  logic [1:0]   yn_in_vc,
  input  logic         yn_in_head,
  input  logic         yn_in_tail,
  output logic [2:0]   yn_out_credit,
  output logic [127:0] yn_out_flit,
  output logic         yn_out_valid,
  output logic [1:0]   yn_out_vc,
  output logic         yn_out_head,
  output logic         yn_out_tail,
  input  logic [2:0]   yn_in_credit,
  input  logic         yn_link_up,
  output logic         yn_out_ready,

  // plus Z
  input  logic [127:0] zp_in_flit,
  input  logic         zp_in_valid,
  input  logic [1:0]   zp_in_vc,
  input  logic         zp_in_head,
  input  logic         zp_in_tail,
  output logic [2:0]   zp_out_credit,
  output logic [127:0] zp_out_flit,
  output logic         zp_out_valid,
  output logic [1:0]   zp_out_vc,
  output logic         zp_out_head,
  output logic         zp_out_tail,
  input  logic [2:0]   zp_in_credit,
  input  logic         zp_link_up,
  output logic         zp_out_ready,

  // minus Z
  input  logic [127:0] zn_in_flit,
  input  logic         zn_in_valid,
  input  logic [1:0]   zn_in_vc,
  input  logic         zn_in_head,
  input  logic         zn_in_tail,
  output logic [2:0]   zn_out_credit,
  output logic [127:0] zn_out_flit,
  output logic         zn_out_valid,
  output logic [1:0]   zn_out_vc,
  output logic         zn_out_head,
  output logic         zn_out_tail,
  input  logic [2:0]   zn_in_credit,
  input  logic         zn_link_up,
  output logic         zn_out_ready,

  // local port to the network interface
  input  logic [127:0] loc_in_flit,
  input  logic         loc_in_valid,
  input  logic [1:0]   loc_in_vc,
  input  logic         loc_in_head,
  input  logic         loc_in_tail,
  output logic [2:0]   loc_out_credit,
  output logic [127:0] loc_out_flit,
  output logic         loc_out_valid,
  output logic [1:0]   loc_out_vc,
  output logic         loc_out_head,
  output logic         loc_out_tail,
  input  logic [2:0]   loc_in_credit,
  output logic         loc_out_ready,

  // AHB-Lite slave on the fabric clock
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq_fault,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets, synchronized in their own domains
  logic router_reset;
  logic fabric_reset;

  rtr_reset_sync u_router_reset_sync (
    .clk        (clk_router),
    .rst_n      (rst_router_n),
    .scan_mode  (scan_mode),
    .reset      (router_reset)
  );

  // Each unit takes the router reset through a register of its own, so that no reset path
  // crosses the block from a single flop. Every unit sees the reset one cycle later, all alike.
  logic [NUM_PORTS-1:0] input_reset;
  logic [NUM_PORTS-1:0] output_reset;
  logic                 vc_alloc_reset;
  logic                 switch_alloc_reset;
  logic                 crossbar_reset;
  logic                 fault_map_reset;
  logic                 reinject_reset;
  logic                 register_reset;

  (* keep *)
  always_ff @(posedge clk_router) begin
    input_reset <= {NUM_PORTS{router_reset}};
    output_reset <= {NUM_PORTS{router_reset}};
    vc_alloc_reset <= router_reset;
    switch_alloc_reset <= router_reset;
    crossbar_reset <= router_reset;
    fault_map_reset <= router_reset;
    reinject_reset <= router_reset;
    register_reset <= router_reset;
  end

  rtr_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .scan_mode  (scan_mode),
    .reset      (fabric_reset)
  );

  // port pins gathered by index (xp, xn, yp, yn, zp, zn, loc)
  logic [NUM_PORTS-1:0][127:0] in_flit;
  logic [NUM_PORTS-1:0]        in_valid;
  logic [NUM_PORTS-1:0][1:0]   in_vc;
  logic [NUM_PORTS-1:0]        in_head;
  logic [NUM_PORTS-1:0]        in_tail;
  logic [NUM_PORTS-1:0][2:0]   in_credit;
  logic [NUM_PORTS-1:0]        link_up;
  logic [NUM_PORTS-1:0][2:0]   out_credit;
  logic [NUM_PORTS-1:0][127:0] out_flit;
  logic [NUM_PORTS-1:0]        out_valid;
  logic [NUM_PORTS-1:0][1:0]   out_vc;
  logic [NUM_PORTS-1:0]        out_head;
  logic [NUM_PORTS-1:0]        out_tail;
  logic [NUM_PORTS-1:0]        out_ready;

  assign in_flit   = {loc_in_flit, zn_in_flit, zp_in_flit, yn_in_flit, yp_in_flit, xn_in_flit, xp_in_flit};
  assign in_valid  = {loc_in_valid, zn_in_valid, zp_in_valid, yn_in_valid, yp_in_valid, xn_in_valid, xp_in_valid};
  assign in_vc     = {loc_in_vc, zn_in_vc, zp_in_vc, yn_in_vc, yp_in_vc, xn_in_vc, xp_in_vc};
  assign in_head   = {loc_in_head, zn_in_head, zp_in_head, yn_in_head, yp_in_head, xn_in_head, xp_in_head};
  assign in_tail   = {loc_in_tail, zn_in_tail, zp_in_tail, yn_in_tail, yp_in_tail, xn_in_tail, xp_in_tail};
  assign in_credit = {loc_in_credit, zn_in_credit, zp_in_credit, yn_in_credit, yp_in_credit, xn_in_credit, xp_in_credit};

  // the local port has no link controller, so its link is always up
  assign link_up   = {1'b1, zn_link_up, zp_link_up, yn_link_up, yp_link_up, xn_link_up, xp_link_up};

  assign {loc_out_credit, zn_out_credit, zp_out_credit, yn_out_credit, yp_out_credit, xn_out_credit, xp_out_credit} = out_credit;
  assign {loc_out_flit, zn_out_flit, zp_out_flit, yn_out_flit, yp_out_flit, xn_out_flit, xp_out_flit} = out_flit;
  assign {loc_out_valid, zn_out_valid, zp_out_valid, yn_out_valid, yp_out_valid, xn_out_valid, xp_out_valid} = out_valid;
  assign {loc_out_vc, zn_out_vc, zp_out_vc, yn_out_vc, yp_out_vc, xn_out_vc, xp_out_vc} = out_vc;
  assign {loc_out_head, zn_out_head, zp_out_head, yn_out_head, yp_out_head, xn_out_head, xp_out_head} = out_head;
  assign {loc_out_tail, zn_out_tail, zp_out_tail, yn_out_tail, yp_out_tail, xn_out_tail, xp_out_tail} = out_tail;
  assign {loc_out_ready, zn_out_ready, zp_out_ready, yn_out_ready, yp_out_ready, xn_out_ready, xp_out_ready} = out_ready;

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

  // configuration and status
  logic                       router_enable;
  logic [11:0]                node_id;
  logic [NUM_PORTS-1:0]       link_enable;
  logic                       router_open;
  logic                       rewrite_busy;
  logic                       rewrite_busy_next;
  logic [5:0]                 usable;
  logic [NUM_PORTS-1:0]       tx_ready;

  // route table writes from the fault-map rewrite, to all seven tables
  logic                       table_write;
  logic [7:0]                 table_write_addr;
  logic [63:0]                table_write_data;

  // table accesses from the register bank
  logic [NUM_PORTS-1:0]       access_request;
  logic                       access_write;
  logic [7:0]                 access_addr;
  logic [63:0]                access_write_data;
  logic [NUM_PORTS-1:0]       access_done;
  logic [NUM_PORTS-1:0][63:0] access_read_data;

  // link bring-up between each input port and its output port
  logic [NUM_PORTS-1:0]       init_seen;
  logic [NUM_PORTS-1:0]       ack_seen;
  logic [NUM_PORTS-1:0][7:0]  seen_sequence;
  logic [NUM_PORTS-1:0]       ack_sent;

  // link-down flits consumed at the torus input registers
  logic [NUM_PORTS-1:0]       link_down_seen;
  logic [NUM_PORTS-1:0][13:0] link_down_id;

  // VC allocation, by input VC (port * 3 + vc)
  logic [NUM_INPUT_VCS-1:0]      va_request;
  logic [NUM_INPUT_VCS-1:0][2:0] va_request_port;
  logic [NUM_INPUT_VCS-1:0][1:0] va_request_vc;
  logic [NUM_INPUT_VCS-1:0]      va_release;
  logic [NUM_INPUT_VCS-1:0]      front_is_tail;
  logic [NUM_INPUT_VCS-1:0]      vc_owned;

  // switch allocation
  logic [NUM_INPUT_VCS-1:0]      sa_request;
  logic [NUM_INPUT_VCS-1:0][2:0] sa_request_port;
  logic [NUM_INPUT_VCS-1:0][1:0] sa_request_vc;
  logic [NUM_PORTS-1:0]          sa_grant;
  logic [NUM_PORTS-1:0][1:0]     sa_grant_vc;
  logic [NUM_PORTS-1:0]          sa_grant_tail;
  logic [NUM_PORTS-1:0]          out_granted;
  logic [NUM_PORTS-1:0][1:0]     out_granted_vc;
  logic [NUM_PORTS-1:0][2:0]     credit_available;
  logic [NUM_PORTS-1:0]          out_hold;

  // buffer read stage into the crossbar and the drain path
  logic [NUM_PORTS-1:0]          br_valid;
  logic [NUM_PORTS-1:0]          br_drain;
  logic [NUM_PORTS-1:0][2:0]     br_port;
  logic [NUM_PORTS-1:0][1:0]     br_vc;
  logic [NUM_PORTS-1:0]          br_head;
  logic [NUM_PORTS-1:0]          br_tail;
  logic [NUM_PORTS-1:0][127:0]   br_flit;
  logic [NUM_PORTS-1:0]          br_phase;

  // centre register after the crossbar, into the output registers
  logic [NUM_PORTS-1:0]          xbar_valid;
  logic [NUM_PORTS-1:0][1:0]     xbar_vc;
  logic [NUM_PORTS-1:0]          xbar_head;
  logic [NUM_PORTS-1:0]          xbar_tail;
  logic [NUM_PORTS-1:0][127:0]   xbar_flit;

  // stranded packets and their drain into the re-inject store
  logic [NUM_INPUT_VCS-1:0]      stranded;
  logic [NUM_INPUT_VCS-1:0]      drain_start;

  // flits written into the local port's escape VC
  logic                          inject_valid;
  logic [127:0]                  inject_flit;
  logic                          inject_head;
  logic                          inject_tail;
  logic                          inject_phase;
  logic                          inject_accept;
  logic [NUM_PORTS-1:0]          inject_valid_port;
  logic [NUM_PORTS-1:0]          inject_accept_port;
  logic                          flood_valid;
  logic [127:0]                  flood_flit;
  logic                          flood_ready;

  // fault list
  logic                          fault_write;
  logic [2:0]                    fault_write_index;
  logic [14:0]                   fault_write_data;
  logic                          fault_add;
  logic [LINK_ID_WIDTH-1:0]      fault_add_link;
  logic                          overflow_clear;
  logic [FAULT_ENTRIES-1:0][14:0] fault_list;
  logic                          fault_overflow;

  // events for counters and the interrupt
  logic [NUM_PORTS-1:0][2:0]     cut_count;
  logic [NUM_PORTS-1:0][1:0]     drop_count;
  logic                          fault_added;
  logic                          overflow_event;

  // Only the local port takes internal flits. Icarus loses the loop index in the output
  // connections of an instance that has an expression of it among its inputs.
  assign inject_valid_port = NUM_PORTS'(inject_valid) << PORT_LOC;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    rtr_input_port #(
      .PORT (port)
    ) u_input_port (
      .clk               (clk_router),
      .reset             (input_reset[port]),
      .scan_mode         (scan_mode),
      .in_flit           (in_flit[port]),
      .in_valid          (in_valid[port]),
      .in_vc             (in_vc[port]),
      .in_head           (in_head[port]),
      .in_tail           (in_tail[port]),
      .out_credit        (out_credit[port]),
      .link_up           (link_up[port]),
      .link_enable       (link_enable[port]),
      .router_open       (router_open),
      .node_id           (node_id),
      .usable            (usable),
      .rewrite_busy_next (rewrite_busy_next),
      .table_write       (table_write),
      .table_write_addr  (table_write_addr),
      .table_write_data  (table_write_data),
      .access_request    (access_request[port]),
      .access_write      (access_write),
      .access_addr       (access_addr),
      .access_write_data (access_write_data),
      .access_done       (access_done[port]),
      .access_read_data  (access_read_data[port]),
      .init_seen         (init_seen[port]),
      .ack_seen          (ack_seen[port]),
      .seen_sequence     (seen_sequence[port]),
      .ack_sent          (ack_sent[port]),
      .link_down_seen    (link_down_seen[port]),
      .link_down_id      (link_down_id[port]),
      .va_request        (va_request[port*NUM_VCS +: NUM_VCS]),
      .va_request_port   (va_request_port[port*NUM_VCS +: NUM_VCS]),
      .va_request_vc     (va_request_vc[port*NUM_VCS +: NUM_VCS]),
      .va_release        (va_release[port*NUM_VCS +: NUM_VCS]),
      .front_is_tail     (front_is_tail[port*NUM_VCS +: NUM_VCS]),
      .vc_owned          (vc_owned[port*NUM_VCS +: NUM_VCS]),
      .sa_request        (sa_request[port*NUM_VCS +: NUM_VCS]),
      .sa_request_port   (sa_request_port[port*NUM_VCS +: NUM_VCS]),
      .sa_request_vc     (sa_request_vc[port*NUM_VCS +: NUM_VCS]),
      .sa_grant          (sa_grant[port]),
      .sa_grant_vc       (sa_grant_vc[port]),
      .br_valid          (br_valid[port]),
      .br_drain          (br_drain[port]),
      .br_port           (br_port[port]),
      .br_vc             (br_vc[port]),
      .br_head           (br_head[port]),
      .br_tail           (br_tail[port]),
      .br_flit           (br_flit[port]),
      .br_phase          (br_phase[port]),
      .stranded          (stranded[port*NUM_VCS +: NUM_VCS]),
      .drain_start       (drain_start[port*NUM_VCS +: NUM_VCS]),
      .inject_valid      (inject_valid_port[port]),
      .inject_flit       (inject_flit),
      .inject_head       (inject_head),
      .inject_tail       (inject_tail),
      .inject_phase      (inject_phase),
      .inject_accept     (inject_accept_port[port]),
      .cut_count         (cut_count[port]),
      .drop_count        (drop_count[port])
    );

    rtr_output_port #(
      .PORT (port)
    ) u_output_port (
      .clk               (clk_router),
      .reset             (output_reset[port]),
      .xbar_valid        (xbar_valid[port]),
      .xbar_vc           (xbar_vc[port]),
      .xbar_head         (xbar_head[port]),
      .xbar_tail         (xbar_tail[port]),
      .xbar_flit         (xbar_flit[port]),
      .granted           (out_granted[port]),
      .granted_vc        (out_granted_vc[port]),
      .in_credit         (in_credit[port]),
      .link_up           (link_up[port]),
      .link_enable       (link_enable[port]),
      .router_open       (router_open),
      .init_seen         (init_seen[port]),
      .ack_seen          (ack_seen[port]),
      .seen_sequence     (seen_sequence[port]),
      .ack_sent          (ack_sent[port]),
      .credit_available  (credit_available[port]),
      .hold              (out_hold[port]),
      .tx_ready          (tx_ready[port]),
      .out_flit          (out_flit[port]),
      .out_valid         (out_valid[port]),
      .out_vc            (out_vc[port]),
      .out_head          (out_head[port]),
      .out_tail          (out_tail[port]),
      .out_ready         (out_ready[port])
    );
  end

  assign inject_accept = inject_accept_port[PORT_LOC];

  rtr_vc_alloc u_vc_alloc (
    .clk             (clk_router),
    .reset           (vc_alloc_reset),
    .scan_mode       (scan_mode),
    .request         (va_request),
    .request_port    (va_request_port),
    .request_vc      (va_request_vc),
    .release_vc      (va_release),
    .front_is_tail   (front_is_tail),
    .sa_grant        (sa_grant),
    .sa_grant_vc     (sa_grant_vc),
    .sa_grant_tail   (sa_grant_tail),
    .usable          (usable),
    .tx_ready        (tx_ready),
    .owned           (vc_owned)
  );

  rtr_switch_alloc u_switch_alloc (
    .clk              (clk_router),
    .reset            (switch_alloc_reset),
    .request          (sa_request),
    .request_port     (sa_request_port),
    .request_vc       (sa_request_vc),
    .front_is_tail    (front_is_tail),
    .credit_available (credit_available),
    .hold             (out_hold),
    .grant            (sa_grant),
    .grant_vc         (sa_grant_vc),
    .grant_tail       (sa_grant_tail),
    .out_granted      (out_granted),
    .out_granted_vc   (out_granted_vc)
  );

  rtr_crossbar u_crossbar (
    .clk        (clk_router),
    .reset      (crossbar_reset),
    .br_valid   (br_valid),
    .br_port    (br_port),
    .br_vc      (br_vc),
    .br_head    (br_head),
    .br_tail    (br_tail),
    .br_flit    (br_flit),
    .out_valid  (xbar_valid),
    .out_vc     (xbar_vc),
    .out_head   (xbar_head),
    .out_tail   (xbar_tail),
    .out_flit   (xbar_flit)
  );

  rtr_fault_map #(
    .UPDATE_WIDTH (UPDATE_WIDTH)
  ) u_fault_map (
    .clk               (clk_router),
    .reset             (fault_map_reset),
    .scan_mode         (scan_mode),
    .router_enable     (router_enable),
    .node_id           (node_id),
    .link_enable       (link_enable),
    .link_up           (link_up[5:0]),
    .tx_ready          (tx_ready[5:0]),
    .link_down_seen    (link_down_seen[5:0]),
    .link_down_id      (link_down_id[5:0]),
    .fault_write       (fault_write),
    .fault_write_index (fault_write_index),
    .fault_write_data  (fault_write_data),
    .fault_add         (fault_add),
    .fault_add_link    (fault_add_link),
    .overflow_clear    (overflow_clear),
    .router_open       (router_open),
    .rewrite_busy      (rewrite_busy),
    .rewrite_busy_next (rewrite_busy_next),
    .usable            (usable),
    .table_write       (table_write),
    .table_write_addr  (table_write_addr),
    .table_write_data  (table_write_data),
    .fault_list        (fault_list),
    .fault_overflow    (fault_overflow),
    .fault_added       (fault_added),
    .overflow_event    (overflow_event),
    .flood_valid       (flood_valid),
    .flood_flit        (flood_flit),
    .flood_ready       (flood_ready)
  );

  rtr_reinject u_reinject (
    .clk            (clk_router),
    .reset          (reinject_reset),
    .scan_mode      (scan_mode),
    .stranded       (stranded),
    .drain_start    (drain_start),
    .br_drain       (br_drain),
    .br_tail        (br_tail),
    .br_flit        (br_flit),
    .br_phase       (br_phase),
    .flood_valid    (flood_valid),
    .flood_flit     (flood_flit),
    .flood_ready    (flood_ready),
    .inject_valid   (inject_valid),
    .inject_flit    (inject_flit),
    .inject_head    (inject_head),
    .inject_tail    (inject_tail),
    .inject_phase   (inject_phase),
    .inject_accept  (inject_accept)
  );

  rtr_ahb_regs u_ahb_regs (
    .clk_router        (clk_router),
    .router_reset      (register_reset),
    .rst_router_n      (rst_router_n),
    .clk_fabric        (clk_fabric),
    .fabric_reset      (fabric_reset),
    .scan_mode         (scan_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq_fault         (irq_fault),
    .router_enable     (router_enable),
    .node_id           (node_id),
    .link_enable       (link_enable),
    .router_open       (router_open),
    .rewrite_busy      (rewrite_busy),
    .usable            (usable),
    .link_up           (link_up[5:0]),
    .tx_ready          (tx_ready),
    .fault_list        (fault_list),
    .fault_overflow    (fault_overflow),
    .fault_write       (fault_write),
    .fault_write_index (fault_write_index),
    .fault_write_data  (fault_write_data),
    .fault_add         (fault_add),
    .fault_add_link    (fault_add_link),
    .overflow_clear    (overflow_clear),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .cut_count         (cut_count),
    .drop_count        (drop_count),
    .fault_added       (fault_added),
    .overflow_event    (overflow_event)
  );

endmodule
