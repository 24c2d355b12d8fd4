// ECO 2's logic between nets of the base layout, mapped to the kit's cells by eco/eco_patch.tcl.
// Inputs are a register's QN, a base next state or a traced wire, and the parameters say which
// of them the database script found inverted.
module eco2_trunc_flag_patch #(
  parameter       ACCESS_INVERTED = 1'b0,
  parameter       RESPOND_INVERTED = 1'b0,
  parameter       MASK_WRITE_INVERTED = 1'b0,
  parameter [6:0] READ_INVERTED = 7'b0,
  parameter       IRQ_INVERTED = 1'b0,
  parameter       SLAVE_RESET_INVERTED = 1'b0
) (
  // register bank, router clock
  input  logic        bank_reset_n,
  input  logic        access_sense,
  input  logic [5:0]  address_n,
  input  logic        write_n,
  input  logic [6:0]  write_data_n,
  input  logic [13:0] cut_n,
  input  logic [6:0]  flag_n,
  output logic [6:0]  flag_next,
  output logic        flagged_next,
  input  logic [6:0]  read_sense,
  output logic [6:0]  read_next,

  // AHB slave, fabric clock
  input  logic        slave_reset_sense,
  input  logic        flagged_n,
  output logic        first_stage_next,
  input  logic        first_stage_n,
  output logic        seen_next,
  input  logic        seen_n,
  input  logic        mask_write_sense,
  input  logic        write_bit,
  input  logic        mask_n,
  output logic        mask_next,
  input  logic        irq_sense,
  output logic        irq_next,
  input  logic        respond_sense,
  input  logic        valid_n,
  input  logic [9:0]  word_n,
  input  logic        hrdata_base,
  output logic        hrdata
);

  localparam logic [5:0] WORD_TRUNC_FLAG = 6'h19;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h03C;
  localparam logic [9:0] IRQ_MASK_WORD = 10'h03D;

  // flags, written one to clear; a cut in the cycle of the clear wins
  logic       access;
  logic       flag_word;
  logic [6:0] clear;
  logic [6:0] read_loaded;

  assign access = access_sense ^ ACCESS_INVERTED;
  assign flag_word = access && ~address_n == WORD_TRUNC_FLAG;
  assign clear = {7{flag_word & ~write_n}} & ~write_data_n;

  for (genvar p = 0; p < 7; p++) begin : g_port
    assign flag_next[p] = bank_reset_n & ((~flag_n[p] & ~clear[p]) | ~(cut_n[2*p] & cut_n[2*p + 1]));
  end

  assign flagged_next = |flag_next;

  // The base reads zero at the flags' address, so the flags are ORed into what it loads.
  assign read_loaded = read_sense ^ READ_INVERTED;
  assign read_next = read_loaded | ({7{flag_word}} & ~flag_n);

  // two-stage synchronizer, then the mask bit, the interrupt and the status read
  logic seen;
  logic mask;
  logic mask_write;
  logic respond;
  logic valid;
  logic local_bit;
  logic slave_reset_n;

  assign slave_reset_n = ~(slave_reset_sense ^ SLAVE_RESET_INVERTED);
  assign first_stage_next = ~flagged_n;
  assign seen_next = ~first_stage_n;
  assign seen = ~seen_n;
  assign mask = ~mask_n;
  assign mask_write = mask_write_sense ^ MASK_WRITE_INVERTED;
  assign mask_next = slave_reset_n & (mask_write ? write_bit : mask);
  assign irq_next = (irq_sense ^ IRQ_INVERTED) | (slave_reset_n & seen & mask);

  assign respond = respond_sense ^ RESPOND_INVERTED;
  assign valid = ~valid_n;
  assign local_bit = (valid && ~word_n == IRQ_STATUS_WORD && seen) || (valid && ~word_n == IRQ_MASK_WORD && mask);
  assign hrdata = hrdata_base | (~respond & local_bit);

endmodule
