Release 1.5 run
===============

Run ``release_1_5``: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit 9385086 (release 1.5's sources, constraints and flow), with an
empty build folder, started at 02:58 and still running at the end of the
session for its last steps.

Rebuilt layouts
---------------

``make`` in the clone rebuilt every level to the checksums of the
project's build:

=====================================  ==================
Layout                                 DEF SHA-256
=====================================  ==================
partition (release 1.2)                f7989627c12abfa1…
top, release 1.2                       52c26abdd433dd08…
first metal revision, release 1.3      a23886d4b8d1cd53…
second metal revision, release 1.4     8032ca71e90a1e96…
functional revision, release 1.5       92d889b26cb95471…
=====================================  ==================

So the edits of the shared scripts (the route's options, the changed-path
reports' file of pins) left releases 1.2 to 1.4 byte for byte.

Sign-off
--------

=====================================  ================================  ===========
Configuration                          Verdict                           Minutes
=====================================  ================================  ===========
``canceller`` (137.5 MHz)              SIGNOFF PASS, 28 checks           9
``canceller_150``                      SIGNOFF PASS, 28 checks           10
``grouper_eco3`` (137.5 MHz)           SIGNOFF PASS, 30 checks           50
``grouper_eco3_150``                   running at the session's end
=====================================  ================================  ===========

The lock is not compared in a clone (the check is not applicable), and the
figures were written to ``runs/signoff.csv`` (copied into the project).
Figures of ``grouper_eco3`` at 137.5 MHz:

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
setup, slow corner, every mode         +0.553 ns
hold, fast corner, every mode          +0.057 ns
power with the partitions, workload    204.59 mW (each partition 42.80 mW of its own
                                       run)
static IR drop                         0.386% VDD, 0.439% VSS
clock skew (own registers), clock slew 0.578 ns, 89.6 ps (typical corner)
``frozen``                             ports, pins, pin order, outline, TopVia2 and
                                       TopMetal2 unchanged; cells added 969, removed
                                       0, moved 0, resized 0; nets rerouted 1,505
``equiv``, ``rtl``                     2,646 registers, 171 outputs, 1,572 macro inputs
bench, ``gatesim``                     11 runs pass; 22 of 22 from random and ones
mutants; coverage                      30 of 30, control 20 of 20; lines and branches
                                       100%
DRC, LVS, antennas, routing            0 markers, matched, 0 nets, 0 violations
=====================================  ===============================================

In the checkout, the 150 MHz configuration's ``slack`` on the same layout
gave +0.017 ns setup and +0.057 ns hold (run ``eco3_150_slack``), and
``make handoff-eco3`` passed its read-back, with the new scan chain
definition (chains of 360 to 364 flops) and the standalone SDCs of both
grades.

Not run
-------

- The 150 MHz top's whole sign-off and the project's checks in the clone
  had not ended when the session closed.
- The release bars (``--release``) were not run on release 1.5's
  configurations.
