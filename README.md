# Grouper-RFI

Grouper-RFI is the reference-antenna interference canceller of a VLBI back
end. For each of four IF channels it estimates, in every bin of every
256-bin spectrum, the complex weight that maps the reference antenna's bin onto
the main feed's, and subtracts the weighted reference from the main bin at one
bin per IF per clock. It is built in IHP SG13G2 at 137.5 MHz as a top level,
`grouper`, with four identical hardened IF partitions, `canceller`, 20 two-port
256x32 SRAMs, a request/acknowledge control port, March C− BIST of every
memory, an IEEE 1149.1 TAP and 32 scan chains.

![Routed top level](runs/grouper_layout.png)

The routed top (3,339.84 by 2,570.40 um): the four partitions in rows, the
residual memories along the south strip, the edge registers at the west and
east, and the process monitor's keep-out at the north-east corner.

## Targets and results

Figures name the run that made them (records in [runs/](runs/)) and the
commit whose files it built. "Partition" is one `canceller`. "Runs H" are
the whole sign-off runs of commit 7a588d8 at both levels
(`canceller_signoff_third` and run H in `runs/grouper_signoff_pass.rst`),
whose figures are in `runs/signoff.csv`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Cleaned bins per cycle, four IFs at full rate | at least 4.0 | 4.0 | bench `workload`, both sign-off runs H |
| Bin in to cleaned bin out | at most 8 cycles | 7 | bench `workload`, both sign-off runs H |
| BIST of all 20 macros through the TAP, final netlist | under 50,000 cycles | 5,881 | bench `bist_fault` in gatesim, runs H |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `canceller_signoff_third`, 7a588d8 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `grouper_signoff_pass` run H, 7a588d8 |
| Setup, slow corner, 5% OCV, every mode | slack at least 0 | partition +0.090 ns, top +0.347 ns | runs H |
| Hold, every corner and mode | slack at least 0 | partition +0.057 ns, top +0.094 ns | runs H |
| Flat timing across the hierarchy | slack at least 0 | setup +0.204 ns, hold +0.077 ns | `checks_both_levels`, 2d83dca |
| Skew per domain, across the hierarchy | at most 0.7 ns | `clk` 0.493 ns, `pclk` 0.047 ns, `tck` 0.015 ns | `checks_both_levels`, 2d83dca |
| Clock-pin slew, typical corner | at most 150 ps | partition 57 ps, top 92 ps | runs H |
| Static IR drop at the heavier workload (2% at 1.25 times, shared) | partition 0.6%, top 1.0% | partition 0.048%, top 0.419% | runs H |
| Power, typical corner, workload window | heavier workload drives the IR run | partition 66.66 mW, top with partitions 300.05 mW | runs H |
| Workload against all-macro BIST, final netlists | heavier one drives the IR run | partition 61.33 against 20.00 mW, top 243.28 against 100.61 mW | `checks_both_levels`, 2d83dca |
| DRC, LVS, antennas, router markers | clean | 0, match, 0, 0 at both levels | runs H |
| Scan chains, routed | within 2% of the mean, no hop over 150 um but at a lockup latch | top 32 chains of 365 or 366 flops, 0.22%, longest hop 130.5 um; partition 8 of 289, 0.00%, 135.2 um | `checks_both_levels`, 2d83dca |
| Scan shift simulation, final netlists | every chain | 32 of 32 top chains, 8 of 8 partition chains | `checks_both_levels`, 2d83dca |
| Four-state after reset, final netlists | no unknown control output | 0 unknown at both levels | `checks_both_levels`, 2d83dca |
| Partition utilization | 52% | 50.42% | `checks_both_levels`, 2d83dca |
| Outline at 52% (plan, Sizes and margins) | 1.3:1 | partition 2,870.40 by 498.96 um; die 3,339.84 by 2,570.40 um, 8,584,725 um2 | restated at RTL freeze |
| Partition cells | 36,000 (planned 18,000) | 19,550 synthesized, 23,282 routed | runs H |
| Top cells of its own | 24,000 (planned 12,000) | 13,931 synthesized, 19,833 routed | runs H |
| `UPDATE_II` cell count, partition | nearest 18,000 | 19,554 at 1, 16,477 at 2; 1 kept | `canceller_synth_first` |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | top 29/30, 17/20; partition 29/30, 20/20 | runs H |
| Line and branch coverage | 90% | 100% and 100% at both levels | runs H |
| FSM transitions (TAP, BIST, control port) | | 32/32, 15/15, 11/11 | `bench_first_pass`, f7fb65c |

