# Top-level sign-off: the part that both grades share, on one layout.
# signoff/grouper.toml (137.5 MHz) and signoff/grouper_150.toml (150 MHz)
# include it with the locked limits, and add the modes, the partition's run
# and the goals of their grade.
# The top's DRC runs on the whole die with the partitions merged in, well
# past the stock time-outs
patience = 4

[vars]
build = "build/grouper"
results = "build/grouper/orfs/results/ihp-sg13g2/grouper/base"
block = "build/canceller/orfs/results/ihp-sg13g2/canceller/base"
views = "build/canceller/views"

[files]
synth = "$build/synth/grouper.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Power over the workload's window, as the bench prints it. The run's start
# and its drain carry no traffic, so the whole run gives a fraction of the
# full-rate power. The supply taps of the chip grid are three per rail on
# the north bus and three on the south bus, outside the keep-out, each at the
# end of a 20 um finger at the die's edge. The two source lists are copied
# from the file that flow/grouper/straps.tcl writes at the floorplan
# (power_sources.toml in the top's build folder); check-floorplan-grouper
# fails if they differ from it.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [["TopMetal2", 540.04, 2552.62], ["TopMetal2", 1560.04, 2552.62], ["TopMetal2", 2580.04, 2552.62], ["TopMetal2", 550.04, 17.78], ["TopMetal2", 1675.04, 17.78], ["TopMetal2", 2770.04, 17.78]]
sources.VSS = [["TopMetal2", 505.04, 2552.62], ["TopMetal2", 1525.04, 2552.62], ["TopMetal2", 2545.04, 2552.62], ["TopMetal2", 585.04, 17.78], ["TopMetal2", 1710.04, 17.78], ["TopMetal2", 2805.04, 17.78]]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/grouper_tb_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Control port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_frontend.req_toggle"]
reason = "the request toggle, taken by the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_frontend.hold_write", "u_ctl_frontend.hold_addr", "u_ctl_frontend.hold_wdata"]
reason = "direction, address and data are held from the toggle until the core's synchronized request takes them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_core.done_toggle"]
reason = "the completion toggle, taken by the front end through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_core.reply_rdata", "u_ctl_core.reply_err"]
reason = "read data and error are held from the completion toggle until the front end's synchronized completion takes them"

# TAP crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle"]
reason = "the BIST start toggle from Update-DR, taken by the controller through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mask"]
reason = "the macro mask is held from the start toggle until the controller's synchronized start takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.finished"]
reason = "the finished flag, taken by the TAP through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.status"]
reason = "the controller loads the done and fail bits at the clk edge that raises the finished flag; Capture-DR takes them only while the TAP's two-flop copy of the flag is high, at least one tck period after the flag was caught, and the path is bounded to one core period"

# Scan hops into the partitions
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_if*"]
reason = "a lockup latch of the other scan clock feeds a partition's scan input, which reaches only the scan data pin of the partition's first chain flop; scan data moves only in shift mode, where the tester drives all three clocks as one"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "prst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in test_mode each reset pin bypasses its synchronizers, and the tester holds it steady around every clock pulse"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_if*"]
modes = ["func", "bist"]
reason = "each partition releases rst_n through a two-flop synchronizer of its own, which the partition's sign-off checks as a reset crossing; here the partition is a macro, whose inside is not searched"

[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in every domain that it reaches; an assertion clears a toggle crossing's synchronizer and its copy at slightly different instants, and only a flop that the same link reset holds cleared compares them, so no order of the clears makes a request, a completion or a BIST start"

# The locked bench takes ID from the package, and has no run with BIST
# masks that leave partitions out while the streams go on. This directed
# bench adds both, with a sweep of 16 starts across the spectrum.
[[extra_bench]]
top = "bist_partial_tb"
files = ["tb/grouper_tb_pkg.sv", "tb/bist_partial_tb.sv"]
plusargs = ["+mask=0000F", "+mask=000F0", "+mask=80000", "+test=id", "+mask=80000 +starts=16"]

# The locked bench's host waits a cycle after ctl_ack falls. This directed
# bench raises each request as soon as it sees ctl_ack low, before the next
# pclk edge, as the interface allows, and expects every request acknowledged.
[[extra_bench]]
top = "ack_turnaround_tb"
files = ["tb/grouper_tb_pkg.sv", "tb/ack_turnaround_tb.sv"]
timescale = "1ns/1ps"

# The turnaround bench fails on a front end that returns from ACK to
# WAIT_IDLE, and waits there for ctl_req low
[[fault]]
name = "ack_wait_idle"
patch = "tests/faults/ack_wait_idle.patch"
command = "make sim-ack-turnaround"
says = "no acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_if*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops, stitches the top's segments to the scan ports and the partitions, and adds lockup latches"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches end every scan segment that leaves the top, and stand at each change of clock domain and each long hop"

# Coverage
[[coverage.exclude]]
module = "bist_controller"
text = ["default: begin"]
reason = "the state register holds only the seven codes of its type from reset on; the eighth code is reached only by scan shift"

[[coverage.exclude]]
module = "ctl_core"
text = ["default: begin"]
reason = "the state register holds only the three codes of its type from reset on; the fourth code is reached only by scan shift"

[[coverage.exclude]]
module = "ctl_frontend"
text = ["default: begin"]
reason = "the state register holds only the five codes of its type from reset on; the other three codes are reached only by scan shift"
