Spare cell check
================

Each level carries clusters of spare cells for a later metal-only change.
The spare check holds them to the plan on the placed database in CI and on
the routed database in ``make checks``. Both runs use one piece of code
(``check_spares`` in ``scripts/check_floorplan.py``). You run it with::

   make check-floorplan-canceller check-floorplan-grouper
   make check-spares

What it reads
-------------

The check reads the level's DEF, the floorplan DEF of the same build
(``2_floorplan.def``), the spare table beside it (``spares.csv``) and the
flow's ``SPARE_*`` settings from ``keys/floorplan.vars``. The routed run
also reads the level's scan chain definition. A missing table, floorplan
DEF or ``SPARE_*`` setting fails the check. It does not skip.

It judges the following:

* The table holds every cell of the mix for each cluster, in a tile of its
  region's grid. The check computes the grid from the region boxes and
  ``SPARE_REACH``, with every fence as a region of its own at the top. A
  tile may lack a cluster only in an unfenced region of the top.
* Every spare of the table is in the DEF, of its master and FIXED. It sits
  on a row site, at the location and orientation that the floorplan gave
  it, inside its tile and its region box. A fenced spare is a member of its
  fence's group. An unfenced spare is in no group and clear of every fence,
  the keep-out, every placement blockage and every macro with its halo.
* Every input pin of a cluster is on the tie net of its own cluster, in
  the plan's order. A tie net carries only its tie and at most 8 spare
  pins of that cluster. No spare output drives a net that has another pin.
* No spare is a scan flop or on a net with a scan pin or scan port. The
  routed run also requires that no spare is listed in the scan chain
  definition.
* Every logic cell lies within 150 um (Manhattan, centre to cluster centre)
  of a cluster of its own fence, or of an unfenced cluster if the cell is
  unfenced. Cells in the top's channels are counted apart. So are cells
  that global placement leaves on a macro, its halo or a hard blockage,
  because legalization moves them.

Figures of the build of commit ec8afca
--------------------------------------

Both levels were built to GDS with spares at commit ec8afca. The count by
master follows the mix exactly. In the partition, ``sg13g2_inv_2``,
``sg13g2_nand2_2`` and ``sg13g2_nor2_2`` have 84 cells each, the six other
cell masters have 42 each and ``sg13g2_tielo`` has 168. At the top the
counts are 204, 102 and 408.

===================================  =====================================  ======================================
Figure                               Partition                              Top
===================================  =====================================  ======================================
clusters by region                   logic 42 (21 x 2)                      south 37 (19 x 2, 1 tile without room),
                                                                            west 15 (1 x 15), east 20 (2 x 15,
                                                                            10 tiles without room), control 6
                                                                            (2 x 3), each squarer 3, each output
                                                                            register fence 2, each input register
                                                                            fence 1
spare cells, area                    672, 8,459 um2                         1,632, 20,543 um2
ties and tied pins                   168 ties, 1,050 pins, 6 or 7 each      408 ties, 2,550 pins, 6 or 7 each
outputs connected                    0 of 504                               0 of 1,224
spare check                          pass at every stage                    pass at every stage
largest distance, global placement   149.2 um, rebuffer3209 to              not judged (the top is checked
                                     spare_logic_28                         when placed)
largest distance, placed             149.2 um, rebuffer3209 to              154.7 um, fanout7272 to
                                     spare_logic_29                         spare_east_06 (2 cells over 150 um)
largest distance, routed             149.4 um, hold5446 to spare_logic_33   160.4 um, clkbuf_leaf_0_clk to
                                                                            spare_west_12 (2 cells over 150 um)
channel cells, routed                none                                   210, largest 1,355.4 um
                                                                            (rebuffer7448 to spare_east_24)
utilization, routed                  52.21% (spares 0.64% of the core)      not judged
cells, routed, spares aside          19,004                                 18,770
===================================  =====================================  ======================================

The partition passes. At global placement, 89 cells lie in the memories'
hard blockage or halo before legalization. The farthest of them is
153.6 um from its cluster (``u_mem_corr_re.u_macro_814``, a tie of a memory
input placed at y 330 um above the logic band). They are reported and are
not held to the reach. After legalization the same cell is at y 325 um and
within reach.

The top fails its reach check at both stages. Each failure is two cells of
an unfenced region next to a fence, where the cluster of the tile had to
stand off the tile's centre to clear the fence:

