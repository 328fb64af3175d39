Timing at 150 MHz of the released layouts
=========================================

Release 1.4 adds a 150 MHz grade of the core clock (6.6667 ns in ``func``,
``capture`` and ``bist``, and a ``scan_in`` budget of 2.5 ns in the
partition) on the masks of release 1.3. Before any change, release 1.3's
layouts were timed as they are with the project's flat timing across the
hierarchy, at 150 MHz and again at 137.5 MHz. The layouts are the
partition of release 1.2 (``6_final.def`` SHA-256 ``f7989627c12abfa1...``)
and the revised top of release 1.3 (``a23886d4b8d1cd53...``), with the
partition's netlist and parasitics under each of the four instances. Every
mode ran at both corners, with the extraction at maximum RC for the slow
corner and at minimum RC for the fast one.

Run ``grade150_flat_r13`` is the 150 MHz part and ``grade137_flat_r13`` the
137.5 MHz part::

   make checks-canceller-150
   make checks-eco CHECKS_GRADE=150 \
       CHECKS_ECO_TARGETS='check-timing-grouper check-skew-grouper check-clock-slew-grouper'
   make checks
   make checks-eco

At 137.5 MHz the figures equal release 1.3's record: top setup +0.543 ns
and hold +0.051 ns, partition +0.130 ns and +0.051 ns, ``clk`` skew 0.315 ns
at the top and 0.207 ns in the partition.

Results
-------

The three modes of the core clock give the same worst slacks, and hold
does not change with the period.

=========  ======  ===================  ===================  ==============  ================  =========
Level      Grade   Setup, slow          Setup, fast          Shift setup,    Hold, slow /      ``clk``
                   (func, capture,      (func, capture,      slow            fast              skew,
                   bist)                bist)                                                  slow
=========  ======  ===================  ===================  ==============  ================  =========
top        137.5   +0.543               +2.300               +2.240          +0.121 / +0.051   0.315
top        150     −0.062 (TNS −0.092)  +1.997               +2.240          +0.121 / +0.051   0.315
partition  137.5   +0.130               +0.435               +0.853          +0.121 / +0.051   0.207
partition  150     +0.022               +0.407               +0.853          +0.121 / +0.051   0.207
=========  ======  ===================  ===================  ==============  ================  =========

Slacks are in ns. Skew stays within 0.7 ns in every domain at both grades
(``pclk`` 0.015 ns and ``tck`` 0.030 ns at the top). No constraint file
limits the slew on clock paths, so the clock slew check has no limit to
measure against. The measured clock-tree slews are the same at both
grades: at the top 0.183 ns (``clk``), 0.116 ns (``pclk``) and 0.158 ns
(``tck``) at the slow corner, and 0.195 ns in the partition.

The partition's power at 150 MHz, from netlist runs of the bench at
6.6667 ns, is 42.52 mW for the workload and 21.30 mW for the memory BIST
(38.98 and 18.42 mW at 137.5 MHz). The workload stays the heavier, which
``signoff/canceller_150.toml`` takes for power. On the revised top the same
runs gave 179.74 and 109.02 mW (164.78 and 94.72 mW at 137.5 MHz), about
150/137.5 times the power at 137.5 MHz.

Failing endpoints at 150 MHz
----------------------------

Exactly three endpoints of the top fail, in ``func``, ``capture`` and
``bist`` at the slow corner, and none at the fast corner or in hold::

   func/slow setup: 3 failing endpoints
       -0.062 ns: u_mem_resid1.u_macro/A_DOUT[5] -> u_integrator1.host_rdata[5]$_DFF_P_/D
       -0.026 ns: u_mem_resid1.u_macro/A_DOUT[10] -> u_integrator1.host_rdata[10]$_DFF_P_/D
       -0.004 ns: u_mem_resid3.u_macro/A_DOUT[28] -> u_collar_resid3.read_data[28]$_DFF_P_/D
   TIMING FAIL: 3 misses, grouper

Each class of path at the slow corner in ``func``, from timing sessions
on the same inputs that report the worst path of each class:

=========  ===============================================================  =========  =======
Level      Class                                                            137.5 MHz  150 MHz
=========  ===============================================================  =========  =======
top        residual reads into ``host_rdata`` (``u_mem_resid1``)            +0.544     −0.062
top        residual reads into a collar's ``read_data`` (``u_mem_resid3``)  +0.602     −0.004
top        half-cycle scan hops, a partition's ``scan_out`` into ``SCD``    +0.543     +0.240
top        lockup latch into a partition's first scan flop, whole hop       +1.177     +0.874
top        output ports                                                     +1.669     +1.305
top        input ports                                                      +2.664     +2.074
partition  ``scan_out`` ports, from the segment's last lockup latch         +0.325     +0.022
partition  ``scan_in`` ports (budget 2.8 ns, then 2.5 ns)                   +0.130     +0.127
partition  memory reads (full cycle)                                        +0.740     +0.134
=========  ===============================================================  =========  =======

