# ------------------------------------------------------------------------------
# checks.mk : targets of the project's own checks and of CI
# ------------------------------------------------------------------------------

PYTHON   ?= python3
SIGNOFF  ?= signoff
BUILD    ?= build
CHECKS    = $(BUILD)/checks
FAULTS    = $(CHECKS)/faults

# The scripts read the layout from the build folder that make uses
export CHECK_BUILD = $(BUILD)

CI_TARGETS    = ci-bench ci-route ci-early ci-floorplan ci-chain-pins fault-chain-pins ci-eco

# The longest checks come first, so that a parallel make starts them early
CHECK_TARGETS = check-power-ratio check-flat-timing fault-flat-timing check-floorplan check-four-state \
                check-scan-shift check-chain-pins check-targets fault-chain-pins

.PHONY: ci-bench ci-route ci-early ci-floorplan ci-chain-pins $(CHECK_TARGETS) fault-power-ratio

# ==============================================================================
# CI on every landing
# ==============================================================================

# Sources, bench, mutants and lock of both levels, the tile first. The
# cluster's mutants run on the watchdog ECO's patched design (ci-eco), which
# holds all of release 1.0's locked RTL.
ci-bench:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench,mutants -j 4 --out $(CHECKS)/tile_bench
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench -j 4 --out $(CHECKS)/cluster_bench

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

# The tiles are fixed from the floorplan on, so the placed cluster serves
ci-chain-pins: $(BUILD)/cluster/placed.def $(BUILD)/tile/views/cgra_tile.lef
	$(PYTHON) scripts/check_chain_pins.py --def $(BUILD)/cluster/placed.def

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

check-chain-pins: $(BUILD)/cluster/final.def $(BUILD)/tile/views/cgra_tile.lef
	$(PYTHON) scripts/check_chain_pins.py

check-flat-timing: $(BUILD)/cluster/final.def $(addprefix $(BUILD)/tile/views/cgra_tile_,ss.lib tt.lib ff.lib)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_flat_timing.py

check-targets: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --level tile
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --level cluster

check-power-ratio: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_power_ratio.py

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each target passes only when its check fails on a planted fault, for the
# reason named in the grep, and not because it could not run

# One east chain pin of the abstract one M4 track higher
fault-chain-pins: $(BUILD)/cluster/placed.def $(BUILD)/tile/views/cgra_tile.lef
	$(PYTHON) scripts/make_faults.py moved-pin --tech-lef $(TECH_LEF) --pin east_psum_valid \
	  --out $(FAULTS)/moved_pin/cgra_tile.lef
	$(PYTHON) scripts/check_chain_pins.py --def $(BUILD)/cluster/placed.def --lef $(FAULTS)/moved_pin/cgra_tile.lef \
	  > $(FAULTS)/chain_pins.log 2>&1; test $$? -eq 1
	grep -E "^FAIL chain_pins cluster: .*failed: abstract_twins, abutments$$" $(FAULTS)/chain_pins.log

# The slow view's clock-to-output of east_psum_valid 15 ps late
fault-flat-timing: $(BUILD)/cluster/final.def $(addprefix $(BUILD)/tile/views/cgra_tile_,ss.lib tt.lib ff.lib)
	mkdir -p $(FAULTS)/shifted_arc
	cp $(BUILD)/tile/views/cgra_tile_tt.lib $(BUILD)/tile/views/cgra_tile_ff.lib $(FAULTS)/shifted_arc/
	$(PYTHON) scripts/make_faults.py shifted-arc --lib $(BUILD)/tile/views/cgra_tile_ss.lib --pin east_psum_valid \
	  --ps 15 --out $(FAULTS)/shifted_arc/cgra_tile_ss.lib
	CHECK_OUT=$(FAULTS)/shifted_arc PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_flat_timing.py \
	  --views $(FAULTS)/shifted_arc --corners slow > $(FAULTS)/flat_timing.log 2>&1; test $$? -eq 1
	grep -E "^    ss over 10 ps: gen_tile.*east_psum_valid" $(FAULTS)/flat_timing.log
	! grep -q "cannot run" $(FAULTS)/flat_timing.log

# The sustained run given as the idle one, outside make signoff for its
# half hour
fault-power-ratio: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	mkdir -p $(FAULTS)
	CHECK_OUT=$(FAULTS)/power PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_power_ratio.py \
	  --idle-run +test=workload > $(FAULTS)/power_ratio.log 2>&1; test $$? -eq 1
	grep -E "^FAIL power_ratio cluster: at TT" $(FAULTS)/power_ratio.log
