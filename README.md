# Grouper-RFI

Grouper-RFI is the reference-antenna interference canceller of a VLBI back
end. For each of four IF channels it estimates, in every bin of every
256-bin spectrum, the complex weight that maps the reference antenna's bin onto
the main feed's, and subtracts the weighted reference from the main bin at one
bin per IF per clock. It is built in IHP SG13G2 at 137.5 MHz as a top level,
`grouper`, with four identical hardened IF partitions, `canceller`, 20 two-port
256x32 SRAMs, a request/acknowledge control port, March C− BIST of every
memory, an IEEE 1149.1 TAP and 32 scan chains. From release 1.4 on, the same
masks are also signed off with the core clock at 150 MHz, and release 1.5
adds a read-only `CLIP` register per IF, which counts the integrated bins
whose cleaned part lay at full scale, as a functional ECO of the routed top.

![Routed top level](runs/grouper_layout_small.png)

The routed top of releases 1.2 to 1.4 (3,339.84 by 2,570.40 um; releases
1.3 and 1.4 differ from 1.2 only in the wires of seven nets each): the four partitions
in rows, the residual memories along the south strip, the edge registers at
the west and east, the control corner at the south-east and the process
monitor's keep-out at the north-east corner. Cells are shaded by unit, and
the spare cell clusters are the grey bars on their grids
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

### Release 1.5 (in progress)

Release 1.5 adds the `CLIP` registers at 0x009 to 0x00C (doc/interface.rst,
Clip counters) and turns `ID` to 0x47524604, on release 1.4's routed top
and at both grades. The RTL change is three patches in `eco/` on release
1.4's sources (integrator, register file, top wiring), with the bench's
patch and its model of the counts (runs/eco3_bench.rst). The flow variant
`eco3` copies every new register with its fan-in cone from the patched
sources' synthesis into the routed top, edits the control core's reply
registers by hand, stitches the 128 new flops into the chains, puts them on
clock leaves chosen by their arrival, repairs the new nets alone, and
routes the changed nets alone in Metal1 to Metal4 with every other wire
held (runs/eco3_stage.rst, and the picture of the change's area in
[runs/grouper_eco3_area.png](runs/grouper_eco3_area.png)). No start cell
moved, was resized or removed; 969 cells stand on former fill sites.

The figures below come from `make signoff SIGNOFF_ARGS=--record` on a
clean clone of commit 9385086 (run `release_1_5`, record in
[runs/release_1_5.rst](runs/release_1_5.rst), figures in `runs/signoff.csv`
under `canceller`, `canceller_150` and `grouper_eco3`), which rebuilt the
five DEFs of releases 1.2 to 1.5 to the project's checksums (release 1.5:
92d889b2…) and gave SIGNOFF PASS for the partition at both grades and for
the revised top at 137.5 MHz. The 150 MHz top's whole sign-off in that run
had not ended when the session closed; its column comes from the checkout
on the same layout (run `eco3_150_slack` of the sign-off command, and
`make checks-eco3`, `checks-eco3-137.5` and `check-eco3-paths`).

