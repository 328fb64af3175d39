Clock gating of registers that hold
===================================

Release 1.0 had 26 clock gates for the partition's 2,221 flops and 42 for
the top's own 2,518. Its flops and clock buffers drew 18.10 of a
partition's 49.34 mW at sign-off, and some register banks that hold their
value through the workload were still clocked at every edge: the BIST
collars' read data, the BIST controller's enables and counters, the
integrators' spectrum count and the partition's sampled forgetting shift.
These banks now sit behind gates by the rule in the Grouper-RFI
specification, Test.

Measurement
-----------

``make clock-gating`` runs the bench's ``workload`` on each level's routed
netlist (as ``make check-power`` does) and ``scripts/clock_gating.py`` on
its dump. The script traces every register's clock pin through buffers and
inverters to a clock port, counts the flops behind each gate, and gives
each gate's enable activity, the share of the window's rising clock edges
at which its enable is 1. The window is the bench's ``FIGURE
workload_from_ns`` to ``workload_to_ns``, 1,258 to 16,344 ns (2,074 ``clk``
edges). It also writes each bank's change rate (``banks.txt``), which
bounds from below how often a bank without an enable loads. The "before"
figures are from the routed netlists of release 1.0 (5d1c82b), run with
``CHECKS_BUILD`` and ``CHECKS_<level>_NETLISTS`` pointing at that build.
The script fails on anything that it cannot read or trace. A netlist with
an instance of a cell that no Liberty file gives ended with ``clock gating:
x: instance bar is of cell foo, which no Liberty file or block name gives``
and exit 1.

Each bank of the ``clk`` and ``pclk`` domains that holds unless an enable
loads it was read from the RTL. The share at which it loads is the enable
activity of its gate after the change, or, for a bank left on its enable,
its change rate.

===========================================  =========  =====  ===========================  =======  ==================
Bank                                         Level      Flops  Loads at                     Loads    Result
===========================================  =========  =====  ===========================  =======  ==================
``u_collar_*.read_data``                     both       4x32   each BIST read               0.00%    two gates each
``u_framer.bin_shift``                       partition  4      bin 0 of each spectrum       0.39%    gated
``u_framer`` index, parity, settings         partition  11     every accepted bin           98.7%    majority, kept
``u_bist.bist_en``                           top        20     end of hold and of drain     0.00%    gated
``u_bist`` march step, element, half, port   top        13     start and march cycles       0.00%    gated
``u_bist.settle_count``                      top        5      start and 31 cycles after    0.00%    gated
``u_bist.wait_count``                        top        4      start and the wait phases    0.00%    gated
``u_integrator*.spectrum``, ``add_mode``     top        4x17   spectrum boundaries          0.19%    gated
``u_integrator*.bin_index``, ``bin_known``   top        4x9    every cleaned bin            98.7%    majority, kept
``u_ctl_core`` request and reply flags       top        3      request and finish           0.10%    below 4 flops
``u_framer.frame_err``                       partition  1      clear or framing error       0.00%    below 4 flops
===========================================  =========  =====  ===========================  =======  ==================

The ``pclk`` domain has no further bank: the front end's request and reply
registers were already gated, and the rest are state and synchronizer
flops. Free-running registers are outside the rule. Of them, 134 flops of
the partition and 232 of the top's ``clk`` and ``pclk`` flops did not change
in the window (the BIST command and collar pipelines, fail and status
copies, synchronizers). Gating them would need an enable that the RTL does
not have, and was not tried.

Clock tree
----------

The first build put one gate in front of each collar's 32 read-data flops.
The partition's tree builder then kept to buffers for the whole tree,
because it wants the clock paths to the registers alike, and reported that
these cells added 35% to the tree's latency (its message is in
tools/README.rst, Clock tree).

The partition's mean clock latency at the slow corner rose to 1.668 ns
(1.297 ns at the base commit 7ddb94c), and its clock group drew 5.20 mW in
the workload against 4.83 mW at release 1.0. Three builds up to the clock
tree found the cause. Without the framer's gate the tree still kept to
buffers, and without the collars' gates it did not. With one gate for each
half of the read data it did not either, so the collar now has two gates
and the tree is an inverter tree again, with a mean latency of 1.160 ns.
At the top the collars' gates never changed the tree.

Results
-------

Clock gating (``make clock-gating``, routed netlists, workload window):

==========================================  ==============  ==============  ==============  ==============
Figure                                      Partition 1.0   Partition now   Top 1.0         Top now
==========================================  ==============  ==============  ==============  ==============
flops                                       2,221           2,221           2,518           2,518
flops behind a gate                         1,774 (79.9%)   1,906 (85.8%)   1,377 (54.7%)   1,615 (64.1%)
``clk`` flops behind a gate                 1,774 of 2,221  1,906 of 2,221  1,299 of 2,343  1,537 of 2,343
``pclk`` flops behind a gate                                                78 of 95        78 of 95
``tck`` flops behind a gate                                                 0 of 80         0 of 80
clock gates                                 26              35              42              58
clock edges reaching flops                  70.6%           64.6%           64.8%           55.3%
==========================================  ==============  ==============  ==============  ==============

