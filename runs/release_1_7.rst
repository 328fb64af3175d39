Release 1.7: the control port's turnaround and a new top layout
===============================================================

Release 1.7 mends one fault of the top's control-port front end (review
row R58) and lays the top out again from the mended sources, at both
grades. After ``ACK`` the front end went back to ``WAIT_IDLE`` and waited
there for ``ctl_req`` low, so a host that raised its next request as soon
as it saw ``ctl_ack`` low, before the next ``pclk`` edge, was never
acknowledged. ``ACK`` now returns to ``IDLE``, and ``WAIT_IDLE`` is entered
from reset alone. No other handshake of the block waits for a level in
this way: the core side and the BIST start take toggle events, and the TAP
has no request. ``ID`` turns to 0x47524606 for the new masks. The partition
synthesizes to the same netlist and rebuilds to release 1.2's DEF.

The test
--------

``tb/ack_turnaround_tb.sv`` raises each of eight requests 1 ns after it
sees ``ctl_ack`` low and waits at most 50 ``pclk`` cycles for its
acknowledge. It runs in ``make ci`` (``ci-directed``), as
``make sim-ack-turnaround``, and as an extra bench of the top's sign-off
at both grades. On the sources of commit c4a448d (release 1.6) it fails at
the second transfer::

   transfer 0 acknowledged after 8 pclk edges
   ERROR transfer 1: no acknowledge within 50 pclk cycles
   BENCH FAIL

and on the mended sources every transfer is acknowledged after 8 ``pclk``
edges (``BENCH PASS``). The top's sign-off has the fault ``ack_wait_idle``
(``tests/faults/ack_wait_idle.patch``), which puts the old transition back
in a copy of the project and runs the bench there; in run ``release_1_7``
it passed at both grades ("the command exited with 2 and printed 'no
acknowledge'"). Its pending row is gone, and ``signoff/pending`` is empty.

With the change, ``port_alive`` stuck at 0 in the held-request decision can
no longer be told from the design: the front end is in ``WAIT_IDLE`` after
its first edge out of reset only while ``ctl_req`` has been high at every
edge since the reset's last, so the request history then reads all ones
and the decision is false either way. The sign-off command's mutant draw
found that mutant equivalent and drew another; the top caught 30 of 30 and
20 of 20 at both grades. The state-transition coverage script
(``make coverage-fsm``) takes ``ACK`` to ``IDLE`` in place of ``ACK`` to
``WAIT_IDLE`` and saw all 11 transitions of the front end in the locked
bench's ten runs. The four-state check's held-request runs pass as before
(0 acknowledges while held, from X and from 1).

The new top layout
------------------

``make gds-grouper`` laid the top out from the mended sources with release
1.6's flow and settings unchanged, in about 4 minutes from synthesis to
GDS. The flow's figures are at 150 MHz, slow corner for setup and fast
corner for hold.

===========================  =====================================================
Step                         Result
===========================  =====================================================
clock tree (after the read   setup +0.214 / hold +0.053 ns
clock buffers)
global route                 setup +0.188 / hold +0.087 ns; 1 track over on 1
                             gcell edge at the end
ECO stage                    hold repair: 345 cells new, resized or moved, 583
                             nets routed again; hold +0.044 to +0.093 ns, setup
                             +0.358 ns unchanged
detailed route               0 violations
===========================  =====================================================

The flow's clock step reports (``build/grouper/logs/cts.log``)::

   cts_post: u_mem_resid0.u_macro (A_CLK 2.777 ns, B_CLK 2.791 ns) clocked through read_clock_buffer_0 from clknet_15_5__f_clk at 2.232 ns, registers from 2.734 ns
   cts_post: u_mem_resid1.u_macro (A_CLK 2.791 ns, B_CLK 2.765 ns) clocked through read_clock_buffer_1 from clknet_16_1_0_clk at 2.620 ns, registers from 2.739 ns
   cts_post: u_mem_resid2.u_macro (A_CLK 2.764 ns, B_CLK 2.756 ns) clocked through read_clock_buffer_2 from clknet_leaf_27_clk at 2.440 ns, registers from 2.725 ns
   cts_post: u_mem_resid3.u_macro (A_CLK 2.739 ns, B_CLK 2.744 ns) clocked through read_clock_buffer_3 from clknet_leaf_23_clk at 2.417 ns, registers from 2.705 ns

so the leads, counted as in release 1.6's record, are 0.502, 0.119, 0.285
and 0.288 ns against the aim of 0.3 ns. ``u_mem_resid1`` gets less, since
the tree offers no net within 250 um that arrives nearer the aim. The
top's worst setup path at 150 MHz is still a read of ``u_mem_resid0``
(``A_DOUT[2]`` into ``u_integrator0.host_rdata[2]``, +0.373 ns in sign-off).

Sign-off
--------

Run ``release_1_7``: ``make signoff SIGNOFF_ARGS=--record`` in the
project's checkout at commit fb0b0dd, with the build folder of the layout
run above, in 103 minutes (both DEFs built from that commit's content).
Commit 3769c75, made during the run, changes documents alone::

   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS grouper_150: 31 passed; not applicable: frozen, rebuilt, record
   CHECKS PASS                 (both levels, 137.5 MHz, with the tap currents)
   CHECKS PASS                 (both levels, 150 MHz, with the tap currents)
   make signoff: every step passed

The top has one check more than in release 1.6: ``faults``.

====================================  ==========================  ==========================
Figure (sign-off)                     137.5 MHz                   150 MHz
====================================  ==========================  ==========================
partition setup / hold                +0.135 / +0.048 ns          +0.080 / +0.048 ns
top setup / hold                      +0.861 / +0.095 ns          +0.373 / +0.095 ns
top worst hold                        ``bin_main_im[33]`` into    the same
                                      its input register, fast
                                      corner
partition power                       42.80 mW                    46.69 mW
top power with partitions             204.07 mW                   222.61 mW
partition IR, VDD / VSS               0.042 / 0.037%              0.046 / 0.041%
top IR, VDD / VSS                     0.375 / 0.444%              0.409 / 0.484%
clock-pin slew, typical               59.4 ps                     59.4 ps
top mutants, all / control            30 of 30, 20 of 20          30 of 30, 20 of 20
top coverage, lines / branches        100% / 100%                 100% / 100%
top fault ``ack_wait_idle``           caught                      caught
bench latency, throughput, BIST       7, 4.0, 5,881 cycles        7, 4.0, 5,742 cycles
placed cells of the top               20,795 (19,115 without      the same layout
                                      the 1,680 spares)
====================================  ==========================  ==========================

Project checks
--------------

======================================  ===============================  ===============================
Check                                   137.5 MHz                        150 MHz
======================================  ===============================  ===============================
flat timing, top, setup / hold          +0.740 / +0.051 ns (both         +0.134 / +0.051 ns (both
                                        inside a partition)              inside a partition)
flat timing, partition                  +0.130 / +0.051 ns               as its own sign-off
skew of ``clk``, slow / fast corner     0.577 / 0.291 ns                 the same
``clk`` insertion, slow / fast          1.897 to 2.474 / 0.795 to        the same
                                        1.086 ns
``pclk``, ``tck`` insertion, slow       0.582 to 0.607, 0.535 to         the same
                                        0.557 ns
four-state (RTL and netlists, with      pass, ``ID`` 0x47524606,         pass
the held-request runs)                  0 acknowledges while held
scan shift, chains                      32 chains of 353 to 355 flops,   the same
                                        0.31%, 32 of 32 shift
spares                                  105 clusters; 190 channel        the same
                                        cells not held to the reach
workload against all-macro BIST         165.03 against 94.60 mW          180.01 against 108.85 mW
tap currents, each rail                 170.06 mA, 20.65 to 34.79 mA     185.5 mA, 22.53 to 37.95 mA a
                                        a tap                            tap
======================================  ===============================  ===============================

Against release 1.6, the top's hold rose from +0.030 to +0.095 ns (the
flow's ECO repaired this layout's ``bin_`` input paths), the skew of
``clk`` fell from 0.622 to 0.577 ns, and setup at 150 MHz rose from
+0.312 to +0.373 ns.

CI (``.ci/run``, which calls ``make ci``) on a clean clone of commit 3769c75
with an empty HOME passed in 13.0 minutes, the turnaround bench among its
directed runs (``control-port turnaround: pass``).

Hand-off
--------

``make handoff-readback`` in the checkout, after the sign-off, on the same
layouts, ended ``HANDOFF READBACK PASS``: both levels' abstracts placed as
blocks, the GDS, the timing and LVS netlists with their SPEF, the timing
views against flat timing at each corner, the standalone SDC of every mode
at each grade against the project's (the same slacks at all 6,969 top and
5,516 partition endpoints), and the spare tables (no spare used).