## Status

Signed off: both levels give SIGNOFF PASS in whole sign-off runs of commit
7a588d8 (runs H), the partition first, and the project's own checks pass on
both routed levels (`checks_both_levels`). Both levels build from a clean
checkout to GDS with `make` in about 4 minutes. A clean build of commit
7a588d8 gave netlists and DEFs equal byte for byte to those that were signed
off, and a GDS that differs only in the date fields of its library and
structure records. CI (`.ci/run` on a clean clone, with an empty HOME)
passed on commit 7a588d8 in 11 minutes and on ae897af in 9.5. `make signoff`
on a clean clone of ae897af built both levels, gave SIGNOFF PASS at both
and passed every project check, in 48 minutes on 8 threads; in a clone
beside the project the lock comparison is not applicable, and CI runs it.

RTL freeze: the RTL is frozen as it stands in commit bc26614, the last that
changed it; the freeze is declared after runs H, which found no reason for
another change. From here on an RTL change needs a reason from a report, a
review row or a failing test, given in its commit and in runs/. The outline
that 52% gives is restated in the plan (Sizes and margins) for a goal on
`die_area_um2`.

Open, each listed with its reason:

- Mutant survivors. At the top, four of the drawn mutants survive (the
  reset of `slot_valid` in the weight path, the flush term of an
  integrator's memory write, and two in the BIST controller's settle
  counter), and one in the partition (the reset synchronizer's bypass
  stuck on). Each was worked through against the interface, and none was
  found reachable at the ports, but none is proved equivalent: see
  `runs/grouper_signoff_pass.rst`. The bars pass with them.
- The partition is built at 50.42% utilization, below the 52% that the
  restated outline gives; the next layout pass takes the 498.96 um
  partition height.
- Each level's flow extracts one nominal SPEF, which the project's own
  flat timing and power use at both corners. Sign-off uses its own max-RC
  and min-RC extraction.
- Metal density is not checked (sign-off reports it as left out), and DRC
  and LVS take the memories as black boxes.
- The constraints source `/opt/signoff/sdc.tcl` for the port budgets' mean
  clock arrival, so the hand-off SDC needs that helper beside it.

## Using the repository

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
TAP instructions are in [doc/interface.rst](doc/interface.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in `runs/runs.csv` and the last
sign-off figures in `runs/signoff.csv`.

| Command | What it does |
|---|---|
| `make` | both levels from the sources to GDS: the partition, its abstract and timing views, then the top |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then the top, then the project's checks |
| `make checks` | the project's own checks on both routed levels (four-state, scan shift, chains, flat timing, skew, utilization, power, clock slew) |
| `make handoff` | GDS, netlist, SPEF, mode constraints and scan chains of both levels, and the partition's LEF and Liberty, in `build/handoff/` |
| `make ci` | the test command: what CI runs (`.ci/run` installs what it needs and calls it) |
| `make sim` | all testbench runs under the simulator (`make sim-verilator` under Verilator) |
| `make gds-canceller`, `make gds-grouper` | one level to GDS; `place-*`, `cts-*`, `route-*` stop earlier |
| `make signoff-canceller`, `make signoff-grouper` | the sign-off command on one routed level |
| `make equivalence-canceller` | proves the routed partition equal to the RTL |
| `make check-floorplan-canceller`, `make check-floorplan-grouper` | floorplan and scan targets of a placed level |

`build/` holds every result and is not committed; make rebuilds it from the
committed files, and each stage runs again only when the content of its
inputs changes. The tools that the project needs are the installed sign-off
command `signoff`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
KLayout, and the team's synthesis, place-and-route, simulation and
equivalence tools, whose versions, commands and the step each runs are given
in [tools/README.rst](tools/README.rst). The kit is IHP SG13G2 in
`$PDK_ROOT`.
