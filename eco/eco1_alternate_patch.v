// ECO 1's logic between nets of the base layout, drawn in the kit's cells so that its size is
// known before it runs: 16 gates an output; one more for each pointer bit whose next state
// cannot be read inverted, and one for the output's escape grant in its waiting sense that such
// bits read; one more for each grant found in the opposite sense, which for the escape grant is
// then also its waiting sense. The parameters say which inputs the database script found
// inverted.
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
  input  logic [6:0]  contested_n,
  input  logic [6:0]  escape_last_n,
  output logic [6:0]  contested_next,
  output logic [6:0]  escape_last_next,
  input  logic [48:0] pointer_n,
  input  logic [48:0] loaded_sense,
  output logic [48:0] pointer_next
);

  for (genvar q = 0; q < 7; q++) begin : g_output
    logic granted;
    logic escape_granted;
    logic escape_waiting;
    logic contested;
    logic escape_stop;
    logic turn;
    logic kept_class;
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
    INVx1_ASAP7_75t_L u_contested (.A(contested_n[q]), .Y(contested));
    AO21x1_ASAP7_75t_L u_open_0 (.A1(contested), .A2(escape_last_n[q]), .B(credit_n[3*q]), .Y(open_n[3*q]));
    AO21x1_ASAP7_75t_L u_open_1 (.A1(contested), .A2(escape_last_n[q]), .B(credit_n[3*q + 1]), .Y(open_n[3*q + 1]));
    NOR2x1_ASAP7_75t_L u_escape_stop (.A(contested_n[q]), .B(escape_last_n[q]), .Y(escape_stop));
    OR2x2_ASAP7_75t_L u_open_2 (.A(credit_n[3*q + 2]), .B(escape_stop), .Y(open_n[3*q + 2]));

    // contested after a grant of the other class; the class of the last grant held without one
    XNOR2x1_ASAP7_75t_L u_turn (.A(escape_granted), .B(escape_last_n[q]), .Y(turn));
    AND3x1_ASAP7_75t_L u_contested_next (.A(reset_n), .B(granted), .C(turn), .Y(contested_next[q]));
    NOR2x1_ASAP7_75t_L u_kept_class (.A(escape_last_n[q]), .B(granted), .Y(kept_class));
    OA21x2_ASAP7_75t_L u_escape_last_next (.A1(escape_granted), .A2(kept_class), .B(reset_n),
                                           .Y(escape_last_next[q]));

    // An escape grant holds the pointer: next = escape ? ~reset & pointer : base next state.
    NAND2x1_ASAP7_75t_L u_hold (.A(escape_granted), .B(reset_n), .Y(hold_n));
    // An escape grant found in the opposite sense is already the waiting sense: no second
    // inverter after the first (run r27's base found two such outputs).
    if (POINTER_PRESENT[7*q +: 7] & ~LOADED_INVERTED[7*q +: 7]) begin : g_escape_waiting
      if (ESCAPE_INVERTED[q]) begin : g_sensed
        assign escape_waiting = escape_sense[q];
      end else begin : g_inverted
        INVx1_ASAP7_75t_L u_invert (.A(escape_granted), .Y(escape_waiting));
      end
    end
    for (genvar p = 0; p < 7; p++) begin : g_pointer
      if (!POINTER_PRESENT[7*q + p]) begin : g_absent
        assign pointer_next[7*q + p] = 1'b0;
      end else if (LOADED_INVERTED[7*q + p]) begin : g_turned
        OAI22x1_ASAP7_75t_L u_next (.A1(escape_granted), .A2(loaded_sense[7*q + p]), .B1(hold_n),
                                    .B2(pointer_n[7*q + p]), .Y(pointer_next[7*q + p]));
      end else begin : g_direct
        logic held;
        NOR2x1_ASAP7_75t_L u_held (.A(hold_n), .B(pointer_n[7*q + p]), .Y(held));
        AO21x1_ASAP7_75t_L u_next (.A1(escape_waiting), .A2(loaded_sense[7*q + p]), .B(held),
                                   .Y(pointer_next[7*q + p]));
      end
    end
  end

endmodule
