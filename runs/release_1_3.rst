Release 1.3 sign-off
====================

Release 1.3 is the first metal revision of the top. The ``ID`` register
reads 0x47524602, its low byte now the mask revision number, and nothing
else in the function, ports, outlines or targets changes. The partition and
release 1.2's top are rebuilt from release 1.2's unchanged sources and
scripts, and the metal ECO stage makes the revision on that top
(runs/metal_eco.rst). Its design, constraints and flow are those of commit
7acedc8, and the release commit adds documents and run records. It was
signed off by one ``make signoff`` on a clean clone of 7acedc8, in an empty
build folder (run ``release_1_3``)::

   git clone <project> r13_clone
   cd r13_clone
   make signoff SIGNOFF_ARGS=--record
   make handoff-eco

The run built the partition and release 1.2's top from the sources to GDS,
then the revised top (the ECO stage, the final stage and the GDS merge of
the flow variant ``eco``), ran the sign-off command on the partition and
then on the revised top, and then the project's checks on the partition and
on the revised top, with the top's tap currents, in 71.5 minutes on the
flow's own thread counts. CI ran beside it for its first 13 minutes.

::

   SIGNOFF PASS canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   CHECKS PASS
   tap_current: PASS
   CHECKS PASS
   make signoff: every step passed

In a clone beside the project there is no lock to compare, so ``lock`` is
not applicable there; ``signoff lock`` passes in the project's checkout,
where the same configurations give 30 and 31 checks (runs ``eco_signoff_a``
and the partition's run of the same day). The ``record`` check is not
applicable in a run that writes the figures; the clone wrote
``runs/signoff.csv`` equal to the committed file.

Databases
---------

The clone rebuilt the partition and release 1.2's top to release 1.2's DEFs,
byte for byte, and the revised top to the DEF of the project's own build:

===============  ================================================================
Layout           SHA-256 of ``6_final.def``
===============  ================================================================
canceller        f7989627c12abfa160283b03bf3208cd3e19f3bbf12864f07584d98544977c48
grouper (1.2)    52c26abdd433dd08c19e2606778586a825706e63968c07a6371d06400351a103
grouper (1.3)    a23886d4b8d1cd531306acb928c8cd8c3d2b856b71ca1d993aa3cbaad19ae8e7
===============  ================================================================

The partition's abstract and its three timing views equal release 1.2's by
SHA-256 (``canceller.lef`` 21271617…, ``canceller_slow.lib`` a1bf0059…,
``canceller_typ.lib`` 6168ed0f…, ``canceller_fast.lib`` 08157c50…). The
GDS files carry the time they were written, so their checksums differ from
build to build.

Frozen comparison
-----------------

The revision's configuration compares the revised top with release 1.2's
routed DEF (``[frozen]``, start ``base/6_final.def``)::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
   ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   goals: cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7 (at most 7)
   levels: canceller, build/signoff/canceller/report.json says PASS

How the command reads the table, where it differs from the plan: the start
is a DEF, so the comparison is of the two DEFs and not of the databases.
``layers`` names the layers held as they were, and the list holds Via4,
TopVia1 and TopVia2 as the vias of Metal5, TopMetal1 and TopMetal2; Via3 and
Metal4 may change under the plan and did not. The limit on nets rerouted is
the number 7 in the configuration, set by hand from the ECO stage's list;
the command does not read the list. The figure counts exactly the seven
listed nets.

The seven nets, their layers before and after, the two used spares and the
slack at the changed registers before and after are in runs/metal_eco.rst;
the clone's ECO stage printed the same lines as the project's build.

Figures
-------

=========================================  ======================  ======================
Figure                                     Release 1.2             Release 1.3
=========================================  ======================  ======================
``ID``                                     0x47524601              0x47524602
top setup / hold, sign-off                 +0.554 / +0.105 ns      +0.554 / +0.105 ns
partition setup / hold, sign-off           +0.135 / +0.048 ns      +0.135 / +0.048 ns
top power with partitions                  203.82 mW               203.82 mW
top static drop VDD / VSS                  0.385% / 0.439%         0.385% / 0.439%
flat timing, top setup / hold              +0.543 / +0.051 ns      +0.543 / +0.051 ns
``clk`` skew across the hierarchy          0.315 ns                0.315 ns
scan shift, chains                         32 of 32                32 of 32
top cells, spares used                     20,991, none            20,991, 2 (south 36)
=========================================  ======================  ======================

Every figure of ``grouper_eco`` in ``runs/signoff.csv`` equals release
1.2's top (``grouper``) but two: the functional netlist's synthesized cell
count, 13,589 against 13,556 (the patched sources' own synthesis, which the
layout does not use), and the wire length, 1,849,980 against 1,849,840 um
(the seven rerouted nets).

Hand-off
--------

``make handoff-eco`` in the clone wrote the revised top's GDS, timing and
LVS netlists, SPEF at both RC corners, abstract, Liberty at three corners,
standalone SDC of every mode, scan chain definition and spare table, beside
the partition's files of release 1.2, and read them all back::

   spare_table: spare_south_36_inv1 used, drives eco_id_bit1
   spare_table: spare_south_36_nand1 used, drives eco_id_bit1_n
   HANDOFF READBACK PASS

The read-back failed, as it must, the tables with a spare moved and with a
used spare marked idle. The revised top's abstract holds the same pins,
obstructions and outline as release 1.2's (the pins are written in another
order).

Release bars and antennas
-------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 92c589d, the
commit that names the release in the README, passed at the sign-off
command's release bars with every recorded figure compared (run
``release_1_3_bars``, 56 minutes, CI running beside it for its first 21)::

   SIGNOFF PASS canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS grouper_eco: 31 passed; not applicable: lock, rebuilt, faults
   CHECKS PASS
   make signoff: every step passed

It rebuilt the same three DEFs (f7989627…, 52c26abd…, a23886d4…). At the
bars the partition's mutants count the top's bench alone, 29 of 30 (the
reset synchronizer's bypass is caught only by the partition's own bench),
against the bar of 85%, and the kit's extra DRC rules are left out for a
block of over 10,000 cells; they ran clean in run ``release_1_3``.

The kit's antenna deck, made strict about the layer that joins a diode
(``make checks-eco CHECKS_ECO_TARGETS=check-antennas``), found 0 faults on
the revised top's merged GDS in the project's build (24 minutes)::

   antenna_report: 31 rules in build/checks_eco/antennas/grouper.lyrdb
   antenna_report: 0 faults
   ANTENNAS PASS
