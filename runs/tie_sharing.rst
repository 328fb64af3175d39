Tie cells shared by location
============================

Release 1.0 routed 945 tie cells in a partition and 1,036 at the top. The
floorplan and the scan stitching give every tied pin a tie of its own, 2,596
in a partition and 2,686 at the top, and the placement repair after global
placement then merged the ties of nearby reset pins up to the fanout limit.
The ties of the memories' tied inputs (byte masks, BIST masks, port A's
write data) were never merged, so they made up most of the count. In the
routed top of the commit before this change (read from its DEF), 664 of
1,025 ties each drove one pin of a residual memory, and 361 drove 2,022 pins
of flops and lockup latches, nearly all of them reset pins. No tie crossed a
fence edge there or in release 1.0, but nothing in the flow kept it so.

The fix shares the ties in the flow's own step after global placement and
scan stitching (``flow/scripts/share_ties.tcl``, set by ``TIE_SHARE_TCL``,
``TIE_FANOUT`` and ``TIE_DISTANCE``). The tied pins are sorted by tie cell
and, at the top, by the fence of their cell, with unfenced pins as a kind
of their own. Each kind is swept from west to east: the westmost pin left
and its nearest neighbours form a cluster of at most 8 pins, and the pins
farthest from the cluster's centre are dropped until every pin lies within
30 um of it. One tie serves the cluster, placed at its centre and in its
fence, and detailed placement legalizes it. The tie is marked dont-touch,
so that later repair neither merges nor splits it. The step reports::

   share_ties: 2596 tie cells, 377 clusters of at most 8 pins within 30 um (2 kinds by master and fence),
     0 ties of ports kept, 2219 removed, 0 new, 377 now
   share_ties: 2686 tie cells, 461 clusters of at most 8 pins within 30 um (19 kinds by master and fence),
     0 ties of ports kept, 2225 removed, 0 new, 461 now

On the top's placement before the change, the step left 614 ties at a reach
of 20 um, 458 at 30 um and 417 at 40 um, so 30 um was kept.

Results
-------

Both levels were built with ``make gds-canceller gds-grouper``, first at the
commit before the change (7ddb94c, "before") and then with it ("after").
Timing is the flow's at the slow corner, hold at the fast one. Overflow is
the global router's, at the end of its first route and after the
incremental routes behind repair (GRT-9010).

