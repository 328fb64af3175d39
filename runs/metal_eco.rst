Metal ECO stage of release 1.3
==============================

Run ``metal_eco_a``, the flow variant ``eco`` built by ``make
gds-grouper-eco`` on release 1.2's routed top (DEF SHA-256 52c26abd…, the
record of release 1.2), with the early sign-off of the revision (run
``eco_early``, ``signoff run signoff/grouper_eco.toml --only
logic,function``).

The change
----------

The revision byte of ``ID`` turns bit 0 of the word from 1 to 0 and bit 1
from 0 to 1, so the next state of ``u_ctl_core.reply_rdata[0]`` and ``[1]``
changes for a read of address 0x000 and for nothing else. The patched
sources' own synthesis shares no gate name with release 1.2's, and its
cones of these two registers hold about 50 cells each, mostly of types
that the spare mix lacks (review row R32), so the stage works on the routed
netlist itself. There, bit 0's read data is ``a21o(A1 = nand4 of the
register terms, A2 = register read)``, and the fourth input of that NAND4
is net ``_01766_``, the output of a NAND3B that is low exactly at address
0x000. Bit 1's is the same ``a21o`` around a NAND3 of its own terms.

The stage finds these gates from the two registers by their masters and
connections, and stops if the netlist is not as expected::

   metal_eco: bit 0 terms _12747_ (sg13g2_nand4_1), decode _01766_ on pin D from _12746_ (sg13g2_nand3b_1)
   metal_eco: bit 0: _12747_/D moves from _01766_ to _01765_ (pin C)
   metal_eco: bit 1 terms _12759_ (sg13g2_nand3_1), input C on _01778_
   metal_eco: spares spare_south_36_nand1 and spare_south_36_inv1 of cluster south 36, 51.4 um from _12759_, ties spare_south_36_low0 spare_south_36_low1
   metal_eco: 7 nets changed, 2 spares used, written build/grouper/eco/patched.def

Bit 0 needs no cell: the decode pin of the NAND4 joins the net of its pin
C, so the gate computes the NAND3 of the other terms. Bit 1's NAND3 takes
``_01778_ AND _01766_`` on pin C, from a spare NAND2 and a spare inverter.
The NAND3 lies unfenced in the south strip, so the spares come from the
nearest cluster of that region (R41), and of its pairs the one whose inputs
sit on the fewest ties (two). Dont-touch is cleared on the two spares and
their two tie nets, the connections are made, and the mark is set again
(R35). No gate is freed (R34), and no cell is added, removed, moved or
resized.

Routing
-------

A scratch session reads the patched DEF, turns every other routed net
(20,427 nets, 329,547 shapes) into special wiring of the same shapes, and
routes the seven changed nets alone in Metal2 to Metal4 with Metal1 for pin
access::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 306 um.
   Total wire length on LAYER Metal2 = 82 um.
   Total wire length on LAYER Metal3 = 224 um.
   Total number of vias = 47.
   metal_eco_route: antenna faults 0

Their wiring is spliced into the DEF, from which the variant's database is
read; the final stage and the GDS merge then run as for release 1.2's top.

=========================  ========  ===============================  ===============================
Net                        Change    Layers before                    Layers after
=========================  ========  ===============================  ===============================
``_01766_``                rewired   Metal1 Via1 Metal2 Via2 Metal3   Metal1 Via1 Metal2 Via2 Metal3
``_01765_``                rewired   Metal1 Via1 Metal2 Via2 Metal3   Metal1 Via1 Metal2 Via2 Metal3
``_01778_``                rewired   Metal1 Via1 Metal2 Via2 Metal3   Metal1 Via1 Metal2 Via2 Metal3
``spare_south_36_low0``    tie       Metal1 Via1 Metal2 Via2 Metal3   Metal1 Via1 Metal2 Via2 Metal3
``spare_south_36_low1``    tie       Metal1 Via1 Metal2 Via2 Metal3   Metal1 Via1 Metal2 Via2 Metal3
``eco_id_bit1_n``          new                                        Metal1 Via1 Metal2 Via2 Metal3
``eco_id_bit1``            new                                        Metal1 Via1 Metal2 Via2 Metal3
=========================  ========  ===============================  ===============================

Every patch point was routed on Metal3 and below before (R33), and the new
wiring stays there, so the masks that change are Metal1, Via1, Metal2, Via2
and Metal3. The list is ``eco_nets.csv`` and the used spares
``eco_spares.csv`` in the variant's results.

Slack of the changed registers
------------------------------

Flow timing of the ``D`` pins, each corner in a session of its own at
sign-off's RC (R40):

=================================  ======  ================  ================
Endpoint                           Corner  Release 1.2       Revision
=================================  ======  ================  ================
``reply_rdata[0]`` setup / hold    slow    +1.680 / +1.130   +1.676 / +1.120
``reply_rdata[1]`` setup / hold    slow    +1.615 / +1.264   +1.612 / +1.263
``reply_rdata[0]`` setup / hold    fast    +5.195 / +0.383   +5.193 / +0.380
``reply_rdata[1]`` setup / hold    fast    +5.176 / +0.422   +5.174 / +0.422
=================================  ======  ================  ================

The worst path to both registers is the memory read data under
``read_wait[2]``, not the register terms, so the two spares cost 3 ps.

Early sign-off of the revision
------------------------------

Run ``eco_early`` passed all eleven checks that it ran: design, size,
structure, equiv (6 of 6, the final netlist against the patched sources'
synthesis), frozen (13 of 13), bench, crossings, coverage, rtl (6 of 6),
gatesim (20 of 20) and mutants. The ``[frozen]`` figures::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
   ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes

The command counts nets_rerouted as 7, the length of the stage's list, so
no net outside the list lost or gained a wire.
