Spare check and project checks on the metal revision
====================================================

Release 1.3 connects two spares of cluster south 36
(``spare_south_36_nand1`` and ``spare_south_36_inv1``) on release 1.2's
routed top. The spare check therefore takes the ECO stage's list of used
spares (``eco_spares.csv`` beside the revision's DEF) with ``--used``, and
the project's checks of the top run on the revision with::

   make checks-eco

``checks-eco`` calls ``make checks`` again with the top's variables pointed
at the revision: its DEF, netlist and SPEF in the ``eco`` results folder,
its scan chain definition in ``build/grouper/handoff_eco``, its extraction in
``build/grouper/spef_eco``, its list of used spares, ``signoff/grouper_eco.toml``
and the sign-off IR folder ``build/signoff/grouper_eco/ir``. The results go
to ``build/checks_eco``. The partition's release 1.2 netlist and SPEF stand
under each instance. You can change the layout that is checked with
``CHECKS_ECO_RESULTS``, ``CHECKS_ECO_CHAINS`` and ``CHECKS_ECO_IR``, and the
list of checks with ``CHECKS_ECO_TARGETS``.

What the spare check holds
--------------------------

A listed spare must be in the spare table and the DEF, of the listed master,
region and cluster. Its output must be on exactly the listed net, which has
a load and no other driver. Each input pin must be on exactly the listed
net, and none may stay on a tie. No net of a used spare may carry a scan pin
or scan port.

The check then puts the listed spares back on their ties, with open outputs,
in a copy of the DEF, and holds that copy to the plan with the same code as
before (place, tile, region, fence, ties in the plan's order, at most 8 pins
per tie and only its own cluster's, open outputs, no scan). A spare that is
not listed but has a connected output, or an input off its tie, therefore
fails. It also fails if a listed spare was not connected as listed.

The report gives the used spares by region and, for each, the farthest load
of its output, centre to centre, beside the distance that the list gives.
That figure is reported and not judged, because the list measures the
distance in its own way.

``--self-test`` runs the check twice more on the same DEF, once with the
first listed spare dropped from the list and once with an idle spare of the
same master added to it. Both must fail. ``checks-eco`` passes
``--self-test`` whenever it passes ``--used``.

Results on the revised top
--------------------------

The revision's layout was the one that the ECO stage wrote to the ``eco``
results folder (``6_final.def`` with SHA-256 ``a23886d4b8d1cd53...``). Its
list names both spares. The partition, release 1.2's floorplan DEF, spare
table and flow settings were read from the main build by overriding
``CANCELLER_RESULTS``, ``GROUPER_RESULTS``, ``GROUPER_VIEWS`` and
``CHECKS_*_VARS`` on the make command line. The whole run took 4.9 minutes.

=========================  =========================================================  =======
Check                      Figure                                                     Verdict
=========================  =========================================================  =======
four-state, netlist        0 unknown, ``ID`` reads 0x47524602                         pass
scan shift                 32 chains of 353 to 355 flops, 555 shift cycles            pass
chains                     0.34% from the mean, longest hop 128.2 um from no latch,   pass
                           32 of 32 chains equal to the DEF
spares                     2 used (south 2), 1,678 held to the plan                   pass
self-test of the spares    2 of 2 faulty lists failed                                 pass
flat timing                setup +0.543 ns (func, slow), hold +0.051 ns (fast)        pass
skew ``clk``               0.315 ns at slow, 0.167 ns at fast                         pass
utilization (partition)    52.36%                                                     pass
power                      workload 164.78 mW, BIST 94.72 mW                          pass
clock-tree slew            no clock-path transition limit in the constraints          pass
tap currents               no sign-off IR analysis of the revision yet                fail
=========================  =========================================================  =======

The spare figures of the top before and after the change:

================================  ===========  ===========
Figure                            Release 1.2  Release 1.3
================================  ===========  ===========
used spares                       0            2
spare outputs connected           0 of 1,260   2 of 1,260
pins on spare ties                2,625        2,622
pins on the ties of south 36      25           22
================================  ===========  ===========

Flat timing, skew and power of the revision agree with release 1.2's
``make checks`` to the last digit that they print, since the changed paths
are not the worst ones.

The spare lines of the revision::

   check_floorplan: check_floorplan/grouper/spares_used PASS
       2 spares listed as used, by region: south 2
       largest distance to a load: 61.5 um, spare_south_36_inv1 to _12759_ C
       spare_south_36_inv1 (sg13g2_inv_2) drives eco_id_bit1 with 1 pin from A=eco_id_bit1_n, farthest 61.5 um (_12759_ C), listed 51.4 um
       spare_south_36_nand1 (sg13g2_nand2_2) drives eco_id_bit1_n with 1 pin from A=_01778_ B=_01766_, farthest 5.3 um (spare_south_36_inv1 A), listed 79.3 um
       south 36: its ties now drive 22 pins, 4 to 6 each (limit 8)

The self-test on the revision, with ``spare_south_36_inv1`` dropped from
the list::

   spares: self-test with spare_south_36_inv1 dropped from the list
   check_floorplan: check_floorplan/grouper/spares FAIL
       1260 output pins, 1 connected
       spare_south_36_inv1 A is on eco_id_bit1_n, not on spare_south_36_low1
       spare_south_36_inv1 Y drives net eco_id_bit1 (_12759_ C)
   spares: self-test caught spare_south_36_inv1 dropped from the list in spares

and with the idle ``spare_south_00_inv0`` added in its place::

   check_floorplan: check_floorplan/grouper/spares_used FAIL
       spare_south_00_inv0 has no output on a net, the list has eco_id_bit1
       spare_south_00_inv0: net eco_id_bit1 has another driver, spare_south_36_inv1 Y
       spare_south_00_inv0 A is on spare_south_00_low0, the list has eco_id_bit1_n
       spare_south_00_inv0 A is left on the tie net spare_south_00_low0
   spares: self-test caught 2 of 2 faults

Without ``--used`` the revision fails the spare check, as release 1.2's plan
would have it::

   check_floorplan: check_floorplan/grouper/spares FAIL
       spare_south_36_nand1 A is on _01778_, not on spare_south_36_low0
       spare_south_36_inv1 Y drives net eco_id_bit1 (_12759_ C)
   SPARES FAIL: grouper, spares

Spare table
-----------

``spare_table.py write --used`` adds two columns to the hand-off table:
``use`` (``spare`` or ``used``) and ``drives`` (the net that a used spare's
output drives, empty otherwise). The read-back accepts a connected spare
output only on a row marked used, and only on the net in ``drives``, and
fails a used spare with an input still on a tie net. ``--unmark`` marks the
first used spare idle, which must fail. On the revision's DEF, GDS and
netlist the table marked both spares, the read-back passed, and the copy
with ``spare_south_36_inv1`` unmarked failed with
``spare_south_36_inv1 drives a net from Y in the netlist``.

The stand-in
------------

Before the revision existed, the checks were tried on a stand-in in the
build folder: release 1.2's routed DEF and netlist with the same two spares
connected by hand (nand1 A on ``_01778_`` and B on ``_01766_``, its Y and
inv1 A on ``eco_id_bit1_n``, inv1 Y on ``eco_id_bit1``, and ``_12759_ C``
moved onto it), with a matching list. It differs from the ECO stage's
change only in leaving ``_12747_ D`` on ``_01766_``. The following
figures come from the stand-in alone:

* The spare check passed with the list and failed both self-tests with the
  lines above. Release 1.2's own DEF with the same list failed with
  ``spare_south_36_nand1 has no output on a net, the list has
  eco_id_bit1_n`` and nine more faults, and with an empty list it passed.
* Extraction refused the stand-in (``RCX-0577``, 7 faults), because the
  hand-edited nets had no new wiring. Flat timing and skew therefore did
  not run on it.
* Four-state simulation read ``ID`` as 0x47524603, since the stand-in sets
  bit 1 but keeps bit 0.
* The tap currents, read from release 1.2's sign-off IR folder, came to
  169.84 mA of the rail's 170.00 mA on each rail.

What was not run
----------------

The revision's own sign-off IR analysis did not exist, so
``check-tap-current`` failed on the revision, and no tap current of release
1.3 is given here. The strict antenna deck is not part of ``make checks``
and was not run. ``checks-eco`` passes the revision's GDS to it, so
``make checks-eco CHECKS_ECO_TARGETS=check-antennas`` runs it. The hand-off
target does not yet pass ``--used`` to the spare table of the revision, so
the table above was written and read back by hand.
