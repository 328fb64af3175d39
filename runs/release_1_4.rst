Release 1.4 sign-off
====================

Release 1.4 adds a 150 MHz grade of the core clock on the masks of release
1.3, beside the specification's 137.5 MHz, and turns ``ID`` to 0x47524603.
The partition keeps release 1.2's layout and is signed off at both grades.
The top takes a second metal revision on release 1.3's routed top
(runs/metal_eco2.rst), which closes the three residual memory reads that
fell short at 150 MHz (runs/grade_150_released.rst). Its design,
constraints and flow are those of commit 857a448, and the release commit
adds documents and run records. It was signed off by one ``make signoff``
on a clean clone of 857a448, in an empty build folder (run
``release_1_4``)::

   git clone <project> r14_clone
   cd r14_clone
   make signoff SIGNOFF_ARGS=--record
   make handoff-eco2

The run built the partition, release 1.2's top and release 1.3's revision
from the sources to GDS, then the second revision (the ECO stage, the final
stage and the GDS merge of the flow variant ``eco2``), ran the sign-off
command on the partition at 137.5 MHz and at 150 MHz and then on the second
revision at each grade, and then the project's checks on the partition at
both grades and on the second revision at 150 MHz, with its tap currents,
and its flat timing at 137.5 MHz, in 140 minutes on the flow's own thread
counts.

::

   SIGNOFF PASS canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper_eco2: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS grouper_eco2_150: 30 passed; not applicable: lock, rebuilt, faults, record
   CHECKS PASS                 (partition, 137.5 MHz)
   CHECKS PASS                 (partition, 150 MHz)
   tap_current: PASS
   CHECKS PASS                 (second revision, 150 MHz)
   CHECKS PASS                 (second revision, flat timing at 137.5 MHz)
   make signoff: every step passed

In a clone beside the project there is no lock to compare, so ``lock`` is
not applicable there; ``signoff lock`` passes in the project's checkout.
The ``record`` check is not applicable in a run that writes the figures.
The clone wrote ``runs/signoff.csv`` with the rows of ``canceller_150``, ``grouper_eco2`` and
``grouper_eco2_150`` added, and the partition's rows equal to the
committed ones; that file is committed.

In the project's checkout the partition's two configurations passed whole
as well, with 29 checks each, ``lock`` among them (runs
``canceller_release_1_4`` and ``canceller_150_release_1_4``, the same
day, on the same DEF).

Databases
---------

The clone rebuilt the partition, release 1.2's top and release 1.3's
revision to their release DEFs, byte for byte, and the second revision to
the DEF of the project's own build:

===============  ================================================================
Layout           SHA-256 of ``6_final.def``
===============  ================================================================
canceller        f7989627c12abfa160283b03bf3208cd3e19f3bbf12864f07584d98544977c48
grouper (1.2)    52c26abdd433dd08c19e2606778586a825706e63968c07a6371d06400351a103
grouper (1.3)    a23886d4b8d1cd531306acb928c8cd8c3d2b856b71ca1d993aa3cbaad19ae8e7
grouper (1.4)    8032ca71e90a1e965bfc13efe6f81ee96a9458ac025702aa6c3ed24266b9568c
===============  ================================================================

The partition's abstract and its three timing views equal release 1.2's by
SHA-256 (``canceller.lef`` 21271617…, ``canceller_slow.lib`` a1bf0059…,
``canceller_typ.lib`` 6168ed0f…, ``canceller_fast.lib`` 08157c50…). The
constraints now read the grade as variables, and the layout flow sets
137.5 MHz and a 2.8 ns ``scan_in`` budget for itself, so the rebuild of
releases 1.2 and 1.3 is judged by these checksums. The clone's ECO stage
printed the same lines as the project's build and wrote the same table of
changed paths.

Frozen comparison
-----------------

Both configurations of the second revision compare it with release 1.3's
routed DEF (``[frozen]``, start ``eco/6_final.def``)::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
   ports, placement, base_layers, pins, pin_order, outline: 0 changes
   layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   goals: cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7 (at most 7)

The clock tree is not kept, because the revision moves two of its sinks:
``u_mem_resid1``'s ``A_CLK`` to the net ahead of its leaf buffer, and
``u_collar_resid3.read_data[28]``'s clock behind the spare buffer. The
configuration gives this as the table's reason, and the skew across the
hierarchy was measured again (below). The seven nets, their layers before
and after, the used spare and the slack of every path at the changed clock
pins before and after are in runs/metal_eco2.rst.

Partition runs counted by each top
----------------------------------

Each top configuration names the partition's run of its own grade in the
partition's ``[[macro]]`` (review row R42). The ``levels`` and ``power``
checks of the two tops read::

   grouper_eco2:      levels: canceller, build/signoff/canceller/report.json says PASS
                      power: each canceller counts with the 42.8 mW of its own run
   grouper_eco2_150:  levels: canceller, build/signoff/canceller_150/report.json says PASS
                      power: each canceller counts with the 46.69 mW of its own run

Figures
-------

