# Compact derivative after its functional ECO

# The RTL is a patched copy in the build folder, and the layout starts from
# the compact configuration's, built by its own rules
DESIGN := design_compact_eco.json
BUILD := build/compact_eco
POWER_SOURCES := signoff/haiphong_mpt_compact.power.toml
RUNS_DIR := runs/compact_eco

# The configuration of another depth, for the CONFIG check's bad input
OTHER_CONFIG := haiphong_mpt
OTHER_BUILD := build

include eco/eco.mk
