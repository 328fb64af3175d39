First whole sign-off of the IF partition
========================================

The routed partition of run E in the routing record was signed off with
every check, and its figures were written to ``runs/signoff.csv``::

   make signoff-canceller SIGNOFF_ARGS=--record

The run took 13 minutes on 8 cores and 3 GB, most of it in DRC (785 s).

Verdict
-------

The verdict is ``SIGNOFF FAIL``, and every item that fails is a row of
``signoff/pending`` that no longer has anything under it::

   FAIL  drc          3 of 4 items passed, 785 s
           fail pending/*: nothing fails under the pending row canceller:drc: remove the row

Each of the 25 checks that reads FAIL has this one item against it, and
all its own items pass. The rows to remove are ``canceller:`` coverage,
mutants, gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and record. Once they are
gone the same layout should read ``SIGNOFF PASS``, which has not been seen
yet.

=====================  =========  ==========================================
Figure                 Value      Limit or note
=====================  =========  ==========================================
setup slack            +0.108 ns  slow corner, max RC; worst is ``scan_in[3]``
hold slack             +0.051 ns  fast corner, min RC
clock skew             0.218 ns   0.7 ns, derates and late chain heads included
port skew              0.112 ns   0.3 ns around the mean
clock pin slew         51 ps      150 ps at the typical corner
clock latency          1.46 ns    slow corner
static drop            0.43 mV    0.6% (7.2 mV), at the workload's 9.6 mW
DRC markers            0          the kit's deck with its extra rules
router markers         0
cells                  23,193     36,000
utilization            69.5%      sign-off's figure, over the rows only
=====================  =========  ==========================================

Sign-off counts utilization over the rows, which stop below the memory
row. Over the whole core, as the floorplan check reads it, the partition
is at 50.3% against the plan's 52%.

Notes from the run that bound what was checked::

   note: compared only with scan_en = 0
   note: static, with ideal supplies: VDD over its 48 pin shapes on TopMetal1
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
     capacitance times 1.12 and 0.88
   note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist
   note: density was not checked

Project checks beside sign-off
------------------------------

The scan chains were traced on the routed database by
``flow/scripts/write_scan_chains.tcl``, which also writes the hand-off
definition ``build/canceller/handoff/canceller_scan_chains.txt``: 8 chains
of 289 flops (0% from the mean), 29 lockup latches, and a longest hop from
no lockup latch of 131 um. The floorplan check
(``scripts/check_floorplan.py``) passed on the routed DEF. Both
equivalence jobs prove the routed netlist equal to the sources
(``make equivalence-canceller``, exit 0).

The trace was seen to fail on a copy of the database with one flop of
chain 2 moved 400 um and the scan data pin of the 50th flop of chain 5
cut::

   write_scan_chains: chain 2 hops 405.6 um from no lockup latch, over 150 um
   write_scan_chains: chain 5 has 0 next elements after 49 flops
   write_scan_chains: the chains depart from their mean length by over 2%
   write_scan_chains: FAILED with 3 faults

The stitching refused a scan port name that the design lacks and a
synchronizer pattern that matched every flop::

   scan_stitch: no port scan_data_in[0]
   scan_stitch: 0 flops may start or end a chain, 8 chains need 16

Not checked
-----------

Metal density was not checked, and no fill beyond the fill cells was
added. The scan shift simulation through the chains belongs to the
testbench and was not run here. The partition's views were written from
the nominal extraction, so the top's timing at the slow and fast corners
rests on that estimate.