"Clock edges reaching flops" is the mean over every flop of the share of its
clock's edges that reach it, an ungated flop counting 100% and a gated one
its gate's enable activity. Every new gate's enable activity is in the bank
table above. The activity of every gate that release 1.0 had is the same to
0.01% (for example ``u_update_path.u_gate3`` 43.20%,
``u_clean_path.u_gate0`` 98.75%, the integrators' squarers 49.37%), as
``build/checks/gating/<level>/gates.txt`` lists.

Power at the typical corner over the workload window, from ``make
check-power`` (the project's netlist runs, not sign-off). The figures
"now" also hold the half-rate memory reads of the base commit, which move
the macro group, so only the flop and clock groups are compared here:

=============================  =============  =============  =============  =============
Group (mW)                     Partition 1.0  Partition now  Top 1.0        Top now
=============================  =============  =============  =============  =============
sequential (flops, latches)    9.47           9.03           36.19          33.98
clock (tree buffers, gates)    4.83           4.32           26.06          23.11
total                          45.17          38.53          192.38         163.62
=============================  =============  =============  =============  =============

The top's figures include its four partitions. With the one-gate collar
the partition read 9.11 mW and 5.20 mW, so the clock group's share of the
saving rests on the tree builder's choice of cells as much as on the gates.

Timing and checks of the build (commit d700fa3, both levels from synthesis
to GDS):

=======================================  ==============  ==============  ==============  ==============
Figure                                   Partition 1.0   Partition now   Top 1.0         Top now
=======================================  ==============  ==============  ==============  ==============
flow setup WNS (6_final)                 +0.051 ns       +0.157 ns       +0.434 ns       +0.807 ns
flow hold WNS (6_final)                  +0.076 ns       +0.055 ns       +0.115 ns       +0.066 ns
worst setup slack at a gate's enable                     +1.089 ns                       +1.048 ns
worst hold slack at a gate's enable                      +0.296 ns                       +0.273 ns
flat setup WNS, ``make check-timing``    +0.091 ns       +0.077 ns       +0.150 ns       +0.077 ns
flat hold WNS, ``make check-timing``     +0.055 ns       +0.012 ns       +0.055 ns       +0.012 ns
sign-off setup, ``--only slack``         +0.093 ns       +0.134 ns       +0.212 ns       +0.711 ns
sign-off hold, ``--only slack``          +0.052 ns       +0.011 ns       +0.096 ns       +0.107 ns
largest skew, ``make check-skew``        0.141 ns        0.221 ns        0.455 ns        0.306 ns
routed cells                             19,723          19,595          20,239          19,850
=======================================  ==============  ==============  ==============  ==============

The enable slacks come from a session of the flat timing script that
reports the paths to every ``sg13g2_slgcp_1`` enable pin, in func mode at
the slow corner on maximum RC and at the fast corner on minimum RC. The
worst setup path in the partition runs from ``bist_en`` through the
framer's BIST block to ``u_framer.u_gate_shift``. At the top, whose session
also times the partitions' gates, it runs from ``u_integrator1.bin_index``
through the boundary decode to ``u_integrator1.u_gate_spectrum``::

   Endpoint: u_integrator1.u_gate_spectrum.u_cell
             (rising clock gating-check end-point clocked by clk)
     -0.218    8.754   library setup time
              -7.706   data arrival time
               1.048   slack (MET)

Hold is closed, and in the partition thinner than at release 1.0. The worst
hold path, in both levels' flat timing and in the partition's sign-off, is
the known one into a memory's data pin at the fast corner, from a gated
register of the weight path that release 1.0 already had
(``u_weight_path.g_half_rate.weight_im`` to ``u_mem_weight`` ``B_DIN``),
which the flow repairs to +0.055 ns by its own timing. The nearest hold path
at a new gate's register is from the ``cfg_shift`` port to
``u_framer.bin_shift`` at +0.051 ns in the partition's flat timing, since
the gated clock reaches it later than the plain clock did. The top's
sign-off slack times the partitions by their Liberty views, not flat.

``make equivalence-canceller`` proved the routed partition equal to the
RTL in both jobs (exit 0). ``make check-scan`` shifted all 8 chains of the
partition and all 32 of the top, and found no gate in front of the 80
``tck`` registers. ``make sim``, ``make sim-verilator`` and ``make sim-ii1``
passed every run.

A gate in front of a ``tck`` register
-------------------------------------

``make check-scan`` now also traces the clocks of the stitched netlist and
fails on any clock gate that drives a register clocked from ``tck``. It was
run once on a copy of the top's routed netlist in which the clock of
``u_tap.mask[0]`` was taken through a new ``sg13g2_slgcp_1`` with
``scan_en`` as its test enable::

   <     .CLK(clknet_leaf_9_tck));
   ---
   >     .CLK(tap_mask_gclk));
   >  sg13g2_slgcp_1 tap_mask_gate (.GATE(_01576_),
   >     .SCE(scan_en),
   >     .CLK(clknet_leaf_9_tck),
   >     .GCLK(tap_mask_gclk));

The check stopped before the shift simulation, and make exited 2::

   clock gating: clock gate tap_mask_gate drives u_tap.mask[0]$_DFFE_PP0P_ of the tck domain
   CLOCK GATING FAIL: 1 faults
   make: *** [scripts/checks/checks.mk:282: check-scan-grouper] Error 1

On the netlist as built it passes with ``clock gating: tck: 80 registers,
none behind a clock gate``.

Not checked
-----------

The top has no equivalence target, so its netlist was not proved. Sign-off
ran only the checks below, each with ``-j 4`` and its own ``--out`` folder
under ``build/signoff/``, and no whole sign-off was run. Sign-off's power
of this layout, and the checks that only it makes (``gatesim``, ``rtl``,
``crossings``, the layout checks), are therefore not known, and the
partition's 44.0 mW target is judged by sign-off.

==============================  =============================  =============================
Sign-off check                  Partition                      Top
==============================  =============================  =============================
design                          14 of 14                       14 of 14
bench                           13 of 13                       15 of 15
mutants, all                    30 of 30 (29 at release 1.0)   30 of 30 (30)
mutants, control                20 of 20 (20)                  20 of 20 (20)
slack                           78 of 78, +0.134 / +0.011 ns   90 of 90, +0.711 / +0.107 ns
==============================  =============================  =============================
