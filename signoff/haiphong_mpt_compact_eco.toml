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

# Start of the ECO: layout c3 of release 2.0.1
# The patch removes the gates that only the old next state of the queue's
# second place read, so placement excepts exactly those.
[frozen]
start = "build/compact/flow/haiphong_mpt.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "hold12376", "_49898_", "_49897_", "_49895_", "_49896_", "hold12648", "_49894_", "_49893_",
  "_49891_", "_49892_", "hold12271", "_49890_", "_49889_", "_49883_", "_49881_", "_49880_",
  "_49887_", "_49886_", "_49885_", "_49884_", "_49879_", "hold11056", "_68559_", "_68558_",
  "_68557_", "_68556_", "_68555_", "_68554_", "_68553_", "_49871_", "_49870_", "_49869_",
  "_49868_", "_49867_", "_49866_", "_49865_", "_49864_", "_49863_", "_49862_", "_49861_",
  "_49860_", "_49859_", "_49858_", "_49857_", "_49856_", "_49855_", "_49854_", "_49852_",
  "_49851_", "_49850_", "_49845_", "_68546_", "_68545_", "_68543_", "_68542_", "_68539_",
  "_49842_", "_49841_", "_49840_", "_49839_", "_49838_", "_49837_", "_49836_", "_49835_",
  "_49834_", "_49833_", "_49832_", "_49831_", "_49829_", "_49828_", "_49827_", "_49826_",
  "_49825_", "_49824_", "_49823_", "_49822_", "_49812_", "_49811_", "_49810_", "_49809_",
  "_49808_", "_49807_", "_49806_", "_49805_", "_49804_", "_49803_", "_49802_", "_49800_",
  "_49799_", "_49798_", "_49797_", "_49795_", "_49793_", "_49792_", "_49791_"
]
reason = "gates and hold buffers of the old next state of second_index and head_half that the netlist patch removes, and nothing else reads"

# Size of the ECO, set from the netlist patch before its first sign-off run:
# 178 cells added and 95 removed, none resized or moved, and 530 nets whose
# pins change. Post-route repair may add 32 cells and resize 50, and the
# router may open 102 more nets.
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 95

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 632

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
