# IF partition sign-off at the specification's grade, 137.5 MHz
include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
design = "designs/canceller.json"

# Modes. The core clock's modes take the grade's period and scan_in budget,
# which the constraints read as variables; shift keeps its own clocks.
[[mode]]
name = "func"
sdc = ["constraints/canceller/func.sdc"]
vars = { CORE_PERIOD_NS = "7.2727", SCAN_IN_BUDGET_NS = "2.8" }

[[mode]]
name = "shift"
sdc = ["constraints/canceller/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/canceller/capture.sdc"]
vars = { CORE_PERIOD_NS = "7.2727", SCAN_IN_BUDGET_NS = "2.8" }

[[mode]]
name = "bist"
sdc = ["constraints/canceller/bist.sdc"]
vars = { CORE_PERIOD_NS = "7.2727", SCAN_IN_BUDGET_NS = "2.8" }

# A scan segment enters from the top's lockup latch, which opens on the falling
# edge, after a hop of up to 2.2 mm (u_if3): 0.6 + 1.1 + 0.7 = 2.4 ns after the
# falling edge, given 2.8 ns. The partition keeps 0.6 ns at 137.5 MHz to its
# first scan flop beside the pin, and 16 ns in shift.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.8]

# The partition's power at this grade (specification, Power)
[[goal]]
figure = "power_mw"
max = 44.0
