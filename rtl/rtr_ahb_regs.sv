// AHB-Lite slave on the fabric clock and register bank on the router clock
module rtr_ahb_regs
  import rtr_pkg::*;
(
  input  logic                           clk_router,
  input  logic                           router_reset,
  input  logic                           rst_router_n,
  input  logic                           clk_fabric,
  input  logic                           fabric_reset,
  input  logic                           scan_mode,
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic [31:0]                    ahb_hrdata,
  output logic                           irq_fault,
  output logic                           router_enable,
  output logic [11:0]                    node_id,
  output logic [NUM_PORTS-1:0]           link_enable,
  input  logic                           router_open,
  input  logic                           rewrite_busy,
  input  logic [5:0]                     usable,
  input  logic [5:0]                     link_up,
  input  logic [NUM_PORTS-1:0]           tx_ready,
  input  logic [FAULT_ENTRIES-1:0][14:0] fault_list,
  input  logic                           fault_overflow,
  output logic                           fault_write,
  output logic [2:0]                     fault_write_index,
  output logic [14:0]                    fault_write_data,
  output logic                           fault_add,
  output logic [LINK_ID_WIDTH-1:0]       fault_add_link,
  output logic                           overflow_clear,
  output logic [NUM_PORTS-1:0]           access_request,
  output logic                           access_write,
  output logic [7:0]                     access_addr,
  output logic [63:0]                    access_write_data,
  input  logic [NUM_PORTS-1:0]           access_done,
  input  logic [NUM_PORTS-1:0][63:0]     access_read_data,
  input  logic [NUM_PORTS-1:0][2:0]      cut_count,
  input  logic [NUM_PORTS-1:0][1:0]      drop_count,
  input  logic                           fault_added,
  input  logic                           overflow_event
);

  // handshake between the domains
  logic        request;
  logic [5:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic [3:0]  event_toggle;
  logic [3:0]  event_seen;

  rtr_ahb_slave u_slave (
    .clk                (clk_fabric),
    .reset              (fabric_reset),
    .rst_router_n       (rst_router_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq_fault          (irq_fault),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .acknowledge_data   (acknowledge_data),
    .event_toggle       (event_toggle),
    .event_seen         (event_seen)
  );

  rtr_reg_bank u_bank (
    .clk                (clk_router),
    .reset              (router_reset),
    .scan_mode          (scan_mode),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (acknowledge_data),
    .event_toggle       (event_toggle),
    .event_seen         (event_seen),
    .router_enable      (router_enable),
    .node_id            (node_id),
    .link_enable        (link_enable),
    .router_open        (router_open),
    .rewrite_busy       (rewrite_busy),
    .usable             (usable),
    .link_up            (link_up),
    .tx_ready           (tx_ready),
    .fault_list         (fault_list),
    .fault_overflow     (fault_overflow),
    .fault_write        (fault_write),
    .fault_write_index  (fault_write_index),
    .fault_write_data   (fault_write_data),
    .fault_add          (fault_add),
    .fault_add_link     (fault_add_link),
    .overflow_clear     (overflow_clear),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .cut_count          (cut_count),
    .drop_count         (drop_count),
    .fault_added        (fault_added),
    .overflow_event     (overflow_event)
  );

endmodule
