# Grouper-RFI

Grouper-RFI is the reference-antenna interference canceller of a VLBI back
end. For each of four IF channels it estimates, in every bin of every
256-bin spectrum, the complex weight that maps the reference antenna's bin onto
the main feed's, and subtracts the weighted reference from the main bin at one
bin per IF per clock. It is built in IHP SG13G2 at 137.5 MHz as a top level,
`grouper`, with four identical hardened IF partitions, `canceller`, 20 two-port
256x32 SRAMs, a request/acknowledge control port, March C− BIST of every
memory, an IEEE 1149.1 TAP and 32 scan chains.

![Placed top level](runs/grouper_placed.png)

The placed top (run `grouper_place_edge_resets`): the four partitions in rows
(light blue), the residual memories along the south strip (green), the
fenced register groups at the west and east edges and in the south-east
corner, and the process monitor's keep-out at the north-east corner.

## Targets and results

Figures name the run that made them (records in [runs/](runs/)) and the
commit whose files it built. "Partition" is one `canceller`; the top's
figures are at placement until its back end is done.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Cleaned bins per cycle, four IFs at full rate | at least 4.0 | 4.0 | bench `workload`, f7fb65c |
| Bin in to cleaned bin out | at most 8 cycles | 7 | bench `workload`, f7fb65c |
| BIST of all 20 macros through the TAP | under 50,000 cycles | 5,881 | bench `bist_fault`, f7fb65c |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `canceller_signoff_pass`, 162a89f |
| Partition setup, slow corner, 5% OCV, routed | slack at least 0 | +0.090 ns | `canceller_signoff_pass`, 162a89f |
| Partition hold, fast corner, routed | slack at least 0 | +0.057 ns | `canceller_signoff_pass`, 162a89f |
| Partition clock skew | at most 0.7 ns | 0.218 ns (sign-off), 0.196 ns (own check) | `canceller_signoff_first`, `checks_canceller_first`, 162a89f |
| Partition static IR drop, heavier workload | at most 0.6% | 0.036% | `canceller_signoff_first`, 162a89f |
| Partition DRC and LVS | clean | 0 markers, LVS match | `canceller_signoff_first`, 162a89f |
| Partition utilization | 52% | 50.3% | `checks_canceller_first`, 162a89f |
| Partition scan chains | within 2% of the mean, no hop over 150 um but at a lockup latch | 8 chains of 289 flops, 0.00% from the mean, longest hop 131 um | `checks_canceller_first`, 162a89f |
| Partition cells | 36,000 (planned 18,000) | 19,597 synthesized, 23,193 routed | `canceller_signoff_first`, 162a89f |
| Top setup at placement, slow corner | no worse than -0.36 ns | +0.579 ns | `grouper_place_edge_resets`, bc26614 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, open items in Status | `grouper_signoff_first` run F, a25cbe5 |
| Top setup, routed, slow corner | slack at least 0 | -3.439 ns on 3 scan hops from clk into pclk in func, capture and bist; +2.20 ns in shift | `grouper_signoff_first` run F, a25cbe5 |
| Top hold, routed, every mode and corner | slack at least 0 | +0.059 ns | `grouper_signoff_first` run F, a25cbe5 |
| Top clock skew (own registers), clock-pin slew | 0.7 ns, 150 ps | 0.299 ns, 66 ps | `grouper_signoff_first` run F, a25cbe5 |
| Top static IR drop | at most 1.0% | 0.109% | `grouper_signoff_first` run F, a25cbe5 |
| Top DRC, LVS, static IR drop (1.0% share) | clean, within limit | pass | `grouper_route_first`, a25cbe5 |
| Top scan chains | within 2% of the mean, no hop over 150 um but at a lockup latch | 32 chains of 365 or 366 flops, 0.22%, longest hop 124 um | `grouper_route_first`, a25cbe5 |
| Top cells of its own | 24,000 (planned 12,000) | 13,939 synthesized | `grouper_place_edge_resets`, bc26614 |
| `UPDATE_II` cell count, partition | nearest 18,000 | 19,554 at 1, 16,477 at 2; 1 kept | `canceller_synth_first` |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | top 29/30, 17/20; partition 29/30, 20/20 | `bench_first_pass`, f7fb65c |
| Line and branch coverage | 90% | 100% and 100% at both levels | `bench_first_pass`, f7fb65c |
| FSM transitions (TAP, BIST, control port) | | 32/32, 15/15, 11/11 | `bench_first_pass`, f7fb65c |
| Workload against BIST power, partition | heavier one drives the IR run | 61.65 mW against 19.88 mW | `checks_canceller_first`, 162a89f |

## Status

Signed off: the IF partition `canceller` gives SIGNOFF PASS in a whole
sign-off run (run `canceller_signoff_pass`), and the project's own checks pass
on it (`checks_canceller_first`). The top level `grouper` is not signed off.

Closed:

- the specification, interface and design review table (R1 to R19), the
  bit-exact model, the RTL at `UPDATE_II` = 1, and the testbench, whose ten runs
  pass under both simulators, from random starts and at `UPDATE_II` = 2;
- constraints for the four modes at both levels, both levels placed from
  committed files with timing met at the slow corner;
- the partition through routing, GDS and its views, signed off;
- the top through scan stitching, clock trees, routing and GDS, with DRC,
  LVS, IR drop, hold, bench, coverage and gate simulation passing in its
  first whole sign-off.

Open, each with its figure in `signoff/pending`:

- top setup in func, capture and bist (-3.439 ns): the three scan hops from
  `clk` into `pclk` are timed at the scan data pins in the modes that hold
  `scan_en` at 0;
- the top's reset crossing into the partitions' `rst_n` pins, which the
  top-level crossing search does not follow into the partitions;
- the top's equivalence and RTL comparison on the 32 partition `scan_in`
  pins that the top's stitching rewires;
- the project's checks on the routed top (flat timing across the hierarchy,
  skew across it, the 32-chain scan shift simulation, four-state on the top's
  netlist and the power comparison) are written and run on the partition, not
  yet on the top;
- RTL freeze is not declared, and the outline is not yet restated from the
  measured area.

Not checked: metal density (the sign-off run reports it as left out), and
the memories inside, which DRC and LVS take as black boxes.

## Using the repository

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
TAP instructions are in [doc/interface.rst](doc/interface.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in `runs/runs.csv`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` installs what it needs and calls it) |
| `make sim` | all testbench runs under the simulator (`make sim-verilator` under Verilator) |
| `make place-canceller`, `make place-grouper` | each level from synthesis through detailed placement |
| `make equivalence-canceller` | proves the placed partition equal to the RTL |
| `make check-floorplan-canceller`, `make check-floorplan-grouper` | floorplan and scan targets of a placed level |

`build/` holds every result and is not committed; make rebuilds it from the
committed files. The tools that the project needs are the installed sign-off
command `signoff`, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout,
and the team's synthesis, place-and-route, simulation and equivalence tools,
whose versions, commands and the step each runs are given in
[tools/README.rst](tools/README.rst). The kit is IHP SG13G2 in `$PDK_ROOT`.
