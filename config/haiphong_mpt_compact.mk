# Compact derivative

DESIGN := design_compact.json
BUILD := build/compact
POWER_SOURCES := signoff/haiphong_mpt_compact.power.toml
RUNS_DIR := runs/compact

# The configuration of another depth, for the CONFIG check's bad input
OTHER_CONFIG := haiphong_mpt
OTHER_BUILD := build
