Metal ECO stage of release 1.4
==============================

Run ``metal_eco2_a``, the flow variant ``eco2`` built by ``make
gds-grouper-eco2`` on release 1.3's routed top (DEF SHA-256 a23886d4…, the
record of release 1.3), with the early sign-off of the revision at both
grades (runs ``early_grouper_eco2`` and ``early_grouper_eco2_150``,
``signoff run signoff/grouper_eco2*.toml --only logic,function``).

The change
----------

Release 1.3's sign-off, timed at 150 MHz as it stands (runs
``r13t_grouper_eco2_150`` and ``grade150_flat_r13``, runs/grade_150_released.rst),
misses setup on three residual memory reads and nothing else:

===============================================  ==============================  ===========
Endpoint                                         Launched by                     150 MHz
===============================================  ==============================  ===========
``u_integrator1.host_rdata[5]``                  ``u_mem_resid1`` ``A_DOUT[5]``  -0.034 ns
``u_collar_resid3.read_data[28]``                ``u_mem_resid3`` ``A_DOUT[28]`` -0.015 ns
``u_integrator1.host_rdata[10]``                 ``u_mem_resid1`` ``A_DOUT[10]`` -0.002 ns
===============================================  ==============================  ===========

The stage (``flow/scripts/metal_eco2.tcl``) makes three edits on release
1.3's routed netlist and stops if the netlist is not as expected::

   metal_eco2: bit 0: _12747_/D moves from _01765_ (pin C) back to the decode _01766_ from _12746_ (sg13g2_nand3b_1)
   metal_eco2: u_mem_resid1.u_macro/A_CLK moves from clknet_leaf_152_clk (3 loads) to clknet_15_27__f_clk (1 loads), ahead of clkbuf_leaf_152_clk (sg13g2_buf_2)
   metal_eco2: u_collar_resid3.read_data[28]$_DFF_P_/CLK on clknet_leaf_1__00483_ (8 loads) through spare_south_35_buf (sg13g2_buf_4) of cluster south 35, 27.6 um away, ties spare_south_35_low1
   metal_eco2: 7 nets changed, 1 spare used, written build/grouper/eco2/patched.def

Bit 0 of ``ID`` takes the decode again on the pin that release 1.3 moved
off it, which gives 0x03 with bit 1's spares of release 1.3. The first
residual memory's read port is clocked one ``sg13g2_buf_2`` earlier, from
the trunk net ahead of its leaf buffer, which then drives the memory's two
BIST clock pins alone. The collar register of bit 28 is clocked through
the free ``sg13g2_buf_4`` of cluster ``spare_south_35``, the nearest
cluster of the unfenced south strip that holds a free buffer. Dont-touch is
cleared on that spare and its tie net for the edit and set again. The
gated leaf net keeps its 8 loads, since the spare takes the register's
place on it, and the trunk net goes from 1 load to 2, within the kit's
fanout limit of 8. No net of the change had wiring on Via4 or above. No
cell is added, removed, moved or resized.

Routing
-------

A scratch session reads the patched DEF, holds every other routed net
(20,428 nets, 329,511 shapes) as special wiring, and routes the seven
changed nets alone in Metal2 to Metal4 with Metal1 for pin access::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 398 um.
   Total wire length on LAYER Metal2 = 110 um.
   Total wire length on LAYER Metal3 = 233 um.
   Total wire length on LAYER Metal4 = 53 um.
   Total number of vias = 63.
   metal_eco_route: antenna faults 0

=============================  ========  ============================================  ============================================
Net                            Change    Layers before                                 Layers after
=============================  ========  ============================================  ============================================
``_01765_``                    rewired   Metal1 Via1 Metal2 Via2 Metal3                Metal1 Via1 Metal2 Via2 Metal3
``_01766_``                    rewired   Metal1 Via1 Metal2 Via2 Metal3                Metal1 Via1 Metal2 Via2 Metal3
``clknet_leaf_152_clk``        rewired   Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4    Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
``clknet_15_27__f_clk``        rewired   Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4    Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
``clknet_leaf_1__00483_``      rewired   Metal1 Via1 Metal2 Via2 Metal3                Metal1 Via1 Metal2 Via2 Metal3
``spare_south_35_low1``        tie       Metal1 Via1 Metal2 Via2 Metal3                Metal1 Via1 Metal2 Via2 Metal3
``eco_read_data_28_clk``       new                                                     Metal1 Via1 Metal2 Via2 Metal3
=============================  ========  ============================================  ============================================

The masks that change are Metal1 to Metal4 and Via1 to Via3. The list is
``eco_nets.csv`` and the used spare ``eco_spares.csv`` in the variant's
results.

Paths at the changed clock pins
-------------------------------

The stage times every path that a changed clock pin launches or captures,
in ``func`` at each grade, each corner in a session of its own at sign-off's
RC, on release 1.3's database and on the revision's
(``changed_paths.csv``, 77 paths). By group, the worst slack in ns, setup at
the slow corner and hold at the fast one:

==============================================  =====  ============  ============  ============
Paths                                           Count  Setup 137.5   Setup 150     Hold
==============================================  =====  ============  ============  ============
launched by ``u_mem_resid1`` ``A_CLK``          64     0.544 0.699   -0.062 0.093  1.717 1.663
captured at ``u_mem_resid1`` port A inputs      9      1.702 1.529   1.096 0.923   0.138 0.211
captured by ``read_data[28]`` (``D``, ``SCD``)  2      0.602 0.763   -0.004 0.157  0.195 0.131
launched by ``read_data[28]``                   2      4.663 4.499   4.057 3.893   0.192 0.248
==============================================  =====  ============  ============  ============

Each cell gives release 1.3's figure, then the revision's. The flow's
extraction reads these reads about 0.03 ns worse than sign-off does (the
first row at 150 MHz: -0.062 ns here, -0.034 ns in sign-off). The memory's
read clock comes 0.155 ns earlier, and the collar register captures 0.161 ns
later. The largest loss falls on ``A_MEN``, whose setup keeps 0.923 ns at
150 MHz, and on the register's scan data hold from ``read_data[27]``, which
keeps 0.131 ns. The stage fails if any path of the table is negative after
the edit.

Early sign-off of the revision
------------------------------

Runs ``early_grouper_eco2`` and ``early_grouper_eco2_150`` each passed the
eleven checks that they ran: design, size, structure, frozen (12 of 12),
equiv (6 of 6, the final netlist against the patched sources' synthesis),
crossings, coverage, rtl (6 of 6), bench, gatesim (20 of 20) and mutants.
The 150 MHz run gave the testbench 6.6667 ns: latency 7 cycles, 4 clean
bins a cycle, BIST 5,742 cycles. The ``[frozen]`` figures::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
   ports, placement, base_layers, pins, pin_order, outline: 0 changes
   layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes

The clock tree is not among the kept items, because two of its sinks move
on purpose. The patched bench, which checks ``ID`` against 0x47524603,
passes its three runs on the revision's netlists (``make sim-eco2-gate``,
run ``eco2_bench``).
