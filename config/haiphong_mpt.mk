# Release 1.x, write-cache depth 8

DESIGN := design.json
BUILD := build
POWER_SOURCES := signoff/haiphong_mpt.power.toml
RUNS_DIR := runs

# Release 1.2 on: release 1.1's constraints with the kit's SRAM figures, in
# a folder of its own, since the compact line reads the shared files
CONSTRAINTS_DIR := constraints/default
SYNTH_SDC := constraints/default/func.sdc
FLOW_EXTRA_INPUTS := $(wildcard constraints/default/*)
VIEWS_CLOCKS := constraints/clocks.tcl
VIEWS_BUDGETS := constraints/func.sdc

# The configuration of another depth, for the CONFIG check's bad input
OTHER_CONFIG := haiphong_mpt_compact
OTHER_BUILD := build/compact

# Insert the spare cells after global placement (flow/spares.tcl)
SPARES := 1

# The spare-cell list's check against the final DEF joins the own checks
own-checks: check-spare-list
SPARE_LAYOUT_NAME := r18
