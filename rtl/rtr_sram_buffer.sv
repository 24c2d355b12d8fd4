// Input buffer of one port: two 64x64 regfiles side by side, one per flit half
module rtr_sram_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  // every write covers the whole word
  localparam logic [63:0] FULL_MASK = '1;

  fakeregfile_64x64 u_ram_lo (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (FULL_MASK),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_64x64 u_ram_hi (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (FULL_MASK),
    .rdata_out (read_data[127:64])
  );

endmodule