The 40 worst endpoints of the top at 150 MHz are all residual memory
reads, from −0.062 to +0.130 ns. Next to the three that fail are
``host_rdata[0]`` at +0.0001 ns and ``host_rdata[4]`` at +0.008 ns, both
from ``u_mem_resid1``, and ``read_data[0]`` and ``[18]`` of
``u_collar_resid3`` at +0.031 and +0.033 ns. A fix of the three reads
that does not move every read of these two macros leaves the next ones
within a few picoseconds.

Against the plan and the sign-off command
-----------------------------------------

The same three reads fail in the sign-off command's timing of the top at
150 MHz (run ``r13t_grouper_eco2_150``: worst −0.034 ns at
``host_rdata[5]``, 3 endpoints, −0.051 ns in all), as the plan's table
of release 1.4 expects. The flat figures are lower by 0.028 ns at
``host_rdata[5]``. The flat sessions read the project's own extraction and
the command its own. At ``host_rdata[5]`` the macro's clock pin comes out
0.035 ns later and the buffer into the register 0.013 ns slower in the
flat session, against a capture clock 0.022 ns later::

   flat:     2.495 ^ u_mem_resid1.u_macro/A_CLK     0.287 ^ rebuffer3466/X    8.910 ^ host_rdata[5]/CLK
   sign-off: 2.460 ^ u_mem_resid1.u_macro/A_CLK     0.274 ^ rebuffer3466/X    8.888 ^ host_rdata[5]/CLK

In the partition the worst path at 150 MHz is ``scan_out[6]``, not a
``scan_in`` path, a class that the plan's table does not list. The
sign-off run ``r13t_canceller_150`` gives it +0.080 ns and the flat
session +0.022 ns. The output budget counts from a reference register that the constraints
pick nearest the mean clock arrival. The flat session, with one corner
loaded, takes ``u_update_path.slot_index[1][3]`` (clock at 1.315 ns and a
reconvergence credit of 0.080 ns), and the sign-off command takes
``u_clean_path.product_ir[7]`` (1.439 ns). The ``scan_in`` paths at the
2.5 ns budget are +0.127 ns flat and +0.132 ns in sign-off.

Corrections to the plan's table of release 1.4: the partition's
full-cycle paths keep +0.134 ns flat (the plan has +0.138 ns), the top's
ports keep +1.305 ns and not 1.4 ns (``u_integrator3.bin_index[7]`` to
``scan_out[29]``), and the partition's ``scan_out`` paths lose 0.303 ns as
half-cycle paths and become its worst class.

Sign-off timing of the released layouts
---------------------------------------

The sign-off command timed the same layouts hierarchically, the top with
the partition's Liberty views, with ``--only timing`` in folders of their
own (runs ``r13t_canceller``, ``r13t_canceller_150``,
``r13t_canceller_150_budget28``, ``r13t_grouper_eco2`` and
``r13t_grouper_eco2_150``; the top's runs used the release 1.4
configurations with release 1.3's results, views and design file in their
place). Worst slack in ns over every mode, setup at the slow corner and hold
at the fast one:

=========  ======  ================  =======  ======================================================
Level      Grade   ``scan_in``       Setup    Worst setup endpoint
                   budget
=========  ======  ================  =======  ======================================================
partition  137.5   2.8 ns            +0.135   ``scan_in[0]`` to ``u_clean_path.out_im[7]`` ``SCD``
partition  150     2.8 ns            -0.168   the same; 8 endpoints miss, the first flop of each segment
partition  150     2.5 ns            +0.080   ``scan_out[6]`` from ``scan_lockup_6_end``; ``scan_in`` +0.132
top        137.5                     +0.554   a partition's ``scan_out[4]`` into ``u_collar_resid0.read_data[23]`` ``SCD``
top        150                       -0.034   the three reads above (-0.034, -0.015 and -0.002 ns, 3 endpoints)
=========  ======  ================  =======  ======================================================

Hold is +0.048 ns in the partition and +0.105 ns at the top at both
grades. The partition's full-cycle memory reads keep +0.138 ns at 150 MHz
in this timing (+0.744 ns at 137.5 MHz), as the plan has it, and the top's
two half-cycle scan hops keep +0.251 and +0.263 ns. The partition's
``scan_in`` class is -0.168 ns at 150 MHz with 2.8 ns, as the plan has it,
and +0.132 ns with 2.5 ns. Every other timing check of these runs passed,
but the top's two runs also failed ``exceptions``: the constraints were
edited while they ran (commit 24c0aa1 added three lines above the
exceptions), so the check read the comments of other lines. The release's
own sign-off runs pass it.

Not checked here
----------------

These runs time the released layouts only. The four-state, scan, spare,
power and tap current checks of the top at 150 MHz wait for release 1.4's
revision (``make checks-eco2``). A dry run of that target on release 1.3's
top failed where it must: the four-state run read ``ID`` as 0x47524602
against the expected 0x47524603, flat timing failed on the three reads,
and the power and tap current checks failed for want of
``signoff/grouper_eco2_150.toml`` and its IR run.
