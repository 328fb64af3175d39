Grouper-RFI integration notes
=============================

Grouper-RFI is handed to the chip as one hard block, ``grouper``, in IHP
SG13G2: a 1.3:1 rectangle of 3,339.84 by 2,570.40 um with its bin stream on
the west and east edges, its control, test and TAP pins on the south edge,
and its supply taps on TopMetal2 along the north and south edges. Its four IF
partitions (``canceller``) and 20 memories are inside it. The ports and
registers are given in Grouper-RFI interface, and the design in Grouper-RFI
specification.

Figures that depend on the layout come from release 1.7, whose top is a new
layout of the mended sources with release 1.2's partition (runs
``grouper_release_1_7`` and ``grouper_150_release_1_7``, record
runs/release_1_7.rst).

Placement and pins
------------------

.. figure:: ../runs/grouper_layout.png
   :width: 100%

   The routed top of release 1.7, without its supply grid and wires. Cells
   are shaded by unit and the pin markers show the pin sides.

==========  ==============  ===================================================
Colour      Unit            Cells
==========  ==============  ===================================================
green       integrators     ``u_integrator*``, squarers included
cyan        edge registers  bin input and output registers and their reset
                            synchronizers (``in_*``, ``clean_*``, ``g_input*``,
                            ``g_output*``, ``g_edge_reset*``)
yellow      control port    ``u_ctl_frontend``, ``u_ctl_core``, ``u_reg_file``
                            and the control-port reset synchronizers
magenta     TAP             ``u_tap`` and its reset synchronizers
red         BIST            ``u_bist``, ``u_bist_resid``, the residual
                            memories' collars, ``fail_reg``
blue        memories        ``u_mem_resid0`` to ``u_mem_resid3``
purple      scan            lockup latches and their ties
dark green  clock tree      clock buffers
grey        partitions      ``u_if0`` to ``u_if3``, drawn as their abstracts
dark red    keep-out        the process monitor's corner, blocked for placement
==========  ==============  ===================================================

Orient the block so that its keep-out corner lies at the process monitor.
The edges below are those of the unrotated block (R0). Every signal pin lies
on the die edge.

=====  =========  ==============================================  ======================
Edge   Layer      Pins                                            Place (um)
=====  =========  ==============================================  ======================
west   Metal3     ``bin_*`` of IF ``i``, level with the           y 517.02 + 510.30·i to
                  ``in_`` pins of ``u_if<i>``                     685.02 + 510.30·i
west   Metal3     ``clk``                                         y 1,285.20
east   Metal3     ``clean_*`` of IF ``i``, level with the         y 467.46 + 510.30·i to
                  ``out_`` pins of ``u_if<i>``                    607.74 + 510.30·i
south  Metal2     ``scan_in[i]``, with ``scan_out[i]``            x 200.16 to 2,950.08, 88.71
                  about 10 um east of it                          apart on average
south  Metal2     ``scan_en``                                     x 2,633.76
south  Metal2     ``test_mode``                                   x 2,384.16
south  Metal2     ``rst_n``, control port, ``prst_n``, ``pclk``,  x 3,102.24 to 3,282.72
                  ``trst_n``, ``tck``, TAP
north  TopMetal2  supply taps only (see Supply)
=====  =========  ==============================================  ======================

The bin pins follow the partitions, which stand 510.30 um apart, so each
IF's pins form a band 168 um high on the west edge and 140 um high on the
east edge. Release 1.6's new top moved the pins of releases 1.2 to 1.5 by
up to 116 um along their edges, and release 1.7's moved 86 pins of the
south edge against release 1.6: ``test_mode`` by 367.68 um, and the control,
reset, ``pclk``, ``tck`` and TAP pins by up to 124.80 um within their group.
The bin, ``clk`` and scan pins stay where release 1.6 had them. A chip
floorplan made for an earlier release must take the new abstract. The places along the south edge are the pin placer's, and the
scan pitch follows the chain count.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. Its grid ends in four
TopMetal2 buses, 28 um wide, along the north and south edges. On the
north edge the VDD bus lies outside the VSS bus, and on the south edge the
VSS bus lies outside the VDD bus. Each rail has six taps, three on each
edge, all pins of 20 by 28 um on TopMetal2 at the die edge. A tap of an
outer bus is part of that bus. A tap of an inner bus stands at the end of
a 20 um finger of the inner bus that passes through a gap in the outer bus,
so every tap can be reached on TopMetal2 from outside the die. The chip
grid must land on every tap.

