# Top-level sign-off at the specification's grade, 137.5 MHz
include = ["signoff/grouper.limits.toml", "signoff/grouper.common.toml"]
design = "design.json"

# Modes. The core clock's modes take the grade's period; shift keeps its own
# clocks.
[[mode]]
name = "func"
sdc = ["constraints/grouper/func.sdc"]
vars = { CORE_PERIOD_NS = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/grouper/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grouper/capture.sdc"]
vars = { CORE_PERIOD_NS = "7.2727" }

[[mode]]
name = "bist"
sdc = ["constraints/grouper/bist.sdc"]
vars = { CORE_PERIOD_NS = "7.2727" }

# The hardened partitions, counted with the partition's own sign-off run at
# this grade. Without the report the top would take the newest run of the
# same GDS, whichever grade it was, and count its power and supply current.
[[macro]]
name = "canceller"
lef = "$views/canceller.lef"
gds = "$block/6_final.gds"
lib = { slow = "$views/canceller_slow.lib", typical = "$views/canceller_typ.lib", fast = "$views/canceller_fast.lib" }
report = "build/signoff/canceller/report.json"

# Power of the top with its partitions at this grade (specification, Power)
[[goal]]
figure = "power_mw"
max = 212.0
