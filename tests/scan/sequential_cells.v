// Functional models of the kit's sequential cells, one per family, for the scan shift simulation

// Scan flop: SE selects SI, and only QN is brought out
module scan_model_sdfh (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule

// Plain flop, left in the synchronizer stages
module scan_model_dffhqn (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK) QN <= ~D;

endmodule

// Flop with asynchronous set and reset, in the reset synchronizers.
// The Liberty names the pins after Q, so SETN clears QN and RESETN sets it, and SETN wins.
module scan_model_dffasrhqn (
  input      CLK,
  input      D,
  input      SETN,
  input      RESETN,
  output reg QN
);

  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end

endmodule

// Integrated clock gate: the enable is latched while CLK is low
module scan_model_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @* if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
