Partition repair at sign-off's RC corners
=========================================

Release 1.1 signed the partition off with +0.029 ns of hold, on the weight
memory's data pin ``B_DIN`` at the fast corner, because its repair still
timed the platform's nominal wire values while sign-off extracts the slow
corner at maximum RC and the fast corner at minimum RC. The top had already
been moved to sign-off's RC corners (run record "Top repair margins from the
flow's agreement with sign-off"). This record gives the partition the same
wire estimates, with layer capacitance fitted to its own extraction, and
derives its margins from what is left. Three partitions were built with
``make gds-canceller`` on this branch:

====  ========================================================  ==========  =========
Run   Flow                                                      Setup (ns)  Hold (ns)
====  ========================================================  ==========  =========
base  as release 1.1 (nominal platform values), commit 6a45bc2  0.05        0.10
a     repair at sign-off's RC corners, fitted layers (72b49ce)  0.05        0.10
b     as a, with the derived margins (317bebb)                  0.02        0.11
====  ========================================================  ==========  =========

Run base rebuilt release 1.1's routed DEF exactly (same MD5). Run b is the
flow as committed (``canceller_rc_b`` in the table of runs).

Where the flow and sign-off disagreed
-------------------------------------

Every repair stage and stage report of the partition timed both corners on
the platform's ``setRC.tcl``. Sign-off scales the kit's extraction by 1.12
at the slow corner and 0.88 at the fast one (its three SPEFs of release 1.1
differ only in ``*C_UNIT``, 1.12, 1 and 0.88 PF), and it gives the vias the
technology LEF's resistance, ten times the platform's. The platform's layer
values are also far from the kit's extraction of this layout. On the routed
partition of run base, global-route estimates of nets over 50 fF read a
median 0.78 of their extraction (10th percentile 0.58), mostly because
the platform's Metal5 value is 0.86 fF/um and the bin buses cross the
memories on Metal5.

Timed with the flow's timer, the loss from global-routing repair's reading
to the routed layout at sign-off's corners on run base was 0.173 ns of
setup (``u_weight_path.g_half_rate.low[29]``, +0.741 to +0.567 ns) and
0.118 ns of hold at the fast corner (``u_mem_weight.u_macro/B_DIN[24]``,
+0.150 to +0.032 ns). The ECO, which already timed the RC corners, read
+0.032 ns and repaired nothing, since the partition has no hold guard.

The fit
-------

``scripts/fit_layer_capacitance.py`` fits each layer's capacitance per um by
least squares of each net's extracted capacitance (SPEF at nominal RC)
against its routed length on each layer (DEF), with no constant term,
so that via and pin-access capacitance fall into the layers as the
estimates need them. It reads release 1.1's routed partition and sign-off's
``typ_1p20V_25C.spef`` of it::

   signal nets: 18804 nets
     layer         pF/um    nets   length um
     Metal2    1.409e-04   18540      169731
     Metal3    1.471e-04   15416      358091
     Metal4    1.136e-04    3703      107296
     Metal5    1.351e-04    1351      306713
     residual rms 3.55 fF, largest 77.0 fF, r2 0.9588
     nets over 50 fF (441): extracted / fitted median 1.036, 10th percentile 0.789, 90th percentile 1.329
   halves differ by Metal2 6.3%, Metal3 3.1%, Metal4 0.0%, Metal5 1.4%

No signal net has wire on Metal1, so the fit leaves Metal1 at the platform's
value. The 544 clock nets are fitted apart and not used: 1.06, 1.29,
1.21 and 1.10 fF/um (residual 2.2 fF rms), 12% to 25% below the signal
values on Metal2, Metal3 and Metal5 and 6% above on Metal4. Supply nets are special nets and are
not read. The script stops when the DEF and SPEF are not of one layout
(seen on the partition's DEF with the top's SPEF: 7,420 of 19,348 nets
without extraction) or when a file lacks its units.

===========  ======  ======  ======  ======
fF/um        Metal2  Metal3  Metal4  Metal5
===========  ======  ======  ======  ======
platform     1.69    1.83    1.66    0.86
top          1.20    1.75    1.35    1.70
partition    1.41    1.47    1.14    1.35
===========  ======  ======  ======  ======

Fitted again on run b's routed layout and sign-off's extraction of it, the
values are 1.43, 1.39, 1.14 and 1.38 fF/um, within the spread between its
own halves (up to 8.8%). With the fitted values, global-route estimates of run b's nets over
50 fF read a median 1.04 of their extraction (10th percentile 0.76, 90th
1.32).

