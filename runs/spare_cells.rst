Spare cells at both levels
==========================

Release 1.2 gives both levels clusters of spare cells for metal-only
changes (specification, Spare cells). The clusters are placed by
``flow/scripts/spares.tcl`` once the supply grid is built, tied to four
tie-low cells of their own, fixed and marked dont-touch with their tie
nets, and listed in ``spares.csv`` beside the floorplan. Tie sharing,
scan swapping and stitching and the removal of cells that drive nothing
skip them by name; repair and resizing leave them as dont-touch cells.

First build
-----------

The first build (commit ec8afca, run ``spares_a``) met four faults on the
way, each mended before the commit:

- A tie could not be connected once its cell was dont-touch
  (``Attempt to connect iterm of dont_touch instance``). The clusters are
  now tied and joined to the supplies first and marked afterwards.
- The flop's clock pin is a clock pin in the library, not a signal pin, so
  the first cluster tied 24 inputs and left ``CLK`` open. Clock inputs are
  tied as well, 25 pins in all.
- Tie nets named like their tie cells gave the netlist a wire and a cell
  of one name, which sign-off's netlist reader refused
  (``Cannot add cell `\spare_logic_00_tie0' because a signal with the same
  name was already created``). The nets are now ``..._low<n>``.
- At the top the script is sourced from the straps' hook and shared its
  variable names; it now runs in a procedure of its own.

Both levels then routed with 0 violations, every spare survived to the
final database unmoved, and the partition read 52.2% utilization.

How sign-off reads spares
-------------------------

Sign-off was run early on both levels with spares, on the layouts of
ec8afca, with ``--only structure,equiv,rtl,constrained,clocks,gatesim``
into ``build/signoff/spares_canceller_early`` and
``build/signoff/spares_grouper_early``. Every group passed without any
entry in the sign-off configuration::

   canceller: PASS structure 7 of 7, equiv 6 of 6, rtl 7 of 7, gatesim 20 of 20,
              constrained 33 of 33, clocks 20 of 20
   grouper:   PASS structure 7 of 7, rtl 6 of 6, equiv 6 of 6, gatesim 20 of 20,
              clocks 44 of 44, constrained 33 of 33

Sign-off thus takes the spare flops, with their clocks held low, as
neither unclocked registers nor extra state, and the plan's fallback (the
spare flops as leaves of the ``clk`` tree) is not taken. The project's own
placed gate did flag them (``There are 42 unclocked register/latch
pins``), and now leaves pins of ``spare_*`` cells out of that count by
name, reporting how many it left out (runs/spare_check.rst).

Reach at the top
----------------

On ec8afca each cluster stood at the legal place nearest its tile's
centre. Where a fence or a blockage covered that centre, the cluster moved
to the nearest free corner, and the spare check found two top cells out of
reach: ``fanout7272`` at 154.7 um from ``spare_east_06`` after placement,
and ``clkbuf_leaf_0_clk`` at 160.4 um from ``spare_west_12`` after
routing. A cluster now takes the place from which the farthest free row
site of its tile is nearest, which the script computes from the extremes
of x + y and x - y over the free rows, and it reports that distance.

=========================================  =======================  =======================
Figure                                     ec8afca                  7dfefd0
=========================================  =======================  =======================
top clusters                               102                      105
top cells of spares and ties               1,632                    1,680
farthest free site from its cluster (top)  not reported             146.5 um
largest distance, top, routed              160.4 um (fails)         147.3 um
largest distance, partition, routed        149.4 um                 149.4 um
top channel repeaters (not held)           210, up to 1,355 um      185, up to 1,365 um
partition utilization with spares          52.21%                   52.36%
=========================================  =======================  =======================

The top's fences are sized from their logic at each build, so the input
and output register fences took one cluster each on ec8afca and two each
on 7dfefd0, where they came out a little taller.

Not checked here
----------------

Power, IR drop, DRC and LVS with spares are left to the whole sign-off of
release 1.2 (runs/release_1_2.rst).
