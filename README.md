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

The routed top of release 1.0 (3,339.84 by 2,570.40 um): the four partitions
in rows, the residual memories along the south strip, the edge registers at
the west and east, the control corner at the south-east and the process
monitor's keep-out at the north-east corner. Cells are shaded by unit
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

Release 1.0 is built from the sources of commit 8162632. Its figures come
from one `make signoff` on a clean clone of that commit (run `release_1_0`,
record in [runs/release_1_0.rst](runs/release_1_0.rst), figures in
`runs/signoff.csv`), unless a row names another run. The partition's layout
is run `canceller_route_ii2_d` and the top's is run P
([runs/grouper_route_congestion.rst](runs/grouper_route_congestion.rst)).
"Partition" is one `canceller`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Cleaned bins per cycle, four IFs at full rate | at least 4.0 | 4.0 | bench `workload`, `release_1_0` |
| Bin in to cleaned bin out | at most 8 cycles | 7 | bench `workload`, `release_1_0` |
| BIST of all 20 macros through the TAP, final netlist | under 50,000 cycles | 5,881 cycles, from four start states | bench `bist_fault` in gate simulation, `release_1_0` |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 at the release bars | `release_1_0`, `release_1_0_bars` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 at the release bars | `release_1_0`, `release_1_0_bars` |
| Setup, slow corner, 5% OCV, every mode | slack at least 0 | partition +0.093 ns, top +0.212 ns | `release_1_0` |
| Hold, every corner and mode | slack at least 0 | partition +0.052 ns, top +0.096 ns | `release_1_0` |
| Flat timing across the hierarchy, max RC slow and min RC fast | slack at least 0 | top setup +0.150 ns, hold +0.055 ns; partition +0.091, +0.055 ns | `make checks`, `release_1_0` |
| Skew per domain across the hierarchy, memory clock pins included | at most 0.7 ns | `clk` 0.455 ns, `pclk` 0.020 ns, `tck` 0.048 ns; partition `clk` 0.141 ns | `make checks`, `release_1_0` |
| Static IR drop at the heavier workload (2% at 1.25 times, shared) | partition 0.6%, top 1.0% | partition 0.036% VDD, 0.049% VSS; top 0.468% VDD, 0.564% VSS | `release_1_0` |
| Power, typical corner, workload window | heavier workload drives the IR run | partition 49.34 mW, top with partitions 232.49 mW | `release_1_0` |
| Workload against all-macro BIST, final netlists | heavier one drives the IR run | partition workload 45.17 mW, BIST 19.11 mW; top workload 192.38 mW, BIST 98.65 mW | `make checks`, `release_1_0` |
| DRC, LVS, antennas, router markers | clean | 0 DRC markers of 862 rules, LVS matched, 0 antenna nets, 0 router violations, at both levels | `release_1_0` |
| Global routing overflow before detailed routing | none | top 0 (was 1,076 to 1,610 in runs A to H), partition 0 | run P and `canceller_route_ii2_d` |
| Scan chains, routed | within 2% of the mean, no hop over 150 um but at a lockup latch | top 32 chains of 353 to 355 flops, 0.34%; partition 8 of 277 or 278, 0.23% | `make checks`, `release_1_0` |
| Scan shift simulation, final netlists | every chain | 32 of 32 top chains, 8 of 8 partition chains | `make checks`, `release_1_0` |
| Four-state after reset, final netlists | no unknown control output | 0 unknown at both levels | `make checks`, `release_1_0` |
| Partition utilization | 52% (plan: 51.5% to 52.5%) | 51.92% | `make checks`, `release_1_0` |
| Die area (goals) | partition at most 1,432,215 um2, top at most 8,584,725 um2 | partition 1,356,264 um2 (2,870.40 by 472.50 um), top 8,584,725 um2 (1.3:1) | `release_1_0` |
| `UPDATE_II`, nearest the planned size | 1 or 2 | 2 kept: partition 16,473 synthesized cells (19,554 at 1) | `canceller_ii2_outline` |
| Partition cells | 36,000 (planned 18,000) | 16,473 synthesized, 19,723 routed | `release_1_0` |
| Top cells of its own | 24,000 (planned 12,000) | 13,822 synthesized, 20,239 routed | `release_1_0`, run P |
| Whole design as placed | about 84,000 cells and 20 macros | 99,131 routed cells (20,239 + 4 × 19,723, fill aside) and 20 macros; 77,434 cells at synthesis, sign-off's count over both levels | `release_1_0` |
| Mutants, all modules / control logic | at least 85% / at least 70% | top 30 of 30 and 20 of 20; partition 30 of 30 and 20 of 20, and 29 of 30 at the release bars | `release_1_0`, `release_1_0_bars` |
| Line and branch coverage | 90% | 100% and 100% at both levels | `release_1_0` |
| Hand-off views read back | every view | LEF, GDS, netlists with SPEF, Liberty within 5 ps of flat timing, standalone SDC with equal slacks | [runs/handoff_readback.rst](runs/handoff_readback.rst) |

