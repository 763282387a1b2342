# Haiphong-MPT sign-off configuration

include = ["signoff/haiphong_mpt.limits.toml"]
design = "design.json"

[files]
synth = "build/synth/haiphong_mpt.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
# Each SRAM counts at no less than 3 mW; the whole 3 mW is added on top of
# Liberty's figure, which is below the specification's 3 mW for an access
# every cycle.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.0
