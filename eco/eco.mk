# ------------------------------------------------------------------------------
# eco.mk : functional ECO of the cluster on its routed database
# ------------------------------------------------------------------------------

# The frozen design's sources and scripts stay as they are. The patches in
# eco/ are applied, in name order, to a copy of the sources under
# $(ECO_DIR)/src, which is synthesized as the cluster is, and the ECO stage
# copies the changed logic into the routed cluster database.

ECO_DIR      = $(BUILD)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_FOLDERS  = rtl designs constraints model tb tests scripts
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_REMOVED  = $(wildcard eco/removed_registers.txt)
ECO_SDC      = $(ECO_SRC)/constraints/cluster_func.sdc
ECO_LAYOUT   = $(ECO_DIR)/cluster

# Every .SECONDARY target counts as intermediate, and a missing intermediate
# FORCE forces nothing once the prerequisites are older than the stamp; the
# ECO's stamps are therefore forced by a phony target of their own, so that
# another list of patches is seen
.PHONY: ECO_FORCE
ECO_FORCE:

# ==============================================================================
# Patched sources
# ==============================================================================

$(ECO_DIR)/stamps/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) flow/eco_design.py ECO_FORCE
	$(call stamp,,$(ECO_PATCHES))

# A patch that does not apply exactly, without fuzz, stops the build
$(ECO_DIR)/cluster.json: $(ECO_DIR)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py --source $(ECO_SRC)/designs/cluster.json --root $(ECO_SRC) \
	  --folders "$(ECO_FOLDERS)" --out $@

# ==============================================================================
# Whole ECO
# ==============================================================================

# The patched file list is known only once the patches are applied, so the
# later steps run in a second make that reads it
.PHONY: eco eco-src eco-synth eco-registers eco-layout eco-gds eco-equiv eco-timing eco-report
eco-src: $(ECO_DIR)/cluster.json

eco: eco-src
	$(MAKE) --no-print-directory eco-layout eco-gds eco-equiv eco-timing eco-report

ifneq ($(wildcard $(ECO_DIR)/cluster.json),)
ECO_RTL := $(call design_files,$(ECO_DIR)/cluster.json)
endif

# ==============================================================================
# Synthesis of the patched cluster
# ==============================================================================

$(ECO_DIR)/stamps/synth.sum: $(ECO_RTL) $(SYNTH_SCRIPT) $(ECO_SDC) $(cluster_LIBS) ECO_FORCE
	$(call stamp,,$(SYNTH_EFFORT) $(DONT_USE))

$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.sum
	$(call synthesize,$(ECO_DIR),$(cluster_TOP),$(ECO_RTL),$(cluster_MACROS),$(ECO_SDC),$(cluster_LIBS))

eco-synth: $(ECO_DIR)/synth.v

# ==============================================================================
# Changed registers
# ==============================================================================

# Both netlists' register cones, compared by function
ECO_CELL_LIBS = $(filter-out $(SRAM_LIBS) $(TILE_VIEWS)/%,$(cluster_LIBS))
ECO_MACRO_LEFS = $(SRAM_LEFS) $(cluster_LEFS)

$(ECO_DIR)/changes.tsv: $(BUILD)/cluster/synth.v $(ECO_DIR)/synth.v flow/eco_registers.py flow/eco_netlist.py \
    tools/cone_miter.abc $(ECO_REMOVED)
	python3 flow/eco_registers.py --old $(BUILD)/cluster/synth.v --new $(ECO_DIR)/synth.v \
	  --libs "$(ECO_CELL_LIBS)" --macro-lefs "$(ECO_MACRO_LEFS)" --clocks "$(cluster_CLOCKS)" \
	  --removed "$(ECO_REMOVED)" --prover "$(CONE_PROVER)" --work $(ECO_DIR)/miter \
	  --out $@ --summary $(ECO_DIR)/changes.txt

eco-registers: $(ECO_DIR)/changes.tsv

# The summary is written with the table; under -j the record asks for it
# before the table's rule has run
$(ECO_DIR)/changes.txt: $(ECO_DIR)/changes.tsv ;

# ==============================================================================
# ECO stage on the routed cluster
# ==============================================================================

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/changes.tsv flow/eco_cones.py flow/eco_netlist.py
	python3 flow/eco_cones.py --old $(BUILD)/cluster/synth.v --new $(ECO_DIR)/synth.v --changes $< \
	  --libs "$(ECO_CELL_LIBS)" --macro-lefs "$(ECO_MACRO_LEFS)" --out $@

