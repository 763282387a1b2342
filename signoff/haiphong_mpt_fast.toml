# Haiphong-MPT sign-off configuration, 1.2 GHz grade

include = ["signoff/haiphong_mpt_fast.limits.toml", "signoff/haiphong_mpt_fast.power.toml"]
design = "design_fast.json"

# Layout and netlist to judge; -D layout=DIR and -D synth=FILE judge a kept copy
[vars]
layout = "build/fast/flow"
synth = "build/fast/synth/haiphong_mpt.v"

[files]
synth = "$synth"
def = "$layout/haiphong_mpt.def"
gds = "$layout/haiphong_mpt.gds"

# Drop-in for releases 1.1 and 1.2: layout r17 (r16 up to release 3.0's
# commits), built by make in the same checkout; r17's pins are r16's
[frozen]
start = "build/flow/haiphong_mpt.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fast/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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
# At 1.2 GHz Liberty gives each SRAM 3.499 to 3.582 mW on the workload
# (layout f1), so 0.11 mW more takes every one of them to at least the
# 3.6 mW that the specification sets: 3 mW at one access a cycle at 1 GHz,
# with the energy per access fixed.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 0.11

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
