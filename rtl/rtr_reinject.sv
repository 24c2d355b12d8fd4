// The re-inject unit drains stranded packets, one at a time and chosen round-robin, from
// the buffer-read registers into a 256-flit circular store, with a tail flag per entry.
// A packet's negative-first phase travels in bit 31 of its head while it is stored.
// Stored packets leave in order through the local port's escape VC, one flit each time
// the port accepts the last, and flood flits from the fault map go out between packets.
module rtr_reinject
  import rtr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_mode,
  input  logic [NUM_INPUT_VCS-1:0]    stranded,
  output logic [NUM_INPUT_VCS-1:0]    drain_start,
  input  logic [NUM_PORTS-1:0]        br_drain,
  input  logic [NUM_PORTS-1:0]        br_tail,
  input  logic [NUM_PORTS-1:0][127:0] br_flit,
  input  logic [NUM_PORTS-1:0]        br_phase,
  input  logic                        flood_valid,
  input  logic [127:0]                flood_flit,
  output logic                        flood_ready,
  output logic                        inject_valid,
  output logic [127:0]                inject_flit,
  output logic                        inject_head,
  output logic                        inject_tail,
  output logic                        inject_phase,
  input  logic                        inject_accept
);

  // reserved in head flits on the network, so the store keeps the phase there
  localparam int PHASE_BIT = 31;
  localparam int ROOM_LIMIT = REINJECT_DEPTH - MAX_PACKET_FLITS;

  logic gated_clock;
  logic gate_enable;

  rtr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  // OR of the bits below each position, in log steps
  function automatic logic [NUM_INPUT_VCS-1:0] below_any(input logic [NUM_INPUT_VCS-1:0] bits);
    logic [NUM_INPUT_VCS-1:0] result;
    result = bits << 1;
    for (int shift = 1; shift < NUM_INPUT_VCS; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  logic                     draining;
  logic [NUM_PORTS-1:0]     drain_port;
  logic                     drain_first;
  logic [NUM_INPUT_VCS-1:0] drain_mask;
  logic [8:0]               occupancy;

  // drain arbitration, round-robin after the last VC drained
  logic [NUM_INPUT_VCS-1:0] masked_request;
  logic [NUM_INPUT_VCS-1:0] drain_request;
  logic [NUM_INPUT_VCS-1:0] drain_grant;
  logic                     drain_allowed;

  assign drain_allowed = !draining && occupancy <= 9'(ROOM_LIMIT);
  assign masked_request = stranded & drain_mask;
  assign drain_request = (|masked_request) ? masked_request : stranded;
  assign drain_grant = (drain_request & ~below_any(drain_request)) & {NUM_INPUT_VCS{drain_allowed}};

  // The draining port's BR register is written straight into the store. The path has
  // a full cycle for the wire from the port and the 7:1 select.
  logic [NUM_PORTS-1:0] capture_select;
  logic                 capture;
  logic                 capture_last;
  logic [127:0]         capture_flit;

  assign capture_select = drain_port & br_drain & {NUM_PORTS{draining}};
  assign capture = |capture_select;
  assign capture_last = |(capture_select & br_tail);

  always_comb begin
    capture_flit = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (drain_port[p]) begin
        capture_flit = capture_flit | br_flit[p];
        if (drain_first) begin
          capture_flit[PHASE_BIT] = br_phase[p];
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      drain_start <= '0;
      draining <= 1'b0;
      drain_mask <= '0;
    end else begin
      drain_start <= drain_grant;
      if (|drain_grant) begin
        draining <= 1'b1;
        drain_mask <= below_any(drain_grant);
      end else if (capture_last) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (|drain_grant) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        drain_port[p] <= |drain_grant[NUM_VCS*p +: NUM_VCS];
      end
      drain_first <= 1'b1;
    end else if (capture) begin
      drain_first <= 1'b0;
    end
  end

  // store: a drained flit is written at once, and reads wait
  logic [7:0]                write_pointer;
  logic [7:0]                read_pointer;
  logic [REINJECT_DEPTH-1:0] tail_flag;
  logic                      read_valid;
  logic                      read_at_head;
  logic [127:0]              read_data;
  logic                      readable;
  logic                      inject_free;
  logic                      load_flood;
  logic                      load_store;
  logic                      store_read;

  // written entries not yet moved to the inject register
  assign readable = occupancy != '0;
  assign inject_free = !inject_valid || inject_accept;
  assign load_flood = flood_valid && inject_free && read_at_head;
  assign load_store = read_valid && inject_free && !load_flood;
  assign flood_ready = load_flood;

  // The macro's output is only good in the cycle after a read, so the next flit is read
  // again in every cycle in which it is not taken.
  assign store_read = !capture && readable && !load_store;

  rtr_sram_reinject u_store (
    .clk          (clk),
    .enable       (capture || store_read),
    .write_enable (capture),
    .address      (capture ? write_pointer : read_pointer),
    .write_data   (capture_flit),
    .read_data    (read_data)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      read_valid <= 1'b0;
      read_at_head <= 1'b1;
    end else begin
      if (capture) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_store) begin
        read_pointer <= read_pointer + 1'b1;
        read_at_head <= tail_flag[read_pointer];
      end
      occupancy <= occupancy + 9'(capture) - 9'(load_store);
      read_valid <= store_read;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (capture) begin
      tail_flag[write_pointer] <= capture_last;
    end
  end

  // inject register toward the local port
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      inject_valid <= 1'b0;
      inject_head <= 1'b0;
      inject_tail <= 1'b0;
      inject_phase <= 1'b0;
    end else begin
      inject_valid <= load_flood || load_store || (inject_valid && !inject_accept);
      if (load_flood) begin
        inject_head <= 1'b1;
        inject_tail <= 1'b1;
        inject_phase <= 1'b0;
      end else if (load_store) begin
        inject_head <= read_at_head;
        inject_tail <= tail_flag[read_pointer];
        if (read_at_head) begin
          inject_phase <= read_data[PHASE_BIT];
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (load_flood) begin
      inject_flit <= flood_flit;
    end else if (load_store) begin
      inject_flit <= read_data;
      if (read_at_head) begin
        inject_flit[PHASE_BIT] <= 1'b0;
      end
    end
  end

  assign gate_enable = reset || (|stranded) || draining || occupancy != '0 || inject_valid
                    || flood_valid;

endmodule
