Antenna figures at the partitions' pins
=======================================

Release 1.0 put 528 antenna diodes into the top: 340 beside the partitions'
inputs and 188 beside the top gates that partition outputs drive. They
were placed before global routing on the belief that a partition's abstract
carries no antenna figures, so that the router could not see a long top
wire ending on a gate inside a partition. They made up 2.6% of the top's
own cells.

Cause
-----

The belief was wrong for this flow. The place-and-route tool's abstract
writer gives every signal pin of the partition its figures from the routed
database: the partial metal, side and cut areas of the partition's own wire
on each layer, the gate area that an input reaches (ANTENNAGATEAREA), the
diffusion of the driver or of a diode inside (ANTENNADIFFAREA), and the
cumulative ratios already used inside (ANTENNAMAXAREACAR). Release 1.0's
``canceller.lef`` has them on all 132 signal pins::

   PIN bist_cmd[0]
     DIRECTION INPUT ;
     ...
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
     ANTENNAMAXAREACAR 48.295795 LAYER Metal5 ;

The top's router therefore saw every partition input as a gate and every
partition output as a driver, and the blanket diodes repaired nothing that
it would not have repaired itself. The note that an abstract has no
antenna figures holds for OpenROAD's own abstract writer, not for the one
that this flow runs.

Fix
---

The views step now holds the figures to the routed database
(``flow/scripts/pin_antennas.tcl``, run after the abstract is written). For
each signal pin it adds up the gate areas of the cell inputs on the pin's
net and the diffusion areas of the cell pins on it, from the cells' LEF
figures in the database, and compares them with the abstract. A figure given
on several layers counts what has joined the pin up to each layer, so the
largest entry is compared, as the router reads it. A difference fails the
step. A pin that has no figures at all gets them written, at the highest
layer of the partition's own wire on the pin, with its partial metal areas.
The partition's 132 pins and the top's 491 agree, and none needed writing::

   pin_antennas: 85 inputs and 47 outputs of 132 signal pins have antenna figures, 0 of them written here
   pin_antennas: 288 inputs and 203 outputs of 491 signal pins have antenna figures, 0 of them written here

``flow/grouper/antennas.tcl`` no longer places diodes. It keeps the 131
buffers beside partition inputs whose driver is more than 150 um away, and
the router's repair in global and detailed routing places the diodes that
the top's own wires need.

The partition's own metal on a pin's net (ANTENNAPARTIALMETALAREA) and the
ratio already used inside (ANTENNAMAXAREACAR) are left as the writer gives
them. OpenROAD's antenna checker reads neither, and it takes every figure
as joined at the pin's own layer even where the LEF names a higher one. What
such a checker cannot see is judged in the merged GDS by ``make
check-antennas`` (below).

Results
-------

Cells of the top's own, routed, by class as ``scripts/cell_growth.py``
counts them. "Before" is the flow at commit 7ddb94c, built in the same build
folder as "after". The totals leave out the four partitions and the four
residual memories.

=====================================  ===========  ==========  ==========
Class                                  Release 1.0  Before      After
=====================================  ===========  ==========  ==========
diodes beside partition inputs         340          340         0
diodes beside gates that they drive    188          188         0
diodes placed by the router's repair   1            2           10
buffers at distant partition inputs    134          131         131
hold repair                            1,007        984         958
slew, capacitance and fanout repair    397          425         421
top cells of its own                   20,239       20,247      19,697
=====================================  ===========  ==========  ==========

