// Reset synchronizer: asserted with rst_n, released on the second clock edge after it
module rtr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // in scan mode the pin drives the reset directly, so the tester controls it
  assign reset = scan_mode ? !rst_n : stages[1];

endmodule
