// Route compute of one input port: picks the destination's nibble from the table
// word and turns it into an output port and output VC. The table port is overridden
// by negative-first routing on VC 2 when its link is not usable, and VC 2 arrivals
// are routed by negative-first logic alone. Port 7 means the packet is dropped.
module rtr_route_compute
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic [TABLE_WIDTH-1:0] table_word,
  input  logic [11:0]            dest,
  input  logic [1:0]             arrival_vc,
  input  logic                   positive_phase,
  input  logic [11:0]            node_id,
  input  logic [5:0]             usable,
  input  logic                   link_down,
  input  logic [2:0]             leave_port,
  output logic [2:0]             route_port,
  output logic [1:0]             route_vc
);

  localparam bit ARRIVES_ON_LINK = PORT != PORT_LOC;

  logic [3:0] entry;
  logic [2:0] table_port;
  logic       escape;
  logic       at_home;
  logic       on_escape_vc;
  logic [2:0] negative_first_port;
  logic [7:0] port_usable;
  logic [7:0] stays_on_vc1;

  // table nibble for the destination's x
  assign entry = table_word[4*dest[3:0] +: 4];
  assign table_port = entry[2:0];
  assign escape = entry[3];

  assign at_home = dest == node_id;
  assign on_escape_vc = arrival_vc == 2'(VC_ESCAPE);

  // A detour starts in the negative phase, and VC 2 arrivals keep their own.
  assign negative_first_port = nf_hop(node_id, dest, on_escape_vc && positive_phase, usable);

  // the local port always usable
  assign port_usable = {1'b0, 1'b1, usable};

  // Dateline class per candidate port, ready before the table data arrives.
  always_comb begin
    stays_on_vc1 = '0;
    for (int q = 0; q < 6; q++) begin
      if (q % 2 == 0) begin
        stays_on_vc1[q] = node_id[4*(q/2) +: 4] == 4'd15;
      end else begin
        stays_on_vc1[q] = node_id[4*(q/2) +: 4] == 4'd0;
      end
      if (ARRIVES_ON_LINK && q / 2 == PORT / 2 && arrival_vc == 2'd1) begin
        stays_on_vc1[q] = 1'b1;
      end
    end
  end

  always_comb begin
    route_port = table_port;
    route_vc = {1'b0, stays_on_vc1[table_port]};
    if (link_down) begin
      // A flood copy whose link has gone is dropped without counting as unreachable,
      // which port 7 with the unused VC 3 marks.
      if (port_usable[leave_port] && leave_port != 3'(PORT_LOC)) begin
        route_port = leave_port;
        route_vc = 2'(VC_ESCAPE);
      end else begin
        route_port = PORT_NONE;
        route_vc = 2'd3;
      end
    end else if (at_home) begin
      route_port = 3'(PORT_LOC);
      route_vc = on_escape_vc ? 2'(VC_ESCAPE) : 2'd0;
    end else if (on_escape_vc) begin
      route_port = negative_first_port;
      route_vc = 2'(VC_ESCAPE);
    end else if (table_port != PORT_NONE && !port_usable[table_port]) begin
      route_port = negative_first_port;
      route_vc = 2'(VC_ESCAPE);
    end else if (escape) begin
      route_vc = 2'(VC_ESCAPE);
    end
  end

endmodule