The router found and mended the top's antenna faults as before, mostly by
moving a wire's last stretch to a higher layer (jumpers), and ended with
none. From the top's logs after the change::

   global route    [INFO GRT-0012] Found 3 antenna violations.
                   [INFO ANT-0002] Found 0 net violations.
   detailed route  [INFO GRT-0012] Found 169 antenna violations.
                   [INFO GRT-0302] Inserted 176 jumpers for 169 nets.
                   [INFO GRT-0012] Found 131 antenna violations.
                   [INFO GRT-0302] Inserted 137 jumpers for 131 nets.
                   [INFO GRT-0015] Inserted 1 diodes.
                   [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 9 diodes.
                   [INFO ANT-0002] Found 0 net violations.
   ECO             [INFO ANT-0002] Found 0 net violations.

Before the change detailed routing found 191 nets and placed 2 diodes.
After it there is no global-routing overflow and no detailed-routing
violation. Timing moved as follows, in ns:

================================  ===========  ===============  ===============
Figure                            Release 1.0  Before           After
================================  ===========  ===============  ===============
flow, final: setup / hold         0.434/0.115  not kept         0.676/0.120
ECO's analysis: setup / hold      0.203/0.106  0.297/0.099      0.386/0.086
sign-off: setup / hold            0.212/0.096  not run          0.426/0.088
================================  ===========  ===============  ===============

The sign-off figures are its ``slack`` check alone (90 of 90 items pass),
with the partitions timed by their Liberty views. Setup is 0.21 ns better
and hold 8 ps lower than at release 1.0, both positive in every mode.

Checks
------

=====================================================  =============  ==============
Check                                                  Level          Result
=====================================================  =============  ==============
``signoff run signoff/canceller.toml --only antenna``  partition      PASS, 1 item
``signoff run signoff/grouper.toml --only antenna``    top            PASS, 1 item
router's ``check_antennas`` after detailed routing     top            0 nets
``make check-antennas`` (strict deck, merged GDS)      top            0 faults, PASS
``signoff run signoff/grouper.toml --only slack``      top            PASS, 90 items
the same, ``--only electrical,routing``                top            PASS, 37 and 6 items
the same on release 1.0's top                          top            0 faults
``make handoff`` and ``make handoff-readback-lef``     both           PASS
=====================================================  =============  ==============

The hand-off's abstracts are the views step's, so they carry the same
figures. Their read-back now also loads the tech, cell and memory LEFs and
both abstracts into OpenROAD's database and compares each pin's gate and diffusion area, and the
layer of each, with the text::

   read_back_antennas: canceller 132 signal pins, 85 with gate area, 105 with diffusion area; e.g. bist_cmd[0] gate area 0.1807 um2 on Metal3
   read_back_antennas: grouper 491 signal pins, 288 with gate area, 203 with diffusion area; e.g. bin_first[0] gate area 0.1807 um2 on Metal3
   read_back_antennas: PASS

``make check-antennas`` runs the kit's antenna deck, generated at run time
into the build folder with one change: a diode or driver protects a gate on
a layer only once that layer joins them. The deck as shipped counts a diode
that only a higher metal joins, which passes a top gate driven by a
partition output whose driver joins the pin through the partition's upper
metal. The run took about 15 minutes on 4 threads.

How the new checks were seen to fail
------------------------------------

=======================================================  ============================================
Bad input                                                Result
=======================================================  ============================================
the partition's abstract with one gate area doubled      ``pin_antennas``: 5 figures disagree, the
(0.1807 to 0.3607 um2 on five pins)                      views step stops
the abstract with every antenna line removed             ``pin_antennas`` writes all 132 pins' figures,
                                                         and a second pass finds them equal
the abstract with one figure on an unknown layer         ``read_back_antennas``: 1 figure read without
(Metal9)                                                 its layer, FAILED
the abstract with every antenna line removed             ``read_back_antennas``: no antenna figures,
                                                         FAILED
an inverter with 400 um of Metal2 on its input           ``check-antennas``: 12 faults (Ant.b, Metal2
(``scripts/checks/antenna_case.py``, ``case_plain``)     to TopMetal2), FAIL
the same with a diode joined only through Metal3         ``check-antennas``: 12 faults, FAIL; the
(``case_diode``)                                         shipped deck passes it
a run whose log does not reach the deck's last rule      ``antenna_report``: FAIL
=======================================================  ============================================

The first run of ``check-antennas`` on the top failed in this way: the
report path was relative and the deck wrote it beside the GDS, so no report
was found. The recipe now passes absolute paths.

What was not checked
--------------------

The whole sign-off was not run on this layout. Of the top, its DRC, LVS,
power, IR drop, clocks and constraint checks were not run, and neither was
the project's ``make checks``. The partition's layout is the same as before
(its DEF is unchanged), so only its antenna check was run again. The
typical-corner power of the top without the diodes was not measured.
