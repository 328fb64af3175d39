# Grouper-RFI

Grouper-RFI is the reference-antenna interference canceller of a VLBI back
end. For each of four IF channels it estimates, in every bin of every
256-bin spectrum, the complex weight that maps the reference antenna's bin onto
the main feed's, and subtracts the weighted reference from the main bin at one
bin per IF per clock. It is built in IHP SG13G2 at 137.5 MHz as a top level,
`grouper`, with four identical hardened IF partitions, `canceller`, 20 two-port
256x32 SRAMs, a request/acknowledge control port, March C− BIST of every
memory, an IEEE 1149.1 TAP and 32 scan chains. The same layout is also
signed off with the core clock at 150 MHz. Release 1.7 mends the control
port's turnaround and lays the top out again; the partition keeps release
1.2's layout.

![Routed top level](runs/grouper_layout_small.png)

The routed top of release 1.7 (3,339.84 by 2,570.40 um): the four
partitions in rows, the residual memories along the south strip, the edge
registers at the west and east, the control corner at the south-east and
the process monitor's keep-out at the north-east corner. Cells are shaded
by unit, and the spare cell clusters are the grey bars on their grids
([runs/grouper_layout.png](runs/grouper_layout.png) is the full-size
picture, [runs/canceller_layout.png](runs/canceller_layout.png) the
partition's).

## Targets and results

### Release 1.7

Release 1.7 mends one fault of the top (design review row R58) in its
sources and lays the top out again from them with release 1.6's flow. After
an acknowledge the control-port front end waited for `ctl_req` low before
it would take a request, so a host that raised its next request as soon as
it saw `ctl_ack` low, before the next `pclk` edge, as the interface allows,
was never acknowledged. `ACK` now returns to `IDLE`. The turnaround bench
`tb/ack_turnaround_tb.sv` fails on release 1.6's sources and passes now;
it runs in `make ci` and as an extra bench of the top's sign-off, whose
fault `ack_wait_idle` puts the old transition back and sees the bench fail
(runs/release_1_7.rst). The partition synthesizes to the same netlist as
before and rebuilds to release 1.2's DEF (f7989627…). `ID` reads 0x47524606.

The figures come from `make signoff SIGNOFF_ARGS=--record` in the
project's checkout at commit fb0b0dd, in 103 minutes (run `release_1_7`,
record in [runs/release_1_7.rst](runs/release_1_7.rst), figures in
`runs/signoff.csv` under `canceller`, `canceller_150`, `grouper` and
`grouper_150`), unless a row names another run. Release 1.6's figures are
those of run `release_1_6` ([runs/release_1_6.rst](runs/release_1_6.rst)).

