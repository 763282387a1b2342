# Compact derivative after its functional ECO

# The RTL is a patched copy in the build folder, and the layout starts from
# the compact configuration's, built by its own rules
DESIGN := design_compact_eco.json
BUILD := build/compact_eco
POWER_SOURCES := signoff/haiphong_mpt_compact.power.toml
RUNS_DIR := runs/compact_eco

# The ECO's own folder: its RTL patch, the checksums of its start layout, the
# netlist patch and the proofs' inputs. The patched copy of the RTL takes
# the patches of this folder alone.
ECO_DIR := eco/compact_eco

# The configuration of another depth, for the CONFIG check's bad input
OTHER_CONFIG := haiphong_mpt
OTHER_BUILD := build

include eco/eco.mk
