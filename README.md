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

The routed top of release 1.2 (3,339.84 by 2,570.40 um): the four partitions
in rows, the residual memories along the south strip, the edge registers at
the west and east, the control corner at the south-east and the process
monitor's keep-out at the north-east corner. Cells are shaded by unit, and
the spare cell clusters are the grey bars on their grids
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

Release 1.2 is built from the sources of commit ef47d26. Its figures come
from one `make signoff SIGNOFF_ARGS=--record` on a clean clone of that
commit (run `release_1_2`, record in
[runs/release_1_2.rst](runs/release_1_2.rst), figures in
`runs/signoff.csv`), unless a row names another run. The release 1.1
column gives the figures of run `release_1_1` (commit ead9086, released as
2bcca3f). "Partition" is one `canceller`.

| Target (specification) | Limit | Release 1.1 | Release 1.2 | Run (1.2) |
|---|---|---|---|---|
| Spare clusters, every logic cell within 150 um (Manhattan) of a cluster of its own region | at each level | none | partition 42 clusters (672 cells), largest distance 149.4 um; top 105 clusters (1,680 cells), largest 147.3 um; 185 top repeaters in the channels not held (up to 1,365 um, see Status) | `make checks` (spare check), `release_1_2` |
| Partition utilization, spares and ties counted | 51.5% to 52.5% | 51.54% | 52.36% (spares 0.64 points) | `make checks`, `release_1_2` |
| Partition power, typical corner, workload window | at most 44.0 mW | 42.57 mW | 42.80 mW | `release_1_2` |
| Top power with partitions, typical corner, workload window | at most 212 mW | 203.68 mW | 203.82 mW (32.61 mW of its own, 4 × 42.80 mW) | `release_1_2` |
| Top cells of its own, routed, spares and their ties aside | at most 19,400 | 19,014 | 19,311 (20,991 with 1,680 spare cells) | cell-growth table, runs/release_1_2.rst |
| Partition cells, routed | 36,000 (planned 18,000) | 19,064 (16,351 synthesized) | 19,775 with 672 spare cells (16,351 synthesized) | cell-growth table, runs/release_1_2.rst |
| Repair margins, setup / hold | derived from the flow's agreement with sign-off | top 0.07 / 0.11 ns; partition 0.05 / 0.1 ns at nominal wires | top 0.07 / 0.11 ns; partition 0.02 / 0.11 ns at sign-off's RC corners | runs/canceller_repair_margins.rst |
| Top `clk` insertion, slow / fast corner, partitions flat | near release 1.0's 1.96 to 2.41 ns slow | 2.719 to 3.074 / 1.173 to 1.361 ns | 2.151 to 2.466 / 0.896 to 1.063 ns | `make checks`, runs/top_clock_insertion.rst |
| Flops behind a clock gate, `clk` and `pclk` | banks of 4 or more that load on a minority of edges | partition 85.8%, top 64.1% | partition 85.8%, top 64.1%; no gate in `tck`; spare flops counted apart | `make clock-gating` |
| Cleaned bins per cycle, four IFs at full rate | at least 4.0 | 4.0 | 4.0 | bench `workload`, `release_1_2` |
| Bin in to cleaned bin out | at most 8 cycles | 7 | 7 | bench `workload`, `release_1_2` |
| BIST of all 20 macros through the TAP, final netlist | under 50,000 cycles | 5,881 cycles | 5,881 cycles | bench `bist_fault` in gate simulation, `release_1_2` |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `release_1_2` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `release_1_2` |
| Setup, slow corner, 5% OCV, every mode | slack at least 0 | partition +0.080 ns, top +0.586 ns | partition +0.135 ns, top +0.554 ns | `release_1_2` |
| Hold, every corner and mode | slack at least 0 | partition +0.029 ns, top +0.101 ns | partition +0.048 ns, top +0.105 ns | `release_1_2` |
| Flat timing across the hierarchy, max RC slow and min RC fast | slack at least 0 | top setup +0.365, hold +0.006 ns; partition +0.082, +0.032 ns | top setup +0.543, hold +0.051 ns; partition +0.130, +0.051 ns | `make checks`, `release_1_2` |
| Skew per domain across the hierarchy, memory clock pins included | at most 0.7 ns | `clk` 0.355, `pclk` 0.029, `tck` 0.029 ns; partition 0.192 ns | `clk` 0.315, `pclk` 0.015, `tck` 0.030 ns; partition 0.207 ns | `make checks`, `release_1_2` |
| Static IR drop at the heavier workload (2% at 1.25 times, shared) | partition 0.6%, top 1.0% | partition 0.038% VDD, 0.038% VSS; top 0.398%, 0.493% | partition 0.042% VDD, 0.037% VSS; top 0.385%, 0.439% | `release_1_2` |
| Workload against all-macro BIST, final netlists | heavier one drives the IR run | partition 38.77 against 18.57 mW; top 165.26 against 95.74 mW | partition 38.98 against 18.42 mW; top 164.78 against 94.72 mW | `make checks`, `release_1_2` |
| DRC, LVS, antennas, router markers | clean | clean at both levels | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations, at both levels; strict antenna deck on the merged top 0 faults | `release_1_2`, `make check-antennas` |
| Global routing overflow before detailed routing | none | top one gcell edge one track over, partition 0 | top 2 tracks on 2 gcell edges, partition 1 track on 1 edge (see Status) | `release_1_2` |
| Scan chains, routed | within 2% of the mean, no hop over 150 um but at a lockup latch | top 353 to 355 flops, 0.34%; partition 277 or 278, 0.23% | top 353 to 355 flops, 0.34%; partition 277 or 278, 0.23% | `make checks`, `release_1_2` |
| Scan shift simulation, final netlists | every chain | 32 of 32 and 8 of 8 | 32 of 32 and 8 of 8 | `make checks`, `release_1_2` |
| Four-state after reset, final netlists | no unknown control output | 0 unknown at both levels | 0 unknown at both levels | `make checks`, `release_1_2` |
| Die area (goals) | partition at most 1,356,264 um2, top at most 8,584,725 um2 | 1,356,264 and 8,584,725 um2 | 1,356,264 um2 (2,870.40 by 472.50 um) and 8,584,725 um2, unchanged | `release_1_2` |
| Whole design as placed | about 84,000 cells and 20 macros | 95,246 cells (19,006 + 4 × 19,060) | 100,091 cells (20,991 + 4 × 19,775), of which 4,368 spares; 95,723 without them | `release_1_2` |
| Mutants, all modules / control logic | at least 85% / at least 70% | 30 of 30 and 20 of 20 at both levels | 30 of 30 and 20 of 20 at both levels | `release_1_2` |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% at both levels | `release_1_2` |
| Hand-off views read back | every view | LEF, GDS, netlists with SPEF, Liberty, SDC | as 1.1, the timing views now at each corner's RC, and the spare table against GDS and netlist | `make handoff-readback`, `release_1_2` |

