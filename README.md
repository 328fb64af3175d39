# Grouper-RFI

Grouper-RFI is the reference-antenna interference canceller of a VLBI back
end. For each of four IF channels it estimates, in every bin of every
256-bin spectrum, the complex weight that maps the reference antenna's bin onto
the main feed's, and subtracts the weighted reference from the main bin at one
bin per IF per clock. It is built in IHP SG13G2 at 137.5 MHz as a top level,
`grouper`, with four identical hardened IF partitions, `canceller`, 20 two-port
256x32 SRAMs, a request/acknowledge control port, March C− BIST of every
memory, an IEEE 1149.1 TAP and 32 scan chains. The same layout is also
signed off with the core clock at 150 MHz. Release 1.6 repairs four faults
of the top and lays the top out again; the partition keeps release 1.2's
layout.

![Routed top level](runs/grouper_layout_small.png)

The routed top of release 1.6 (3,339.84 by 2,570.40 um): the four
partitions in rows, the residual memories along the south strip, the edge
registers at the west and east, the control corner at the south-east and
the process monitor's keep-out at the north-east corner. Cells are shaded
by unit, and the spare cell clusters are the grey bars on their grids
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

### Release 1.6

Release 1.6 mends four faults of the top (design review rows R54 to R57)
in its sources and constraints, and lays the top out again from them. A
BIST run whose mask left a partition out made that IF send two stray
cleaned bins; a control-port request held high from power-up through the
first `prst_n` could be taken; a reset of one side alone whose clears of a
toggle crossing's two flops straddled a clock edge made the other side take
a request, a completion or a BIST start; and the BIST status crossing's
written reason was not true. Each repair has a test that fails on the
sources before it (runs/release_1_6.rst). The new top is timed at 150 MHz in
the layout flow, and each residual memory's clock pins are moved behind the
tree to a buffer of their own ahead of their read registers (plan, Sizes and
margins). The partition synthesizes to the same netlist as before and
rebuilds to release 1.2's DEF (f7989627…). `ID` reads 0x47524605.

The figures come from `make signoff SIGNOFF_ARGS=--record` in the
project's checkout at commit 2ddf61e, in 94 minutes (run `release_1_6`, record in
[runs/release_1_6.rst](runs/release_1_6.rst), figures in `runs/signoff.csv`
under `canceller`, `canceller_150`, `grouper` and `grouper_150`), unless a
row names another run.