The fix
-------

``flow/scripts/rc_corners.tcl`` now takes the routed layers' capacitance
from ``LAYER_CAPACITANCE`` in each level's configuration instead of the
top's values written into it, and stops on a list that is not in pairs or
that names a layer the platform does not set (both seen to fail). The top
keeps its values. The partition's configuration names the script as
``LAYER_PARASITICS_FILE`` with ``RC_CAP_SCALE`` of ``slow 1.12 fast 0.88``,
which the ECO takes as ``ECO_CAP_SCALE``. All four settings and
``TECH_LEF`` are in both levels' common stage variables, so every stage key
follows them, and the partition's stage reports read the RC corners
(``CANCELLER_RC_TCL``, ``CANCELLER_RC_CAP_SCALE``), the final one on the
extraction scaled per corner.

Margins
-------

The loss from a repair stage's reading to the routed layout at sign-off's
corners, over every endpoint that the stage read within 0.8 ns (setup) or
0.2 ns (hold) of closure, timed by the flow's timer on ``flow.sdc``:

===============================  ===========  ==========  ==========
Worst loss (ns)                  Setup, slow  Hold, fast  Hold, slow
===============================  ===========  ==========  ==========
base, global-routing repair      0.173        0.118       none
a, clock-tree repair             0.009        0.093       none
a, global-routing repair         0.013        0.103       none
b, clock-tree repair             0.074        0.076       none
b, global-routing repair         none         0.103       none
===============================  ===========  ==========  ==========

The margins take the worst of runs a and b from global-routing repair, the
last repair before routing, rounded up to 10 ps: 0.02 ns of setup and
0.11 ns of hold. Run b's setup loss from the clock-tree repair is a reset
recovery check (``u_collar_power.issue_address[6]``, +0.676 to +0.603 ns),
which global-routing repair read again. Both hold figures are at the weight
memory's data pins (``B_DIN[21]`` on run a, ``B_DIN[29]`` on run b), where
global-route estimates of the nets ahead of the pin read about 1.5 times
their extraction at the fast corner (0.137 against 0.093 pF behind
``rebuffer3974`` on run b), so the data path is 0.13 ns faster after
routing. That endpoint was read at +0.150 to +0.185 ns, above the
margin, so a larger hold margin would not reach it.

On runs a and b, sign-off's timer read hold within 0.007 ns of the flow's
timer on the same layout (below it only on run b), so the partition needs
no ECO hold guard.
On run b it read setup 0.043 ns below the flow, on the scan input path
``scan_in[0]`` to ``u_clean_path.out_im[7]``, whose budget each timer takes
from a register of its own, as at the top.

Before and after
----------------

Worst slack in ns. The flow's readings are those of its stage reports and
the ECO on the flow SDC, and run base's rows are at the nominal platform
values and nominal extraction. Sign-off is
``signoff run signoff/canceller.toml --only slack -j 4`` into
``build/signoff/rc_base``, ``rc_a`` and ``rc_b``. Sign-off's setup figure
in ``shift`` is the reset recovery check, since the scan clock's own setup
has over 15 ns.

=================================  =======  =======  =======  =======
Run base (before)                  Setup    Setup    Hold     Hold
                                   slow     fast     slow     fast
=================================  =======  =======  =======  =======
flow, clock-tree repair            +0.102   +0.401   +0.169   +0.093
flow, global-routing repair        +0.132   +0.412   +0.209   +0.100
flow, ECO (RC corners)             +0.092                     +0.032
flow, final report                 +0.117   +0.414   +0.164   +0.060
sign-off, func                     +0.080   +0.398   +0.179   +0.029
sign-off, shift                    +1.174   +2.621   +0.180   +0.029
sign-off, capture                  +0.080   +0.398   +0.179   +0.029
sign-off, bist                     +0.080   +0.398   +0.179   +0.029
=================================  =======  =======  =======  =======

=================================  =======  =======  =======  =======
Run a (RC corners, old margins)    Setup    Setup    Hold     Hold
                                   slow     fast     slow     fast
