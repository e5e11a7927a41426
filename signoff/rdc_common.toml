# Modes, ports, crossings and exceptions of rdc, shared by the base level and its ECO levels

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/rdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rdc_shift.sdc"]

# In shift the tester drives and strobes the functional pins and the shift
# enable against tclk. The specification gives them no budget in this mode, so
# we hold them to the 3 ns that the shift constraints use.
[[timing.port]]
name = ["afe_*", "det_*", "fmt_*", "ahb_*", "irq", "sclk_rst_n", "hclk_rst_n", "refclk_rst_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The scan ports carry nothing in function, where they keep half an sclk
# period so that the chain ends stay constrained, and the tester drives and
# strobes them within 3 ns of tclk in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to the next"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a slave of single-word registers has no use for, as the interface lists them: burst and protection, and htrans[0], since NONSEQ and SEQ are both transfers and IDLE and BUSY both are not"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.h_answer", "u_bridge.h_clear", "u_bridge.h_down", "u_bridge.h_request", "u_bridge.s_acknowledge", "u_bridge.s_answer", "u_bridge.s_clear", "u_bridge.s_down", "u_bridge.s_event_toggle", "u_bridge.u_sync_adapt.d", "u_bridge.u_sync_capture.d", "u_bridge.u_sync_gate_open.d", "u_zone_counter.h_answer", "u_zone_counter.h_run", "u_zone_counter.r_busy", "u_zone_counter.r_clear", "u_zone_counter.r_down", "u_zone_counter.r_open", "u_zone_counter.s_done", "u_zone_counter.s_last"]
reason = "handshake flags, toggles and the static CTRL bits, each into a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["sclk_rst_n", "hclk_rst_n", "refclk_rst_n"]
reason = "each reset pin meets the two-flop synchronizer of its own domain, and the bridge takes the other domain's pin through one of its own"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.h_addr", "u_bridge.h_write", "u_bridge.h_wdata"]
reason = "request held in hclk registers from the toggle of h_request until the acknowledge; the sclk side loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["h_rsp_rdata", "h_rsp_error"]
reason = "response held in sclk registers from the acknowledge toggle until the next request; the hclk side takes it when the synchronized acknowledge ends the outstanding access"

[[crossing]]
scheme = "qualified"
from = ["u_zone_counter.s_count"]
reason = "zone count held in sclk registers once the window has closed; hclk reads it after the synchronized done flag"

[[crossing]]
scheme = "qualified"
from = ["u_zone_counter.h_window_held"]
reason = "window length held in hclk registers while a measurement runs; refclk loads it on the synchronized run flag"
