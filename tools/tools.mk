# ------------------------------------------------------------------------------
# tools.mk : commands, options and versions of the tools
# ------------------------------------------------------------------------------

# ==============================================================================
# Synthesis: gatesyn
# ==============================================================================

SYNTH          := gatesyn
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_EFFORT   ?= medium
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# ==============================================================================
# Place and route: laypnr, which takes OpenROAD's commands
# ==============================================================================

PNR            := laypnr
PNR_VERSION    := $(shell laypnr -version 2>/dev/null | head -1)
PNR_RUN         = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# Hooks that the flow's stages source at fixed points
export HOOK_BEFORE_CTS    := tools/hooks/before_cts.tcl
export HOOK_BEFORE_REPAIR := tools/hooks/before_repair.tcl
PNR_HOOKS      := $(HOOK_BEFORE_CTS) $(HOOK_BEFORE_REPAIR)

# ==============================================================================
# Simulation: Poppy
# ==============================================================================

SIM            := poppy
SIM_VERSION    := $(shell poppy --version 2>/dev/null | head -1)
SIM_RUN         = $(SIM) sim

# ==============================================================================
# Equivalence: eqcheck
# ==============================================================================

EQUIV          := eqcheck
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV_RUN       = $(EQUIV) --config

# ==============================================================================
# Cone miters of an ECO: ABC
# ==============================================================================

# Runs in the miter's folder, so the script is named by its full path
CONE_PROVER     = yosys-abc -f $(abspath tools/cone_miter.abc)

TOOL_VERSIONS   = $(SYNTH_VERSION) | $(PNR_VERSION) | $(SIM_VERSION) | $(EQUIV_VERSION)

# ==============================================================================
# Equivalence job
# ==============================================================================

comma := ,
space := $(subst ,, )

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder of the synthesis output, with the inputs one folder below. The
# synthesis stages name the black boxes without defining them, and are read
# as hints only once the boxes' stubs are appended.
# Arguments: level folder, top, netlist, black boxes, RTL, clocks, libraries,
# active-low resets
define equiv_check
	@mkdir -p $(1)/synth/inputs
	$(SYNTH) ref --top $(2) $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
	  $(foreach lib,$(7),--lib $(lib)) -o $(1)/synth/inputs/reference.v $(5) > $(1)/logs/9_equiv_reference.log 2>&1
	python3 tools/eq_netlist.py $(3) $(1)/synth/inputs/netlist.v scan_out
	rm -rf $(1)/synth/hints && cp -r $(1)/synth/stages $(1)/synth/hints
	for stage in $(1)/synth/hints/*.v; do cat $(1)/synth/inputs/reference.v.boxes >> $$stage; done
	sed -e "s|TOP|$(2)|g" \
	    -e "s|LIBRARIES|$(subst $(space),$(comma) ,$(foreach lib,$(7),'$(lib)'))|" \
	    -e "s|CLOCKS|$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))|" \
	    -e "s|RESETS|$(subst %, ,$(subst $(space),$(comma)%,$(foreach reset,$(8),'$(reset)':%0)))|" \
	    -e "s|^EXTRA|$(if $(word 2,$(6)),control_rule: off)|" tools/equiv.yaml > $(1)/synth/equiv.yaml
	cd $$(realpath $(1)/synth) && $(EQUIV_RUN) equiv.yaml > ../logs/9_equiv.log 2>&1 \
	  || { tail -20 ../logs/9_equiv.log; exit 1; }
	@tail -3 $(1)/logs/9_equiv.log
endef
