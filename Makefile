# ------------------------------------------------------------------------------
# Makefile : both levels from RTL to GDS, views and sign-off
# ------------------------------------------------------------------------------

include tools/tools.mk
-include tools/checks.mk
-include scripts/eco_checks.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD         ?= build
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS   ?= 8
SYNTH_THREADS ?= 4
SIGNOFF       ?= signoff

# Both levels are laid out at the 1.333 GHz grade's core period, and the
# same layouts are signed off at both grades. The constraints read the
# period from CORE_PERIOD_PS.
LAYOUT_PERIOD_PS ?= 750
export CORE_PERIOD_PS = $(LAYOUT_PERIOD_PS)

.DEFAULT_GOAL := all

LEVELS        := tile cluster
STAGES        := 1_floorplan 2_place 3_cts 4_grt 5_route 6_final

# ==============================================================================
# Kit views for synthesis
# ==============================================================================

LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT, \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS      = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SRAM_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LAYER_MAP      = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Function alone matters to the equivalence check
EQUIV_LIBS     = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(SRAM_LIBS)

# DFFHQx4 has no scan twin, and the smallest drives crowd the pins
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*
TIE_HIGH       = TIEHIx1_ASAP7_75t_L H
TIE_LOW        = TIELOx1_ASAP7_75t_L L

# ==============================================================================
# Designs
# ==============================================================================

# The design descriptions list each level's RTL in compile order
design_files   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

tile_RTL      := $(call design_files,designs/tile.json)
tile_TOP       = cgra_tile
tile_SDC       = constraints/tile_func.sdc
tile_MACROS    =
tile_LIBS      = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
tile_CLOCKS    = core_clk
tile_RESETS    = core_rst_n

TILE_VIEWS     = $(BUILD)/tile/views
cluster_RTL   := $(call design_files,designs/cluster.json)
cluster_TOP    = cgra_cluster
cluster_SDC    = constraints/cluster_func.sdc
cluster_MACROS = cgra_tile
cluster_LIBS   = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(TILE_VIEWS)/cgra_tile_ss.lib
cluster_CLOCKS = core_clk ahb_hclk
cluster_RESETS = core_rst_n ahb_hresetn
cluster_VIEWS  = $(TILE_VIEWS)/cgra_tile.lef $(TILE_VIEWS)/cgra_tile_ss.lib \
                 $(TILE_VIEWS)/cgra_tile_ff.lib
cluster_GDS    = $(BUILD)/tile/final.gds
cluster_LEFS   = $(TILE_VIEWS)/cgra_tile.lef

# Design descriptions of the 1.333 GHz grade, made at build time from those
# of the 1.2 GHz grade in designs/
GRADE_PERIOD_NS = 0.75
GRADE_DESIGNS   = $(BUILD)/designs/tile_1333.json $(BUILD)/designs/cluster_1333.json

$(BUILD)/designs/%_1333.json: designs/%.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py --design $< --period-ns $(GRADE_PERIOD_NS) --out $@

designs: $(GRADE_DESIGNS)

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp is rewritten only when the sums of its inputs change, so a stage
# reruns on a change of content and never on a date alone
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE ECO_FORCE,$^) $(1); echo '$(TOOL_VERSIONS) period $(LAYOUT_PERIOD_PS) $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ==============================================================================
# Synthesis
# ==============================================================================

# One recipe for every netlist, so that a patched design is built exactly as
# its level. Arguments: folder, top, RTL, black boxes, constraints, libraries
define synthesize
	@mkdir -p $(1)/logs
	SYNTH_TOP=$(2) SYNTH_DIR=$(1)/synth SYNTH_NETLIST=$@ \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(6)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" \
	SYNTH_RC_FILE=$(PLATFORM_DIR)/setRC.tcl SYNTH_RTL="$(3)" SYNTH_BLACKBOX="$(4)" \
	SYNTH_SDC=$(5) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(1)/logs/0_synth.log 2>&1 || { tail -30 $(1)/logs/0_synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(1)/logs/0_synth.log || true