| Target (specification) | Limit | Release 1.4, 137.5 / 150 MHz | Release 1.6, 137.5 MHz | Release 1.6, 150 MHz | Run |
|---|---|---|---|---|---|
| Repairs of the top, each with a test that fails before it | R54 to R57 mended | faults present | `tb/bist_partial_tb.sv` (3 masks, 16-phase sweep, `ID`), the four-state held-request runs, 3 reset skew cases: each fails on the sources before the repair and passes now; crossing reasons rewritten | the same, at 6.6667 ns | `make sim-bist-partial`, `make check-xprop`, `make sim-reset-skew`, sign-off `crossings` |
| `ID` through the control port | 0x47524605 | 0x47524603 | 0x47524605 (locked bench from the package, directed bench against the literal) | the same | sign-off `bench`, `gatesim` |
| Setup, every mode, slow corner, 5% OCV | at least 0 | partition +0.135 / +0.080 ns, top +0.554 / +0.024 ns | partition +0.135 ns, top +0.918 ns | partition +0.080 ns, top +0.312 ns | `release_1_6` |
| Hold, every mode and corner | at least 0 | partition +0.048 ns, top +0.105 ns | partition +0.048 ns, top +0.030 ns | partition +0.048 ns, top +0.030 ns | `release_1_6` |
| Residual memory reads, read clock lead behind the tree | closed at 150 MHz | three reads closed by a metal revision | leads of 0.154 to 0.409 ns against the aim of 0.3 ns; `u_mem_resid0`'s reads are the top's worst | the same layout | flow clock step, `release_1_6` |
| Flat timing across the hierarchy | at least 0 | +0.543 / +0.031 ns, hold +0.051 ns | +0.740 ns, hold +0.017 ns | +0.134 ns (inside a partition), hold +0.017 ns | `make checks`, `make checks-150` |
| Skew of `clk` across the hierarchy, memory clock pins included | at most 0.7 ns | 0.315 ns | 0.622 ns (slow corner), 0.263 ns (fast) | the same layout | `make checks` |
| Clock-pin slew, typical corner | at most 150 ps | pass | 62.0 ps | 62.0 ps | sign-off `clocks` |
| Scan chains, routed; scan shift simulation | within 2%, hops within 150 um but at a latch; 32 of 32 | 353 to 355 flops, 0.34% | 353 to 355 flops, 0.31%; every hop within 150 um but at a latch; 32 of 32 | the same | `make checks` |
| Four-state after reset, RTL and final netlists | no unknown control output; a held request not taken | pass | 0 unknown, `ID` 0x47524605; a `CTRL` write held through reset not acknowledged (from X and from 1) | the same | `make checks` |
| Partition power, typical corner, workload window | at most 44.0 / 48.0 mW | 42.80 / 46.69 mW | 42.80 mW | 46.69 mW | `release_1_6` |
| Top power with partitions | at most 212 / 231 mW | 203.82 / 222.33 mW | 204.29 mW | 222.84 mW | `release_1_6` |
| Static IR drop at the heavier workload | partition 0.6%, top 1.0% | top 0.385% / 0.479% | partition 0.042%, top 0.386% VDD, 0.451% VSS | partition 0.046%, top 0.421% VDD, 0.492% VSS | `release_1_6` |
| Supply tap currents | each rail's six taps | 185.25 of 185.00 mA per rail (150 MHz) | 170.24 mA per rail, 20.7 to 34.8 mA a tap | 185.68 mA per rail, 22.6 to 38.0 mA a tap | `make checks`, `make checks-150` |
| DRC, LVS, antennas, router | clean | clean | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations at both levels | the same layouts | `release_1_6` |
| Bin latency, throughput, BIST length | at most 8, at least 4.0, under 50,000 cycles | 7, 4.0, 5,881 / 5,742 | 7, 4.0, 5,881 | 7, 4.0, 5,742 | sign-off `goals` |
| Mutants, all modules / control logic; line and branch coverage | at least 85% / 70%; 90% | 30 of 30, 20 of 20; 100% | top 30 of 30 and 19 of 20 (the survivor is R58's case), partition 30 of 30 and 20 of 20; 100% and 100% | the same | `release_1_6` |
| Top cells of its own, spares aside | at most 19,400 | 19,311 | 18,647 (20,327 with 1,680 spare cells) | the same layout | routed DEF |
| Partition layout | release 1.2's | DEF f7989627… | DEF f7989627… (byte-equal), utilization 52.36% | the same | `release_1_6` |
| Partition whole sign-off | SIGNOFF PASS | PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `release_1_6` |
| Top whole sign-off | SIGNOFF PASS | PASS | SIGNOFF PASS, 30 checks (`levels` with the 137.5 MHz partition run) | SIGNOFF PASS, 30 checks (`levels` with the 150 MHz partition run) | `release_1_6` |
| Hand-off views read back | every view | pass | `make handoff-readback` PASS: abstracts, GDS, netlists with SPEF, timing views against flat timing, standalone SDC of every mode at each grade, spare table | the same files | checkout, 2ddf61e's layouts |

## Status

Release 1.6 is signed off at both grades at both levels: `make signoff`
(run `release_1_6`, commit 2ddf61e) gave SIGNOFF PASS for the partition at
137.5 and 150 MHz (29 checks each) and for the top at each grade (30 checks
each, `levels` with its own grade's partition run), and every project check
passed at both grades, tap currents included. `signoff lock` passes.
`signoff/pending` holds one row of the project's own, the control-port
turnaround run of R58. CI (`.ci/run` on a clean clone with an empty HOME)
passed on 2ddf61e in 10.4 minutes and on 5a58a1f in 12.1 minutes. Commits after 2ddf61e add the
turnaround bench, documents and run records, and change no source that the
layouts or the sign-off read. `make signoff SIGNOFF_ARGS=--record` on a
clean clone of commit 32aaac5 (run `release_1_6_clone`, 94 minutes, build
included) rebuilt both DEFs to the checkout's checksums (f7989627…,
29edd563…), gave SIGNOFF PASS for both levels at both grades (28 and 29
checks, `lock` not applicable in a clone) and passed every project check at
both grades, and wrote `runs/signoff.csv` equal to the committed one.
Release 1.6 is built from the sources of 32aaac5; the release bars
(`--release`) were not run on it.

Closed in release 1.6:

- R54: the BIST controller unlocks the partitions that a run's mask leaves
  out at the end of the March and holds each IF's east output registers for
  its own partition, so a left-out IF's last running bins never leave and
  its clearing spectrum leaves whole. `tb/bist_partial_tb.sv` (an extra bench
  of the top's sign-off and `make sim-bist-partial`) fails on the sources
  before the repair, and its sweep of start phases failed on the March-end
  unlock alone, which the fault's report had suggested.
- R55: the control-port front end decides a held request at its first edge
  out of reset from the levels of the reset's last edge and the two edges of
  its release, which no power-up or scan state can set. A request must not
  be raised while `prst_n` is asserted (interface, Control port). The
  four-state check's held-request runs fail before the repair.
- R56: every toggle crossing compares its synchronizer and copy only in a
  flop of its own link reset. `make sim-reset-skew` clears one flop of each
  pair 100 ps after the other around a receiving edge and fails before the
  repair.
- R57: the constraints and the crossing entries give the BIST status
  crossing's true reason.
- The ECO variants and patches of releases 1.3 to 1.5 are outside the
  build and CI, in `flow/grouper/revisions.mk`, `scripts/checks/revisions.mk`,
  `tools/sim_revisions.mk` and `eco/`, and run at their own commits
  (Earlier releases).

Open, each with its reason:

- R58: after `ACK` the control-port front end waits in `WAIT_IDLE` for
  `ctl_req` low, so a host that raises its next request as soon as it sees
  `ctl_ack` low, before the next `pclk` edge, which the interface allows, is
  never acknowledged. `make sim-ack-turnaround` (`tb/ack_turnaround_tb.sv`)
  shows it: its second transfer gets no acknowledge in 50 `pclk` cycles. It
  stays out of `make ci` and stands in `signoff/pending`. The locked bench
  waits one more cycle between transfers. Not repaired, since this release's
  work was limited to R54 to R57; the repair is for `ACK` to return to
  `IDLE`. The same case leaves the top's one surviving control mutant
  (`port_alive` stuck at 0 in the front end's held-request decision, 19 of
  20 caught): that mutant serves the quick request, and no test that the
  specification allows can tell it from the design until R58 is repaired.
- The top's hold slack fell from +0.105 to +0.030 ns (a `bin_` input port
  into its input register, capture and shift modes, fast corner). The flow
  read that path at +0.050 ns, at its ECO's hold guard, so the ECO left it.
- `u_mem_resid0`'s read clocks lead its registers by 0.154 ns against the
  aim of 0.3 ns, since the tree near it has only size-1 buffers on long
  branches, and its reads are the top's worst setup paths at 150 MHz.
- The four-state check's held-request run from 1 takes the simulator's
  two-state option, which the simulator marks as a trial, and so cannot see
  unknown outputs (the run from X does); random start states are not used,
  since a reset synchronizer that starts at 0 gives its registers no reset
  edge.
- The reset skew bench skews one flop of each pair; the other flops of the
  same link reset (the first synchronizer stage, the sending toggles,
  `reply_armed`, `link_alive`) are cleared at one instant. It reaches inside
  the design for the forced flops and counts the core's accesses there, so it
  is a directed simulation of the project's, not a sign-off bench.
- The BIST partial-mask bench starts its three mask runs at one phase and
  sweeps 16 phases 4 edges apart, so a repair that left a window under 4
  edges wide could slip past it. The interface gives no exact time from a
  run's hold to its unlock, so the bench accepts the clearing spectrum at any
  `bin_first` after the March and before the status read that shows the run
  done, and would pass a design that skipped one.
- Release 1.5's `CLIP` registers are not in release 1.6, whose work was
  limited to the repairs; the interface gives revision 0x04 as unreleased.
- The sign-off command's release bars were not run on release 1.6, and the
  strict antenna deck (`make check-antennas`) was not run on its merged
  GDS.
- Flat hold across the hierarchy is +0.017 ns at the fast corner, on the
  same `bin_` input port; the skew of `clk` rose to 0.622 ns against the
  limit of 0.7 ns, with the residual memories' early clock pins among the
  earliest sinks.
- The grades' numbers stand twice: in `flow/grades.mk` for the project's
  scripts and in the sign-off configurations, which cannot read make.
- The project's clock slew check measures the clock-tree slew but has no
  limit to hold it to, since no constraint file sets one; the sign-off
  command's `clocks` check holds every clock pin to 150 ps at the typical
  corner, and passes.
- The standalone SDCs of the hand-off do not name their grade in a header;
  the file name and the `create_clock` period do.
- duplicates: the two directed benches share their port lists and their
  control-port and TAP tasks (`tb/bist_partial_tb.sv`, `tb/reset_skew_tb.sv`),
  the reset skew bench repeats its case sequence for each flop order, and
  the revisions' make rules repeat one another's shape
  (`flow/grouper/revisions.mk`, `scripts/checks/revisions.mk`,
  `tools/sim_revisions.mk`), as they did in the build before.
- The plan routes the signals between the east strip and the partitions
  along the channels and keeps spares out of them, so the router's
  repeaters in the channels lie beyond a cluster's reach (review row R31);
  the spare check reports them apart.
- The plan estimated 35 to 40 top clusters; the reach rule needs 105
  (review row R30), 1,680 cells.
- At a release, the partition's bar on mutants counts the top's bench
  alone: 29 of 30 at release 1.3's bars; the thirtieth is caught only by
  the partition's own bench. At the release bars the sign-off command leaves
  the kit's extra DRC rules out for a block of this size.
- Metal density is not checked (sign-off reports it as left out), because
  the layout carries fill cells but no metal fill, which is left to the
  chip's fill step. DRC and LVS take the memories as black boxes, and the
  top's take the partitions as black boxes (each passed on its own).
- Partition utilization is 52.36%, near the top of the band of 51.5% to
  52.5%.
- Global routing of the new top ends with 1 track over on 1 gcell edge;
  detailed routing leaves no violation.
- As placed, the design is 99,427 routed cells, 18% above the
  specification's estimate of about 84,000.
- The layer capacitance fits and the margins of each level rest on one or
  two layouts of release 1.2's branch (runs/top_repair_margins.rst,
  runs/canceller_repair_margins.rst), and were not measured again on the
  new top.
