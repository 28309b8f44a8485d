include = ["signoff/rhea_rast.limits.toml", "build/rhea_rast/power_sources.toml"]
design = "design.json"

# The tile's views come from its own layout run, one timing view for each corner. A run can judge
# saved copies of both layouts with -D layout=FOLDER -D tile_layout=FOLDER.
[vars]
layout = "build/rhea_rast/layout"
tile_layout = "build/rast_tile/layout"

[files]
synth = "build/rhea_rast/synth/rhea_rast.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rhea_rast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhea_rast.shift.sdc"]

# SHIFT PORT BUDGETS
# The specification's port budgets are for functional mode. In shift mode every port is timed
# against scan_clk at 2 ns in and out.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "rast_tile"
lef = "$tile_layout/rast_tile.lef"
gds = "$tile_layout/6_final.gds"
lib = { slow = "$tile_layout/rast_tile_slow.lib", typical = "$tile_layout/rast_tile_typical.lib", fast = "$tile_layout/rast_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL has no scan path to compare"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register response is OKAY"

[[allow]]
what = "constant_output"
names = ["blk*_data[156]", "blk*_data[157]", "blk*_data[158]", "blk*_data[159]"]
reason = "the four top bits of every stream beat are zero"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the registers are 32-bit words, so the two low address bits are not decoded, and no register depends on the protection type"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at every tile hop of a scan chain holds the last bit for half a cycle, because the tiles' flops are clocked apart from the top's"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset clears two-flop synchronizers, whose unclocked output only forces ports low and clears the stream synchronizers, and whose clocked copy, cleared in its first stage only, resets every register on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers so that the tester drives both resets directly"

# POWER
[power]
workload = "test=workload"