endef

# ==============================================================================
# Stages of one level
# ==============================================================================

FLOW_COMMON = flow/load.tcl flow/platform.tcl

define level_rules
$(1)_DIR   = $(BUILD)/$(1)
$(1)_ENV   = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS)
$(1)_FLOW  = $(FLOW_COMMON) flow/$(1).tcl $(PNR_HOOKS)

# Synthesis
$(BUILD)/$(1)/stamps/synth.sum: $($(1)_RTL) $(SYNTH_SCRIPT) $($(1)_SDC) $($(1)_LIBS) FORCE
	$$(call stamp,,$(SYNTH_EFFORT) $(DONT_USE))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sum
	$$(call synthesize,$(BUILD)/$(1),$($(1)_TOP),$($(1)_RTL),$($(1)_MACROS),$($(1)_SDC),$($(1)_LIBS))

# Floorplan
$(BUILD)/$(1)/stamps/1_floorplan.sum: $(BUILD)/$(1)/synth.v $($(1)_SDC) $$($(1)_FLOW) \
    flow/floorplan.tcl flow/scan_swap.tcl flow/$(1)_outline.tcl flow/$(1)_grid.tcl flow/$(1)_pins.tcl \
    $(wildcard flow/$(1)_pins.tsv) \
    $(wildcard flow/$(1)_macros.tcl flow/$(1)_clock.tcl flow/$(1)_regions.tcl) $($(1)_VIEWS) FORCE
	$$(call stamp)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/1_floorplan.sum
	$$(call run_stage,$(1),1_floorplan,floorplan)

# Placement
$(BUILD)/$(1)/stamps/2_place.sum: $(BUILD)/$(1)/1_floorplan.odb $($(1)_SDC) $$($(1)_FLOW) \
    flow/place.tcl flow/scan_stitch.tcl flow/net_walk.tcl $(wildcard flow/$(1)_place.tcl) FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/2_place.sum
	$$(call run_stage,$(1),2_place,place)

# Clock tree
$(BUILD)/$(1)/stamps/3_cts.sum: $(BUILD)/$(1)/2_place.odb $($(1)_SDC) $$($(1)_FLOW) flow/cts.tcl flow/scan_order.tcl flow/net_walk.tcl $(wildcard flow/$(1)_tree.tcl) FORCE
	$$(call stamp)

$(BUILD)/$(1)/3_cts.odb: $(BUILD)/$(1)/stamps/3_cts.sum
	$$(call run_stage,$(1),3_cts,cts)

# Global route
$(BUILD)/$(1)/stamps/4_grt.sum: $(BUILD)/$(1)/3_cts.odb $($(1)_SDC) $$($(1)_FLOW) flow/grt.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/4_grt.odb: $(BUILD)/$(1)/stamps/4_grt.sum
	$$(call run_stage,$(1),4_grt,grt)

# Detailed route
$(BUILD)/$(1)/stamps/5_route.sum: $(BUILD)/$(1)/4_grt.odb $($(1)_SDC) $$($(1)_FLOW) flow/route.tcl flow/timing.tcl \
    flow/port_slack.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/5_route.sum
	$$(call run_stage,$(1),5_route,route)
	$$(call time_stage,$(1),5_route,5_route)

# ECO, fill and final views
$(BUILD)/$(1)/stamps/6_final.sum: $(BUILD)/$(1)/5_route.odb $($(1)_SDC) $$($(1)_FLOW) \
    flow/final.tcl flow/eco.tcl flow/timing.tcl flow/port_slack.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/6_final.sum
	$$(call run_stage,$(1),6_final,final)
	$$(call time_stage,$(1),6_final,final)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.sdc $(BUILD)/$(1)/final.spef: \
    $(BUILD)/$(1)/6_final.odb

