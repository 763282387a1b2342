# Release 1.x, write-cache depth 8

DESIGN := design.json
BUILD := build
POWER_SOURCES := signoff/haiphong_mpt.power.toml
RUNS_DIR := runs

# The configuration of another depth, for the CONFIG check's bad input
OTHER_CONFIG := haiphong_mpt_compact
OTHER_BUILD := build/compact
