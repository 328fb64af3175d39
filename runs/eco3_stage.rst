Functional ECO stage of release 1.5
===================================

Run ``eco3_a``, the flow variant ``eco3`` built by ``make gds-grouper-eco3``
on release 1.4's routed top (DEF SHA-256 8032ca71…, the record of release
1.4), from the patched sources' synthesis (14,066 cells, 2,646 registers at
150 MHz). The revision's DEF has SHA-256 e3fd84c0b605b3fd…. The method and
its settings are in the specification (Functional revision); the picture
below shows the south-east quarter of the top with the new cells in red
(``make picture-grouper-eco3``).

.. image:: grouper_eco3_area.png

The plan
--------

::

   eco3_plan: 136 new registers and clock gates
   eco3_plan: 477 gates in their cones, 211 nets from the layout
   eco3_plan: counter0: 79 cells in a block of 4 x 4 squares
   eco3_plan: spread to 70% of each 20 um square: 405 cells moved, up to 1280 um
   eco3_plan: scan: 3 flops moved beside a chain with room, up to 90 um
   eco3_plan: scan: 128 new flops stitched, chains now 353 to 364 flops (mean 357.8)
   eco3_plan: 209 buffers that take new loads off start nets
   eco3_plan: clock: 125 leaves and 75 trunk nets open to new sinks, 95 barred
   eco3_plan: clock: 72 new sinks, 6 new leaf buffers, 30 clock nets gain pins

The 136 are 128 flops (the integrators' 32 flags and strobes, the register
file's 8 strobe registers, 64 counter bits and 8 carry and hold registers)
and 8 clock gates. The reply registers are edited by hand with 46 cells. No
start register was dropped or renamed by the synthesis.

Cells, sites and nets
---------------------

====================  =====  ===================================================
Class                 Added  Where
====================  =====  ===================================================
register              128    scan flops; the 32 pipeline flags have no reset
                             in the RTL, and ties hold their reset pins
clock gate            8      two per counter, 8 flops each
logic                 451    the copied cones and the reply edit
buffer                265    synthesis buffers of the cones, buffers beside start
                             nets, 6 leaf buffers
repair buffer         72     repair of the new nets
hold delay            15     hold repair, new nets and new scan inputs
tie                   16
fill                  1,297  in the gaps beside new cells
====================  =====  ===================================================

The 955 new cells take 8,909 sites (0.48 um): 860 to 961 for each
integrator's cells, 977 to 1,009 for each counter, 909 for the register
file's strobes and reply edit, 439 for repair. They stand on 11,946 sites
of 1,587 fill cells that were removed (1,444 ``fill_8``), and 1,297 fill
cells (3,037 sites) fill the rest. No start cell moved, was resized or was
removed. Placement moved new cells at most 20.8 um from their targets.

Changed nets: 1,498, all routed in Metal2 to Metal4 with Metal1 at the
pins (``eco_nets.csv`` in the variant's results):

=======================================================  =====
Nets                                                     Count
=======================================================  =====
new                                                      955
start nets that gain or lose a pin                       300
start nets whose Metal1 or Metal2 wires cross a new cell 243
=======================================================  =====

Of the crossing nets, 125 had wires on Via4 and Metal5, two of them also on
TopVia1 and TopMetal1; after the route none of the changed nets uses a
layer above Metal4, so those wires were removed, not replaced. The route::

   metal_eco_route: 19,899 nets held as special wiring
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 258797 um (Metal2 51547, Metal3 111690, Metal4 95558)
   Total number of vias = 15044.
   metal_eco_route: antenna faults 0

Timing in the flow
------------------

The flow's extraction of the revision, both corners, gives setup +0.544 ns
(the layout flow's constraints at 137.5 MHz) and hold +0.071 ns. The table
of paths at the changed clock nets (``make check-eco3-paths``,
``changed_paths.csv``) holds 4,699 paths: every path launched or captured
by a sink of the 30 clock nets that gained pins, through their clock gates,
by a start register with a rewired input, and by every new register:

=============================  =============  ============
Figure                         Before         After
=============================  =============  ============
setup at 137.5 MHz, worst      +0.713 ns      +0.727 ns
hold at 137.5 MHz, worst       +0.118 ns      +0.071 ns
setup at 150 MHz, worst        +0.107 ns      +0.121 ns
hold at 150 MHz, worst         +0.118 ns      +0.071 ns
=============================  =============  ============

The worst start path loses 0.087 ns of hold (into ``u_bist.bist_cmd[3]``,
+0.256 to +0.169 ns), and the start paths keep at least +0.085 ns. The
1,300 paths of new registers alone keep at least +0.728 ns of setup at 150
MHz and +0.071 ns of hold. The project's checks on this layout at 150 MHz:
skew of ``clk`` 0.521 ns (release 1.4: 0.315 ns), 32 chains of 353 to 364
flops (1.73% from the mean), no hop over 150 um but at a latch, 32 of 32 in
the shift simulation, four-state with every ``CLIP`` at 0 after reset and
``ID`` 0x47524604, the spare check with the three used spares, flat timing
in all eight modes and corners.

How it got there
----------------

The first closed layouts missed at 150 MHz by up to 1.8 ns. Each cause was
read from the paths:

- The counters' 16-bit carry and the hold at 65,535 formed chains of 13 to
  16 gates, on wires spread by the density rule. The counter keeps its low
  byte's carry and its hold in registers of their own (RTL), and each
  counter with its gates stands in one block.
- Counters placed in the band under the memories' pins had single-load nets
  of 0.1 pF: the router detoured round the full routes there. The band is
  kept free of them.
- New leaf buffers hung from high trunk nets clocked new flops 0.7 ns early,
  and gated counter bytes ended 0.5 ns late, against a skew limit of 0.7 ns.
  New sinks take leaves by their measured arrival, clock gates earlier
  ones.
- A new sink on a leaf that drove a clock gate delayed that gate's flops
  and took 0.06 ns of hold from their scan inputs; such leaves are barred
  when their gated flops have under 0.2 ns of hold.
- The router inserted a diode on one net, which the held layout has no site
  for; antennas are cured by metal bridges alone in this stage.

Misses and weaknesses
---------------------

- The revision changes Via4, Metal5, TopVia1 and TopMetal1 on 125 start
  nets whose wires were removed when they were routed again. A stage that
  keeps those wires would need the new cells placed off them; a trial with
  placement blockages over them moved flops up to 130 um and broke the scan
  hop limit, and was not kept.
- The spread step moved one cell 1,280 um from its connections; it was not
  traced, and its paths lie within the table above.
- The setup repair's margin of 0.4 ns stands for the gap between the
  placement's estimates and the routes in the south-east corner, as read on
  this design; it is not derived.
- Start paths lose up to 0.087 ns of hold, where the clock nets that
  gained sinks arrive later.
