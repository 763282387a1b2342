# Haiphong-MPT sign-off configuration, compact derivative after its functional ECO

include = ["signoff/haiphong_mpt_compact_eco.limits.toml", "signoff/haiphong_mpt_compact.power.toml"]
design = "design_compact_eco.json"

# Layout and netlist to judge; -D layout=DIR and -D synth=FILE judge a kept copy
[vars]
layout = "build/compact_eco/layout"
synth = "build/compact_eco/synth_patched/haiphong_mpt.v"

[files]
synth = "$synth"
def = "$layout/haiphong_mpt.def"
gds = "$layout/haiphong_mpt.gds"

# Start of the ECO: layout c2 of release 2.0
# The patch removes the gates that only the old next state of the queue's
# second place read, so placement excepts exactly those.
[frozen]
start = "build/compact/flow/haiphong_mpt.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_49703_", "_49710_", "_49711_", "_49712_", "_49713_", "_49714_", "_49715_", "_49718_",
  "_49719_", "_49720_", "_49721_", "_49722_", "_49724_", "_49725_", "_49726_", "_49727_",
  "_49728_", "_49729_", "_49738_", "_49739_", "_49740_", "_49742_", "_49743_", "_49744_",
  "_49745_", "_49746_", "_49747_", "_49749_", "_49750_", "_49751_", "_49752_", "_49753_",
  "_49754_", "_49755_", "_49756_", "_49757_", "_49758_", "_49759_", "_49760_", "_49770_",
  "_49771_", "_49772_", "_49773_", "_49774_", "_49775_", "_49777_", "_49778_", "_49779_",
  "_49780_", "_49782_", "_49783_", "_49784_", "_49785_", "_49786_", "_49787_", "_49788_",
  "_49789_", "_49790_", "_49799_", "_49800_", "_49801_", "_49803_", "_49804_", "_49805_",
  "_49806_", "_49807_", "_49809_", "_49810_", "_49811_", "_49812_", "_49813_", "_49814_",
  "_49815_", "_49816_", "_49817_", "_49818_", "_49819_", "_68489_", "_68490_", "_68491_",
  "_68492_", "_68493_", "_68494_", "_68495_"
]
reason = "gates of the old next state of second_index and head_half that the netlist patch removes, and nothing else reads"

# Size of the ECO, set from the netlist patch before its first sign-off run:
# 168 cells added and 84 removed, none resized or moved, and 498 nets whose
# pins change. Post-route repair may add 32 cells and resize 50, and the
# router may open 102 more nets.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 84

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
