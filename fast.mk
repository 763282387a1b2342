# 1.2 GHz grade

fast_default_goal := $(.DEFAULT_GOAL)

# The layout's folder, as the Makefile sets it, for the rules below
B ?= $(BUILD)/flow

# The grade's own checks come with the layout's: the floorplan and scan
# check, the views against the layout and the virus stimulus, each held to
# the locked period
own-checks: check-layout check-views virus
check-views: views

# Build the default configuration's layout (r17 from release 1.2 on, r16
# before), the start of the frozen check, by its own rules in the same
# checkout
.PHONY: frozen-start
signoff: frozen-start
frozen-start:
	$(MAKE) --no-print-directory CONFIG=haiphong_mpt final

.DEFAULT_GOAL := $(fast_default_goal)
