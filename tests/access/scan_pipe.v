// Sixteen scan flops of the block's kind (SDFHx1) in one chain, each fed through an XOR gate
module scan_pipe (
  input         clk,
  input         se,
  input         si,
  input  [15:0] a,
  input  [15:0] b,
  output [15:0] q,
  output        so
);
  wire [16:0] chain;
  assign chain[0] = si;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : stage
      wire x, qn;
      XOR2x1_ASAP7_75t_R u_xor (.A(a[i]), .B(b[i]), .Y(x));
      SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(x), .SE(se), .SI(chain[i]), .QN(qn));
      INVx1_ASAP7_75t_R u_inv (.A(qn), .Y(q[i]));
      assign chain[i + 1] = q[i];
    end
  endgenerate

  assign so = chain[16];
endmodule
