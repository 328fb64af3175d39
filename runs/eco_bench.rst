Release 1.3 patches and bench
=============================

Release 1.3 changes the ``ID`` word from 0x47524601 to 0x47524602, the low
byte being the mask revision. The frozen sources stay as they are, and the
change is two patches that make applies to copies in ``build/eco/src``:

========================  ================================================================
Patch                     Change
========================  ================================================================
``eco/reg_file.patch``    ``ID`` reads ``{ID_VALUE[31:8], MASK_REVISION}``, with
                          ``MASK_REVISION`` = 0x02 in the register file
``eco/grouper_tb.patch``  the bench expects ``ID`` to read the literal 0x47524602
========================  ================================================================

The package keeps ``ID_VALUE``, because it is also a source of the
partition, which must stay byte-equal. The bench's expected word no longer
comes from the package, so a wrong revision byte in the RTL is caught.

You build the copies with ``make eco-sources``, which reruns when a patch or
its original changes. A hunk that needs an offset or fuzz fails the target,
although the patch tool itself accepts an offset. The target was seen to
fail in a copy of the project on each of three bad inputs: one line added
at the top of ``rtl/reg_file.sv`` (both hunks at offset 1), a context line
of the second hunk changed (hunk 2 failed), and the patch naming
``rtl/grouper_pkg.sv``.

Patched bench on patched RTL
----------------------------

``make sim-eco`` runs all ten runs of the top's bench on the patched
sources in the four-state simulator. Every run passed, in 22 s from an
empty build folder (``make ci-eco``, with the copies). The sign-off command
on the revision's configuration gave the same in Verilator::

   signoff run signoff/grouper_eco.toml --only lock,design,bench -j 4 --out build/signoff/eco_function

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 51 s
   SIGNOFF PARTIAL grouper_eco (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The lock check reported ``0 of 14 locked files are missing or changed`` and
raised nothing about the configuration's name. CI runs ``make ci-eco``,
which takes 23 s against 52 s for the sign-off command's bench, and runs
every run of the bench as well.

The patched bench on the frozen RTL fails in exactly three runs, ``regs``,
``reset_core`` and ``reset_all``. These are the runs that read ``ID``, so
``make sim-eco-gate`` runs these three on netlists.

Synthesis
---------

``make synth-eco`` synthesizes the top from the patched sources with the
settings of the top's own synthesis, into ``build/eco/synth/grouper.v``.
Release 1.2's synthesis, made again in the same build folder, gave the
same netlist as the release build, byte for byte.

===================================  ==============  ==============
Figure                               Release 1.2     Release 1.3
===================================  ==============  ==============
cells                                13,564          13,597
registers                            2,518           2,518
area (um2)                           612,452.1       612,743.6
sequential area (um2)                123,353.8       123,353.8
worst slack, ideal clocks (ns)       -1.101          -1.069
===================================  ==============  ==============

The registers are the same, but the combinational cell mix moves by up to
78 cells of one type (``sg13g2_nor2_1`` +78, ``sg13g2_nand2_1`` -51),
because the flat synthesis restructures the whole top when one constant
changes. Gate counts therefore cannot show that only the ``ID`` logic
changed. An equivalence job run once outside make settled it. The
revision's netlist is equivalent to the patched sources, and against
release 1.2's sources exactly two points differ, the data inputs of
``u_ctl_core.reply_rdata[0]`` and ``[1]``. These are the two bits of
``ID`` that change.

Release 1.2 netlists
--------------------

The patched bench was run on release 1.2's routed top and partition
netlists, read from the release build::

   make sim-eco-gate ECO_GATE_NETLISTS="<release 1.2>/grouper/.../base/6_final.v <release 1.2>/canceller/.../base/6_final.v"

All three runs failed on the ``ID`` word and on nothing else, in 9.5 s::

   regs: FAIL
   ERROR [843000] cycle 116: read 0x000: 0x47524601, expected 0x47524602
   ERROR [6283000] cycle 864: read 0x000: 0x47524601, expected 0x47524602
   ERROR [9643000] cycle 1326: read 0x000: 0x47524601, expected 0x47524602
   ERROR [37663000] cycle 5179: read 0x000: 0x47524601, expected 0x47524602
   run regs: 4 errors, 0 output mismatches, 0 cleaned bins compared

   reset_core: FAIL
   ERROR [7423000] cycle 1021: read 0x000: 0x47524601, expected 0x47524602
   ERROR [13003000] cycle 1788: read 0x000: 0x47524601, expected 0x47524602
   ERROR [19343000] cycle 2660: read 0x000: 0x47524601, expected 0x47524602
   ERROR [79883000] cycle 10985: read 0x000: 0x47524601, expected 0x47524602
   ...
   run reset_core: 32 errors, 0 output mismatches, 262888 cleaned bins compared

   reset_all: FAIL
   ERROR [10223000] cycle 1406: read 0x000: 0x47524601, expected 0x47524602
   ERROR [10383000] cycle 1428: read 0x000: 0x47524601, expected 0x47524602
   run reset_all: 2 errors, 0 output mismatches, 11752 cleaned bins compared

The bench prints its first 20 errors, so ``reset_core`` shows 20 of its 32.
The frozen bench passed all three runs on the same netlists, with no
error, so every one of these errors is an ``ID`` read.

====================================  ===========  =====================
Bench and sources                     regs         reset_core, reset_all
====================================  ===========  =====================
patched bench, patched RTL            pass         pass
patched bench, release 1.2 RTL        fail (ID)    fail (ID)
patched bench, release 1.2 netlists   fail (ID)    fail (ID)
frozen bench, release 1.2 netlists    pass         pass
patched bench, revision's netlists    pass         pass
====================================  ===========  =====================

On the revision's own netlist, the final top netlist of the metal ECO
stage (flow variant ``eco``), with the partition's release 1.2 netlist,
``make sim-eco-gate`` passed all three runs in 13.7 s::

   Poppy: 3 runs of the revision's bench on .../grouper/eco/6_final.v .../canceller/base/6_final.v
     regs: pass
     reset_core: pass
     reset_all: pass

The sign-off command's own gate simulation of the patched bench on the
revision (run ``eco_early``, ``--only logic,function``) passed too, 20 of 20
items, on the patched synthesis and on the final netlist.
