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

# ==============================================================================
# Chain FIRE order
# ==============================================================================

# Tiles 0 and 1 form a reduction chain whose rows wait in every FIFO before
# any FIRE. Tile 1's FIRE follows tile 0's after 0 to 12 NOPs, so that
# tile 0's first totals may reach tile 1 first, and must still start its
# run (interface specification, sections 5.6, 6.2, 6.3 and 6.6). Each run
# also takes tile 1 first and a single FIRE command as controls, and checks
# the chain totals against the sums of the operands.
[[extra_bench]]
top      = "cgra_chain_fire_tb"
files    = ["tb/cgra_tb_pkg.sv", "tb/cgra_chain_fire_tb.sv"]
plusargs = ["+test=late_fire", "+test=late_fire_single", "+test=late_fire_long",
            "+test=late_fire_segments"]

# ==============================================================================
# Window flags across a core reset
# ==============================================================================

# core_rst_n falls 0 to 12.75 core cycles after net_wr_ready rises for the
# beat that lets a NOTIFY start, and WINDOW_FLAGS must keep the flags of the
# run before it whether the NOTIFY is counted or dropped (interface
# specification, sections 2 and 4.3). A clean NOTIFY after the resets must
# still load the flags of its own run.
[[extra_bench]]
top      = "cgra_notify_reset_tb"
files    = ["tb/cgra_tb_pkg.sv", "tb/cgra_notify_reset_tb.sv"]
plusargs = ["+test=notify_reset"]

# ==============================================================================
# A CMD_HI write cut by ahb_hresetn
# ==============================================================================

# ahb_hresetn falls between the second and third edges of a CMD_HI write's
# data phase, before the edge at which the write would take effect, and is
# held 2 to 6 cycles: the STORE that it carries must send no beat, and the
# same work pushed again must send exactly one (interface specification,
# sections 2 and 4.1; integration notes, section 3.4). Controls: the write
# whole, a reset one cycle earlier, and resets after the write took effect,
# whose command runs or is dropped.
[[extra_bench]]
top      = "cgra_ahb_reset_cut_tb"
files    = ["tb/cgra_tb_pkg.sv", "tb/cgra_ahb_reset_cut_tb.sv"]
plusargs = ["+test=cut", "+test=cut_controls"]
