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