- The standalone SDCs give the port budgets against a named register pin
  (`-reference_pin`), since one number cannot hold at both corners. The
  top's Liberty views carry no on-chip variation; apply the chip's derates
  to them. The top's model has no arc at `scan_en` or `test_mode`, which
  are static in operation.
- The four integrators and their collars are written out one by one in
  `rtl/grouper.sv`, and the four partition memories in `rtl/canceller.sv`,
  rather than in generate loops.

## Earlier releases

Each release is built from its own commit: clone the project, check out the
commit and run `make signoff` (or `make` for the layouts alone). In a clone
beside the project the lock is not compared.

| Release | Commit | Sources | Content |
|---|---|---|---|
| 1.0 | 5d1c82b | | first sign-off at `UPDATE_II` = 2 |
| 1.1 | 2bcca3f | ead9086 | power and area recovery |
| 1.2 | 1fbb727 | ef47d26 | spare cells, the partition's repair at sign-off's RC corners; the partition's layout, kept since |
| 1.3 | e614544 | 7acedc8 | first metal revision of the top, `ID` 0x47524602 |
| 1.4 | 0ac6805 | 857a448 | second metal revision, the 150 MHz grade, `ID` 0x47524603 |
| 1.5 | not released | 9385086 | `CLIP` registers as a functional ECO of release 1.4's top, `ID` 0x47524604; signed off at 137.5 MHz in a clean clone, the 150 MHz top and the release bars not finished (records at 3bee473, runs/release_1_5.rst) |

