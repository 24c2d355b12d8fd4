// Output port
//
// The output register beside the pins takes a flit from the centre register or a link
// init or acknowledgement that the port makes itself, and holds zeros in a cycle without
// a flit. The port keeps one credit counter per VC, counted only once its own init has
// been acknowledged. A control flit is loaded four edges after a one-cycle hold to the
// switch allocator, into the slot that the hold left free, because a flit granted just
// before the hold is still in the buffer-read or centre register until then.
module rtr_output_port
  import rtr_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  xbar_valid,
  input  logic [1:0]            xbar_vc,
  input  logic                  xbar_head,
  input  logic                  xbar_tail,
  input  logic [FLIT_WIDTH-1:0] xbar_flit,
  input  logic                  granted,
  input  logic [1:0]            granted_vc,
  input  logic [NUM_VCS-1:0]    in_credit,
  input  logic                  link_up,
  input  logic                  link_enable,
  input  logic                  router_open,
  input  logic                  init_seen,
  input  logic                  ack_seen,
  input  logic [7:0]            seen_sequence,
  output logic                  ack_sent,
  output logic [NUM_VCS-1:0]    credit_available,
  output logic                  hold,
  output logic                  tx_ready,
  output logic [FLIT_WIDTH-1:0] out_flit,
  output logic                  out_valid,
  output logic [1:0]            out_vc,
  output logic                  out_head,
  output logic                  out_tail,
  output logic                  out_ready
);

  localparam int COUNT_WIDTH = 5;
  localparam int TIMER_WIDTH = 5;

  logic                          active;
  logic [NUM_VCS-1:0]            credit_pulse;
  logic [NUM_VCS-1:0][COUNT_WIDTH-1:0] credit_count;

  logic                          init_pending;
  logic                          init_waiting;
  logic [TIMER_WIDTH-1:0]        init_timer;
  logic [SEQUENCE_WIDTH-1:0]     init_sequence;
  logic [SEQUENCE_WIDTH-1:0]     next_init_sequence;
  logic                          init_matched;
  logic                          init_timed_out;

  logic                          ack_pending;
  logic [SEQUENCE_WIDTH-1:0]     ack_sequence;

  logic [3:0]                    control_stage;
  logic                          control_start;
  logic                          control_insert;
  logic                          send_ack;
  logic                          send_init;
  logic [FLIT_WIDTH-1:0]         control_flit;

  // link state and credit pins, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      credit_pulse <= '0;
      out_ready <= 1'b0;
    end else begin
      active <= link_up & link_enable & router_open;
      credit_pulse <= in_credit;
      out_ready <= router_open & link_enable;
    end
  end

  // own init and its acknowledgement
  assign next_init_sequence = init_sequence + 1'b1;
  assign init_matched = init_waiting & ack_seen & (seen_sequence == init_sequence);
  assign init_timed_out = init_waiting & (init_timer == TIMER_WIDTH'(INIT_TIMEOUT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_ready <= 1'b0;
      init_pending <= 1'b0;
      init_waiting <= 1'b0;
      init_timer <= '0;
      init_sequence <= '0;
    end else if (~active) begin
      tx_ready <= 1'b0;
      init_pending <= 1'b0;
      init_waiting <= 1'b0;
    end else begin
      if (init_matched) begin
        tx_ready <= 1'b1;
      end

      if (send_init) begin
        init_pending <= 1'b0;
      end else if (~tx_ready & ~init_waiting) begin
        init_pending <= 1'b1;
      end

      // An acknowledgement of the old number is refused once the next init is due.
      if (send_init) begin
        init_waiting <= 1'b1;
      end else if (init_matched | init_timed_out) begin
        init_waiting <= 1'b0;
      end

      if (send_init) begin
        init_timer <= '0;
      end else if (init_waiting) begin
        init_timer <= init_timer + 1'b1;
      end

      if (send_init) begin
        init_sequence <= next_init_sequence;
      end
    end
  end

  // acknowledgement of the neighbour's newest init
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_pending <= 1'b0;
    end else if (~active) begin
      ack_pending <= 1'b0;
    end else if (init_seen) begin
      ack_pending <= 1'b1;
    end else if (send_ack) begin
      ack_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_seen) begin
      ack_sequence <= seen_sequence;
    end
  end

  // hold, then the control flit four edges later
  assign control_start = active & (ack_pending | init_pending) & (control_stage == '0);
  assign control_insert = active & control_stage[3];
  assign send_ack = control_insert & ack_pending;
  assign send_init = control_insert & ~ack_pending & init_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_stage <= '0;
    end else if (~active) begin
      control_stage <= '0;
    end else begin
      control_stage <= {control_stage[2:0], control_start};
    end
  end

  assign hold = control_stage[0];

  always_comb begin
    control_flit = '0;
    control_flit[TYPE_LSB +: 2] = send_ack ? TYPE_LINK_ACK : TYPE_LINK_INIT;
    control_flit[SEQUENCE_LSB +: SEQUENCE_WIDTH] = send_ack ? ack_sequence : next_init_sequence;
  end

  // ack_sent is high while the acknowledgement is on the pins, so credits follow it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_sent <= 1'b0;
    end else begin
      ack_sent <= send_ack;
    end
  end

  // credit counters, with the nonzero flags registered for the switch allocator
  for (genvar w = 0; w < NUM_VCS; w++) begin : g_credit
    logic                   taken;
    logic [COUNT_WIDTH-1:0] count_next;

    assign taken = granted & (granted_vc == 2'(w));

    always_comb begin
      count_next = credit_count[w];
      if (~active | ~tx_ready) begin
        count_next = '0;
      end else if (credit_pulse[w] & ~taken) begin
        count_next = credit_count[w] + 1'b1;
      end else if (taken & ~credit_pulse[w]) begin
        count_next = credit_count[w] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[w] <= '0;
        credit_available[w] <= 1'b0;
      end else begin
        credit_count[w] <= count_next;
        credit_available[w] <= count_next != '0;
      end
    end
  end

  // Only out_valid needs a reset, because the centre register holds zeros without a flit.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= xbar_valid | send_ack | send_init;
    end
  end

  always_ff @(posedge clk) begin
    if (send_ack | send_init) begin
      out_vc <= 2'd0;
      out_head <= 1'b1;
      out_tail <= 1'b1;
      out_flit <= control_flit;
    end else begin
      out_vc <= xbar_vc;
      out_head <= xbar_head;
      out_tail <= xbar_tail;
      out_flit <= xbar_flit;
    end
  end

endmodule
