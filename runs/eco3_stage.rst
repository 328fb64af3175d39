Functional ECO stage of release 1.5
===================================

Run ``eco3_a``, the flow variant ``eco3`` built by ``make gds-grouper-eco3``
on release 1.4's routed top (DEF SHA-256 8032ca71…, the record of release
1.4), from the patched sources' synthesis (14,066 cells, 2,646 registers at
150 MHz). The revision's DEF has SHA-256 92d889b26cb95471…. The method and
its settings are in the specification (Functional revision); the picture
below shows the south-east quarter of the top with the new cells in red
(``make picture-grouper-eco3``).

.. image:: grouper_eco3_area.png

The plan
--------

::

   eco3_plan: 136 new registers and clock gates
   eco3_plan: 477 gates in their cones, 211 nets from the layout
   eco3_plan: 8 buffers behind the new clock gates
   eco3_plan: counter0: 81 cells in a block of 4 x 4 squares
   eco3_plan: spread to 70% of each 20 um square: 413 cells moved, up to 1280 um
   eco3_plan: scan: 3 flops moved beside a chain with room, up to 20 um
   eco3_plan: scan: 128 new flops stitched, chains now 353 to 364 flops (mean 357.8)
   eco3_plan: 208 buffers that take new loads off start nets
   eco3_plan: clock: 125 leaves and 75 trunk nets open to new sinks, 104 barred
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
buffer                272    synthesis buffers of the cones, buffers beside start
                             nets, 6 leaf buffers, 8 behind the clock gates
repair buffer         82     repair of the new nets
hold delay            12     hold repair, new nets and new scan inputs
tie                   16
fill                  1,319  in the gaps beside new cells
====================  =====  ===================================================

The 969 new cells take 8,980 sites (0.48 um): 855 to 961 for each
integrator's cells, 993 to 1,017 for each counter, 909 for the register
file's strobes and reply edit, 453 for repair. They stand on 12,099 sites
of 1,605 fill cells that were removed (1,463 ``fill_8``), and 1,319 fill
cells (3,119 sites) fill the rest. No start cell moved, was resized or was
removed. Placement moved new cells at most 20.8 um from their targets.

Changed nets: 1,522, all routed in Metal2 to Metal4 with Metal1 at the
pins (``eco_nets.csv`` in the variant's results):

=======================================================  =====
Nets                                                     Count
=======================================================  =====
new                                                      969
start nets that gain or lose a pin                       303
start nets whose Metal1 or Metal2 wires cross a new cell 250
=======================================================  =====

Of the crossing nets, 127 had wires on Via4 and Metal5, two of them also on
TopVia1 and TopMetal1; after the route none of the changed nets uses a
layer above Metal4, so those wires were removed, not replaced. The route::

   metal_eco_route: 19882 nets held as special wiring, 314260 shapes
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 259761 um (Metal2 61618, Metal3 112868, Metal4 85273)
   metal_eco_route: antenna faults 0

Timing in the flow
------------------

The flow's extraction of the revision, both corners, gives setup +0.544 ns
(the layout flow's constraints at 137.5 MHz) and hold +0.068 ns. The table
of paths at the changed clock nets (``make check-eco3-paths``,
``changed_paths.csv``) holds 4,709 paths: every path launched or captured
by a sink of the 30 clock nets that gained pins, through their clock gates,
by a start register with a rewired input, and by every new register:

=============================  =============  ============
Figure                         Before         After
=============================  =============  ============
setup at 137.5 MHz, worst      +0.713 ns      +0.729 ns
hold at 137.5 MHz, worst       +0.118 ns      +0.068 ns
setup at 150 MHz, worst        +0.107 ns      +0.123 ns
hold at 150 MHz, worst         +0.118 ns      +0.068 ns
=============================  =============  ============

The worst start path loses 0.085 ns of hold (into ``u_bist.bist_cmd[3]``,
+0.256 to +0.171 ns), and the start paths keep at least +0.083 ns. The
1,303 paths of new registers alone keep at least +0.909 ns of setup at 150
MHz and +0.068 ns of hold. The project's checks on this layout at 150 MHz:
skew of ``clk`` 0.571 ns (release 1.4: 0.315 ns), 32 chains of 353 to 364
flops (1.73% from the mean), no hop over 150 um but at a latch, 32 of 32 in
the shift simulation, four-state with every ``CLIP`` at 0 after reset and
``ID`` 0x47524604, the spare check with the three used spares, flat timing
in all eight modes and corners (worst setup +0.018 ns at 150 MHz, on
``u_mem_resid3`` into ``u_collar_resid3.read_data[0]``, against +0.031 ns of
release 1.4; +0.543 ns at 137.5 MHz; hold +0.051 ns).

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
- The first whole sign-off at 137.5 MHz failed only ``clocks``: a clock gate
  alone drove its 8 counter flops at 230 ps of slew (typical corner, limit
  150 ps). Each new gate now drives them through a ``sg13g2_buf_4``, and the
  check passes (run ``eco3_clocks``).

Misses and weaknesses
---------------------

- The revision changes Via4, Metal5, TopVia1 and TopMetal1 on 127 start
  nets whose wires were removed when they were routed again. A stage that
  keeps those wires would need the new cells placed off them; a trial with
  placement blockages over them moved flops up to 130 um and broke the scan
  hop limit, and was not kept.
- The spread step moved one cell 1,280 um from its connections; it was not
  traced, and its paths lie within the table above.
- The setup repair's margin of 0.4 ns stands for the gap between the
  placement's estimates and the routes in the south-east corner, as read on
  this design; it is not derived.
- Start paths lose up to 0.085 ns of hold, where the clock nets that
  gained sinks arrive later.
- The worst read of ``u_mem_resid3`` lost 0.013 ns in flat timing at 150
  MHz although no clock net that reaches the memory or that register took a
  sink; the cause was not traced.
