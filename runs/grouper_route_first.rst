First routing of the top level
==============================

The top was taken from detailed placement through scan stitching, the
clock trees, routing and fill to its GDS, with the partitions' own GDS
merged in::

   make gds-grouper

The whole top flow from the netlist takes about two minutes on 6 threads,
after the partition flow and its views (about 2.5 minutes). The flow's
figures below are its own reading at the slow corner on nominal
extraction, with the partitions timed by their views. Runs A to F are
successive rebuilds, each with the fixes of the one before, and F is the
layout that stands.

Partition abstract
------------------

The abstract that the partition's views step writes blocked TopMetal1 over
the whole partition, its own supply columns included, so the top's
TopMetal2 via arrays landed on an obstruction. The views step now opens
the obstruction over the supply pins alone::

   write_views: TopMetal1 obstruction opened over 95 supply pins, 286 pieces

The rest of TopMetal1 and all of Metal1 to Metal5 stay blocked, and no top
signal wire was routed over a partition. The supply columns are now 4 um
wide every 60 um, 48 of VDD and 47 of VSS on each partition, and the grid
script finds them in the abstract: every one of the 380 columns has its
own 4 um TopMetal2 strap, which gives 192 um of strap a rail.

Scan chains
-----------

The stitching after global placement gives 32 chains. Each is a first top
segment from its ``scan_in`` pin, one partition segment of 289 flops and a
second top segment to its ``scan_out`` pin. The 2,438 top flops (2,343 on
``clk``, 95 on ``pclk``) form 64 segments of 38 or 39, so the chains have
365 or 366 flops (0.22% from the mean). Every chain starts and ends on a
``clk`` flop beside its pins, and the scan pin pairs are now spread along
the south edge from x 200 to 2,950, since at the pin placer's x 2,764 to
2,825 only 18 flops lay within 150 um. A start or end flop beyond reach is
pulled to 90 um of its pin: in run F 26 of them moved, by up to 128 um.
In run E they were pulled to 110 um, and legalization left two end flops
162 um from their ``scan_out`` pins.

A first trial failed to order a slice in which a reset synchronizer's
first stage had no follower within reach other than its own second stage::

   scan_stitch: no order avoids the hop from g_edge_reset\[1\].u_reset_out.u_sync.meta$_DFF_PN0_
     to u_collar_resid3.read_data\[16\]$_DFFE_PP_

Each of the 17 first stages is now joined to the nearest flop of its clock
within reach before the slices are cut, and the pair moves as one. In run
A two lockup latches had been pushed out of the control fence by
legalization, which left two flop-to-latch hops of 223 and 196 um; the
latches and their tie cells now join the fence of the flop that launches
them. On the routed DEF of run D the floorplan check and the chain check
both pass (run F)::

   check_floorplan/grouper/scan PASS
       32 chains, 365 to 366 flops, mean 365.2, largest departure 0.22% (limit 2%)
       0 connections over 150 um that start at no lockup latch
   CHAINS PASS: grouper, 32 chains

Run F has 101 lockup latches, and the longest hop from no lockup latch is
131 um. The 95 ``pclk`` flops fill three slices, and each of these slices
comes first in its chain, where its last flop hands on to a partition's
scan input. As a second slice in run D, one handed on to its chain's end
flop 1,860 um away, which has under a nanosecond at speed. Taking the
cheapest pairs of chain and slice first left the last chains with far
slices: in run E one end latch drove a 4,500 um hop through more repeaters
than the chain check follows (16), which then read the chain as broken. In
run F chains trade slices of equal length while that shortens their hops
(67 trades). The hand-off definition ``build/grouper/handoff/grouper_scan_chains.txt``
lists each partition segment as a ``partition`` line with its flop count,
which the chain header's length includes.

Clock trees
-----------

The tree builder reads each partition's clock insertion from its view and
reaches the partition ``clk`` pins that much earlier than the top's own
registers (run F, extracted)::

   corner  top registers         partition clk pins   memories' clock pins
   slow    2.103 to 2.442 ns     0.718 to 0.720 ns    -0.142 ns from the mean
   typ     1.327 to 1.570 ns     0.460 to 0.464 ns    -0.095 ns
   fast    0.892 to 1.065 ns     0.309 to 0.320 ns    -0.070 ns