* ``clkbuf_leaf_0_clk`` at (138.7, 2237.8) um is north-east of the input
  register fence of IF 3. The cluster ``spare_west_12`` stands west of
  that fence, at x 30 um.
* ``fanout7272`` and ``rebuffer5819`` near (3188, 785) um lie in the gap
  between ``output_registers0`` and ``squarer0``. Their own east tile holds
  no cluster.

The grid keeps a cell within reach of the tile's centre, but not of a
cluster moved away from it. The check reports this, and the placement of
the top's unfenced clusters must fix it. The planned estimate of 35 to 40
clusters at the top does not follow from the grid rule. The control fence
alone needs 6 and the south strip 38 tiles, so the build has 102.

The failures seen
-----------------

Two copies of the partition's routed ``6_final.def`` were made by a small
script in the build folder. In one, ``spare_logic_00_aoi`` was deleted. In
the other, the load ``_16881_ B_N`` was moved from net ``_00001_`` onto a
new net driven by that spare's ``Y``. The routed check (``scripts/checks/spares.py``)
failed on both::

   check_floorplan: check_floorplan/canceller/spares FAIL
       42 clusters, 672 cells of 8459 um2 in the table, 671 in the DEF
       168 ties drive 1047 pins, 5 to 7 each (limit 8)
       1 spares of the plan are not in the DEF: spare_logic_00_aoi
   SPARES FAIL: canceller, spares

   check_floorplan: check_floorplan/canceller/spares FAIL
       504 output pins, 1 connected
       spare_logic_00_aoi Y drives net eco_spare_y (_16881_ B_N)
   SPARES FAIL: canceller, spares

``check_floorplan.py --self-test`` applies the same two faults to the DEF
that it checks, so CI shows both failures on every run at both levels.

The project's other checks with spares
--------------------------------------

The other checks skip spares by name (``spare_*``) only where the spare is
not what is being checked.

===========================  ==================================================  ==========================================
Check                        What it did with the spares                         Change
===========================  ==================================================  ==========================================
CI gate                      the timer lists each spare flop's ``CLK`` as an     spare pins are left out by name and
                             unclocked register pin: 42 in the partition, 102    counted. A non-spare flop with a held
                             at the top, so the gate failed. No spare            clock still fails the gate.
                             endpoint is unconstrained.
floorplan check, ties        spare ties meet its rules (8 pins, one fence),      spare ties are left to the spare check
                             but would change the shared-tie figures             and counted: 168 and 408
clock gating script          failed in ``check-scan`` and ``clock-gating``,      spare flops are counted apart and are in
                             because a tie drives the spare flop's clock net     no clock's total. The shares stay 85.8%
                                                                                 and 64.1%.
cell-growth table            spares were counted as synthesized or ties          class ``spare``, and a total without them
utilization                  spares were already counted                         their area is shown: 0.64% of the core
scan and chain checks        only scan flops are chain elements, so spare flops  none. No project script requires every
                             (``sg13g2_dfrbpq_1``) never enter a chain           flop to be a scan flop.
scan shift bench             reads the chain definition only                     none
flat timing                  spare flops have no clock, so they are outside the  none. ``check_setup.rpt`` lists them as
                             skew's registers and its unreached count. Tie nets  unclocked, and nothing judges that report.
                             are routed and annotated.
four-state benches           check only the ports, and list no instances         none
===========================  ==================================================  ==========================================

What was not run
----------------

The routed check ran through ``make check-spares-<level>`` on copies of the
ec8afca databases and scan chain definitions. The whole ``make checks``,
the sign-off command and the flow were not run. The placed gate and the
clock gating script were run on copies of that build's databases and
netlists. Before that build existed, the code was first tried on release
1.1 DEFs with spares added by a script in the build folder. No figure here
rests on them.

After the placement fix
-----------------------

From commit 7dfefd0 each cluster stands where the farthest free row site
of its tile is nearest (runs/spare_cells.rst). On the layouts of ef47d26,
which release 1.2 signs off, the routed check passes at both levels: the
partition's largest distance is 149.4 um (``rebuffer3249`` to
``spare_logic_28``), the top's 147.3 um (``clkbuf_15_22__f_clk`` to
``spare_west_03``) over 19,095 logic cells and 105 clusters, and 185 cells
stand in the top's channels, the farthest 1,365.3 um from a cluster.
