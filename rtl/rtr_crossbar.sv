// 7 x 7 crossbar from the buffer-read registers into the centre register
//
// The centre register splits the wire from an input port's buffer-read register to the
// output register beside the far edge, so each half crosses about half the die. A reset
// clears the selects instead of the register, which costs 49 gates rather than one per
// bit and still leaves the register at zero from the first edge of a reset.
module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [NUM_PORTS-1:0]                 br_valid,
  input  logic [NUM_PORTS-1:0][2:0]            br_port,
  input  logic [NUM_PORTS-1:0][1:0]            br_vc,
  input  logic [NUM_PORTS-1:0]                 br_head,
  input  logic [NUM_PORTS-1:0]                 br_tail,
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] br_flit,
  output logic [NUM_PORTS-1:0]                 out_valid,
  output logic [NUM_PORTS-1:0][1:0]            out_vc,
  output logic [NUM_PORTS-1:0]                 out_head,
  output logic [NUM_PORTS-1:0]                 out_tail,
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] out_flit
);

  localparam int LANE_WIDTH = FLIT_WIDTH + 4;

  logic [NUM_PORTS-1:0][LANE_WIDTH-1:0] lane_in;
  logic [NUM_PORTS-1:0][LANE_WIDTH-1:0] lane_out;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  select;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    assign lane_in[p] = {br_vc[p], br_head[p], br_tail[p], br_flit[p]};
  end

  // At most one input targets an output, so a plain AND-OR does the selection.
  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_select
      assign select[q][p] = ~reset & br_valid[p] & (br_port[p] == 3'(q));
    end

    always_comb begin
      lane_out[q] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        lane_out[q] = lane_out[q] | ({LANE_WIDTH{select[q][p]}} & lane_in[p]);
      end
    end

    // centre register
    always_ff @(posedge clk) begin
      out_valid[q] <= |select[q];
      {out_vc[q], out_head[q], out_tail[q], out_flit[q]} <= lane_out[q];
    end
  end

endmodule
