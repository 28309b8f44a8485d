include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"

# A run can judge a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/rast_tile/layout"

[files]
synth = "build/rast_tile/synth/rast_tile.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile.shift.sdc"]

# PORT BUDGETS
# Every tile input is registered at its pin and every output leaves a register, so each side of
# the boundary is given at most half of the period. The top drives the descriptor and command pins
# from band repeater registers, so these hold from 25 ps after the mean clock; the other inputs
# hold from the clock edge on.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.471]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.471]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

# MACROS
# The SRAMs belong to the top, whose RTL the tile's testbench runs.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL has no scan path to compare"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[156]", "out_data[157]", "out_data[158]", "out_data[159]"]
reason = "the top four bits of an output beat are zero by the interface"

[[allow]]
what = "unread_input"
names = ["desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[277]", "desc_data[278]", "desc_data[279]"]
reason = "every sample lies on the 1/16-pixel grid, so the four low bits of the first folded constant of a beat never change a sign, and the top three bits of a descriptor beat are zero by the interface"

# POWER
[power]
workload = "test=workload"
