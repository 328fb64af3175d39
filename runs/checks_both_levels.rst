Project checks on both routed levels
====================================

The project's own checks were run on the routed partition and, for the
first time, on the routed top, with the top's constraints as of commit
2d83dca (the scan hops between ``clk`` and ``pclk`` bounded outside shift).
You repeat the run with::

   make checks

The databases were the partition's routed run (23,282 cells) and the top's
routed run of 04:26 on 2026-12-24 (``6_final.v``, ``6_final.def`` and
``6_final.spef`` of each level, and both scan chain definitions). The top's
sessions read the four partition netlists under ``u_if0`` to ``u_if3`` and
each partition's SPEF by its instance path. The whole run took about 13
minutes, most of it in the two power runs of the top.

Result
------

=========================  ===========================================================  =======
Check                      Figure                                                       Verdict
=========================  ===========================================================  =======
four-state, partition RTL  4,027 samples, 1,882 valid bins, 0 unknown                   pass
four-state, top RTL        14,732 samples, 15,655 valid bins, 15 acknowledges, 0        pass
                           unknown
four-state, netlists       the same runs on both routed netlists, 0 unknown             pass
scan shift, partition      8 chains of 289 flops, 489 shift cycles                      pass
scan shift, top            32 chains of 365 or 366 flops, 566 shift cycles              pass
chains, partition          0.00% from the mean, longest hop 135.2 um from no latch      pass
chains, top                0.22% from the mean, longest hop 130.5 um from no latch,     pass
                           32 of 32 chains equal to the DEF
flat timing, partition     worst setup +0.120 ns (slow), hold +0.068 ns (fast)          pass
flat timing, top           worst setup +0.204 ns (func, slow), hold +0.077 ns (fast)    pass
skew ``clk``, both levels  0.493 ns at slow, 0.201 ns at fast, 11,631 clock pins        pass
skew ``pclk``, ``tck``     0.047 ns and 0.015 ns at slow                                pass
utilization                50.42% (345,498 um2 of cells, 385,067 um2 of memories)       pass
power, partition           workload 61.33 mW, BIST 20.00 mW, every pin annotated        pass
power, top                 workload 243.28 mW, BIST 100.61 mW, every pin annotated      pass
clock-tree slew            no clock-path transition limit in the constraints            pass
=========================  ===========================================================  =======

Timing of the top by mode and corner, in ns, with the partitions flat:

=======  ======  =========  ========
Mode     Corner  Setup WNS  Hold WNS
=======  ======  =========  ========
func     slow    +0.204     +0.121
func     fast    +2.343     +0.077
shift    slow    +2.193     +0.121
shift    fast    +2.542     +0.077
capture  slow    +0.204     +0.121
capture  fast    +2.343     +0.077
bist     slow    +0.204     +0.121
bist     fast    +2.343     +0.077
=======  ======  =========  ========

The skew counts every rising-edge clock pin of each clock at both levels,
the memories' clock pins among them: the earliest ``clk`` pin is a
memory's ``A_CLK`` in ``u_if0``, and the latest a residual memory collar's
read-data flop at the top, 0.493 ns later at the slow corner. The first
record of these checks said that the memories' clock pins were left out;
they are not.

The top's workload power is the sum of its own cells, its four residual
memories and the four partitions, so the heavier workload there is again
the full-rate stream, 2.42 times the all-macro BIST. Sign-off's own power
run then read 9.68 mW for the partition, a sixth of this check's figure,
because it took the activity over the whole 201 us bench run. The sign-off
configurations now take the workload's window (see the second sign-off
record of the top).

Faults shown to fail on the top
-------------------------------

The checks had been seen to fail on faulty partition inputs (first record
of these checks). Two of them were also run on faulty top inputs, under
``build/checks_bad``:

==========  =============================================================  ==================================
Check       Faulty input                                                   Outcome
==========  =============================================================  ==================================
scan shift  chain 2 of the top's definition shortened by one flop          chain 2: 108 of 201 bits wrong
clock skew  eight delay cells ahead of the ``clk`` pin of ``u_if2``        ``clk`` spread 4.780 ns at slow,
                                                                           latest pin inside ``u_if2``
==========  =============================================================  ==================================

Not checked
-----------

- Both corners still use the one SPEF that each level's flow extracts, so
  the slow and fast figures differ by the libraries alone. Sign-off's
  timing, with its own max-RC and min-RC extraction, is the one that
  counts.
- The antenna diodes that the SPEF names are not in the routed netlists,
  so their pin capacitance is missing from these timing and power figures.
- The power is at the typical corner, from zero-delay activity.
