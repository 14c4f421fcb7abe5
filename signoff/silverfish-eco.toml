include = "signoff/silverfish.limits.toml"
design = "designs/silverfish-eco.json"

# The base is the top's routed database of the 930 ps stepping, its timing ECO, and the lane
# enters as its own 897 ps result, with its abstract written beside it. A dry run on the base
# takes -D top_run=build/silverfish/results/asap7/silverfish/eco, with the 930 ps lane's run and
# views.
[vars]
top_base = "build/silverfish/results/asap7/silverfish/eco"
top_run = "build/silverfish/results/asap7/silverfish/eco897"
lane_run = "build/lane/results/asap7/lane/eco897"
lane_macros = "build/lane/macros"
lane_views = "build/lane/results/asap7/lane/eco897"

[files]
synth = "build/silverfish/results/asap7/silverfish/base/1_2_yosys.v"
odb = "$top_run/6_final.odb"
gds = "$top_run/6_final.gds"

# FROZEN BASE
# The 897 ps stepping is a timing ECO on the routed base: sizes, Vt, buffers and short moves only.
[frozen]
start = "$top_base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# MACROS
# The lane enters as its own run's abstract, one Liberty view per corner. Its SRAMs are named at
# this level too, by the Liberty copies without power groups that the lane's flow writes.
[[macro]]
name = "lane"
lef = "$lane_views/lane.lef"
gds = "$lane_run/6_final.gds"
lib = { slow = "$lane_views/lane_slow.lib", typical = "$lane_views/lane_typ.lib", fast = "$lane_views/lane_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$lane_macros/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$lane_macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$lane_macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$lane_macros/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eco/silverfish_func.sdc", "constraints/eco/silverfish.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/silverfish_shift.sdc", "constraints/eco/silverfish.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's three chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["penable", "pprot[0]", "pprot[1]", "pprot[2]"]
reason = "the bridge starts an access on psel alone, since APB4 raises penable in the cycle after psel in every transfer, and accepts any protection attributes"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in scan shift, and the tester drives the resets as data"

# The APB request and the core's acknowledge are levels of a four-phase handshake, each into a
# two-flop synchronizer. The core's reset status reaches the bridge the same way. Synthesis
# merges its register with the readout's local reset register, whose name it keeps.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req$*"]
reason = "APB request level, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack$*", "u_readout.local_rst_n_q*"]
reason = "core acknowledge level, and the core's reset status that refuses APB accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr*", "u_apb_bridge.req_wdata*", "u_apb_bridge.req_write*", "u_apb_bridge.req_strobe*"]
reason = "address, write data, write flag and strobes stop loading at the edge that raises the request and are unchanged while it is high, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata*", "u_registers.ack_error*"]
reason = "read data and error are held while the acknowledge is high, and the bridge takes them only on the synchronized acknowledge"

