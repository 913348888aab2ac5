# ------------------------------------------------------------------------------
# checks.mk : simulator command lines of the project's own checks
# ------------------------------------------------------------------------------

# The scripts in scripts/ read these templates through 'make print-NAME' and
# fill in the fields in braces, so that they name no tool themselves. Their
# targets, and CI's, stand in scripts/checks.mk.

include scripts/checks.mk

# ==============================================================================
# Simulation
# ==============================================================================

# Four-state RTL run from unknown registers
FOUR_STATE_SIM = poppy sim --threads 1 --build-threads 4 --seed 1 --top {top} -f {filelist}

# Netlist run with the kit cell models, without specify blocks
SCAN_SHIFT_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify --top {top} -f {filelist}

# Bench run with a second top that dumps one window of activity
POWER_SIM = poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify --top {top} --top {window} -f {filelist}

# ==============================================================================
# Queries
# ==============================================================================

print-%:
	@echo '$($*)'
