Top repair margins from the flow's agreement with sign-off
==========================================================

Release 1.0 repaired the top to 0.5 ns of setup and 0.15 ns of hold,
because sign-off had read the control port's read path
(``u_ctl_core.access_addr`` to ``u_ctl_core.reply_rdata``) 0.47 ns below
the flow, and the memories' data pins short at the fast corner. This
record finds where the two disagreed, mends the flow there, and sets the
margins from what is left. Three layouts were built on this branch with
``make gds-grouper`` (4 threads) on the same partition:

=======  =====================================================  ================
Run      Flow                                                   Margins (ns)
=======  =====================================================  ================
base     as release 1.0, on this branch's sources               setup 0.5, hold 0.15
fix1     repair at sign-off's RC corners                        setup 0.10, hold 0.05
fix2     repair at sign-off's RC corners, derived margins       setup 0.11, hold 0.11
=======  =====================================================  ================

The placed layouts of fix1 and fix2 are the same; they differ from the
clock tree on.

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

Three causes were found:

1. **RC corner.** The 12% of capacitance that sign-off adds at the slow
   corner costs the read path 0.48 ns, since its gates are single-strength
   cells driving 0.09 to 0.22 pF over the die. On the scan hop it also
   delays the launching latch's clock by 0.17 ns against 0.06 ns at the
   partition's clock pin, which the tree reaches early by the partition's
   own insertion delay. At the fast corner the 12% less capacitance takes
   0.035 ns off the hold of the memories' data pins.
2. **Layer capacitance.** The platform's per-layer values are not those of
   the kit's extraction. A least-squares fit of the extracted capacitance of
   some 6,000 routed nets against their length on each layer gives Metal2
   1.2, Metal3 1.75, Metal4 1.35 and Metal5 1.7 fF/um, where the platform
   has 1.69, 1.83, 1.66 and 0.86. Global-route estimates of nets over 50 fF
   therefore read a median 0.85 of their extraction, and the read path's
   nets 0.55. Global-routing repair read the read path at +1.99 ns on the
   release layout (+2.33 ns on run base), where the routed layout at
   sign-off's corners reads +0.51 ns (+0.31 ns).
3. **Via resistance.** The platform's values are a tenth of the technology
   LEF's, and they are written into the database, so the final report's
   extraction took them too. This costs 0.05 to 0.06 ns on the paths above.

Clock arrival, apart from the tree's own wires above, and the constraints
were checked and are not causes. The partitions' clock insertion comes from
their views at each corner in the flow and in sign-off alike, and the
residual memories' clock pins are sinks of the same tree, timed alike.
Timed on the same routed layout and parasitics, the flow SDC gives the same
worst setup and hold as ``func.sdc``, and the same hold as ``shift.sdc``
(+0.106 ns at the fast corner, on the scan hops that only shift mode times
in sign-off), so the flow's repair of the hops serves shift mode.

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
worst slack. On the release 1.0 layout, global-route estimates of
nets over 100 fF then read a median 1.02 of their extraction, with a 10th
percentile of 0.87, against 0.86 and 0.60 on the platform's values.

On run fix1, the loss from the global-routing repair's reading to the
extracted layout at sign-off's corners, over every endpoint that repair
read within 0.8 ns (setup) or 0.2 ns (hold) of closure, was at most
0.110 ns for setup and 0.097 ns for hold at the fast corner (5% of
endpoints lose more than 0.029 and 0.046 ns). Sign-off's timer read hold
0.010 ns below the flow's on release 1.0 and setup higher on both layouts.
The plan (Sizes and margins) derives the margins from these figures as
0.11 ns each. Run fix2, repaired at them, lost at most 0.107 ns on either
check.

Part of the hold loss is the ECO's own: it removes cells that drive
nothing, and on run fix2 the dead inverters on ``scan_in[12]`` came off
with their wire, so the hop into ``u_collar_resid1.access_read`` lost
0.049 ns after repair had read it::

   eco: before: setup_wns_ns 0.408 setup_tns_ns 0.000 hold_wns_ns 0.076 ...
   eco: removed 29 cells
   eco: after: setup_wns_ns 0.408 setup_tns_ns 0.000 hold_wns_ns 0.027 ...

Before and after
----------------

Worst slack in ns of the top's own paths. The flow's readings are those of
its repair stages and reports on the flow SDC. Sign-off is
``signoff run signoff/grouper.toml --only slack -j 4``, which times the
partitions by their views; ``capture`` and ``bist`` read exactly as
``func`` on every layout.

