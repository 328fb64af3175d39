Release 1.1 sign-off
====================

Release 1.1 lowers the block's power and the cells that its function does
not need, with the ports and both outlines of release 1.0. Its design,
constraints and flow are those of commit ead9086, and the release commit
adds documents and run records. It was signed off by one ``make signoff``
on a clean clone of ead9086, in an empty build folder (run
``release_1_1``)::

   git clone <project> r11_clone
   cd r11_clone
   make signoff SIGNOFF_ARGS=--record

The run built both levels from the sources to GDS, ran the sign-off command
on the partition and then on the top, the top's tap currents, and then the
project's checks on both routed levels. It took 90 minutes on the
flow's own thread counts. The rebuilt layouts have the same content as
those of the project's checkout at ead9086 (DEF SHA-256 79ea35b3… for the
partition and 438d9680… for the top), on which the hand-off views were
written and read back.

::

   SIGNOFF PASS canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grouper: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   tap_current: PASS
   CHECKS PASS
   make signoff: every step passed

In a clone beside the project there is no lock to compare, so ``lock`` is
not applicable there; ``signoff lock`` passes in the project's checkout.
The ``record`` check is not applicable in a run that writes the figures
(``--record``). The figures were copied into ``runs/signoff.csv``.

Release bars
------------

The figures were then committed, and ``make signoff`` ran once more on a
clean clone of 0b8158d, which adds only documents and run records to the
release commit, with the sign-off command's release bars (run
``release_1_1_bars``)::

   make signoff SIGNOFF_ARGS=--release

::

   SIGNOFF PASS canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS grouper: 30 passed; not applicable: lock, frozen, rebuilt, faults
   tap_current: PASS
   CHECKS PASS
   make signoff: every step passed

It took 43.3 minutes. The ``record`` check compared each level's 22 main
figures with ``runs/signoff.csv`` and found them equal. As at release 1.0,
the partition's mutant bar counts the top's bench alone, 29 of 30 (the
survivor is the reset synchronizer's bypass, ``test_mode`` stuck at 1 in
``rtl/reset_sync.sv``), and the kit's extra DRC rules are left out at this
size; they ran clean in run ``release_1_1``. CI passed on 0b8158d in 14.6
minutes.

Changes
-------

=====  =============================================  ==============================================  ==========================================
Item   Change                                         Effect                                          Record
=====  =============================================  ==============================================  ==========================================
1      port A of the power and correlation            partition 49.34 to 43.51 mW, memories 24.85     runs/canceller_memory_reads.rst
       memories reads only bins that adapt            to 18.96 mW; routed partition proved equal
                                                      to the sources
2      clock gates on banks of 4 or more flops        flops behind a gate: partition 79.9% to         runs/clock_gating.rst
       loaded on a minority of edges, ``clk`` and     85.8%, top 54.7% to 64.1%; no gate in
       ``pclk`` only                                  ``tck``, checked by ``make check-scan``
3      the top's repair timed at sign-off's RC        margins 0.5 / 0.15 ns to 0.07 / 0.11 ns;        runs/top_repair_margins.rst
       corners, dead cells removed before the         sign-off setup +0.212 to +0.586 ns, hold
       tree's repair, ECO hold guard                  +0.096 to +0.101 ns
4      tie cells shared after global placement,       ties: partition 945 to 374, top 1,036 to 455    runs/tie_sharing.rst
       at most 8 pins within 30 um, one fence
5      no blanket antenna diodes at the partitions;   diodes at the top 529 to 17, all placed by      runs/partition_antenna_figures.rst
       the abstract's pin figures checked against     the router's repair; strict antenna deck
       the routed partition                           on the merged GDS 0 faults
=====  =============================================  ==============================================  ==========================================

The figures of items 1 to 5 in their records come from the builds that
made each change. Those below come from run ``release_1_1``.

Figures
-------

=====================================  ==================  ==================  ==================  ==================  ============
Figure                                 Partition, 1.0      Partition, 1.1      Top, 1.0            Top, 1.1            Limit
=====================================  ==================  ==================  ==================  ==================  ============
power, typical, workload window        49.34 mW            42.57 mW            232.49 mW           203.68 mW           44.0 / 212
of which the top's own                                                         35.13 mW            33.40 mW
of which memories                      24.85 mW            18.97 mW
flops / clock network (sign-off)       13.53 / 4.57 mW     12.93 / 4.43 mW     11.00 / 6.59 mW     9.79 / 6.65 mW
setup slack, every mode                +0.093 ns           +0.080 ns           +0.212 ns           +0.586 ns           0
hold slack, every mode                 +0.052 ns           +0.029 ns           +0.096 ns           +0.101 ns           0
static IR drop, VDD / VSS              0.036% / 0.049%     0.038% / 0.038%     0.468% / 0.564%     0.398% / 0.493%     0.6% / 1.0%
synthesized cells (sign-off)           16,473              16,351              13,822              13,556
placed cells (sign-off)                19,723              19,060              20,239              19,006              top 19,400
cell area                              305,458 um2         300,425 um2         327,944 um2         324,039 um2
mutants, all / control                 30/30, 20/20        30/30, 20/20        30/30, 20/20        30/30, 20/20        85% / 70%
BIST in gate simulation                5,881 cycles        5,881 cycles        5,881 cycles        5,881 cycles        50,000
=====================================  ==================  ==================  ==================  ==================  ============