## Status

Release 1.0 is commit 5d1c82b, and both levels are signed off. `make
signoff` on a clean clone of commit 8162632, whose design and flow the
release carries unchanged, gave SIGNOFF PASS for the partition (28 checks)
and then for the top (29 checks), and every project check passed on both
routed levels, in 79 minutes on 8 threads (run `release_1_0`). On a clean
clone of 5d1c82b, `make signoff SIGNOFF_ARGS=--release` passed again at the
sign-off command's release bars, with every figure equal to
`runs/signoff.csv` (29 and 30 checks, 40.5 minutes, run
`release_1_0_bars`). In a clone beside the project the lock comparison is
not applicable; `signoff lock` passes in the project's checkout, and CI
compares it there. CI (`.ci/run` on a clean clone with an empty HOME)
passed in 13.2 minutes on bfab0f5, which adds one bench case to the
release (`reset_port`, see
[runs/bench_port_reset_repeat.rst](runs/bench_port_reset_repeat.rst)).
Later commits change only documents and run records.

Closed in this release: the sizing parameter is 2, the partitions are laid
out at 52% utilization in the restated outline, the partition's grid has a
Metal5 mesh, the top starts detailed routing with no global-routing
overflow, flat timing and skew run on each level's maximum and minimum RC
extraction, the flow has an ECO stage, every drawn mutant is caught at the
top, and the hand-off views of both levels are built and read back.
`signoff/pending` is empty.

Open, each with its reason:

- Metal density is not checked (sign-off reports it as left out), because
  the layout carries fill cells but no metal fill, which is left to the
  chip's fill step. DRC and LVS take the memories as black boxes. At the
  release bars the sign-off command leaves the kit's extra DRC rules out
  for a block of this size; they ran clean in run `release_1_0`.
- At a release, the partition's bar on mutants counts the bench that it is
  tested by, the top's, alone: 29 of 30 (96.7%, above the bar of 85%). The
  thirtieth, the reset synchronizer's bypass, is caught only by the
  partition's own bench at its ports (`+test=reset_release`).
- As placed, the design is 18% above the specification's estimate of about
  84,000 cells. `UPDATE_II` is at 2, the smaller of its two settings, and
  the growth from synthesis is repair buffers, tie cells, clock trees and
  hold buffers (congestion record, Cell growth).
- Global routing of the top is close to its limit below the residual
  memories in the south strip's east half (96 to 101% of what detailed
  routing can fill), and trials next to run P ended one to eight tracks over.
- The flow's own extraction reads 2.8 to 4.6% more capacitance than
  sign-off's, so the project's flat timing is about 0.1 ns pessimistic at
  the top. The ECO stage times the flow's SDC at both corners, not each
  mode.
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
| `make` | both levels from the sources to GDS: the partition, its abstract and timing views, then the top |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then the top, then the project's checks |
| `make checks` | the project's own checks on both routed levels (four-state, scan shift, chains, flat timing, skew, utilization, power, clock slew) |
| `make tap-current` | the current of each supply tap of the top, from its sign-off IR analysis |
| `make handoff` | GDS, LEF, Liberty at three corners, timing and LVS netlists, SPEF at both extraction corners, a standalone SDC per mode and the scan chains of both levels, with the interface and integration documents, in `build/handoff/` |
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