# POWER
# The power run is the workload's first two rounds, short enough for gates. It loads its tables
# on a slow clock, so power is read only while every lane streams.
# The bump model below is the base's, which flow/silverfish/floorplan.py generates from the
# die size. The outline is frozen, so the bumps stay where they are.
[power]
workload = "test=power"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [["M9", 10.907, 11.94], ["M9", 10.907, 17.94], ["M9", 10.907, 23.94], ["M9", 10.907, 61.94], ["M9", 10.907, 67.94], ["M9", 10.907, 73.94], ["M9", 10.907, 111.94], ["M9", 10.907, 117.94], ["M9", 10.907, 123.94], ["M9", 10.907, 161.94], ["M9", 10.907, 167.94], ["M9", 10.907, 173.94], ["M9", 10.907, 211.94], ["M9", 10.907, 217.94], ["M9", 10.907, 223.94], ["M9", 10.907, 261.94], ["M9", 10.907, 267.94], ["M9", 10.907, 273.94], ["M9", 10.907, 311.94], ["M9", 10.907, 317.94], ["M9", 10.907, 323.94], ["M9", 60.907, 11.94], ["M9", 60.907, 17.94], ["M9", 60.907, 23.94], ["M9", 60.907, 61.94], ["M9", 60.907, 67.94], ["M9", 60.907, 73.94], ["M9", 60.907, 111.94], ["M9", 60.907, 117.94], ["M9", 60.907, 123.94], ["M9", 60.907, 161.94], ["M9", 60.907, 167.94], ["M9", 60.907, 173.94], ["M9", 60.907, 211.94], ["M9", 60.907, 217.94], ["M9", 60.907, 223.94], ["M9", 60.907, 261.94], ["M9", 60.907, 267.94], ["M9", 60.907, 273.94], ["M9", 60.907, 311.94], ["M9", 60.907, 317.94], ["M9", 60.907, 323.94], ["M9", 110.907, 11.94], ["M9", 110.907, 17.94], ["M9", 110.907, 23.94], ["M9", 110.907, 61.94], ["M9", 110.907, 67.94], ["M9", 110.907, 73.94], ["M9", 110.907, 111.94], ["M9", 110.907, 117.94], ["M9", 110.907, 123.94], ["M9", 110.907, 161.94], ["M9", 110.907, 167.94], ["M9", 110.907, 173.94], ["M9", 110.907, 211.94], ["M9", 110.907, 217.94], ["M9", 110.907, 223.94], ["M9", 110.907, 261.94], ["M9", 110.907, 267.94], ["M9", 110.907, 273.94], ["M9", 110.907, 311.94], ["M9", 110.907, 317.94], ["M9", 110.907, 323.94], ["M9", 160.907, 11.94], ["M9", 160.907, 17.94], ["M9", 160.907, 23.94], ["M9", 160.907, 61.94], ["M9", 160.907, 67.94], ["M9", 160.907, 73.94], ["M9", 160.907, 111.94], ["M9", 160.907, 117.94], ["M9", 160.907, 123.94], ["M9", 160.907, 161.94], ["M9", 160.907, 167.94], ["M9", 160.907, 173.94], ["M9", 160.907, 211.94], ["M9", 160.907, 217.94], ["M9", 160.907, 223.94], ["M9", 160.907, 261.94], ["M9", 160.907, 267.94], ["M9", 160.907, 273.94], ["M9", 160.907, 311.94], ["M9", 160.907, 317.94], ["M9", 160.907, 323.94], ["M9", 210.907, 11.94], ["M9", 210.907, 17.94], ["M9", 210.907, 23.94], ["M9", 210.907, 61.94], ["M9", 210.907, 67.94], ["M9", 210.907, 73.94], ["M9", 210.907, 111.94], ["M9", 210.907, 117.94], ["M9", 210.907, 123.94], ["M9", 210.907, 161.94], ["M9", 210.907, 167.94], ["M9", 210.907, 173.94], ["M9", 210.907, 211.94], ["M9", 210.907, 217.94], ["M9", 210.907, 223.94], ["M9", 210.907, 261.94], ["M9", 210.907, 267.94], ["M9", 210.907, 273.94], ["M9", 210.907, 311.94], ["M9", 210.907, 317.94], ["M9", 210.907, 323.94], ["M9", 260.907, 11.94], ["M9", 260.907, 17.94], ["M9", 260.907, 23.94], ["M9", 260.907, 61.94], ["M9", 260.907, 67.94], ["M9", 260.907, 73.94], ["M9", 260.907, 111.94], ["M9", 260.907, 117.94], ["M9", 260.907, 123.94], ["M9", 260.907, 161.94], ["M9", 260.907, 167.94], ["M9", 260.907, 173.94], ["M9", 260.907, 211.94], ["M9", 260.907, 217.94], ["M9", 260.907, 223.94], ["M9", 260.907, 261.94], ["M9", 260.907, 267.94], ["M9", 260.907, 273.94], ["M9", 260.907, 311.94], ["M9", 260.907, 317.94], ["M9", 260.907, 323.94], ["M9", 310.907, 11.94], ["M9", 310.907, 17.94], ["M9", 310.907, 23.94], ["M9", 310.907, 61.94], ["M9", 310.907, 67.94], ["M9", 310.907, 73.94], ["M9", 310.907, 111.94], ["M9", 310.907, 117.94], ["M9", 310.907, 123.94], ["M9", 310.907, 161.94], ["M9", 310.907, 167.94], ["M9", 310.907, 173.94], ["M9", 310.907, 211.94], ["M9", 310.907, 217.94], ["M9", 310.907, 223.94], ["M9", 310.907, 261.94], ["M9", 310.907, 267.94], ["M9", 310.907, 273.94], ["M9", 310.907, 311.94], ["M9", 310.907, 317.94], ["M9", 310.907, 323.94], ["M9", 360.907, 11.94], ["M9", 360.907, 17.94], ["M9", 360.907, 23.94], ["M9", 360.907, 61.94], ["M9", 360.907, 67.94], ["M9", 360.907, 73.94], ["M9", 360.907, 111.94], ["M9", 360.907, 117.94], ["M9", 360.907, 123.94], ["M9", 360.907, 161.94], ["M9", 360.907, 167.94], ["M9", 360.907, 173.94], ["M9", 360.907, 211.94], ["M9", 360.907, 217.94], ["M9", 360.907, 223.94], ["M9", 360.907, 261.94], ["M9", 360.907, 267.94], ["M9", 360.907, 273.94], ["M9", 360.907, 311.94], ["M9", 360.907, 317.94], ["M9", 360.907, 323.94], ["M9", 410.907, 11.94], ["M9", 410.907, 17.94], ["M9", 410.907, 23.94], ["M9", 410.907, 61.94], ["M9", 410.907, 67.94], ["M9", 410.907, 73.94], ["M9", 410.907, 111.94], ["M9", 410.907, 117.94], ["M9", 410.907, 123.94], ["M9", 410.907, 161.94], ["M9", 410.907, 167.94], ["M9", 410.907, 173.94], ["M9", 410.907, 211.94], ["M9", 410.907, 217.94], ["M9", 410.907, 223.94], ["M9", 410.907, 261.94], ["M9", 410.907, 267.94], ["M9", 410.907, 273.94], ["M9", 410.907, 311.94], ["M9", 410.907, 317.94], ["M9", 410.907, 323.94], ["M9", 460.907, 11.94], ["M9", 460.907, 17.94], ["M9", 460.907, 23.94], ["M9", 460.907, 61.94], ["M9", 460.907, 67.94], ["M9", 460.907, 73.94], ["M9", 460.907, 111.94], ["M9", 460.907, 117.94], ["M9", 460.907, 123.94], ["M9", 460.907, 161.94], ["M9", 460.907, 167.94], ["M9", 460.907, 173.94], ["M9", 460.907, 211.94], ["M9", 460.907, 217.94], ["M9", 460.907, 223.94], ["M9", 460.907, 261.94], ["M9", 460.907, 267.94], ["M9", 460.907, 273.94], ["M9", 460.907, 311.94], ["M9", 460.907, 317.94], ["M9", 460.907, 323.94], ["M9", 510.907, 11.94], ["M9", 510.907, 17.94], ["M9", 510.907, 23.94], ["M9", 510.907, 61.94], ["M9", 510.907, 67.94], ["M9", 510.907, 73.94], ["M9", 510.907, 111.94], ["M9", 510.907, 117.94], ["M9", 510.907, 123.94], ["M9", 510.907, 161.94], ["M9", 510.907, 167.94], ["M9", 510.907, 173.94], ["M9", 510.907, 211.94], ["M9", 510.907, 217.94], ["M9", 510.907, 223.94], ["M9", 510.907, 261.94], ["M9", 510.907, 267.94], ["M9", 510.907, 273.94], ["M9", 510.907, 311.94], ["M9", 510.907, 317.94], ["M9", 510.907, 323.94], ["M9", 560.907, 11.94], ["M9", 560.907, 17.94], ["M9", 560.907, 23.94], ["M9", 560.907, 61.94], ["M9", 560.907, 67.94], ["M9", 560.907, 73.94], ["M9", 560.907, 111.94], ["M9", 560.907, 117.94], ["M9", 560.907, 123.94], ["M9", 560.907, 161.94], ["M9", 560.907, 167.94], ["M9", 560.907, 173.94], ["M9", 560.907, 211.94], ["M9", 560.907, 217.94], ["M9", 560.907, 223.94], ["M9", 560.907, 261.94], ["M9", 560.907, 267.94], ["M9", 560.907, 273.94], ["M9", 560.907, 311.94], ["M9", 560.907, 317.94], ["M9", 560.907, 323.94], ["M9", 610.907, 11.94], ["M9", 610.907, 17.94], ["M9", 610.907, 23.94], ["M9", 610.907, 61.94], ["M9", 610.907, 67.94], ["M9", 610.907, 73.94], ["M9", 610.907, 111.94], ["M9", 610.907, 117.94], ["M9", 610.907, 123.94], ["M9", 610.907, 161.94], ["M9", 610.907, 167.94], ["M9", 610.907, 173.94], ["M9", 610.907, 211.94], ["M9", 610.907, 217.94], ["M9", 610.907, 223.94], ["M9", 610.907, 261.94], ["M9", 610.907, 267.94], ["M9", 610.907, 273.94], ["M9", 610.907, 311.94], ["M9", 610.907, 317.94], ["M9", 610.907, 323.94], ["M9", 660.907, 11.94], ["M9", 660.907, 17.94], ["M9", 660.907, 23.94], ["M9", 660.907, 61.94], ["M9", 660.907, 67.94], ["M9", 660.907, 73.94], ["M9", 660.907, 111.94], ["M9", 660.907, 117.94], ["M9", 660.907, 123.94], ["M9", 660.907, 161.94], ["M9", 660.907, 167.94], ["M9", 660.907, 173.94], ["M9", 660.907, 211.94], ["M9", 660.907, 217.94], ["M9", 660.907, 223.94], ["M9", 660.907, 261.94], ["M9", 660.907, 267.94], ["M9", 660.907, 273.94], ["M9", 660.907, 311.94], ["M9", 660.907, 317.94], ["M9", 660.907, 323.94]]
sources.VSS = [["M9", 35.907, 36.94], ["M9", 35.907, 42.94], ["M9", 35.907, 48.94], ["M9", 35.907, 86.94], ["M9", 35.907, 92.94], ["M9", 35.907, 98.94], ["M9", 35.907, 136.94], ["M9", 35.907, 142.94], ["M9", 35.907, 148.94], ["M9", 35.907, 186.94], ["M9", 35.907, 192.94], ["M9", 35.907, 198.94], ["M9", 35.907, 236.94], ["M9", 35.907, 242.94], ["M9", 35.907, 248.94], ["M9", 35.907, 286.94], ["M9", 35.907, 292.94], ["M9", 35.907, 298.94], ["M9", 85.907, 36.94], ["M9", 85.907, 42.94], ["M9", 85.907, 48.94], ["M9", 85.907, 86.94], ["M9", 85.907, 92.94], ["M9", 85.907, 98.94], ["M9", 85.907, 136.94], ["M9", 85.907, 142.94], ["M9", 85.907, 148.94], ["M9", 85.907, 186.94], ["M9", 85.907, 192.94], ["M9", 85.907, 198.94], ["M9", 85.907, 236.94], ["M9", 85.907, 242.94], ["M9", 85.907, 248.94], ["M9", 85.907, 286.94], ["M9", 85.907, 292.94], ["M9", 85.907, 298.94], ["M9", 135.907, 36.94], ["M9", 135.907, 42.94], ["M9", 135.907, 48.94], ["M9", 135.907, 86.94], ["M9", 135.907, 92.94], ["M9", 135.907, 98.94], ["M9", 135.907, 136.94], ["M9", 135.907, 142.94], ["M9", 135.907, 148.94], ["M9", 135.907, 186.94], ["M9", 135.907, 192.94], ["M9", 135.907, 198.94], ["M9", 135.907, 236.94], ["M9", 135.907, 242.94], ["M9", 135.907, 248.94], ["M9", 135.907, 286.94], ["M9", 135.907, 292.94], ["M9", 135.907, 298.94], ["M9", 185.907, 36.94], ["M9", 185.907, 42.94], ["M9", 185.907, 48.94], ["M9", 185.907, 86.94], ["M9", 185.907, 92.94], ["M9", 185.907, 98.94], ["M9", 185.907, 136.94], ["M9", 185.907, 142.94], ["M9", 185.907, 148.94], ["M9", 185.907, 186.94], ["M9", 185.907, 192.94], ["M9", 185.907, 198.94], ["M9", 185.907, 236.94], ["M9", 185.907, 242.94], ["M9", 185.907, 248.94], ["M9", 185.907, 286.94], ["M9", 185.907, 292.94], ["M9", 185.907, 298.94], ["M9", 235.907, 36.94], ["M9", 235.907, 42.94], ["M9", 235.907, 48.94], ["M9", 235.907, 86.94], ["M9", 235.907, 92.94], ["M9", 235.907, 98.94], ["M9", 235.907, 136.94], ["M9", 235.907, 142.94], ["M9", 235.907, 148.94], ["M9", 235.907, 186.94], ["M9", 235.907, 192.94], ["M9", 235.907, 198.94], ["M9", 235.907, 236.94], ["M9", 235.907, 242.94], ["M9", 235.907, 248.94], ["M9", 235.907, 286.94], ["M9", 235.907, 292.94], ["M9", 235.907, 298.94], ["M9", 285.907, 36.94], ["M9", 285.907, 42.94], ["M9", 285.907, 48.94], ["M9", 285.907, 86.94], ["M9", 285.907, 92.94], ["M9", 285.907, 98.94], ["M9", 285.907, 136.94], ["M9", 285.907, 142.94], ["M9", 285.907, 148.94], ["M9", 285.907, 186.94], ["M9", 285.907, 192.94], ["M9", 285.907, 198.94], ["M9", 285.907, 236.94], ["M9", 285.907, 242.94], ["M9", 285.907, 248.94], ["M9", 285.907, 286.94], ["M9", 285.907, 292.94], ["M9", 285.907, 298.94], ["M9", 335.907, 36.94], ["M9", 335.907, 42.94], ["M9", 335.907, 48.94], ["M9", 335.907, 86.94], ["M9", 335.907, 92.94], ["M9", 335.907, 98.94], ["M9", 335.907, 136.94], ["M9", 335.907, 142.94], ["M9", 335.907, 148.94], ["M9", 335.907, 186.94], ["M9", 335.907, 192.94], ["M9", 335.907, 198.94], ["M9", 335.907, 236.94], ["M9", 335.907, 242.94], ["M9", 335.907, 248.94], ["M9", 335.907, 286.94], ["M9", 335.907, 292.94], ["M9", 335.907, 298.94], ["M9", 385.907, 36.94], ["M9", 385.907, 42.94], ["M9", 385.907, 48.94], ["M9", 385.907, 86.94], ["M9", 385.907, 92.94], ["M9", 385.907, 98.94], ["M9", 385.907, 136.94], ["M9", 385.907, 142.94], ["M9", 385.907, 148.94], ["M9", 385.907, 186.94], ["M9", 385.907, 192.94], ["M9", 385.907, 198.94], ["M9", 385.907, 236.94], ["M9", 385.907, 242.94], ["M9", 385.907, 248.94], ["M9", 385.907, 286.94], ["M9", 385.907, 292.94], ["M9", 385.907, 298.94], ["M9", 435.907, 36.94], ["M9", 435.907, 42.94], ["M9", 435.907, 48.94], ["M9", 435.907, 86.94], ["M9", 435.907, 92.94], ["M9", 435.907, 98.94], ["M9", 435.907, 136.94], ["M9", 435.907, 142.94], ["M9", 435.907, 148.94], ["M9", 435.907, 186.94], ["M9", 435.907, 192.94], ["M9", 435.907, 198.94], ["M9", 435.907, 236.94], ["M9", 435.907, 242.94], ["M9", 435.907, 248.94], ["M9", 435.907, 286.94], ["M9", 435.907, 292.94], ["M9", 435.907, 298.94], ["M9", 485.907, 36.94], ["M9", 485.907, 42.94], ["M9", 485.907, 48.94], ["M9", 485.907, 86.94], ["M9", 485.907, 92.94], ["M9", 485.907, 98.94], ["M9", 485.907, 136.94], ["M9", 485.907, 142.94], ["M9", 485.907, 148.94], ["M9", 485.907, 186.94], ["M9", 485.907, 192.94], ["M9", 485.907, 198.94], ["M9", 485.907, 236.94], ["M9", 485.907, 242.94], ["M9", 485.907, 248.94], ["M9", 485.907, 286.94], ["M9", 485.907, 292.94], ["M9", 485.907, 298.94], ["M9", 535.907, 36.94], ["M9", 535.907, 42.94], ["M9", 535.907, 48.94], ["M9", 535.907, 86.94], ["M9", 535.907, 92.94], ["M9", 535.907, 98.94], ["M9", 535.907, 136.94], ["M9", 535.907, 142.94], ["M9", 535.907, 148.94], ["M9", 535.907, 186.94], ["M9", 535.907, 192.94], ["M9", 535.907, 198.94], ["M9", 535.907, 236.94], ["M9", 535.907, 242.94], ["M9", 535.907, 248.94], ["M9", 535.907, 286.94], ["M9", 535.907, 292.94], ["M9", 535.907, 298.94], ["M9", 585.907, 36.94], ["M9", 585.907, 42.94], ["M9", 585.907, 48.94], ["M9", 585.907, 86.94], ["M9", 585.907, 92.94], ["M9", 585.907, 98.94], ["M9", 585.907, 136.94], ["M9", 585.907, 142.94], ["M9", 585.907, 148.94], ["M9", 585.907, 186.94], ["M9", 585.907, 192.94], ["M9", 585.907, 198.94], ["M9", 585.907, 236.94], ["M9", 585.907, 242.94], ["M9", 585.907, 248.94], ["M9", 585.907, 286.94], ["M9", 585.907, 292.94], ["M9", 585.907, 298.94], ["M9", 635.907, 36.94], ["M9", 635.907, 42.94], ["M9", 635.907, 48.94], ["M9", 635.907, 86.94], ["M9", 635.907, 92.94], ["M9", 635.907, 98.94], ["M9", 635.907, 136.94], ["M9", 635.907, 142.94], ["M9", 635.907, 148.94], ["M9", 635.907, 186.94], ["M9", 635.907, 192.94], ["M9", 635.907, 198.94], ["M9", 635.907, 236.94], ["M9", 635.907, 242.94], ["M9", 635.907, 248.94], ["M9", 635.907, 286.94], ["M9", 635.907, 292.94], ["M9", 635.907, 298.94]]

# STEPPING
# The locked clock entry bounds clk at the base's 930 ps, so the 897 ps period is this revision's own goal.
[[goal]]
figure = "period_ns"
max = 0.897
