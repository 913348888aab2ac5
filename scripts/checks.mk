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

CI_TARGETS    = ci-bench ci-fu-count fault-fu-count ci-route fault-route ci-early ci-floorplan ci-chain-pins fault-chain-pins ci-hold-cells \
                fault-hold-cells

# The longest checks come first, so that a parallel make starts them early
CHECK_TARGETS = check-power-ratio check-power-ratio-1200 check-flat-timing check-flat-timing-1200 \
                fault-flat-timing check-floorplan check-four-state check-scan-shift check-chain-pins \
                check-targets check-hold-cells fault-chain-pins fault-hold-cells fault-port-gap

# Each grade's checks read its period, design description and a folder of
# their own; the layouts are the same
GRADE_1333 = CORE_PERIOD_PS=750 CHECK_DESIGN=build/designs/cluster_1333.json CHECK_OUT=$(CHECKS)/grade_1333
GRADE_1200 = CORE_PERIOD_PS=833.3 CHECK_DESIGN=designs/cluster.json CHECK_OUT=$(CHECKS)/grade_1200

# Scan-path hold cells of release 1.1's final netlists (4,411 of the tile's
# 5,312 hold cells and 3,723 of the top's 7,484, as this check counts them),
# less 70%
HOLD_SCAN_TILE    = 1323
HOLD_SCAN_CLUSTER = 1116

.PHONY: ci-bench ci-fu-count fault-fu-count ci-route ci-early ci-floorplan ci-chain-pins ci-hold-cells $(CHECK_TARGETS) fault-power-ratio \
        fault-route

# ==============================================================================
# CI on every landing
# ==============================================================================

# Lock, sources, benches and coverage of both levels at both grades, the
# tile first. Mutants run at 1.2 GHz alone, because the 1.333 GHz grade
# differs only in the core clock's period.
ci-bench: designs
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CHECKS)/tile_bench
	$(SIGNOFF) run signoff/tile_1333.toml --only lock,design,bench,coverage -j 4 --out $(CHECKS)/tile_1333_bench
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CHECKS)/cluster_bench
	$(SIGNOFF) run signoff/cluster_1333.toml --only lock,design,bench,coverage -j 4 --out $(CHECKS)/cluster_1333_bench

# The benches of both levels at every other FU_COUNT that the design accepts
# (interface specification, section 6.2), each from a tree of its own whose
# package sets FU_COUNT and whose vectors the model writes for that value.
# FU_COUNT 2 to 4 give one output entry a write, 5 and 6 two.
FU_COUNTS   = 2 3 4 6
FU_TREES    = $(abspath $(CHECKS))/fu_count

ci-fu-count: $(addprefix ci-fu-count-,$(FU_COUNTS))

ci-fu-count-%:
	$(PYTHON) scripts/fu_count_tree.py --fu-count $* --out $(FU_TREES)/$*
	cd $(FU_TREES)/$* && $(SIGNOFF) run signoff/tile.toml --only design,bench -j 4 --out $(FU_TREES)/out_$*/tile
	cd $(FU_TREES)/$* && $(SIGNOFF) run signoff/cluster.toml --only design,bench -j 4 --out $(FU_TREES)/out_$*/cluster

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

# The chains are stitched again after the clock tree, so the floorplan and
# its chain record are judged on the routed layout, in CI, and on the final
# one beside sign-off
ci-floorplan: $(BUILD)/tile/5_route.odb $(BUILD)/cluster/5_route.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level tile --def $(BUILD)/tile/5_route.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level cluster --def $(BUILD)/cluster/5_route.def

# The tiles are fixed from the floorplan on, so the placed cluster serves
ci-chain-pins: $(BUILD)/cluster/placed.def $(BUILD)/tile/views/cgra_tile.lef
	$(PYTHON) scripts/check_chain_pins.py --def $(BUILD)/cluster/placed.def

# ==============================================================================
# Checks beside a whole sign-off run
# ==============================================================================

check-floorplan: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level tile --def $(BUILD)/tile/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level cluster --def $(BUILD)/cluster/final.def

check-four-state:
	$(PYTHON) scripts/check_four_state.py --level tile
	$(PYTHON) scripts/check_four_state.py --level cluster

check-scan-shift: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_scan_shift.py --level tile
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_scan_shift.py --level cluster

check-chain-pins: $(BUILD)/cluster/final.def $(BUILD)/tile/views/cgra_tile.lef
	$(PYTHON) scripts/check_chain_pins.py

check-flat-timing: $(BUILD)/cluster/final.def $(addprefix $(BUILD)/tile/views/cgra_tile_,ss.lib tt.lib ff.lib)
	$(GRADE_1333) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_flat_timing.py

check-flat-timing-1200: $(BUILD)/cluster/final.def $(addprefix $(BUILD)/tile/views/cgra_tile_,ss.lib tt.lib ff.lib)
	$(GRADE_1200) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_flat_timing.py

check-targets: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --level tile
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --level cluster

check-power-ratio: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def designs
	$(GRADE_1333) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_power_ratio.py

check-power-ratio-1200: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	$(GRADE_1200) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_power_ratio.py

# Scan-path hold cells of each level, routed in CI and final beside sign-off
check-hold-cells: $(BUILD)/tile/final.def $(BUILD)/cluster/final.def
	$(PYTHON) scripts/check_hold_cells.py --level tile --max-scan $(HOLD_SCAN_TILE)
	$(PYTHON) scripts/check_hold_cells.py --level cluster --max-scan $(HOLD_SCAN_CLUSTER)

