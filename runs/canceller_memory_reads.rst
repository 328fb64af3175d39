Partition memory reads at half rate
===================================

At ``UPDATE_II`` = 2 port A of the power and correlation memories read every
accepted bin, while the update path captures their data only for bins that
adapt. Commit 06dceec enables those three ports with ``bin_update`` as well,
and keeps the port-B write guard and the weight memory on the enable of every
accepted bin. The partition was rebuilt from synthesis to GDS on commit
7ddb94c (run ``canceller_memory_reads``), and sign-off's ``power``, ``equiv``
and ``rtl`` checks were run on it alone (``--only``).

Power at the typical corner over the workload window, from sign-off's
instance table:

=========================  ====================  ======================
Figure                     Release 1.0           ``canceller_memory_reads``
=========================  ====================  ======================
``u_mem_power``            6.15 mW               4.19 mW
``u_mem_corr_re``          6.21 mW               4.25 mW
``u_mem_corr_im``          6.21 mW               4.24 mW
``u_mem_weight``           6.28 mW               6.29 mW
Partition total            49.34 mW              43.51 mW
=========================  ====================  ======================

Each port keeps about two thirds of its power, because the workload window
still holds the memories' clock and leakage and the adapting half of the bins.

The routed partition is proved equal to the new sources by the flow's
equivalence check (``make equivalence-canceller``, both jobs EQUIVALENT with
``scan_en`` at 0), and sign-off's ``equiv`` and ``rtl`` checks pass; its
``rtl`` check still leaves 254 of 7,934 compare points to 20,000 random
cycles, as in release 1.0. The bench passes in both simulators and at
``UPDATE_II`` = 1 (``make sim``, ``make sim-verilator``, ``make sim-ii1``).

The first build of this change stopped in scan stitching: the placer left
the reset synchronizer's first stage more than the hop limit from every
other flop of its slice. Commit 7ddb94c lets stitching move such a stage
with its next stage toward the nearest chain flop (96 um in this layout).

Not run here: the whole sign-off, which the release run makes.
