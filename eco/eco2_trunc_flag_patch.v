// ECO 2's logic between nets of the base layout. The register bank's part is drawn in the kit's
// cells (three gates a flag, one or two a read bit) because ABC maps them to five and three, and
// eco/eco_patch.tcl maps the slave's part. Inputs are a register's QN, a base next state or a
// traced wire, and the parameters say which of them the database script found inverted.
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
  input  logic [20:0] cut_n,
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

  localparam logic [9:0] IRQ_STATUS_WORD = 10'h03C;
  localparam logic [9:0] IRQ_MASK_WORD = 10'h03D;

  // access to the TRUNC_FLAG word (0x19)
  logic flag_word_n;
  logic clear_n;

  if (ACCESS_INVERTED) begin : g_access_inverted
    logic word_high_n;
    NAND3x1_ASAP7_75t_L u_word_high (.A(address_n[1]), .B(address_n[2]), .C(address_n[5]), .Y(word_high_n));
    OR5x1_ASAP7_75t_L u_flag_word (.A(address_n[0]), .B(address_n[3]), .C(address_n[4]), .D(access_sense),
                                   .E(word_high_n), .Y(flag_word_n));
  end else begin : g_access_direct
    logic word_low;
    logic word_high;
    NOR3x1_ASAP7_75t_L u_word_low (.A(address_n[0]), .B(address_n[3]), .C(address_n[4]), .Y(word_low));
    AND4x1_ASAP7_75t_L u_word_high (.A(access_sense), .B(address_n[1]), .C(address_n[2]), .D(address_n[5]),
                                    .Y(word_high));
    NAND2x1_ASAP7_75t_L u_flag_word (.A(word_low), .B(word_high), .Y(flag_word_n));
  end
  OR2x2_ASAP7_75t_L u_clear_word (.A(flag_word_n), .B(write_n), .Y(clear_n));

  // flags, written one to clear; a cut in the cycle of the clear wins
  // next = ~((reset | clear | ~flag) & (reset | uncut))
  logic       reset;
  logic [6:0] reset_or_clear;
  logic [6:0] reset_or_uncut;
  logic       flagged_high;

  INVx1_ASAP7_75t_L u_reset (.A(bank_reset_n), .Y(reset));
  for (genvar p = 0; p < 7; p++) begin : g_port
    OAI21x1_ASAP7_75t_L u_clear (.A1(clear_n), .A2(write_data_n[p]), .B(bank_reset_n), .Y(reset_or_clear[p]));
    AO31x2_ASAP7_75t_L u_uncut (.A1(cut_n[3*p]), .A2(cut_n[3*p + 1]), .A3(cut_n[3*p + 2]), .B(reset),
                                .Y(reset_or_uncut[p]));
    OAI21x1_ASAP7_75t_L u_next (.A1(reset_or_clear[p]), .A2(flag_n[p]), .B(reset_or_uncut[p]), .Y(flag_next[p]));
  end

  OR3x1_ASAP7_75t_L u_flagged_high (.A(flag_next[4]), .B(flag_next[5]), .C(flag_next[6]), .Y(flagged_high));
  OR5x1_ASAP7_75t_L u_flagged (.A(flag_next[0]), .B(flag_next[1]), .C(flag_next[2]), .D(flag_next[3]),
                               .E(flagged_high), .Y(flagged_next));

  // The base reads zero at the flags' address, so the flags are ORed into what it loads.
  for (genvar p = 0; p < 7; p++) begin : g_read
    if (READ_INVERTED[p]) begin : g_turned
      OAI21x1_ASAP7_75t_L u_read (.A1(flag_word_n), .A2(flag_n[p]), .B(read_sense[p]), .Y(read_next[p]));
    end else begin : g_direct
      logic shown;
      NOR2x1_ASAP7_75t_L u_shown (.A(flag_word_n), .B(flag_n[p]), .Y(shown));
      OR2x2_ASAP7_75t_L u_read (.A(read_sense[p]), .B(shown), .Y(read_next[p]));
    end
  end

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