| Target (specification) | Limit | Release 1.4, 137.5 / 150 MHz | Release 1.5, 137.5 MHz | Release 1.5, 150 MHz | Run |
|---|---|---|---|---|---|
| `ID` and `CLIP` through the control port | 0x47524604; `CLIP` as specified | 0x47524603; `CLIP` unmapped | 0x47524604; every bench run passes on the RTL and the routed netlist, and fails on release 1.4's | the same at 6.6667 ns | `make sim-eco3`, `sim-eco3-gate`, sign-off `bench`, `gatesim` |
| Equivalence with the patched sources' synthesis and RTL | proved | | 2,646 of 2,646 registers, 171 outputs, 1,572 macro inputs | the same layout | sign-off `equiv`, `rtl` (`release_1_5`) |
| Mutants, coverage on the patched sources | 85% / 70%; 90% | 30 of 30, 20 of 20; 100% | 30 of 30, 20 of 20; lines and branches 100% | not yet run | `release_1_5` |
| Existing top cells moved, resized, removed | none, fill aside | 0 | 0, 0, 0 (sign-off `frozen`); 1,605 fill cells taken off under new cells; 1,505 nets rerouted | the same layout | `release_1_5`, stage lists |
| Cells added | the stage's list, about 500 | 0 | 969 (128 flops, 8 clock gates, 451 logic, buffers, ties, hold and clock buffers) and 1,319 fill cells | the same layout | stage lists |
| Masks changed | base layers, Metal1 to Metal4; higher only on named nets | Metal1 to Metal4 | base layers, Metal1 to Metal4 and vias; Via4, Metal5, TopVia1, TopMetal1 on 127 named start nets whose upper wires were removed; TopVia2, TopMetal2 held | the same layout | sign-off `frozen`, `eco_nets.csv` |
| Setup, every mode, slow corner | at least 0 | partition +0.135 / +0.080 ns, top +0.554 / +0.024 ns | partition +0.135 ns, top +0.553 ns | partition +0.080 ns, top +0.017 ns | `release_1_5`, `eco3_150_slack` |
| Hold, every mode and corner | at least 0 | partition +0.048 ns, top +0.105 / +0.105 ns | partition +0.048 ns, top +0.057 ns | partition +0.048 ns, top +0.057 ns | `release_1_5`, `eco3_150_slack` |
| Paths at every sink of a changed clock net and every new register, flow timing | read before and after | | setup +0.713 → +0.729 ns, hold +0.118 → +0.068 ns | setup +0.107 → +0.123 ns, hold +0.118 → +0.068 ns | `check-eco3-paths` |
| Flat timing across the hierarchy | at least 0 | +0.543 / +0.031 ns, hold +0.051 ns | +0.543 ns, hold +0.051 ns | +0.018 ns, hold +0.051 ns | `checks-eco3-137.5`, `checks-eco3` |
| Skew of `clk` across the hierarchy | at most 0.7 ns | 0.315 ns | 0.571 ns (sign-off, the top's own registers: 0.578 ns) | the same | `checks-eco3`, `release_1_5` |
| Clock slew, typical corner | at most 150 ps | pass | 89.6 ps (the new gates through a buffer each) | the same layout | `release_1_5` |
| Scan chains; shift simulation | within 2%, hops within 150 um but at a latch; 32 of 32 | 353 to 355, 0.34% | 353 to 364 flops, 1.73%; every hop within 150 um; 32 of 32 | the same | `checks-eco3` |
| Four-state after reset | every `CLIP` 0, `ID` 0x47524604 | | pass | pass | `checks-eco3` |
| Partition power | at most 44.0 / 48.0 mW | 42.80 / 46.69 mW | 42.80 mW | 46.69 mW | `release_1_5` |
| Top power with partitions | at most 212 / 231 mW | 203.82 / 222.33 mW | 204.59 mW | not yet run | `release_1_5` |
| Static IR drop | top at most 1.0% | 0.439% / 0.479% | 0.386% VDD, 0.439% VSS | not yet run | `release_1_5` |
| DRC, LVS, antennas, router | clean | clean | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations; the changed nets routed alone with 0 violations | the same layout | `release_1_5` |
| Partition whole sign-off | SIGNOFF PASS, byte-equal to release 1.2 | PASS | SIGNOFF PASS, 28 checks; DEF f7989627… | SIGNOFF PASS, 28 checks | `release_1_5` |
| Top whole sign-off | SIGNOFF PASS | PASS at both grades | SIGNOFF PASS, 30 checks (`frozen`, `levels` with the 137.5 MHz partition run, goals) | not ended in the session | `release_1_5` |
| Hand-off read back | every view, the new scan chain definition | pass | `make handoff-eco3` read-back PASS (checkout), chains of 360 to 364 flops, standalone SDC of both grades | the same | checkout |

### Release 1.4

Release 1.4 adds a second grade of the core clock, 150 MHz, on the masks of
release 1.3, beside the specification's 137.5 MHz. At 150 MHz release 1.3's
layouts missed setup on three residual memory reads of the top and on the
partition's half-cycle `scan_in` paths, and nothing else
(runs/grade_150_released.rst). The partition keeps release 1.2's layout
byte for byte and is signed off at 150 MHz with a `scan_in` budget of its
own for that grade (2.5 ns against 2.8 ns). The top takes a second metal
revision on release 1.3's routed top: `u_mem_resid1`'s read clock moves
ahead of its leaf buffer, the collar register of `u_mem_resid3`'s bit 28
is clocked through a spare buffer, and `ID` turns to 0x47524603. Seven nets
are routed again in Metal1 to Metal4 (runs/metal_eco2.rst). Release 1.4 is
built from the sources of commit 857a448 and released as commit 0ac6805.
Its figures come from one `make signoff SIGNOFF_ARGS=--record` on a clean
clone of 857a448 (run
`release_1_4`, record in [runs/release_1_4.rst](runs/release_1_4.rst),
figures in `runs/signoff.csv` under `canceller`, `canceller_150`,
`grouper_eco2` and `grouper_eco2_150`), unless a row names another run. The
release 1.3 column gives the figures of run `release_1_3` (commit 7acedc8,
released as e614544), whose top is release 1.4's start. "Partition" is one
`canceller`.

| Target (specification) | Limit | Release 1.3, 137.5 MHz | Release 1.4, 137.5 MHz | Release 1.4, 150 MHz | Run (1.4) |
|---|---|---|---|---|---|
| `ID` through the control port, gate simulation of the final netlist | 0x47524603 | 0x47524602 | 0x47524603; the revision's bench fails on release 1.3's netlist on exactly the `ID` reads | 0x47524603 | `make sim-eco2-gate`, sign-off `gatesim`, runs/eco2_bench.rst |
| Cells added, removed, moved or resized, against the release before | none | 0, 0, 0 and 0 | 0, 0, 0 and 0 | the same layout | sign-off `frozen` |
| Masks changed, against the release before | Metal1 to Metal4 and their vias only, as few as the change needs | Metal1 to Metal3 and Via1, Via2 | Metal1 to Metal4 and Via1 to Via3; Via4 to TopMetal2 and the base layers unchanged | the same layout | sign-off `frozen`, runs/metal_eco2.rst |
| Nets rerouted | only the changed nets, as the ECO stage lists them | 7 | 7, the stage's whole list (5 rewired, 2 of them clock nets, 1 new, 1 spare tie net) | the same layout | sign-off `frozen` |
| Partition sources, database and views | byte-equal to release 1.2 | equal | equal (DEF f7989627…) | the same partition | `release_1_4` |
| Spares used, by region | counted, the rest held to the plan | south strip 2 | south strip 3: release 1.3's two and `spare_south_35_buf` in the clock of `u_collar_resid3.read_data[28]` (36.5 um from its load); the other 1,677 top spares unchanged | the same layout | `make checks-eco2` (spare check), spare table |
| Paths at the changed clock pins, flow timing (77 paths) | read before and after | | worst setup +0.544 → +0.699 ns; hold +0.138 → +0.131 ns | worst setup −0.062 → +0.093 ns | runs/metal_eco2.rst |
| Setup, slow corner, 5% OCV, every mode | slack at least 0 | partition +0.135 ns, top +0.554 ns | partition +0.135 ns, top +0.554 ns | partition +0.080 ns, top +0.024 ns | `release_1_4` |
| Hold, every corner and mode | slack at least 0 | partition +0.048 ns, top +0.105 ns | partition +0.048 ns, top +0.105 ns | partition +0.048 ns, top +0.105 ns | `release_1_4` |
| The three residual reads at 150 MHz, sign-off | slack at least 0 | −0.034, −0.015, −0.002 ns at 150 MHz | `host_rdata[5]` +0.728, `read_data[28]` +0.751, `host_rdata[10]` +0.759 ns | `host_rdata[5]` +0.122, `read_data[28]` +0.145, `host_rdata[10]` +0.153 ns | `release_1_4` |
| Flat timing across the hierarchy, max RC slow and min RC fast | slack at least 0 | top setup +0.543, hold +0.051 ns; partition +0.130, +0.051 ns | top +0.543, +0.051 ns; partition +0.130, +0.051 ns | top +0.031, +0.051 ns; partition +0.022, +0.051 ns | `make checks-eco2`, `checks-eco2-137.5`, `checks-canceller-150` |
| Skew per domain across the hierarchy, memory clock pins included | at most 0.7 ns | `clk` 0.315, `pclk` 0.015, `tck` 0.030 ns; partition 0.207 ns | as 1.3 | as 1.3 | `make checks-eco2` |
| Partition power, typical corner, workload window | at most 44.0 mW (137.5), 48.0 mW (150) | 42.80 mW | 42.80 mW | 46.69 mW | `release_1_4` |
| Top power with partitions, typical corner, workload window | at most 212 mW (137.5), 231 mW (150) | 203.82 mW | 203.82 mW (32.61 mW of its own, 4 × 42.80 mW) | 222.33 mW (35.56 mW of its own, 4 × 46.69 mW) | `release_1_4` |
| Static IR drop at the heavier workload (2% at 1.25 times, shared) | partition 0.6%, top 1.0% | partition 0.042% VDD, 0.037% VSS; top 0.385%, 0.439% | partition 0.042% VDD, 0.037% VSS; top 0.385%, 0.439% | partition 0.046% VDD, 0.041% VSS; top 0.420%, 0.479% | `release_1_4` |
| Workload against all-macro BIST, final netlists | heavier one drives the IR run | partition 38.98 against 18.42 mW; top 164.78 against 94.72 mW | partition 38.98 against 18.42 mW; not run on the second revision at this grade | partition 42.52 against 21.30 mW; top 179.74 against 109.02 mW; taps 185.25 of 185.00 mA per rail | `make checks-eco2`, `checks-canceller-150` |
| Cleaned bins per cycle, bin in to cleaned bin out, BIST through the TAP | at least 4.0, at most 8 cycles, under 50,000 cycles | 4.0, 7, 5,881 | 4.0, 7, 5,881 | 4.0, 7, 5,742 | bench, gate simulation, `release_1_4` |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks (29 in the checkout, lock included) | SIGNOFF PASS, 28 checks (29 in the checkout) | `release_1_4` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks (`frozen` and `levels` with the 137.5 MHz partition run among them) | SIGNOFF PASS, 30 checks (`levels` with the 150 MHz partition run, which each partition counts at 46.69 mW) | `release_1_4` |
| DRC, LVS, antennas, router markers | clean | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations, at both levels; strict antenna deck on the revised top 0 faults | 0 DRC markers, LVS matched, 0 antenna nets at both levels; the seven nets routed alone with 0 violations and 0 antenna faults; strict antenna deck on the second revision's merged GDS 0 faults | the same layout | `release_1_4`, `make checks-eco2 CHECKS_ECO2_TARGETS=check-antennas` |
| Scan chains, routed, and scan shift simulation | within 2% of the mean, no hop over 150 um but at a lockup latch; every chain | top 353 to 355 flops, 0.34%, 32 of 32; partition 0.23%, 8 of 8 | as 1.3 | as 1.3 | `make checks-eco2`, `release_1_4` |
| Four-state after reset, final netlists | no unknown control output, `ID` as released | 0 unknown, `ID` 0x47524602 | 0 unknown, `ID` 0x47524603 | the same | `make checks-eco2` |
| Top cells of its own, routed, spares and their ties aside | at most 19,400 | 19,311 (20,991 with 1,680 spare cells) | 19,311 (20,991, 3 spares used) | the same layout | spare table |
| Partition utilization, spares and ties counted | 51.5% to 52.5% | 52.36% | 52.36% | the same layout | `release_1_4` |
| Die area (goals) | partition at most 1,356,264 um2, top at most 8,584,725 um2 | met, unchanged | unchanged | unchanged | `release_1_4` |
| Whole design as placed | about 84,000 cells and 20 macros | 100,091 cells, 4,368 of them spares | 100,091 cells | the same | `release_1_4` |
| Mutants, all modules / control logic; line and branch coverage | at least 85% / 70%; 90% | 30 of 30 and 20 of 20; 100% and 100% | 30 of 30 and 20 of 20; 100% and 100% at both levels | 30 of 30 and 20 of 20; 100% and 100% at both levels | `release_1_4` |
| Hand-off views read back | every view | the revised top's files with the partition's of release 1.2 | the second revision's files with the partition's of release 1.2, standalone SDC of every mode at each grade, the spare table marking the spares of both revisions | standalone SDC of every mode at each grade | `make handoff-eco2`, `release_1_4` |

## Status

Release 1.5 is in progress and not yet released; release 1.4 (commit
0ac6805) stays the reference. The clean-clone run of 9385086 (run
`release_1_5`) signed off the partition at both grades and the functional
revision of the top at 137.5 MHz, with the five DEF checksums of the
project's build. In the checkout the 150 MHz top passed the sign-off
command's `slack` (+0.017 / +0.057 ns), the project's checks at 150 MHz
(tap currents aside, which read the 150 MHz IR run) and at 137.5 MHz, and
`make handoff-eco3` passed its read-back. `signoff lock` passes and
`signoff/pending` is empty. Commits after 9385086 add documents and run
records only.

Open in release 1.5, each with its reason:

- The 150 MHz top's whole sign-off (and so its power, IR and tap
  currents) and the project's checks in the clone had not ended when the
  session closed; the release bars (`--release`) were not run on release
  1.5, and no commit is named as release 1.5 yet.
