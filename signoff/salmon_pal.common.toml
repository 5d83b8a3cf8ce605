# SHARED SIGN-OFF SETTINGS
# The block's modes, ports, macros, crossings, scan, structure and power, for
# the release configuration (salmon_pal.toml) and the metal-only one
# (salmon_pal_metal.toml), which differ only in their files and [frozen].
design = "design.json"

# Every tool gets three times its usual time-out. Release 1.0, with about
# 88,000 cells and 11 macros, needed it; the derivative's 54,000 keep it.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL USE
# The scan ports are budgeted only in shift. Outside test mode they are plain
# core_clk ports at the chain ends, with the west and east budgets.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.v"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "one scan chain closes on the reg_clk registers, so its scan output is launched on reg_clk, and outside test mode a scan output carries no meaning"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reg_port.u_core_up.stage1"]
modes = ["func"]
reason = "the register port learns from its own synchronizer whether the core is out of reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives the reset pins against the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the forwarded request is a level held until the acknowledge, taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge"]
reason = "the acknowledge is a level held until the request falls, taken by a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cmd_write", "u_reg_port.cmd_addr", "u_reg_port.cmd_wdata"]
reason = "the command is held from the forwarding edge until the request ends, and the core reads it only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "the read data is loaded with the acknowledge and held while it is high, and the register port takes it only behind the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["west_hdr[9]", "west_hdr[10]", "west_hdr[11]", "west_hdr[12]", "west_hdr[13]", "west_hdr[14]", "west_hdr[15]", "west_hdr[16]", "west_hdr[17]", "west_hdr[18]", "west_hdr[19]", "west_hdr[20]", "west_hdr[21]", "west_hdr[22]", "west_hdr[23]", "west_hdr[24]", "west_hdr[25]", "west_hdr[26]", "west_hdr[27]", "west_hdr[28]", "west_hdr[29]", "west_hdr[30]", "west_hdr[31]"]
reason = "the interface ignores bits 31:9 of the CU header"

[[allow]]
what = "constant_output"
names = ["east_side[12]", "east_side[13]", "east_side[14]", "east_side[15]"]
reason = "the interface fixes bits 15:12 of every east sideband word at zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the core_clk and reg_clk sections of a scan chain, open while core_clk is low"

# POWER
[power]
workload = "test=workload"
