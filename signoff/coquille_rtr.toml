# Coquille-RTR base revision
include = "signoff/coquille_rtr.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; a trial run may name another with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/route.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macro views are the kit's; the simulation models are ours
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
reason = "the scan chains are stitched after synthesis by the flow's own script"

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
scheme = "qualified"
from = ["u_ahb_regs.u_slave.request_address", "u_ahb_regs.u_slave.request_write", "u_ahb_regs.u_slave.request_write_data"]
reason = "held by the fabric side while the request is high, and taken by the router once its synchronized request is seen"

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
