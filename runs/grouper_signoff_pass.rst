Top-level sign-off pass
=======================

After run F (see the first sign-off record) the top failed on three items
that the layout could not mend: the scan hops between ``clk`` and
``pclk``, the reset crossing into the partitions, and the comparison of
the partitions' scan inputs. All three were constraint or configuration
faults. With them fixed, the top was rebuilt from the floorplan on and
signed off twice:

- run G, commit 2d83dca: ``SIGNOFF PASS``, 30 checks;
- run H, commit 7a588d8: ``SIGNOFF PASS``, 30 checks, after the power window
  below was corrected. The partition was signed off again first
  (``canceller_signoff_third``, ``SIGNOFF PASS``, 28 checks).

Each run was started with::

   make signoff-canceller SIGNOFF_ARGS=--record
   make signoff-grouper SIGNOFF_ARGS=--record

The partition took 15 minutes and the top 30 on 8 cores, most of each in
DRC. The figures of runs H are in ``runs/signoff.csv``.

Scan hops between the clocks
----------------------------

In func, capture and bist, ``scan_en`` is held at 0 and no scan data pin
is selected, yet the hops from ``clk`` lockup latches into ``pclk`` flops
were timed at 7.2727 against 20 ns, where edges come within 0.1 ps::

   fail setup/func/slow_1p08V_125C: -3.4391 ns (at least 0), scan_lockup_7_0/Q to
     u_ctl_frontend.hold_wdata[14]$_DFF_P_/SCD

The top's constraints now bound every hop between the two clocks outside
shift mode as they bound the functional crossings: one core period with
``-ignore_clock_latency``, and no hold check where ``scan_en`` is held at
0. The targets are the scan data pins of each clock's flops and the
partitions' scan inputs, found by their clock (``all_registers -clock``),
so no hop inside one clock is touched. The flow keeps the hops' hold
check, since shift mode needs their hold repair. Shift mode times the hops
as before. On run F's layout, ``--only rtl,slack,constrained,exceptions,sdc``
then passed, and the exceptions check found each of the new bounds on
paths.

Reset and scan inputs of the partitions
---------------------------------------

``rst_n`` reaches each partition's ``rst_n`` pin, behind which the
partition's own two-flop synchronizer stands. Sign-off searches the top
with the partitions as macros, so a ``[[crossing]]`` entry of scheme
``other`` names those pins, with the reason; the partition's own sign-off
checks its synchronizer as a reset crossing. The functional comparison
(equiv, rtl) now holds the partitions' scan inputs at 0 beside
``scan_en``. In the sources they come from the top's ``scan_in`` ports, in
the layout from the end of a top segment, and the partitions ignore them
while ``scan_en`` is 0. The RTL comparison left no register undecided this
time, and the four rows were removed from ``signoff/pending``.

Power window
------------

Run G read 9.68 mW for the partition and 52.25 mW for the top, where the
project's power check read 61.33 and 243.28 mW. Sign-off took the
workload run's activity over all of its 201,300 ns, of which only 1,258 to
16,344 ns carry full-rate traffic. Both configurations now name that
window by the bench's figures (``workload_from_ns``, ``workload_to_ns``),
and each partition counts at the top with the 66.66 mW of its own run.

==================  ===========  ============  ==============
Figure              Run G        Run H         Limit
==================  ===========  ============  ==============
partition power     9.68 mW      66.66 mW
partition drop      0.034%       0.048%        0.6%
top power           52.25 mW     300.05 mW     partitions included
top drop            0.118%       0.419%        1.0%
==================  ===========  ============  ==============

The top's drop rose nearly fourfold and is still under half of its share.

Figures of run H
----------------

=====================  ==========  ===========  ==========================================
Figure                 Partition   Top          Limit or note
=====================  ==========  ===========  ==========================================
setup slack            +0.090 ns   +0.347 ns    slow, every mode; top: control port read
setup slack, shift     +15.47 ns   +15.02 ns    slow
hold slack             +0.057 ns   +0.094 ns    fast, every mode
clock skew             0.158 ns    0.461 ns     0.7 ns; each level's own registers
port skew              0.109 ns    0.251 ns
clock pin slew         57 ps       92 ps        150 ps at the typical corner
static drop            0.048%      0.419%       0.6% and 1.0%
power                  66.66 mW    300.05 mW    typical, workload window
DRC, LVS, antennas     clean       clean        862 rules of the kit's deck
cells, routed          23,282      19,833       top's own cells
mutants, all           29 of 30    29 of 30     at least 85%
mutants, control       20 of 20    17 of 20     at least 70%
line, branch coverage  100%, 100%  100%, 100%   at least 90%
=====================  ==========  ===========  ==========================================

The top's worst setup path is the control port's read path
(``u_ctl_core.access_addr`` to ``reply_rdata``), which the flow's setup
margin of 0.5 ns keeps met; it passed at +0.335 ns on run F and +0.347 ns
here.

Mutant survivors
----------------

Each survivor was worked through against the interface document. None was
found reachable at the ports, but none is proved equivalent, and each
stays listed.

======================================  ==============================================================
Survivor                                Why no test at the ports was found to reach it
======================================  ==============================================================
``slot_valid`` of the weight path       Stale slots would write a weight to bin 0 up to eight edges
never reset                             after ``rst_n`` rises. Reset leaves the IF unlocked, and its
                                        clearing spectrum writes ``W`` = 0 to bin 0 at least 16 edges
                                        after the release, before a running spectrum reads it.
``!flush`` stuck at 1 in an             A bin in the integrator's last stage is written when an
integrator's memory write               ``INT_START`` or a BIST start arrives. A restarted integration
                                        writes every bin in its first spectrum before its words can be
                                        read, and after BIST the words are undefined.
``settled`` inverted, and bit 3 of      The status is published sooner than 32 cycles after a BIST
the settle count stuck at 0             start. The TAP can capture it no sooner than 11 ``tck`` cycles
                                        (75 core cycles) after the start's Update-DR, since the start
                                        and the status use different instructions.
partition: reset synchronizer's         The partition's core leaves reset two edges early, but its
bypass stuck on                         inputs come from top registers, the register file and the BIST
                                        controller, which release at the same second edge, and the
                                        partition is unlocked, so nothing is written or sent out.
======================================  ==============================================================

Not checked
-----------

Sign-off times the partitions by their views and counts skew over each
level's own registers; the project's flat timing and skew across the
hierarchy are in the record of the checks on both levels. Metal density
was not checked, DRC and LVS take the memories as black boxes, and the
memories' and partitions' power comes from their own models and runs.
