// Shared constants, flit fields and routing functions of the router plane
package rtr_pkg;

  // ports
  localparam int NUM_PORTS = 7;
  localparam int PORT_XP = 0;
  localparam int PORT_XN = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YN = 3;
  localparam int PORT_ZP = 4;
  localparam int PORT_ZN = 5;
  localparam int PORT_LOC = 6;
  localparam logic [2:0] PORT_NONE = 3'd7;

  // virtual channels and buffer split
  localparam int NUM_VCS = 3;
  localparam int NUM_INPUT_VCS = NUM_PORTS * NUM_VCS;
  localparam int VC_ESCAPE = 2;
  localparam int BUFFER_DEPTH = 64;
  localparam int VC0_BASE = 0;
  localparam int VC1_BASE = 23;
  localparam int VC2_BASE = 46;
  localparam int VC0_SLOTS = 23;
  localparam int VC1_SLOTS = 23;
  localparam int VC2_SLOTS = 18;

  // flit and crossbar widths
  localparam int FLIT_WIDTH = 128;
  localparam int MAX_PACKET_FLITS = 9;

  // head flit fields
  localparam int DEST_LSB = 0;
  localparam int SRC_LSB = 12;
  localparam int COUNT_LSB = 24;
  localparam int TYPE_LSB = 28;
  localparam int MARK_BIT = 30;
  localparam int LINK_NODE_LSB = 32;
  localparam int LINK_DIM_LSB = 44;
  localparam int LEAVE_PORT_LSB = 48;
  localparam int SEQUENCE_LSB = 32;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_LINK_DOWN = 2'd1;
  localparam logic [1:0] TYPE_LINK_INIT = 2'd2;
  localparam logic [1:0] TYPE_LINK_ACK = 2'd3;

  // link bring-up
  localparam int INIT_TIMEOUT_CYCLES = 32;
  localparam int SEQUENCE_WIDTH = 8;

  // route table
  localparam int TABLE_WORDS = 256;
  localparam int TABLE_WIDTH = 64;
  localparam int FAULT_ENTRIES = 8;

  // a failed link: the node at its lower end and its dimension
  localparam int LINK_ID_WIDTH = 14;

  // table accesses wait at most this many cycles for a free table
  localparam int TABLE_ACCESS_PATIENCE = 16;

  // re-inject store
  localparam int REINJECT_DEPTH = 256;

  // scan
  localparam int SCAN_CHAINS = 16;

  // dimension-order first hop, each dimension the shorter way round, ties positive
  function automatic logic [2:0] dor_hop(input logic [11:0] here, input logic [11:0] dest);
    logic [3:0] delta;
    begin
      dor_hop = 3'(PORT_LOC);
      if (dest[11:8] != here[11:8]) begin
        delta = dest[11:8] - here[11:8];
        dor_hop = (delta <= 4'd8) ? 3'(PORT_ZP) : 3'(PORT_ZN);
      end
      if (dest[7:4] != here[7:4]) begin
        delta = dest[7:4] - here[7:4];
        dor_hop = (delta <= 4'd8) ? 3'(PORT_YP) : 3'(PORT_YN);
      end
      if (dest[3:0] != here[3:0]) begin
        delta = dest[3:0] - here[3:0];
        dor_hop = (delta <= 4'd8) ? 3'(PORT_XP) : 3'(PORT_XN);
      end
    end
  endfunction

  // Negative-first hop over the mesh without wraparound links. In the negative
  // phase a negative hop may be taken out of the way when no minimal hop is usable.
  function automatic logic [2:0] nf_hop(input logic [11:0] here, input logic [11:0] dest,
                                        input logic positive_phase, input logic [5:0] usable);
    logic [2:0] neg_needed;
    logic [2:0] pos_needed;
    logic [2:0] can_go_neg;
    logic [2:0] hop;
    begin
      for (int d = 0; d < 3; d++) begin
        neg_needed[d] = dest[4*d +: 4] < here[4*d +: 4];
        pos_needed[d] = dest[4*d +: 4] > here[4*d +: 4];
        can_go_neg[d] = (here[4*d +: 4] != 4'd0) && usable[2*d + 1];
      end
      hop = PORT_NONE;
      if (dest == here) begin
        hop = 3'(PORT_LOC);
      end else if (positive_phase) begin
        if (neg_needed == 3'b000) begin
          for (int d = 2; d >= 0; d--) begin
            if (pos_needed[d] && usable[2*d]) hop = 3'(2*d);
          end
        end
      end else begin
        for (int d = 2; d >= 0; d--) begin
          if (!neg_needed[d] && can_go_neg[d]) hop = 3'(2*d + 1);
        end
        if (neg_needed == 3'b000) begin
          for (int d = 2; d >= 0; d--) begin
            if (pos_needed[d] && usable[2*d]) hop = 3'(2*d);
          end
        end
        for (int d = 2; d >= 0; d--) begin
          if (neg_needed[d] && usable[2*d + 1]) hop = 3'(2*d + 1);
        end
      end
      nf_hop = hop;
    end
  endfunction

  // the link that a torus port uses, named by its lower node and dimension
  function automatic logic [13:0] port_link(input logic [11:0] here, input int port);
    logic [11:0] lower;
    begin
      lower = here;
      case (port)
        PORT_XN: lower[3:0] = here[3:0] - 4'd1;
        PORT_YN: lower[7:4] = here[7:4] - 4'd1;
        PORT_ZN: lower[11:8] = here[11:8] - 4'd1;
        default: lower = here;
      endcase
      port_link = {2'(port / 2), lower};
    end
  endfunction

endpackage
