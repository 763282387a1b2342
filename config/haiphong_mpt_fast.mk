# Release 3.x, 1.2 GHz grade of the write-cache depth 8 block

DESIGN := design_fast.json
BUILD := build/fast
POWER_SOURCES := signoff/haiphong_mpt_fast.power.toml
RUNS_DIR := runs/fast

# Constraints that read both periods from the design description
CONSTRAINTS_DIR := constraints/fast
SYNTH_SDC := constraints/fast/func.sdc

# Run the bench's register clock at the description's period, not at the
# bench's 4.01 core periods
BENCH_REGISTER_PERIOD := 1

# The interface document gives the status copy every 3rd reg_clk edge
# exactly at 4.8:1
WINDOWS_INTERVAL := 3:3

# Released build at 1.0 ns, whose views and virus stimulus the period checks
# must reject
PERIOD_BAD_BUILD := build

# LVT and RVT in synthesis; SLVT only once a report shows LVT short
SYNTH_VTS := LVT RVT

# The configuration of another depth, for the CONFIG check's bad input
OTHER_CONFIG := haiphong_mpt_compact
OTHER_BUILD := build/compact

# Every mode's constraints feed every stage of the layout
FLOW_EXTRA_INPUTS := $(wildcard constraints/fast/*)

include fast.mk
