Top repair margins from the flow's agreement with sign-off
==========================================================

Release 1.0 repaired the top to 0.5 ns of setup and 0.15 ns of hold,
because sign-off had read the control port's read path
(``u_ctl_core.access_addr`` to ``u_ctl_core.reply_rdata``) 0.47 ns below
the flow, and the memories' data pins short at the fast corner. This
record finds where the two disagreed, mends the flow there, and sets the
margins from what is left. Six layouts of the top were built on this
branch with ``make gds-grouper`` (4 threads), all on the same partition:

====  ===========================================================  ==========  =========
Run   Flow                                                         Setup (ns)  Hold (ns)
====  ===========================================================  ==========  =========
base  as release 1.0, on this branch's sources                     0.5         0.15
a     repair at sign-off's RC corners                              0.10        0.05
b     as a                                                         0.11        0.11
c     as b, and dead cells removed before the clock-tree repair    0.11        0.11
d     as c                                                         0.07        0.09
e     as d, and the ECO repairs hold below 0.05 ns                 0.07        0.11
====  ===========================================================  ==========  =========

Run e is the flow as committed. Runs a to c share one placement, and runs
d and e another.

Where the flow and sign-off disagreed
-------------------------------------

Each repair stage and the flow's reports timed both corners on the
platform's nominal wire values, while sign-off extracts the slow corner at
maximum RC and the fast corner at minimum RC (capacitance times 1.12 and
0.88). The release 1.0 layout, timed by the flow's timer on the routed
database, shows the share of each cause on the control port's read path
and on the scan hop into ``u_if2`` (setup, slow corner):

=============================================================  =========  =========
Parasitics of the routed release 1.0 top                       Read path  Scan hop
=============================================================  =========  =========
extraction at nominal RC, vias at a tenth (the final report)   +1.046 ns  +0.514 ns
vias at the technology LEF's resistance                        +0.993 ns  +0.455 ns
capacitance times 1.12, vias at a tenth                        +0.571 ns  +0.268 ns
both, as sign-off extracts                                     +0.509 ns  +0.203 ns
=============================================================  =========  =========

Five causes were found, the first three in the wires and the last two in
the clock arrival:

1. **RC corner.** The 12% of capacitance that sign-off adds at the slow
   corner costs the read path 0.48 ns, since its gates are single-strength
   cells driving 0.09 to 0.22 pF across the die. On the scan hop it also
   delays the launching latch's clock by 0.17 ns against 0.06 ns at the
   partition's clock pin, which the tree reaches early by the partition's
   own insertion delay. At the fast corner the 12% less capacitance takes
   0.035 ns off the hold of the memories' data pins.
2. **Layer capacitance.** The platform's per-layer values are not those of
   the kit's extraction. A least-squares fit of the extracted capacitance of
   some 6,000 routed nets against their length on each layer gives Metal2
   1.2, Metal3 1.75, Metal4 1.35 and Metal5 1.7 fF/um, where the platform
   has 1.69, 1.83, 1.66 and 0.86. Global-route estimates of nets over 50 fF
   therefore read about 0.85 of their extraction, and the read path's nets
   0.55. Global-routing repair read the read path at +1.99 ns on the release
   layout (+2.33 ns on run base), where the routed layout at sign-off's
   corners reads +0.51 ns (+0.31 ns).
3. **Via resistance.** The platform's values are a tenth of the technology
   LEF's, and they are written into the database, so the final report's
   extraction took them too. This costs 0.05 to 0.06 ns on the paths above.
4. **Clock wires.** Clock nets extract at 1.01 (Metal4) and 1.15 (Metal5)
   fF/um, about 30% below signal nets on the same layers, and one value per
   layer cannot tell them apart. At the fast corner the global-route
   estimates of run c put the memories' clock pins 0.18 ns and the
   integrators' flops 0.27 ns later than extraction, so hold into the
   memories reads up to 0.1 ns better before routing than after. This is
   left to the hold margin.
5. **Port budgets.** Input and output delays count from the register
   nearest the mean clock arrival, which the flow's timer and sign-off's
   choose each by their own timing. On run d the flow's timer took the
   budgets from a register that it clocked at 2.207 ns, and sign-off from
   one that it clocked at 2.117 ns, so sign-off read the hold of
   ``bin_main_im[11]`` at -0.008 ns where the flow's timer read +0.042 ns
   on the same parasitics.

