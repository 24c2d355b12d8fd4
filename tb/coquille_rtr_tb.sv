`timescale 1ns/1ps

// Self-checking top-level testbench of coquille_rtr
module coquille_rtr_tb;
  import rtr_model_pkg::*;
  import coquille_bench_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_NODE = 12'h004;
  localparam logic [11:0] REG_LINK_EN = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h010;
  localparam logic [11:0] REG_FAULT_ADD = 12'h014;
  localparam logic [11:0] REG_FAULT = 12'h020;
  localparam logic [11:0] REG_TRUNC_COUNT = 12'h040;
  localparam logic [11:0] REG_DROP_COUNT = 12'h060;
  localparam logic [11:0] REG_TRUNC_FLAG = 12'h064;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h080;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h084;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h088;
  localparam logic [11:0] REG_TABLE_CMD = 12'h08C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h0F0;
  localparam logic [11:0] REG_IRQ_MASK = 12'h0F4;

  // reserved head bit, in which the re-inject store keeps a packet's phase
  localparam int REINJECT_PHASE_BIT = 31;

  localparam logic [31:0] IRQ_FAULT_ADDED = 32'h1;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
  localparam logic [31:0] IRQ_DROP = 32'h4;
  localparam logic [31:0] IRQ_CUT = 32'h8;

  // Clocks and resets

  logic clk_router;
  logic clk_fabric;
  logic rst_router_n;
  logic rst_fabric_n;
  realtime router_period;
  realtime fabric_period;

  // Flit ports, in the router's own port numbering

  logic [127:0] in_flit [PORT_COUNT];
  logic in_valid [PORT_COUNT];
  logic [1:0] in_vc [PORT_COUNT];
  logic in_head [PORT_COUNT];
  logic in_tail [PORT_COUNT];
  logic [2:0] in_credit [PORT_COUNT];
  logic link_up [TORUS_PORT_COUNT];
  logic [2:0] out_credit [PORT_COUNT];
  logic [127:0] out_flit [PORT_COUNT];
  logic out_valid [PORT_COUNT];
  logic [1:0] out_vc [PORT_COUNT];
  logic out_head [PORT_COUNT];
  logic out_tail [PORT_COUNT];
  logic out_ready [PORT_COUNT];

  // AHB-Lite, interrupt and scan

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq_fault;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

`define TORUS_PORT(name, index) \
    .name``_in_flit (in_flit[index]), \
    .name``_in_valid (in_valid[index]), \
    .name``_in_vc (in_vc[index]), \
    .name``_in_head (in_head[index]), \
    .name``_in_tail (in_tail[index]), \
    .name``_out_credit (out_credit[index]), \
    .name``_out_flit (out_flit[index]), \
    .name``_out_valid (out_valid[index]), \
    .name``_out_vc (out_vc[index]), \
    .name``_out_head (out_head[index]), \
    .name``_out_tail (out_tail[index]), \
    .name``_in_credit (in_credit[index]), \
    .name``_link_up (link_up[index]), \
    .name``_out_ready (out_ready[index]),

  coquille_rtr dut (
    .clk_router (clk_router),
    .clk_fabric (clk_fabric),
    .rst_router_n (rst_router_n),
    .rst_fabric_n (rst_fabric_n),
    `TORUS_PORT(xp, 0)
    `TORUS_PORT(xn, 1)
    `TORUS_PORT(yp, 2)
    `TORUS_PORT(yn, 3)
    `TORUS_PORT(zp, 4)
    `TORUS_PORT(zn, 5)
    .loc_in_flit (in_flit[6]),
    .loc_in_valid (in_valid[6]),
    .loc_in_vc (in_vc[6]),
    .loc_in_head (in_head[6]),
    .loc_in_tail (in_tail[6]),
    .loc_out_credit (out_credit[6]),
    .loc_out_flit (out_flit[6]),
    .loc_out_valid (out_valid[6]),
    .loc_out_vc (out_vc[6]),
    .loc_out_head (out_head[6]),
    .loc_out_tail (out_tail[6]),
    .loc_in_credit (in_credit[6]),
    .loc_out_ready (out_ready[6]),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata),
    .irq_fault (irq_fault),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (16'h0000),
    .scan_out (scan_out)
  );