# The layout tool's own reading of the final port paths, as its repairs saw
# them, against sign-off's timer on the same layout: within 7 ps either way,
# which leaves room for the two timers' delay calculation of a cell (6.0 ps
# on an AO32x1 at FF) and none for a budget read apart (9 to 39 ps before)
$(BUILD)/$(1)/reports/6_final_port_gap.txt: $(BUILD)/$(1)/6_final.odb flow/port_timing.tcl flow/port_slack.tcl \
    scripts/port_gap.py $$($(1)_FLOW)
	$$(call run_stage,$(1),6_final_outputs,port_timing)
	$(PYTHON) scripts/port_gap.py --report $$@ --tolerance 7 \
	  --layout-max $(BUILD)/$(1)/reports/6_final_layout_max.tsv --timer-max $(BUILD)/$(1)/reports/6_final_timer_max.tsv \
	  --layout-min $(BUILD)/$(1)/reports/6_final_layout_min.tsv --timer-min $(BUILD)/$(1)/reports/6_final_timer_min.tsv

# GDS merge and picture
# The stamps name the final database too: make does not always see the DEF,
# which has no recipe of its own, change within the run that rewrote it
$(BUILD)/$(1)/stamps/7_gds.sum: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final.def flow/gds.py $($(1)_GDS) FORCE
	$$(call stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/7_gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(abspath $($(1)_LEFS))" \
	  -rd gds_files="$(CELL_GDS) $($(1)_GDS)" > $(BUILD)/$(1)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/7_gds.log; exit 1; }

$(BUILD)/$(1)/stamps/7_image.sum: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final.def flow/image.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/reports/$(1).png: $(BUILD)/$(1)/stamps/7_image.sum
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(1)/final.def IMAGE_FILE=$$@ \
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $($(1)_LEFS)" \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/$(1)/logs/7_image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/7_image.log; exit 1; }

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/2_place.odb
$(BUILD)/$(1)/5_route.v: $(BUILD)/$(1)/5_route.odb

# Equivalence of the routed netlist with the RTL
$(BUILD)/$(1)/equiv.ok: $(BUILD)/$(1)/5_route.v $($(1)_RTL) tools/equiv.yaml tools/eq_netlist.py tools/tools.mk
	$$(call equiv_check,$(BUILD)/$(1),$($(1)_TOP),$$<,$($(1)_MACROS),$($(1)_RTL),$($(1)_CLOCKS),$(EQUIV_LIBS),$($(1)_RESETS))
	touch $$@

.PHONY: $(1) $(1)-synth $(1)-equiv $(addprefix $(1)-,$(STAGES))
$(1)-equiv: $(BUILD)/$(1)/equiv.ok
$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/reports/$(1).png $(BUILD)/$(1)/reports/6_final_port_gap.txt
$(1)-synth: $(BUILD)/$(1)/synth.v
$(foreach stage,$(STAGES),$(eval $(1)-$(stage): $(BUILD)/$(1)/$(stage).odb))
endef

# Runs one stage in the background-safe way: log, database, short failure tail
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	$($(1)_ENV) $(PNR_RUN) flow/$(3).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -sE "^(WNS|TNS|Hold WNS|Overflow|Cells|Area)" $(BUILD)/$(1)/reports/$(2).txt || true
endef

# A routed stage's slack as sign-off reads it: the sign-off timer on the
# stage's DEF and SPEF, one corner a session, rewrites the stage report's
# timing lines
TIMER_RUN = openroad -exit -no_splash -threads $(PNR_THREADS)

define time_stage
	$(call time_corner,$(1),$(2),$(3),slow)
	$(call time_corner,$(1),$(2),$(3),fast)
	@grep -E "^(WNS|TNS|Hold WNS)" $(BUILD)/$(1)/reports/$(2).txt
endef

define time_corner
$($(1)_ENV) STAGE=$(2) TIMING_LAYOUT=$(3) TIMING_CORNER=$(4) $(TIMER_RUN) flow/timing.tcl \
	  > $(BUILD)/$(1)/logs/$(2)_$(4).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2)_$(4).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ==============================================================================