=================================  =======  =======  =======  =======
flow, clock-tree repair            +0.089   +0.424   +0.260   +0.080
flow, global-routing repair        +0.090   +0.422   +0.250   +0.088
flow, ECO and final report         +0.082   +0.420   +0.168   +0.055
sign-off, func                     +0.085   +0.419   +0.169   +0.058
sign-off, shift                    +1.135   +2.588   +0.169   +0.058
sign-off, capture                  +0.085   +0.419   +0.169   +0.058
sign-off, bist                     +0.085   +0.419   +0.169   +0.058
=================================  =======  =======  =======  =======

=================================  =======  =======  =======  =======
Run b (after)                      Setup    Setup    Hold     Hold
                                   slow     fast     slow     fast
=================================  =======  =======  =======  =======
flow, clock-tree repair            +0.088   +0.393   +0.249   +0.110
flow, global-routing repair        +0.119   +0.401   +0.250   +0.110
flow, ECO and final report         +0.139   +0.419   +0.216   +0.048
sign-off, func                     +0.096   +0.413   +0.209   +0.047
sign-off, shift                    +0.637   +2.434   +0.209   +0.047
sign-off, capture                  +0.096   +0.413   +0.209   +0.047
sign-off, bist                     +0.096   +0.413   +0.209   +0.047
=================================  =======  =======  =======  =======

The ECO gives one worst figure over both corners. It repaired nothing on
any run, apart from one unloaded cell that it removed on run a. Sign-off's
slack group passed on all three runs (78 of 78 items), and on run b its
worst hold is the same weight memory pin as before, now at +0.047 ns::

   PASS  slack        78 of 78 items passed, 109 s
   figures: period_ns=7.2727 setup_slack_ns=0.095548 hold_slack_ns=0.046787

On run b, sign-off's electrical group also passes (37 of 37 items), and
so do the project's flat timing of the partition (``make
check-timing-canceller``, all eight modes and corners, +0.122 ns of setup
and +0.048 ns of hold), its utilization script (51.93%) and its chain
check. The top, built again with ``make gds-grouper`` on run b's views,
passes sign-off's slack group at +0.658 ns of setup and +0.083 ns of hold,
and the flat timing across the hierarchy (``make check-timing-grouper``)
at +0.576 and +0.048 ns, the latter inside ``u_if2`` on the same memory
pin.

Cells
-----

Routed cells of the partition, counted by ``scripts/cell_growth.py`` against
the synthesized netlist, which all three runs share:

===========================  =======  =======  =======
Kind                         base     a        b
===========================  =======  =======  =======
synthesized (of 16,355)      15,573   15,591   15,510
of which resized             305      679      308
setup repair                 1,785    1,820    1,968
slew, cap and fanout repair  219      126      366
port buffers                 106      96       65
clock tree                   508      579      579
hold repair                  406      390      477
lockup latches               24       28       32
tie cells                    374      387      376
scan buffers                 16       16       16
antenna diodes               53       46       40
total                        19,064   19,079   19,429
cell area (um2)              300,425  305,701  305,608
utilization                  51.54%   51.93%   51.93%
===========================  =======  =======  =======

The RC corners cost about 5,200 um2 of cells, 0.39 points of utilization,
on both runs. Of run b's growth, 2,020 um2 is in the clock tree (71 more
buffers), whose wires the tree builder now estimates at the fitted layer
values and the slow corner's 1.12, 1,660 um2 in setup repair, 1,090 um2 in slew
and capacitance repair and 640 um2 in hold buffers. Run a's global-routing
repair resized 1,079 cells for 6 endpoints that it read below the setup
margin, and run b's inserted 298 buffers for 11. Detailed routing ended
with no violation on every run.

Not checked
-----------

A whole sign-off was not run on these layouts: only the slack group on all
three, and the electrical group on run b, so power, IR drop, DRC and LVS of
the new layout are not confirmed here. Power is the likeliest to move: the
clock tree's cell area grew by 28%, and release 1.2 allows the partition
44.0 mW (42.57 mW in release 1.1). At 51.93% the partition is still inside
the band of 51.5% to 52.5%, but the spare cells of release 1.2 (about 0.65
points) would take it to about 52.6%, just above the band. The layer values
rest on one layout and were checked on one more, and each configuration was
built once, so the spread between builds of one configuration is not known
(runs a and b, which differ only in their margins, differ by 350 cells). The
clock wires' lower capacitance is not mended, as at the top. The same
script, run on release 1.1's routed top, gives 1.30, 1.79, 1.39 and 1.48
fF/um against the top's 1.20, 1.75, 1.35 and 1.70, which were fitted on
earlier layouts of the top; they were left unchanged.
