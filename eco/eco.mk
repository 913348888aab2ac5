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

# ==============================================================================
# Patched sources
# ==============================================================================

$(ECO_DIR)/stamps/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) flow/eco_design.py FORCE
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
.PHONY: eco eco-src eco-synth eco-registers
eco-src: $(ECO_DIR)/cluster.json

eco: eco-src
	$(MAKE) --no-print-directory eco-registers

ifneq ($(wildcard $(ECO_DIR)/cluster.json),)
ECO_RTL := $(call design_files,$(ECO_DIR)/cluster.json)
endif

# ==============================================================================
# Synthesis of the patched cluster
# ==============================================================================

$(ECO_DIR)/stamps/synth.sum: $(ECO_RTL) $(SYNTH_SCRIPT) $(ECO_SDC) $(cluster_LIBS) FORCE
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
