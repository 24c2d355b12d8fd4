# Coquille-RTR ECO revision: the base layout with both functional ECOs
include = "signoff/coquille_rtr.limits.toml"
design = "$eco/design.json"
patience = 4

# The base's final routed layout, which the first ECO step starts from, and the revision's
# folder. eco/eco.mk gives both (make eco-signoff) and writes the revision's design.json, which
# names the patched copy of the RTL and bench.
[vars]
start = "build/flow/eco.odb"
eco = "build/eco/revision"

# The synthesized netlist is the patched RTL's, so that equivalence proves the changed layout
# against the RTL it now implements.
[files]
synth = "$eco/synth.v"
odb = "$eco/route.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis by the flow's own script, and the ECOs' new flops join them"

# The macros, pins, outline and clock tree are the base's. The new gates change none of these
# (added cells are no change of placement), so the exceptions are the new registers, which are
# new sinks of the tree. The fill that the ECOs place again is not seen as a change.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_switch_alloc.contested*",
  "u_switch_alloc.escape_last*",
  "u_ahb_regs.u_bank.trunc_flag*",
  "u_ahb_regs.u_slave.irq_mask*4*",
  "u_ahb_regs.u_slave.u_trunc_sync.*",
]
reason = """contested and escape_last (ECO 1), and trunc_flag, trunc_flagged, irq_mask[4] and the two \
trunc_sync stages (ECO 2) are the new registers, each a new sink on the existing clock leaf of its \
neighbouring register"""

# Boundary of the ports that the specification gives no budget, and of the shift mode,
# as the constraints set them. Drivers and loads hold for every port in both modes.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "irq_fault"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["xp_*", "xn_*", "yp_*", "yn_*", "zp_*", "zn_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "loc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*", "irq_fault"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Structure
[[allow]]
what = "constant_output"
names = ["loc_out_credit[2]"]
reason = "the network interface never sends on VC 2, so the local port returns no VC 2 credit (interface, Flit classification)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave has no burst state, so it tells only idle or busy from active transfers by HTRANS[1]"

# Crossings between the router and fabric clocks, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bank.acknowledge", "u_ahb_regs.u_bank.event_toggle", "u_ahb_regs.u_slave.event_seen", "u_ahb_regs.u_slave.request"]
reason = "four-phase request and acknowledge and the event toggles, each through a two-stage rtr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bank.trunc_flagged"]
reason = "the OR of the truncation flags, registered in the router domain and read by the slave as a level through a two-stage rtr_sync (ECO 2)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_slave.request_address", "u_ahb_regs.u_slave.request_write", "u_ahb_regs.u_slave.request_write_data"]
reason = "held by the fabric side while the request is high, and taken by the router once its synchronized request is seen; ECO 2's flag clear reads them under the same access"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_bank.read_data"]
to = ["u_ahb_regs.u_slave.router_read_data"]
reason = "held by the router while the acknowledge is high, and taken by the fabric side once its synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_router_n"]
to = ["u_router_reset_sync.stages", "u_ahb_regs.u_slave.u_router_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous router reset pin, asserted at once and released through two-stage synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.stages"]
modes = ["func"]
reason = "asynchronous fabric reset pin, asserted at once and released through a two-stage synchronizer"