# Hand-off views of each level
# ==============================================================================

# One session a corner, from constraints without the driving cells, so that
# each view keeps its own clock-to-output and no port counts a driver twice.
# The second argument names what else a level's views read (the cluster's
# read the tile's), the third the Liberty views of its macros.
define view_rules
$(1)_HANDOFF_DIR = $(BUILD)/$(1)/views
$(1)_HANDOFF     = $$(addprefix $(BUILD)/$(1)/views/$($(1)_TOP), .lef _ss.lib _tt.lib _ff.lib .gds .v .spef _func.sdc _shift.sdc)

$(BUILD)/$(1)/views/views.sdc: $($(1)_SDC)
	@mkdir -p $$(dir $$@)
	grep -v set_driving_cell $$< > $$@

$(BUILD)/$(1)/stamps/8_views_%.sum: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/views/views.sdc flow/views.tcl \
    $$($(1)_FLOW) $(2) FORCE
	$$(call stamp,,$$*)

$(BUILD)/$(1)/views/$($(1)_TOP)_%.lib: $(BUILD)/$(1)/stamps/8_views_%.sum
	$($(1)_ENV) VIEW_CORNER=$$* VIEWS_SDC=$(BUILD)/$(1)/views/views.sdc VIEWS_DIR=$(BUILD)/$(1)/views \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/$(1)/logs/8_views_$$*.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/8_views_$$*.log; exit 1; }

$(BUILD)/$(1)/views/$($(1)_TOP).lef: $(BUILD)/$(1)/views/$($(1)_TOP)_ss.lib

$(BUILD)/$(1)/views/$($(1)_TOP).gds: $(BUILD)/$(1)/final.gds
	cp $$< $$@

$(BUILD)/$(1)/views/$($(1)_TOP).v: $(BUILD)/$(1)/final.v
	cp $$< $$@

$(BUILD)/$(1)/views/$($(1)_TOP).spef: $(BUILD)/$(1)/final.spef
	cp $$< $$@

# Each mode's constraints with the port delays' reference registers named
$(BUILD)/$(1)/views/$($(1)_TOP)_%.sdc: constraints/$(1)_%.sdc $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
    scripts/view_sdc.tcl scripts/load_layout.tcl $(3)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_MACRO_LIBS="$(3)" VIEW_NETLIST=$(BUILD)/$(1)/final.v VIEW_TOP=$($(1)_TOP) \
	  VIEW_SPEF=$(BUILD)/$(1)/final.spef VIEW_MODE_SDC=$$< VIEW_OUT=$$@ \
	  sta -no_init -exit scripts/view_sdc.tcl > $(BUILD)/$(1)/logs/8_views_$$*_sdc.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/8_views_$$*_sdc.log; exit 1; }
endef

$(eval $(call view_rules,tile,,))
TILE_HANDOFF = $(tile_HANDOFF)
$(eval $(call view_rules,cluster,$(TILE_HANDOFF),$(TILE_VIEWS)/cgra_tile_ss.lib))

# The tile's abstract and timing models are committed in views/. The copies
# under handoff/ carry the project's header in place of the writer's, and
# sign-off compares them with the committed files.
TILE_COMMITTED = cgra_tile.lef cgra_tile_ss.lib cgra_tile_tt.lib cgra_tile_ff.lib
TILE_STAMPED   = $(addprefix $(BUILD)/tile/handoff/,$(TILE_COMMITTED))

$(BUILD)/tile/handoff/%: $(TILE_VIEWS)/% scripts/stamp_view.py
	python3 scripts/stamp_view.py $< $@

# Placement pictures and the tile's pin table for the documents
PICTURES = doc/tile_layout.png doc/cluster_layout.png

doc/tile_layout.png: $(BUILD)/tile/reports/tile.png
	cp $< $@

