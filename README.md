# Grouper-RFI

Grouper-RFI is the reference-antenna interference canceller of a VLBI back
end. For each of four IF channels it estimates, in every bin of every
256-bin spectrum, the complex weight that maps the reference antenna's bin onto
the main feed's, and subtracts the weighted reference from the main bin at one
bin per IF per clock. It is built in IHP SG13G2 at 137.5 MHz as a top level,
`grouper`, with four identical hardened IF partitions, `canceller`, 20 two-port
256x32 SRAMs, a request/acknowledge control port, March C− BIST of every
memory, an IEEE 1149.1 TAP and 32 scan chains.

![Routed top level](runs/grouper_layout_small.png)

The routed top of releases 1.2 and 1.3 (3,339.84 by 2,570.40 um; release
1.3 differs from 1.2 only in the wires of seven nets): the four partitions
in rows, the residual memories along the south strip, the edge registers at
the west and east, the control corner at the south-east and the process
monitor's keep-out at the north-east corner. Cells are shaded by unit, and
the spare cell clusters are the grey bars on their grids
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

Release 1.3 is the first metal revision of the top: the `ID` register's low
byte becomes the mask revision number (0x01 for the masks of releases 1.0
to 1.2, 0x02 for release 1.3), and nothing else in the function, ports,
outline or targets changes. The change is made by the metal ECO stage on
release 1.2's routed top from two spare cells and one rewired gate input,
and only seven nets are routed again, in Metal1 to Metal3 (runs/metal_eco.rst).
The partition is release 1.2's, byte for byte. Release 1.3 is built from the
sources of commit 7acedc8. Its figures come from one `make signoff
SIGNOFF_ARGS=--record` on a clean clone of that commit (run `release_1_3`,
record in [runs/release_1_3.rst](runs/release_1_3.rst), figures in
`runs/signoff.csv` under `canceller` and `grouper_eco`), unless a row names
another run. The release 1.2 column gives the figures of run `release_1_2`
(commit ef47d26, released as 1fbb727), whose top is release 1.3's start.
"Partition" is one `canceller`.

