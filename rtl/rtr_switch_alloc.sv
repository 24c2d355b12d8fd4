// Switch allocator
//
// Input-first separable allocation: each input port picks one of its VCs round-robin
// among those with a credit at an output that is not held, and each output then picks
// round-robin among the input ports that chose it, after a mask by request class. Both
// pointers are thermometer masks of the positions after the last winner, so the whole
// decision is two one-hot priority stages with no adders.
module rtr_switch_alloc
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [NUM_INPUT_VCS-1:0]      request,
  input  logic [NUM_INPUT_VCS-1:0][2:0] request_port,
  input  logic [NUM_INPUT_VCS-1:0][1:0] request_vc,
  input  logic [NUM_INPUT_VCS-1:0]      front_is_tail,
  input  logic [NUM_PORTS-1:0][2:0]     credit_available,
  input  logic [NUM_PORTS-1:0]          hold,
  output logic [NUM_PORTS-1:0]          grant,
  output logic [NUM_PORTS-1:0][1:0]     grant_vc,
  output logic [NUM_PORTS-1:0]          grant_tail,
  output logic [NUM_PORTS-1:0]          out_granted,
  output logic [NUM_PORTS-1:0][1:0]     out_granted_vc
);

  // lowest bid after the last winner, else the lowest bid
  function automatic logic [NUM_PORTS-1:0] round_robin(input logic [NUM_PORTS-1:0] bids,
                                                       input logic [NUM_PORTS-1:0] after_last);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] upper_below;
    logic [NUM_PORTS-1:0] any_below;
    upper = bids & after_last;
    for (int i = 0; i < NUM_PORTS; i++) begin
      upper_below[i] = |(upper & NUM_PORTS'((1 << i) - 1));
      any_below[i] = |(bids & NUM_PORTS'((1 << i) - 1));
    end
    return (upper != '0) ? (upper & ~upper_below) : (bids & ~any_below);
  endfunction

  function automatic logic [NUM_VCS-1:0] round_robin_vc(input logic [NUM_VCS-1:0] bids,
                                                        input logic [NUM_VCS-1:0] after_last);
    logic [NUM_VCS-1:0] upper;
    logic [NUM_VCS-1:0] upper_below;
    logic [NUM_VCS-1:0] any_below;
    upper = bids & after_last;
    upper_below = {upper[1] | upper[0], upper[0], 1'b0};
    any_below = {bids[1] | bids[0], bids[0], 1'b0};
    return (upper != '0) ? (upper & ~upper_below) : (bids & ~any_below);
  endfunction

  // positions after a one-hot winner
  function automatic logic [NUM_PORTS-1:0] after(input logic [NUM_PORTS-1:0] one_hot);
    logic [NUM_PORTS-1:0] result;
    for (int i = 0; i < NUM_PORTS; i++) begin
      result[i] = |(one_hot & NUM_PORTS'((1 << i) - 1));
    end
    return result;
  endfunction

  logic [NUM_INPUT_VCS-1:0]         output_open;
  logic [NUM_INPUT_VCS-1:0]         ready;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] request_to;
  logic [NUM_INPUT_VCS-1:0]         request_escape;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0] input_after;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] input_after_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] pick;
  logic [NUM_PORTS-1:0][1:0]        pick_out_vc;
  logic [NUM_PORTS-1:0]             escape_class;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_after;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] bid;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] masked_bid;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] out_pick;
  logic [NUM_PORTS-1:0]             escape_pass;
  logic [NUM_PORTS-1:0]             regular_pass;
  logic [NUM_PORTS-1:0]             advance;

  // credit and hold by output VC
  for (genvar o = 0; o < NUM_INPUT_VCS; o++) begin : g_output_vc
    assign output_open[o] = credit_available[o / NUM_VCS][o % NUM_VCS] & ~hold[o / NUM_VCS];
  end

  for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_ready
    logic [NUM_PORTS-1:0] open_in_port;
    logic [NUM_VCS-1:0]   group;

    always_comb begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        group = output_open[q*NUM_VCS +: NUM_VCS];
        open_in_port[q] = request_vc[i][1] ? group[2] : (request_vc[i][0] ? group[1] : group[0]);
      end
    end

    assign ready[i] = request[i] & open_in_port[request_port[i]];

    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_target
      assign request_to[i][q] = request_port[i] == 3'(q);
    end

    assign request_escape[i] = request_vc[i] == 2'(VC_ESCAPE);
  end

  // stage 1, one VC per input port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    assign pick[p] = round_robin_vc(ready[p*NUM_VCS +: NUM_VCS], input_after[p]);
    assign input_after_next[p] = {pick[p][1] | pick[p][0], pick[p][0], 1'b0};

    always_comb begin
      pick_out_vc[p] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        pick_out_vc[p] = pick_out_vc[p] | ({2{pick[p][v]}} & request_vc[p*NUM_VCS + v]);
      end
    end

    // Targets are decoded ahead, so the pick selects the bids without a compare.
    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_bid
      logic [NUM_VCS-1:0] to_output;

      for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
        assign to_output[v] = request_to[p*NUM_VCS + v][q];
      end

      assign bid[q][p] = |(pick[p] & to_output);
    end

    assign escape_class[p] = |(pick[p] & request_escape[p*NUM_VCS +: NUM_VCS]);

    assign grant_vc[p] = {pick[p][2], pick[p][1]};
    assign grant_tail[p] = |(pick[p] & front_is_tail[p*NUM_VCS +: NUM_VCS]);
  end

  // Both classes pass the mask in this revision, and every grant moves the pointer.
  assign escape_pass = '1;
  assign regular_pass = '1;
  assign advance = out_granted;

  // stage 2, one input port per output
  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_mask
      assign masked_bid[q][p] = bid[q][p] & (escape_class[p] ? escape_pass[q] : regular_pass[q]);
    end

    assign out_pick[q] = round_robin(masked_bid[q], output_after[q]);
    assign out_granted[q] = |out_pick[q];

    always_comb begin
      out_granted_vc[q] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        out_granted_vc[q] = out_granted_vc[q] | ({2{out_pick[q][p]}} & pick_out_vc[p]);
      end
    end
  end

  // final grant back to each input port
  always_comb begin
    grant = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      grant = grant | out_pick[q];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      input_after <= '0;
      output_after <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[p]) begin
          input_after[p] <= input_after_next[p];
        end
      end
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (advance[q]) begin
          output_after[q] <= after(out_pick[q]);
        end
      end
    end
  end

endmodule
