// Output VC allocator
//
// Each output port has one round-robin arbiter over the 21 input VCs, which serves a
// request for any VC of the port that is free, or whose owner has its tail at the
// front and no successor yet. The winner owns a free VC at once and is otherwise
// reserved as its successor, and the successor takes the VC over on the edge at which
// the switch allocator grants the owner's tail. That tail is matched against every
// request before the grant arrives, so the late grant only passes a 7:1 select.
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
  input  logic [NUM_PORTS-1:0]          tx_ready,
  output logic [NUM_INPUT_VCS-1:0]      owned
);

  // OR of the bits below each position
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

  // Reserved with owned set means the owner's next packet follows on the same VC.
  logic [NUM_INPUT_VCS-1:0]              reserved;
  logic [NUM_INPUT_VCS-1:0][2:0]         target_port;
  logic [NUM_INPUT_VCS-1:0][NUM_VCS-1:0] target_vc;

  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] last_winner;

  logic [NUM_PORTS-1:0]                    port_usable;
  logic [NUM_PORTS-1:0]                    port_up;
  logic [NUM_PORTS-1:0]                    port_open;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] request_port_hit;
  logic [NUM_INPUT_VCS-1:0][NUM_VCS-1:0]   request_vc_hit;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] target_port_hit;
  logic [NUM_INPUT_VCS-1:0]                on_target;
  logic [NUM_INPUT_VCS-1:0]                lost;
  logic [NUM_INPUT_VCS-1:0]                down;
  logic [NUM_INPUT_VCS-1:0]                eligible;
  logic [NUM_INPUT_VCS-1:0]                closing;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       closed;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       occupied;

  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] bid;
  logic [NUM_PORTS-1:0][NUM_INPUT_VCS-1:0] win;
  logic [NUM_INPUT_VCS-1:0]                won;

  logic [NUM_INPUT_VCS-1:0]                tail_pick;
  logic [NUM_PORTS-1:0][2:0]               pick_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       pick_tail_vc;

  logic                                    owner_released;
  logic [NUM_INPUT_VCS-1:0]                newcomer;
  logic [NUM_INPUT_VCS-1:0]                owned_next;
  logic [NUM_INPUT_VCS-1:0]                reserved_next;

  // A link that stays brought up but is no longer usable keeps its owners until their
  // tails leave, and takes no new owner or reservation. Usable follows tx_ready a cycle
  // late, so new grants check both. The local port has no fault list, so its own
  // tx_ready stands for both.
  assign port_usable = {tx_ready[PORT_LOC], usable};
  assign port_up = tx_ready;
  assign port_open = port_usable & port_up;

  // requests and holdings
  for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_input_vc
    // port and VC decodes
    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_port_hit
      assign request_port_hit[i][q] = request_port[i] == 3'(q);
      assign target_port_hit[i][q] = target_port[i] == 3'(q);
    end

    for (genvar w = 0; w < NUM_VCS; w++) begin : g_vc_hit
      assign request_vc_hit[i][w] = request_vc[i] == 2'(w);
    end

    assign on_target[i] = (request_port[i] == target_port[i]) & |(request_vc_hit[i] & target_vc[i]);
    assign lost[i] = release_vc[i] | ~|(target_port_hit[i] & port_usable);
    assign down[i] = release_vc[i] | ~|(target_port_hit[i] & port_up);

    // An owner asks for its next packet, which may only follow it on the same output VC.
    // Requests are held off in reset, which clears the round-robin pointers.
    assign eligible[i] = request[i] & ~reset & ~release_vc[i] & ~reserved[i] & (~owned[i] | on_target[i]);

    // A released owner keeps its VC closed in that cycle, so no new winner is reserved
    // behind an owner that is leaving.
    assign closing[i] = reserved[i] | (owned[i] & (~front_is_tail[i] | release_vc[i]));
  end

  // output VC state
  always_comb begin
    closed = '0;
    occupied = '0;
    for (int i = 0; i < NUM_INPUT_VCS; i++) begin
      // Icarus takes no select with two loop indices, so one row is copied out first.
      logic [NUM_PORTS-1:0] hit;
      hit = target_port_hit[i];
      for (int q = 0; q < NUM_PORTS; q++) begin
        closed[q] = closed[q] | ({NUM_VCS{closing[i] & hit[q]}} & target_vc[i]);
        occupied[q] = occupied[q] | ({NUM_VCS{owned[i] & hit[q]}} & target_vc[i]);
      end
    end
  end

  // round-robin choice per output port
  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output_port
    logic [NUM_VCS-1:0]       open;
    logic [NUM_INPUT_VCS-1:0] upper;
    logic [NUM_INPUT_VCS-1:0] upper_below;
    logic [NUM_INPUT_VCS-1:0] any_below;
    logic                     pointer_clock;
    logic [NUM_INPUT_VCS-1:0] winner_q;

    // bids for open VCs
    assign open = {NUM_VCS{port_open[q]}} & ~closed[q];

    for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_bid
      assign bid[q][i] = eligible[i] & request_port_hit[i][q] & |(request_vc_hit[i] & open);
    end

    // first bid after the last winner
    assign upper = bid[q] & below(last_winner[q]);
    assign upper_below = below(upper);
    assign any_below = below(bid[q]);

    assign win[q] = (|upper) ? (upper & ~upper_below) : (bid[q] & ~any_below);

    // pointer
    rtr_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (reset | (|bid[q])),
      .test_enable (scan_mode),
      .gated_clock (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      winner_q <= win[q];
    end

    assign last_winner[q] = winner_q;
  end

  // winners by input VC
  always_comb begin
    won = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      won = won | win[q];
    end
  end

  // switch allocator picks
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

  // A successor drops its reservation and asks again when any owner is released, or
  // when its request stops naming its target. The input ports never release an owner
  // whose tail is at the front and keep a waiting request on its front packet, so both
  // only guard the allocator.
  assign owner_released = |(owned & release_vc);

  // hand-over and next state
  for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_next
    localparam int PORT = i / NUM_VCS;

    logic [NUM_PORTS-1:0] tail_match;
    logic                 handed_over;
    logic                 request_free;
    logic                 tail_granted;
    logic                 contender;
    logic                 takes;

    // Only owners make switch requests, so a tail picked at input port p belongs to
    // the owner of the picked VC's target, and the late grant only selects a port.
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tail_match
      assign tail_match[p] = (pick_port[p] == request_port[i]) & |(pick_tail_vc[p] & request_vc_hit[i]);
    end

    assign handed_over = |(sa_grant & tail_match);

    // requested VC without owner
    always_comb begin
      request_free = 1'b1;
      for (int q = 0; q < NUM_PORTS; q++) begin
        request_free = request_free & ~(request_port_hit[i][q] & |(request_vc_hit[i] & occupied[q]));
      end
    end

    assign tail_granted = sa_grant[PORT] & tail_pick[i];
    assign newcomer[i] = won[i] & ~owned[i];

    assign contender = (reserved[i] & ~owned[i] & ~lost[i] & on_target[i] & ~owner_released)
                     | newcomer[i];
    assign takes = (~reserved[i] & request_free) | handed_over;

    assign owned_next[i] = (owned[i] & ~down[i] & ((reserved[i] & ~lost[i]) | won[i] | ~tail_granted))
                         | (contender & takes);
    assign reserved_next[i] = (owned[i] & ~down[i] & ((reserved[i] & ~lost[i]) | won[i]) & ~tail_granted)
                            | (contender & ~takes);
  end

  // A tail can only be granted to an owner whose tail is at the front, so the gate opens
  // on any such owner. That keeps the switch allocator off the enable, which meets an early
  // clock at the gate.
  logic state_enable;
  logic gated_clock;

  assign state_enable = reset
                      | (|request)
                      | (|release_vc)
                      | (|(owned & front_is_tail))
                      | ~&port_usable;

  rtr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  // state registers
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      owned <= '0;
      reserved <= '0;
    end else begin
      owned <= owned_next;
      reserved <= reserved_next;
    end
  end

  // held or wanted output VC
  for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_target
    logic               target_clock;
    logic [2:0]         port_q;
    logic [NUM_VCS-1:0] vc_q;

    // A newcomer always requests and is neither owned nor reserved, and in any other
    // cycle with those three the target is unused. Loading then keeps the allocator's
    // arbitration off the gate's enable.
    logic target_enable;

    assign target_enable = reset | (request[i] & ~owned[i] & ~reserved[i]);

    rtr_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (target_enable),
      .test_enable (scan_mode),
      .gated_clock (target_clock)
    );

    always_ff @(posedge target_clock) begin
      port_q <= request_port[i];
      vc_q <= request_vc_hit[i];
    end

    assign target_port[i] = port_q;
    assign target_vc[i] = vc_q;
  end

endmodule
