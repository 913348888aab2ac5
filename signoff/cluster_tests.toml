# ------------------------------------------------------------------------------
# cluster_tests.toml : cluster benches beside the locked ones
# ------------------------------------------------------------------------------

# ==============================================================================
# Watchdog
# ==============================================================================

# The watchdog's races and resets that the locked bench leaves out. The run
# +test=saturation holds a BARRIER past 2^20 cycles and takes about 50 s
# alone, so it is run by hand and not listed here.
[[extra_bench]]
top      = "cgra_watchdog_tb"
files    = ["tb/cgra_tb_pkg.sv", "tb/cgra_watchdog_tb.sv"]
plusargs = ["+test=reported_once", "+test=report_completion", "+test=core_reset_window",
            "+test=late_report", "+test=dropped_command"]
