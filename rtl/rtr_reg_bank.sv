// The register bank serves the AHB slave's requests in the router clock domain, reading
// the address, data and direction that the slave holds stable for the handshake. A table
// command is passed to the input ports and acknowledged once every requested table has
// answered. The bank also keeps the cut and drop counters and turns router events into
// toggles for the interrupt, flipping a toggle only after the slave has seen its last flip.
module rtr_reg_bank
  import rtr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_mode,
  input  logic                           request,
  input  logic [5:0]                     request_address,
  input  logic                           request_write,
  input  logic [31:0]                    request_write_data,
  output logic                           acknowledge,
  output logic [31:0]                    read_data,
  output logic [3:0]                     event_toggle,
  input  logic [3:0]                     event_seen,
  output logic                           router_enable,
  output logic [11:0]                    node_id,
  output logic [NUM_PORTS-1:0]           link_enable,
  input  logic                           router_open,
  input  logic                           rewrite_busy,
  input  logic [5:0]                     usable,
  input  logic [5:0]                     link_up,
  input  logic [NUM_PORTS-1:0]           tx_ready,
  input  logic [FAULT_ENTRIES-1:0][14:0] fault_list,
  input  logic                           fault_overflow,
  output logic                           fault_write,
  output logic [2:0]                     fault_write_index,
  output logic [14:0]                    fault_write_data,
  output logic                           fault_add,
  output logic [LINK_ID_WIDTH-1:0]       fault_add_link,
  output logic                           overflow_clear,
  output logic [NUM_PORTS-1:0]           access_request,
  output logic                           access_write,
  output logic [7:0]                     access_addr,
  output logic [63:0]                    access_write_data,
  input  logic [NUM_PORTS-1:0]           access_done,
  input  logic [NUM_PORTS-1:0][63:0]     access_read_data,
  input  logic [NUM_PORTS-1:0][2:0]      cut_count,
  input  logic [NUM_PORTS-1:0][1:0]      drop_count,
  input  logic                           fault_added,
  input  logic                           overflow_event
);

  // word addresses
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_NODE = 6'h01;
  localparam logic [5:0] WORD_LINK_EN = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_FAULT_STATUS = 6'h04;
  localparam logic [5:0] WORD_FAULT_ADD = 6'h05;
  localparam logic [5:0] WORD_DROP_COUNT = 6'h18;
  localparam logic [5:0] WORD_TABLE_ADDR = 6'h20;
  localparam logic [5:0] WORD_TABLE_DATA_LO = 6'h21;
  localparam logic [5:0] WORD_TABLE_DATA_HI = 6'h22;
  localparam logic [5:0] WORD_TABLE_CMD = 6'h23;

  localparam logic [2:0] TABLE_ALL = 3'd7;
  localparam int COUNT_WIDTH = 16;

  logic gated_clock;
  logic gate_enable;

  rtr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  // request and feedback synchronizers
  logic       request_seen;
  logic [3:0] event_feedback;

  rtr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  rtr_sync #(
    .WIDTH (4)
  ) u_event_feedback_sync (
    .clk      (clk),
    .data_in  (event_seen),
    .data_out (event_feedback)
  );

  // event inputs, registered where they arrive
  logic [NUM_PORTS-1:0][2:0] cut_registered;
  logic [NUM_PORTS-1:0][1:0] drop_registered;
  logic                      added_registered;
  logic                      overflow_registered;

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_registered <= '0;
      drop_registered <= '0;
      added_registered <= 1'b0;
      overflow_registered <= 1'b0;
    end else begin
      cut_registered <= cut_count;
      drop_registered <= drop_count;
      added_registered <= fault_added;
      overflow_registered <= overflow_event;
    end
  end

  // Handshake. A request is taken only once it has been seen low since the reset, so a
  // request left high across a router reset is not served.
  logic armed;
  logic access;
  logic table_command;
  logic table_finish;

  assign access = request_seen && armed && !acknowledge && !(|access_request);
  assign table_command = access && request_write && request_address == WORD_TABLE_CMD
                      && (request_write_data[0] || request_write_data[1]);
  assign table_finish = (|access_request) && (access_request & ~access_done) == '0;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
      if ((access && !table_command) || table_finish) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // configuration and table registers
  logic [7:0]  table_word;
  logic [2:0]  table_select;
  logic [63:0] table_data;
  logic [2:0]  read_table;

  assign read_table = (table_select == TABLE_ALL) ? 3'd0 : table_select;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      router_enable <= 1'b0;
      node_id <= '0;
      link_enable <= '1;
      table_word <= '0;
      table_select <= '0;
      table_data <= '0;
      fault_write <= 1'b0;
      fault_add <= 1'b0;
      overflow_clear <= 1'b0;
      access_request <= '0;
      access_write <= 1'b0;
    end else begin
      if (access && request_write) begin
        case (request_address)
          WORD_CTRL: begin
            router_enable <= request_write_data[0];
          end
          WORD_NODE: begin
            node_id <= request_write_data[11:0];
          end
          WORD_LINK_EN: begin
            link_enable <= request_write_data[NUM_PORTS-1:0];
          end
          WORD_TABLE_ADDR: begin
            table_word <= request_write_data[7:0];
            table_select <= request_write_data[18:16];
          end
          WORD_TABLE_DATA_LO: begin
            table_data[31:0] <= request_write_data;
          end
          WORD_TABLE_DATA_HI: begin
            table_data[63:32] <= request_write_data;
          end
          default: begin
          end
        endcase
      end
      fault_write <= access && request_write && request_address[5:3] == 3'b001;
      fault_add <= access && request_write && request_address == WORD_FAULT_ADD;
      overflow_clear <= access && request_write && request_address == WORD_FAULT_STATUS
                     && request_write_data[8];

      // a write to table 7 goes to all seven, a read of table 7 reads table 0
      if (table_command) begin
        access_write <= request_write_data[1];
        if (request_write_data[1] && table_select == TABLE_ALL) begin
          access_request <= '1;
        end else begin
          access_request <= NUM_PORTS'(1) << read_table;
        end
      end else begin
        access_request <= access_request & ~access_done;
      end
      if (!access_write && (|(access_request & access_done))) begin
        table_data <= access_read_data[read_table];
      end
    end
  end

  assign access_addr = table_word;
  assign access_write_data = table_data;

  // the slave holds these stable until the access has been acknowledged
  assign fault_write_index = request_address[2:0];
  assign fault_write_data = {request_write_data[31], request_write_data[13:0]};
  assign fault_add_link = request_write_data[LINK_ID_WIDTH-1:0];

  // counters
  logic [COUNT_WIDTH-1:0] trunc_count [NUM_PORTS];
  logic [COUNT_WIDTH-1:0] drop_total;
  logic [4:0]             drops;

  always_comb begin
    drops = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      drops = drops + 5'(drop_registered[p]);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        trunc_count[p] <= '0;
      end
      drop_total <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [COUNT_WIDTH:0] cut_sum;
        cut_sum = {1'b0, trunc_count[p]} + (COUNT_WIDTH + 1)'(cut_registered[p]);
        trunc_count[p] <= cut_sum[COUNT_WIDTH] ? '1 : cut_sum[COUNT_WIDTH-1:0];
      end
      begin
        logic [COUNT_WIDTH:0] drop_sum;
        drop_sum = {1'b0, drop_total} + (COUNT_WIDTH + 1)'(drops);
        drop_total <= drop_sum[COUNT_WIDTH] ? '1 : drop_sum[COUNT_WIDTH-1:0];
      end
    end
  end

  // read data
  logic [14:0] fault_entry [FAULT_ENTRIES];
  logic [3:0]  fault_count;

  for (genvar e = 0; e < FAULT_ENTRIES; e++) begin : g_fault_entry
    assign fault_entry[e] = fault_list[e];
  end

  always_comb begin
    fault_count = '0;
    for (int e = 0; e < FAULT_ENTRIES; e++) begin
      fault_count = fault_count + 4'(fault_entry[e][14]);
    end
  end

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (request_address)
      WORD_CTRL: begin
        register_value[0] = router_enable;
      end
      WORD_NODE: begin
        register_value[11:0] = node_id;
      end
      WORD_LINK_EN: begin
        register_value[NUM_PORTS-1:0] = link_enable;
      end
      WORD_STATUS: begin
        register_value[20:0] = {tx_ready, link_up, usable, rewrite_busy, router_open};
      end
      WORD_FAULT_STATUS: begin
        register_value[3:0] = fault_count;
        register_value[8] = fault_overflow;
      end
      WORD_DROP_COUNT: begin
        register_value[COUNT_WIDTH-1:0] = drop_total;
      end
      WORD_TABLE_ADDR: begin
        register_value[7:0] = table_word;
        register_value[18:16] = table_select;
      end
      WORD_TABLE_DATA_LO: begin
        register_value = table_data[31:0];
      end
      WORD_TABLE_DATA_HI: begin
        register_value = table_data[63:32];
      end
      default: begin
        if (request_address[5:3] == 3'b001) begin
          register_value[31] = fault_entry[request_address[2:0]][14];
          register_value[13:0] = fault_entry[request_address[2:0]][13:0];
        end
        if (request_address[5:3] == 3'b010 && request_address[2:0] != 3'd7) begin
          register_value[COUNT_WIDTH-1:0] = trunc_count[request_address[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge gated_clock) begin
    if (access) begin
      read_data <= register_value;
    end
  end

  // interrupt toggles, one per event: fault added, overflow, drop, cut
  logic [3:0] event_now;
  logic [3:0] event_pending;
  logic [3:0] event_waiting;
  logic [3:0] event_flip;

  assign event_now[0] = added_registered;
  assign event_now[1] = overflow_registered;
  assign event_now[2] = |drop_registered;
  assign event_now[3] = |cut_registered;
  assign event_waiting = event_pending | event_now;
  assign event_flip = event_waiting & ~(event_toggle ^ event_feedback);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      event_toggle <= '0;
      event_pending <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_flip;
      event_pending <= event_waiting & ~event_flip;
    end
  end

  assign gate_enable = reset || !armed || request_seen || acknowledge || (|access_request)
                    || (|cut_registered) || (|drop_registered) || (|event_waiting);

endmodule
