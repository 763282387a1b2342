# Bench of the ECO's RTL at every depth

.PHONY: eco-sim-depths eco-sim-depths-bad

ECO_DEPTHS ?= 6 7 8 9 10 11 12
ECO_DEPTHS_DIR := $(BUILD)/depths
ECO_DEPTHS_TREE := $(ECO_DEPTHS_DIR)/tree

# Two depths at a time, since each Verilator build takes two jobs
BENCH_JOBS ?= 2

# The depth bench reads its RTL from design.json in the folder where it runs.
# Run it in a tree whose rtl/ is the patched copy and whose design.json names
# the copy's files there, so that the script itself stays as it is.
eco-sim-depths: $(DESIGN_RTL)
	@rm -rf $(ECO_DEPTHS_TREE)
	@mkdir -p $(ECO_DEPTHS_TREE)
	@ln -s $(abspath $(ECO_RTL_DIR)) $(ECO_DEPTHS_TREE)/rtl
	@ln -s $(CURDIR)/tb $(ECO_DEPTHS_TREE)/tb
	@ln -s $(CURDIR)/tests $(ECO_DEPTHS_TREE)/tests
	@sed 's|"$(ECO_RTL_DIR)/|"rtl/|' $(DESIGN) > $(ECO_DEPTHS_TREE)/design.json
	@[ "$$(grep -c '^ *"rtl/.*\.sv",\{0,1\}$$' $(ECO_DEPTHS_TREE)/design.json)" -eq $(words $(DESIGN_RTL)) ] \
	  || { echo "FAIL eco-sim-depths: the tree's design.json does not name the $(words $(DESIGN_RTL)) patched files"; exit 1; }
	@echo "Bench of the patched RTL in $(ECO_RTL_DIR) at depths $(ECO_DEPTHS), $(BENCH_JOBS) at a time"
	cd $(ECO_DEPTHS_TREE) && BENCH_JOBS=$(BENCH_JOBS) bash $(CURDIR)/scripts/depth_bench.sh $(abspath $(ECO_DEPTHS_DIR)) $(ECO_DEPTHS)

# Show that the bench fails through this target at depth 4, below the
# accepted range, where workload cannot keep one update in four cycles
ECO_DEPTHS_BAD_DIR := $(ECO_DEPTHS_DIR)/below

eco-sim-depths-bad: $(DESIGN_RTL)
	@if $(MAKE) --no-print-directory eco-sim-depths ECO_DEPTHS=4 ECO_DEPTHS_DIR=$(ECO_DEPTHS_BAD_DIR); then \
	  echo "FAIL: the bench of the patched RTL passed at depth 4"; exit 1; \
	elif ! grep -q '^depth 4: FAIL  +test=workload: BENCH FAIL' $(ECO_DEPTHS_BAD_DIR)/depth4/result.txt; then \
	  echo "FAIL: the bench failed at depth 4, but not in workload"; exit 1; \
	else \
	  echo "PASS: the bench of the patched RTL failed at depth 4"; \
	fi
