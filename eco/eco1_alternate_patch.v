// ECO 1's logic between nets of the base layout, drawn in the kit's cells so that its size is
// known before it runs: 16 gates an output; one more for each pointer bit whose next state
// cannot be read inverted and whose flop's output has no inverter in the base, and one more
// for each grant, bid or class found in the opposite sense. The parameters say which inputs
// the database script found inverted, and which pointer bits it found in their true sense.
//
// Each output keeps two flops, its escape and regular pass flags (the patched RTL's
// escape_pass and regular_pass). Their inverted outputs are the masks, so the masks need no
// inverter:
//   escape_masked_next  = contested_next & escape_granted  = regular_masked & escape_granted
//   regular_masked_next = contested_next & ~escape_granted = (escape_bid ^ escape_granted)
//                                                            | (escape_masked & granted)
// with contested_next = (escape_bid & ~escape_granted) | (contested & granted) as in the RTL.
// The short forms hold in every state of the base: an escape grant is one of the escape bids,
// no escape bid or grant passes a set escape mask, and no regular grant a set regular mask.
module eco1_alternate_patch #(
  parameter [6:0]  GRANTED_INVERTED = 7'b0,
  parameter [6:0]  ESCAPE_INVERTED = 7'b0,
  parameter [48:0] BID_INVERTED = 49'b0,
  parameter [6:0]  CLASS_INVERTED = 7'b0,
  parameter [48:0] POINTER_PRESENT = {49{1'b1}},
  parameter [48:0] LOADED_INVERTED = 49'b0,
  parameter [48:0] POINTER_POSITIVE = 49'b0
) (
  input  logic        reset_n,
  input  logic [6:0]  granted_sense,
  input  logic [6:0]  escape_sense,
  input  logic [48:0] bid_sense,
  input  logic [6:0]  class_sense,
  input  logic [20:0] credit_n,
  output logic [20:0] open_n,
  input  logic [6:0]  escape_masked,
  input  logic [6:0]  regular_masked,
  output logic [6:0]  escape_pass_next,
  output logic [6:0]  regular_pass_next,
  input  logic [48:0] pointer_n,
  input  logic [48:0] pointer_sense,
  input  logic [48:0] loaded_sense,
  output logic [48:0] pointer_next
);

  // each input port's class (escape) and each bid in its true sense
  logic [6:0]  escape_class;
  logic [48:0] bid;

  for (genvar p = 0; p < 7; p++) begin : g_class
    if (CLASS_INVERTED[p]) begin : g_inverted
      INVx1_ASAP7_75t_L u_invert (.A(class_sense[p]), .Y(escape_class[p]));
    end else begin : g_direct
      assign escape_class[p] = class_sense[p];
    end
  end

  for (genvar b = 0; b < 49; b++) begin : g_bid
    if (BID_INVERTED[b]) begin : g_inverted
      INVx1_ASAP7_75t_L u_invert (.A(bid_sense[b]), .Y(bid[b]));
    end else begin : g_direct
      assign bid[b] = bid_sense[b];
    end
  end

  for (genvar q = 0; q < 7; q++) begin : g_output
    logic granted;
    logic escape_granted;
    logic bids_low;
    logic bids_mid;
    logic escape_bid;
    logic escape_lost;
    logic hold;
    logic hold_n;

    // both grants in their true sense
    if (GRANTED_INVERTED[q]) begin : g_granted
      INVx1_ASAP7_75t_L u_invert (.A(granted_sense[q]), .Y(granted));
    end else begin : g_granted_direct
      assign granted = granted_sense[q];
    end
    if (ESCAPE_INVERTED[q]) begin : g_escape
      INVx1_ASAP7_75t_L u_invert (.A(escape_sense[q]), .Y(escape_granted));
    end else begin : g_escape_direct
      assign escape_granted = escape_sense[q];
    end

    // class masks: a contested output offers only the class that did not win last
    OR2x2_ASAP7_75t_L u_open_0 (.A(regular_masked[q]), .B(credit_n[3*q]), .Y(open_n[3*q]));
    OR2x2_ASAP7_75t_L u_open_1 (.A(regular_masked[q]), .B(credit_n[3*q + 1]), .Y(open_n[3*q + 1]));
    OR2x2_ASAP7_75t_L u_open_2 (.A(escape_masked[q]), .B(credit_n[3*q + 2]), .Y(open_n[3*q + 2]));

    // an escape bid among the output's seven bids (an input port bids with one class)
    AO222x2_ASAP7_75t_L u_bids_low (.A1(bid[7*q]), .A2(escape_class[0]), .B1(bid[7*q + 1]), .B2(escape_class[1]),
                                   .C1(bid[7*q + 2]), .C2(escape_class[2]), .Y(bids_low));
    AO221x1_ASAP7_75t_L u_bids_mid (.A1(bid[7*q + 3]), .A2(escape_class[3]), .B1(bid[7*q + 4]), .B2(escape_class[4]),
                                   .C(bids_low), .Y(bids_mid));
    AO221x1_ASAP7_75t_L u_escape_bid (.A1(bid[7*q + 5]), .A2(escape_class[5]), .B1(bid[7*q + 6]),
                                     .B2(escape_class[6]), .C(bids_mid), .Y(escape_bid));

    // regular mask next: an escape bid that lost, or a contest going on after an escape grant
    XOR2x1_ASAP7_75t_L u_escape_lost (.A(escape_bid), .B(escape_granted), .Y(escape_lost));
    AOI21x1_ASAP7_75t_L u_regular_pass (.A1(escape_masked[q]), .A2(granted), .B(escape_lost),
                                        .Y(regular_pass_next[q]));

    // An escape grant while contested masks escape next and holds the pointer: next = hold ?
    // pointer : base next state, whose reset is already in the base's next state, so a reset
    // clears the hold. The escape pass flag's reset comes with the hold's.
    AND3x1_ASAP7_75t_L u_hold (.A(escape_granted), .B(regular_masked[q]), .C(reset_n), .Y(hold));
    NAND3x1_ASAP7_75t_L u_hold_n (.A(escape_granted), .B(regular_masked[q]), .C(reset_n), .Y(hold_n));
    assign escape_pass_next[q] = hold_n;
    for (genvar p = 0; p < 7; p++) begin : g_pointer
      if (!POINTER_PRESENT[7*q + p]) begin : g_absent
        assign pointer_next[7*q + p] = 1'b0;
      end else if (LOADED_INVERTED[7*q + p]) begin : g_turned
        OAI22x1_ASAP7_75t_L u_next (.A1(hold), .A2(loaded_sense[7*q + p]), .B1(hold_n), .B2(pointer_n[7*q + p]),
                                    .Y(pointer_next[7*q + p]));
      end else if (POINTER_POSITIVE[7*q + p]) begin : g_read
        AO22x1_ASAP7_75t_L u_next (.A1(hold), .A2(pointer_sense[7*q + p]), .B1(hold_n), .B2(loaded_sense[7*q + p]),
                                   .Y(pointer_next[7*q + p]));
      end else begin : g_direct
        logic held;
        NOR2x1_ASAP7_75t_L u_held (.A(hold_n), .B(pointer_n[7*q + p]), .Y(held));
        AO21x1_ASAP7_75t_L u_next (.A1(hold_n), .A2(loaded_sense[7*q + p]), .B(held), .Y(pointer_next[7*q + p]));
      end
    end
  end

endmodule