===========================================  =======  =======  =======  =======
Release 1.0 (before)                         Setup    Setup    Hold     Hold
                                             slow     fast     slow     fast
===========================================  =======  =======  =======  =======
flow, clock tree repair (placement)          +0.502   +1.720   +0.310   +0.150
flow, global-routing repair                  +0.286   +2.217   +0.363   +0.149
flow, ECO (extraction at RC corners)         +0.203   +2.291   +0.351   +0.106
flow, final report (nominal extraction)      +0.434   +2.249   +0.328   +0.115
sign-off, func                               +0.212   +2.293   +0.341   +0.096
sign-off, shift                              +2.243   +2.575   +0.341   +0.096
===========================================  =======  =======  =======  =======

===========================================  =======  =======  =======  =======
Run fix2 (after)                             Setup    Setup    Hold     Hold
                                             slow     fast     slow     fast
===========================================  =======  =======  =======  =======
flow, clock tree repair (placement)          +0.266   +1.968   +0.092   +0.110
flow, global-routing repair                  +0.317   +2.122   +0.130   +0.100
flow, ECO and final report (RC corners)      +0.408   +2.426   +0.110   +0.027
sign-off, func                               +0.460   +2.423   +0.154   +0.039
sign-off, shift                              +2.128   +2.529   +0.154   +0.039
===========================================  =======  =======  =======  =======

Sign-off's typical corner read +1.539 / +0.206 ns (func) before and
+1.881 / +0.089 ns after. The binding paths, by the flow's timer:

=======================================  ===================  ===========  ======
Path                                     Reading              Release 1.0  fix2
=======================================  ===================  ===========  ======
control port read path, setup, slow      clock tree repair    +1.481       +1.435
\                                        global-route repair  +1.992       +1.444
\                                        sign-off's corners   +0.509       +1.102
memory data pins, hold, fast             clock tree repair    +0.150       +0.110
\                                        global-route repair  +0.153       +0.111
\                                        sign-off's corners   +0.106       +0.085
scan hops (scan data pins), hold, fast   clock tree repair    +0.151       +0.112
\                                        global-route repair  +0.150       +0.100
\                                        sign-off's corners   +0.106       +0.027
=======================================  ===================  ===========  ======

The project's flat timing (``make check-timing``) passes all eight modes
and corners on run fix2, at +0.124 ns of setup and +0.063 ns of hold, both
inside the partitions, which this change leaves as they were. Run fix1
passed sign-off's slack group at +0.469 / +0.030 ns.

Cells
-----

The top's own routed cells, counted by ``scripts/cell_growth.py``, which
now also counts the synthesized cells that the layout resized:

===========================  ===========  ========  ========  ========
Kind                         Release 1.0  base      fix1      fix2
===========================  ===========  ========  ========  ========
synthesized (of 13,830)      13,018       13,138    13,195    13,182
of which resized             106          162       409       378
setup repair                 2,923        2,691     2,708     2,662
slew, cap and fanout repair  397          425       545       359
port buffers                 454          453       451       451
clock tree                   645          775       717       717
hold repair                  1,007        984       782       935
lockup latches               103          102       103       103
tie cells                    1,036        1,025     1,022     1,022
antenna diodes               529          530       530       529
antenna buffers              134          131       135       135
other                        1            1         1         1
total                        20,247       20,255    20,189    20,096
===========================  ===========  ========  ========  ========

Against run base, which differs only in the repair's wire values and
margins, the top has 159 cells fewer: 49 hold buffers, 29 setup buffers,
66 slew and capacitance buffers and 58 clock buffers, with 216 more
synthesized cells resized and 44 fewer removed. Of the 2,662 setup repair
cells, 2,556 are placed before the clock tree, most by the floorplan's
repair and placement; the clock tree repair added 117 (440 in release
1.0). As the design review expected, the setup margin moves few cells.
Global routing ended with no overflow on every run, and detailed routing
with no violation.

Not checked
-----------

A whole sign-off was not run on these layouts: only the slack group, and
the project's flat timing. The layer capacitance was fitted on the routed
top of release 1.0 and of run base and is not checked on other layouts.
The partition's flow is unchanged and still repairs at the platform's
nominal values. The stage clock reports (``report_clocks.tcl``) still time
the tree at nominal RC. The ECO's removal of dead cells can still take up
to 0.05 ns of hold after repair, which the margin covers but nothing
repairs.
