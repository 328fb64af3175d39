Release 1.6: repairs of the top and a new top layout
====================================================

Release 1.6 mends four faults of the top's RTL and constraints (review rows
R54 to R57) and lays the top out again from the repaired sources, at both
grades. The partition's sources are unchanged but for ``ID_VALUE`` in
``grouper_pkg``, which it does not use: it synthesizes to the same netlist
and rebuilds to release 1.2's DEF. ``ID`` reads 0x47524605.

The repairs and their tests
---------------------------

Each test was run on the sources of commit 3bee473 (release 1.5's
checkout, whose top RTL is release 1.2's with the faults) and on the
repaired sources.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Item
     - Test
     - 3bee473
     - Repaired
   * - R54
     - ``tb/bist_partial_tb.sv``, masks 0x0000F, 0x000F0 and 0x80000 while every IF streams
     - BENCH FAIL: two stray bins with ``clean_first`` low on every left-out IF, 5,141 and 5,142 cycles into the hold
     - BENCH PASS at 7.2727 and 6.6667 ns, in Verilator and the simulator
   * - R54
     - the same bench, 16 starts 4 edges apart
     - FAIL
     - PASS; 142 single starts over 71 phases of two masks pass
   * - R55
     - four-state check, a ``CTRL`` write held through reset, from X and with every register from 1
     - synthesized netlist from X: ``ctl_ack`` unknown, 1,422 unknown outputs; RTL from 1: the write acknowledged, ``CTRL`` reads 0x00000005; RTL from X passes, since an unknown condition takes the else branch
     - PASS, both runs, RTL and netlists
   * - R56
     - ``make sim-reset-skew``: the request, completion and start cases, either flop late
     - FAIL in both orders of each pair
     - PASS in both orders
   * - R57
     - sign-off ``crossings`` and ``exceptions`` with the new reasons
     - (the reason's text)
     - PASS

Lines of the failures on 3bee473::

   ERROR [44003000] cycle 6051: IF1: cleaned bin 5141 cycles into the hold (clean_valid 1, clean_first 0, re 58), before its clearing spectrum
   [473000] xprop: ctl_ack goes to x while ctl_req is held
   XPROP FAIL: 1422 unknown values on the outputs after reset
   ERROR [12945000] cycle 1780: the core carried out 1 accesses after prst_n with the port idle
   ERROR [2613000] cycle 359: ctl_ack rose while rst_n is asserted
   ERROR [52687000] cycle 7245: BIST_STATUS 0x0000000000 after trst_n, expected 0x0000000001

The first repair of R54 sent the unlock of the left-out partitions at the
end of the March, 8 cycles earlier, as the fault's report suggested. The
mask runs passed with it, but a sweep of the start over the spectrum failed
at 6 of 256 phases: a left-out IF took its ``first`` after its clear while
the run's hold still stood, so its clearing bin 0 was held, and the rest of
that spectrum left with ``clean_first`` low (253 stray bins)::

   mask 0x80000 offset 60 IF3: clearing bin 0 5394 cycles after the hold, 253 stray bins

The controller now gives each IF an output hold of its own. A left-out
IF's ends 7 cycles into DRAIN, at the edge after its last running bin has
reached the east registers, so its first clearing bin, taken one edge after
that bin at the earliest, leaves whole. The sweep passes.

The locked bench passes its ten runs on the repaired sources (ID from the
package). The acknowledge now comes 8 ``pclk`` edges after the request in
a synchronous host's timing, against 7 before, since each toggle crossing's
event takes one flop more.

The new top layout
------------------

The repaired sources differ from release 1.2's, so the top is laid out
again by the project's flow. The runs below were made in the checkout, each
from the stage that changed (``build/`` under ``/var/cache``). The flow's
figures are its final report at 150 MHz, slow corner for setup and fast
corner for hold, except the first run, which was still timed at 137.5 MHz.

=====  ==================================================================  ======================  =====================================================
Run    Change                                                              Setup / hold (ns)       Result
=====  ==================================================================  ======================  =====================================================
top_a  repaired sources, flow at 137.5 MHz as before                       +0.361 / +0.086         the ECO stage stopped: its hold repair left one
                                                                           (137.5 MHz)             buffer 7 fF over its 0.300 pF limit; the worst
                                                                                                   setup paths, ``u_mem_resid0``'s reads, would miss
                                                                                                   150 MHz by about 0.25 ns (memory clocked 0.38 ns
                                                                                                   after its read registers with derates)
top_b  flow timed at 150 MHz; each ``A_CLK`` moved to the tree net whose   +0.035 / +0.072         ``u_mem_resid0``'s port-B reads (BIST) worst
       driver arrives nearest 0.3 ns ahead of the read registers
top_c  both ports; the pin's own arrival tried on 8 nets, pin slew at      +0.008 / +0.062         ``u_mem_resid0.A_CLK`` landed on a net behind a
       most 0.15 ns                                                                                clock gate (``clknet_leaf_4__00490_``), which would
                                                                                                   gate the memory's read clock
top_d  nets behind gates and inverted nets barred                          -0.010 / +0.081         no net near ``u_mem_resid0`` met the slew bar, and
                                                                                                   its pins stayed on their leaves
top_e  each memory's pins on an ``sg13g2_buf_8`` of their own, its input   +0.116 / +0.070         ``u_mem_resid0``'s nearby branches are buffers of
       on the best tree net, input slew at most 0.15 ns                                             size 1 over about 200 um; no tap met the bar
top_f  the buffer's input slew held to 0.4 ns                              +0.219 / +0.070         sign-off slack +0.231 / +0.072 (150 MHz), +0.837 /
                                                                                                   +0.072 (137.5 MHz)
top_g  per-IF output hold of the repaired R54                              +0.300 / +0.050         sign-off slack +0.312 / +0.030 (150 MHz), +0.918 /
                                                                                                   +0.030 (137.5 MHz); the release layout
=====  ==================================================================  ======================  =====================================================

In top_g the flow's clock step reports (``build/grouper/logs/cts.log``)::

   cts_post: u_mem_resid0.u_macro (A_CLK 2.559 ns, B_CLK 2.560 ns) clocked through read_clock_buffer_0 from clknet_leaf_18_clk at 2.420 ns, registers from 2.574 ns
   cts_post: u_mem_resid1.u_macro (A_CLK 2.549 ns, B_CLK 2.549 ns) clocked through read_clock_buffer_1 from clknet_leaf_6_clk at 2.161 ns, registers from 2.570 ns
   cts_post: u_mem_resid2.u_macro (A_CLK 2.566 ns, B_CLK 2.565 ns) clocked through read_clock_buffer_2 from clknet_leaf_8_clk at 2.282 ns, registers from 2.576 ns
   cts_post: u_mem_resid3.u_macro (A_CLK 2.534 ns, B_CLK 2.546 ns) clocked through read_clock_buffer_3 from clknet_leaf_23_clk at 2.304 ns, registers from 2.571 ns

so the leads are 0.154, 0.409, 0.294 and 0.267 ns against the aim of
0.3 ns. ``u_mem_resid0`` gets less, because the tree offers no stronger
branch within 250 um, and its reads stay the top's worst setup paths.


Sign-off
--------

Run ``release_1_6``: ``make signoff SIGNOFF_ARGS=--record`` in the project's
checkout at commit 2ddf61e, with the build folder of the layout runs above
(both DEFs built from that commit's content), in 94 minutes. Commits after
2ddf61e add the control-port turnaround bench (which the sign-off command
does not read), documents and run records. An earlier whole sign-off of the
top at 137.5 MHz (run ``grouper_first_1_6``) failed ``levels`` alone,
because the partition's run predated the last change of the top's RTL,
which the partition's bench reads; ``make signoff`` signs the partition off
first, and passed::

   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS grouper_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   CHECKS PASS                 (both levels, 137.5 MHz, with the tap currents)
   CHECKS PASS                 (both levels, 150 MHz, with the tap currents)
   make signoff: every step passed

``signoff lock`` passes in the checkout (14 locked files equal, the
project's pending row not on the locked list is allowed by it).

====================================  ==========================  ==========================
Figure (sign-off)                     137.5 MHz                   150 MHz
====================================  ==========================  ==========================
partition setup / hold                +0.135 / +0.048 ns          +0.080 / +0.048 ns
top setup / hold                      +0.918 / +0.030 ns          +0.312 / +0.030 ns
partition power                       42.80 mW                    46.69 mW
top power with partitions             204.29 mW                   222.84 mW
partition IR, VDD / VSS               0.042 / 0.037%              0.046 / 0.041%
top IR, VDD / VSS                     0.386 / 0.451%              0.421 / 0.492%
clock-pin slew, typical               62.0 ps                     62.0 ps
top mutants, all / control            30 of 30, 19 of 20          30 of 30, 19 of 20
top coverage, lines / branches        100% / 100%                 100% / 100%
bench latency, throughput, BIST       7, 4.0, 5,881 cycles        7, 4.0, 5,742 cycles
====================================  ==========================  ==========================

The top's one surviving control mutant (``port_alive`` stuck at 0 in
``rtl/ctl_frontend.sv``, in the held-request decision) is caught by no run:
it differs from the design only when a request is raised before the
``pclk`` edge after the acknowledge's fall, where the design hangs (review
row R58) and the mutant serves it. ``tb/ack_turnaround_tb.sv`` passes on
that mutant and fails on the design::

   ERROR transfer 1: no acknowledge within 50 pclk cycles
   BENCH FAIL

The worst top hold is a ``bin_`` input port into its input register
(``bin_main_re[36]``, capture and shift modes, fast corner), +0.030 ns in
sign-off, +0.017 ns in flat timing and +0.050 ns in the flow, which is the
flow ECO's hold guard, so the ECO left it.

Project checks
--------------

======================================  ===============================  ===============================
Check                                   137.5 MHz                        150 MHz
======================================  ===============================  ===============================
flat timing, top, setup / hold          +0.740 / +0.017 ns               +0.134 / +0.017 ns (setup inside
                                                                         ``u_if2``)
flat timing, partition                  +0.130 / +0.051 ns               as its own sign-off
skew of ``clk``, slow / fast corner     0.622 / 0.263 ns                 the same
``clk`` insertion, slow corner          1.657 to 2.279 ns                the same
four-state (RTL and netlists, with      pass, ``ID`` 0x47524605,         pass
the held-request runs)                  0 acknowledges while held
scan shift, chains                      32 chains of 353 to 355 flops,   the same
                                        0.31%, 32 of 32 shift
spares                                  105 clusters, largest reach      the same
                                        147.3 um; 191 channel cells
                                        not held to it
workload against all-macro BIST         165.20 against 94.69 mW          180.19 against 108.93 mW
tap currents, each rail                 170.24 mA                        185.68 mA
======================================  ===============================  ===============================

The skew rose from 0.315 to 0.622 ns, within the limit of 0.7 ns; the
residual memories' clock pins, which the read clock step puts up to
0.41 ns ahead of their registers, are among the earliest sinks.

Hand-off
--------

``make handoff-readback`` in the checkout, after the sign-off, on the same
layouts, ended ``HANDOFF READBACK PASS``: both levels' abstracts placed as
blocks, the GDS, the timing and LVS netlists with their SPEF, the timing
views against flat timing at each corner, the standalone SDC of every mode
at each grade against the project's (the same slacks at all 6,967 top and
5,516 partition endpoints), and the spare tables (no spare used).

Databases
---------

=========  ================================================================  ========================
Level      DEF SHA-256                                                       Against release 1.4
=========  ================================================================  ========================
partition  f7989627c12abfa160283b03bf3208cd3e19f3bbf12864f07584d98544977c48  equal (release 1.2's)
top        29edd563ef184ab6659f942606b43edd528dd19bcc97c0a29721c8e76412caf0  new layout
=========  ================================================================  ========================

Clean clone
-----------

Run ``release_1_6_clone``: ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 32aaac5 (the design content of 2ddf61e), in an empty build
folder, in 94 minutes with the build. It rebuilt both DEFs to the
checksums above and wrote ``runs/signoff.csv`` equal to the committed one::

   SIGNOFF PASS canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS grouper_150: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   CHECKS PASS
   CHECKS PASS
   make signoff: every step passed

In a clone beside the project there is no lock to compare, so ``lock`` is
not applicable there; it passes in the checkout.

Not run
-------

- The sign-off command's release bars (``--release``) were not run for
  release 1.6.
- The margins and layer capacitance fits of the top were not measured
  again on the new layout.
- The strict antenna deck (``make check-antennas``) was not run on the new
  top's merged GDS; the sign-off command's antenna check passed.
