# ------------------------------------------------------------------------------
# cluster_common.toml : cluster sign-off settings shared by its layouts
# ------------------------------------------------------------------------------

# ==============================================================================
# Port budgets
# ==============================================================================

# Ports that the limits leave out, with the budgets of the cluster's
# functional constraints: chain 4 and scan_out on the bus clock's 1.0 ns,
# the core chains' inputs 100 ps, their outputs 300 ps. scan_en is a static
# input in the functional mode, bounded like the reset.

[[timing.port]]
name      = ["scan_in[4]", "scan_out[4]"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# The clock, the asynchronous reset and the static scan enable
[[timing.port]]
name      = ["core_clk", "core_rst_n", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"

# Shift mode: 20% of the 10 ns period outside every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable changes only between test patterns with the functional clocks quiet, and is held at 1 in shift mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_queue.read_gray*", "u_cmd_queue.write_gray*",
          "u_cmd_queue.core_request*", "u_cmd_queue.core_acknowledge*",
          "u_cmd_queue.ahb_request*", "u_cmd_queue.ahb_acknowledge*"]
reason = "command queue Gray pointers and clear handshakes, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_completion.request*", "u_completion.acknowledge*"]
reason = "NOTIFY completion request and acknowledge, a four-phase handshake through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_queue.storage*"]
reason = "command words, loaded into the core side only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_completion.notify_flags*"]
reason = "window flags, loaded only in the core cycle in which a NOTIFY's request rises (after the previous acknowledge has fallen) and not reset, so held through a core reset until the next request; loaded into the AHB side only with the synchronized completion"

[[crossing]]
scheme = "synchroniser"
from   = ["u_watchdog.limit_request*", "u_watchdog.limit_acknowledge*",
          "u_watchdog.stall_request*", "u_watchdog.stall_acknowledge*"]
reason = "watchdog limit and stall report handshakes, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_watchdog.limit_hold*"]
reason = "watchdog limit, held still from the request until the acknowledge returns and loaded into the core only when the synchronized request rises"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
          "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
          "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
          "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes ahb_haddr[11:0] only, takes every burst and protection alike and tells NONSEQ and SEQ from IDLE and BUSY by ahb_htrans[1] alone, as section 4.1 of the interface specification states"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