The top's power is its own plus each partition's from the partition's run.
The worst paths::

   partition setup/func/slow 0.07984 ns, scan_in[1] to u_clean_path.out_re[9]$_DFF_P_/SCD
   partition hold/func/fast 0.028747 ns, u_weight_path.g_half_rate.weight_im[8]$_DFF_P_/Q
     to u_mem_weight.u_macro/B_DIN[24]
   top setup/func/slow 0.5859 ns, u_mem_resid0.u_macro/A_DOUT[1] to u_integrator0.host_rdata[1]$_DFF_P_/D
   top hold/func/fast 0.10078 ns, bin_ref_re[39] to in_ref_re[39]$_DFF_P_/D

The partition's hold slack fell from +0.052 to +0.029 ns, on the same
kind of path into the weight memory's data pin as in release 1.0. Its
repair still times the platform's nominal wire values; only the top's
repair reads sign-off's RC corners (runs/top_repair_margins.rst).

Cells by class
--------------

Routed standard cells of each level, fill aside, counted by
``scripts/cell_growth.py`` from the synthesized netlist and the final DEF.
The count differs from sign-off's by a few cells (the table keeps the one
inverter that it lists as other, and the flow's synthesis count differs
from sign-off's by a few cells).

==============================  ===============  ===============  ===============  ===============
Kind                            Top, 1.0         Top, 1.1         Partition, 1.0   Partition, 1.1
==============================  ===============  ===============  ===============  ===============
synthesized                              13,018           12,903           15,652           15,573
synthesized, resized                        106              286              241              305
setup repair                              2,923            2,780            1,798            1,785
slew, cap and fanout repair                 397              320              241              219
port buffers                                454              455              110              106
clock tree                                  645              713              507              508
hold repair                               1,007            1,129              376              406
lockup latches                              103              107               27               24
tie cells                                 1,036              455              945              374
scan buffers                                  0                0               16               16
antenna diodes                              529               17               55               53
antenna buffers                             134              134                0                0
other                                         1                1                0                0
total                                    20,247           19,014           19,727           19,064
==============================  ===============  ===============  ===============  ===============

The first row counts the synthesized cells still in the layout, of
13,830 at the top in release 1.0 and 13,564 in release 1.1 by the flow's
count (sign-off counts 13,822 and 13,556). Most of the top's saving is in
tie cells and antenna diodes. Setup repair fell by 143 cells
and hold repair rose by 122 with the new margins (runs/top_repair_margins.rst).

Project checks
--------------

==================================  =========================================  ===========================================
Check                               Partition                                  Top
==================================  =========================================  ===========================================
four-state after reset              0 unknown control outputs                  0 unknown control outputs
scan shift, final netlist           8 of 8 chains                              32 of 32 chains; 80 ``tck`` registers, none
                                                                               behind a clock gate
chains on the routed database       277 to 278 flops, 0.23%                    353 to 355 flops, 0.34%
flat timing, max RC slow,           setup +0.082 ns, hold +0.032 ns            setup +0.365 ns, hold +0.006 ns
min RC fast, every mode
skew per domain, memory clock pins  ``clk`` 0.192 ns                           ``clk`` 0.355, ``pclk`` 0.029, ``tck`` 0.029 ns
clock insertion, slow / fast        1.440 to 1.632 / 0.662 to 0.740 ns         ``clk`` 2.719 to 3.074 / 1.173 to 1.361 ns
utilization                         51.54% (51.5% to 52.5%)                    not applicable
workload against all-macro BIST     38.77 against 18.57 mW                     165.26 against 95.74 mW
clock slew limit                    no constraint limits it                    no constraint limits it
supply tap currents                 not applicable                             20.6 to 34.8 mA a tap, 169.7 mA a rail
==================================  =========================================  ===========================================

The top's flat hold slack of +0.006 ns is on ``u_integrator3.stage3_addr[0]``
to ``scan_out[27]`` at the fast corner, an output whose budget counts from
the mean clock arrival. Sign-off, which times the partitions by their
views, reads the top's hold at +0.101 ns.

The top's ``clk`` insertion rose from 1.960 to 2.414 ns (slow corner) in
release 1.0 to 2.719 to 3.074 ns, while its skew fell from 0.455 to
0.355 ns. The tree is built on the new wire estimates at sign-off's RC
corners (runs/top_repair_margins.rst). Insertion is not a limit of the
specification; the integration notes give the new figures.

``make handoff-readback`` on the checkout at ead9086, whose layouts equal
the clone's, passed: LEF with pin antenna figures read back by the router's
checker, GDS, netlists with SPEF at both corners, Liberty views within
5 ps of flat timing at every corner, and standalone SDCs with the
project's slacks. ``make check-antennas`` (the kit's antenna deck made
strict about the layer that joins a diode) found 0 faults on the merged
top GDS. ``make clock-gating`` gave 85.8% of the partition's and 64.1% of
the top's flops behind a gate.

Notes
-----

- CI (``.ci/run`` on a clean clone of ead9086, empty HOME) passed in 15.9
  minutes.
- Global routing of the top ends with one gcell edge one track over its
  adjusted capacity, with free tracks left, where release 1.0 had none.
  Detailed routing leaves no violation.
- DRC and LVS take the memories, and at the top the partitions, as black
  boxes, and metal density was not checked.
