# Configuration

# Select the configuration by its sign-off name, on make's command line
# (make CONFIG=haiphong_mpt_compact ...); each builds in its own folder
CONFIG ?= haiphong_mpt
$(if $(wildcard config/$(CONFIG).mk),,$(error CONFIG=$(CONFIG) names no configuration in config/))
include config/$(CONFIG).mk
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

# Take the defines and the RTL from the design description. The write-cache
# depth has no default in the RTL, so stop here if the description lacks it.
DESIGN_DEFINES := $(shell python3 scripts/design_info.py defines $(DESIGN))
DESIGN_RTL := $(shell python3 scripts/design_info.py files $(DESIGN))
CACHE_DEPTH := $(shell python3 scripts/design_info.py define $(DESIGN) MPT_CACHE_DEPTH)
$(if $(CACHE_DEPTH),,$(error $(DESIGN) does not define MPT_CACHE_DEPTH))

# Take both clock periods from the description too, in ns
CORE_PERIOD_NS := $(shell python3 scripts/design_info.py period $(DESIGN) clk)
REGISTER_PERIOD_NS := $(shell python3 scripts/design_info.py period $(DESIGN) reg_clk)
$(if $(CORE_PERIOD_NS),,$(error $(DESIGN) gives no period_ns for clk))
$(if $(REGISTER_PERIOD_NS),,$(error $(DESIGN) gives no period_ns for reg_clk))

# Constraints of every mode; a configuration may keep its own
CONSTRAINTS_DIR ?= constraints

# Let the layout scripts find the configuration's settings
export FLOW_CONFIG := $(CONFIG)
