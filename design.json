{
  "top": "coquille_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sram_buffer.sv",
    "rtl/rtr_sram_table.sv",
    "rtl/rtr_sram_reinject.sv",
    "rtl/rtr_route_compute.sv",
    "rtl/rtr_input_port.sv",
    "rtl/rtr_output_port.sv",
    "rtl/rtr_vc_alloc.sv",
    "rtl/rtr_switch_alloc.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_fault_map.sv",
    "rtl/rtr_reinject.sv",
    "rtl/rtr_ahb_slave.sv",
    "rtl/rtr_reg_bank.sv",
    "rtl/rtr_ahb_regs.sv",
    "rtl/coquille_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_router", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_router_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "coquille_rtr_tb",
    "files": ["model/rtr_model_pkg.sv", "tb/coquille_bench_pkg.sv", "tb/coquille_rtr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cut_input",
      "+test=cut_output",
      "+test=stranded",
      "+test=flood",
      "+test=router_reset",
      "+test=fabric_reset",
      "+test=deadlock",
      "+test=fairness",
      "+test=bringup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtr_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_port_throughput_pct", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "CREST final report, Construction of a Dependable Network-on-Chip Platform",
      "CREST final report, A Low-Power and Dependable Computing Platform for Embedded Parallel Systems"
    ]
  }
}
