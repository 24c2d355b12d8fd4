// Logic that ECO 1 adds between nets of the base layout, as eco1_alternate.patch defines it.
// Each input is a net that the database script found: a register's QN, the next state that the
// base gives a register, or a wire of the allocator that eco_match.py traced. A wire found with
// the opposite sense, or a next state whose driver was turned to its complement, is marked in
// the parameters, so that the mapping absorbs the inversion.
module eco1_alternate_patch #(
  parameter [6:0]  GRANTED_INVERTED = 7'b0,
  parameter [6:0]  ESCAPE_INVERTED = 7'b0,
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

  logic [6:0]  granted;
  logic [6:0]  escape_granted;
  logic [48:0] loaded;

  assign granted = granted_sense ^ GRANTED_INVERTED;
  assign escape_granted = escape_sense ^ ESCAPE_INVERTED;
  assign loaded = loaded_sense ^ LOADED_INVERTED;

  for (genvar q = 0; q < 7; q++) begin : g_output
    logic contested;
    logic escape_last;
    logic escape_pass;
    logic regular_pass;

    assign contested = ~contested_n[q];
    assign escape_last = ~escape_last_n[q];
    assign escape_pass = ~(contested & escape_last);
    assign regular_pass = ~(contested & ~escape_last);

    // the class mask on each output VC's credit, VC 2 being the escape VC
    for (genvar v = 0; v < 3; v++) begin : g_vc
      assign open_n[3*q + v] = credit_n[3*q + v] | ~(v == 2 ? escape_pass : regular_pass);
    end

    assign contested_next[q] = reset_n & granted[q] & (escape_granted[q] ^ escape_last);
    assign escape_last_next[q] = reset_n & ((escape_last & ~granted[q]) | escape_granted[q]);

    // an escape grant holds the pointer
    for (genvar p = 0; p < 7; p++) begin : g_pointer
      assign pointer_next[7*q + p] = escape_granted[q] ? reset_n & ~pointer_n[7*q + p] : loaded[7*q + p];
    end
  end

endmodule
