First run of the project's own checks
=====================================

The routed IF partition was held to the targets that sign-off does not
measure, and the RTL of both levels was run through the four-state check.
The top is placed but not yet stitched or routed, so its layout checks did
not run. You repeat the run with::

   make checks

which runs each check in turn (``make check-xprop``, ``check-scan``,
``check-chains``, ``check-timing``, ``check-skew``, ``check-utilization``,
``check-power`` and ``check-clock-slew``) and ends with ``CHECKS PASS`` or
``CHECKS FAIL`` and the names of the checks that failed. The top's layout
checks join the run by themselves once its routed DEF exists.

The database was the partition's routed run written at 00:51 on 2026-12-24
(``6_final.v``, ``6_final.def`` and ``6_final.spef`` of
``build/canceller/orfs/results/ihp-sg13g2/canceller/base``, and the scan
chain definition ``build/canceller/handoff/canceller_scan_chains.txt``). The
whole run took 55 s.

Result
------

=========================  ==========================================================  =======
Check                      Figure                                                      Verdict
=========================  ==========================================================  =======
four-state, partition RTL  4,027 samples, 1,882 valid bins, 0 unknown                  pass
four-state, top RTL        14,732 samples, 15,655 valid bins, 15 transfers, 0 unknown  pass
four-state, partition      the same run on the routed netlist, 0 unknown               pass
scan shift                 8 chains of 289 flops, 200 pattern bits through each        pass
chains on the routed DEF   289 to 289 flops (0.00% from the mean), longest hop 131.0   pass
                           um from no lockup latch, definition equal to the DEF
flat timing                worst setup +0.101 ns (func, slow), hold +0.072 ns (fast)   pass
clock skew ``clk``         0.196 ns at slow, 0.086 ns at fast, 2,320 registers         pass
utilization                50.33% (344,203 um2 of cells, 385,067 um2 of memories)      pass
power, ``workload``        61.65 mW, every pin annotated                               heavier
power, ``bist_clean``      19.88 mW, every pin annotated                               lighter
clock-tree slew            no clock-path transition limit in the constraints           pass
=========================  ==========================================================  =======

Timing by mode and corner, in ns:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     slow    +0.101     0          +0.219    0
func     fast    +0.425     0          +0.072    0
shift    slow    +0.911     0          +0.219    0
shift    fast    +2.489     0          +0.072    0
capture  slow    +0.101     0          +0.219    0
capture  fast    +0.425     0          +0.072    0
bist     slow    +0.101     0          +0.219    0
bist     fast    +0.425     0          +0.072    0
=======  ======  =========  =========  ========  ========

The partition's modes differ only in the case values of ``test_mode`` and
``scan_en`` and in the shift period, so func, capture and bist agree. The
worst functional path enters at a scan input::

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_clean_path.out_re[7]$_DFF_P_
               0.101   slack (MET)

The power of the workload window (1,258 to 16,344 ns) is 53% memories, 22%
flops and 11% clock tree. The BIST window (7,000 to 50,387 ns) draws a third
of that, because each macro then runs one port at a time. The sign-off power
run takes the bench run named after the workload by default, which is the
heavier one, as the check requires.

Faults shown to fail
--------------------

Each check was run once on a faulty copy of its input, kept under
``build/checks/bad``:

=================  =============================================================  ===========================================
Check              Faulty input                                                   Outcome
=================  =============================================================  ===========================================
four-state         framer without the reset of ``frame_err`` (partition, top)     994 unknown samples; ``ctl_rdata`` unknown
scan shift         one chain shortened by a flop in the definition                chain 3: 100 of 201 bits wrong
scan shift         netlist with one scan input taken from two flops back          chain 2: 108 of 200 bits wrong
chains             two flops of chain 5 swapped in the definition                 7 of 8 chains agree
chains             one flop moved 400 um in the DEF                               2 hops of 415 and 398 um
flat timing        func constraints at a 6.5 ns period                            func slow -0.343 ns, TNS -7.55 ns
clock skew         eight delay cells before one flop's clock pin                  spread 4.567 ns at slow
utilization        core 50 um lower                                               55.88%
power              sign-off configuration that names ``bist_clean``               not the heavier workload
clock-tree slew    constraints with a 0.12 ns clock-path limit                    0.197 ns at slow, over in every mode
=================  =============================================================  ===========================================

A missing input (for example a chain definition that does not exist) fails
the check that needs it.

The first run also failed once by itself: the partition was rewritten by
its flow while the workload's netlist run was going on, so 12,075 of 80,764
pins of the session found no activity in the dump, and the power check
failed on its 95% annotation floor. Run again on a settled database, every
pin was annotated.

What is not checked yet
-----------------------

- The top's netlist, scan chains (32), flat timing with the four partitions
  read by their instance paths, skew across ``clk``, ``pclk`` and ``tck``,
  and its power. The flat session was tried on two partition instances under
  a wrapper, which read each SPEF by its path and measured 4,640 registers.
- Both corners use the one SPEF that the flow extracts, not a max-RC and a
  min-RC set, so the slow and fast figures differ by the libraries alone.
- The routed netlist leaves out the antenna diodes that the SPEF names, so
  their pin capacitance is missing from the timing and the power.
- The skew counts the rising-edge flops of each clock. Lockup latches,
  clock gates and the memories' clock pins are not counted.
- The BIST window is the bench's own, from the start through the TAP to the
  last status read, so it includes the TAP accesses around the March run.