=========================================  ======================  ======================  ======================
Figure                                     Release 1.3, 137.5      Release 1.4, 137.5      Release 1.4, 150
=========================================  ======================  ======================  ======================
``ID``                                     0x47524602              0x47524603              0x47524603
partition setup / hold, sign-off           +0.135 / +0.048 ns      +0.135 / +0.048 ns      +0.080 / +0.048 ns
top setup / hold, sign-off                 +0.554 / +0.105 ns      +0.554 / +0.105 ns      +0.024 / +0.105 ns
``host_rdata[5]``, ``[10]``, sign-off      +0.572, +0.604 ns       +0.728, +0.759 ns       +0.122, +0.153 ns
``u_collar_resid3.read_data[28]``          +0.591 ns               +0.751 ns               +0.145 ns
flat timing, top setup / hold              +0.543 / +0.051 ns      +0.543 / +0.051 ns      +0.031 / +0.051 ns
flat timing, partition setup / hold        +0.130 / +0.051 ns      +0.130 / +0.051 ns      +0.022 / +0.051 ns
``clk`` skew across the hierarchy          0.315 ns                0.315 ns                0.315 ns
partition power                            42.80 mW                42.80 mW                46.69 mW
top power with partitions                  203.82 mW               203.82 mW               222.33 mW
partition static drop VDD / VSS            0.042% / 0.037%         0.042% / 0.037%         0.046% / 0.041%
top static drop VDD / VSS                  0.385% / 0.439%         0.385% / 0.439%         0.420% / 0.479%
tap currents, sum of each rail             169.84 of 170.00 mA                             185.25 of 185.00 mA
workload / BIST power, top                 164.78 / 94.72 mW                               179.74 / 109.02 mW
workload / BIST power, partition           38.98 / 18.42 mW        38.98 / 18.42 mW        42.52 / 21.30 mW
latency, bins a cycle, BIST cycles         7, 4.0, 5,881           7, 4.0, 5,881           7, 4.0, 5,742
scan shift, chains                         32 of 32                32 of 32                32 of 32
top cells, spares used                     20,991, 2               20,991, 3 (south 35)    the same
=========================================  ======================  ======================  ======================

The worst setup of the top at 150 MHz, +0.024 ns, is ``u_mem_resid3``
into ``u_collar_resid3.read_data[18]``; the reads of that memory into its
collar lie within +0.04 ns of zero. The flat worst at 150 MHz, +0.031 ns,
is the same memory into ``read_data[0]``. The partition's worst at
150 MHz is its ``scan_out[6]`` port, a half-cycle path from the segment's
last lockup latch, and its ``scan_in`` paths keep +0.132 ns with the
2.5 ns budget. Every figure of ``grouper_eco2`` in ``runs/signoff.csv``
equals release 1.3's top but the synthesized cell count of the patched
sources (13,594 against 13,589) and the wire length (1,850,070 against
1,849,980 um). The workload and BIST power of the revised top at 137.5 MHz
were not run; the sign-off power of that configuration equals release
1.3's.

Hand-off
--------

``make handoff-eco2`` in the clone wrote the second revision's GDS,
timing and LVS netlists, SPEF at both RC corners, abstract, Liberty at
three corners, standalone SDC of every mode at each grade
(``<level>_<mode>.sdc`` at 137.5 MHz, ``<level>_<mode>_150.sdc`` at
150 MHz), scan chain definition and spare table, beside the partition's
files of release 1.2, and read them all back (9 minutes)::

   spare_table: spare_south_35_buf used, drives eco_read_data_28_clk
   spare_table: spare_south_36_inv1 used, drives eco_id_bit1
   spare_table: spare_south_36_nand1 used, drives eco_id_bit1_n
   HANDOFF READBACK PASS

The spare table marks the spares of both revisions with their nets. The
read-back failed, as it must, the tables with a spare moved and with a
used spare marked idle. Every standalone SDC gave the same worst slacks as
the project's constraints at both corners, for example at the slow corner
in ``func``:

=========  ========================  ========================
Level      137.5 MHz, setup / hold   150 MHz, setup / hold
=========  ========================  ========================
partition  +0.175 / +0.106 ns        +0.012 / +0.106 ns
top        +0.661 / +0.282 ns        +0.055 / +0.282 ns
=========  ========================  ========================

These sessions time each level alone with its own SPEF, against the
standalone files' reference pins, so they differ from sign-off's and flat
timing's figures. The Liberty views hold timing arcs alone, which do not
depend on the grade, so one set serves both grades.

Antennas
--------

The kit's antenna deck, made strict about the layer that joins a diode
(``make checks-eco2 CHECKS_ECO2_TARGETS=check-antennas``), found 0 faults
on the second revision's merged GDS in the project's build (18 minutes)::

   antenna_report: 31 rules in build/checks_eco2/antennas/grouper.lyrdb
   antenna_report: 0 faults
   ANTENNAS PASS

Not run
-------

The sign-off command's release bars (``--release``) were not run on
release 1.4. At those bars the partition's mutants count the top's bench
alone and the kit's extra DRC rules are left out for a block of this size,
as in releases 1.2 and 1.3; the extra rules ran clean in run
``release_1_4``.