doc/cluster_layout.png: $(BUILD)/cluster/reports/cluster.png
	cp $< $@

doc/tile_pins.rst: $(TILE_VIEWS)/cgra_tile.lef scripts/pin_map.py
	CHECK_BUILD=$(BUILD) python3 scripts/pin_map.py --lef $< --out $@

.PHONY: views views-commit pictures pin-map
views: $(tile_HANDOFF) $(cluster_HANDOFF) $(TILE_STAMPED)

pictures: $(PICTURES)

pin-map: doc/tile_pins.rst

# Copies fresh views into views/, only when built from committed sources
views-commit: $(TILE_STAMPED)
	@if grep -l -e "with local changes" -e "outside a git checkout" $^; then \
	  echo "views-commit: the views above were built from uncommitted sources"; exit 1; fi
	cp $^ views/

# ==============================================================================
# Whole runs
# ==============================================================================

.PHONY: all signoff route ci designs clean-tile clean-cluster

all: tile cluster views designs

route: $(BUILD)/tile/5_route.odb $(BUILD)/cluster/5_route.odb

ci: designs route $(BUILD)/tile/equiv.ok $(BUILD)/cluster/equiv.ok $(CI_TARGETS)

# ==============================================================================
# Sign-off
# ==============================================================================

# The sign-off runs and the own checks go in two phases, so that no check
# holds a job slot that a cluster's run waits for (in run 028 the checks took
# all three slots for an hour after the tiles' runs). The first phase runs
# the tiles' runs beside the power and flat timing checks of both grades;
# the second runs the two clusters' runs side by side, each judging the tile
# by the first phase's report of its grade, beside the lighter checks. In
# memory, a cluster run takes 18.6 GB at its peak (run 021), a power check
# two sessions of 5.0 GB and a flat timing check 3.0 GB, so neither phase
# needs more than about 40 of the 48 GB.
TILE_CONFIGS    := tile tile_1333
CLUSTER_CONFIGS := cluster cluster_1333
SIGNOFF_OPTIONS ?= --release
HEAVY_CHECKS    := check-power-ratio check-power-ratio-1200 check-flat-timing check-flat-timing-1200 \
                   fault-flat-timing
PHASE_ONE        = $(addprefix signoff-,$(TILE_CONFIGS)) $(filter $(HEAVY_CHECKS),$(CHECK_TARGETS))
PHASE_TWO        = $(addprefix signoff-,$(CLUSTER_CONFIGS)) $(filter-out $(HEAVY_CHECKS),$(CHECK_TARGETS))

# Jobs of a plain make signoff, and cores of one sign-off run. A -j on the
# command line sets the jobs instead.
SIGNOFF_JOBS  ?= 4
SIGNOFF_CORES ?= 7
SIGNOFF_MAKE   = $(MAKE) $(if $(filter -j%,$(MAKEFLAGS)),,-j $(SIGNOFF_JOBS)) --output-sync=target --no-print-directory

# A failure in the first phase does not hold back the second, so that one
# run judges every configuration; the target fails if either phase did.
signoff: all
	@$(SIGNOFF_MAKE) -k $(PHASE_ONE); first=$$?; \
	  $(SIGNOFF_MAKE) -k $(PHASE_TWO); second=$$?; \
	  test $$first -eq 0 -a $$second -eq 0

.PHONY: $(addprefix signoff-,$(TILE_CONFIGS) $(CLUSTER_CONFIGS))
$(addprefix signoff-,$(TILE_CONFIGS)): signoff-%: all
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_OPTIONS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*

# A cluster's run reads the report of the tile's run of its grade, which
# must have ended first
$(addprefix signoff-,$(CLUSTER_CONFIGS)): all
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml $(SIGNOFF_OPTIONS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(@:signoff-%=%)

clean-tile clean-cluster: clean-%:
	rm -rf $(BUILD)/$*

# ==============================================================================
# ECO
# ==============================================================================

include eco/eco.mk