====  ============  ==========================  ========
Rail  Bus           Tap centres, x (um)         y (um)
====  ============  ==========================  ========
VDD   north, outer  540.04, 1,560.04, 2,580.04  2,552.62
VSS   north, inner  505.04, 1,525.04, 2,545.04  2,552.62
VDD   south, inner  550.04, 1,675.04, 2,770.04  17.78
VSS   south, outer  585.04, 1,710.04, 2,805.04  17.78
====  ============  ==========================  ========

At the full-rate workload, which is heavier than all-macro BIST, the block
draws 204 mW at the typical corner, 170.0 mA on each rail, partitions
included. The table gives each tap's share, summed from the segment
currents of the top's sign-off IR analysis (``make checks``, run
``release_1_7``). The south taps carry more, since the residual memories
and the control corner lie in the south strip. Size the chip grid for 1.25
times these figures, the margin that the IR limit is stated at. The drop
inside the block was 0.38% on VDD and 0.44% on VSS at the workload,
against the block's share of 1.0%.

====  ============  ==========================  ============================
Rail  Edge          Tap centres, x (um)         Current at the workload (mA)
====  ============  ==========================  ============================
VDD   north         540.04, 1,560.04, 2,580.04  24.2, 24.1, 20.7
VDD   south         550.04, 1,675.04, 2,770.04  33.2, 34.8, 33.1
VSS   north         505.04, 1,525.04, 2,545.04  29.0, 29.3, 28.5
VSS   south         585.04, 1,710.04, 2,805.04  30.5, 27.6, 25.2
====  ============  ==========================  ============================

At the 150 MHz grade the block draws 223 mW at the same workload, 185.8 mA
on each rail, and the drop inside it is 0.41% on VDD and 0.48% on VSS (run
``release_1_7``). Size the chip grid for the grade
that the chip runs:

====  ============  ==========================  ============================
Rail  Edge          Tap centres, x (um)         Current at 150 MHz (mA)
====  ============  ==========================  ============================
VDD   north         540.04, 1,560.04, 2,580.04  26.4, 26.3, 22.5
VDD   south         550.04, 1,675.04, 2,770.04  36.3, 38.0, 36.1
VSS   north         505.04, 1,525.04, 2,545.04  31.6, 32.0, 31.1
VSS   south         585.04, 1,710.04, 2,805.04  33.3, 30.1, 27.4
====  ============  ==========================  ============================

Keep-out
--------

The chip's process monitor owns the north-east corner, from x 3,039.84 to
3,339.84 and y 2,270.40 to 2,570.40, beside its analog supply. The block
draws nothing there on any layer. Its floorplan blocks placement there and
puts obstructions on every routing and cut layer, and its GDS has no shape
in the corner but the die outline. Draw nothing there but the monitor and
its supply, and keep the chip's own wires and fill out of it.

Clocks
------

The three clocks are mutually asynchronous, and each enters on its own pin.
No clock is generated inside. The table gives the insertion delay from each
clock pin to the clock pins of every register and memory, with the
partitions flat, for balancing against the rest of the chip. It comes from
the project's skew check (``make check-skew``) on the layouts of release 1.7.

