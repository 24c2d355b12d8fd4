// The AHB-Lite slave answers the interrupt registers itself, with no wait state, and
// passes every access below 0x0F0 to the router's register bank by a four-phase request
// and acknowledge. Address, data and direction are held for the router in registers that
// no reset clears, and an access ends with ERROR while the router is seen in reset.
// Router events arrive as toggles, and a change of one sets its interrupt status bit.
module rtr_ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_router_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_fault,
  output logic        request,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic [3:0]  event_toggle,
  output logic [3:0]  event_seen
);

  localparam logic [9:0] IRQ_STATUS_WORD = 10'h03C;
  localparam logic [9:0] IRQ_MASK_WORD = 10'h03D;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RESPOND,
    STATE_ERROR_END
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;

  // router reset, acknowledge and event toggles into this domain
  logic       router_in_reset;
  logic       acknowledge_seen;
  logic [3:0] event_sampled;

  rtr_sync #(
    .WIDTH (1)
  ) u_router_reset_sync (
    .clk      (clk),
    .data_in  (!rst_router_n),
    .data_out (router_in_reset)
  );

  rtr_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  rtr_sync #(
    .WIDTH (4)
  ) u_event_sync (
    .clk      (clk),
    .data_in  (event_toggle),
    .data_out (event_sampled)
  );

  // Address phase, captured in reset too so that a transfer waiting in its data phase
  // is served when the reset ends. The router reset is sampled with it, so an access
  // sampled in the first two cycles after the reset pin rises still ends with ERROR.
  logic       phase_valid;
  logic [9:0] phase_word;
  logic       phase_write;
  logic       phase_bad;
  logic       phase_router_reset;
  logic       phase_router;

  // With both domains in reset no transfer can be owed an answer, so the flag is cleared
  // then. This also defines it at power-up when the bus holds ahb_hready low in reset.
  always_ff @(posedge clk) begin
    if (reset && router_in_reset) begin
      phase_valid <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready && ahb_hsel) begin
      phase_word <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
      phase_bad <= ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
      phase_router_reset <= router_in_reset;
    end
  end

  assign phase_router = phase_word[9:6] == 4'd0 && phase_word[5:2] != 4'hF;

  // transfer control
  logic start;
  logic local_write;

  always_comb begin
    state_next = state;
    ahb_hreadyout = 1'b1;
    ahb_hresp = 1'b0;
    start = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (phase_valid) begin
          if (phase_bad || (phase_router && (phase_router_reset || router_in_reset))) begin
            ahb_hreadyout = 1'b0;
            ahb_hresp = 1'b1;
            state_next = STATE_ERROR_END;
          end else if (phase_router) begin
            ahb_hreadyout = 1'b0;
            if (!request && !acknowledge_seen) begin
              start = 1'b1;
              state_next = STATE_WAIT;
            end
          end
        end
      end
      STATE_WAIT: begin
        ahb_hreadyout = 1'b0;
        if (router_in_reset) begin
          ahb_hresp = 1'b1;
          state_next = STATE_ERROR_END;
        end else if (acknowledge_seen) begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_ERROR_END: begin
        ahb_hresp = 1'b1;
        state_next = STATE_IDLE;
      end
      STATE_RESPOND: begin
        state_next = STATE_IDLE;
      end
    endcase
    if (reset) begin
      ahb_hreadyout = 1'b0;
      ahb_hresp = 1'b0;
      start = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The request is cleared by the router reset alone, so an access that was crossing
  // when the fabric reset came completes its handshake, and none starts before then.
  always_ff @(posedge clk) begin
    if (router_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= phase_word[5:0];
      request_write <= phase_write;
      request_write_data <= ahb_hwdata;
    end
  end

  // router read data
  logic [31:0] router_read_data;

  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && acknowledge_seen) begin
      router_read_data <= acknowledge_data;
    end
  end

  // interrupt registers
  logic [3:0] irq_status;
  logic [3:0] irq_mask;
  logic [3:0] event_reference;
  logic [3:0] event_new;
  logic [1:0] reset_hold;
  logic       events_hidden;
  logic [31:0] local_read_data;

  assign local_write = state == STATE_IDLE && phase_valid && !phase_bad && !phase_router
                    && phase_write && !reset;

  // A router reset clears the toggles, and we must not take that for an event. The
  // clear comes at least two router cycles before the pin rises, so it is sampled no
  // later than the rise, but after a short reset it still reaches event_new up to two
  // cycles after router_in_reset falls. Events therefore stay hidden two cycles longer.
  always_ff @(posedge clk) begin
    event_seen <= event_sampled;
    event_reference <= event_seen;
    reset_hold <= {reset_hold[0], router_in_reset};
  end

  assign events_hidden = router_in_reset || (|reset_hold);
  assign event_new = (event_seen ^ event_reference) & {4{!events_hidden}};

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_mask <= '0;
      irq_fault <= 1'b0;
    end else begin
      if (local_write && phase_word == IRQ_STATUS_WORD) begin
        irq_status <= (irq_status & ~ahb_hwdata[3:0]) | event_new;
      end else begin
        irq_status <= irq_status | event_new;
      end
      if (local_write && phase_word == IRQ_MASK_WORD) begin
        irq_mask <= ahb_hwdata[3:0];
      end
      irq_fault <= |(irq_status & irq_mask);
    end
  end

  always_comb begin
    local_read_data = '0;
    if (phase_valid && phase_word == IRQ_STATUS_WORD) begin
      local_read_data[3:0] = irq_status;
    end
    if (phase_valid && phase_word == IRQ_MASK_WORD) begin
      local_read_data[3:0] = irq_mask;
    end
  end

  assign ahb_hrdata = (state == STATE_RESPOND) ? router_read_data : local_read_data;

endmodule