| Target (specification) | Limit | Release 1.6, 137.5 / 150 MHz | Release 1.7, 137.5 MHz | Release 1.7, 150 MHz | Run |
|---|---|---|---|---|---|
| Control-port request raised as soon as `ctl_ack` is seen low | acknowledged | no acknowledge in 50 `pclk` cycles (R58) | `tb/ack_turnaround_tb.sv`: 8 of 8 transfers acknowledged after 8 `pclk` edges; fails on release 1.6's sources; sign-off fault `ack_wait_idle` caught | the same bench in the 150 MHz sign-off | `make sim-ack-turnaround`, sign-off `bench` and `faults` |
| `ID` through the control port | 0x47524606 | 0x47524605 | 0x47524606 (locked bench from the package, directed bench against the literal) | the same | sign-off `bench`, `gatesim` |
| Setup, every mode, slow corner, 5% OCV | at least 0 | partition +0.135 / +0.080 ns, top +0.918 / +0.312 ns | partition +0.135 ns, top +0.861 ns | partition +0.080 ns, top +0.373 ns | `release_1_7` |
| Hold, every mode and corner | at least 0 | partition +0.048 ns, top +0.030 ns | partition +0.048 ns, top +0.095 ns | partition +0.048 ns, top +0.095 ns | `release_1_7` |
| Residual memory reads, read clock lead behind the tree | closed at 150 MHz | leads 0.154 to 0.409 ns | leads of 0.119 to 0.502 ns against the aim of 0.3 ns; `u_mem_resid0`'s reads are the top's worst setup paths | the same layout | flow clock step, `release_1_7` |
| Flat timing across the hierarchy | at least 0 | +0.740 / +0.134 ns, hold +0.017 ns | +0.740 ns, hold +0.051 ns (both inside a partition) | +0.134 ns, hold +0.051 ns (both inside a partition) | `make checks`, `make checks-150` |
| Skew of `clk` across the hierarchy, memory clock pins included | at most 0.7 ns | 0.622 ns | 0.577 ns (slow corner), 0.291 ns (fast) | the same layout | `make checks` |
| Clock-pin slew, typical corner | at most 150 ps | 62.0 ps | 59.4 ps | 59.4 ps | sign-off `clocks` |
| Scan chains, routed; scan shift simulation | within 2%, hops within 150 um but at a latch; 32 of 32 | 353 to 355 flops, 0.31% | 353 to 355 flops, 0.31%; every hop within 150 um but at a latch; 32 of 32 | the same | `make checks` |
| Four-state after reset, RTL and final netlists | no unknown control output; a held request not taken | pass | 0 unknown, `ID` 0x47524606; a `CTRL` write held through reset not acknowledged (from X and from 1) | the same | `make checks` |
| Partition power, typical corner, workload window | at most 44.0 / 48.0 mW | 42.80 / 46.69 mW | 42.80 mW | 46.69 mW | `release_1_7` |
| Top power with partitions | at most 212 / 231 mW | 204.29 / 222.84 mW | 204.07 mW | 222.61 mW | `release_1_7` |
| Static IR drop at the heavier workload | partition 0.6%, top 1.0% | top 0.451% / 0.492% | partition 0.042%, top 0.375% VDD, 0.444% VSS | partition 0.046%, top 0.409% VDD, 0.484% VSS | `release_1_7` |
| Supply tap currents | each rail's six taps | 170.24 / 185.68 mA per rail | 170.06 mA per rail, 20.65 to 34.79 mA a tap | 185.5 mA per rail, 22.53 to 37.95 mA a tap | `make checks`, `make checks-150` |
| DRC, LVS, antennas, router | clean | clean | 0 DRC markers, LVS matched, 0 antenna nets, 0 router violations at both levels; the strict antenna deck on the merged top GDS: 0 faults | the same layouts | `release_1_7`, `make check-antennas` |
| Bin latency, throughput, BIST length | at most 8, at least 4.0, under 50,000 cycles | 7, 4.0, 5,881 / 5,742 | 7, 4.0, 5,881 | 7, 4.0, 5,742 | sign-off `goals` |
| Mutants, all modules / control logic; line and branch coverage | at least 85% / 70%; 90% | top 30 of 30, 19 of 20; 100% | top 30 of 30 and 20 of 20, partition 30 of 30 and 20 of 20; 100% and 100% | the same | `release_1_7` |
| Top cells of its own, spares aside | at most 19,400 | 18,647 | 19,115 (20,795 with 1,680 spare cells) | the same layout | sign-off `placement` |
| Partition layout | release 1.2's | DEF f7989627… | DEF f7989627… (byte-equal), utilization 52.36% | the same | `release_1_7` |
| Partition whole sign-off | SIGNOFF PASS | PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `release_1_7` |
| Top whole sign-off | SIGNOFF PASS | PASS, 30 checks | SIGNOFF PASS, 31 checks (`levels` with the 137.5 MHz partition run; `faults`) | SIGNOFF PASS, 31 checks (`levels` with the 150 MHz partition run) | `release_1_7` |
| Hand-off views read back | every view | pass | `make handoff-readback` PASS: abstracts, GDS, netlists with SPEF, timing views against flat timing, standalone SDC of every mode at each grade (the same slacks at all 6,969 top and 5,516 partition endpoints), spare table | the same files | checkout, fb0b0dd's layouts |

## Status