ECO_ENV = LEVEL=cluster BUILD_DIR=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
          TILE_VIEWS=$(TILE_VIEWS) ECO_START=$(BUILD)/cluster/6_final.odb ECO_CONES=$(ECO_DIR)/cones.tcl

# The chain record is written by the cluster's flow on the way to its final
# database
$(BUILD)/cluster/scan_chains.tsv: $(BUILD)/cluster/6_final.odb ;

$(ECO_DIR)/stamps/eco.sum: $(BUILD)/cluster/6_final.odb $(BUILD)/cluster/scan_chains.tsv $(ECO_DIR)/cones.tcl \
    $(ECO_SDC) $(cluster_FLOW) flow/eco_cluster.tcl flow/net_walk.tcl ECO_FORCE
	$(call stamp)

$(ECO_LAYOUT)/final.odb: $(ECO_DIR)/stamps/eco.sum
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	$(ECO_ENV) $(PNR_RUN) flow/eco_cluster.tcl > $(ECO_LAYOUT)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/eco.log; exit 1; }
	@cat $(ECO_LAYOUT)/reports/eco_final.txt

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.sdc: $(ECO_LAYOUT)/final.odb

eco-layout: $(ECO_LAYOUT)/final.odb

# ==============================================================================
# Timing of the ECO layout
# ==============================================================================

# The sign-off timer, one corner a session, as the frozen flow reads its
# routed stages, and the clock arrival at the new registers
ECO_TIMING_ENV = LEVEL=cluster BUILD_DIR=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
                 TILE_VIEWS=$(TILE_VIEWS) STAGE=eco_final TIMING_LAYOUT=final

define eco_corner
	$(ECO_TIMING_ENV) TIMING_CORNER=$(1) $(TIMER_RUN) flow/timing.tcl > $(ECO_LAYOUT)/logs/eco_final_$(1).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/eco_final_$(1).log; exit 1; }
endef

$(ECO_LAYOUT)/reports/eco_timing.txt: $(ECO_LAYOUT)/final.odb flow/timing.tcl flow/eco_clock.tcl
	$(call eco_corner,slow)
	$(call eco_corner,fast)
	$(ECO_TIMING_ENV) TIMING_CORNER=slow $(TIMER_RUN) flow/eco_clock.tcl > $(ECO_LAYOUT)/logs/eco_clock.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/eco_clock.log; exit 1; }
	cp $(ECO_LAYOUT)/reports/eco_final.txt $@

eco-timing: $(ECO_LAYOUT)/reports/eco_timing.txt

# ==============================================================================
# Equivalence of the ECO netlist with the patched RTL
# ==============================================================================

$(ECO_LAYOUT)/equiv.ok: $(ECO_LAYOUT)/final.v $(ECO_RTL) $(ECO_DIR)/synth.v tools/equiv.yaml tools/eq_netlist.py tools/tools.mk
	$(call equiv_check,$(ECO_DIR),$(cluster_TOP),$<,$(cluster_MACROS),$(ECO_RTL),$(cluster_CLOCKS),$(EQUIV_LIBS),$(cluster_RESETS))
	touch $@

eco-equiv: $(ECO_LAYOUT)/equiv.ok


# ==============================================================================
# GDS and picture
# ==============================================================================

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py $(cluster_GDS)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd out_file=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(abspath $(cluster_LEFS))" \
	  -rd gds_files="$(CELL_GDS) $(cluster_GDS)" > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

$(ECO_LAYOUT)/reports/eco.png: $(ECO_LAYOUT)/final.odb flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_LAYOUT)/final.def IMAGE_ADDED=$(ECO_LAYOUT)/added.txt \
	IMAGE_FILE=$@ IMAGE_DETAIL=$(ECO_LAYOUT)/reports/eco_detail.png \
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(cluster_LEFS)" \
	  openroad -no_init -exit flow/eco_image.tcl > $(ECO_LAYOUT)/logs/image.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/image.log; exit 1; }

eco-gds: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/eco.png

# ==============================================================================
# Record
# ==============================================================================

$(ECO_DIR)/report.txt: $(ECO_LAYOUT)/reports/eco_timing.txt $(ECO_DIR)/changes.txt flow/eco_report.py
	python3 flow/eco_report.py --eco $(ECO_DIR) --start $(BUILD)/cluster --out $@

eco-report: $(ECO_DIR)/report.txt

# Picture for the documents
doc/cluster_eco_layout.png: $(ECO_LAYOUT)/reports/eco.png
	cp $< $@