The partition's own tree reaches its flops 1.33 to 1.51 ns after its clock
pin at the slow corner, so they arrive at about 2.05 to 2.23 ns, and the
spread over both levels is about 0.4 ns against the specification's
0.7 ns. The ``pclk`` tree spreads over
0.09 ns at the slow corner. The largest clock slew is 0.124 ns at a
register pin and 0.232 ns in the network at the slow corner, 0.082 and
0.153 ns at the typical one. Antenna diodes on clock nets are loads, not
sinks, and the clock report now leaves them out. The report's ``tck`` spread of 25 ns is the TAP's one
falling-edge register, whose pin sees the rising edge half a period late.

Supply grid
-----------

Run A's detailed routing ended with 4,754 markers, all on the supply::

   Violations left: 2400 Cut Short on TopVia2, 2352 Cut Spacing on TopVia2,
     1 Metal Spacing on TopMetal1, 1 Metal Spacing on TopMetal2.

Where a strap crossed its own bus, and where a partition pin and the
grid's own strap shared a column, two via arrays stood on the same
overlap. Each array now takes only what no array before it covers, with a
cut spacing clear. The two spacing markers (run B) came from the narrow
pieces of strap that the grid builder leaves beside the keep-out, which
got TopMetal2 straps 0.9 um from their neighbours. They now get none, and
the rows of the sliver between ``u_if3`` and the keep-out (under 20 um
wide), which only those pieces reached, are cut, since the flow's final
report stopped on them::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 384 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

Routing and antennas
--------------------

Global routing ends with 1,100 to 1,290 gcell edges over the adjusted
capacity, all with free tracks, the tightest at the corner where the south
strip turns north beside ``u_if0`` (116% of what detailed routing can
fill). Detailed routing then ends with no marker in runs C to F, in about
8 seconds.

Before global routing a diode stands beside each of the 340 partition
inputs and each of the 188 top gates that a partition drives. Sign-off on
run C still found one net over the antenna limit::

   fail nets: 1 nets break an antenna rule: scan_lockup_3_1_q on Metal3 at
     u_if0/scan_in[3] (ratio 291.59, at most 200.00)

Its diode joined the 257 um Metal3 wire only through Metal4, so the pin was
unprotected while Metal3 was made. From run D on a buffer stands beside
every partition input whose driver is over 150 um away (130 in run F),
kept through repair, and sign-off's antenna check passes.

==============================  ========  ========  ========  ========  ========  ========
Figure                          A         B         C         D         E         F
==============================  ========  ========  ========  ========  ========  ========
via arrays de-duplicated        no        yes       yes       yes       yes       yes
narrow straps and sliver        yes       yes       no        no        no        no
buffers at partition inputs     0         0         0         127       130       130
hold margin                     0.10 ns   0.10 ns   0.10 ns   0.15 ns   0.15 ns   0.15 ns
setup margin                    0.05 ns   0.05 ns   0.05 ns   0.05 ns   0.5 ns    0.5 ns
slice trades, end flops pulled  no        no        no        no        no        yes
lockup latches                  87        87        87        90        84        101
router markers                  4,754     2         0         0         0         0
flow setup WNS                  n/a       n/a       -3.104    -3.017    -3.432    -3.236
flow hold WNS                   n/a       n/a       -0.013    +0.096    +0.074    +0.112
sign-off setup, slow, func      n/a       n/a       -3.214    -3.125    -3.611    -3.439
sign-off hold                   n/a       n/a       -0.035    +0.063    +0.047    +0.059
endpoints missing setup, slow   n/a       n/a       6         6         4         3
cells                           19,659    n/a       19,643    19,832    19,840    19,980
utilization                     77.4%     n/a       77.5%     77.5%     77.5%     77.5%
==============================  ========  ========  ========  ========  ========  ========

Slacks are in ns, and sign-off's figures for E and F come from
``--only slack``. Cells and utilization are those of the flow's report,
which counts the partitions as macros over the whole core (A from global
routing). The flow's only setup misses from C on are the three scan hops
into ``pclk`` flops, which the sign-off record describes with the misses
that only sign-off reads.

Not checked
-----------

The scan shift simulation through the 32 chains, flat timing across the
hierarchy and the skew check across it belong to the project's checks and
were not run here. The skew figures above add the partition views'
insertion by hand.
