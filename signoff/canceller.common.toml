# IF partition sign-off: the part that both grades share, on one layout.
# signoff/canceller.toml (137.5 MHz) and signoff/canceller_150.toml (150 MHz)
# include it with the locked limits, and add the modes and the scan_in budget
# of their grade.
[vars]
build = "build/canceller"
results = "build/canceller/orfs/results/ihp-sg13g2/canceller/base"

[files]
synth = "$build/synth/canceller.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Power over the workload's window, as the bench prints it. The run's start
# and its drain carry no traffic, so the whole run gives about a sixth of the
# full-rate power.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/grouper_tb_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The partition's own bench drives its ports directly, where the top's
# registers and reset synchronizers hide the edge at which the partition
# leaves reset.
[[extra_bench]]
top = "canceller_tb"
files = ["tb/grouper_tb_pkg.sv", "tb/canceller_tb.sv"]
plusargs = ["+test=reset_release"]

# Port budgets
#
# Each budget is the part of the core period that the top uses outside the
# partition, taken at the slow corner with the 5% derate:
#
#   top register clock to output           0.5 ns
#   lockup latch gate to output            0.6 ns
#   top register setup                     0.2 ns
#   buffered route on Metal3 to Metal5     0.5 ns per mm
#   clock skew between the two levels      0.7 ns (the specification's limit)
#
# The bins come from top registers beside the west pins, within about 150 um:
# 0.5 + 0.1 + 0.7 = 1.3 ns, rounded up to 1.5 ns. The partition keeps 5.55 ns
# after the setup uncertainty, for a path that ends on its input register.
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 1.5]

# The cleaned bins go to top registers beside the east pins, within about
# 300 um: 0.15 + 0.2 + 0.7 = 1.05 ns, rounded up to 1.5 ns.
[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 1.5]

# Settings and BIST commands come from registers in the south strip, by the
# east strip and a channel, about 3 mm: 0.5 + 1.5 + 0.7 = 2.7 ns. Half the
# period, 3.6 ns, leaves the top 0.9 ns for detours and the partition 3.45 ns
# to the registers at its pins.
[[timing.port]]
name = ["cfg_*", "bist_en*", "bist_cmd*"]
input_ns = [0.0, 3.6]

# Status goes back the same way: 1.5 + 0.2 + 0.7 = 2.4 ns, given 3.6 ns.
[[timing.port]]
name = ["stat_frame_err", "bist_fail*"]
output_ns = [0.0, 3.6]

# A segment leaves from the partition's own lockup latch into a rising-edge top
# flop after the same hop: 1.1 + 0.2 + 0.7 = 2.0 ns, given 2.4 ns.
[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.4]

# Drivers and loads as at the top's ports
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode the reset pin bypasses its synchronizer, and the tester holds it steady around every clock pulse"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops, stitches the eight segments to the scan ports and ends each on a lockup latch"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches end every scan segment that leaves the partition"
