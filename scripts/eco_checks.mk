# ------------------------------------------------------------------------------
# eco_checks.mk : the project's own checks on a functional ECO's layout
# ------------------------------------------------------------------------------

ECO_FINAL     = $(BUILD)/eco/cluster
ECO_CHECKS    = $(CHECKS)/eco
ECO_CHECK_ENV = CHECK_LAYOUT=cluster-eco CHECK_OUT=$(ECO_CHECKS) PLATFORM_DIR=$(PLATFORM_DIR)

ECO_CHECK_TARGETS = check-eco-power-ratio check-eco-flat-timing check-eco-floorplan check-eco-chain-pins \
                    check-eco-scan-shift

.PHONY: $(ECO_CHECK_TARGETS)

# Flat timing against the tile views at SS, TT and FF
check-eco-flat-timing: eco $(addprefix $(BUILD)/tile/views/cgra_tile_,ss.lib tt.lib ff.lib)
	$(ECO_CHECK_ENV) $(PYTHON) scripts/check_flat_timing.py \
	  --cluster-netlist $(ECO_FINAL)/final.v --cluster-spef $(ECO_FINAL)/final.spef

check-eco-chain-pins: eco $(BUILD)/tile/views/cgra_tile.lef
	$(ECO_CHECK_ENV) $(PYTHON) scripts/check_chain_pins.py --def $(ECO_FINAL)/final.def

# Release 1.0's floorplan report, which the ECO keeps, and the ECO's chain
# record, which is release 1.0's with the new registers stitched in
check-eco-floorplan: eco
	$(ECO_CHECK_ENV) $(PYTHON) scripts/check_floorplan.py --level cluster --def $(ECO_FINAL)/final.def \
	  --chain-record $(ECO_FINAL)/scan_chains.tsv

# A pattern shifted through every chain of the ECO netlist, new registers
# included
check-eco-scan-shift: eco $(BUILD)/tile/final.def
	$(ECO_CHECK_ENV) $(PYTHON) scripts/check_scan_shift.py --level cluster \
	  --netlist $(ECO_FINAL)/final.v --def $(ECO_FINAL)/final.def

# The patched bench's idle and full-load runs on the ECO netlist
check-eco-power-ratio: eco $(BUILD)/tile/final.def
	$(ECO_CHECK_ENV) CHECK_DESIGN=$(BUILD)/eco/cluster.json $(PYTHON) scripts/check_power_ratio.py \
	  --cluster-netlist $(ECO_FINAL)/final.v --cluster-spef $(ECO_FINAL)/final.spef
