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

The routed top of release 1.1 (3,339.84 by 2,570.40 um): the four partitions
in rows, the residual memories along the south strip, the edge registers at
the west and east, the control corner at the south-east and the process
monitor's keep-out at the north-east corner. Cells are shaded by unit
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

Release 1.1 is built from the sources of commit ead9086. Its figures come
from one `make signoff SIGNOFF_ARGS=--record` on a clean clone of that
commit (run `release_1_1`, record in
[runs/release_1_1.rst](runs/release_1_1.rst), figures in
`runs/signoff.csv`), unless a row names another run. The release 1.0
column gives the figures of run `release_1_0` (commit 8162632, released as
5d1c82b). "Partition" is one `canceller`.

| Target (specification) | Limit | Release 1.0 | Release 1.1 | Run (1.1) |
|---|---|---|---|---|
| Partition power, typical corner, workload window | at most 44.0 mW (release 1.1) | 49.34 mW | 42.57 mW | `release_1_1` |
| Top power with partitions, typical corner, workload window | at most 212 mW (release 1.1) | 232.49 mW | 203.68 mW (33.40 mW of its own, 4 × 42.57 mW) | `release_1_1` |
| Top cells of its own, routed, fill aside | at most 19,400 (release 1.1); 24,000 (planned 12,000) | 20,239 (13,822 synthesized) | 19,006 (13,556 synthesized): 455 tie cells, 17 antenna diodes | `release_1_1`, runs/release_1_1.rst |
| Partition cells | 36,000 (planned 18,000) | 19,723 routed (16,473 synthesized) | 19,060 routed (16,351 synthesized), 374 tie cells | `release_1_1` |
| Flops behind a clock gate, `clk` and `pclk` | banks of 4 or more that load on a minority of edges | partition 79.9%, top 54.7% | partition 85.8%, top 64.1%; no gate in `tck` | `make clock-gating`, runs/clock_gating.rst |
| Top repair margins, setup / hold | derived from the flow's agreement with sign-off | 0.5 / 0.15 ns | 0.07 / 0.11 ns | runs/top_repair_margins.rst |
| Cleaned bins per cycle, four IFs at full rate | at least 4.0 | 4.0 | 4.0 | bench `workload`, `release_1_1` |
| Bin in to cleaned bin out | at most 8 cycles | 7 | 7 | bench `workload`, `release_1_1` |
| BIST of all 20 macros through the TAP, final netlist | under 50,000 cycles | 5,881 cycles | 5,881 cycles, from four start states | bench `bist_fault` in gate simulation, `release_1_1` |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `release_1_1` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `release_1_1` |
| Setup, slow corner, 5% OCV, every mode | slack at least 0 | partition +0.093 ns, top +0.212 ns | partition +0.080 ns, top +0.586 ns | `release_1_1` |
| Hold, every corner and mode | slack at least 0 | partition +0.052 ns, top +0.096 ns | partition +0.029 ns, top +0.101 ns | `release_1_1` |
| Flat timing across the hierarchy, max RC slow and min RC fast | slack at least 0 | top setup +0.150, hold +0.055 ns; partition +0.091, +0.055 ns | top setup +0.365, hold +0.006 ns; partition +0.082, +0.032 ns | `make checks`, `release_1_1` |
| Skew per domain across the hierarchy, memory clock pins included | at most 0.7 ns | `clk` 0.455, `pclk` 0.020, `tck` 0.048 ns; partition 0.141 ns | `clk` 0.355, `pclk` 0.029, `tck` 0.029 ns; partition 0.192 ns | `make checks`, `release_1_1` |
| Static IR drop at the heavier workload (2% at 1.25 times, shared) | partition 0.6%, top 1.0% | partition 0.036% VDD, 0.049% VSS; top 0.468%, 0.564% | partition 0.038% VDD, 0.038% VSS; top 0.398%, 0.493% | `release_1_1` |
| Workload against all-macro BIST, final netlists | heavier one drives the IR run | partition 45.17 against 19.11 mW; top 192.38 against 98.65 mW | partition 38.77 against 18.57 mW; top 165.26 against 95.74 mW | `make checks`, `release_1_1` |
| DRC, LVS, antennas, router markers | clean | clean at both levels | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations, at both levels; strict antenna deck on the merged top 0 faults | `release_1_1`, `make check-antennas` |
| Global routing overflow before detailed routing | none | top 0, partition 0 | top one gcell edge one track over its adjusted capacity (free tracks left), partition 0 | `release_1_1` (see Status) |
| Scan chains, routed | within 2% of the mean, no hop over 150 um but at a lockup latch | top 353 to 355 flops, 0.34%; partition 277 or 278, 0.23% | top 353 to 355 flops, 0.34%; partition 277 or 278, 0.23% | `make checks`, `release_1_1` |
| Scan shift simulation, final netlists | every chain | 32 of 32 and 8 of 8 | 32 of 32 and 8 of 8 | `make checks`, `release_1_1` |
| Four-state after reset, final netlists | no unknown control output | 0 unknown | 0 unknown at both levels | `make checks`, `release_1_1` |
| Partition utilization | 51.5% to 52.5% | 51.92% | 51.54% | `make checks`, `release_1_1` |
| Die area (goals) | partition at most 1,356,264 um2, top at most 8,584,725 um2 | 1,356,264 and 8,584,725 um2 | 1,356,264 um2 (2,870.40 by 472.50 um) and 8,584,725 um2 (1.3:1) | `release_1_1` |
| Whole design as placed | about 84,000 cells and 20 macros | 99,131 cells (20,239 + 4 × 19,723) | 95,246 cells (19,006 + 4 × 19,060) and 20 macros; 77,084 at synthesis | `release_1_1` |
| Mutants, all modules / control logic | at least 85% / at least 70% | 30 of 30 and 20 of 20 at both levels | 30 of 30 and 20 of 20 at both levels | `release_1_1` |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% at both levels | `release_1_1` |
| Hand-off views read back | every view | LEF, GDS, netlists with SPEF, Liberty, SDC | LEF with pin antenna figures, GDS, netlists with SPEF, Liberty within 5 ps of flat timing, standalone SDC with equal slacks | `make handoff-readback` on ead9086 |