| Target (specification) | Limit | Release 1.2 | Release 1.3 | Run (1.3) |
|---|---|---|---|---|
| `ID` through the control port, gate simulation of the final netlist | 0x47524602 | 0x47524601 | 0x47524602; the revision's bench fails on release 1.2's netlist on exactly the `ID` reads | `make sim-eco-gate`, sign-off `gatesim`, runs/eco_bench.rst |
| Cells added, removed, moved or resized | none | | 0, 0, 0 and 0 | sign-off `frozen`, `release_1_3` |
| Masks changed | Metal1 to Metal4 and their vias only, as few as the change needs | | Metal1, Via1, Metal2, Via2 and Metal3; Via4 to TopMetal2 and the base layers unchanged | sign-off `frozen`, runs/metal_eco.rst |
| Nets rerouted | only the changed nets, as the ECO stage lists them | | 7, the stage's whole list (3 rewired, 2 new, 2 spare tie nets) | sign-off `frozen`, `release_1_3` |
| Partition sources, database and views | byte-equal to release 1.2 | | equal (DEF f7989627…, LEF and Liberty views by SHA-256) | `release_1_3` |
| Spares used, by region | counted, the rest held to the plan | none | south strip 2 (a NAND2 and an inverter of cluster 36, 51.4 and 79.3 um from the design cells on their nets); the other 1,678 top spares unchanged | `make checks-eco` (spare check), spare table |
| Slack at the changed registers, flow timing | read before and after | `reply_rdata[1]` setup +1.615 ns slow, hold +0.383 ns fast (`[0]`) | +1.612 and +0.380 ns, 3 ps less | runs/metal_eco.rst |
| Spare clusters, every logic cell within 150 um (Manhattan) of a cluster of its own region | at each level | partition 42 clusters (672 cells), largest distance 149.4 um; top 105 clusters (1,680 cells), largest 147.3 um; 185 top repeaters in the channels not held (up to 1,365 um, see Status) | as 1.2; 2 top spares now used (row above) | `make checks-eco`, `release_1_3` |
| Partition utilization, spares and ties counted | 51.5% to 52.5% | 52.36% (spares 0.64 points) | 52.36%, unchanged | `release_1_3` |
| Partition power, typical corner, workload window | at most 44.0 mW | 42.80 mW | 42.80 mW | `release_1_3` |
| Top power with partitions, typical corner, workload window | at most 212 mW | 203.82 mW (32.61 mW of its own, 4 × 42.80 mW) | 203.82 mW | `release_1_3` |
| Top cells of its own, routed, spares and their ties aside | at most 19,400 | 19,311 (20,991 with 1,680 spare cells) | 19,311 (20,991 with 1,680 spare cells, 2 of them used) | spare table, `release_1_3` |
| Partition cells, routed | 36,000 (planned 18,000) | 19,775 with 672 spare cells (16,351 synthesized) | 19,775, unchanged | `release_1_3` |
| Repair margins, setup / hold | derived from the flow's agreement with sign-off | top 0.07 / 0.11 ns; partition 0.02 / 0.11 ns at sign-off's RC corners | unchanged; the revision runs no repair | runs/metal_eco.rst |
| Top `clk` insertion, slow / fast corner, partitions flat | near release 1.0's 1.96 to 2.41 ns slow | 2.151 to 2.466 / 0.896 to 1.063 ns | 2.151 to 2.466 / 0.896 to 1.063 ns | `make checks-eco`, `release_1_3` |
| Flops behind a clock gate, `clk` and `pclk` | banks of 4 or more that load on a minority of edges | partition 85.8%, top 64.1%; no gate in `tck`; spare flops counted apart | partition 85.8%, top 64.1%; no gate in `tck` | `make checks-eco` |
| Cleaned bins per cycle, four IFs at full rate | at least 4.0 | 4.0 | 4.0 | bench `workload`, `release_1_3` |
| Bin in to cleaned bin out | at most 8 cycles | 7 | 7 | bench `workload`, `release_1_3` |
| BIST of all 20 macros through the TAP, final netlist | under 50,000 cycles | 5,881 cycles | 5,881 cycles | bench `bist_fault` in gate simulation, `release_1_3` |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `release_1_3` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (the revised top, `frozen` included) | `release_1_3` |
| Setup, slow corner, 5% OCV, every mode | slack at least 0 | partition +0.135 ns, top +0.554 ns | partition +0.135 ns, top +0.554 ns | `release_1_3` |
| Hold, every corner and mode | slack at least 0 | partition +0.048 ns, top +0.105 ns | partition +0.048 ns, top +0.105 ns | `release_1_3` |
| Flat timing across the hierarchy, max RC slow and min RC fast | slack at least 0 | top setup +0.543, hold +0.051 ns; partition +0.130, +0.051 ns | top setup +0.543, hold +0.051 ns; partition +0.130, +0.051 ns | `make checks-eco`, `release_1_3` |
| Skew per domain across the hierarchy, memory clock pins included | at most 0.7 ns | `clk` 0.315, `pclk` 0.015, `tck` 0.030 ns; partition 0.207 ns | `clk` 0.315, `pclk` 0.015, `tck` 0.030 ns; partition 0.207 ns | `make checks-eco`, `release_1_3` |
| Static IR drop at the heavier workload (2% at 1.25 times, shared) | partition 0.6%, top 1.0% | partition 0.042% VDD, 0.037% VSS; top 0.385%, 0.439% | partition 0.042% VDD, 0.037% VSS; top 0.385%, 0.439%; taps 169.84 of 170.00 mA per rail | `release_1_3`, `make checks-eco` (taps) |
| Workload against all-macro BIST, final netlists | heavier one drives the IR run | partition 38.98 against 18.42 mW; top 164.78 against 94.72 mW | partition 38.98 against 18.42 mW; top 164.78 against 94.72 mW | `make checks-eco`, `release_1_3` |
| DRC, LVS, antennas, router markers | clean | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations, at both levels; strict antenna deck on the merged top 0 faults | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations, at both levels; strict antenna deck on the revised top 0 faults | `release_1_3`, `make checks-eco CHECKS_ECO_TARGETS=check-antennas` |
| Global routing overflow before detailed routing | none | top 2 tracks on 2 gcell edges, partition 1 track on 1 edge (see Status) | as 1.2; the revision's seven nets were routed alone with 0 violations | runs/metal_eco.rst |
| Scan chains, routed | within 2% of the mean, no hop over 150 um but at a lockup latch | top 353 to 355 flops, 0.34%; partition 277 or 278, 0.23% | top 353 to 355 flops, 0.34%; partition 277 or 278, 0.23% | `make checks-eco`, `release_1_3` |
| Scan shift simulation, final netlists | every chain | 32 of 32 and 8 of 8 | 32 of 32 and 8 of 8 | `make checks-eco`, `release_1_3` |
| Four-state after reset, final netlists | no unknown control output | 0 unknown at both levels | 0 unknown at both levels | `make checks-eco`, `release_1_3` |
| Die area (goals) | partition at most 1,356,264 um2, top at most 8,584,725 um2 | 1,356,264 um2 (2,870.40 by 472.50 um) and 8,584,725 um2, unchanged | unchanged | `release_1_3` |
| Whole design as placed | about 84,000 cells and 20 macros | 100,091 cells (20,991 + 4 × 19,775), of which 4,368 spares; 95,723 without them | 100,091 cells, unchanged | `release_1_3` |
| Mutants, all modules / control logic | at least 85% / at least 70% | 30 of 30 and 20 of 20 at both levels | 30 of 30 and 20 of 20 at both levels | `release_1_3` |
| Line and branch coverage | 90% | 100% and 100% at both levels | 100% and 100% at both levels | `release_1_3` |
| Hand-off views read back | every view | as 1.1, the timing views now at each corner's RC, and the spare table against GDS and netlist | the revised top's files with the partition's of release 1.2, the spare table marking the used spares | `make handoff-eco`, `release_1_3` |
## Status