The constraints are not a cause. Timed on the same routed layout and
parasitics, the flow SDC gives the same worst setup and hold as
``func.sdc``, and the same hold as ``shift.sdc`` (+0.106 ns at the fast
corner on release 1.0, on the scan hops that only shift mode times in
sign-off), so the flow's hold repair of the hops serves shift mode. The
partitions' clock insertion comes from their views at each corner in the
flow and in sign-off alike.

The fix
-------

``flow/scripts/rc_corners.tcl`` takes the platform's values, sets each
routed layer's capacitance to the fitted value, scales every layer and the
default wires per corner by ``RC_CAP_SCALE`` (``slow 1.12 fast 0.88``, the
values of the project's flat timing), and gives the vias the LEF's
resistance. The top's configuration names it as ``LAYER_PARASITICS_FILE``,
which every stage loads, so placement, the clock tree, the repair behind
it, global-routing repair and the final extraction all read it. The ECO
sources it too, and the stage reports read it and give each corner's
worst slack. On the release 1.0 layout, global-route estimates of nets over
100 fF then read a median 1.02 of their extraction, with a 10th percentile
of 0.87, against 0.86 and 0.60 on the platform's values.

The ECO used to remove the cells that placement repair left driving
nothing, after all repair. On run b the dead inverters on ``scan_in[12]``
came off with their wire, and the hop into
``u_collar_resid1.access_read`` lost 0.049 ns of hold::

   eco: before: setup_wns_ns 0.408 setup_tns_ns 0.000 hold_wns_ns 0.076 ...
   eco: removed 29 cells
   eco: after: setup_wns_ns 0.408 setup_tns_ns 0.000 hold_wns_ns 0.027 ...

They are now removed before the clock-tree repair (``CTS_REMOVE_UNLOADED``;
59 cells on run e), and the ECO finds none.

For the port budgets, the ECO repairs hold wherever its own reading at
sign-off's corners is below ``ECO_HOLD_GUARD`` (0.05 ns, the largest
difference seen between the two timers), up to that figure. On run e it
read +0.039 ns at a residual memory's data pin, found 3 endpoints below the
guard, and added 158 hold buffers::

   eco: repairs: hold
   eco: 340 cells new, resized or moved, 596 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Margins
-------

On runs c and d, the loss from the global-routing repair's reading to the
extracted layout at sign-off's corners, over every endpoint that repair
read within 0.8 ns (setup) or 0.2 ns (hold) of closure, was at most:

======================================  ===========  ==========  ==========
Loss (ns)                               Setup, slow  Hold, fast  Hold, slow
======================================  ===========  ==========  ==========
run a (before the dead cells moved)     0.110        0.097       0.074
run b (before the dead cells moved)     0.107        0.107       0.037
run c                                   0.063        0.073       0.024
run d                                   none         0.102       none
======================================  ===========  ==========  ==========

The plan (Sizes and margins) takes the worst of runs c and d, rounded up
to 10 ps: 0.07 ns of setup and 0.11 ns of hold. Run d, at 0.09 ns of hold,
failed sign-off by 0.008 ns on the input port above, which global-routing
repair had read at +0.23 ns, so no margin before routing would have
reached it. That is the case the ECO's guard covers.

Before and after
----------------

Worst slack in ns of the top's own paths. The flow's readings are those of
its repair stages and reports on the flow SDC. Sign-off is
``signoff run signoff/grouper.toml --only slack -j 4`` into
``build/signoff/margins_top*``, which times the partitions by their views;
``capture`` and ``bist`` read exactly as ``func`` on every layout.

===========================================  =======  =======  =======  =======
Release 1.0 (before)                         Setup    Setup    Hold     Hold
                                             slow     fast     slow     fast
===========================================  =======  =======  =======  =======
flow, clock-tree repair (placement)          +0.502   +1.720   +0.310   +0.150
flow, global-routing repair                  +0.286   +2.217   +0.363   +0.149
flow, ECO (extraction at RC corners)         +0.203   +2.291   +0.351   +0.106
flow, final report (nominal extraction)      +0.434   +2.249   +0.328   +0.115
sign-off, func                               +0.212   +2.293   +0.341   +0.096
sign-off, shift                              +2.243   +2.575   +0.341   +0.096
===========================================  =======  =======  =======  =======

