First whole sign-off of the top level
=====================================

The routed top was signed off with every check, first on run C of the
routing record, then on runs D and F, each time from a new GDS::

   make signoff-grouper SIGNOFF_ARGS=--record

A run takes about 25 minutes on 8 cores and under 10 GB, most of it in
DRC (1,310 to 1,427 s). The configuration now sets ``patience = 4`` for
the DRC of the whole die. The figures of the last run are in
``runs/signoff.csv``.

Verdict
-------

The verdict is ``SIGNOFF FAIL``. Most checks fail only on their row of
``signoff/pending``, which no longer has anything under it::

   fail pending/*: nothing fails under the pending row grouper:drc: remove the row

On run F that holds for gatesim, size, structure, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions, levels and record. What fails on
its own is below.

Scan hops into the control port's clock
---------------------------------------

Three endpoints miss setup by about 3 ns in ``func``, ``capture`` and
``bist``, at every corner (run F)::

   fail setup/func/slow_1p08V_125C: -3.4391 ns (at least 0), scan_lockup_7_0/Q to
     u_ctl_frontend.hold_wdata[14]$_DFF_P_/SCD; 3 of 5957 endpoints miss, by 9.564 ns in all

Each is the scan hop from a ``clk`` lockup latch into the first ``pclk``
flop of a slice. The constraints leave the scan hops between the two
clocks timed, and at 7.2727 and 20 ns the falling edge of ``clk`` comes
within 0.1 ps of a rising edge of ``pclk`` (``allowed 0.1`` in the flow's
report), so no layout can meet them. ``shift`` passes with 2.2 ns to spare,
and it is the only mode in which these hops carry data. The 95 ``pclk``
flops fill three slices, so three hops into ``pclk`` are the fewest that
equal segments allow. These paths are reported back and not waived: the
constraints would need to cut the scan data hops between ``clk`` and
``pclk`` in the at-speed modes, as they already cut the functional
crossings.

Fixed between runs
------------------

======================================  ==================================  ==========================================
Failure (run)                           Figure                              Fix
======================================  ==================================  ==========================================
tap pins off the 5 nm grid (C)          16 markers                          tap centres on a 10 nm step
antenna at a partition input (C)        ratio 291.6 against 200             buffer beside far-driven partition inputs
hold into a residual memory (C)         -0.035 ns, fast, B_DIN[4]           hold margin 0.15 ns
control port read path (C, D)           -0.326 ns, slow, reply_rdata[14]    setup margin 0.5 ns (-0.066 ns in E)
``pclk`` to ``clk`` hop (D)             -0.160 ns, slow, host_rdata[14]     ``pclk`` slices only as first slices
======================================  ==================================  ==========================================

The tap pins broke the kit's drawing grid by a nanometre, since the taps
stood at a sixth of the bus length::

   fail rule/topmetal2_pin_Offgrid: 16 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is
     Offgrid (All features are on a drawing grid of 5 nm)' at (499.63, 2520.92) in grouper, ...

The control port's read path (``u_ctl_core.access_addr`` to
``u_ctl_core.reply_rdata``) reads 0.46 ns worse at sign-off than in the
flow, which passed it at +0.15 ns in run C and +0.39 ns in run E. Run F
meets it, but with little in hand, and the path should be watched on
every rebuild.

Equivalence and RTL checks
--------------------------

Both compare the partitions' pins with the synthesized netlist and the
sources, and both fail on the 32 partition scan inputs::

   fail macros: 32 of 1572 macro inputs differ from the RTL: u_if3/scan_in[1], u_if3/scan_in[0], ...

In the sources each partition's ``scan_in`` comes straight from the top's
``scan_in`` port, while the stitched layout gives it the end latch of a top
segment. The ``[[inserted]]`` entry takes top ports only (``u_if*/scan_in*``
was refused: "matches no port of the final netlist"), so the configuration
has no way to name these pins yet. The RTL check also leaves 16 registers
undecided, all in the integrators' squarers
(``u_integrator0.u_squarer.high_im[1]`` and 15 more), whose cause was not
found here.

Crossings
---------

Run F put the ``pclk`` slices first in their chains, and ``crossings``
then found two crossings that no entry lists::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: scan_lockup_23_1 (pclk) to
     u_if2.scan_in[7] (clk), scan_lockup_7_1 (pclk) to u_if0.scan_in[7] (clk).

Sign-off leaves scan paths out, but cannot see past a partition pin to the
scan data pin behind it. The configuration now lists the lockup latches
into the partitions under scheme ``other``, with the reason, and
``signoff run --only crossings`` on the same layout then passes every item
but the reset entry. That entry fails since ``rst_n`` reaches each
partition's ``rst_n`` pin, where sign-off sees no flip-flop::

   fail reset/rst_n: rst_n reaches u_if0.rst_n, which is no flip-flop, ...

The partitions synchronize the reset inside themselves, so the
configuration needs an entry for the partition pins.

Figures
-------

=====================  ==========  ==========================================
Figure                 Run F       Limit or note
=====================  ==========  ==========================================
setup slack            -3.439 ns   slow, ``func``; the three hops into ``pclk``
setup slack, shift     +2.208 ns   slow
hold slack             +0.059 ns   fast
clock skew             0.411 ns    0.7 ns; the top's own registers only
port skew              0.247 ns    0.5 ns around the mean
clock pin slew         82 ps       150 ps at the typical corner
static drop            0.119%      1% (1.42 mV on VSS, 1.27 mV on VDD)
power                  52.25 mW    typical, workload, partitions included
DRC markers            0           the kit's deck with its extra rules
router markers         0
antenna nets           0
cells                  19,980      the top's own
utilization            77.5%       partitions counted as macros
=====================  ==========  ==========================================

Not checked
-----------

Sign-off times the partitions by their views and counts skew over the
top's own registers. Flat timing across the hierarchy, skew over both
levels, the scan shift simulation through the 32 chains, the four-state
simulation and the power comparison are the project's own checks and were
not run here. The partitions' views rest on their nominal extraction, and
metal density was not checked.