`undef TORUS_PORT

  // Bench state

  string test_name;
  int seed;
  longint cycle;
  bit bench_ready;
  bit checks_on;
  bit irq_checks_on;
  router_model model;
  random_source random;
  scoreboard board;
  neighbour neighbours[PORT_COUNT];
  bit wire_driven [PORT_COUNT];
  bit input_was_alive [PORT_COUNT];
  int quiet_cycles [PORT_COUNT];
  int router_reset_cycles;
  int fabric_reset_cycles;
  longint fabric_cycles;
  longint input_idle_cycles [PORT_COUNT];
  bit ready_must_hold;
  bit ahb_lock;
  bit ahb_previous_error_wait;
  bit session_watch_on;

  // Clocks: the fabric period is twice the router's plus 4 ps, so that fabric edges fall on odd picoseconds,
  // never on a router edge, and drift through every phase of the router clock.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    router_period = period_ns * 1ns;
    fabric_period = 2.0 * router_period + 4ps;
    clk_router = 0;
    clk_fabric = 0;
    fork
      forever #(router_period / 2) clk_router = ~clk_router;
      begin
        #(251ps);
        forever #(fabric_period / 2) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  // Pins of one port as a beat

  function automatic beat_t input_pins(int port);
    beat_t beat;
    beat.valid = in_valid[port];
    beat.flit = in_flit[port];
    beat.vc = in_vc[port];
    beat.head = in_head[port];
    beat.tail = in_tail[port];
    beat.credit = in_credit[port];
    beat.ready = 0;
    return beat;
  endfunction

  function automatic beat_t output_pins(int port);
    beat_t beat;
    beat.valid = out_valid[port];
    beat.flit = out_flit[port];
    beat.vc = out_vc[port];
    beat.head = out_head[port];
    beat.tail = out_tail[port];
    beat.credit = out_credit[port];
    beat.ready = out_ready[port];
    return beat;
  endfunction

  function automatic void check_output_pins(int port);
    if ($isunknown({out_flit[port], out_valid[port], out_vc[port], out_head[port], out_tail[port],
                    out_credit[port], out_ready[port]}))
      bench_log::error($sformatf("%s outputs are unknown", port_name(port)));
    if (!out_valid[port] && (router_reset_cycles == 0 || router_reset_cycles >= 4) &&
        (out_flit[port] != '0 || out_vc[port] != '0 || out_head[port] || out_tail[port]))
      bench_log::error($sformatf("%s flit outputs are not zero while valid is low%s", port_name(port),
                                 rst_router_n ? "" : $sformatf(", %0d cycles into router reset", router_reset_cycles)));
    if (quiet_cycles[port] >= 3 && out_credit[port] != '0)
      bench_log::error($sformatf("%s returns a credit while its link is down", port_name(port)));
    if (router_reset_cycles >= 4 && (out_ready[port] || out_valid[port] || out_credit[port] != '0))
      bench_log::error($sformatf("%s is not quiet during router reset", port_name(port)));
    if (ready_must_hold && !out_ready[port])
      bench_log::error($sformatf("%s_out_ready falls", port_name(port)));
  endfunction

  // Every router edge: monitors first, then the neighbours drive the pins for the next cycle

  always @(posedge clk_router) begin
    if (bench_ready) begin
      cycle = cycle + 1;
      bench_log::cycle = cycle;
      router_edge();
    end
  end

  function automatic void router_edge();
    router_reset_cycles = rst_router_n ? 0 : router_reset_cycles + 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      beat_t router_side;
      beat_t drive;
      bit link_pin;
      bit alive;

      link_pin = port == PORT_LOCAL ? 1'b1 : link_up[port];
      quiet_cycles[port] = link_pin && out_ready[port] ? 0 : quiet_cycles[port] + 1;
      if (!in_valid[port])
        input_idle_cycles[port]++;
      if (port < TORUS_PORT_COUNT)
        neighbours[port].check_link_views();

      alive = checks_on && wire_driven[port] && link_pin && out_ready[port];
      if (input_was_alive[port] && !alive)
        void'(board.input_cut(port));
      input_was_alive[port] = alive;
      board.input_alive[port] = alive;
      board.input_beat(port, input_pins(port), cycle);

      // nothing from the router counts before its reset has acted
      router_side = checks_on ? output_pins(port) : idle_beat();
      if (checks_on)
        check_output_pins(port);
      board.set_alive(port, alive, cycle);
      board.output_beat(port, router_side, cycle);

      drive = neighbours[port].clock(router_side, cycle);
      wire_driven[port] = neighbours[port].wire_up;
      in_valid[port] <= drive.valid;
      in_flit[port] <= drive.flit;
      in_vc[port] <= drive.vc;
      in_head[port] <= drive.head;
      in_tail[port] <= drive.tail;
      in_credit[port] <= drive.credit;
      if (port < TORUS_PORT_COUNT)
        link_up[port] <= neighbours[port].dut_link_up;
    end
  endfunction

  // AHB-Lite protocol and interrupt checks

  always @(posedge clk_fabric) begin
    if (bench_ready) begin
      fabric_cycles = fabric_cycles + 1;
      fabric_reset_cycles = rst_fabric_n ? 0 : fabric_reset_cycles + 1;
      if (checks_on) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq_fault}))
          bench_log::error("AHB outputs or irq_fault are unknown");
        if (fabric_reset_cycles >= 3 && ahb_hreadyout)
          bench_log::error("ahb_hreadyout is high during fabric reset");
        if (ahb_hreadyout && ahb_hresp && !ahb_previous_error_wait)
          bench_log::error("ERROR response without its first, waited cycle");
        if (irq_checks_on && irq_fault)
          bench_log::error("irq_fault rises with no event");
      end
      ahb_previous_error_wait = ahb_hresp && !ahb_hreadyout;
    end
  end

  // AHB master: one transfer at a time. A transfer started before a fabric reset is abandoned by it,
  // as the master would be reset too. With start_now set, the address phase goes out at once, so the
  // next fabric edge samples it.
  // Signals change a quarter period after the edge: Verilator lets a design see, on the same edge, what
  // a task resumed by that edge assigns.

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input bit start_now, output logic [31:0] read_data,
                            output bit error_response, output bit aborted, output int data_cycles);
    bit started_in_reset;
    while (ahb_lock)
      @(posedge clk_fabric);
    ahb_lock = 1;
    aborted = 0;
    error_response = 0;
    read_data = '0;
    data_cycles = 0;
    if (!start_now) begin
      @(posedge clk_fabric);
      #(fabric_period / 4);
    end
    started_in_reset = !rst_fabric_n;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    do begin
      @(posedge clk_fabric);
      if (!started_in_reset && !rst_fabric_n) begin
        aborted = 1;
        break;
      end
    end while (!ahb_hready);

    if (!aborted) begin
      #(fabric_period / 4);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write ? write_data : 32'h0;
      do begin
        @(posedge clk_fabric);
        data_cycles++;
        if (!started_in_reset && !rst_fabric_n) begin
          aborted = 1;
          break;
        end
        if (data_cycles > 2000) begin
          bench_log::error($sformatf("AHB transfer to 0x%03h never completes", address));
          break;
        end
      end while (!ahb_hready);
      read_data = ahb_hrdata;
      error_response = ahb_hresp;
    end
    #(fabric_period / 4);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_lock = 0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error_response;
    bit aborted;
    int data_cycles;
    ahb_access(1, address, data, 3'd2, 0, unused, error_response, aborted, data_cycles);
    if (error_response)
      bench_log::error($sformatf("write of 0x%08h to 0x%03h ends with ERROR", data, address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit error_response;
    bit aborted;
    int data_cycles;
    ahb_access(0, address, 32'h0, 3'd2, 0, data, error_response, aborted, data_cycles);
    if (error_response)
      bench_log::error($sformatf("read of 0x%03h ends with ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_log::error($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, data & mask,
                                 expected & mask, mask));
  endtask

  // Waiting

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk_router);
  endtask

  task automatic wait_ready(input bit [6:0] ports, input int timeout);
    int waited;
    waited = 0;
    forever begin
      bit all_ready;
      all_ready = 1;
      for (int port = 0; port < PORT_COUNT; port++)
        if (ports[port] && !out_ready[port])
          all_ready = 0;
      if (all_ready)
        break;
      if (waited++ > timeout) begin
        bench_log::error($sformatf("out_ready stays low on ports 0x%02h", ports));
        break;
      end
      step(1);
    end
  endtask

  task automatic wait_links(input bit [6:0] ports);
    int waited;
    waited = 0;
    forever begin
      bit all_up;
      all_up = 1;
      for (int port = 0; port < PORT_COUNT; port++)
        if (ports[port] && !neighbours[port].brought_up())
          all_up = 0;
      if (all_up)
        break;
      if (waited++ > 2000) begin
        for (int port = 0; port < PORT_COUNT; port++)
          if (ports[port] && !neighbours[port].brought_up())
            bench_log::error($sformatf("%s link is not brought up", port_name(port)));
        break;
      end
      step(1);
    end
    step(8);
    for (int port = 0; port < TORUS_PORT_COUNT; port++)
      if (ports[port])
        model.link_ready[port] = 1;
  endtask

  task automatic wait_rewrite();
    logic [31:0] status;
    int polls;
    polls = 0;
    step(30);
    forever begin
      register_read(REG_STATUS, status);
      if (!status[1])
        break;
      if (polls++ > 200) begin
        bench_log::error("table rewrite never ends");
        break;
      end
    end
  endtask

  // Waits until every queued packet has left or is accounted for
  task automatic drain(input int timeout);
    int waited;
    waited = 0;
    forever begin
      bit queues_empty;
      queues_empty = 1;
      for (int port = 0; port < PORT_COUNT; port++)
        if (neighbours[port].queued() > 0 && neighbours[port].active)
          queues_empty = 0;
      if (queues_empty && board.idle())
        break;
      if (waited++ > timeout) begin
        board.report_missing();
        bench_log::error($sformatf("traffic does not drain, %0d packets missing", board.missing()));
        break;
      end
      step(1);
    end
    step(40);
  endtask

  // Configuration

  task automatic open_router(input node_t node);
    model.node = node;
    register_write(REG_NODE, 32'(node));
    register_write(REG_CTRL, 32'h1);
    wait_ready(7'h7F, 4096 + 2000);
    model.open = 1;
    model.rewrite();
    wait_links(7'h7F);
    check_status();
  endtask

  task automatic check_status();
    logic [31:0] expected;
    bit [6:0] brought_up;
    bit [5:0] link_pins;
    for (int port = 0; port < PORT_COUNT; port++)
      brought_up[port] = neighbours[port].brought_up();
    for (int port = 0; port < TORUS_PORT_COUNT; port++)
      link_pins[port] = link_up[port];
    expected = {11'b0, brought_up, link_pins, model.usable(), 1'b0, model.open};
    expect_register(REG_STATUS, expected, 32'h001F_FFFF, "STATUS");
  endtask

  task automatic check_counters();
    for (int port = 0; port < PORT_COUNT; port++)
      expect_register(REG_TRUNC_COUNT + 12'(4 * port), 32'(board.predicted_cuts[port]), 32'hFFFF,
                      $sformatf("TRUNC_COUNT[%s]", port_name(port)));
    expect_register(REG_DROP_COUNT, 32'(board.predicted_drops), 32'hFFFF, "DROP_COUNT");
  endtask

  // invalid entries read back their fields too
  task automatic check_fault_list();
    expect_register(REG_FAULT_STATUS, {23'b0, model.overflow, 4'b0, 4'(model.fault_count())}, 32'h10F,
                    "FAULT_STATUS");
    for (int index = 0; index < FAULT_LIST_SIZE; index++)
      expect_register(REG_FAULT + 12'(4 * index),
                      {model.fault_valid[index], 17'b0, model.faults[index].dimension, model.faults[index].node},
                      32'h8000_3FFF, $sformatf("FAULT[%0d]", index));
  endtask

  // Two additions in one cycle may take their entries in either order, so only the set is compared.
  task automatic check_fault_set();
    link_t listed[$];
    logic [31:0] data;
    expect_register(REG_FAULT_STATUS, {23'b0, model.overflow, 4'b0, 4'(model.fault_count())}, 32'h10F,
                    "FAULT_STATUS");
    for (int index = 0; index < FAULT_LIST_SIZE; index++) begin
      register_read(REG_FAULT + 12'(4 * index), data);
      if (data[31])
        listed.push_back('{node: data[11:0], dimension: data[13:12]});
    end
    foreach (listed[i]) begin
      if (!model.listed(listed[i]))
        bench_log::error($sformatf("fault list holds %s, which was never reported", link_name(listed[i])));
      for (int j = 0; j < i; j++)
        if (listed[j] == listed[i])
          bench_log::error($sformatf("fault list holds %s twice", link_name(listed[i])));
    end
    if (listed.size() != model.fault_count())
      bench_log::error($sformatf("fault list holds %0d links, expected %0d", listed.size(), model.fault_count()));
  endtask

  task automatic clear_fault_list();
    for (int index = 0; index < FAULT_LIST_SIZE; index++)
      if (model.fault_valid[index]) begin
        register_write(REG_FAULT + 12'(4 * index), 32'h0);
        model.set_fault(index, '0, 0);
      end
    model.rewrite();
    wait_rewrite();
  endtask

  task automatic check_credits_home();
    for (int port = 0; port < PORT_COUNT; port++)
      if (neighbours[port].brought_up() && !neighbours[port].credits_home())
        bench_log::error($sformatf("%s holds credits %0d %0d %0d at the end", port_name(port),
                                   neighbours[port].credits[0], neighbours[port].credits[1],
                                   neighbours[port].credits[2]));
  endtask

  // Route table access

  task automatic read_table_word(input int table_index, input int word, output logic [63:0] data,
                                 output int data_cycles);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    bit error_response;
    bit aborted;
    register_write(REG_TABLE_ADDR, {13'b0, 3'(table_index), 8'b0, 8'(word)});
    ahb_access(1, REG_TABLE_CMD, 32'h1, 3'd2, 0, unused, error_response, aborted, data_cycles);
    if (error_response)
      bench_log::error("TABLE_CMD read ends with ERROR");
    register_read(REG_TABLE_DATA_LO, low);
    register_read(REG_TABLE_DATA_HI, high);
    data = {high, low};
  endtask

  task automatic check_table_word(input int table_index, input int word);
    logic [63:0] data;
    logic [63:0] expected;
    int data_cycles;
    read_table_word(table_index, word, data, data_cycles);
    expected = model.table_word(table_index == 7 ? 0 : table_index, word);
    for (int x = 0; x < 16; x++) begin
      logic [3:0] got;
      logic [3:0] want;
      got = data[4*x +: 4];
      want = expected[4*x +: 4];
      if (want[2:0] == 3'(PORT_NONE) ? got[2:0] != 3'(PORT_NONE) : got != want)
        bench_log::error($sformatf("table %0d entry for %s is 0x%h, expected 0x%h", table_index,
                                   node_name({word[7:0], 4'(x)}), got, want));
    end
  endtask

  // Table 7 writes all seven tables
  task automatic write_table_word(input int table_index, input int word, input logic [63:0] data);
    register_write(REG_TABLE_ADDR, {13'b0, 3'(table_index), 8'b0, 8'(word)});
    register_write(REG_TABLE_DATA_LO, data[31:0]);
    register_write(REG_TABLE_DATA_HI, data[63:32]);
    register_write(REG_TABLE_CMD, 32'h2);
    for (int table_number = 0; table_number < TABLE_COUNT; table_number++)
      if (table_index == 7 || table_index == table_number)
        for (int x = 0; x < 16; x++)
          model.write_entry(table_number, {8'(word), 4'(x)}, data[4*x +: 4]);
  endtask

  task automatic write_table_entry(input int table_index, input node_t destination, input logic [3:0] entry);
    logic [63:0] data;
    int word;
    word = int'(destination[11:4]);
    data = model.table_word(table_index == 7 ? 0 : table_index, word);
    data[4 * destination[3:0] +: 4] = entry;
    write_table_word(table_index, word, data);
  endtask

  // Traffic

  function automatic node_t destination_toward(int out_port);
    node_t destination;
    int dimension;
    int offset;
    destination = model.node;
    if (out_port == PORT_LOCAL)
      return destination;
    dimension = out_port / 2;
    offset = is_positive_port(out_port) ? random.range(1, 8) : random.range(9, 15);
    destination = with_coordinate(destination, dimension, (coordinate(model.node, dimension) + offset) % 16);
    for (int later = dimension + 1; later < 3; later++)
      destination = with_coordinate(destination, later, random.range(0, 15));
    return destination;
  endfunction

  // Outputs that dimension-order routing can choose for a packet arriving on this port
  function automatic bit output_is_legal(int in_port, int out_port);
    if (in_port == PORT_LOCAL || out_port == PORT_LOCAL)
      return 1;
    if (out_port / 2 == in_port / 2)
      return out_port != in_port;
    return out_port / 2 > in_port / 2;
  endfunction

  function automatic int legal_output(int in_port);
    int choices[$];
    for (int out_port = 0; out_port < PORT_COUNT; out_port++)
      if (output_is_legal(in_port, out_port))
        choices.push_back(out_port);
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  // destination routed from an input VC to an output
  // Escape arrivals in the positive phase get no destination that still needs a negative hop, because
  // such a packet is dropped.
  function automatic bit find_destination(input int in_port, input int vc, input int out_port, input int out_vc,
                                          output node_t destination);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      route_t route;
      if (vc != VC_ESCAPE && attempt % 2 == 0)
        destination = destination_toward(out_port);
      else if (vc == VC_ESCAPE && in_port != PORT_LOCAL && !is_positive_port(in_port))
        for (int dimension = 0; dimension < 3; dimension++)
          destination = with_coordinate(destination, dimension, random.range(coordinate(model.node, dimension), 15));
      else
        destination = node_t'(random.range(0, 4095));
      if (destination == model.node && out_port != PORT_LOCAL)
        continue;
      route = model.predict(in_port, vc, destination);
      if (!route.drop && route.port == out_port && (out_vc < 0 || route.vc == out_vc))
        return 1;
    end
    return 0;
  endfunction

  function automatic packet send_via(int port, int vc, int out_port, int length);
    node_t destination;
    if (!find_destination(port, vc, out_port, -1, destination))
      bench_log::error($sformatf("test setup: no destination takes %s vc %0d to %s", port_name(port), vc,
                                 port_name(out_port)));
    return send_packet(port, vc, destination, length);
  endfunction

  function automatic packet send_packet(int port, int vc, node_t destination, int length);
    packet item;
    item = board.create(port, vc, destination, length);
    neighbours[port].send(item);
    return item;
  endfunction

  function automatic packet send_toward(int port, int vc, int out_port, int length);
    return send_packet(port, vc, destination_toward(out_port), length);
  endfunction

  // Escape traffic as negative-first routing would bring it: a packet in its positive phase needs no
  // negative hop, one arriving on a negative hop does not turn back. One in five positive-phase packets
  // has nowhere positive to go and is dropped.
  function automatic node_t escape_destination(int in_port);
    node_t destination;
    destination = model.node;
    for (int dimension = 0; dimension < 3; dimension++) begin
      int here;
      int low;
      int high;
      here = coordinate(model.node, dimension);
      low = 0;
      high = 15;
      if (!is_positive_port(in_port))
        low = here;
      else if (in_port / 2 == dimension)
        high = here;
      destination = with_coordinate(destination, dimension, random.range(low, high));
    end
    if (!is_positive_port(in_port) && random.chance(20))
      for (int dimension = 0; dimension < 3; dimension++)
        destination = with_coordinate(destination, dimension, random.range(0, coordinate(model.node, dimension)));
    return destination;
  endfunction

  function automatic void send_random(int port, int count, int escape_percent);
    for (int index = 0; index < count; index++) begin
      int vc;
      int length;
      node_t destination;
      length = random.range(1, 9);
      if (port != PORT_LOCAL && random.chance(escape_percent)) begin
        vc = VC_ESCAPE;
        destination = escape_destination(port);
      end else begin
        vc = random.range(0, 1);
        destination = destination_toward(legal_output(port));
      end
      void'(send_packet(port, vc, destination, length));
    end
  endfunction

  // Random traffic from every neighbour whose link is up
  function automatic void send_everywhere(int count, int escape_percent);
    for (int port = 0; port < PORT_COUNT; port++)
      if (neighbours[port].brought_up())
        send_random(port, count, escape_percent);
  endfunction

  function automatic void send_link_down(int port, link_t link);
    packet item;
    item = board.create_control(port, VC_ESCAPE, link_down_flit(link));
    neighbours[port].send(item);
  endfunction

  // A single flit on a VC: a stray mark or a body flit with no packet
  function automatic void send_stray(int port, int vc, logic [127:0] flit, bit head);
    packet item;
    item = board.create_control(port, vc, flit);
    item.flit_head[0] = head;
    neighbours[port].send(item);
  endfunction

  task automatic wait_head_out(input packet item, input int timeout, input string what);
    int waited;
    waited = 0;
    while (item.head_out_cycle < 0) begin
      if (waited++ > timeout) begin
        bench_log::error($sformatf("%s: head of %s does not leave", what, item.describe()));
        break;
      end
      step(1);
    end
  endtask

  task automatic wait_delivered(input packet item, input int timeout, input string what);
    int waited;
    waited = 0;
    while (!item.delivered) begin
      if (waited++ > timeout) begin
        bench_log::error($sformatf("%s: %s is not delivered", what, item.describe()));
        break;
      end
      step(1);
    end
  endtask

  // Link failures: the wire and both ends' views fall together
  task automatic fail_link(input int port);
    @(negedge clk_router);
    neighbours[port].set_wire(0);
    neighbours[port].dut_link_up = 0;
    neighbours[port].view_up = 0;
    neighbours[port].withdraw();
    model.link_ready[port] = 0;
    void'(model.add_fault(port_link(model.node, port)));
    model.rewrite();
  endtask

  task automatic restore_link(input int port);
    @(negedge clk_router);
    neighbours[port].set_wire(1);
    neighbours[port].dut_link_up = 1;
    neighbours[port].view_up = 1;
    wait_links(7'(1 << port));
  endtask

  // Each usable torus neighbour but the origin gets the link-down flit exactly once. The flits leave one
  // after another through the local port, so they are counted once all are out and a while has passed.
  task automatic check_floods(input link_t link, input bit [5:0] expected, input int origin,
                              input bit [5:0] either = '0);
    int waited;
    waited = 0;
    forever begin
      bit all_seen;
      all_seen = 1;
      for (int port = 0; port < TORUS_PORT_COUNT; port++)
        if (expected[port] && board.floods(link, port) == 0)
          all_seen = 0;
      if (all_seen || waited > 600)
        break;
      waited++;
      step(1);
    end
    step(60);
    for (int port = 0; port < TORUS_PORT_COUNT; port++) begin
      int seen;
      seen = board.floods(link, port);
      if (either[port]) begin
        if (seen > 1)
          bench_log::error($sformatf("link-down flit for %s reaches %s %0d times", link_name(link),
                                     port_name(port), seen));
      end else if (port == origin) begin
        if (seen > 1)
          bench_log::error($sformatf("link-down flit for %s goes back to %s %0d times", link_name(link),
                                     port_name(port), seen));
        else if (seen == 1)
          bench_log::note($sformatf("link-down flit for %s also goes back to its origin %s", link_name(link),
                                    port_name(port)));
      end else if (seen != int'(expected[port])) begin
        bench_log::error($sformatf("link-down flit for %s reaches %s %0d times, expected %0d", link_name(link),
                                   port_name(port), seen, expected[port]));
      end
    end
  endtask

  // Packets whose expected output died may come back through the re-inject store or a second lookup
  function automatic void reroute_dead_outputs(bit [6:0] dead);
    foreach (board.packets[id]) begin
      packet item;
      bit affected;
      route_t route;
      item = board.packets[id];
      if (item.control || !item.predicted || item.delivered || item.head_out_cycle >= 0 || item.expect_drop)
        continue;
      affected = 0;
      foreach (item.allowed[index])
        if (dead[item.allowed[index].port])
          affected = 1;
      if (!affected)
        continue;
      route = model.predict_reinjected(item.destination,
                                       item.vc == VC_ESCAPE && is_torus_port(item.source_port) &&
                                       !is_positive_port(item.source_port));
      if (route.drop)
        bench_log::error($sformatf("test setup: %s has no escape route", item.describe()));
      else
        item.allowed.push_back(route);
    end
  endfunction

  task automatic finish_run();
    if (bench_log::stopped)
      return;
    board.final_check();
    check_credits_home();
    bench_log::note(board.summary());
    bench_log::stopped = 1;
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    int pairs[PORT_COUNT];
    int latency;
    int window;
    int lowest;
    longint start_count[PORT_COUNT];

    open_router(make_node(5, 5, 5));

    // uncontended heads
    pairs = '{PORT_XN, PORT_XP, PORT_YN, PORT_YP, PORT_LOCAL, PORT_ZP, PORT_ZN};
    latency = 0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      packet item;
      item = send_toward(port, 0, pairs[port], 9);
      wait_delivered(item, 200, "uncontended head");
      if (item.head_out_cycle - item.head_in_cycle > longint'(latency))
        latency = int'(item.head_out_cycle - item.head_in_cycle);
      step(20);
    end
    $display("FIGURE head_latency_cycles %0d", latency);
    if (latency > 8)
      bench_log::error($sformatf("head latency %0d cycles, the limit is 8", latency));

    // one flit per cycle on every port, 9-flit and 1-flit packets back to back
    for (int port = 0; port < PORT_COUNT; port++) begin
      int flits;
      flits = 0;
      while (flits < 3200) begin
        int length;
        length = random.chance(50) ? 9 : 1;
        void'(send_toward(port, 0, pairs[port], length));
        flits += length;
      end
    end
    step(400);
    for (int port = 0; port < PORT_COUNT; port++)
      start_count[port] = board.data_flits_out[port];
    window = 2000;
    step(window);
    lowest = 100;
    for (int port = 0; port < PORT_COUNT; port++) begin
      int percent;
      percent = int'((board.data_flits_out[port] - start_count[port]) * 100 / longint'(window));
      bench_log::note($sformatf("%s carries %0d flits in %0d cycles", port_name(port),
                                board.data_flits_out[port] - start_count[port], window));
      if (percent < lowest)
        lowest = percent;
    end
    $display("FIGURE port_throughput_pct %0d", lowest);
    if (lowest < 100)
      bench_log::error($sformatf("port throughput %0d%%, must be 100%%", lowest));

    drain(4000);
    check_counters();
    escape_stream_long_links();
    finish_run();
  endtask

  // A VC 2 stream from xp to xn over links of three cycles each way. The xp neighbour is timed as a
  // router of this design: a credit that reaches its pins pays for a flit on its output pins six cycles
  // later. The xn neighbour frees each slot as the flit arrives, so the loop that must keep up is the
  // one through xp's VC 2 buffer.
  localparam int LONG_LINK_LATENCY = 3;
  localparam int NEIGHBOUR_CREDIT_DELAY = 5;
  localparam int ESCAPE_STREAM_PACKETS = 70;
  localparam int ESCAPE_STREAM_WINDOW = 400;

  task automatic escape_stream_long_links();
    packet stream[$];
    longint start_flits;
    longint carried;

    drain(3000);
    neighbours[PORT_XP].set_link_latency(LONG_LINK_LATENCY);
    neighbours[PORT_XN].set_link_latency(LONG_LINK_LATENCY);
    neighbours[PORT_XP].credit_delay = NEIGHBOUR_CREDIT_DELAY;
    neighbours[PORT_XN].release_min = 0;
    neighbours[PORT_XN].release_max = 0;
    step(20);

    for (int index = 0; index < ESCAPE_STREAM_PACKETS; index++)
      stream.push_back(send_on(PORT_XP, VC_ESCAPE, PORT_XN, VC_ESCAPE, 9));
    wait_head_out(stream[0], 200, "VC 2 stream over three-cycle links");
    step(100);
    start_flits = board.data_flits_out[PORT_XN];
    step(ESCAPE_STREAM_WINDOW);
    carried = board.data_flits_out[PORT_XN] - start_flits;
    bench_log::note($sformatf("xn carries %0d flits of a VC 2 stream in %0d cycles over three-cycle links",
                              carried, ESCAPE_STREAM_WINDOW));
    if (carried != longint'(ESCAPE_STREAM_WINDOW))
      bench_log::error($sformatf("VC 2 over three-cycle links: xn carries %0d flits in %0d cycles, must be %0d",
                                 carried, ESCAPE_STREAM_WINDOW, ESCAPE_STREAM_WINDOW));
    if (stream[ESCAPE_STREAM_PACKETS - 1].head_out_cycle >= 0)
      bench_log::error("test setup: the VC 2 stream ends inside the window");
    drain(3000);

    neighbours[PORT_XP].credit_delay = 0;
    neighbours[PORT_XN].release_min = 2;
    neighbours[PORT_XN].release_max = 2;
    step(20);
    neighbours[PORT_XP].set_link_latency(2);
    neighbours[PORT_XN].set_link_latency(2);
  endtask

  // every input to every output, U-turns included
  task automatic table_sweep();
    for (int in_port = 0; in_port < PORT_COUNT; in_port++) begin
      logic [63:0] data;
      int word;
      int columns[$];

      do
        word = random.range(0, 255);
      while (word == int'(model.node[11:4]));
      data = model.table_word(in_port, word);
      for (int x = 0; x < 16; x++)
        columns.push_back(x);
      for (int x = 15; x > 0; x--) begin
        int other;
        int kept;
        other = random.range(0, x);
        kept = columns[x];
        columns[x] = columns[other];
        columns[other] = kept;
      end
      for (int out_port = 0; out_port < PORT_COUNT; out_port++)
        data[4 * columns[out_port] +: 4] = {random.chance(25), 3'(out_port)};
      write_table_word(in_port, word, data);

      for (int out_port = 0; out_port < PORT_COUNT; out_port++)
        for (int vc = 0; vc < 2; vc++)
          void'(send_packet(in_port, vc, {8'(word), 4'(columns[out_port])}, random.range(2, 9)));
      drain(2000);
    end
  endtask

  task automatic run_random();
    packet stalled;
    packet behind[$];
    bit traffic_done;
    int lengths[$];

    // both nodes sit on datelines, in different directions
    open_router(seed % 2 == 1 ? make_node(15, 0, 7) : make_node(0, 15, 15));
    table_sweep();
    for (int port = 0; port < PORT_COUNT; port++) begin
      neighbours[port].release_min = 2;
      neighbours[port].release_max = random.range(3, 14);
      neighbours[port].gap_percent = random.range(5, 40);
    end

    // many short packets to different outputs behind a stalled one
    neighbours[PORT_YP].hold_credits = 1;
    split_flits(buffer_slots(0), 8, lengths);
    foreach (lengths[index])
      void'(send_toward(PORT_LOCAL, 0, PORT_YP, lengths[index]));
    step(150);
    stalled = send_toward(PORT_XN, 0, PORT_YP, 9);
    for (int index = 0; index < 12; index++) begin
      int out_port;
      do
        out_port = legal_output(PORT_XN);
      while (out_port == PORT_YP);
      behind.push_back(send_toward(PORT_XN, 0, out_port, 1));
    end
    step(200);
    foreach (behind[index])
      if (behind[index].head_out_cycle >= 0)
        bench_log::error($sformatf("%s overtakes the stalled packet ahead of it", behind[index].describe()));
    neighbours[PORT_YP].hold_credits = 0;
    drain(2000);

    // random traffic on every port and VC, table reads alongside
    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 400, 12);
    traffic_done = 0;
    fork
      begin
        for (int round = 0; round < 20; round++) begin
          int port;
          step(random.range(150, 400));
          port = random.range(0, 5);
          neighbours[port].hold_credits = 1;
          step(random.range(40, 160));
          neighbours[port].hold_credits = 0;
        end
        drain(8000);
        traffic_done = 1;
      end
      begin
        while (!traffic_done)
          check_table_word(random.range(0, 7), random.range(0, 255));
      end
    join
    check_counters();
    expect_register(REG_IRQ_STATUS, board.predicted_drops > 0 ? IRQ_DROP : 32'h0, 32'hF, "IRQ_STATUS");
    check_status();
    finish_run();
  endtask

  // init cuts, each VC of a port in each role
  localparam int ROLE_LEFT = 0;
  localparam int ROLE_FRONT = 1;
  localparam int ROLE_BEHIND = 2;

  task automatic reinit_cuts(input int port);
    int vc_count;
    vc_count = port == PORT_LOCAL ? 2 : 3;
    for (int round = 0; round < 3; round++) begin
      packet open_packets[$];
      packet whole_packets[$];
      packet left;
      int held[3];
      int waited;

      left = null;
      for (int vc = 0; vc < 3; vc++)
        held[vc] = port == PORT_LOCAL ? (vc == 0 ? PORT_XP : PORT_YP) : port ^ 1;
      for (int vc = 0; vc < vc_count; vc++) begin
        int role;
        role = (vc + round) % 3;

        if (role == ROLE_LEFT) begin
          int outputs[$];
          for (int out_port = 0; out_port < PORT_COUNT; out_port++)
            if (out_port != held[0] && out_port != held[1] && out_port != port)
              outputs.push_back(out_port);
          foreach (outputs[index]) begin
            node_t destination;
            int out_port;
            out_port = outputs[(index + round + port) % outputs.size()];
            if (find_destination(port, vc, out_port, -1, destination)) begin
              left = send_packet(port, vc, destination, 9);
              break;
            end
          end
          if (left == null)
            bench_log::error($sformatf("test setup: no free output for %s vc %0d", port_name(port), vc));
          else
            left.pause_after = 3;
        end else begin
          node_t destination;
          route_t route;
          int lengths[$];
          packet item;
          neighbours[held[vc]].hold_credits = 1;
          if (!find_destination(port, vc, held[vc], -1, destination))
            bench_log::error($sformatf("test setup: %s vc %0d cannot reach %s", port_name(port), vc,
                                       port_name(held[vc])));
          route = model.predict(port, vc, destination);

          // the output's credits run out exactly at a tail, or inside a packet with a whole one behind
          if (role == ROLE_FRONT) begin
            split_flits(buffer_slots(route.vc), 8, lengths);
          end else begin
            split_flits(buffer_slots(route.vc) - 8, 8, lengths);
            lengths.push_back(9);
            lengths.push_back(4);
          end
          foreach (lengths[index])
            whole_packets.push_back(send_packet(port, vc, destination, lengths[index]));
          item = send_packet(port, vc, destination, 9);
          item.pause_after = 3;
          open_packets.push_back(item);
        end
      end

      waited = 0;
      forever begin
        bit ready;
        ready = left == null || (left.head_out_cycle >= 0 && left.flits_in == 4);
        foreach (open_packets[index])
          if (open_packets[index].flits_in != 4)
            ready = 0;
        foreach (whole_packets[index])
          if (whole_packets[index].flits_in != whole_packets[index].length)
            ready = 0;
        if (ready)
          break;
        if (waited++ > 600) begin
          bench_log::error($sformatf("test setup: the packets for the init cut on %s do not arrive", port_name(port)));
          break;
        end
        step(1);
      end
      step(12);
      foreach (open_packets[index])
        if (open_packets[index].head_out_cycle >= 0)
          bench_log::error($sformatf("test setup: %s leaves before the init cut", open_packets[index].describe()));

      reinit(port);
      step(30);
      if (left != null && !left.marked)
        bench_log::error($sformatf("%s is cut by an init but no truncation mark closes it", left.describe()));

      for (int vc = 0; vc < vc_count; vc++)
        for (int index = 0; index < 5; index++) begin
          if (vc == VC_ESCAPE)
            void'(send_packet(port, vc, escape_destination(port), random.range(1, 9)));
          else
            void'(send_toward(port, vc, legal_output(port), random.range(1, 9)));
        end
      step(60);
      for (int vc = 0; vc < vc_count; vc++)
        neighbours[held[vc]].hold_credits = 0;
      drain(3000);
    end
  endtask

  // second init cut while the first mark waits
  task automatic cut_behind_mark(input int port);
    int vc_count;
    int held[3];
    packet first[3];
    packet second[3];
    int waited;

    vc_count = port == PORT_LOCAL ? 2 : 3;
    for (int vc = 0; vc < vc_count; vc++) begin
      node_t destination;
      route_t route;
      int lengths[$];
      held[vc] = port == PORT_LOCAL ? (vc == 0 ? PORT_XP : PORT_YP) : port ^ 1;
      neighbours[held[vc]].hold_credits = 1;
      if (!find_destination(port, vc, held[vc], -1, destination))
        bench_log::error($sformatf("test setup: %s vc %0d cannot reach %s", port_name(port), vc, port_name(held[vc])));
      route = model.predict(port, vc, destination);

      // two credits are left for the first packet, none for its mark
      split_flits(buffer_slots(route.vc) - 2, 9, lengths);
      foreach (lengths[index])
        void'(send_packet(port, vc, destination, lengths[index]));
      first[vc] = send_packet(port, vc, destination, 9);
      first[vc].pause_after = 3;
    end
    waited = 0;
    while (waited++ < 600) begin
      bit ready;
      ready = 1;
      for (int vc = 0; vc < vc_count; vc++)
        if (first[vc].flits_in != 4 || first[vc].head_out_cycle < 0)
          ready = 0;
      if (ready)
        break;
      step(1);
    end
    step(12);

    reinit(port);
    for (int vc = 0; vc < vc_count; vc++) begin
      if (first[vc].marked)
        bench_log::error($sformatf("test setup: the mark of %s finds a credit", first[vc].describe()));
      second[vc] = send_via(port, vc, held[vc], 9);
      second[vc].pause_after = 2;
    end
    waited = 0;
    while (waited++ < 300) begin
      bit ready;
      ready = 1;
      for (int vc = 0; vc < vc_count; vc++)
        if (second[vc].flits_in != 3)
          ready = 0;
      if (ready)
        break;
      step(1);
    end
    step(12);

    reinit(port);
    for (int vc = 0; vc < vc_count; vc++)
      neighbours[held[vc]].hold_credits = 0;
    step(60);
    for (int vc = 0; vc < vc_count; vc++)
      if (!first[vc].marked)
        bench_log::error($sformatf("%s is not closed by its mark after a second cut", first[vc].describe()));
    send_random(port, 12, port == PORT_LOCAL ? 0 : 20);
    drain(3000);
  endtask

  task automatic reinit(input int port);
    int waited;
    neighbours[port].restart();
    waited = 0;
    while (neighbours[port].send_state != SEND_UP) begin
      if (waited++ > 200) begin
        bench_log::error($sformatf("%s: the router does not acknowledge a repeated init", port_name(port)));
        break;
      end
      step(1);
    end
  endtask

  // An input cut rolls back the open packet behind a whole one. The whole one owns its
  // output VC and waits there for credits, with the open one reserved behind it, so the cut
  // must leave that VC free again once the whole packet has gone.
  task automatic cut_behind_whole();
    packet ahead;
    packet open_one;
    int waited;
    int lengths[$];

    neighbours[PORT_ZP].hold_credits = 1;
    split_flits(buffer_slots(0), 8, lengths);
    foreach (lengths[index])
      void'(send_on(PORT_LOCAL, 0, PORT_ZP, 0, lengths[index]));
    drain(400);
    ahead = send_on(PORT_ZN, 0, PORT_ZP, 0, 5);
    open_one = send_on(PORT_ZN, 0, PORT_ZP, 0, 9);
    open_one.pause_after = 3;
    waited = 0;
    while (waited < 300 && open_one.flits_in != 4) begin
      waited++;
      step(1);
    end
    step(20);
    if (ahead.flits_in != 5 || open_one.flits_in != 4 || ahead.head_out_cycle >= 0)
      bench_log::error("test setup: the whole packet and the open one are not both waiting at zn");

    register_write(REG_LINK_EN, 32'h7F & ~(32'h1 << PORT_ZN));
    model.link_enable[PORT_ZN] = 0;
    model.link_ready[PORT_ZN] = 0;
    model.rewrite();
    step(20);
    neighbours[PORT_ZP].hold_credits = 0;
    wait_delivered(ahead, 400, "whole packet ahead of a cut one");
    if (!open_one.cut_at_input || open_one.head_out_cycle >= 0)
      bench_log::error($sformatf("%s is not discarded at its input", open_one.describe()));

    register_write(REG_LINK_EN, 32'h7F);
    model.link_enable[PORT_ZN] = 1;
    model.rewrite();
    wait_ready(7'h7F, 2000);
    wait_links(7'(1 << PORT_ZN));
    wait_rewrite();
    for (int index = 0; index < 4; index++) begin
      void'(send_on(PORT_ZN, 0, PORT_ZP, 0, random.range(1, 9)));
      void'(send_on(PORT_LOCAL, 0, PORT_ZP, 0, random.range(1, 9)));
    end
    drain(1000);
  endtask

  function automatic string fall_order(int offset);
    string text;
    if (offset == 0)
      return "with zn_link_up";
    text = offset == 1 || offset == -1 ? "1 cycle" : $sformatf("%0d cycles", offset < 0 ? -offset : offset);
    if (offset < 0)
      return {text, " before zn_link_up"};
    return {text, " after zn_link_up"};
  endfunction

  // Two cuts on zn's VC 0 a few cycles apart. A whole packet has started to leave on zp and waits
  // there for credits, with an open packet behind it. zp falls at the given offset from zn (negative
  // is earlier), so the first is cut at its output and the second at its input, each counted once.
  task automatic cut_pair_on_one_vc(input int offset);
    packet whole;
    packet open_one;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int credits_left;
    int waited;

    // zp keeps two VC 0 credits, whatever its buffer size
    neighbours[PORT_ZP].hold_credits = 1;
    step(20);
    credits_left = neighbours[PORT_ZP].outstanding[0];
    while (credits_left > 2) begin
      int length;
      length = credits_left - 2 > 9 ? 9 : credits_left - 2;
      void'(send_on(PORT_LOCAL, 0, PORT_ZP, 0, length));
      credits_left -= length;
    end
    drain(400);

    whole = send_on(PORT_ZN, 0, PORT_ZP, 0, 6);
    open_one = send_on(PORT_ZN, 0, PORT_ZP, 0, 9);
    open_one.pause_after = 2;
    waited = 0;
    while (waited < 300 && !(whole.flits_in == 6 && whole.flits_out == 2 && open_one.flits_in == 3)) begin
      waited++;
      step(1);
    end
    step(12);
    if (whole.flits_in != 6 || whole.flits_out != 2 || open_one.flits_in != 3 || open_one.head_out_cycle >= 0)
      bench_log::error("test setup: the started packet and the open one are not both waiting at zn");
    register_read(REG_TRUNC_COUNT + 12'(4 * PORT_ZN), count_before);

    fork
      begin
        step(offset > 0 ? offset : 0);
        fail_link(PORT_ZP);
      end
      begin
        step(offset < 0 ? -offset : 0);
        fail_link(PORT_ZN);
      end
    join
    step(40);
    if (!whole.cut_at_output || !open_one.cut_at_input)
      bench_log::error($sformatf("test setup: zp_link_up falling %s does not cut both packets", fall_order(offset)));
    register_read(REG_TRUNC_COUNT + 12'(4 * PORT_ZN), count_after);
    if (count_after[15:0] - count_before[15:0] != 16'd2)
      bench_log::error($sformatf("TRUNC_COUNT[zn] rises by %0d for two packets cut on zn vc 0, with zp_link_up falling %s",
                                 count_after[15:0] - count_before[15:0], fall_order(offset)));

    // links back, their faults removed
    wait_rewrite();
    neighbours[PORT_ZP].hold_credits = 0;
    restore_link(PORT_ZP);
    restore_link(PORT_ZN);
    clear_fault_list();
  endtask

  task automatic run_cut_input();
    packet first;
    packet second;
    packet third;
    link_t xn_link;
    link_t yn_link;
    int lengths[$];

    open_router(make_node(6, 6, 6));
    xn_link = port_link(model.node, PORT_XN);
    yn_link = port_link(model.node, PORT_YN);

    // head already out: a mark closes the packet
    first = send_toward(PORT_XN, 0, PORT_XP, 9);
    first.pause_after = 3;
    wait_head_out(first, 100, "cut at input");
    step(4);
    fail_link(PORT_XN);
    step(60);
    if (!first.marked)
      bench_log::error($sformatf("%s is cut at its input but no truncation mark closes it", first.describe()));
    wait_rewrite();
    check_floods(xn_link, 6'b111101, PORT_XN);
    expect_register(REG_TRUNC_COUNT + 12'(4 * PORT_XN), 32'd1, 32'hFFFF, "TRUNC_COUNT[xn]");
    check_fault_list();

    // head still inside: nothing leaves
    neighbours[PORT_YP].hold_credits = 1;
    split_flits(buffer_slots(0), 8, lengths);
    foreach (lengths[index])
      void'(send_toward(PORT_LOCAL, 0, PORT_YP, lengths[index]));
    drain(400);
    second = send_toward(PORT_YN, 0, PORT_YP, 9);
    second.pause_after = 4;
    step(60);
    if (second.head_out_cycle >= 0)
      bench_log::error("test setup: the second packet leaves although yp holds no credit");
    fail_link(PORT_YN);
    step(20);
    neighbours[PORT_YP].hold_credits = 0;
    step(100);
    wait_rewrite();
    check_floods(yn_link, 6'b110101, PORT_YN);

    // a mark from upstream closes an open packet, a stray mark and a stray body flit are dropped
    third = send_toward(PORT_ZN, 1, PORT_ZP, 9);
    third.pause_after = 2;
    wait_head_out(third, 100, "mark from upstream");
    neighbours[PORT_ZN].close_with_mark(1);
    step(40);
    if (!third.marked)
      bench_log::error($sformatf("the upstream mark does not close %s", third.describe()));
    send_stray(PORT_ZN, 0, MARK_FLIT, 1);
    send_stray(PORT_ZN, 1, {random.next(), random.next(), random.next(), random.next()}, 0);
    void'(send_toward(PORT_ZN, 0, PORT_ZP, 4));
    void'(send_toward(PORT_ZN, 1, PORT_LOCAL, 3));
    drain(500);
    cut_behind_whole();

    // both links back; the input VCs take new packets cleanly
    restore_link(PORT_XN);
    restore_link(PORT_YN);
    send_everywhere(12, 0);
    drain(3000);

    // faults removed by firmware
    register_write(REG_FAULT + 12'd0, 32'h0);
    register_write(REG_FAULT + 12'd4, 32'h0);
    model.set_fault(0, '0, 0);
    model.set_fault(1, '0, 0);
    model.rewrite();
    wait_rewrite();
    check_status();
    send_everywhere(12, 0);
    drain(3000);
    check_counters();

    for (int port = 0; port < PORT_COUNT; port++) begin
      reinit_cuts(port);
      cut_behind_mark(port);
    end
    cut_pair_on_one_vc(-2);
    cut_pair_on_one_vc(1);
    cut_pair_on_one_vc(-1);
    check_counters();
    check_credits_home();
    expect_register(REG_IRQ_STATUS, IRQ_FAULT_ADDED | IRQ_CUT | (board.predicted_drops > 0 ? IRQ_DROP : 32'h0), 32'hF,
                    "IRQ_STATUS");
    finish_run();
  endtask

  // Output cuts on every input VC. Upstream closes each packet with a forwarded mark, a head with the
  // mark bit clear, which the discarding input VC must drop.
  task automatic output_cuts();
    bit covered[PORT_COUNT][3];
    int order[20];
    int remaining;

    // fewest reachable outputs first
    order = '{3*PORT_ZP, 3*PORT_ZN, 3*PORT_YP, 3*PORT_YN, 3*PORT_XP, 3*PORT_XN, 3*PORT_LOCAL, 3*PORT_LOCAL + 1,
              3*PORT_XP + 1, 3*PORT_XN + 1, 3*PORT_YP + 1, 3*PORT_YN + 1, 3*PORT_ZP + 1, 3*PORT_ZN + 1,
              3*PORT_XP + 2, 3*PORT_XN + 2, 3*PORT_YP + 2, 3*PORT_YN + 2, 3*PORT_ZP + 2, 3*PORT_ZN + 2};
    remaining = 20;
    for (int port = 0; port < PORT_COUNT; port++)
      for (int vc = 0; vc < 3; vc++)
        covered[port][vc] = 0;

    for (int round = 0; round < 12 && remaining > 0; round++) begin
      int out_port;
      packet cut[$];
      int waited;

      out_port = round % TORUS_PORT_COUNT;
      for (int out_vc = 0; out_vc < 3; out_vc++)
        foreach (order[index]) begin
          int port;
          int vc;
          node_t destination;
          port = order[index] / 3;
          vc = order[index] % 3;
          if (covered[port][vc] || port == out_port)
            continue;
          if (find_destination(port, vc, out_port, out_vc, destination)) begin
            packet item;
            item = send_packet(port, vc, destination, 9);
            item.pause_after = random.range(1, 4);
            cut.push_back(item);
            covered[port][vc] = 1;
            remaining--;
            break;
          end
        end
      if (cut.size() == 0)
        continue;

      waited = 0;
      forever begin
        bit ready;
        ready = 1;
        foreach (cut[index])
          if (cut[index].head_out_cycle < 0 || cut[index].flits_in != cut[index].pause_after + 1)
            ready = 0;
        if (ready)
          break;
        if (waited++ > 400) begin
          foreach (cut[index])
            bench_log::note($sformatf("%s: %0d flits in, head out at %0d", cut[index].describe(), cut[index].flits_in,
                                      cut[index].head_out_cycle));
          bench_log::error($sformatf("test setup: the packets to cut on %s do not start", port_name(out_port)));
          break;
        end
        step(1);
      end
      step(4);

      register_write(REG_LINK_EN, 32'h7F & ~(32'h1 << out_port));
      model.link_enable[out_port] = 0;
      model.link_ready[out_port] = 0;
      model.rewrite();
      step(20);
      foreach (cut[index])
        neighbours[cut[index].source_port].close_with_flit(cut[index].vc,
          foreign_mark({random.next(), random.next(), random.next(), random.next()}));
      step(10);
      foreach (cut[index])
        for (int count = 0; count < 3; count++) begin
          node_t destination;
          int next_port;
          next_port = random.range(0, PORT_COUNT - 1);
          if (next_port != out_port &&
              find_destination(cut[index].source_port, cut[index].vc, next_port, -1, destination))
            void'(send_packet(cut[index].source_port, cut[index].vc, destination, random.range(1, 9)));
        end
      drain(3000);
      foreach (cut[index])
        if (!cut[index].cut_at_output)
          bench_log::error($sformatf("%s is not cut when %s goes down", cut[index].describe(), port_name(out_port)));

      register_write(REG_LINK_EN, 32'h7F);
      model.link_enable[out_port] = 1;
      model.rewrite();
      wait_ready(7'h7F, 2000);
      wait_links(7'(1 << out_port));
      wait_rewrite();
    end
    if (remaining > 0)
      bench_log::error($sformatf("test setup: %0d input VCs were never cut at an output", remaining));
  endtask

  // firmware lists the link a packet is leaving on
  task automatic fault_under_packet();
    packet leaving;
    link_t link;
    int detoured;

    link = port_link(model.node, PORT_ZP);
    leaving = send_via(PORT_ZN, 1, PORT_ZP, 9);
    leaving.pause_after = 3;
    wait_head_out(leaving, 100, "packet under a fault write");
    step(4);
    register_write(REG_FAULT + 12'd20, {1'b1, 17'b0, link.dimension, link.node});
    model.set_fault(5, link, 1);
    model.rewrite();
    step(20);
    leaving.pause_after = -1;
    wait_delivered(leaving, 300, "packet under a fault write");
    if (leaving.marked || leaving.cut_at_output)
      bench_log::error($sformatf("%s is cut because its link entered the fault list", leaving.describe()));
    wait_rewrite();
    check_status();

    detoured = 0;
    for (int index = 0; index < 12; index++) begin
      node_t destination;
      route_t route;
      int source;
      int vc;
      source = index % 2 == 0 ? PORT_LOCAL : PORT_ZN;
      vc = random.range(0, 1);
      destination = destination_toward(PORT_ZP);
      route = model.predict(source, vc, destination);
      if (!route.drop && route.vc == VC_ESCAPE)
        detoured++;
      void'(send_packet(source, vc, destination, random.range(1, 9)));
    end
    if (detoured == 0)
      bench_log::error("test setup: no packet is routed around the listed link");
    drain(2000);

    register_write(REG_FAULT + 12'd20, 32'h0);
    model.set_fault(5, '0, 0);
    model.rewrite();
    wait_rewrite();
  endtask

  task automatic read_cut_counts(output int counts[PORT_COUNT]);
    logic [31:0] data;
    for (int port = 0; port < PORT_COUNT; port++) begin
      register_read(REG_TRUNC_COUNT + 12'(4 * port), data);
      counts[port] = int'(data[15:0]);
    end
  endtask

  function automatic packet send_on(int port, int vc, int out_port, int out_vc, int length);
    node_t destination;
    if (!find_destination(port, vc, out_port, out_vc, destination))
      bench_log::error($sformatf("test setup: no destination takes %s vc %0d to %s vc %0d", port_name(port), vc,
                                 port_name(out_port), out_vc));
    return send_packet(port, vc, destination, length);
  endfunction

  // packet lengths adding up to exactly the given flits
  function automatic void split_flits(input int flits, input int longest, output int lengths[$]);
    lengths.delete();
    while (flits > 0) begin
      lengths.push_back(flits < longest ? flits : longest);
      flits -= lengths[$];
    end
  endfunction

  task automatic disable_links(input bit [6:0] ports);
    register_write(REG_LINK_EN, 32'(7'h7F & ~ports));
    for (int port = 0; port < TORUS_PORT_COUNT; port++)
      if (ports[port]) begin
        model.link_enable[port] = 0;
        model.link_ready[port] = 0;
      end
    model.rewrite();
    reroute_dead_outputs(ports);
  endtask

  // Cuts on the local escape VC. Two packets are stranded at xp and come back through the
  // re-inject store. The first leaves on yp, stalls there for credits and is cut when yp goes
  // down. The second then owns zp's VC 2 with no credit, so its head cannot leave, and zp goes
  // down too. It has not started, so it must be stranded again and delivered, with no second cut.
  task automatic reinjected_cut();
    packet first;
    packet second;
    packet filler[$];
    int at_start[PORT_COUNT];
    int after_first[PORT_COUNT];
    int after_second[PORT_COUNT];
    int rise;
    int waited;
    longint disabled_cycle;
    int lengths[$];

    // credits held at the far ends: none left on xp VC 0 and zp VC 2, three on yp VC 2
    neighbours[PORT_XP].hold_credits = 1;
    neighbours[PORT_YP].hold_credits = 1;
    neighbours[PORT_ZP].hold_credits = 1;
    split_flits(buffer_slots(0), 8, lengths);
    foreach (lengths[index])
      filler.push_back(send_on(PORT_XN, 0, PORT_XP, 0, lengths[index]));
    split_flits(buffer_slots(VC_ESCAPE) - 3, 9, lengths);
    foreach (lengths[index])
      filler.push_back(send_on(PORT_YN, VC_ESCAPE, PORT_YP, VC_ESCAPE, lengths[index]));
    split_flits(buffer_slots(VC_ESCAPE), 9, lengths);
    foreach (lengths[index])
      filler.push_back(send_on(PORT_ZN, VC_ESCAPE, PORT_ZP, VC_ESCAPE, lengths[index]));

    first = send_packet(PORT_XN, 0, make_node(9, 9, 6), 9);
    first.flits[0][REINJECT_PHASE_BIT] = 1'b1;
    second = send_packet(PORT_XN, 0, make_node(9, 6, 9), 2);
    waited = 0;
    while (waited < 400 && !(first.flits_in == 9 && second.flits_in == 2)) begin
      waited++;
      step(1);
    end
    foreach (filler[index])
      wait_delivered(filler[index], 200, "credit filler for a re-injected cut");
    step(20);
    if (first.flits_in != 9 || second.flits_in != 2 || first.head_out_cycle >= 0 || second.head_out_cycle >= 0)
      bench_log::error("test setup: the packets to strand at xp are not whole and waiting");
    first.flits[0][REINJECT_PHASE_BIT] = 1'b0;
    read_cut_counts(at_start);

    // stranded at xp, re-injected towards yp and zp
    disable_links(7'(1 << PORT_XP));
    if (first.allowed[first.allowed.size() - 1].port != PORT_YP ||
        second.allowed[second.allowed.size() - 1].port != PORT_ZP)
      bench_log::error("test setup: the re-injected packets are not routed to yp and zp");
    disabled_cycle = cycle;
    wait_head_out(first, 3000, "re-injected packet to cut");
    bench_log::note($sformatf("re-injected %s leaves on %s %0d cycles after xp goes down", first.describe(),
                              port_name(first.out_port), first.head_out_cycle - disabled_cycle));
    step(20);
    if (first.out_port != PORT_YP || first.flits_out >= first.length)
      bench_log::error($sformatf("test setup: %s does not stall on yp", first.describe()));

    // The packet left the store with bit 31 of its head cleared, so it arrived on the local port,
    // and its cut counts there once.
    disable_links(7'((1 << PORT_XP) | (1 << PORT_YP)));
    step(40);
    if (!first.cut_at_output)
      bench_log::error($sformatf("%s is not cut when yp goes down", first.describe()));
    board.predicted_cuts[first.source_port]--;
    board.predicted_cuts[PORT_LOCAL]++;
    read_cut_counts(after_first);
    for (int port = 0; port < PORT_COUNT; port++) begin
      rise = after_first[port] - at_start[port];
      if (rise != int'(port == PORT_LOCAL))
        bench_log::error($sformatf("cut of re-injected %s counts %0d cuts in TRUNC_COUNT[%s]", first.describe(),
                                   rise, port_name(port)));
    end

    // The second packet was written during a rewrite, so it is looked up once the rewrite
    // ends. It then owns zp's VC 2 but has no credit for its head.
    wait_rewrite();
    register_write(REG_IRQ_STATUS, IRQ_CUT);
    step(40);
    if (second.head_out_cycle >= 0)
      bench_log::error($sformatf("test setup: %s leaves on %s before zp goes down", second.describe(),
                                 port_name(second.out_port)));
    disable_links(7'((1 << PORT_XP) | (1 << PORT_YP) | (1 << PORT_ZP)));
    wait_delivered(second, 800, "packet stranded again after a cut on its VC");
    read_cut_counts(after_second);
    for (int port = 0; port < PORT_COUNT; port++)
      if (after_second[port] != after_first[port])
        bench_log::error($sformatf("TRUNC_COUNT[%s] counts a cut for %s, whose head had not left",
                                   port_name(port), second.describe()));
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_CUT, "IRQ_STATUS cut bit after a stranded packet");

    neighbours[PORT_XP].hold_credits = 0;
    neighbours[PORT_YP].hold_credits = 0;
    neighbours[PORT_ZP].hold_credits = 0;
    register_write(REG_LINK_EN, 32'h7F);
    model.link_enable[PORT_XP] = 1;
    model.link_enable[PORT_YP] = 1;
    model.link_enable[PORT_ZP] = 1;
    model.rewrite();
    wait_ready(7'h7F, 2000);
    wait_links(7'((1 << PORT_XP) | (1 << PORT_YP) | (1 << PORT_ZP)));
    wait_rewrite();
  endtask

  // After the port is brought up again, nothing of the cut packet may leave on it: no body flit or
  // tail without its head, and no truncation mark.
  task automatic watch_new_session(input int port, input packet cut, input string how);
    bit went_down;
    bit new_session;
    went_down = 0;
    new_session = 0;
    while (session_watch_on) begin
      beat_t beat;
      @(negedge clk_router);
      if (!out_ready[port])
        went_down = 1;
      else if (went_down)
        new_session = 1;
      beat = output_pins(port);
      if (!new_session || !beat.valid || is_control(beat))
        continue;
      if (beat.head && beat.flit == MARK_FLIT) begin
        bench_log::error($sformatf("%s vc %0d: truncation mark of %s, cut by %s, leaves after the new bring-up",
                                   port_name(port), beat.vc, cut.describe(), how));
      end else if (!beat.head) begin
        int index;
        string kind;
        index = -1;
        foreach (cut.flits[position])
          if (position > 0 && cut.flits[position] == beat.flit)
            index = position;
        if (beat.tail)
          kind = "tail";
        else
          kind = "body flit";
        bench_log::error($sformatf("%s vc %0d: %s (flit %0d) of %s, cut by %s, leaves with no head after the new bring-up",
                                   port_name(port), beat.vc, kind, index, cut.describe(), how));
      end else begin
        bench_log::error($sformatf("%s vc %0d: head 0x%032h leaves in the new session before any packet was sent",
                                   port_name(port), beat.vc, beat.flit));
      end
    end
  endtask

  // A packet from xn is leaving on out_port, one flit about every third cycle, when firmware takes
  // the port out of service for at least 60 cycles, by its link enable or by closing the router.
  // The packet is cut once, the rest of it is discarded at xn with its credits returned, nothing
  // of it leaves after the new bring-up, and the port then carries a whole packet.
  task automatic inactive_output_cut(input int out_port, input bit by_closing);
    packet cut;
    packet after;
    int counts_before[PORT_COUNT];
    int counts_after[PORT_COUNT];
    int credits_before[3];
    int predicted_before;
    int saved_gap;
    int waited;
    string how;

    how = by_closing ? "closing the router" : $sformatf("clearing the %s link enable", port_name(out_port));
    drain(2000);
    for (int vc = 0; vc < 3; vc++)
      credits_before[vc] = neighbours[PORT_XN].credits[vc];
    read_cut_counts(counts_before);
    predicted_before = board.predicted_cuts[PORT_XN];

    // The neighbour holds the packet after its fifth flit until the port is out of service, so that
    // the AHB write cannot come too late for it.
    saved_gap = neighbours[PORT_XN].gap_percent;
    neighbours[PORT_XN].gap_percent = 67;
    cut = send_on(PORT_XN, 0, out_port, 0, 9);
    cut.pause_after = 4;
    waited = 0;
    while (cut.flits_out < 2 && waited < 300) begin
      waited++;
      step(1);
    end
    if (cut.flits_out < 2)
      bench_log::error($sformatf("test setup: %s does not start on %s", cut.describe(), port_name(out_port)));

    session_watch_on = 1;
    fork
      watch_new_session(out_port, cut, how);
    join_none
    if (by_closing) begin
      register_write(REG_CTRL, 32'h0);
      model.open = 0;
    end else begin
      register_write(REG_LINK_EN, 32'h7F & ~(32'h1 << out_port));
      if (out_port < TORUS_PORT_COUNT) begin
        model.link_enable[out_port] = 0;
        model.link_ready[out_port] = 0;
      end
      model.rewrite();
    end
    step(20);
    cut.pause_after = -1;
    step(40);
    if (!cut.cut_at_output || cut.flits_out >= cut.length)
      bench_log::error($sformatf("test setup: %s is not leaving on %s when it is taken out of service",
                                 cut.describe(), port_name(out_port)));

    // xn stays up under a link enable, so the rest of the packet is discarded there now
    if (!by_closing) begin
      // The neighbour's random gaps can hold the last flits back for tens of cycles, so we wait
      // for the tail at xn and then allow 20 cycles for its credit (a discarded flit's takes 5).
      waited = 0;
      while (cut.flits_in != cut.length && waited < 300) begin
        waited++;
        step(1);
      end
      if (cut.flits_in != cut.length)
        bench_log::error($sformatf("test setup: the rest of %s has not reached xn", cut.describe()));
      step(20);
      for (int vc = 0; vc < 3; vc++)
        if (neighbours[PORT_XN].credits[vc] != credits_before[vc])
          bench_log::error($sformatf("xn holds %0d VC %0d credits while %s is out of service after %s was cut, %0d before",
                                     neighbours[PORT_XN].credits[vc], vc, port_name(out_port), cut.describe(),
                                     credits_before[vc]));
    end

    if (by_closing) begin
      register_write(REG_CTRL, 32'h1);
      wait_ready(7'h7F, 6000);
      model.open = 1;
      model.rewrite();
      wait_links(7'h7F);
    end else begin
      register_write(REG_LINK_EN, 32'h7F);
      if (out_port < TORUS_PORT_COUNT)
        model.link_enable[out_port] = 1;
      model.rewrite();
      wait_ready(7'h7F, 2000);
      wait_links(7'(1 << out_port));
    end
    step(100);
    wait_rewrite();
    session_watch_on = 0;
    step(2);
    neighbours[PORT_XN].gap_percent = saved_gap;

    // Closing the router also cuts the packet at xn, which the scoreboard counts as a second cut.
    board.predicted_cuts[PORT_XN] = predicted_before + 1;
    read_cut_counts(counts_after);
    for (int port = 0; port < PORT_COUNT; port++)
      if (counts_after[port] - counts_before[port] != int'(port == PORT_XN))
        bench_log::error($sformatf("TRUNC_COUNT[%s] counts %0d cuts for %s, cut by %s, expected %0d",
                                   port_name(port), counts_after[port] - counts_before[port], cut.describe(),
                                   how, int'(port == PORT_XN)));
    for (int vc = 0; vc < 3; vc++)
      if (neighbours[PORT_XN].credits[vc] != credits_before[vc])
        bench_log::error($sformatf("xn holds %0d VC %0d credits after %s was cut by %s, %0d before",
                                   neighbours[PORT_XN].credits[vc], vc, cut.describe(), how,
                                   credits_before[vc]));

    after = send_on(PORT_XN, 0, out_port, 0, 9);
    wait_delivered(after, 300, $sformatf("packet on %s after %s", port_name(out_port), how));
  endtask

  // yp is the reference: a torus port with its link pin held high
  task automatic inactive_output_cuts();
    for (int port = 0; port < TORUS_PORT_COUNT; port++)
      if (!neighbours[port].brought_up())
        restore_link(port);
    clear_fault_list();
    check_status();
    inactive_output_cut(PORT_YP, 0);
    inactive_output_cut(PORT_YP, 1);
    inactive_output_cut(PORT_LOCAL, 0);
    inactive_output_cut(PORT_LOCAL, 1);
  endtask

  task automatic run_cut_output();
    packet cut;
    packet following[$];
    link_t xp_link;

    open_router(make_node(6, 6, 6));
    xp_link = port_link(model.node, PORT_XP);
    reinjected_cut();
    reinject_phase();
    fault_under_packet();
    output_cuts();
    check_counters();

    // output link dies under a packet; the rest of it must be discarded at the input
    cut = send_toward(PORT_XN, 0, PORT_XP, 9);
    cut.pause_after = 3;
    following.push_back(send_toward(PORT_XN, 0, PORT_YP, 3));
    following.push_back(send_toward(PORT_XN, 0, PORT_LOCAL, 1));
    following.push_back(send_toward(PORT_XN, 0, PORT_XP, 5));
    following.push_back(send_toward(PORT_XN, 0, PORT_ZN, 9));
    wait_head_out(cut, 100, "cut at output");
    step(3);
    fail_link(PORT_XP);
    step(20);
    cut.pause_after = -1;
    drain(1000);
    if (!cut.cut_at_output)
      bench_log::error($sformatf("%s is not seen cut at xp", cut.describe()));
    wait_rewrite();
    check_floods(xp_link, 6'b111110, PORT_XP);
    check_fault_list();
    send_everywhere(8, 0);
    drain(2000);

    // a mark from upstream ends the discarding
    restore_link(PORT_XP);
    register_write(REG_FAULT + 12'd0, 32'h0);
    model.set_fault(0, '0, 0);
    model.rewrite();
    wait_rewrite();
    check_status();
    begin
      packet marked;
      marked = send_toward(PORT_YN, 1, PORT_ZP, 9);
      marked.pause_after = 3;
      wait_head_out(marked, 100, "cut before a mark");
      step(3);
      fail_link(PORT_ZP);
      step(20);
      neighbours[PORT_YN].close_with_mark(1);
      void'(send_toward(PORT_YN, 1, PORT_YP, 4));
      void'(send_toward(PORT_YN, 1, PORT_LOCAL, 2));
      drain(1000);
      wait_rewrite();
    end

    // link enable cleared under a packet
    begin
      packet disabled;
      disabled = send_toward(PORT_LOCAL, 0, PORT_YN, 9);
      disabled.pause_after = 3;
      void'(send_toward(PORT_LOCAL, 0, PORT_ZN, 6));
      void'(send_toward(PORT_LOCAL, 0, PORT_XN, 2));
      wait_head_out(disabled, 100, "link enable cleared");
      step(3);
      register_write(REG_LINK_EN, 32'h7F & ~(32'h1 << PORT_YN));
      model.link_enable[PORT_YN] = 0;
      model.link_ready[PORT_YN] = 0;
      model.rewrite();
      step(20);
      disabled.pause_after = -1;
      drain(1000);
      wait_rewrite();
      send_everywhere(6, 0);
      drain(2000);
      register_write(REG_LINK_EN, 32'h7F);
      model.link_enable[PORT_YN] = 1;
      model.rewrite();
      wait_ready(7'h7F, 2000);
      wait_links(7'(1 << PORT_YN));
      wait_rewrite();
    end

    inactive_output_cuts();
    send_everywhere(10, 0);
    drain(3000);
    check_status();
    check_counters();
    finish_run();
  endtask

  // stranded packet drained under a stream
  task automatic drain_under_stream();
    packet stranded_packet;
    node_t home;
    int waited;
    longint failed_cycle;
    int lengths[$];

    // zp's VC 0 credits run out at a tail, so the next packet owns the VC but cannot start
    neighbours[PORT_ZP].hold_credits = 1;
    split_flits(buffer_slots(0), 8, lengths);
    foreach (lengths[index])
      void'(send_via(PORT_ZN, 0, PORT_ZP, lengths[index]));
    stranded_packet = send_via(PORT_ZN, 0, PORT_ZP, 6);
    waited = 0;
    while (stranded_packet.flits_in != 6 && waited < 300) begin
      waited++;
      step(1);
    end
    step(20);
    if (stranded_packet.flits_in != 6 || stranded_packet.head_out_cycle >= 0)
      bench_log::error("test setup: the packet to strand is not whole and waiting");

    home = model.node;
    for (int index = 0; index < 1200; index++)
      void'(send_packet(PORT_ZN, 1, home, 1));
    step(60);
    fail_link(PORT_ZP);
    failed_cycle = cycle;
    reroute_dead_outputs(7'(1 << PORT_ZP));
    wait_rewrite();
    wait_delivered(stranded_packet, 200, "stranded packet drained under a stream");
    bench_log::note($sformatf("stranded packet leaves %0d cycles after its link failed",
                              stranded_packet.head_out_cycle - failed_cycle));
    if (neighbours[PORT_ZN].queued() == 0)
      bench_log::error("test setup: the stream ends before the stranded packet leaves");
    drain(3000);
  endtask

  task automatic run_stranded();
    open_router(make_node(6, 6, 6));
    neighbours[PORT_XP].hold_credits = 1;
    neighbours[PORT_YP].hold_credits = 1;

    // full buffers queued for xp and yp on every VC that can reach them
    for (int round = 0; round < 6; round++) begin
      void'(send_toward(PORT_XN, 0, PORT_XP, random.range(4, 9)));
      void'(send_toward(PORT_XN, 1, PORT_YP, random.range(4, 9)));
      void'(send_toward(PORT_LOCAL, 0, PORT_XP, random.range(4, 9)));
      void'(send_toward(PORT_LOCAL, 1, PORT_YP, random.range(4, 9)));
      void'(send_toward(PORT_XP, 0, PORT_YP, random.range(4, 9)));
      void'(send_toward(PORT_XP, 1, PORT_YP, random.range(4, 9)));
      void'(send_toward(PORT_YN, 0, PORT_YP, random.range(4, 9)));
      void'(send_toward(PORT_YN, 1, PORT_YP, random.range(4, 9)));
    end
    for (int round = 0; round < 3; round++) begin
      void'(send_packet(PORT_XN, VC_ESCAPE, make_node(random.range(7, 15), random.range(6, 15), random.range(7, 15)),
                        random.range(4, 9)));
      void'(send_packet(PORT_YN, VC_ESCAPE, make_node(random.range(7, 15), random.range(6, 15), random.range(7, 15)),
                        random.range(4, 9)));
      void'(send_packet(PORT_ZN, VC_ESCAPE, make_node(random.range(7, 15), random.range(6, 15), random.range(7, 15)),
                        random.range(4, 9)));
      void'(send_packet(PORT_XP, VC_ESCAPE, make_node(6, random.range(7, 15), random.range(6, 15)),
                        random.range(4, 9)));
      void'(send_packet(PORT_YP, VC_ESCAPE, make_node(random.range(7, 15), 6, random.range(6, 15)),
                        random.range(4, 9)));
      void'(send_packet(PORT_ZP, VC_ESCAPE, make_node(random.range(7, 15), random.range(6, 15), 6),
                        random.range(4, 9)));
    end
    step(400);

    fail_link(PORT_XP);
    reroute_dead_outputs(7'(1 << PORT_XP));
    step(30);
    fail_link(PORT_YP);
    reroute_dead_outputs(7'((1 << PORT_XP) | (1 << PORT_YP)));
    drain(8000);
    wait_rewrite();
    check_floods(port_link(model.node, PORT_XP), 6'b111010, PORT_XP, 6'b000100);
    check_floods(port_link(model.node, PORT_YP), 6'b111010, PORT_YP);
    check_fault_list();

    send_everywhere(10, 0);
    drain(3000);
    drain_under_stream();
    check_fault_list();
    check_counters();
    finish_run();
  endtask

  // X link that is none of our own
  function automatic link_t remote_link();
    link_t link;
    link = '{node: node_t'(random.range(0, 4095)), dimension: 2'd0};
    while (coordinate(link.node, 2) == coordinate(model.node, 2) ||
           coordinate(link.node, 2) == (coordinate(model.node, 2) + 15) % 16)
      link.node = node_t'(random.range(0, 4095));
    return link;
  endfunction

  function automatic bit link_used(link_t used[$], link_t link);
    foreach (used[index])
      if (used[index] == link)
        return 1;
    return 0;
  endfunction

  // Link-down pairs from two neighbours. The scoreboard counts a link's floods over the whole run,
  // so each link of this phase is new to it.
  task automatic paired_link_downs();
    link_t used[$];

    for (int pair = 0; pair < 6; pair++) begin
      link_t first;
      link_t second;
      int first_port;
      int second_port;
      int offset;

      do begin
        first = remote_link();
        second = first;
        offset = pair % 2;
        if (pair == 2 || pair == 3)
          second.dimension = 2'd2;
        if (pair == 4) begin
          first.dimension = 2'd2;
          offset = 1;
        end
        if (pair == 5)
          second.dimension = 2'd1;
      end while (link_used(used, first) || link_used(used, second));
      used.push_back(first);
      used.push_back(second);
      first_port = random.range(0, TORUS_PORT_COUNT - 1);
      second_port = (first_port + random.range(1, TORUS_PORT_COUNT - 1)) % TORUS_PORT_COUNT;

      step(1);
      send_link_down(first_port, first);
      if (offset > 0)
        step(offset);
      send_link_down(second_port, second);
      step(10);
      void'(model.add_fault(first));
      void'(model.add_fault(second));
      model.rewrite();
      if (first == second) begin
        check_floods(first, 6'b111111 & ~(6'(1) << first_port) & ~(6'(1) << second_port), first_port,
                     6'(1) << second_port);
      end else begin
        check_floods(first, 6'b111111 & ~(6'(1) << first_port), first_port);
        check_floods(second, 6'b111111 & ~(6'(1) << second_port), second_port);
      end
      if (pair % 2 == 1) begin
        check_fault_set();
        clear_fault_list();
      end
    end

    // every ordered port pair, a cycle apart
    for (int round = 0; round < 10; round++) begin
      int pairs[3][2];
      link_t links[3];
      int k;

      // the five perfect matchings of six ports, both ways
      k = round % 5;
      pairs[0] = '{5, k};
      pairs[1] = '{(k + 1) % 5, (k + 4) % 5};
      pairs[2] = '{(k + 2) % 5, (k + 3) % 5};
      for (int index = 0; index < 3; index++) begin
        if (round >= 5)
          pairs[index] = '{pairs[index][1], pairs[index][0]};
        do
          links[index] = remote_link();
        while (link_used(used, links[index]));
        used.push_back(links[index]);
      end

      step(1);
      for (int index = 0; index < 3; index++)
        send_link_down(pairs[index][0], links[index]);
      step(1);
      for (int index = 0; index < 3; index++)
        send_link_down(pairs[index][1], links[index]);
      step(10);
      for (int index = 0; index < 3; index++)
        void'(model.add_fault(links[index]));
      model.rewrite();
      for (int index = 0; index < 3; index++)
        check_floods(links[index], 6'b111111 & ~(6'(1) << pairs[index][0]) & ~(6'(1) << pairs[index][1]),
                     pairs[index][0], 6'(1) << pairs[index][1]);
      if (round % 2 == 1) begin
        check_fault_set();
        clear_fault_list();
      end
    end
  endtask

  // Remote link that no copy has carried yet in this run and that none of the given ones repeats
  function automatic link_t unflooded_link(link_t taken[$]);
    link_t link;
    bit clash;
    do begin
      link = remote_link();
      clash = model.listed(link);
      for (int port = 0; port < TORUS_PORT_COUNT; port++)
        if (board.floods(link, port) > 0)
          clash = 1;
      foreach (taken[index])
        if (taken[index] == link)
          clash = 1;
    end while (clash);
    return link;
  endfunction

  function automatic logic [31:0] fault_add_data(link_t link);
    return {18'b0, link.dimension, link.node};
  endfunction

  // Firmware reads FAULT_STATUS, a link-down flit comes in, and firmware then adds its own link
  // through FAULT_ADD. Both must be listed, only the flit's link flooded and signalled, and the
  // rewrite must route round both. A firmware add alone floods and signals nothing.
  task automatic fault_add_beside_link_down();
    link_t hardware_link;
    link_t firmware_link;
    link_t quiet_link;
    link_t taken[$];
    int origin;

    hardware_link = '{node: make_node(9, 10, 3), dimension: 2'd0};
    firmware_link = '{node: make_node(5, 14, 3), dimension: 2'd1};
    origin = PORT_YP;
    register_write(REG_IRQ_STATUS, 32'hF);

    // read, flit, add
    expect_register(REG_FAULT_STATUS, 32'h0, 32'h10F, "FAULT_STATUS before a firmware add");
    send_link_down(origin, hardware_link);
    step(8);
    register_write(REG_FAULT_ADD, fault_add_data(firmware_link));
    void'(model.add_fault(hardware_link));
    void'(model.add_fault(firmware_link));
    model.rewrite();
    wait_rewrite();
    check_fault_list();
    expect_register(REG_IRQ_STATUS, IRQ_FAULT_ADDED, 32'hF, "IRQ_STATUS after a link-down flit and a firmware add");
    check_floods(hardware_link, 6'b111111 & ~(6'(1) << origin), origin);
    check_floods(firmware_link, 6'b000000, -1);
    check_table_word(0, 'h3A);
    check_table_word(0, 'h3F);
    check_table_word(PORT_LOCAL, 'h0F);

    // firmware add alone
    register_write(REG_IRQ_STATUS, 32'hF);
    taken.push_back(hardware_link);
    taken.push_back(firmware_link);
    quiet_link = unflooded_link(taken);
    register_write(REG_FAULT_ADD, fault_add_data(quiet_link));
    void'(model.add_fault(quiet_link));
    model.rewrite();
    wait_rewrite();
    check_fault_list();
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after a firmware add alone");
    check_floods(quiet_link, 6'b000000, -1);
    clear_fault_list();
  endtask

  // The add swept across the cycle in which the router takes a link-down flit. Both links must be
  // listed in the two lowest entries whichever comes first, and the flit's link gets its copies
  // although both entries are cleared at once. The sweep must see both orders, so that it spans
  // the cycle in which the two additions meet.
  task automatic fault_add_sweep();
    link_t taken[$];
    bit hardware_first_seen;
    int firmware_first;
    int origin;

    hardware_first_seen = 0;
    firmware_first = -1;
    origin = PORT_ZN;
    for (int offset = 1; offset <= 10; offset++) begin
      link_t hardware_link;
      link_t firmware_link;
      logic [31:0] entries[2];

      hardware_link = unflooded_link(taken);
      taken.push_back(hardware_link);
      firmware_link = unflooded_link(taken);
      taken.push_back(firmware_link);
      @(posedge clk_fabric);
      #(fabric_period / 4);
      fork
        register_write(REG_FAULT_ADD, fault_add_data(firmware_link));
        begin
          step(offset);
          send_link_down(origin, hardware_link);
        end
      join
      step(20);

      // either order, never one entry
      expect_register(REG_FAULT_STATUS, 32'h2, 32'h10F,
                      $sformatf("FAULT_STATUS with a link-down flit sent %0d cycles into a FAULT_ADD write", offset));
      for (int index = 0; index < 2; index++)
        register_read(REG_FAULT + 12'(4 * index), entries[index]);
      if (entries[0] == {1'b1, fault_add_data(hardware_link)[30:0]} &&
          entries[1] == {1'b1, fault_add_data(firmware_link)[30:0]})
        hardware_first_seen = 1;
      else if (entries[0] == {1'b1, fault_add_data(firmware_link)[30:0]} &&
               entries[1] == {1'b1, fault_add_data(hardware_link)[30:0]}) begin
        if (firmware_first < 0)
          firmware_first = offset;
      end else begin
        bench_log::error($sformatf("FAULT[0] and FAULT[1] read 0x%08h and 0x%08h, with %s from a link-down flit sent %0d cycles into the add of %s",
                                   entries[0], entries[1], link_name(hardware_link), offset,
                                   link_name(firmware_link)));
      end

      // copies owed after both entries are cleared
      register_write(REG_FAULT, 32'h0);
      register_write(REG_FAULT + 12'd4, 32'h0);
      model.rewrite();
      wait_rewrite();
      check_floods(hardware_link, 6'b111111 & ~(6'(1) << origin), origin);
      check_floods(firmware_link, 6'b000000, -1);
    end
    if (!hardware_first_seen || firmware_first < 0)
      bench_log::error("test setup: the firmware adds never meet the link-down flits");
    else
      bench_log::note($sformatf("a FAULT_ADD write takes its entry first from a link-down flit sent %0d cycles into it",
                                firmware_first));
    check_fault_list();
  endtask

  // Firmware writes the entry that a link-down flit takes, with another link and then with valid
  // clear. The flit is sent as the write is issued, so the router takes it a few cycles before the
  // write lands, while its copies are still being handed to the local port. Every usable neighbour
  // must still get a copy that names the added link, and the written link goes nowhere.
  task automatic fault_write_under_flood();
    link_t taken[$];
    for (int clearing = 0; clearing < 2; clearing++) begin
      link_t added;
      link_t written;
      logic [31:0] data;
      int origin;
      int entry;

      added = unflooded_link(taken);
      taken.push_back(added);
      written = unflooded_link(taken);
      taken.push_back(written);
      origin = random.range(0, TORUS_PORT_COUNT - 1);
      entry = model.fault_count();
      @(posedge clk_fabric);
      #(fabric_period / 4);
      fork
        register_write(REG_FAULT + 12'(4 * entry), clearing ? 32'h0 : {1'b1, fault_add_data(written)[30:0]});
        begin
          step(clearing);
          send_link_down(origin, added);
        end
      join
      void'(model.add_fault(added));
      model.set_fault(entry, clearing ? link_t'('0) : written, !clearing);
      register_read(REG_FAULT + 12'(4 * (entry + 1)), data);
      if (data[31])
        bench_log::error($sformatf("test setup: FAULT[%0d] is written before the link-down flit for %s is taken",
                                   entry, link_name(added)));
      model.rewrite();
      wait_rewrite();
      check_floods(added, 6'b111111 & ~(6'(1) << origin), origin);
      check_floods(written, 6'b000000, -1);
      check_fault_list();
    end
    clear_fault_list();
  endtask

  task automatic run_flood();
    link_t links[$];
    link_t ninth;
    logic [31:0] status;
    bit busy_seen;
    int floods_before;

    open_router(make_node(5, 10, 3));
    register_write(REG_IRQ_MASK, 32'hF);

    // fault entries written and read back
    check_fault_list();
    for (int index = 0; index < FAULT_LIST_SIZE; index++) begin
      link_t link;
      link.node = node_t'(random.next());
      link.dimension = 2'(random.range(0, 3));
      register_write(REG_FAULT + 12'(4 * index), {1'b0, 17'b0, link.dimension, link.node});
      model.set_fault(index, link, 0);
    end
    model.rewrite();
    check_fault_list();
    wait_rewrite();
    paired_link_downs();
    register_write(REG_IRQ_STATUS, 32'hF);

    links.push_back('{node: make_node(7, 10, 3), dimension: 2'd0});
    links.push_back('{node: make_node(5, 12, 3), dimension: 2'd1});
    links.push_back('{node: make_node(5, 10, 1), dimension: 2'd2});
    links.push_back('{node: make_node(15, 10, 3), dimension: 2'd0});
    links.push_back('{node: make_node(9, 9, 9), dimension: 2'd0});
    links.push_back('{node: make_node(2, 2, 2), dimension: 2'd1});
    links.push_back('{node: make_node(6, 10, 3), dimension: 2'd0});
    links.push_back('{node: make_node(5, 11, 3), dimension: 2'd1});
    ninth = '{node: make_node(0, 0, 0), dimension: 2'd2};

    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 8, 0);
    drain(2000);
    write_table_entry(0, make_node(9, 10, 3), 4'h5);
    check_table_word(0, 'h3A);

    // first fault: flooded once, table rewritten over the entry written above; a table read waits for it
    send_link_down(PORT_XN, links[0]);
    step(6);
    void'(model.add_fault(links[0]));
    model.rewrite();
    busy_seen = 0;
    for (int poll = 0; poll < 4 && !busy_seen; poll++) begin
      register_read(REG_STATUS, status);
      busy_seen = status[1];
    end
    if (!busy_seen)
      bench_log::error("STATUS.busy is never seen during the rewrite");
    check_table_word(0, 'h3A);
    wait_rewrite();
    step(20);
    check_floods(links[0], 6'b111101, PORT_XN);
    check_fault_list();
    if (!irq_fault)
      bench_log::error("irq_fault stays low after a fault was added");
    check_table_word(0, 'h3A);
    check_table_word(7, 'h3A);
    check_table_word(3, 'h3B);

    // traffic across the failed link leaves on VC 2
    for (int index = 0; index < 30; index++) begin
      int source;
      source = random.chance(50) ? PORT_XN : PORT_LOCAL;
      void'(send_packet(source, random.range(0, 1), make_node(random.range(8, 13), random.range(0, 15),
                                                              random.range(0, 15)), random.range(1, 9)));
    end
    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 8, 10);
    drain(3000);

    // list filled from different neighbours, a listed link repeated
    for (int index = 1; index < FAULT_LIST_SIZE; index++) begin
      int origin;
      origin = index % TORUS_PORT_COUNT;
      send_link_down(origin, links[index]);
      step(6);
      void'(model.add_fault(links[index]));
      model.rewrite();
      step(random.range(10, 80));
    end
    wait_rewrite();
    step(40);
    for (int index = 1; index < FAULT_LIST_SIZE; index++)
      check_floods(links[index], 6'b111111 & ~(6'(1) << (index % TORUS_PORT_COUNT)), index % TORUS_PORT_COUNT);
    floods_before = board.flood_total;
    send_link_down(PORT_ZP, links[2]);
    step(60);
    register_read(REG_STATUS, status);
    if (status[1])
      bench_log::error("a link already listed restarts the rewrite");
    if (board.flood_total != floods_before)
      bench_log::error("a link already listed is flooded again");
    check_fault_list();
    check_table_word(0, 'h3A);
    check_table_word(2, 'hCA);
    check_table_word(5, 'h1A);
    check_table_word(7, 'h3B);

    // ninth link from two neighbours: dropped, overflow flagged, nothing flooded or rewritten
    register_write(REG_IRQ_STATUS, 32'hF);
    send_link_down(PORT_XN, ninth);
    send_link_down(PORT_YP, ninth);
    for (int poll = 0; poll < 6; poll++) begin
      register_read(REG_STATUS, status);
      if (status[1])
        bench_log::error("the ninth link starts a rewrite");
    end
    step(40);
    if (board.flood_total != floods_before)
      bench_log::error("the ninth link is flooded");
    model.overflow = 1;
    check_fault_list();
    expect_register(REG_IRQ_STATUS, IRQ_OVERFLOW, 32'hF, "IRQ_STATUS after the ninth link");
    if (!irq_fault)
      bench_log::error("irq_fault stays low after the fault list overflows");
    register_write(REG_FAULT_STATUS, 32'h100);
    model.overflow = 0;
    check_fault_list();

    // firmware replaces a listed link
    register_write(REG_FAULT + 12'd12, {1'b1, 17'b0, ninth.dimension, ninth.node});
    model.set_fault(3, ninth, 1);
    model.rewrite();
    wait_rewrite();
    check_fault_list();
    check_table_word(0, 'h3A);
    check_table_word(4, 'h00);

    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 12, 10);
    drain(3000);
    check_counters();
    clear_fault_list();
    fault_add_beside_link_down();
    fault_add_sweep();
    fault_write_under_flood();
    finish_run();
  endtask

  // A router reset that comes while a register access waits for the router ends that access
  // with ERROR. The reset is asserted one fabric cycle into the data phase, well before the
  // handshake of about ten fabric cycles can finish.
  task automatic reset_under_access();
    logic [31:0] data;
    bit error_response;
    bit aborted;
    int data_cycles;

    fork
      ahb_access(0, REG_STATUS, 32'h0, 3'd2, 0, data, error_response, aborted, data_cycles);
      begin
        wait (ahb_hsel);
        repeat (2) @(posedge clk_fabric);
        #(router_period * 0.3);
        rst_router_n = 0;
        board.forgive_all();
        model.reset();
      end
    join
    if (!error_response)
      bench_log::error("an access waiting for the router when the router reset comes does not end with ERROR");
    if (data_cycles < 3)
      bench_log::error($sformatf("test setup: the access ends %0d fabric cycles into its data phase, before the reset",
                                 data_cycles));
    step(20);
    rst_router_n = 1;
    for (int port = 0; port < PORT_COUNT; port++)
      board.predicted_cuts[port] = 0;
    board.predicted_drops = 0;
    repeat (6) @(posedge clk_fabric);
    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after a router reset under an access");
    check_counters();
  endtask

  task automatic pulse_fabric_reset();
    @(posedge clk_fabric);
    #(fabric_period / 4);
    rst_fabric_n = 0;
    repeat (6) @(posedge clk_fabric);
    #(fabric_period / 4);
    rst_fabric_n = 1;
    repeat (4) @(posedge clk_fabric);
  endtask

  // Router resets of the minimum length at ten phases of the fabric clock. The drop comes before a
  // fabric reset, so the router's drop toggle is left set and the short router reset then clears
  // it, which is no event. The last pass drops a second packet after the fabric reset, and that
  // one must still show.
  task automatic shortest_router_resets();
    node_t node;
    node_t behind;
    int phases;

    node = make_node(3, 12, 8);
    behind = with_coordinate(node, 0, coordinate(node, 0) - 1);
    phases = int'(router_period / 4ps);
    for (int attempt = 0; attempt <= 10; attempt++) begin
      bit fresh_event;
      int phase;

      fresh_event = attempt == 10;
      phase = (attempt % 10) * phases / 10;
      // drop, then interrupts cleared by a fabric reset
      open_router(node);
      void'(send_packet(PORT_XN, VC_ESCAPE, behind, 1));
      drain(200);
      expect_register(REG_DROP_COUNT, 32'h1, 32'hFFFF, "DROP_COUNT before the short router reset");
      pulse_fabric_reset();
      register_write(REG_IRQ_MASK, 32'hF);
      if (fresh_event) begin
        void'(send_packet(PORT_XN, VC_ESCAPE, behind, 1));
        drain(200);
      end

      // asserted mid-cycle, released just after the fourth rising edge
      wait_fabric_phase(phase, phases);
      @(negedge clk_router);
      rst_router_n = 0;
      board.forgive_all();
      model.reset();
      repeat (4) @(posedge clk_router);
      #(router_period / 10);
      rst_router_n = 1;
      for (int port = 0; port < PORT_COUNT; port++)
        board.predicted_cuts[port] = 0;
      board.predicted_drops = 0;

      // firmware looks thirty fabric cycles later
      repeat (30) @(posedge clk_fabric);
      expect_register(REG_IRQ_STATUS, fresh_event ? IRQ_DROP : 32'h0, 32'hF,
                      $sformatf("IRQ_STATUS after a four-cycle router reset at fabric phase %0d of %0d", phase, phases));
      if (irq_fault != fresh_event)
        bench_log::error($sformatf("irq_fault is %0d after a four-cycle router reset at fabric phase %0d of %0d",
                                   irq_fault, phase, phases));
      register_write(REG_IRQ_STATUS, 32'hF);
    end
  endtask

  // Router resets while stranded packets are read out into the re-inject store. The drains
  // follow one another, nine cycles each and four apart, from the fifth cycle after the links
  // fail, and the reset comes at four points in the first two. Every VC must leave the reset
  // idle and carry new traffic.
  task automatic reset_under_drains();
    node_t node;
    int offsets[4] = '{5, 9, 13, 21};

    node = make_node(6, 6, 6);
    for (int attempt = 0; attempt < 4; attempt++) begin
      open_router(node);
      neighbours[PORT_XP].hold_credits = 1;
      neighbours[PORT_YP].hold_credits = 1;
      for (int round = 0; round < 6; round++) begin
        void'(send_toward(PORT_XN, 0, PORT_XP, 9));
        void'(send_toward(PORT_XN, 1, PORT_YP, 9));
        void'(send_toward(PORT_LOCAL, 0, PORT_XP, 9));
        void'(send_toward(PORT_LOCAL, 1, PORT_YP, 9));
        void'(send_toward(PORT_YN, 0, PORT_YP, 9));
        void'(send_toward(PORT_YN, 1, PORT_YP, 9));
      end
      step(400);
      fail_link(PORT_XP);
      fail_link(PORT_YP);
      reroute_dead_outputs(7'((1 << PORT_XP) | (1 << PORT_YP)));
      step(offsets[attempt]);

      // reset, with nothing left queued at the neighbours
      rst_router_n = 0;
      board.forgive_all();
      model.reset();
      for (int port = 0; port < PORT_COUNT; port++)
        neighbours[port].withdraw();
      neighbours[PORT_XP].hold_credits = 0;
      neighbours[PORT_YP].hold_credits = 0;
      repeat (4) @(posedge clk_router);
      #(router_period / 10);
      rst_router_n = 1;
      repeat (4) @(posedge clk_fabric);
      for (int port = 0; port < PORT_COUNT; port++)
        board.predicted_cuts[port] = 0;
      board.predicted_drops = 0;
      for (int port = PORT_XP; port <= PORT_YP; port += PORT_YP - PORT_XP) begin
        neighbours[port].set_wire(1);
        neighbours[port].dut_link_up = 1;
        neighbours[port].view_up = 1;
      end

      // new traffic on every port and VC
      open_router(node);
      send_everywhere(12, 30);
      drain(5000);
      check_counters();
      check_credits_home();
      register_write(REG_CTRL, 32'h0);
      model.open = 0;
      step(20);
    end
  endtask

  task automatic run_router_reset();
    logic [31:0] data;
    bit error_response;
    bit aborted;
    int data_cycles;
    node_t node;

    node = make_node(3, 12, 8);
    open_router(node);
    for (int port = 0; port < PORT_COUNT; port++) begin
      neighbours[port].gap_percent = 30;
      send_random(port, 60, 5);
    end
    step(500);

    // reset in mid-traffic, asserted between edges
    #(router_period * 0.3);
    rst_router_n = 0;
    board.forgive_all();
    model.reset();
    // xp and yn down, each end at its own time
    step(4);
    neighbours[PORT_XP].view_up = 0;
    neighbours[PORT_YN].dut_link_up = 0;
    step(3);
    neighbours[PORT_XP].dut_link_up = 0;
    neighbours[PORT_YN].view_up = 0;
    for (int port = PORT_XP; port <= PORT_LOCAL; port += PORT_LOCAL) begin
      packet ignored;
      ignored = board.create(port, 0, make_node(3, 12, 8), 3);
      ignored.must_not_appear = 1;
      foreach (ignored.flits[index]) begin
        beat_t beat;
        beat = idle_beat();
        beat.valid = 1;
        beat.flit = ignored.flits[index];
        beat.head = ignored.flit_head[index];
        beat.tail = ignored.flit_tail[index];
        neighbours[port].force_beat(beat);
      end
    end
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h0, "IRQ_STATUS during router reset");
    step(20);

    // released just after a fabric edge, with an access waiting for the next one
    @(posedge clk_fabric);
    #(fabric_period / 4);
    rst_router_n = 1;
    ahb_access(0, REG_NODE, 32'h0, 3'd2, 1, data, error_response, aborted, data_cycles);
    if (!error_response)
      bench_log::error("an access on the first fabric edge after the router reset does not end with ERROR");
    for (int port = 0; port < PORT_COUNT; port++)
      board.predicted_cuts[port] = 0;
    board.predicted_drops = 0;
    repeat (4) @(posedge clk_fabric);

    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after router reset");
    expect_register(REG_NODE, 32'h0, 32'hFFF, "NODE after router reset");
    expect_register(REG_LINK_EN, 32'h7F, 32'h7F, "LINK_EN after router reset");
    check_fault_list();
    check_counters();
    for (int port = 0; port < PORT_COUNT; port++)
      if (out_ready[port])
        bench_log::error($sformatf("%s_out_ready is high before the router is enabled", port_name(port)));

    // enabled again; xp's far end and yn's near end see the link 40 cycles late. The neighbours hold their
    // packets until every link is up, so that each packet meets one set of usable links.
    neighbours[PORT_XP].dut_link_up = 1;
    neighbours[PORT_YN].view_up = 1;
    for (int port = 0; port < PORT_COUNT; port++)
      neighbours[port].pause = 1;
    model.node = node;
    register_write(REG_NODE, 32'(node));
    register_write(REG_CTRL, 32'h1);
    wait_ready(7'h7F, 6000);
    model.open = 1;
    step(40);
    neighbours[PORT_XP].view_up = 1;
    neighbours[PORT_YN].dut_link_up = 1;
    wait_links(7'h7F);
    for (int port = 0; port < PORT_COUNT; port++)
      neighbours[port].pause = 0;
    check_status();
    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 30, 5);
    drain(5000);
    check_counters();

    // firmware closes the router and opens it again
    register_write(REG_CTRL, 32'h0);
    model.open = 0;
    step(20);
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (out_ready[port])
        bench_log::error($sformatf("%s_out_ready stays high after the router is closed", port_name(port)));
      neighbours[port].pause = 1;
    end
    register_write(REG_CTRL, 32'h1);
    wait_ready(7'h7F, 6000);
    model.open = 1;
    model.rewrite();
    wait_links(7'h7F);
    for (int port = 0; port < PORT_COUNT; port++)
      neighbours[port].pause = 0;
    check_status();
    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 20, 5);
    drain(5000);
    check_counters();
    reset_under_access();
    shortest_router_resets();
    reset_under_drains();
    finish_run();
  endtask

  function automatic int common_divisor(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic wait_fabric_phase(input int phase, input int phases);
    do begin
      @(posedge clk_fabric);
      #(fabric_period / 4);
    end while (int'(fabric_cycles % longint'(phases)) != phase);
  endtask

  // Register accesses at every phase of the fabric clock against the router clock, which moves 4 ps
  // a fabric cycle. A write that crosses as a read leaves TABLE_DATA_LO unchanged, and a read of CTRL
  // that crosses as a write closes the router.
  task automatic phase_sweep();
    int phases;
    int stride;

    phases = int'(router_period / 4ps);
    stride = 47;
    while (common_divisor(stride, phases) != 1)
      stride++;
    ready_must_hold = 1;
    for (int index = 0; index < phases; index++) begin
      logic [31:0] value;
      logic [31:0] data;
      bit error_response;
      bit aborted;
      int data_cycles;
      int phase;

      phase = (index * stride) % phases;
      value = random.next();
      wait_fabric_phase(phase, phases);
      ahb_access(1, REG_TABLE_DATA_LO, value, 3'd2, 1, data, error_response, aborted, data_cycles);
      expect_register(REG_TABLE_DATA_LO, value, 32'hFFFF_FFFF, $sformatf("TABLE_DATA_LO written at phase %0d", phase));
      wait_fabric_phase((phase + 30) % phases, phases);
      ahb_access(0, REG_CTRL, 32'h0, 3'd2, 1, data, error_response, aborted, data_cycles);
      if (error_response || data[0] != 1'b1)
        bench_log::error($sformatf("CTRL read at phase %0d gives 0x%08h, response %0d", (phase + 30) % phases,
                                   data, error_response));
    end
    step(20);
    ready_must_hold = 0;
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    bit error_response;
    bit aborted;
    int data_cycles;
    node_t node;
    node_t unreachable;
    link_t remote;
    packet dropped;

    node = make_node(10, 4, 13);
    open_router(node);
    phase_sweep();

    // events before the reset leave the router-side toggles set
    remote = '{node: make_node(1, 1, 1), dimension: 2'd0};
    send_link_down(PORT_ZP, remote);
    step(6);
    void'(model.add_fault(remote));
    model.rewrite();
    wait_rewrite();
    unreachable = make_node(12, 4, 13);
    write_table_entry(7, unreachable, 4'h7);
    dropped = send_packet(PORT_LOCAL, 0, unreachable, 2);
    step(100);
    expect_register(REG_IRQ_STATUS, IRQ_FAULT_ADDED | IRQ_DROP, 32'hF, "IRQ_STATUS before fabric reset");

    for (int port = 0; port < PORT_COUNT; port++) begin
      neighbours[port].gap_percent = 50;
      send_random(port, 150, 0);
    end
    step(200);

    // a write crossing to the router domain when the reset comes
    ready_must_hold = 1;
    fork
      begin
        logic [31:0] unused;
        ahb_access(1, REG_TABLE_DATA_LO, 32'h5A5A_C3C3, 3'd2, 0, unused, error_response, aborted, data_cycles);
        if (!aborted)
          bench_log::error("test setup: the write ends before the fabric reset");
      end
      begin
        repeat (6) @(posedge clk_fabric);
        #(fabric_period * 0.4);
        rst_fabric_n = 0;
      end
    join
    repeat (6) @(posedge clk_fabric);

    // an access on the first fabric cycle after the reset is served
    @(posedge clk_fabric);
    #(fabric_period / 4);
    rst_fabric_n = 1;
    ahb_access(0, REG_NODE, 32'h0, 3'd2, 1, data, error_response, aborted, data_cycles);
    if (error_response || data[11:0] != node)
      bench_log::error($sformatf("the access after the fabric reset gives 0x%08h, response %0d", data,
                                 error_response));

    expect_register(REG_IRQ_MASK, 32'h0, 32'hF, "IRQ_MASK after fabric reset");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after fabric reset");
    register_write(REG_IRQ_MASK, 32'hF);
    irq_checks_on = 1;
    expect_register(REG_TABLE_DATA_LO, 32'h5A5A_C3C3, 32'hFFFF_FFFF, "TABLE_DATA_LO written across the reset");
    expect_register(REG_NODE, 32'(node), 32'hFFF, "NODE after fabric reset");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after fabric reset");
    expect_register(REG_LINK_EN, 32'h7F, 32'h7F, "LINK_EN after fabric reset");
    check_fault_list();
    step(300);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS with no new event");
    if (neighbours[PORT_LOCAL].queued() == 0)
      bench_log::error("test setup: traffic ends before the fabric reset is over");
    irq_checks_on = 0;
    drain(6000);

    // a new event raises the interrupt
    dropped = send_packet(PORT_LOCAL, 1, unreachable, 1);
    step(100);
    if (!irq_fault)
      bench_log::error("irq_fault stays low after a drop");
    expect_register(REG_IRQ_STATUS, IRQ_DROP, 32'hF, "IRQ_STATUS after a new drop");
    register_write(REG_IRQ_STATUS, IRQ_DROP);
    step(20);
    if (irq_fault)
      bench_log::error("irq_fault stays high after IRQ_STATUS is cleared");
    drain(1000);
    ready_must_hold = 0;
    check_counters();
    check_status();
    finish_run();
  endtask

  // Drops on two VCs of one port in one cycle. A table access displaces the lookup of a head on one
  // VC, and the heads queued behind it drop one a cycle once its repeated lookup is made, beside the
  // new heads that drop on the other VC. Every packet goes to a destination whose entry is 7.
  task automatic paired_drops(input int port);
    node_t unreachable;
    packet sent[$];
    logic [31:0] data;
    logic [63:0] word_data;
    int drops_before;
    int dropped;
    int data_cycles;

    unreachable = destination_toward(PORT_ZP);
    write_table_entry(port, unreachable, 4'h7);
    register_read(REG_DROP_COUNT, data);
    drops_before = int'(data[15:0]);

    // two single-flit streams, displaced four times
    for (int index = 0; index < 800; index++)
      sent.push_back(send_packet(port, index % 2, unreachable, 1));
    step(40);
    for (int access = 0; access < 4; access++) begin
      read_table_word(port, random.range(0, 255), word_data, data_cycles);
      step(random.range(30, 90));
    end
    if (neighbours[port].queued() == 0)
      bench_log::error($sformatf("test setup: the stream on %s ends before the last table access", port_name(port)));
    drain(3000);

    // dropped is what went in and never left
    dropped = 0;
    foreach (sent[index])
      if (sent[index].head_in_cycle >= 0 && sent[index].head_out_cycle < 0)
        dropped++;
    if (dropped != sent.size())
      bench_log::error($sformatf("test setup: %0d of %0d packets to an unreachable node were dropped", dropped,
                                 sent.size()));
    expect_register(REG_DROP_COUNT, 32'(drops_before + dropped), 32'hFFFF,
                    $sformatf("DROP_COUNT after %0d drops on two VCs of %s", dropped, port_name(port)));
  endtask

  task automatic run_deadlock();
    packet straight;
    packet crossing;
    int lengths[$];

    open_router(make_node(5, 7, 7));

    // xp VC 0 out of credits
    neighbours[PORT_XP].hold_credits = 1;
    split_flits(buffer_slots(0), 9, lengths);
    foreach (lengths[index])
      void'(send_toward(PORT_LOCAL, 0, PORT_XP, lengths[index]));
    drain(400);

    // xn VC 0: straight packet in front, turning packets queued behind it
    void'(send_toward(PORT_XN, 0, PORT_XP, 9));
    void'(send_toward(PORT_XN, 0, PORT_YP, 9));
    void'(send_toward(PORT_XN, 0, PORT_YP, 6));
    step(40);

    // yn VC 0: a straight packet that needs yp VC 0; xp frees credits only once it has left
    straight = send_toward(PORT_YN, 0, PORT_YP, 9);
    void'(send_toward(PORT_YN, 0, PORT_ZP, 9));
    void'(send_toward(PORT_YN, 0, PORT_YP, 6));
    wait_delivered(straight, 400, "yp VC 0 given to a packet that is not at the front");
    neighbours[PORT_XP].hold_credits = 0;
    drain(1000);

    // one dimension on: yn VC 1 straight to a held yp, turning packets behind it need zp VC 0
    neighbours[PORT_YP].hold_credits = 1;
    split_flits(buffer_slots(1), 9, lengths);
    foreach (lengths[index])
      void'(send_toward(PORT_YN, 1, PORT_YP, lengths[index]));
    drain(400);
    void'(send_toward(PORT_YN, 1, PORT_YP, 9));
    void'(send_toward(PORT_YN, 1, PORT_ZP, 9));
    void'(send_toward(PORT_YN, 1, PORT_ZP, 6));
    step(40);
    crossing = send_toward(PORT_ZN, 0, PORT_ZP, 9);
    void'(send_toward(PORT_ZN, 0, PORT_LOCAL, 9));
    void'(send_toward(PORT_ZN, 0, PORT_ZP, 6));
    wait_delivered(crossing, 400, "zp VC 0 given to a packet that is not at the front");
    neighbours[PORT_YP].hold_credits = 0;
    drain(1000);

    for (int port = 0; port < PORT_COUNT; port++)
      send_random(port, 10, 0);
    drain(2000);
    positive_escape_drops();
    paired_drops(PORT_XN);
    check_counters();
    finish_run();
  endtask

  // repeated lookup under a stream on another VC
  task automatic relookup_under_stream();
    packet waiting;
    node_t straight;
    logic [31:0] status;
    longint rewrite_seen_done;
    int polls;

    if (!find_destination(PORT_YN, 1, PORT_YP, -1, straight))
      bench_log::error("test setup: no destination straight through yn");
    register_write(REG_FAULT + 12'd28, 32'h0);
    model.set_fault(7, '0, 0);
    model.rewrite();
    waiting = send_via(PORT_YN, 0, PORT_ZP, 5);
    for (int index = 0; index < 1500; index++)
      void'(send_packet(PORT_YN, 1, straight, 1));

    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    rewrite_seen_done = cycle;
    wait_head_out(waiting, 400, "head looked up again under a stream");
    if (waiting.head_in_cycle < 0 || waiting.head_in_cycle > rewrite_seen_done - 20)
      bench_log::error("test setup: the head does not arrive during the rewrite");
    bench_log::note($sformatf("head waiting for its repeated lookup leaves %0d cycles after the rewrite is seen done",
                              waiting.head_out_cycle - rewrite_seen_done));
    if (waiting.head_out_cycle > rewrite_seen_done + 100)
      bench_log::error($sformatf("%s waits %0d cycles after the rewrite for its repeated lookup", waiting.describe(),
                                 waiting.head_out_cycle - rewrite_seen_done));
    if (neighbours[PORT_YN].queued() == 0)
      bench_log::error("test setup: the stream on yn VC 1 ends before the head leaves");
    drain(4000);
  endtask

  // Two inputs stream to one output on different VCs, so both own their output VC at once
  // and only the switch allocator shares the link between them.
  task automatic switch_fairness();
    packet contender;
    int span;

    for (int index = 0; index < 60; index++)
      void'(send_on(PORT_XN, 1, PORT_XP, 1, 9));
    step(80);
    contender = send_on(PORT_LOCAL, 0, PORT_XP, 0, 9);
    wait_delivered(contender, 600, "local packet beside a stream on another VC");
    span = int'(cycle - contender.head_in_cycle);
    bench_log::note($sformatf("local packet beside a stream on another VC is out %0d cycles after its head came in",
                              span));
    if (span > 60)
      bench_log::error($sformatf("%s takes %0d cycles to leave beside a stream on another VC", contender.describe(),
                                 span));
    if (neighbours[PORT_XN].queued() == 0)
      bench_log::error("test setup: the stream on xn VC 1 ends before the local packet");
    drain(3000);
  endtask

  task automatic run_fairness();
    int worst;

    open_router(make_node(5, 7, 7));
    for (int index = 0; index < 90; index++)
      void'(send_toward(PORT_XN, 0, PORT_XP, random.range(6, 9)));
    step(100);

    worst = 0;
    for (int round = 0; round < 4; round++) begin
      packet contender;
      int wait_cycles;
      step(random.range(30, 120));
      contender = send_toward(PORT_LOCAL, 0, PORT_XP, random.range(1, 9));
      wait_head_out(contender, 300, "local packet behind a stream");
      wait_cycles = int'(contender.head_out_cycle - contender.head_in_cycle);
      if (wait_cycles > worst)
        worst = wait_cycles;
      if (wait_cycles > 40)
        bench_log::error($sformatf("local packet waits %0d cycles for xp VC 0", wait_cycles));
      if (neighbours[PORT_XN].queued() == 0)
        bench_log::error("test setup: the stream ends before the local packet");
    end
    bench_log::note($sformatf("longest wait of a local packet: %0d cycles", worst));
    drain(3000);
    switch_fairness();
    relookup_under_stream();
    check_counters();
    finish_run();
  endtask

  // queued heads keep their looked-up route
  // Two flits of a started packet stay in front, so every queued head is at least two deep as it is
  // routed. The second pass moves the heads five entries on, so every entry holds a head three or more
  // deep, where only the entry's own route flops keep it, and each pair of neighbouring entries holds
  // two heads with different routes in one of the passes.
  task automatic stored_routes(input int port);
    int held[2];
    node_t destination[2];
    node_t other[2];

    for (int vc = 0; vc < 2; vc++) begin
      held[vc] = port == PORT_LOCAL ? (vc == 0 ? PORT_XP : PORT_YP) : port ^ 1;
      if (!find_destination(port, vc, held[vc], -1, destination[vc]))
        bench_log::error($sformatf("test setup: %s vc %0d cannot reach %s", port_name(port), vc, port_name(held[vc])));
      for (int out_port = 0; out_port < PORT_COUNT; out_port++)
        if (out_port != held[0] && out_port != held[1] && find_destination(port, vc, out_port, -1, other[vc]))
          break;
    end

    for (int pass = 0; pass < 2; pass++) begin
      packet last_heads[2];
      int waited;

      for (int vc = 0; vc < 2; vc++)
        neighbours[held[vc]].hold_credits = 1;
      for (int vc = 0; vc < 2; vc++) begin
        route_t route;
        int lengths[$];
        route = model.predict(port, vc, destination[vc]);
        split_flits(buffer_slots(route.vc) - 7, 9, lengths);
        lengths.push_back(9);
        foreach (lengths[index])
          void'(send_packet(port, vc, destination[vc], lengths[index]));
        for (int index = 0; index < buffer_slots(vc) - 2; index++)
          last_heads[vc] = send_packet(port, vc, index % 2 == 0 ? destination[vc] : other[vc], 1);
      end
      waited = 0;
      while (last_heads[0].head_in_cycle < 0 || last_heads[1].head_in_cycle < 0) begin
        if (waited++ > 600) begin
          bench_log::error($sformatf("test setup: the heads queued on %s do not arrive", port_name(port)));
          break;
        end
        step(1);
      end
      step(20);

      // Both destinations of each VC are moved, so a head that lost its stored route is looked up
      // again and leaves on the wrong port, whichever of the two it carries.
      for (int vc = 0; vc < 2; vc++) begin
        node_t queued[2];
        queued = '{destination[vc], other[vc]};
        foreach (queued[kind]) begin
          int moved;
          route_t current;
          current = model.predict(port, vc, queued[kind]);
          do
            moved = random.range(0, PORT_COUNT - 1);
          while (moved == held[0] || moved == held[1] || moved == port || moved == current.port);
          write_table_entry(port, queued[kind], 4'(moved));
        end
      end
      for (int vc = 0; vc < 2; vc++)
        neighbours[held[vc]].hold_credits = 0;
      drain(3000);

      // entries of the second pass five on
      for (int vc = 0; vc < 2; vc++) begin
        if (!find_destination(port, vc, held[vc], -1, destination[vc]))
          bench_log::error($sformatf("test setup: %s vc %0d cannot reach %s", port_name(port), vc,
                                     port_name(held[vc])));
        if (pass == 0)
          void'(send_packet(port, vc, other[vc], 5));
      end
      drain(1000);
    end
  endtask

  // queued escape heads keep their hop
  task automatic stored_escape_routes();
    int senders[3];
    node_t filler;
    node_t detour;
    node_t downward;
    int waited;
    packet last[$];
    int lengths[$];

    senders = '{PORT_XP, PORT_YP, PORT_ZP};
    register_write(REG_LINK_EN, 32'h7F & ~(32'h1 << PORT_XN));
    model.link_enable[PORT_XN] = 0;
    model.link_ready[PORT_XN] = 0;
    model.rewrite();
    wait_rewrite();

    // yn's VC 2 credits used up, then heads that would rather take xn queue for yn
    neighbours[PORT_YN].hold_credits = 1;
    filler = with_coordinate(model.node, 1, coordinate(model.node, 1) - 2);
    detour = with_coordinate(filler, 0, coordinate(model.node, 0) - 3);
    downward = with_coordinate(model.node, 2, coordinate(model.node, 2) - 4);
    split_flits(buffer_slots(VC_ESCAPE), 8, lengths);
    foreach (lengths[index])
      void'(send_packet(PORT_ZP, VC_ESCAPE, filler, lengths[index]));
    foreach (senders[index]) begin
      for (int count = 0; count < buffer_slots(VC_ESCAPE) - 2; count++)
        void'(send_packet(senders[index], VC_ESCAPE, count % 2 == 0 ? detour : downward, 1));
      last.push_back(send_packet(senders[index], VC_ESCAPE, detour, 1));
    end
    waited = 0;
    while (waited++ < 600) begin
      bit ready;
      ready = 1;
      foreach (last[index])
        if (last[index].head_in_cycle < 0)
          ready = 0;
      if (ready)
        break;
      step(1);
    end
    step(20);

    register_write(REG_LINK_EN, 32'h7F);
    model.link_enable[PORT_XN] = 1;
    model.rewrite();
    wait_ready(7'h7F, 2000);
    wait_links(7'(1 << PORT_XN));
    wait_rewrite();
    neighbours[PORT_YN].hold_credits = 0;
    drain(3000);
  endtask

  // TABLE_CMD against a head every cycle
  // Only the first 30 cycles, while the access waits, need the stream unbroken. The lookup that the
  // access displaces is repeated with the port's credits held, so the stream may stall later on.
  task automatic table_command_under_stream(input int port, input logic [31:0] command, output int data_cycles,
                                            output bit unbroken);
    logic [31:0] unused;
    bit error_response;
    bit aborted;
    longint gaps;
    gaps = input_idle_cycles[port];
    fork
      ahb_access(1, REG_TABLE_CMD, command, 3'd2, 0, unused, error_response, aborted, data_cycles);
      begin
        step(30);
        unbroken = input_idle_cycles[port] == gaps;
      end
    join
    if (error_response)
      bench_log::error("TABLE_CMD ends with ERROR");
  endtask

  // With the neighbour's credits held, the router must send on each VC exactly as many flits as
  // it holds credits, so a credit lost inside the router shows as a short window.
  task automatic credit_window(input int port);
    int offered[3];

    neighbours[port].hold_credits = 1;
    step(20);
    for (int vc = 0; vc < 3; vc++) begin
      offered[vc] = neighbours[port].outstanding[vc];
      if (offered[vc] != buffer_slots(vc))
        bench_log::error($sformatf("test setup: %s has %0d VC %0d credits out before the window, expected %0d",
                                   port_name(port), offered[vc], vc, buffer_slots(vc)));
    end
    for (int index = 0; index < 4; index++) begin
      void'(send_on(PORT_LOCAL, 0, port, 0, 9));
      void'(send_on(port ^ 1, 1, port, 1, 9));
      void'(send_on(port ^ 1, VC_ESCAPE, port, VC_ESCAPE, 9));
    end
    step(300);
    for (int vc = 0; vc < 3; vc++)
      if (neighbours[port].outstanding[vc] != 0)
        bench_log::error($sformatf("%s: the router sends %0d VC %0d flits on %0d credits", port_name(port),
                                   offered[vc] - neighbours[port].outstanding[vc], vc, offered[vc]));
    neighbours[port].hold_credits = 0;
    drain(3000);
  endtask

  // The far end of a link comes up first, so its first init is lost, and it repeats the init
  // while the router streams packets to it. The acknowledgement must find a free slot in the
  // output register: every flit at the output is checked, and the credits afterwards.
  task automatic init_midstream(input int port);
    longint recent[$];
    int waited;

    // closed, and opened again with this link down at both ends
    drain(3000);
    register_write(REG_CTRL, 32'h0);
    model.open = 0;
    step(20);
    neighbours[port].dut_link_up = 0;
    neighbours[port].view_up = 0;
    neighbours[port].first_ack_delay = 0;
    neighbours[port].second_init_delay = 0;
    model.link_ready[port] = 0;
    register_write(REG_CTRL, 32'h1);
    wait_ready(7'h7F, 6000);
    model.open = 1;
    model.rewrite();
    wait_links(7'h7F & ~7'(1 << port));

    // the far end's init arrives before the router's end is up
    neighbours[port].view_up = 1;
    step(4);
    neighbours[port].dut_link_up = 1;
    waited = 0;
    while (!neighbours[port].credits_flow && waited < 100) begin
      waited++;
      step(1);
    end
    step(8);
    model.link_ready[port] = 1;

    // two inputs keep the output busy past the repeated init
    for (int index = 0; index < 8; index++) begin
      void'(send_via(PORT_LOCAL, 0, port, 9));
      void'(send_via(port ^ 1, 0, port, 9));
    end
    waited = 0;
    while (neighbours[port].send_state != SEND_UP && waited < 200) begin
      waited++;
      recent.push_back(board.data_flits_out[port]);
      if (recent.size() > 8)
        void'(recent.pop_front());
      step(1);
    end
    if (neighbours[port].inits_sent != 2)
      bench_log::error($sformatf("test setup: %s is brought up after %0d inits of the far end, expected 2",
                                 port_name(port), neighbours[port].inits_sent));
    step(4);
    if (recent.size() == 0 || board.data_flits_out[port] - recent[0] < 10)
      bench_log::error($sformatf("test setup: %s is not streaming when the repeated init is acknowledged",
                                 port_name(port)));
    drain(3000);
    credit_window(port);
  endtask

  task automatic run_init_midstream();
    open_router(make_node(8, 8, 8));
    init_midstream(PORT_XP);
    send_everywhere(10, 5);
    drain(3000);
    check_counters();
    check_status();
    finish_run();
  endtask

  task automatic run_bringup();
    logic [63:0] data;
    logic [63:0] expected;
    int data_cycles;
    int idle_cycles;
    logic [31:0] unused;
    bit error_response;
    bit aborted;

    // neighbours repeat their init before the acknowledgement; some answer the router late
    neighbours[PORT_XN].second_init_delay = 3;
    neighbours[PORT_YN].second_init_delay = 9;
    neighbours[PORT_ZN].second_init_delay = 18;
    neighbours[PORT_XP].first_ack_delay = 26;
    neighbours[PORT_YP].first_ack_delay = 29;
    neighbours[PORT_ZP].first_ack_delay = 31;
    neighbours[PORT_LOCAL].first_ack_delay = 40;
    open_router(make_node(8, 8, 8));
    step(100);
    check_credits_home();

    // inputs driven full while the outputs hold their credits
    neighbours[PORT_XP].hold_credits = 1;
    neighbours[PORT_YP].hold_credits = 1;
    neighbours[PORT_ZP].hold_credits = 1;
    for (int index = 0; index < 10; index++) begin
      void'(send_toward(PORT_XN, 0, PORT_XP, 9));
      void'(send_toward(PORT_YN, 0, PORT_YP, 9));
      void'(send_toward(PORT_ZN, 0, PORT_ZP, 9));
    end
    step(300);
    if (neighbours[PORT_XN].credits[0] != 0 || neighbours[PORT_YN].credits[0] != 0 ||
        neighbours[PORT_ZN].credits[0] != 0)
      bench_log::error("test setup: the input buffers are not full");
    neighbours[PORT_XP].hold_credits = 0;
    neighbours[PORT_YP].hold_credits = 0;
    neighbours[PORT_ZP].hold_credits = 0;
    drain(2000);
    check_credits_home();

    // Table accesses against a lookup in every cycle on xn. The lookups win until an access has waited
    // its 16 cycles, so it must take longer than on an idle port, but not much longer.
    idle_cycles = 1000;
    for (int round = 0; round < 3; round++) begin
      read_table_word(PORT_XN, random.range(0, 255), data, data_cycles);
      if (data_cycles < idle_cycles)
        idle_cycles = data_cycles;
    end
    bench_log::note($sformatf("TABLE_CMD read on an idle port takes %0d fabric cycles", idle_cycles));
    for (int round = 0; round < 4; round++) begin
      int word;
      bit unbroken;
      word = round == 3 ? 'h88 : random.range(0, 255);
      expected = model.table_word(PORT_XN, word);
      register_write(REG_TABLE_ADDR, {13'b0, 3'(PORT_XN), 8'b0, 8'(word)});
      if (round == 3) begin
        register_write(REG_TABLE_DATA_LO, expected[31:0]);
        register_write(REG_TABLE_DATA_HI, expected[63:32]);
      end
      for (int index = 0; index < 200; index++)
        void'(send_toward(PORT_XN, random.range(0, 1), legal_output(PORT_XN), 1));
      step(40);
      table_command_under_stream(PORT_XN, round == 3 ? 32'h2 : 32'h1, data_cycles, unbroken);
      if (!unbroken)
        bench_log::error("test setup: the single-flit stream on xn has gaps");
      if (round < 3) begin
        register_read(REG_TABLE_DATA_LO, data[31:0]);
        register_read(REG_TABLE_DATA_HI, data[63:32]);
        if (data != expected)
          bench_log::error($sformatf("table word 0x%02h of xn reads 0x%016h, expected 0x%016h", word, data,
                                     expected));
      end
      bench_log::note($sformatf("TABLE_CMD %0d takes %0d fabric cycles", round == 3 ? 2 : 1, data_cycles));
      if (data_cycles > 40)
        bench_log::error($sformatf("TABLE_CMD waits %0d fabric cycles against lookups", data_cycles));
      if (data_cycles < idle_cycles + 5)
        bench_log::error($sformatf("TABLE_CMD takes %0d fabric cycles against lookups, %0d when idle",
                                   data_cycles, idle_cycles));
      drain(3000);
    end

    for (int port = 0; port < PORT_COUNT; port++)
      stored_routes(port);
    stored_escape_routes();
    displaced_lookup();

    // accesses that must end with ERROR and change nothing, and addresses that hold nothing
    ahb_access(1, REG_NODE, 32'h0000_0ABC, 3'd1, 0, unused, error_response, aborted, data_cycles);
    if (!error_response)
      bench_log::error("a halfword write is not refused");
    ahb_access(1, REG_NODE + 12'd2, 32'h0000_0ABC, 3'd2, 0, unused, error_response, aborted, data_cycles);
    if (!error_response)
      bench_log::error("a misaligned write is not refused");
    ahb_access(0, REG_IRQ_MASK, 32'h0, 3'd0, 0, unused, error_response, aborted, data_cycles);
    if (!error_response)
      bench_log::error("a byte read of IRQ_MASK is not refused");
    expect_register(REG_NODE, 32'(model.node), 32'hFFF, "NODE after refused writes");
    register_write(12'h0C0, 32'hFFFF_FFFF);
    expect_register(12'h0C0, 32'h0, 32'hFFFF_FFFF, "an unlisted address");
    expect_register(REG_TRUNC_FLAG, 32'h0, 32'hFFFF_FFFF, "TRUNC_FLAG");
    init_midstream(PORT_XP);
    check_counters();
    check_status();
    finish_run();
  endtask

  // A table access displaces one lookup under single-flit streams through one port, on one VC or on
  // two VCs taking turns. The displaced head is looked up again and the port may lose cycles meanwhile,
  // but the loss must end: the second half of the window after the access runs at one flit per cycle.
  // The repeated lookup is every port's own, so the two-VC case runs on each port.
  localparam int DISPLACED_LOOKUP_LOSS = 40;

  task automatic displaced_lookup_on(input int port, input int streams, input int window);
    int outputs[$];
    longint start_cycle;
    longint start_flits;
    longint half_flits;
    int lost;
    int late_lost;
    int word;
    logic [63:0] data;
    int data_cycles;

    for (int out_port = 0; out_port < PORT_COUNT; out_port++)
      if (out_port != port && output_is_legal(port, out_port) && outputs.size() < 2)
        outputs.push_back(out_port);
    for (int index = 0; index < window + 600; index++)
      void'(send_toward(port, index % streams, outputs[index % streams], 1));
    step(300);
    start_flits = displaced_stream_flits(outputs);
    step(200);
    if (displaced_stream_flits(outputs) - start_flits != 200)
      bench_log::error($sformatf("test setup: the single-flit stream on %s does not run at one flit per cycle",
                                 port_name(port)));

    start_cycle = cycle;
    start_flits = displaced_stream_flits(outputs);
    word = random.range(0, 255);
    read_table_word(port, word, data, data_cycles);
    if (data != model.table_word(port, word))
      bench_log::error($sformatf("table word 0x%02h of %s reads 0x%016h under a stream", word, port_name(port), data));
    while (cycle < start_cycle + window / 2)
      step(1);
    half_flits = displaced_stream_flits(outputs);
    step(window / 2);
    lost = int'(window - (displaced_stream_flits(outputs) - start_flits));
    late_lost = int'(window / 2 - (displaced_stream_flits(outputs) - half_flits));
    bench_log::note($sformatf("%0d single-flit streams on %s: a displaced lookup costs %0d flit cycles, %0d of them in the second %0d",
                              streams, port_name(port), lost, late_lost, window / 2));
    if (late_lost > 0)
      bench_log::error($sformatf("%0d streams on %s still lose %0d flit cycles in the second %0d cycles after a table access",
                                 streams, port_name(port), late_lost, window / 2));
    if (lost > DISPLACED_LOOKUP_LOSS)
      bench_log::error($sformatf("a displaced lookup under %0d streams on %s costs %0d flit cycles, the limit is %0d",
                                 streams, port_name(port), lost, DISPLACED_LOOKUP_LOSS));
    if (neighbours[port].queued() == 0)
      bench_log::error($sformatf("test setup: the stream on %s ends inside the window", port_name(port)));

    // the next stream's outputs must not count this one's last flits
    for (int waited = 0; waited < 2000 && neighbours[port].queued() > 0; waited++)
      step(1);
    step(60);
  endtask

  function automatic longint displaced_stream_flits(int outputs[$]);
    longint flits;
    flits = 0;
    foreach (outputs[index])
      flits += board.data_flits_out[outputs[index]];
    return flits;
  endfunction

  task automatic displaced_lookup();
    displaced_lookup_on(PORT_XN, 1, 1000);
    for (int port = 0; port < PORT_COUNT; port++)
      displaced_lookup_on(port, 2, 1000);
    drain(4000);
  endtask

  task automatic run_displaced_lookup();
    open_router(make_node(8, 8, 8));
    displaced_lookup();
    check_counters();
    finish_run();
  endtask

  // Escape packets in their positive phase whose destination needs a negative hop, most of them
  // with a positive hop that would bring them closer. Each is dropped and counted, and sets the
  // drop interrupt; packets beside them that need only positive hops are delivered.
  task automatic positive_escape_drops();
    int senders[3];
    int drops_before;
    logic [31:0] data;
    packet dropped[$];
    packet kept[$];

    senders = '{PORT_XN, PORT_YN, PORT_ZN};
    register_write(REG_IRQ_MASK, IRQ_DROP);
    register_write(REG_IRQ_STATUS, IRQ_DROP);
    register_read(REG_DROP_COUNT, data);
    drops_before = int'(data[15:0]);
    foreach (senders[index])
      for (int lower = 0; lower < 3; lower++) begin
        int higher;
        node_t destination;
        higher = (lower + 1 + index % 2) % 3;
        if (coordinate(model.node, lower) == 0 || coordinate(model.node, higher) == 15)
          bench_log::error("test setup: the node leaves no room for a negative and a positive hop");
        destination = with_coordinate(model.node, lower, random.range(0, coordinate(model.node, lower) - 1));
        dropped.push_back(send_packet(senders[index], VC_ESCAPE, destination, random.range(1, 9)));
        destination = with_coordinate(destination, higher, random.range(coordinate(model.node, higher) + 1, 15));
        dropped.push_back(send_packet(senders[index], VC_ESCAPE, destination, random.range(1, 9)));
        destination = with_coordinate(model.node, higher, random.range(coordinate(model.node, higher) + 1, 15));
        kept.push_back(send_packet(senders[index], VC_ESCAPE, destination, random.range(1, 9)));
      end
    drain(2000);

    foreach (dropped[index])
      if (!dropped[index].expect_drop)
        bench_log::error($sformatf("test setup: the model routes %s", dropped[index].describe()));
    foreach (kept[index])
      if (!kept[index].delivered)
        bench_log::error($sformatf("%s is not delivered beside the dropped ones", kept[index].describe()));
    expect_register(REG_DROP_COUNT, 32'(drops_before + dropped.size()), 32'hFFFF,
                    "DROP_COUNT after positive-phase packets that need a negative hop");
    expect_register(REG_IRQ_STATUS, IRQ_DROP, IRQ_DROP, "IRQ_STATUS drop bit after positive-phase drops");
    if (!irq_fault)
      bench_log::error("irq_fault stays low after positive-phase drops");
    register_write(REG_IRQ_STATUS, IRQ_DROP);
    register_write(REG_IRQ_MASK, 32'h0);
  endtask

  task automatic run_positive_escape();
    open_router(make_node(5, 7, 7));
    positive_escape_drops();
    check_counters();
    finish_run();
  endtask

  // Bit 31 of a head is reserved. A head sent with it set keeps it on an ordinary path, leaves the
  // re-inject store with it clear, and is never routed by it: a VC 0 packet sent with the bit set
  // comes back in its negative phase. The store keeps the phase of a VC 2 packet, so one in its
  // positive phase that has only a hop on the dead link left is dropped.
  task automatic reinject_phase();
    packet negative;
    packet positive;
    packet stuck;
    packet passing;
    packet filler[$];
    node_t here;
    logic [31:0] data;
    int drops_before;
    int waited;
    int lengths[$];

    here = model.node;
    neighbours[PORT_XP].hold_credits = 1;
    split_flits(buffer_slots(0), 8, lengths);
    foreach (lengths[index])
      filler.push_back(send_on(PORT_LOCAL, 0, PORT_XP, 0, lengths[index]));
    split_flits(buffer_slots(VC_ESCAPE), 9, lengths);
    foreach (lengths[index])
      filler.push_back(send_on(PORT_ZN, VC_ESCAPE, PORT_XP, VC_ESCAPE, lengths[index]));
    foreach (filler[index])
      wait_delivered(filler[index], 300, "credit filler for the re-inject phase");

    negative = send_packet(PORT_XN, 0, with_coordinate(with_coordinate(here, 0, coordinate(here, 0) + 3), 1,
                                                       coordinate(here, 1) - 3), 4);
    negative.flits[0][REINJECT_PHASE_BIT] = 1'b1;
    positive = send_packet(PORT_XN, VC_ESCAPE, with_coordinate(with_coordinate(here, 0, coordinate(here, 0) + 3), 1,
                                                               coordinate(here, 1) + 3), 3);
    stuck = send_packet(PORT_XN, VC_ESCAPE, with_coordinate(here, 0, coordinate(here, 0) + 3), 2);
    passing = send_on(PORT_YN, 0, PORT_YP, 0, 5);
    passing.flits[0][REINJECT_PHASE_BIT] = 1'b1;
    waited = 0;
    while (waited < 300 && !(negative.flits_in == 4 && positive.flits_in == 3 && stuck.flits_in == 2)) begin
      waited++;
      step(1);
    end
    step(20);
    if (negative.flits_in != 4 || positive.flits_in != 3 || stuck.flits_in != 2 || negative.head_out_cycle >= 0 ||
        positive.head_out_cycle >= 0 || stuck.head_out_cycle >= 0)
      bench_log::error("test setup: the packets to strand at xp are not whole and waiting");
    negative.flits[0][REINJECT_PHASE_BIT] = 1'b0;
    stuck.expect_drop = 1;
    board.predicted_drops++;
    register_read(REG_DROP_COUNT, data);
    drops_before = int'(data[15:0]);

    disable_links(7'(1 << PORT_XP));
    wait_delivered(negative, 2000, "re-injected packet sent with bit 31 set");
    wait_delivered(positive, 2000, "re-injected packet in its positive phase");
    wait_delivered(passing, 2000, "packet sent with bit 31 set");
    step(40);
    if (negative.out_port != PORT_YN || positive.out_port != PORT_YP)
      bench_log::error($sformatf("test setup: re-injected packets leave on %s and %s", port_name(negative.out_port),
                                 port_name(positive.out_port)));
    expect_register(REG_DROP_COUNT, 32'(drops_before + 1), 32'hFFFF,
                    "DROP_COUNT after a positive-phase packet re-injected with no positive hop");

    neighbours[PORT_XP].hold_credits = 0;
    register_write(REG_LINK_EN, 32'h7F);
    model.link_enable[PORT_XP] = 1;
    model.rewrite();
    wait_ready(7'h7F, 2000);
    wait_links(7'(1 << PORT_XP));
    wait_rewrite();
    register_write(REG_IRQ_STATUS, IRQ_DROP);
  endtask

  task automatic run_reinject_phase();
    open_router(make_node(6, 6, 6));
    reinject_phase();
    check_counters();
    finish_run();
  endtask

  // Start

  initial begin
    int limit;
    realtime watchdog;

    bench_log::errors = 0;
    bench_log::stopped = 0;
    bench_log::limit = 1;
    bench_log::cycle = 0;
    if ($value$plusargs("max_errors=%d", limit))
      bench_log::limit = limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    bench_ready = 0;
    checks_on = 0;
    irq_checks_on = 0;
    ready_must_hold = 0;
    cycle = 0;
    router_reset_cycles = 0;
    fabric_reset_cycles = 0;
    fabric_cycles = 0;
    ahb_lock = 0;
    ahb_previous_error_wait = 0;
    session_watch_on = 0;
    rst_router_n = 0;
    rst_fabric_n = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      in_flit[port] = '0;
      in_valid[port] = 0;
      in_vc[port] = '0;
      in_head[port] = 0;
      in_tail[port] = 0;
      in_credit[port] = '0;
      wire_driven[port] = 1;
      input_was_alive[port] = 0;
      quiet_cycles[port] = 0;
      input_idle_cycles[port] = 0;
    end
    for (int port = 0; port < TORUS_PORT_COUNT; port++)
      link_up[port] = 1;

    model = new();
    random = new(longint'(seed) * 7919 + 17);
    board = new(model, random);
    for (int port = 0; port < PORT_COUNT; port++)
      neighbours[port] = new(port, board, longint'(seed) * 131 + longint'(port) * 977 + 3);
    bench_ready = 1;

    watchdog = 100us;
    fork
      begin
        #(watchdog);
        bench_log::limit = 1;
        bench_log::error($sformatf("watchdog: run %s still going after %0t", test_name, watchdog));
      end
    join_none

    // both resets held well past four cycles of their clocks before any output is judged
    repeat (6) @(posedge clk_router);
    checks_on = 1;
    repeat (6) @(posedge clk_fabric);
    #(fabric_period / 4);
    rst_fabric_n = 1;
    @(negedge clk_router);
    rst_router_n = 1;
    repeat (4) @(posedge clk_fabric);

    bench_log::note($sformatf("run %s, seed %0d", test_name, seed));
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "cut_input": run_cut_input();
      "cut_output": run_cut_output();
      "stranded": run_stranded();
      "flood": run_flood();
      "router_reset": run_router_reset();
      "fabric_reset": run_fabric_reset();
      "deadlock": run_deadlock();
      "fairness": run_fairness();
      "bringup": run_bringup();
      "init_midstream": run_init_midstream();
      "displaced_lookup": run_displaced_lookup();
      "positive_escape": run_positive_escape();
      "reinject_phase": run_reinject_phase();
      default: bench_log::error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
