Release 1.4 patches and bench
=============================

Release 1.4 is the top's second metal revision, and its ``ID`` word reads
0x47524603. Release 1.3's patches stay as they are, and two more patches in
``eco/`` change release 1.3's patched copies. ``make eco2-sources`` writes
the results to ``build/eco2/src``:

============================  ==============================================================
Patch                         Change to release 1.3's copy
============================  ==============================================================
``eco/reg_file_1_4.patch``    ``MASK_REVISION`` goes from 0x02 to 0x03, so ``ID`` reads
                              0x47524603
``eco/grouper_tb_1_4.patch``  the bench's literal for ``ID`` goes from 0x47524602 to
                              0x47524603
============================  ==============================================================

A release 1.4 patch is held to the same rules as release 1.3's. It must
name its own file alone, apply with no offset or fuzz and change the file,
or the target fails. Each rule was seen to fail once (run ``eco2_bench``,
in a copy of the project) on a bad ``eco/reg_file_1_4.patch``:

====================================================  ==========================================
Bad input                                             Failure
====================================================  ==========================================
hunk header moved by one line                         ``Hunk #1 succeeded at 32 (offset -1
                                                      lines)``, then "does not apply cleanly"
a context line changed                                ``Hunk #1 FAILED at 32``
``+++ b/rtl/grouper_pkg.sv``                          "must change rtl/reg_file.sv and nothing
                                                      else"
applied to the frozen ``rtl/reg_file.sv``             ``Hunk #1 FAILED at 32``
a patch that writes back 0x02                         "left build/eco/src/rtl/reg_file.sv
                                                      unchanged"
====================================================  ==========================================

Release 1.3 is unchanged
------------------------

Both revisions now share one patch rule and one synthesis rule in
``eco/eco.mk``. The commands that ``make -Bn eco-sources synth-eco`` prints
are the same before and after the change, apart from the line breaks of the
synthesis key's command. From an empty build folder, release 1.3's two
copies have the SHA-256 of the release 1.3 build, and ``make synth-eco``
gives the same key file and the same netlist, byte for byte.

Patched bench on patched RTL
----------------------------

``make sim-eco2`` runs all ten runs of the top's bench on release 1.4's
patched sources at 7.2727 ns and at 6.6667 ns (seed 1). The two periods run
side by side, and the 20 runs took 22.7 s. ``make ci-eco`` takes 44 s from
an empty build folder for both releases. Every run passed:

===========  ==============  ==============  =============================
Run          7.2727 ns       6.6667 ns       cleaned bins compared
===========  ==============  ==============  =============================
workload     pass            pass            8,192 and 8,192
bist_fault   pass            pass            0 and 0
bist_clean   pass            pass            14,980 and 15,160
regs         pass            pass            0 and 0
stream       pass            pass            29,281 and 34,403
integrate    pass            pass            419,895 and 447,887
reset_core   pass            pass            262,888 and 269,336
reset_port   pass            pass            49,232 and 53,328
reset_tap    pass            pass            223,556 and 233,556
reset_all    pass            pass            11,752 and 12,856
===========  ==============  ==============  =============================

Runs that last a fixed time compare more bins at the faster clock. The
bench prints its period (``run regs, seed 1, UPDATE_II 2, clk 6.6667 ns``),
and the target fails a log that shows another period. That was seen once,
with the plusarg misspelt in a copy of the make file::

   regs at 6.6667 ns: FAIL (not run at 6.6667 ns, see build/tb/eco2/6.6667/regs.log)
   regs at 7.2727 ns: pass

The release 1.4 bench on release 1.3's patched RTL fails in the three runs
that read ``ID`` (``regs``, ``reset_core`` and ``reset_all``) with 4, 32
and 2 errors, each one an ``ID`` read, and passes the other seven.

Synthesis
---------

``make synth-eco2`` synthesizes the top from release 1.4's sources with the
top's own settings, into ``build/eco2/synth/grouper.v``:

===================================  ==============  ==============
Figure                               Release 1.3     Release 1.4
===================================  ==============  ==============
cells                                13,597          13,602
registers                            2,518           2,518
area (um2)                           612,743.6       612,771.1
worst slack, ideal clocks (ns)       -1.069          -0.909
===================================  ==============  ==============

As for release 1.3, the flat synthesis restructures the whole top, and the
cell mix moves by up to 56 cells of one type (``sg13g2_nand2_1`` +56,
``sg13g2_o21ai_1`` +54). Cell counts therefore do not show which logic
changed, and no equivalence job has been run on this netlist.

Release 1.3 netlists
--------------------

The release 1.4 bench was run on release 1.3's routed top netlist (flow
variant ``eco``) with the partition's release 1.2 netlist, both read from
the build of release 1.3::

   make sim-eco2-gate ECO2_GATE_NETLISTS="<release 1.3>/grouper/.../eco/6_final.v <release 1.3>/canceller/.../base/6_final.v"

All three runs failed on the ``ID`` word and on nothing else, in 11.1 s::

   regs at 7.2727 ns: FAIL (see build/tb/eco2_gate/7.2727/regs.log)
   ERROR [843000] cycle 116: read 0x000: 0x47524602, expected 0x47524603
   ERROR [6283000] cycle 864: read 0x000: 0x47524602, expected 0x47524603
   ERROR [9643000] cycle 1326: read 0x000: 0x47524602, expected 0x47524603
   ERROR [37663000] cycle 5179: read 0x000: 0x47524602, expected 0x47524603
   run regs: 4 errors, 0 output mismatches, 0 cleaned bins compared

   reset_core at 7.2727 ns: FAIL (see build/tb/eco2_gate/7.2727/reset_core.log)
   ERROR [7423000] cycle 1021: read 0x000: 0x47524602, expected 0x47524603
   ...
   run reset_core: 32 errors, 0 output mismatches, 262888 cleaned bins compared

   reset_all at 7.2727 ns: FAIL (see build/tb/eco2_gate/7.2727/reset_all.log)
   ERROR [10223000] cycle 1406: read 0x000: 0x47524602, expected 0x47524603
   ERROR [10383000] cycle 1428: read 0x000: 0x47524602, expected 0x47524603
   run reset_all: 2 errors, 0 output mismatches, 11752 cleaned bins compared

The bench prints its first 20 errors, and all 20 of ``reset_core``'s
printed lines are ``ID`` reads. Release 1.3's bench (``make sim-eco-gate``)
passed all three runs on the same netlists with no error, so every one of
the 38 errors is an ``ID`` read. Errors per run:

=============================================  ===========  ===========  ===========
Bench and sources                              regs         reset_core   reset_all
=============================================  ===========  ===========  ===========
release 1.4 bench, release 1.4 RTL             0            0            0
release 1.4 bench, release 1.3 RTL             4 (ID)       32 (ID)      2 (ID)
release 1.4 bench, release 1.3 netlists        4 (ID)       32 (ID)      2 (ID)
release 1.3 bench, release 1.3 netlists        0            0            0
release 1.4 bench, release 1.4 netlists        0            0            0
=============================================  ===========  ===========  ===========

Revision's netlist
------------------

Once flow variant ``eco2`` was built (runs/metal_eco2.rst), ``make
sim-eco2-gate`` ran the three runs on the revision's top netlist with
release 1.2's partition netlist, and each passed with ``ID`` read as
0x47524603::

   Poppy: 3 runs of release 1.4's bench on build/grouper/orfs/results/ihp-sg13g2/grouper/eco2/6_final.v build/canceller/orfs/results/ihp-sg13g2/canceller/base/6_final.v
     regs at 7.2727 ns: pass
     reset_core at 7.2727 ns: pass
     reset_all at 7.2727 ns: pass

The gate runs of this target are at 7.2727 ns. The sign-off command's gate
simulation runs every run of the bench on both release 1.4 netlists at each
grade's period (runs ``early_grouper_eco2`` and ``early_grouper_eco2_150``,
20 of 20 each).