Release 1.3 is commit e614544, and it is signed off at both levels. `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 7acedc8 rebuilt the
partition and release 1.2's top to release 1.2's DEF checksums (f7989627…
and 52c26abd…), made the revision on that top, and gave SIGNOFF PASS for
the partition (28 checks) and then for the revised top (30 checks, its
`[frozen]` comparison with release 1.2's top among them), and every project
check passed on the partition and on the revised top, the top's tap
currents included (run `release_1_3`, 71.5 minutes). `make handoff-eco`
passed its read-back in the same clone. The revised top's DEF (SHA-256
a23886d4…) equals the project's own build. In the project's checkout, where
the lock is compared, the same configurations give 30 and 31 checks.
`signoff lock` passes there, and `signoff/pending` is empty. CI (`.ci/run`
on a clean clone with an empty HOME) passed on 7acedc8 in 13.2 minutes and
on 92c589d in 21.4 minutes (beside another run). On a clean clone of
92c589d, `make signoff SIGNOFF_ARGS=--release` passed again at the
sign-off command's release bars, with every figure equal to
`runs/signoff.csv` (29 and 31 checks, 56 minutes, run `release_1_3_bars`).
The strict antenna deck found no fault on the revised top. Later commits
change only documents and run records.

Closed in release 1.3: the metal ECO stage (flow variant `eco`) finds the
change on release 1.2's routed netlist, takes its two spares from the
nearest cluster of the changed gate's own region, clears and sets again
dont-touch on those spares and their ties alone, and routes the seven
changed nets in a session in which every other wire is held, then splices
their wiring back. No cell is added, removed, moved or resized, and no wire
from Via4 up changes. The patches of the register file and the bench live in
`eco/` and are applied to copies under `build/eco/src`; the locked bench and
cases and every partition source stay byte-equal. The revision has its own
sign-off configuration (`signoff/grouper_eco.toml`) with the same locked
limits, the patched sources, their synthesis as the functional netlist and a
`[frozen]` table on release 1.2's top. The spare check and the spare table
take the stage's list of used spares. Review rows R32 to R41 give the
faults that the plan avoids and the checks that cover them.

How the sign-off command reads the `[frozen]` table, where it differs from
the plan: the start is release 1.2's routed DEF, not its database, so the
comparison is of the DEFs. `layers` lists the layers held as they were, and
holds Via4 with Metal5, TopVia1 with TopMetal1 and TopVia2 with TopMetal2;
Via3 and Metal4 may change, and did not. The limit on nets rerouted is a
number in the configuration (7), set from the stage's list by hand, not read
from the list.

Earlier releases stay buildable. Release 1.2's sources, constraints and
scripts are unchanged in this commit, so `make` rebuilds its partition and
top, and `make signoff-release-1.2` signs them off as release 1.2 was. Each
release can also be built from its own commit: clone the project, `git
checkout 1fbb727` (release 1.2), `2bcca3f` (release 1.1) or `5d1c82b`
(release 1.0), and run `make signoff` (or `make` for the layouts alone). In
a clone beside the project the lock is not compared. Of the locked files
only the partition's limits changed after release 1.0, to a die-area goal
of 1,356,264 um2, which every release's outline meets exactly.

Open, each with its reason:

- The metal ECO stage is written for this change. It finds the gates from
  the two changed registers by their masters and connections and stops if
  the netlist is not as it expects, so a later revision needs edit steps of
  its own. The way it routes the changed nets alone was chosen from the
  sign-off command's notes; an incremental route of the whole database in
  the router was not tried against it.
- The spare check measures a used spare's distance to the farthest load of
  its output (61.5 and 5.3 um), the stage to the farthest design cell on any
  of its nets (51.4 and 79.3 um). Both are printed, and neither is held to
  a limit.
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
| `make` | both levels from the sources to GDS: the partition, its abstract and timing views, release 1.2's top, then the revised top of release 1.3 (`build/grouper/orfs/results/ihp-sg13g2/grouper/eco/`) |
| `make signoff` | release 1.3: every layout to GDS, the sign-off command on the partition and then the revised top, then the project's checks on the partition and on the revised top |
| `make signoff-release-1.2` | release 1.2: the sign-off command on the partition and on release 1.2's top, the tap currents, then the project's checks on both |
| `make gds-grouper-eco`, `make signoff-grouper-eco` | the metal revision of the top (ECO stage, final stage and GDS), and the sign-off command on it |
| `make checks-eco`, `make handoff-eco` | the project's checks on the revised top, with its tap currents; its hand-off with the partition's release 1.2 files, read back, in `build/handoff_eco/` |
| `make eco-sources`, `make sim-eco`, `make sim-eco-gate` | the patched register file and bench under `build/eco/src`, every bench run on them, and the `ID` runs in gate simulation of a netlist (the revised top's by default) |
| `make checks` | the project's own checks on both routed levels (four-state, scan shift, chains, spare cells, flat timing, skew, utilization, power, clock slew) |
| `make tap-current` | the current of each supply tap of the top, from its sign-off IR analysis |
| `make clock-gating` | the clock gates of each routed level, the flops behind them and their enable activity in the workload |
| `make check-antennas` | the kit's antenna deck, strict about the layer that joins a diode, on the top's merged GDS (about 15 minutes; not part of `make checks`) |
| `make handoff` | GDS, LEF, Liberty at three corners, timing and LVS netlists, SPEF at both extraction corners, a standalone SDC per mode, the scan chains and the spare cell table of both levels, with the interface and integration documents, in `build/handoff/` |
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
