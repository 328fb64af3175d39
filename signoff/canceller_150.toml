# IF partition sign-off at the 150 MHz grade, on the same layout
include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
design = "designs/canceller_150.json"

# Modes. The core clock's modes take the grade's period and scan_in budget,
# which the constraints read as variables; shift keeps its own clocks.
[[mode]]
name = "func"
sdc = ["constraints/canceller/func.sdc"]
vars = { CORE_PERIOD_NS = "6.6667", SCAN_IN_BUDGET_NS = "2.5" }

[[mode]]
name = "shift"
sdc = ["constraints/canceller/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/canceller/capture.sdc"]
vars = { CORE_PERIOD_NS = "6.6667", SCAN_IN_BUDGET_NS = "2.5" }

[[mode]]
name = "bist"
sdc = ["constraints/canceller/bist.sdc"]
vars = { CORE_PERIOD_NS = "6.6667", SCAN_IN_BUDGET_NS = "2.5" }

# The scan_in budget at 150 MHz. The top's side is the same hop as at
# 137.5 MHz, 2.4 ns after the falling edge; the half period is 3.333 ns, and
# 3.333 - 0.218 (setup uncertainty) - 0.6 (the partition's part, as at
# 137.5 MHz) = 2.5 ns (specification, Sizes and margins).
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.5]

# The grade's clock and the partition's power at it (specification, Power)
[[goal]]
figure = "period_ns"
max = 6.6667

[[goal]]
figure = "power_mw"
max = 48.0
