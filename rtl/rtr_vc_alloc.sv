// Output VC allocator
//
// Each output port has one round-robin arbiter over the 21 input VCs. It serves a
// request for any VC of the port that is free, or whose owner has its tail at the
// front and no successor yet, and the winner owns that VC at once or is reserved as
// its successor. The successor takes the VC over on the edge at which the switch
// allocator grants the owner's tail, and the match with that tail is made before the
// grant arrives, so only a 7:1 select of sa_grant is left in front of the flops.
module rtr_vc_alloc
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_mode,
  input  logic [NUM_INPUT_VCS-1:0]      request,
  input  logic [NUM_INPUT_VCS-1:0][2:0] request_port,
  input  logic [NUM_INPUT_VCS-1:0][1:0] request_vc,
  input  logic [NUM_INPUT_VCS-1:0]      release_vc,
  input  logic [NUM_INPUT_VCS-1:0]      front_is_tail,
  input  logic [NUM_PORTS-1:0]          sa_grant,
  input  logic [NUM_PORTS-1:0][1:0]     sa_grant_vc,
  input  logic [NUM_PORTS-1:0]          sa_grant_tail,
  input  logic [5:0]                    usable,
  output logic [NUM_INPUT_VCS-1:0]      owned
);

  // OR of the bits below each input VC, by input port and then within the port
  function automatic logic [NUM_INPUT_VCS-1:0] below(input logic [NUM_INPUT_VCS-1:0] bits);
    logic [NUM_PORTS-1:0]     port_any;
    logic [NUM_INPUT_VCS-1:0] result;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_any[p] = |bits[p*NUM_VCS +: NUM_VCS];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        result[p*NUM_VCS + v] = |(port_any & NUM_PORTS'((1 << p) - 1))
                              | |(bits[p*NUM_VCS +: NUM_VCS] & NUM_VCS'((1 << v) - 1));
      end
    end
    return result;
  endfunction

  // state of each input VC besides owned
  logic [NUM_INPUT_VCS-1:0]              reserved;
  logic [NUM_INPUT_VCS-1:0]              self_successor;
  logic [NUM_INPUT_VCS-1:0][2:0]         target_port;
  logic [NUM_INPUT_VCS-1:0][NUM_VCS-1:0] target_vc;

  // round-robin pointers, set on the input VCs after the last winner
  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] after_last;
  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] after_next;

  logic [NUM_PORTS-1:0]                  port_usable;

  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] request_port_hit;
  logic [NUM_INPUT_VCS-1:0][NUM_VCS-1:0]   request_vc_hit;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] target_port_hit;
  logic [NUM_INPUT_VCS-1:0]              lost;
  logic [NUM_INPUT_VCS-1:0]              eligible;
  logic [NUM_INPUT_VCS-1:0]              blocking;
  logic [NUM_INPUT_VCS-1:0]              staying;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]     closed;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]     occupied;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]     open;

  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] bid;
  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] win;
  logic [NUM_INPUT_VCS-1:0]              won;

  logic [NUM_PORTS-1:0][2:0]             pick_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]     pick_tail_vc;
  logic [NUM_INPUT_VCS-1:0]              tail_pick;

  logic [NUM_INPUT_VCS-1:0]              handed_over;
  logic [NUM_INPUT_VCS-1:0]              wanted_free;
  logic [NUM_INPUT_VCS-1:0]              owned_next;
  logic [NUM_INPUT_VCS-1:0]              reserved_next;
  logic [NUM_INPUT_VCS-1:0]              self_successor_next;
  logic [NUM_INPUT_VCS-1:0]              newcomer;

  // the local output is always allocatable
  assign port_usable = {1'b1, usable};

  // requests and holdings by input VC
  for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_input_vc
    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_port_hit
      assign request_port_hit[i][q] = request_port[i] == 3'(q);
      assign target_port_hit[i][q] = target_port[i] == 3'(q);
    end

    for (genvar w = 0; w < NUM_VCS; w++) begin : g_vc_hit
      assign request_vc_hit[i][w] = request_vc[i] == 2'(w);
    end

    assign lost[i] = release_vc[i] | ~|(target_port_hit[i] & port_usable);

    // An owner asks for its next packet, which may only follow it on the same output VC.
    assign eligible[i] = request[i] & ~release_vc[i] & ~reserved[i]
                       & (~owned[i] | ((request_port[i] == target_port[i]) & |(request_vc_hit[i] & target_vc[i])));

    // A released owner keeps its VC closed for this cycle, so it passes only to a
    // successor that was reserved before.
    assign blocking[i] = reserved[i] | (owned[i] & (~front_is_tail[i] | self_successor[i] | release_vc[i]));
    assign staying[i] = owned[i] & ~release_vc[i];
  end

  // output VCs, gathered from the input VCs that hold them
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int w = 0; w < NUM_VCS; w++) begin
        closed[q][w] = 1'b0;
        occupied[q][w] = 1'b0;
        for (int i = 0; i < NUM_INPUT_VCS; i++) begin
          closed[q][w] = closed[q][w] | (blocking[i] & target_port_hit[i][q] & target_vc[i][w]);
          occupied[q][w] = occupied[q][w] | (staying[i] & target_port_hit[i][q] & target_vc[i][w]);
        end
      end
    end
  end

  // round-robin choice per output port
  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output_port
    logic [NUM_INPUT_VCS-1:0] upper;
    logic [NUM_INPUT_VCS-1:0] upper_below;
    logic [NUM_INPUT_VCS-1:0] any_below;

    assign open[q] = {NUM_VCS{port_usable[q]}} & ~closed[q];

    for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_bid
      assign bid[q][i] = eligible[i] & request_port_hit[i][q] & |(request_vc_hit[i] & open[q]);
    end

    assign upper = bid[q] & after_last[q];
    assign upper_below = below(upper);
    assign any_below = below(bid[q]);

    assign win[q] = (|upper) ? (upper & ~upper_below) : (bid[q] & ~any_below);
    assign after_next[q] = (|upper) ? upper_below : any_below;

    // pointer moves on a choice
    logic pointer_clock;

    rtr_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (reset | (|bid[q])),
      .test_enable (scan_mode),
      .gated_clock (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      if (reset) begin
        after_last[q] <= '0;
      end else begin
        after_last[q] <= after_next[q];
      end
    end
  end

  always_comb begin
    won = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      won = won | win[q];
    end
  end

  // the VC that the switch allocator picked at each input port, and its target
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pick
    logic [NUM_VCS-1:0] pick;

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      assign pick[v] = sa_grant_vc[p] == 2'(v);
      assign tail_pick[p*NUM_VCS + v] = sa_grant_tail[p] & pick[v];
    end

    always_comb begin
      pick_port[p] = '0;
      pick_tail_vc[p] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        pick_port[p] = pick_port[p] | ({3{pick[v]}} & target_port[p*NUM_VCS + v]);
        pick_tail_vc[p] = pick_tail_vc[p] | ({NUM_VCS{tail_pick[p*NUM_VCS + v]}} & target_vc[p*NUM_VCS + v]);
      end
    end
  end

  // hand-over and next state by input VC
  for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_next
    localparam int PORT = i / NUM_VCS;

    logic [2:0]           wanted_port;
    logic [NUM_VCS-1:0]   wanted_vc;
    logic [NUM_PORTS-1:0] wanted_port_hit;
    logic [NUM_PORTS-1:0] source;
    logic                 contender;
    logic                 tail_granted;

    // a reserved VC waits for its target, a new winner for its request
    assign wanted_port = reserved[i] ? target_port[i] : request_port[i];
    assign wanted_vc = reserved[i] ? target_vc[i] : request_vc_hit[i];

    // Only owners make switch requests, so a tail picked at input port p belongs to
    // the owner of the picked VC's target, and the late grant only has to select it.
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_source
      assign source[p] = (pick_port[p] == wanted_port) & |(pick_tail_vc[p] & wanted_vc);
      assign wanted_port_hit[p] = wanted_port == 3'(p);
    end

    assign handed_over[i] = |(sa_grant & source);

    always_comb begin
      wanted_free[i] = 1'b1;
      for (int q = 0; q < NUM_PORTS; q++) begin
        wanted_free[i] = wanted_free[i] & ~(wanted_port_hit[q] & |(wanted_vc & occupied[q]));
      end
    end

    assign tail_granted = sa_grant[PORT] & tail_pick[i];
    assign newcomer[i] = won[i] & ~owned[i];
    assign contender = (reserved[i] & ~lost[i]) | newcomer[i];

    assign owned_next[i] = (owned[i] & ~lost[i] & (self_successor[i] | won[i] | ~tail_granted))
                         | (contender & (wanted_free[i] | handed_over[i]));
    assign reserved_next[i] = contender & ~wanted_free[i] & ~handed_over[i];
    assign self_successor_next[i] = owned[i] & ~lost[i] & (self_successor[i] | won[i]) & ~tail_granted;
  end

  // The gate opens on any tail pick rather than a granted tail, to keep the late grant
  // off its enable.
  logic state_enable;
  logic gated_clock;

  assign state_enable = reset
                      | (|request)
                      | (|sa_grant_tail)
                      | (|((owned | reserved) & lost));

  rtr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      owned <= '0;
      reserved <= '0;
      self_successor <= '0;
    end else begin
      owned <= owned_next;
      reserved <= reserved_next;
      self_successor <= self_successor_next;
    end
  end

  // output VC held or waited for
  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < NUM_INPUT_VCS; i++) begin
      if (newcomer[i]) begin
        target_port[i] <= request_port[i];
        target_vc[i] <= request_vc_hit[i];
      end
    end
  end

endmodule