The strict antenna deck (``make check-antennas``, the kit's antenna deck,
strict about the layer that joins a diode) ran on the new top's merged GDS
in the checkout after the sign-off, in 14 minutes::

   antenna_report: 31 rules in build/checks/antennas/grouper.lyrdb
   antenna_report: 0 faults
   ANTENNAS PASS

Databases
---------

=========  ================================================================  ========================
Level      DEF SHA-256                                                       Against release 1.6
=========  ================================================================  ========================
partition  f7989627c12abfa160283b03bf3208cd3e19f3bbf12864f07584d98544977c48  equal (release 1.2's)
top        8931108c601f5bc9fa8ef52def465813a0c5077f5e5922398025caac58145b4b  new layout
=========  ================================================================  ========================

Clean clone
-----------

Run ``release_1_7_clone``: ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 3769c75 (the design content of fb0b0dd), in an empty build
folder, in 97 minutes with the build. It rebuilt both DEFs to the
checksums above and wrote ``runs/signoff.csv`` equal to the committed one;
the top's fault ``ack_wait_idle`` was caught at both grades::

   SIGNOFF PASS canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 30 passed; not applicable: lock, frozen, rebuilt, record
   SIGNOFF PASS grouper_150: 30 passed; not applicable: lock, frozen, rebuilt, record
   CHECKS PASS
   CHECKS PASS
   make signoff: every step passed

In a clone beside the project there is no lock to compare, so ``lock`` is
not applicable there; it passes in the checkout.

Not run
-------

- The sign-off command's release bars (``--release``) were not run for
  release 1.7.
- The margins and layer capacitance fits of the top were not measured
  again on the new layout.