ci-hold-cells: $(BUILD)/tile/5_route.v $(BUILD)/cluster/5_route.v
	$(PYTHON) scripts/check_hold_cells.py --level tile --netlist $(BUILD)/tile/5_route.v --max-scan $(HOLD_SCAN_TILE)
	$(PYTHON) scripts/check_hold_cells.py --level cluster --netlist $(BUILD)/cluster/5_route.v --max-scan $(HOLD_SCAN_CLUSTER)

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each target passes only when its check fails on a planted fault, for the
# reason named in the grep, and not because it could not run

# The cluster's routed reports with two gcell edges over capacity after
# global route, then with one edge and a router DRC violation
fault-route: $(BUILD)/cluster/5_route.odb
	mkdir -p $(FAULTS)/route/two_edges/cluster/reports $(FAULTS)/route/one_edge_drc/cluster/reports
	sed 's/^Overflow .*/Overflow   2/' $(BUILD)/cluster/reports/4_grt.txt > $(FAULTS)/route/two_edges/cluster/reports/4_grt.txt
	cp $(BUILD)/cluster/reports/5_route.txt $(FAULTS)/route/two_edges/cluster/reports/
	sed 's/^Overflow .*/Overflow   1/' $(BUILD)/cluster/reports/4_grt.txt > $(FAULTS)/route/one_edge_drc/cluster/reports/4_grt.txt
	sed 's/^DRC .*/DRC        1/' $(BUILD)/cluster/reports/5_route.txt > $(FAULTS)/route/one_edge_drc/cluster/reports/5_route.txt
	CHECK_BUILD=$(FAULTS)/route/two_edges $(PYTHON) scripts/check_route.py --level cluster \
	  > $(FAULTS)/route_two_edges.log 2>&1; test $$? -eq 1
	grep -E "^FAIL route cluster: .*, 0 router DRC violations, global route overflow 2$$" $(FAULTS)/route_two_edges.log
	CHECK_BUILD=$(FAULTS)/route/one_edge_drc $(PYTHON) scripts/check_route.py --level cluster \
	  > $(FAULTS)/route_one_edge_drc.log 2>&1; test $$? -eq 1
	grep -E "^FAIL route cluster: .*, 1 router DRC violations, global route overflow 1$$" $(FAULTS)/route_one_edge_drc.log

# At FU_COUNT 2, the single output entry pushed into the tile's output FIFO
# whenever it does not go straight to the port (|| for &&)
fault-fu-count:
	mkdir -p $(FAULTS)
	$(PYTHON) scripts/fu_count_tree.py --fu-count 2 --out $(FU_TREES)/fault --plant rtl/cgra_tile.sv \
	  'assign out_store[0]     = out_push && !out_bypass;' 'assign out_store[0]     = out_push || !out_bypass;'
	cd $(FU_TREES)/fault && $(SIGNOFF) run signoff/cluster.toml --only bench -j 4 --out $(FU_TREES)/out_fault \
	  > $(abspath $(FAULTS))/fu_count.log 2>&1; test $$? -eq 1
	grep -E "^FAIL  bench +[0-9]+ of [0-9]+ items passed" $(FAULTS)/fu_count.log
	grep -E "^ +fail run/test=workload: (BENCH FAIL|%Error: .*Assertion failed)" $(FAULTS)/fu_count.log
	grep -E "^SIGNOFF FAIL cluster" $(FAULTS)/fu_count.log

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

# The tile's routed netlist held to a tenth of its scan-path hold cells
fault-hold-cells: $(BUILD)/tile/5_route.v
	mkdir -p $(FAULTS)
	$(PYTHON) scripts/check_hold_cells.py --level tile --netlist $(BUILD)/tile/5_route.v \
	  --max-scan $$(($(HOLD_SCAN_TILE) / 100)) > $(FAULTS)/hold_cells.log 2>&1; test $$? -eq 1
	grep -E "^FAIL hold_cells tile: [0-9]+ hold cells of [0-9]+ instances \(scan [0-9]+," $(FAULTS)/hold_cells.log

# One output port of the tile read 20 ps tighter by the layout tool than the
# final stage found it (its gap is about +1.5 ps, so about -18.5 ps planted)
fault-port-gap: $(BUILD)/tile/reports/6_final_port_gap.txt
	mkdir -p $(FAULTS)/port_gap
	awk -F'\t' '$$1 == "east_cfg_data[0]" {$$2 = sprintf("%.2f", $$2 - 20)} {print $$1 "\t" $$2}' \
	  $(BUILD)/tile/reports/6_final_layout_max.tsv > $(FAULTS)/port_gap/layout_max.tsv
	$(PYTHON) scripts/port_gap.py --report $(FAULTS)/port_gap/report.txt --tolerance 7 \
	  --layout-max $(FAULTS)/port_gap/layout_max.tsv --timer-max $(BUILD)/tile/reports/6_final_timer_max.tsv \
	  --layout-min $(BUILD)/tile/reports/6_final_layout_min.tsv --timer-min $(BUILD)/tile/reports/6_final_timer_min.tsv \
	  > $(FAULTS)/port_gap.log 2>&1; test $$? -eq 1
	grep -E "^setup slow: east_cfg_data\[0\] differs by -(1[5-9]|2[0-5])\.[0-9] ps$$" $(FAULTS)/port_gap.log
	grep -E "^FAIL port-gap: tolerance 7 ps, 1 ports outside$$" $(FAULTS)/port_gap.log