- Via4, Metal5, TopVia1 and TopMetal1 change on 127 start nets that cross
  new cells on Metal1 or Metal2 and were routed again in Metal1 to Metal4,
  so those masks change beyond the plan's Metal1 to Metal4; the stage's list
  names each net with its layers before and after. Keeping their wires
  needs the new cells off them; a trial with placement blockages moved
  flops up to 130 um and broke the scan hop limit.
- The goals on cells added and removed and on nets rerouted are numbers in
  the configuration, set from the stage's lists by hand (the sign-off
  command counts 955 cells added and no fill removed, against the stage's
  969 cells and 1,605 fill cells).
- At 150 MHz the top keeps +0.017 ns of setup on `u_mem_resid3`'s reads
  (flat +0.018 ns on `read_data[0]`, 0.013 ns less than release 1.4
  although no clock net that reaches them took a sink; not traced).
- Skew of `clk` rose from 0.315 to 0.571 ns, within 0.7 ns; the new gated
  counter flops are the latest sinks.
- The stage's repair aims 0.4 ns above setup at 150 MHz to cover the gap
  between placement estimates and routes in the south-east corner, a
  figure read on this design, not derived. One cell was moved 1,280 um by
  the density spread and was not traced.
- duplicates: the final-stage recipe of `eco3` repeats that of `eco2` in
  `flow/grouper/grouper.mk`; the session set-up of
  `report_register_slack.tcl` repeats that of the other report scripts;
  two grid searches in `eco3_plan.py` share 7 lines; `make
  signoff-release-1.4` keeps the shape of `make signoff`.
