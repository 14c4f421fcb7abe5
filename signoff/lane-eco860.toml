include = "signoff/lane.limits.toml"
design = "designs/lane-eco860.json"
# Gate-level runs of eight lanes take longer than the default time-outs.
patience = 2

# The 860 ps grade is a timing ECO on the routed lane of the 930 ps stepping, beside the 897 ps
# stepping. A dry run on the base itself takes -D lane_run=build/lane/results/asap7/lane/eco.
[vars]
lane_base = "build/lane/results/asap7/lane/eco"
lane_run = "build/lane/results/asap7/lane/eco860"

[files]
synth = "build/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "$lane_run/6_final.odb"
gds = "$lane_run/6_final.gds"

# FROZEN BASE
# The 860 ps grade is a timing ECO on the routed base: sizes, Vt, buffers and short moves only.
[frozen]
start = "$lane_base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# MACROS
# Liberty copies without power groups, written by flow/common/strip_macro_power.py, so that each
# macro counts exactly its power.macro_mw.
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/lane/macros/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/lane/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/lane/macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/lane/macros/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# POWER
# The power run is the workload's first two rounds on all eight lanes, short enough for gates.
# It loads its tables on a slow clock, so power is read only while every lane streams.
[power]
workload = "test=power"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc", "constraints/eco860/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc", "constraints/eco860/lane.sdc"]

# PORT BUDGETS
# Every lane port is registered at its pin, and the top takes 75% of each cycle across the edge.
[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["img_flags[1]", "img_flags[2]", "img_flags[3]", "img_flags[4]", "img_flags[5]", "img_flags[6]", "img_flags[7]"]
reason = "flag bits 1 to 7 of the image header are 0 by the readout packet format, and the top reads bit 0 alone"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset comes registered from the top and has no synchronizer for test_mode to bypass"

# SPEED GRADE
# The locked clock entry bounds clk at the base's 930 ps, so the 860 ps period is this grade's own goal.
[[goal]]
figure = "period_ns"
max = 0.86