## Status

Release 1.2 is commit 1fbb727, and both levels are signed off. `make
signoff SIGNOFF_ARGS=--record` on a clean clone of commit ef47d26, whose
design, constraints and flow the release carries unchanged, gave SIGNOFF
PASS for the partition (28 checks) and then for the top (29 checks), and
the top's tap currents and every project check passed on both routed
levels (run `release_1_2`, 71.5 minutes). `make handoff-readback`
passed in the same clone. The rebuilt DEFs are identical to those of the
project's own build of ef47d26 (SHA-256 f7989627… for the partition,
52c26abd… for the top, in full in the record); a metal-only change starts
from them. `signoff lock` passes in the project's checkout. CI (`.ci/run`
on a clean clone with an empty HOME) passed on 37df187, which differs from
ef47d26 only in the layout pictures, in 17 minutes, and on 0a1b38c in
14.7 minutes. On a clean clone of 0a1b38c, `make signoff
SIGNOFF_ARGS=--release` passed again at the sign-off command's release
bars, with every figure equal to `runs/signoff.csv` (29 and 30 checks,
37.4 minutes, run `release_1_2_bars`). Later commits change only documents
and run records.

Closed in release 1.2: both levels carry spare cell clusters on a grid
laid over each region, placed, tied and fixed before global placement and
skipped by name by every step that edits connections or removes cells;
the floorplan check (CI) and `make checks` hold every spare to the plan
and every logic cell to 150 um of a cluster of its own region, and were
seen to fail on a layout with a spare removed and with a spare's output
connected; sign-off reads the spares without any entry; the spare table
joins the hand-off views and is read back. The partition's repair reads
sign-off's RC corners with its own layer fit and derived margins, the
top's `clk` tree is built of buffers and inverters again (insertion back
near release 1.0's), and the timing views of both levels are written at
each corner's RC. Every target of the release is met. `signoff/pending`
is empty.

Earlier releases stay buildable from their commits: clone the project,
`git checkout 2bcca3f` (release 1.1) or `git checkout 5d1c82b` (release
1.0), and run `make signoff` (or `make` for the layouts alone). In a clone
beside the project the lock is not compared. Of the locked files only the
partition's limits changed after release 1.0, to a die-area goal of
1,356,264 um2, which every release's outline meets exactly.

Open, each with its reason:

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
  DRC rules out for a block of this size; they ran clean in run
  `release_1_2`.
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
| `make` | both levels from the sources to GDS: the partition, its abstract and timing views, then the top |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then the top, then the project's checks |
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