Release 1.7 is signed off at both grades at both levels: `make signoff`
(run `release_1_7`, commit fb0b0dd) gave SIGNOFF PASS for the partition at
137.5 and 150 MHz (29 checks each) and for the top at each grade (31 checks
each, `levels` with its own grade's partition run, `faults` with the
turnaround fault), and every project check passed at both grades, tap
currents included. `signoff lock` passes, and `signoff/pending` is empty.
CI (`.ci/run` on a clean clone with an empty HOME) passed on 3769c75 in
13.0 minutes. Commits after fb0b0dd change documents and run records alone.
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 3769c75
(run `release_1_7_clone`, 97 minutes, build included) rebuilt both DEFs to
the checkout's checksums (f7989627…, 8931108c…), gave SIGNOFF PASS for both
levels at both grades (28 and 30 checks, `lock` not applicable in a clone,
the top's `faults` caught) and passed every project check at both grades,
and wrote `runs/signoff.csv` equal to the committed one. Release 1.7 is
built from the sources of fb0b0dd; the release bars (`--release`) were not
run on it.

Closed in release 1.7:

- R58: after `ACK` the control-port front end returns to `IDLE`, which
  takes a request at the first edge after `ctl_req` was seen low, so a host
  that raises its next request as soon as it sees `ctl_ack` low is
  acknowledged. `tb/ack_turnaround_tb.sv` fails on release 1.6's sources at
  its second transfer and passes now, in `make ci` and in the top's
  sign-off at both grades, where the fault `ack_wait_idle` plants the old
  transition and sees the bench fail. Release 1.6's one surviving control
  mutant (`port_alive` stuck at 0) is now equivalent to the design, which
  the sign-off command's draw found, so the top catches 20 of 20.
- The interface and the plan say what a partition that a BIST mask leaves
  out does during the run: it takes its stream and checks its framing until
  its unlock at the end of the March, and its `clean_valid` is held low
  until then.

Open, each with its reason:

- `u_mem_resid1`'s read clocks lead its registers by 0.119 ns against the
  aim of 0.3 ns, since the tree offers no net within 250 um that arrives
  nearer the aim, and `u_mem_resid0`'s reads stay the top's worst setup
  paths at 150 MHz (+0.373 ns).
- The skew of `clk` is 0.577 ns against the limit of 0.7 ns, with the
  residual memories' early clock pins among the earliest sinks; flat hold
  across the hierarchy is +0.051 ns, inside a partition (release 1.2's
  layout), and the top's own worst hold is +0.095 ns at a `bin_` input port.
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
- The turnaround bench raises each request 1 ns after `ctl_ack` falls, at
  one `pclk` phase and with the streams idle; it does not sweep the request
  against the clock edge.
- Release 1.5's `CLIP` registers are not in release 1.7, whose work was
  limited to R58; the interface gives revision 0x04 as unreleased.
- The sign-off command's release bars were not run on release 1.7. (The
  strict antenna deck, `make check-antennas`, ran on its merged GDS and
  found no fault in its 31 rules.)
- The grades' numbers stand twice: in `flow/grades.mk` for the project's
  scripts and in the sign-off configurations, which cannot read make.
- The project's clock slew check measures the clock-tree slew but has no
  limit to hold it to, since no constraint file sets one; the sign-off
  command's `clocks` check holds every clock pin to 150 ps at the typical
  corner, and passes.
- The standalone SDCs of the hand-off do not name their grade in a header;
  the file name and the `create_clock` period do.
- duplicates: the three directed benches share their port lists and their
  control-port and TAP tasks (`tb/bist_partial_tb.sv`, `tb/reset_skew_tb.sv`,
  `tb/ack_turnaround_tb.sv`), the reset skew bench repeats its case sequence
  for each flop order, and the revisions' make rules repeat one another's
  shape (`flow/grouper/revisions.mk`, `scripts/checks/revisions.mk`,
  `tools/sim_revisions.mk`).
- The plan routes the signals between the east strip and the partitions
  along the channels and keeps spares out of them, so the router's
  repeaters in the channels lie beyond a cluster's reach (review row R31);
  the spare check reports them apart (190 cells).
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
- As placed, the design is 99,895 routed cells, 19% above the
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
beside the project the lock is not compared. The ECO variants and patches
of releases 1.3 to 1.5 stay in the tree outside the build and CI
(`flow/grouper/revisions.mk`, `scripts/checks/revisions.mk`,
`tools/sim_revisions.mk`, `eco/`) and run at their own commits.

| Release | Commit | Sources | Content |
|---|---|---|---|
| 1.0 | 5d1c82b | | first sign-off at `UPDATE_II` = 2 |
| 1.1 | 2bcca3f | ead9086 | power and area recovery |
| 1.2 | 1fbb727 | ef47d26 | spare cells, the partition's repair at sign-off's RC corners; the partition's layout, kept since |
| 1.3 | e614544 | 7acedc8 | first metal revision of the top, `ID` 0x47524602 |
| 1.4 | 0ac6805 | 857a448 | second metal revision, the 150 MHz grade, `ID` 0x47524603 |
| 1.5 | not released | 9385086 | `CLIP` registers as a functional ECO of release 1.4's top, `ID` 0x47524604; signed off at 137.5 MHz in a clean clone, the 150 MHz top and the release bars not finished (records at 3bee473, runs/release_1_5.rst) |
| 1.6 | c4a448d | 32aaac5 | repairs of the top (review rows R54 to R57), a new top layout timed at 150 MHz with the read clock buffers, `ID` 0x47524605; top DEF 29edd563… (runs/release_1_6.rst) |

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
| `make sim-ack-turnaround` | the control-port turnaround bench: each request raised as soon as `ctl_ack` is seen low |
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
