First synthesis of the IF partition
===================================

The first synthesis of ``canceller`` was run at both values of
``UPDATE_II`` on the RTL of the first RTL commit, with the flow constraints
(``constraints/canceller/flow.sdc``) and the slow corner's views. You repeat
it with::

   make synth-canceller

The run at 2 used a copy of the shared package with ``UPDATE_II = 2`` in the
scratch folder ``build/canceller/scratch/ii2`` and its own build folder.

Result
------

=============  =======  =========  ============  ==========================  ========
``UPDATE_II``  Cells    Registers  Area (um2)    Estimated slack at 7.27 ns  CPU time
=============  =======  =========  ============  ==========================  ========
1              19,554   2,312      662,290       +0.08 ns                    5 s
2              16,477   2,221      628,941       +0.13 ns                    5 s
=============  =======  =========  ============  ==========================  ========

The cell counts include the four memories (385,067 um2 of the area). The
slack is the synthesis estimate of the layout, with scan flops not yet in.
At ``UPDATE_II`` = 1 its latest path runs from
``u_clean_path.main_re0[4]`` to ``u_update_path.g_full_rate.product_rr[22]``,
the first multiply of the update path.

Both were also taken through detailed placement (``make place-canceller``
with the build folder of each):

=============  ========  ======  ===========
``UPDATE_II``  WNS (ns)  Cells   Utilization
=============  ========  ======  ===========
1              +0.130    22,000  49.4%
2              +0.042    18,759  46.8%
=============  ========  ======  ===========

The run at 2 was made before the clock pin got its clear stretch of the west
edge, so its pins differ slightly from those of the run at 1.

Decision
--------

``UPDATE_II`` stays at 1, as planned. At 1 the partition has 19,550 standard
cells, 9% above the plan's 18,000, and it meets the clock after placement
(see the placement record). The plan's size estimate is therefore corrected
upwards rather than the sharing of the update hardware taken. The 2,312
registers fall short of the plan's 2,400 scan flops, and the other cells are
more numerous and smaller than its 11 um2.

Not checked
-----------

The estimate counts no clock tree and no hold repair. The cell count of the
RTL engineer's own trial synthesis was not compared here.
