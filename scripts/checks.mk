# ------------------------------------------------------------------------------
# checks.mk : targets of the project's own checks and of CI
# ------------------------------------------------------------------------------

PYTHON   ?= python3
SIGNOFF  ?= signoff
BUILD    ?= build
CHECKS    = $(BUILD)/checks

CI_TARGETS    = ci-bench ci-route ci-early ci-floorplan
CHECK_TARGETS = check-floorplan check-four-state check-scan-shift check-flat-timing check-targets check-power-ratio

.PHONY: ci-bench ci-route ci-early ci-floorplan $(CHECK_TARGETS)

# ==============================================================================
# CI on every landing
# ==============================================================================

# Sources, bench, mutants and lock of both levels, the tile first
ci-bench:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench,mutants -j 4 --out $(CHECKS)/tile_bench
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,mutants -j 4 --out $(CHECKS)/cluster_bench

# Slack, overflow and router DRC of each routed level, unless pending
ci-route: $(BUILD)/tile/5_route.odb $(BUILD)/cluster/5_route.odb
	$(PYTHON) scripts/check_route.py --level tile
	$(PYTHON) scripts/check_route.py --level cluster

# Constraints and taps of each level as placed; the cluster's corners read
# every timing view of the tile, the typical one too
ci-early: $(BUILD)/tile/placed.def $(BUILD)/cluster/placed.def \
    $(addprefix $(BUILD)/tile/views/cgra_tile_,ss.lib tt.lib ff.lib)
	$(SIGNOFF) run signoff/tile.toml --early $(BUILD)/tile/placed.def -j 4 --out $(CHECKS)/tile_early
	$(SIGNOFF) run signoff/cluster.toml --early $(BUILD)/cluster/placed.def -j 4 --out $(CHECKS)/cluster_early

ci-floorplan: $(BUILD)/tile/placed.def $(BUILD)/cluster/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level tile
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level cluster

# ==============================================================================
# Checks beside a whole sign-off run
# ==============================================================================

check-floorplan: ci-floorplan

check-four-state:
	$(PYTHON) scripts/check_four_state.py --level tile
	$(PYTHON) scripts/check_four_state.py --level cluster

check-scan-shift: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_scan_shift.py --level tile
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_scan_shift.py --level cluster

check-flat-timing: $(BUILD)/cluster/final.def $(BUILD)/tile/views/cgra_tile_ss.lib $(BUILD)/tile/views/cgra_tile_ff.lib
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_flat_timing.py

check-targets: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --level tile
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --level cluster

check-power-ratio: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_power_ratio.py