========  =========  ========================  ========================
Clock     Frequency  Slow corner, max RC (ns)  Fast corner, min RC (ns)
========  =========  ========================  ========================
``clk``   137.5 MHz  1.897 to 2.474            0.795 to 1.086
``pclk``  50 MHz     0.582 to 0.607            0.244 to 0.261
``tck``   20 MHz     0.535 to 0.557            0.238 to 0.249
========  =========  ========================  ========================

The port budgets in the hand-off constraints count from the mean arrival
of each clock at the block's registers, which lies within these ranges. The
residual memories' clock pins come 0.12 to 0.50 ns ahead of their read
registers on purpose (Grouper-RFI specification, Sizes and margins), and
are among the earliest sinks.

Clock grades
~~~~~~~~~~~~

From release 1.4 on (``ID`` reads 0x03 or above) the block is signed off
at two grades of ``clk`` on one layout: 137.5 MHz and 150 MHz. The chip
chooses a grade by the frequency that it gives ``clk``. Nothing in the block
is set for it, and ``pclk``, ``tck`` and the tester's shift clock are the
same at both grades. Take the hand-off constraints of the grade that the
chip runs, since the core clock's period and the ``scan_in`` budget inside
the block differ, while the block's port budgets are the same absolute
times at both. Power and supply current rise with the clock (Supply). A
chip that cannot tell the mask sets apart by design can read ``ID``: masks
before release 1.4 hold only at 137.5 MHz.

Resets
------

The three resets are active low, asserted asynchronously and released
through synchronizers inside the block, so the chip may drive them from
any source. Grouper-RFI interface, Resets, gives the full effect of each.

==========  ==============  ================================================
Reset       Minimum length  Alone, it resets
==========  ==============  ================================================
``rst_n``   100 ns          the core: partitions, integrators, register file
                            and BIST. The control port and the TAP keep
                            their state.
``prst_n``  40 ns           the control-port front end only
``trst_n``  100 ns          the TAP only. A BIST run in progress goes on.
==========  ==============  ================================================

Test
----

The chip's test controller drives ``test_mode`` and ``scan_en``, the 32
``scan_in`` pins and the tester's clocks, and observes the 32 ``scan_out``
pins. The modes, the scan protocol and the chains are given in
Grouper-RFI interface, Test, and the BIST procedure through the TAP in
Grouper-RFI interface, TAP. Hold ``test_mode`` and ``scan_en`` at 0 in
operation. ``jtag_tdo`` is always driven and is 0 outside the shift states,
so if you chain the block's TAP behind another, the chip must select or
gate ``jtag_tdo`` itself.

Timing views
------------

``make handoff`` writes the views of both levels into ``build/handoff``,
from the routed databases, together with the interface document and this
note.

===========  =====================================================================
View         Of each level (``canceller`` and ``grouper``)
===========  =====================================================================
layout       GDS, with the partitions' and memories' layouts merged into the top's
abstract     LEF
timing       Liberty at the slow, typical and fast corners
netlists     Verilog for timing, and Verilog with the supplies for LVS
parasitics   SPEF at maximum and minimum RC
constraints  one SDC for each mode (func, shift, capture and bist) and grade
test         the scan chain definition
spares       the spare cell table
===========  =====================================================================

The timing views and the constraints cover these corners, with 5% on-chip
variation on cell and wire delays, a setup uncertainty of 3% of each clock's
period at 137.5 MHz (0.2182 ns on ``clk`` at both grades) and a hold
uncertainty of 50 ps:

=======  ==============  ==============  ==========  =================
Corner   Cells           Memories        Parasitics  Used for
=======  ==============  ==============  ==========  =================
slow     1.08 V, 125 °C  1.08 V, 125 °C  maximum RC  setup, every mode
typical  1.20 V, 25 °C   1.20 V, 25 °C   nominal     power and IR drop
fast     1.32 V, −40 °C  1.32 V, −55 °C  minimum RC  hold, every mode
=======  ==============  ==============  ==========  =================

Spare cells
-----------