- The bench checks reads during an integration against a window of the
  model's counts, since the interface bounds the count's latency only;
  restarts by `CLEAR` with clipped bins and port or TAP resets during a
  `CLIP` transfer are not run (runs/eco3_bench.rst).

Release 1.4 is commit 0ac6805, and it is signed off at both grades at both
levels. `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit 857a448 rebuilt the partition, release 1.2's top and release 1.3's
revision to their DEF checksums (f7989627…, 52c26abd…, a23886d4…), made the
second revision on release 1.3's top (DEF 8032ca71…, equal to the project's
build), and gave SIGNOFF PASS for the partition at 137.5 MHz and at 150 MHz
and then for the revised top at each grade, each top counting the
partition's run of its own grade. Every project check passed on the
partition at both grades and on the revised top at 150 MHz, with its tap
currents, and its flat timing at 137.5 MHz (run `release_1_4`, 140
minutes). `make handoff-eco2` passed its read-back in the same clone. In
the project's checkout, where the lock is compared, `signoff lock` passes,
and `signoff/pending` is empty. CI (`.ci/run` on a clean clone with an
empty HOME) passed on 535b36d in 15.5 minutes, on a5c7a2c in 13.1 minutes and on
7ffda0e in 15.6 minutes. Later commits change
only documents and run records.

Closed in release 1.4: the constraints of both levels take the core
period, and the partition's the `scan_in` budget, as variables that each
sign-off configuration and each make target of the project's checks set
(`flow/grades.mk`); a constraint file read without them stops. The layout
flow keeps 137.5 MHz and 2.8 ns, so `make` rebuilds releases 1.2 and 1.3
byte for byte. The partition has a configuration at each grade on the
same layout; the top's revision has one at each grade, each including the
locked limits and naming its own grade's partition run, so that each top
counts the partition's power and supply current at its own clock (review
row R42). The second metal ECO stage (flow variant `eco2`) works on
release 1.3's routed top by release 1.3's rules, rejects any net with
wiring on Via4 or above and any clock net that would exceed the kit's
fanout limit of 8 before it edits (both seen to fail on release 1.3's
database), and times every path at the changed clock pins at both grades
before and after. Release 1.4's patches and bench live in `eco/` on top
of release 1.3's. Review rows R42 to R46 give the faults that the plan
avoids and the checks that cover them.

How the sign-off command reads release 1.4's `[frozen]` table: the start is
release 1.3's routed DEF. The clock tree is not kept, because the revision
moves two of its sinks on purpose; the table says so in its reason, and the
skew across the hierarchy was measured again (unchanged, `clk` 0.315 ns).
The held layers are Via4 and up, as in release 1.3. The limit on nets
rerouted (7) is a number in the configuration, set from the stage's list
by hand.

Earlier releases stay buildable. `make` builds release 1.2's layouts,
release 1.3's revision and release 1.4's in turn. `make
signoff-release-1.3` signs off release 1.3 (the partition and the first
revision at 137.5 MHz), and `make signoff-release-1.2` release 1.2. Each
release can also be built from its own commit: clone the project, `git
checkout e614544` (release 1.3), `1fbb727` (release 1.2), `2bcca3f`
(release 1.1) or `5d1c82b` (release 1.0), and run `make signoff` (or `make`
for the layouts alone). In a clone beside the project the lock is not
compared. Of the locked files only the partition's limits changed after
release 1.0, to a die-area goal of 1,356,264 um2, which every release's
outline meets exactly.

Open, each with its reason:

- At 150 MHz the top keeps +0.024 ns of setup, on `u_mem_resid3` into
  `u_collar_resid3.read_data[18]`; the other reads of that memory lie
  within +0.04 ns, and flat timing reads the top at +0.031 ns. The
  revision closes the three reads that failed and no more, as the plan
  asks, so the grade has little margin on the fourth memory's reads.
- The flow's own extraction, which the ECO stage's table of changed paths
  uses, reads the residual reads about 0.03 ns worse than the sign-off
  command (`host_rdata[5]` −0.062 against −0.034 ns before the change),
  and the partition's `scan_out[6]` at 150 MHz +0.022 ns flat against
  +0.080 ns in sign-off, since the budget's reference register differs
  (runs/grade_150_released.rst). Both sides pass.
- The grades' numbers stand twice: in `flow/grades.mk` for the project's
  scripts and in the sign-off configurations, which cannot read make.
- Each metal ECO stage is written for its change. It finds its gates and
  nets by masters and connections and stops if the netlist is not as it
  expects, so a later revision needs edit steps of its own. The way it
  routes the changed nets alone was chosen from the sign-off command's
  notes; an incremental route of the whole database in the router was not
  tried against it.
- The limit on nets rerouted (7 in each revision's configuration) is set
  from the stage's list by hand.
- The spare check measures a used spare's distance to the farthest load of
  its output, the stage to the farthest design cell on any of its nets
  (release 1.4's buffer: 36.5 against 43.5 um). Both are printed, and
  neither is held to a limit. When two revisions list the same spare, the
  later list wins; no spare is listed twice so far.
- The project's clock slew check measures the clock-tree slew (at the top
  0.183 ns on `clk` at the slow corner) but has no limit to hold it to,
  since no constraint file sets one; the sign-off command's `clocks` check
  holds every clock pin to 150 ps at the typical corner, and passes.
- The sign-off command's release bars (`--release`) were not run on
  release 1.4; `make signoff` with `--record` was.
- The standalone SDCs of the hand-off do not name their grade in a header;
  the file name and the `create_clock` period do.
- duplicates: the final-stage recipes of the two revisions in
  `flow/grouper/grouper.mk`, the session set-up of
  `report_changed_clocks.tcl`, `report_endpoints.tcl` and
  `report_clocks.tcl`, and the gate search of the two connection scripts
  share 6 to 14 lines.
- The plan routes the signals between the east strip and the partitions
  along the channels and keeps spares out of them, so the router's 185
  repeaters in the channels lie up to 1,365 um from a cluster. The spare
  check reports them apart and does not hold them to the 150 um (review
  row R31). A metal-only change on such a route takes spares at the
  channel's ends.
- The plan estimated 35 to 40 top clusters; the reach rule needs 105
  (review row R30), 1,680 cells of 21,147 um2.
- At a release, the partition's bar on mutants counts the top's bench
  alone: 29 of 30 (above the bar of 85%). The thirtieth, the reset
  synchronizer's bypass, is caught only by the partition's own bench at its
  ports. At the release bars the sign-off command leaves the kit's extra
  DRC rules out for a block of this size; they ran clean in runs
  `release_1_2` and `release_1_3`.
- Metal density is not checked (sign-off reports it as left out), because
  the layout carries fill cells but no metal fill, which is left to the
  chip's fill step. DRC and LVS take the memories as black boxes, and the
  top's take the partitions as black boxes (each passed on its own).
- Partition utilization is 52.36%, near the top of the band of 51.5% to
  52.5%. Repair at the RC corners added about 5,000 um2 and the spares
  8,459 um2; the cap and slew margins were lowered to 5% to make room
  (runs/canceller_repair_margins.rst and the commit that lowered them).
- The top's own cells, spares aside, are 19,311 against the target of
  19,400; the tree of both cell families has 165 more cells than release
  1.1's.
- Global routing ends with 2 tracks over on 2 gcell edges of the top and 1
  track on 1 edge of the partition; detailed routing leaves no violation
  at either level.
- As placed, the design is 100,091 routed cells, 95,723 without spares,
  14% above the specification's estimate of about 84,000.
- The layer capacitance fits and the margins of each level rest on one or
  two layouts of a branch (runs/top_repair_margins.rst,
  runs/canceller_repair_margins.rst).
- With both cell families the tree builder warns that two clock paths of
  the top differ by 17 cells, one over a limit it names for a stricter
  mode; sign-off's clock, slack and skew checks pass (tools/README.rst).
- The standalone SDCs give the port budgets against a named register pin
  (`-reference_pin`), since one number cannot hold at both corners.
- The top's Liberty views carry no on-chip variation; apply the chip's
  derates to them. The top's model has no arc at `scan_en` or `test_mode`,
  which are static in operation.
- The four integrators and their collars are written out one by one in
  `rtl/grouper.sv`, and the four partition memories in `rtl/canceller.sv`,
  rather than in generate loops.

## Using the repository

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
TAP instructions are in [doc/interface.rst](doc/interface.rst), the notes
for chip integration in [doc/integration.rst](doc/integration.rst), and the
design review is [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/), with the table of runs in `runs/runs.csv`
and the last sign-off figures in `runs/signoff.csv`.

| Command | What it does |
|---|---|
| `make` | both levels from the sources to GDS: the partition, its abstract and timing views, release 1.2's top, release 1.3's revised top (`build/grouper/orfs/results/ihp-sg13g2/grouper/eco/`), release 1.4's (`.../eco2/`), then release 1.5's (`.../eco3/`) |
| `make signoff` | release 1.5: every layout to GDS, the sign-off command on the partition at 137.5 and 150 MHz and then on the functional revision at each grade, then the project's checks on the partition at both grades and on the functional revision, and its table of paths at the changed clock nets |
| `make signoff-release-1.4` | release 1.4 (the partition and the second metal revision at both grades), with its checks |
| `make gds-grouper-eco3`, `make signoff-grouper-eco3`, `make signoff-grouper-eco3-150`, `make check-eco3-paths`, `make picture-grouper-eco3` | the functional revision of the top (plan, new cells, routing, final stage and GDS), the sign-off command on it at each grade, the table of paths at the changed clock nets before and after, and the picture of the change's area |
| `make checks-eco3`, `make checks-eco3-137.5`, `make handoff-eco3` | the project's checks on the functional revision at 150 MHz (every `CLIP` at 0 after reset, `ID` 0x47524604) and at 137.5 MHz, and its hand-off read back |
| `make eco3-sources`, `make synth-eco3`, `make sim-eco3`, `make sim-eco3-gate` | release 1.5's patched sources and bench under `build/eco3/src`, their synthesis at 150 MHz, every bench run (with `clip`) at both grades' periods, and the register runs in gate simulation of a netlist |
| `make signoff-release-1.3`, `make signoff-release-1.2` | release 1.3 (the partition and the first revision at 137.5 MHz) and release 1.2, each with its checks |
| `make gds-grouper-eco2`, `make signoff-grouper-eco2`, `make signoff-grouper-eco2-150` | the second metal revision of the top (ECO stage with the table of paths at the changed clock pins, final stage and GDS), and the sign-off command on it at each grade |
| `make signoff-canceller-150` | the sign-off command on the partition at 150 MHz |
| `make checks-eco2`, `make checks-eco2-137.5`, `make checks-canceller-150` | the project's checks on the second revision at 150 MHz, with its tap currents; its flat timing, skew and clock slew at 137.5 MHz; the partition's timing and power checks at 150 MHz |
| `make handoff-eco2` | release 1.4's hand-off with the partition's release 1.2 files and the standalone SDCs of both grades, read back, in `build/handoff_eco2/` |
| `make eco2-sources`, `make sim-eco2`, `make sim-eco2-gate` | release 1.4's patched register file and bench under `build/eco2/src`, every bench run on them at both grades' periods, and the `ID` runs in gate simulation of a netlist (the second revision's by default) |
| `make gds-grouper-eco`, `make signoff-grouper-eco`, `make checks-eco`, `make handoff-eco` | the same for release 1.3's revision |
| `make eco-sources`, `make sim-eco`, `make sim-eco-gate` | the same for release 1.3's patches |
| `make checks` | the project's own checks on both routed levels (four-state, scan shift, chains, spare cells, flat timing, skew, utilization, power, clock slew); `CHECKS_GRADE=150` times and simulates at 150 MHz |
| `make tap-current` | the current of each supply tap of the top, from its sign-off IR analysis |
| `make clock-gating` | the clock gates of each routed level, the flops behind them and their enable activity in the workload |
| `make check-antennas` | the kit's antenna deck, strict about the layer that joins a diode, on the top's merged GDS (about 15 minutes; not part of `make checks`) |
| `make handoff` | GDS, LEF, Liberty at three corners, timing and LVS netlists, SPEF at both extraction corners, a standalone SDC per mode and grade, the scan chains and the spare cell table of both levels, with the interface and integration documents, in `build/handoff/` |
| `make handoff-readback` | reads every hand-off view back in the tool that will use it |
| `make ci` | the test command: what CI runs (`.ci/run` installs what it needs and calls it) |
| `make sim` | all testbench runs under the simulator (`make sim-verilator` under Verilator, `make sim-ii1` at `UPDATE_II` = 1) |
| `make gds-canceller`, `make gds-grouper` | one level to GDS; `place-*`, `cts-*`, `global-route-*`, `route-*`, `eco-*` stop earlier |
| `make signoff-canceller`, `make signoff-grouper` | the sign-off command on one routed level |
| `make equivalence-canceller` | proves the routed partition equal to the RTL |
| `make check-floorplan-canceller`, `make check-floorplan-grouper` | floorplan, supply taps, scan targets and tie sharing of a placed level |
| `make congestion-grouper`, `make picture-grouper`, `make picture-canceller` | the top's congestion map and the layout pictures in runs/ |

`build/` holds every result and is not committed; make rebuilds it from the
committed files, and each stage runs again only when the content of its
inputs changes. The tools that the project needs are the installed sign-off
command `signoff`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
KLayout, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions, commands and the step each runs are given
in [tools/README.rst](tools/README.rst). The kit is IHP SG13G2 in
`$PDK_ROOT`.