=================================  ================  ================  ================  ================
Figure                             Partition before  Partition after   Top before        Top after
=================================  ================  ================  ================  ================
tie cells, routed                  955               377               1,025             461
cells, routed (flow's count)       19,756            19,151            20,247            19,762
cell area, routed (um2)            305,681           301,339           327,561           324,491
utilization                        51.9%             51.6%             71.9%             71.9%
overflow, first route / repaired   2 / 1             0 / 0             0 / 1             0 / 0
global route usage                 19.86%            19.98%            12.60%            12.51%
global route WNS / hold (ns)       +0.146 / +0.095   +0.141 / +0.078   +0.595 / +0.145   +0.555 / +0.135
routed WNS / hold (ns)             +0.122 / +0.066   +0.114 / +0.055   +0.650 / +0.120   +0.584 / +0.081
router violations                  0                 0                 0                 0
=================================  ================  ================  ================  ================

Release 1.0 had 945 and 1,036 tie cells. The floorplan check now also
holds every tie net to at most 8 pins and, at the top, to the pins of one
fence or of none, with the tie in that fence (``make check-floorplan-grouper``
on the placed top, ``make check-floorplan-canceller`` on the partition's
global placement)::

   check_floorplan: check_floorplan/grouper/ties PASS
       461 tie cells drive 2686 pins, at most 8 each
       cell pins from their tie: median 17.3 um, largest 58.7 um
   check_floorplan: check_floorplan/canceller/ties PASS
       377 tie cells drive 2596 pins, at most 8 each
       cell pins from their tie: median 18.0 um, largest 32.4 um

Distances are from cell centre to cell centre. Legalization and placement
repair move ties and flops after the step, so at the top a few pins end
farther than 30 um from their tie. The check's self-test takes one flop of
a shared tie out of its fence, and gives a partition tie 8 more pins, and
the check fails on both::

   check_floorplan: check_floorplan/grouper/ties FAIL
       u_integrator0.u_squarer.high_im[1]$_DFF_P__939 drives pins of no fence, squarer0
   check_floorplan: self-test caught a flop on a shared tie taken out of its fence in ties
   check_floorplan: check_floorplan/canceller/ties FAIL
       u_mem_power.u_macro_1002 drives 16 pins
   check_floorplan: self-test caught a tie given 8 more pins in ties

The top's global route ends with no overflow::

   Total          2172679        271724           12.51%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (2419.2, 201.6) (2448.0, 230.4) um: 100% of what
     detailed routing can fill; 0.0% of the die is above 100%.

Before the change the top's incremental route after repair ended 1 track
over on one edge, and the partition's 1 track over on one edge. The
congestion map (``grouper_congestion_ties.png``, from ``make
congestion-grouper``) and the placement of the south-east corner
(``grouper_placement_ties.png``) look as those of release 1.0: the crowded
band stays along the memories' pin rows in the south strip, and no fence
edge shows a new hot spot.

Cell growth by class, from ``scripts/cell_growth.py`` on the routed DEF of
each run:

===========================  ================  ================  ================  ================
Kind                         Partition before  Partition after   Top before        Top after
===========================  ================  ================  ================  ================
synthesized                  15,700            15,688            13,138            13,079
setup repair                 1,717             1,726             2,691             2,857
slew, cap and fanout repair  253               263               425               525
port buffers                 87                87                453               452
clock tree                   564               542               775               710
hold repair                  384               377               984               920
lockup latches               26                26                102               101
tie cells                    955               377               1,025             461
scan buffers                 16                16                0                 0
antenna diodes               58                53                530               531
antenna buffers              0                 0                 131               133
other                        0                 0                 1                 1
total                        19,760            19,155            20,255            19,770
===========================  ================  ================  ================  ================

The partition saves 578 ties and 605 cells. The top saves 564 ties and 485
cells: the new placement took 166 more setup buffers and 100 more slew
repairs, and 65 fewer clock buffers and 64 fewer hold buffers.

What changed in timing
----------------------

The top's routed hold fell from +0.120 to +0.081 ns. The worst hold path
is now a shift path from a scan input port to the first flop of its chain::

   Startpoint: scan_in[22] (input port clocked by clk)
   Endpoint: u_integrator0.stage1_addr[3]$_DFF_P_
   0.081   slack (MET)

The ECO stage, which reads the corners at sign-off's extraction, read the
top's hold at +0.067 ns (before the change +0.099 ns) and the partition's at
+0.030 ns (before +0.053 ns).

Sign-off of the partition (``signoff run signoff/canceller.toml --only
design,slack,electrical``) passed::

   PASS  design       14 of 14 items passed, 1 s
   PASS  electrical   37 of 37 items passed, 83 s
   PASS  slack        78 of 78 items passed, 83 s
   figures: period_ns=7.2727 setup_slack_ns=0.13195 hold_slack_ns=0.028463

Setup is +0.132 ns (release 1.0 +0.093 ns) and hold +0.028 ns (release 1.0
+0.052 ns). The worst hold path is the one of release 1.0, in shift and
capture mode at the fast corner, from ``weight_im[13]`` of the weight path
into ``B_DIN[29]`` of the weight memory. In the new placement the flop
drives 12 fF instead of 22 fF, so its data arrives 26 ps sooner.

Other checks
------------

The equivalence netlist drops each lockup latch and, where the latch was
its only load, the latch's tie. That tie is now dont-touch, and the netlist
step failed on it (``ODB-0362``, destroying a dont-touch instance) until it
released the tie first. ``make equivalence-canceller`` then proved the
routed partition equal to the sources in both of its jobs (exit 0).
``make check-utilization`` reads the partition at 51.61% (51.5% to 52.5%),
and ``make check-chains`` and the scan shift simulation (``make
check-scan``, every chain on the routed netlist) pass on both levels.

What was not checked
--------------------

The whole sign-off of either level and the top's sign-off of any kind were
not run on this layout. The congestion map was compared with the release
1.0 picture by eye only. The partition's utilization of 51.61% is 0.11
points above the lower end of the band, so further savings in the partition
will call for its outline to be restated.
