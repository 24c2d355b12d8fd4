// Scan shift testbench for the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 16,
  parameter int CYCLES = 2
);

  logic              clk_router = 1'b0;
  logic              clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  int                trace;

  // Shift mode with the resets released. The connection list is written from the netlist's ports.
  coquille_rtr dut (
`include "scan_shift_ports.svh"
  );

  // The two clocks pulse apart in every 10 ns cycle, so that a chain which mixes them shifts
  // by a different count than its flops.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb needs +pattern= and +trace=");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      #1 clk_router = 1'b1;
      #2 clk_router = 1'b0;
      #2 clk_fabric = 1'b1;
      #2 clk_fabric = 1'b0;
      #2;
    end

    $fwrite(trace, "done\n");
    $fclose(trace);
    $finish;
  end

endmodule