## Status

Release 1.1 is commit 2bcca3f, and both levels are signed off. `make
signoff SIGNOFF_ARGS=--record` on a clean clone of commit ead9086, whose
design, constraints and flow the release carries unchanged, gave SIGNOFF
PASS for the partition (28 checks) and then for the top (29
checks), and the top's tap currents and every project check passed on both
routed levels, in 90 minutes (run `release_1_1`). `make
handoff-readback` passed on the same layouts. In a clone beside the project
the lock comparison is not applicable; `signoff lock` passes in the
project's checkout, and CI compares it there. CI (`.ci/run` on a clean
clone with an empty HOME) passed in 15.9 minutes on ead9086 and in 14.6
minutes on 0b8158d. On a clean clone of 0b8158d, `make signoff
SIGNOFF_ARGS=--release` passed again at the sign-off command's release
bars, with every figure equal to `runs/signoff.csv` (29 and 30 checks,
43.3 minutes, run `release_1_1_bars`). Later commits change only documents
and run records.

Closed in release 1.1: the power and correlation memories read only bins
that adapt, register banks that hold are clock-gated in the `clk` and
`pclk` domains (none in `tck`, which the scan check enforces), the top's
repair reads sign-off's RC corners with margins derived from the remaining
difference, tie cells are shared within fences, and the top places antenna
diodes only where its own wires need them. Every target of the release is
met. `signoff/pending` is empty.

Release 1.0 stays buildable from its commit: clone the project, `git
checkout 5d1c82b` and run `make signoff` (or `make` for the layouts alone).
In a clone beside the project the lock is not compared. Of the locked files
only the partition's limits changed since, to a die-area goal of 1,356,264
um2, which the release 1.0 outline meets exactly.

Open, each with its reason:

- Metal density is not checked (sign-off reports it as left out), because
  the layout carries fill cells but no metal fill, which is left to the
  chip's fill step. DRC and LVS take the memories as black boxes, and the
  top's take the partitions as black boxes (each passed on its own).
- At a release, the partition's bar on mutants counts the top's bench
  alone: 29 of 30 (above the bar of 85%). The thirtieth, the reset
  synchronizer's bypass, is caught only by the partition's own bench at its
  ports. At the release bars the sign-off command leaves the kit's extra
  DRC rules out for a block of this size; they ran clean in run
  `release_1_1`.
- The partition's hold slack at sign-off is +0.029 ns (+0.052 ns in
  release 1.0), on the weight memory's data pin in shift mode at the fast
  corner. The partition's own repair still times the platform's nominal
  wire values; only the top's repair was moved to sign-off's RC corners.
- Partition utilization is 51.54%, just inside the band of 51.5% to 52.5%,
  so a further saving of about 500 um2 of cells calls for the outline to be
  restated by a row.
- As placed, the design is 95,246 routed cells (19,006 + 4 × 19,060),
  13% above the specification's estimate of about 84,000. The growth from
  synthesis is mostly setup and hold repair, clock trees and port buffers
  (runs/release_1_1.rst, Cells by class).
- Global routing of the top ends with one gcell edge one track over its
  adjusted capacity (the router reports free tracks there), against none
  in release 1.0. Detailed routing leaves no violation. The congestion map
  is [runs/grouper_congestion_1_1.png](runs/grouper_congestion_1_1.png).
- The top's repair margins were fitted on the layouts of one branch, and
  the layer capacitances of the wire estimates on two layouts; the partition
  does not use them.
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
| `make checks` | the project's own checks on both routed levels (four-state, scan shift, chains, spare cells, flat timing, skew, utilization, power, clock slew) |
| `make tap-current` | the current of each supply tap of the top, from its sign-off IR analysis |
| `make clock-gating` | the clock gates of each routed level, the flops behind them and their enable activity in the workload |
| `make check-antennas` | the kit's antenna deck, strict about the layer that joins a diode, on the top's merged GDS (about 15 minutes; not part of `make checks`) |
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
