# Top-level sign-off at the 150 MHz grade, on the same layout
include = ["signoff/grouper.limits.toml", "signoff/grouper.common.toml"]
design = "designs/grouper_150.json"

# Modes. The core clock's modes take the grade's period; shift keeps its own
# clocks.
[[mode]]
name = "func"
sdc = ["constraints/grouper/func.sdc"]
vars = { CORE_PERIOD_NS = "6.6667" }

[[mode]]
name = "shift"
sdc = ["constraints/grouper/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grouper/capture.sdc"]
vars = { CORE_PERIOD_NS = "6.6667" }

[[mode]]
name = "bist"
sdc = ["constraints/grouper/bist.sdc"]
vars = { CORE_PERIOD_NS = "6.6667" }

# The hardened partitions, counted with the partition's own sign-off run at
# this grade. Without the report the top would take the newest run of the
# same GDS, whichever grade it was, and count its power and supply current.
[[macro]]
name = "canceller"
lef = "$views/canceller.lef"
gds = "$block/6_final.gds"
lib = { slow = "$views/canceller_slow.lib", typical = "$views/canceller_typ.lib", fast = "$views/canceller_fast.lib" }
report = "build/signoff/canceller_150/report.json"

# The grade's clock, and the power of the top with its partitions at it
[[goal]]
figure = "period_ns"
max = 6.6667

[[goal]]
figure = "power_mw"
max = 231.0
