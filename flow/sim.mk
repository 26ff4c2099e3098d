# -----------------------------------------------------------------------------
# sim.mk : scan shift and four-state reset simulations
# -----------------------------------------------------------------------------

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-lanes check-lanes-bad

SIM_THREADS       ?= 2
SIM_DIR           := build/sims
STAGE             ?= 3_gpl

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Any stage from 3_gpl on. The top links the partition netlist of the same
# stage, so that its chains are flushed through the partitions.
SCAN_DB           ?= build/$(BLOCK)/$(STAGE).odb
SCAN_PARTITION_DB ?= build/rebuild_partition/$(STAGE).odb
scan_partition     = $(if $(filter imber_ecr,$(BLOCK)),$(SCAN_PARTITION_DB))

check-scan: $(SCAN_DB) $(scan_partition)
	@mkdir -p $(SIM_DIR)/scan
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_scan.py --block $(BLOCK) --stage $(STAGE) \
	  --db $(SCAN_DB) $(if $(scan_partition),--partition-db $(scan_partition)) \
	  --out $(SIM_DIR)/scan/$(BLOCK)_$(STAGE) --threads $(SIM_THREADS) \
	  | tee $(SIM_DIR)/scan/$(BLOCK)_$(STAGE).log

# One flop of a partition chain gets its SI tied low in a copy of the
# netlist. The target passes only if exactly that chain fails.
SCAN_BAD_DB       ?= build/rebuild_partition/$(STAGE).odb

check-scan-bad: $(SCAN_BAD_DB)
	@mkdir -p $(SIM_DIR)/scan
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_scan.py --block rebuild_partition --stage $(STAGE) \
	  --db $(SCAN_BAD_DB) --break-chain --out $(SIM_DIR)/scan/rebuild_partition_$(STAGE)_broken \
	  --threads $(SIM_THREADS) | tee $(SIM_DIR)/scan/rebuild_partition_$(STAGE)_broken.log

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

check-reset-x:
	@mkdir -p $(SIM_DIR)
	$(PYTHON_EXE) scripts/check_reset_x.py --out $(SIM_DIR)/reset_x --threads $(SIM_THREADS) \
	  | tee $(SIM_DIR)/reset_x.log

# The same bench with one partition register left unknown after reset
check-reset-x-bad:
	@mkdir -p $(SIM_DIR)
	$(PYTHON_EXE) scripts/check_reset_x.py --unreset --out $(SIM_DIR)/reset_x_bad --threads $(SIM_THREADS) \
	  | tee $(SIM_DIR)/reset_x_bad.log

# ------------------------------------------------------------------------------
# Testbench at 32 lanes
# ------------------------------------------------------------------------------

# The sign-off bench cannot override LANES, so these runs build a copy of the
# sources with the package set to 32 lanes
check-lanes:
	@mkdir -p $(SIM_DIR)/lanes32
	$(PYTHON_EXE) scripts/bench_lanes.py --lanes 32 --out $(SIM_DIR)/lanes32 --threads $(SIM_THREADS) \
	  | tee $(SIM_DIR)/lanes32.log

# The same runs without the ingress throttle, which must fail
check-lanes-bad:
	@mkdir -p $(SIM_DIR)/lanes32_bad
	$(PYTHON_EXE) scripts/bench_lanes.py --lanes 32 --no-throttle --out $(SIM_DIR)/lanes32_bad --threads $(SIM_THREADS) \
	  | tee $(SIM_DIR)/lanes32_bad.log