Both levels carry spare cells, so that a logic change after masks can be
made in metal alone: 42 clusters in each partition and 105 at the top. A
cluster holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a
2:1 mux, an XOR2, a buffer and a flop with reset (``sg13g2_dfrbpq_1``),
with four tie-low cells of its own. Every spare input is tied low, so the
flop is held in reset with its clock low, and every output is open. Every
logic cell lies within 150 um, Manhattan, of a cluster in its own fence or
unfenced area. Only the repeaters in the channels between the partitions
lie further away, since no spare stands in a channel (Grouper-RFI
specification, Spare cells).

``make handoff`` writes each level's table, ``<level>_spares.csv``, with
the level, name, master, lower-left corner in um in the level's own frame,
orientation, region and cluster of every spare, and whether it is still a
spare or used, with the net that a used spare drives. The read-back finds
every entry in the GDS, of its master and at its place, and in the netlist
with its outputs open, or driving the table's net if it is used. The partitions sit at these origins, all R0, so a
partition spare lies at the table's place plus its instance's origin:

=========  ===================
Instance   Origin (um)
=========  ===================
``u_if0``  150.24, 438.48
``u_if1``  150.24, 948.78
``u_if2``  150.24, 1,459.08
``u_if3``  150.24, 1,969.38
=========  ===================

To use spares in the chip's ECO:

1. Take the cluster nearest the changed logic from the table. Its cells
   are named ``spare_<region>_<cluster>_<cell>``, and its tie nets
   ``spare_<region>_<cluster>_low<n>``.
2. Clear the dont-touch mark that the block's database sets on the spares
   you use and on their tie nets.
3. Move each input that the change needs from its tie net to the new
   logic, and connect the output. A tie left without load can stay.
4. For the flop, connect the clock to the nearest leaf net of its clock
   tree and the reset to the domain's reset, and time the branch again,
   since the new load moves that leaf's arrival.
5. Route the change on the metal and via layers alone, and compare every
   other layer with the released layout. The release record in ``runs/``
   gives each level's DEF checksum, from which the change must start.

Mask sets
---------

The low byte of ``ID`` gives the mask set of the block (Grouper-RFI
interface, Register map). Releases 1.3 and 1.4 were metal revisions of
release 1.2's top (``ID`` 0x47524602 and 0x47524603). Releases 1.6 and 1.7
are new layouts of the top from mended sources (``ID`` 0x47524605 and
0x47524606).

============================  ==================================================
Item                          Release 1.7 against release 1.6
============================  ==================================================
function                      the control port acknowledges a request raised
                              as soon as ``ctl_ack`` is seen low (review row
                              R58); nothing else changes
masks changed                 every layer of the top
masks unchanged               every layer of the partitions, whose GDS, LEF,
                              Liberty views and netlists are release 1.2's
pins and outline              outline and pin layers as before; 86 south-edge
                              pins moved by the pin placer (Placement and pins)
spares                        105 clusters of 16 cells at the top, none used
============================  ==================================================

A chip takes release 1.7 as a new block: replace every file of the top and
read its new abstract, while the partition's files stay. No spare of
releases 1.3 and 1.4 is used, and a metal revision of release 1.7 must
start from its DEF, whose checksum is in the release record.

What was not checked
--------------------

===============================================  =======================================================
Not checked                                      Reason
===============================================  =======================================================
metal density                                    The layout carries fill cells but no metal fill. Fill
                                                 and the density rules are left to the chip's fill step,
                                                 which must cover the block's area too.
inside the memories, in DRC and LVS              The SRAMs are the kit's own macros, whose layout
                                                 sign-off takes as right. It compares their pins and
                                                 checks spacing and shorts to their metal.
inside the partitions, in the top's DRC and LVS  Each partition passed DRC and LVS in its own sign-off
                                                 run on the same GDS, and the top checks its edge.
IR drop beyond the taps                          The analysis is static and takes each tap as an ideal
                                                 source, so the chip grid's own drop up to the taps
                                                 comes on top of the block's.
===============================================  =======================================================
