// Four-state reset testbench: no control output may be X or Z once the resets have acted
`timescale 1ns / 1ps

`define PORT_WIRES(p) \
  logic [127:0] p``_in_flit = '0; \
  logic         p``_in_valid = 1'b0; \
  logic [1:0]   p``_in_vc = '0; \
  logic         p``_in_head = 1'b0; \
  logic         p``_in_tail = 1'b0; \
  logic [2:0]   p``_in_credit = '0; \
  logic [2:0]   p``_out_credit; \
  logic [127:0] p``_out_flit; \
  logic         p``_out_valid; \
  logic [1:0]   p``_out_vc; \
  logic         p``_out_head; \
  logic         p``_out_tail; \
  logic         p``_out_ready;

module fourstate_tb;

  localparam int RESET_NS = 16;
  localparam int SETTLE_NS = 8;
  localparam int RUN_NS = 300;

  logic clk_router = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_router_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  `PORT_WIRES(xp)
  `PORT_WIRES(xn)
  `PORT_WIRES(yp)
  `PORT_WIRES(yn)
  `PORT_WIRES(zp)
  `PORT_WIRES(zn)
  `PORT_WIRES(loc)

  logic xp_link_up = 1'b1;
  logic xn_link_up = 1'b1;
  logic yp_link_up = 1'b1;
  logic yn_link_up = 1'b1;
  logic zp_link_up = 1'b1;
  logic zn_link_up = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_fault;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  coquille_rtr dut (.*);

  always #0.5 clk_router = ~clk_router;
  always #1.0 clk_fabric = ~clk_fabric;

  // Both resets from time zero, each released on a falling edge of its own clock.
  initial begin
    #(RESET_NS + 0.5) rst_router_n = 1'b1;
  end
  initial begin
    #(RESET_NS + 1.0) rst_fabric_n = 1'b1;
  end

  // control outputs, one name per bit group
  localparam int GROUPS = 7 * 6 + 3;
  string       names [GROUPS];
  logic [3:0]  values [GROUPS];

  string       prefix [7] = '{"xp", "xn", "yp", "yn", "zp", "zn", "loc"};
  string       suffix [6] = '{"out_valid", "out_ready", "out_credit", "out_vc", "out_head", "out_tail"};

  initial begin
    for (int p = 0; p < 7; p++) begin
      for (int s = 0; s < 6; s++) begin
        names[p * 6 + s] = {prefix[p], "_", suffix[s]};
      end
    end
    names[42] = "ahb_hreadyout";
    names[43] = "ahb_hresp";
    names[44] = "irq_fault";
  end

  `define PORT_VALUES(index, p) \
    values[index * 6 + 0] = {3'b000, p``_out_valid}; \
    values[index * 6 + 1] = {3'b000, p``_out_ready}; \
    values[index * 6 + 2] = {1'b0, p``_out_credit}; \
    values[index * 6 + 3] = {2'b00, p``_out_vc}; \
    values[index * 6 + 4] = {3'b000, p``_out_head}; \
    values[index * 6 + 5] = {3'b000, p``_out_tail};

  always_comb begin
    `PORT_VALUES(0, xp)
    `PORT_VALUES(1, xn)
    `PORT_VALUES(2, yp)
    `PORT_VALUES(3, yn)
    `PORT_VALUES(4, zp)
    `PORT_VALUES(5, zn)
    `PORT_VALUES(6, loc)
    values[42] = {3'b000, ahb_hreadyout};
    values[43] = {3'b000, ahb_hresp};
    values[44] = {3'b000, irq_fault};
  end

  // Samples on every falling router edge, from SETTLE_NS into the reset to the end of the run.
  // Flit data may be unknown while valid is low, so it is counted and not judged.
  int samples = 0;
  int reset_samples = 0;
  int unknown = 0;
  int reported = 0;
  int flit_unknown = 0;

  always @(negedge clk_router) begin
    if ($realtime > SETTLE_NS) begin
      samples++;
      if (!rst_router_n || !rst_fabric_n) begin
        reset_samples++;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if ($isunknown(values[g])) begin
          unknown++;
          if (reported < 20) begin
            if (rst_router_n && rst_fabric_n) begin
              $display("unknown: %s = %b at %0.1f ns, after reset", names[g], values[g], $realtime);
            end else begin
              $display("unknown: %s = %b at %0.1f ns, in reset", names[g], values[g], $realtime);
            end
            reported++;
          end
        end
      end
      if ($isunknown({xp_out_flit, xn_out_flit, yp_out_flit, yn_out_flit, zp_out_flit, zn_out_flit, loc_out_flit})) begin
        flit_unknown++;
      end
    end
  end

  initial begin
    #(RESET_NS + RUN_NS);
    $display("fourstate: %0d samples (%0d in reset) of %0d control outputs, %0d unknown", samples, reset_samples,
             GROUPS, unknown);
    $display("fourstate: flit data unknown in %0d samples (not judged)", flit_unknown);
    if (reset_samples > 0 && samples > reset_samples && unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
