// ECO 1's logic between nets of the base layout, drawn in the kit's cells so that its size is
// known before it runs: 15 gates an output; one more for each pointer bit whose next state
// cannot be read inverted, and one more for each grant found in the opposite sense. The
// parameters say which inputs the database script found inverted. The flops of the last
// cycle's grant and class take the grants straight from the base where the sense is right.
module eco1_alternate_patch #(
  parameter [6:0]  GRANTED_INVERTED = 7'b0,
  parameter [6:0]  ESCAPE_INVERTED = 7'b0,
  parameter [48:0] POINTER_PRESENT = {49{1'b1}},
  parameter [48:0] LOADED_INVERTED = 49'b0
) (
  input  logic        reset_n,
  input  logic [6:0]  granted_sense,
  input  logic [6:0]  escape_sense,
  input  logic [20:0] credit_n,
  output logic [20:0] open_n,
  input  logic [6:0]  contested,
  input  logic [6:0]  granted_last_n,
  input  logic [6:0]  escape_last_n,
  output logic [6:0]  contested_n_next,
  output logic [6:0]  granted_last_next,
  output logic [6:0]  escape_last_next,
  input  logic [48:0] pointer_n,
  input  logic [48:0] loaded_sense,
  output logic [48:0] pointer_next
);

  for (genvar q = 0; q < 7; q++) begin : g_output
    logic granted;
    logic escape_granted;
    logic escape_last;
    logic turn;
    logic pair_n;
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
    assign granted_last_next[q] = granted;
    assign escape_last_next[q] = escape_granted;

    // class masks: a contested output offers only the class that did not win last
    INVx1_ASAP7_75t_L u_escape_last (.A(escape_last_n[q]), .Y(escape_last));
    AO21x1_ASAP7_75t_L u_open_0 (.A1(contested[q]), .A2(escape_last_n[q]), .B(credit_n[3*q]), .Y(open_n[3*q]));
    AO21x1_ASAP7_75t_L u_open_1 (.A1(contested[q]), .A2(escape_last_n[q]), .B(credit_n[3*q + 1]),
                                 .Y(open_n[3*q + 1]));
    AO21x1_ASAP7_75t_L u_open_2 (.A1(contested[q]), .A2(escape_last), .B(credit_n[3*q + 2]), .Y(open_n[3*q + 2]));

    // contested after grants of both classes in consecutive cycles
    XNOR2x1_ASAP7_75t_L u_turn (.A(escape_granted), .B(escape_last_n[q]), .Y(turn));
    NAND3x1_ASAP7_75t_L u_pair (.A(reset_n), .B(granted), .C(turn), .Y(pair_n));
    OR2x2_ASAP7_75t_L u_contested_n_next (.A(granted_last_n[q]), .B(pair_n), .Y(contested_n_next[q]));

    // An escape grant while contested holds the pointer: next = hold ? pointer : base next state,
    // whose reset is already in the base's next state.
    AND2x2_ASAP7_75t_L u_hold (.A(escape_granted), .B(contested[q]), .Y(hold));
    NAND2x1_ASAP7_75t_L u_hold_n (.A(hold), .B(reset_n), .Y(hold_n));
    for (genvar p = 0; p < 7; p++) begin : g_pointer
      if (!POINTER_PRESENT[7*q + p]) begin : g_absent
        assign pointer_next[7*q + p] = 1'b0;
      end else if (LOADED_INVERTED[7*q + p]) begin : g_turned
        OAI22x1_ASAP7_75t_L u_next (.A1(hold), .A2(loaded_sense[7*q + p]), .B1(hold_n), .B2(pointer_n[7*q + p]),
                                    .Y(pointer_next[7*q + p]));
      end else begin : g_direct
        logic held;
        NOR2x1_ASAP7_75t_L u_held (.A(hold_n), .B(pointer_n[7*q + p]), .Y(held));
        AO21x1_ASAP7_75t_L u_next (.A1(hold_n), .A2(loaded_sense[7*q + p]), .B(held), .Y(pointer_next[7*q + p]));
      end
    end
  end

endmodule
