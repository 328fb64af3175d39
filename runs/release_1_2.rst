Release 1.2 sign-off
====================

Release 1.2 makes the block ready for a metal-only change, with the
function, ports, outlines and targets of release 1.1. Both levels carry
spare cell clusters (runs/spare_cells.rst, runs/spare_check.rst), the
partition's repair reads sign-off's RC corners
(runs/canceller_repair_margins.rst), the top's ``clk`` tree is built of
buffers and inverters again (runs/top_clock_insertion.rst), and the timing
views of both levels are written at each corner's RC. Its design,
constraints and flow are those of commit ef47d26, and the release commit
adds documents and run records. It was signed off by one ``make signoff``
on a clean clone of ef47d26, in an empty build folder (run
``release_1_2``)::

   git clone <project> r12_clone
   cd r12_clone
   make signoff SIGNOFF_ARGS=--record
   make handoff-readback

The run built both levels from the sources to GDS, ran the sign-off
command on the partition and then on the top, the top's tap currents, and
then the project's checks on both routed levels, in 71.5 minutes on
the flow's own thread counts. Part of the partition's sign-off ran while
a sign-off of the same top layout in the project's checkout was finishing.

::

   SIGNOFF PASS canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   tap_current: PASS
   CHECKS PASS
   make signoff: every step passed

In a clone beside the project there is no lock to compare, so ``lock`` is
not applicable there; ``signoff lock`` passes in the project's checkout.
The ``record`` check is not applicable in a run that writes the figures;
they were copied into ``runs/signoff.csv``.

Databases
---------

A later metal-only change starts from these databases and must show that
only metal moved. The clone rebuilt both levels to the same DEFs as the
project's own build of ef47d26, byte for byte:

=========  ================================================================
Level      SHA-256 of ``6_final.def``
=========  ================================================================
canceller  f7989627c12abfa160283b03bf3208cd3e19f3bbf12864f07584d98544977c48
grouper    52c26abdd433dd08c19e2606778586a825706e63968c07a6371d06400351a103
=========  ================================================================

Hand-off
--------

``make handoff-readback`` in the clone read every view back: the abstracts
with their pins' antenna figures, the GDS, the netlists with SPEF at both
RC corners, the timing views against flat timing at each corner (now both
at the corner's RC), the standalone SDC of every mode, and each level's
spare table against its GDS and netlist, where a copy of the table with
one spare moved by 0.48 um was seen to fail::

   read_back_lef: PASS
   read_back_antennas: PASS
   read_back_gds: PASS (canceller, grouper)
   compare_views: PASS, every port within 0.005 ns of optimism and 0.050 ns of pessimism (6 views)
   compare_sdc: PASS, the same slacks at all 5516 (canceller) and 6949 (grouper) endpoints, every mode
   spare_table: 672 spares of build/handoff/canceller/canceller_spares.csv read against ... PASS
   spare_table: spare_logic_00_aoi (sg13g2_a21oi_1) is not in canceller of the GDS at (80.160, 79.380) N
   spare_table: 1680 spares of build/handoff/grouper/grouper_spares.csv read against ... PASS
   spare_table: spare_control_00_aoi (sg13g2_a21oi_1) is not in grouper of the GDS at (3167.040, 83.160) FS
   HANDOFF READBACK PASS

The two lines naming a spare that is not in the GDS are the copies of the
tables with that spare moved, which must fail.

Cells by class
--------------

Cells of each routed level by the kind of cell added after synthesis
(``scripts/cell_growth.py`` on the synthesized netlist and the final DEF;
release 1.1 from run ``release_1_1``). The spares and their ties are a
class of their own.

===========================  =========  =========  =========  =========
Kind                         Partition  Partition  Top        Top
                             1.1        1.2        1.1        1.2
===========================  =========  =========  =========  =========
synthesized, kept            15,573     15,590     12,903     12,943
setup repair                 1,785      1,787      2,780      2,627
slew, cap and fanout repair  219        190        320        504
port buffers                 106        70         455        448
clock tree                   508        527        713        878
hold repair                  406        471        1,129      1,187
lockup latches               24         30         107        104
tie cells                    374        382        455        464
scan buffers                 16         16         0          0
antenna diodes               53         44         17         23
antenna buffers              0          0          134        132
other                        0          0          1          1
spare cells and their ties   0          672        0          1,680
total                        19,064     19,779     19,014     20,991
total, spares aside          19,064     19,107     19,014     19,311
===========================  =========  =========  =========  =========

The top's tree grew by 165 cells when it took both cell families again,
which brought its insertion back by about 0.6 ns, and its slew and
capacitance repair by 184 cells. Its setup repair fell by 153. The
partition's tree and repair read sign-off's RC corners, and its hold
repair grew with the hold margin of 0.11 ns.

Issue items and their runs
--------------------------

==================================  =====================================================
Item                                Run or check
==================================  =====================================================
spare cells at both levels          flow/scripts/spares.tcl; runs/spare_cells.rst
spare check                         floorplan check (CI) and ``make checks``;
                                    runs/spare_check.rst; ``release_1_2``
how sign-off reads spares           ``spares_canceller_early``, ``spares_grouper_early``
                                    (runs/spare_cells.rst); no entry needed
partition repair at RC corners      runs/canceller_repair_margins.rst; ``release_1_2``
top ``clk`` insertion               runs/top_clock_insertion.rst; ``release_1_2``
targets                             README, Targets and results; ``release_1_2``
hand-off and release                this record
==================================  =====================================================

Release bars
------------

The figures were then committed, and ``make signoff`` ran once more on a
clean clone of 0a1b38c, which adds only documents and run records to
ef47d26, with the sign-off command's release bars (run
``release_1_2_bars``)::

   make signoff SIGNOFF_ARGS=--release

::

   SIGNOFF PASS canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS grouper: 30 passed; not applicable: lock, frozen, rebuilt, faults
   tap_current: PASS
   CHECKS PASS
   make signoff: every step passed

It took 37.4 minutes. The ``record`` check compared each level's 22 main
figures with ``runs/signoff.csv`` and found them equal. As at release 1.1,
the partition's mutant bar counts the top's bench alone, 29 of 30 (the
survivor is the reset synchronizer's bypass, ``test_mode`` stuck at 1 in
``rtl/reset_sync.sv``), and the kit's extra DRC rules are left out at this
size; they ran clean in run ``release_1_2``. CI passed on 0a1b38c in 14.7
minutes.

Antennas
--------

``make check-antennas`` (the kit's antenna deck,
strict about the layer that joins a diode) ran on the top's merged GDS of
the project's own build of ef47d26, whose DEF equals the clone's, and found
0 faults in 31 rules.
