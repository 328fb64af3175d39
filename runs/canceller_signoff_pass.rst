Whole sign-off of the IF partition: pass
========================================

The partition was rebuilt from commit 162a89f (scan stitching, clock tree,
routing and GDS, with the flow-only false path from the test pins taken out
of its constraints) and signed off whole, with the testbench of commit
f7fb65c and the stale rows gone from the pending list::

   signoff run signoff/canceller.toml --out build/signoff/canceller -j 6 --record

The run took 12 minutes on 6 cores, DRC the longest part (692 s)::

   PASS  slack        78 of 78 items passed, 263 s
   PASS  bench        13 of 13 items passed, 265 s
   PASS  lvs          10 of 10 items passed, 269 s
   PASS  ir           2 of 2 items passed, 418 s
   PASS  gatesim      20 of 20 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  drc          3 of 3 items passed, 692 s
   SIGNOFF PASS canceller: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================  ===========  ===========================================
Figure              Value        Note
==================  ===========  ===========================================
setup slack         +0.090 ns    slow corner, max RC, every mode
hold slack          +0.057 ns    fast corner, min RC, every mode
power               9.68 mW      the workload run, typical corner
cells synthesized   19,550
cell area           345,500 um2
==================  ===========  ===========================================

What the run left out, from its notes: the memories are black boxes in DRC
and LVS; the extraction rules are nominal, with max and min RC taken as 1.12
and 0.88 times the capacitance; the scan outputs and shift mode are not
compared for equivalence (the project's scan shift simulation covers them);
364 of 8,207 compare points of the RTL comparison rest on random cycles; the
drop is static. A mutant survives in the reset synchronizer (``test_mode``
stuck at 1), which the bars allow.