Release 1.4's figures are in [runs/release_1_4.rst](runs/release_1_4.rst)
and in the table above.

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
| `make signoff` | both levels to GDS, the sign-off command on the partition and on the top at 137.5 and 150 MHz, partition first, then the project's checks on both levels at each grade, with the top's tap currents |
| `make signoff-canceller`, `make signoff-canceller-150`, `make signoff-grouper`, `make signoff-grouper-150` | the sign-off command on one routed level at one grade |
| `make checks`, `make checks-150` | the project's own checks on both routed levels (four-state with the held-request runs, scan shift, chains, spare cells, flat timing, skew, utilization, power of both workloads, clock slew, tap currents) at 137.5 MHz and at 150 MHz |
| `make sim-reset-skew` | the three directed cases of resets that clear a toggle crossing's two flops apart |
| `make sim-bist-partial` | the BIST partial-mask bench at both grades' periods |
| `make clock-gating` | the clock gates of each routed level, the flops behind them and their enable activity in the workload |
| `make check-antennas` | the kit's antenna deck, strict about the layer that joins a diode, on the top's merged GDS (not part of `make checks`) |
| `make handoff` | GDS, LEF, Liberty at three corners, timing and LVS netlists, SPEF at both extraction corners, a standalone SDC per mode and grade, the scan chains and the spare cell table of both levels, with the interface and integration documents, in `build/handoff/` |
| `make handoff-readback` | reads every hand-off view back in the tool that will use it |
| `make ci` | the test command: what CI runs (`.ci/run` installs what it needs and calls it) |
| `make sim` | all runs of the locked testbench under the simulator (`make sim-verilator` under Verilator, `make sim-ii1` at `UPDATE_II` = 1) |
| `make gds-canceller`, `make gds-grouper` | one level to GDS; `place-*`, `cts-*`, `global-route-*`, `route-*`, `eco-*` stop earlier |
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
