First floorplan of the top level
================================

The top floorplan was brought up before the partition's views existed, on a
stand-in abstract of ``canceller`` (2,870.40 by 514.08 um, the partition's
pins on their sides, full obstructions on Metal1 to TopMetal1 and 16
TopMetal1 supply columns a rail) and then on the views of the placed
partition. The synthesized top netlist (13,925 cells with the partitions as
black boxes) was used for both. You repeat the floorplan with::

   make floorplan-grouper
   make check-floorplan-grouper

Four faults came up on the way, each of which changed a script.

Core Metal5 straps
------------------

With horizontal Metal5 straps in the top's core grid beside the Metal1
rails and the TopMetal1 straps, the grid builder stopped::

   [WARNING PDN-0178] Remaining channel (4.8000, 14.9000) - (3335.0400, 30.4600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Moving the Metal5 straps to the middle of a row changed nothing. Metal5 is
now laid only over the residual memories, where it crosses their Metal4
supply pins, and the top's rows reach the grid through TopMetal1 alone: the
continuation of the partitions' columns, and a 4 um strap halfway between
each pair of columns.

Rows between the memories
-------------------------

The gaps of about 19.6 um between the residual memories held rows that no
strap crossed (``PDN-0178`` at x 2,300.64 to 2,315.52). The gaps are now
placement blockages without rows.

Straps beside their columns
---------------------------

The first full floorplan passed the grid's own connectivity check but
failed the floorplan check::

   check_floorplan: check_floorplan/grouper/grid FAIL
       0 of 128 partition supply columns under a TopMetal2 strap of their rail

The grid builder places a strap by its centre line, and the TopMetal1
offset had been given for its left edge, so every top strap, and every
TopMetal2 strap drawn over it, stood 5 um west of the partition column
below. After the fix::

   check_floorplan: check_floorplan/grouper/grid PASS
       128 of 128 partition supply columns under a TopMetal2 strap of their rail

Underpasses in the north margin
-------------------------------

The north margin has no rows, so the grid builder trimmed the TopMetal1
pieces above ``u_if3`` that were to carry the VDD straps under the north
VSS bus. The VDD straps over the partitions then reached the outer VDD bus
only through the rails of the channels. The strap script now draws those 34
pieces itself.

Result
------

The floorplan on the partition's placed views:

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
die                         3,339.84 x 2,570.40 um (6,958 sites by 680 rows), 1.299:1
partitions                  x 150.24, y 340.20, 892.08, 1,443.96, 1,995.84, all R0
channels                    37.80 um (10 rows)
residual memories           y 162.54 (top 299.51), x 150.24, 872.64, 1,595.52, 2,317.92, R0
keep-out                    x 3,039.84 to 3,339.84, y 2,270.40 to 2,570.40
TopMetal2 straps            one over each TopMetal1 column: 10 um over the 19 VDD and 18 VSS columns (16 a rail over partitions), 4 um over the 19 and 18 halfway straps
buses                       20.35 um, two on each of the north and south edges
via arrays                  541 between TopMetal1 and TopMetal2
==========================  ===========================================================

``check_power_grid`` found every shape of VDD and of VSS connected. The
taps, written to ``build/grouper/power_sources.toml`` for the sign-off
configuration:

====  =========================================  ============================================
Rail  North (x, y in um, TopMetal2)              South
====  =========================================  ============================================
VDD   (509.81, 2,556.45) (1,519.82, 2,556.45)    (559.84, 39.30) (1,669.92, 39.30)
      (2,529.83, 2,556.45)                       (2,780.00, 39.30)
VSS   (509.81, 2,531.09) (1,519.82, 2,531.09)    (559.84, 13.96) (1,669.92, 13.96)
      (2,529.83, 2,531.09)                       (2,780.00, 13.96)
====  =========================================  ============================================

The floorplan check
-------------------

On the partition's first routed database (``6_final.def``,
with its chains stitched), ``check_floorplan.py --level canceller`` passed
all six checks: 23,365 cells and the four memories at 50.6% of the core,
signal wiring on Metal1 to Metal5 only, and eight chains of 289 flops each
with no connection over 150 um that starts at no lockup latch. It took 5 s.

With ``--self-test`` it also runs the checks on faulty copies of the DEF.
On the top's DEF it caught all three faults::

   check_floorplan: self-test caught u_if2 flipped to MX in macros
   check_floorplan: self-test caught bin_main_re[0] moved to the east edge in pins
   check_floorplan: self-test caught a cell moved into the keep-out in keepout

and on the partition's placed DEF both of its faults (the second memory
flipped, ``out_re[0]`` moved 300 um north). On the top, whose chains are
not stitched, the scan check reports ``not stitched yet: FAIL/NOT RUN``.
The self-test also runs the scan check on eight chains that it makes up
itself: it passed them balanced, and failed them with one chain a
flop short (8.86% from the mean) and with one flop moved 400 um off its
chain (two connections of 410 um).

Not checked
-----------

No IR-drop analysis has been run on this grid. The TopMetal2 spacing of
5 um between wide lines was taken as the design value, and no DRC deck has
been run on the grid.
