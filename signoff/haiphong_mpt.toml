# Haiphong-MPT sign-off configuration

include = ["signoff/haiphong_mpt.limits.toml", "signoff/haiphong_mpt.power.toml"]
design = "design.json"

# Layout and netlist to judge; -D layout=DIR and -D synth=FILE judge a kept copy
[vars]
layout = "build/flow"
synth = "build/synth/haiphong_mpt.v"

[files]
synth = "$synth"
def = "$layout/haiphong_mpt.def"
gds = "$layout/haiphong_mpt.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/default/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/default/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/default/shift.sdc"]

# SRAM
# The kit's model ORs each write into the old word, so every simulation uses
# the project's behavioural model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# SRAM power beyond its Liberty figure
# Liberty gives each SRAM 2.88 to 2.96 mW on the workload, so 0.12 mW more
# takes every one of them to at least the 3 mW that the specification sets.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 0.12

# Power window: the virus part of the workload run
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Crossings between clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each raw reset enters its domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_toggle*", "u_regs.reset_level*", "u_regs.snapshot_echo*", "u_core_status.snapshot_toggle*", "u_core_status.core_busy_level*"]
reason = "command toggle, register-reset level, snapshot echo, snapshot toggle and core-busy level, each a single flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.snapshot_data*"]
reason = "status snapshot held while its toggle differs from the echo, and taken up by the synchronized toggle"

# Register bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]",
  "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, and only bit 0 of BIST_CTRL is writable"

# Tester budgets in scan shift
[[timing.port]]
name = ["lk*", "up*", "reg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in the functional modes, like the requests and responses
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
optional = true