===========================================  =======  =======  =======  =======
Run e (after)                                Setup    Setup    Hold     Hold
                                             slow     fast     slow     fast
===========================================  =======  =======  =======  =======
flow, clock-tree repair (placement)          +0.413   +1.870   +0.146   +0.098
flow, global-routing repair                  +0.389   +2.079   +0.143   +0.111
flow, ECO before its repair (RC corners)     +0.597            +0.039
flow, ECO and final report (RC corners)      +0.598   +2.305   +0.073   +0.050
sign-off, func                               +0.621   +2.297   +0.030   +0.029
sign-off, shift                              +2.121   +2.533   +0.030   +0.029
===========================================  =======  =======  =======  =======

The ECO reports its worst over both corners before it repairs. Sign-off's
typical corner read +1.539 / +0.206 ns (func) before and +1.788 /
+0.038 ns after. Sign-off's slack group passed on every run but d:

===  =================  ===============
Run  Setup, func slow   Hold, worst
===  =================  ===============
a    +0.469             +0.030 (fast)
b    +0.460             +0.039 (fast)
c    +0.547             +0.068 (fast)
d    +0.640             -0.008 (slow)
e    +0.621             +0.029 (fast)
===  =================  ===============

The binding paths, by the flow's timer:

=======================================  ===================  ===========  ======
Path                                     Reading              Release 1.0  Run e
=======================================  ===================  ===========  ======
control port read path, setup, slow      clock-tree repair    +1.481       +1.085
\                                        global-route repair  +1.992       +1.075
\                                        sign-off's corners   +0.509       +1.361
memory data pins, hold, fast             clock-tree repair    +0.150       +0.110
\                                        global-route repair  +0.153       +0.115
\                                        sign-off's corners   +0.106       +0.128
scan hops (scan data pins), hold, fast   clock-tree repair    +0.151       +0.110
\                                        global-route repair  +0.150       +0.111
\                                        sign-off's corners   +0.106       +0.113
=======================================  ===================  ===========  ======

The project's flat timing (``make check-timing``) passes all eight modes
and corners at both levels on run e. The top's worst are +0.124 ns of
setup, inside a partition, and +0.057 ns of hold, on ``bin_ref_im[11]``.

Cells
-----

The top's own routed cells, counted by ``scripts/cell_growth.py``, which
now also counts the synthesized cells that the layout resized:

===========================  ===========  ======  ======  ======  ======  ======
Kind                         Release 1.0  base    b       c       d       e
===========================  ===========  ======  ======  ======  ======  ======
synthesized (of 13,830)      13,018       13,138  13,182  13,195  13,127  13,111
of which resized             106          162     378     350     421     436
setup repair                 2,923        2,691   2,662   2,684   2,721   2,738
slew, cap and fanout repair  397          425     359     540     369     367
port buffers                 454          453     451     450     450     450
clock tree                   645          775     717     717     785     785
hold repair                  1,007        984     935     958     874     1,054
lockup latches               103          102     103     103     101     101
tie cells                    1,036        1,025   1,022   1,022   1,021   1,021
antenna diodes               529          530     529     528     528     528
antenna buffers              134          131     135     136     135     135
other                        1            1       1       1       1       1
total                        20,247       20,255  20,096  20,334  20,112  20,291
===========================  ===========  ======  ======  ======  ======  ======

The margins move few cells, as the design review expected. Runs b to e
differ from run base by -159 to +79 cells, about what a change of the
clock tree or of one stage's netlist moves on its own (runs b and c share
a placement and differ by 238). The largest steady change is in the
clock-tree repair: it added 440 setup cells to release 1.0's placement and
24 to run e's. Run e's ECO guard cost 158 hold buffers for 3 endpoints;
run d, at 0.09 ns of hold and without the guard, has 180 fewer hold
cells. Global routing ended with an
overflow of 0 to 3 tracks, and detailed routing with no violation.

Not checked
-----------

A whole sign-off was not run on these layouts: only the slack group, and
the project's flat timing. The layer capacitance was fitted on the routed
top of release 1.0 and of run base and is not checked on other layouts.
The partition's flow is unchanged and still repairs at the platform's
nominal values. The stage clock reports (``report_clocks.tcl``) still time
the tree at nominal RC. The clock wires' lower capacitance (cause 4) is not
mended, and the ECO's hold repair pads more endpoints than the three below
its guard. Each configuration was built once, so the spread between runs
of one configuration is not known.
