The top's clk insertion
=======================

The top's ``clk`` tree starts at the ``clk`` pin on the west edge and
reaches three kinds of sink: the four partitions' ``clk`` pins, the 16
clock pins of the residual memories, and the top's own flops in the west
margin, the south strip and the east strip. The tree builder reads each
partition's internal insertion from its timing view and reaches the
partition's pin that much earlier than the top's own flops, so the top's
flops set the insertion and the partitions' pins follow them.

From release 1.0 (8162632) to release 1.1 (ead9086) the insertion at the
slow corner rose from 1.960-2.414 ns to 2.719-3.074 ns in ``make
check-skew``. This record finds where the 0.7 ns came from and takes it
back.

Arrival by segment
------------------

The figures below come from a timing session on each routed database with
the extraction at maximum RC that the flat timing reads (capacitance times
1.12), at the slow corner. Each is the mean of the early and late rising
arrival. The clk net was walked from the port to every sink, counting the
cells on the way. A partition's internal insertion is the mean arrival at
its 2,229 registers in the flat session, less the arrival at its pin.

=====================================  ==============  ==============  ==============
Segment (ns, cells on the way)         Release 1.0     Release 1.1     This build
=====================================  ==============  ==============  ==============
root to the partitions' pins           0.78 (7)        1.47 (10)       0.78 (8)
partition pin to its registers         1.32            1.50            1.51
partitions' registers (flat)           2.01-2.21       2.86-3.07       2.18-2.42
root to the west margin's flops        2.06 (15-16)    2.91 (19-22)    2.20 (19-21)
root to the south strip's flops        2.26 (14-16)    2.81 (18-19)    2.15 (17-19)
root to the east strip's flops         2.05 (14-16)    2.81 (18-19)    2.12 (17-19)
root to the residual memories          2.24 (15)       2.79 (19)       2.12 (17-18)
=====================================  ==============  ==============  ==============

Cause
-----

The partitions' internal insertion rose by 0.18 ns, from the partition's
own clock gates of release 1.1, but that is not where the 0.7 ns arose.
Every group of the top's own flops came 0.55 to 0.85 ns later, and the
partitions' pins were delayed by the same amount to match them. The tree
itself grew:

- It held no inverter at all. Release 1.0's tree had 321 inverters and 277
  buffers; release 1.1's had 677 buffers (83 ``sg13g2_buf_1``, 73
  ``buf_2``, 166 ``buf_4``, 295 ``buf_8``, 60 ``buf_16``).
- A top flop lay 18 to 22 cells from the root instead of 14 to 16.
- The trunk went from the root (y 1,314 um) down to the channel at y 433
  um and east along it, with legs back west of up to 680 um, so the way to
  an east strip flop grew from 5,130 to 6,060 um (driver-to-load hops).

The tree builder chose this itself. Its log in release 1.1 says that it
kept the whole tree to the buffer family, because it wants the clock paths
to the registers alike, and that this family adds 29% to the tree's
latency (its message is in tools/README.rst, Clock tree).

Release 1.1 also gave the tree its wire estimates at sign-off's RC
corners. Trees built again on release 1.1's own placed database, which
this branch rebuilds to the same bytes, show which setting made the
choice. The latencies are the builder's own, each on the estimates that
it was built on:

===================================  ===============  ==============  ===========  ==============
Tree built on                        Cells            Latency (ns)    Cells deep   Buffers alone
===================================  ===============  ==============  ===========  ==============
platform estimates (as release 1.0)  library's pick   0.70-2.23       6-17         no
RC corner estimates (release 1.1)    library's pick   1.71-3.24       10-22        yes
RC corner estimates                  both families    0.90-2.52       8-21         no
===================================  ===============  ==============  ===========  ==============

Timed alike on the RC corner estimates, the first tree gave 2.27-2.67 ns
at the top's registers and the third 2.41-2.52 ns, against 3.12-3.24 ns for the
second. Release 1.0's placement on the RC corner estimates kept its
inverters (1.11-2.48 ns).

Decision
--------

The structure grew, not the balancing target, so the tree is built again.
The RC corner estimates stay, since the repair margins were derived on
them. The top's clock-tree settings now name both cell families,
``sg13g2_buf_1`` to ``_16`` and ``sg13g2_inv_1`` to ``_16``
(``CTS_BUF_LIST``), which the pre-tree hook passes to the builder. The
builder then warns that the clock paths to two registers differ in 17
cells, one over a limit of 16 that it names for a strict sign-off mode
(tools/README.rst, Clock tree). Sign-off's ``slack`` and
``clocks`` groups pass on the new tree.

Before and after
----------------

The build is commit d87057e, both levels from synthesis to GDS with
``make gds-grouper``. The partition and the top's placed database are the
same bytes as release 1.1's.

==========================================  ==============  ==============  ==============
Figure                                      Release 1.0     Release 1.1     This build
==========================================  ==============  ==============  ==============
clk insertion, slow, ``make check-skew``    1.960-2.414     2.719-3.074     2.033-2.417
clk skew, slow                              0.455           0.355           0.384
clk insertion, fast                         0.840-0.985     1.173-1.361     0.892-1.074
clk skew, fast                              0.146           0.188           0.182
clk mean, slow, flow report (6_final)       1.989           2.735           2.069
partitions' pins, slow, flow report         0.695-0.750     1.413-1.430     0.736-0.772
clk tree buffers and inverters              598             677             736
clk wire, routed (um)                       110,300         112,001         113,700
flat setup / hold WNS (ns)                  +0.150 / +0.055 +0.365 / +0.006 +0.365 / +0.015
sign-off setup / hold (ns)                  +0.212 / +0.096 +0.586 / +0.101 +0.531 / +0.077
top power, workload, typical (mW)                           165.26          164.42
clock group of it (mW)                                      24.71           23.92
==========================================  ==============  ==============  ==============

Release 1.0's and 1.1's figures are from their clean-clone builds. The
power is from ``make check-power`` (the project's netlist run at the
typical corner, partitions included), not sign-off's.

Not checked
-----------

Sign-off ran only ``--only slack,clocks,electrical`` on this build (90 of
90, 44 of 44 and 37 of 37 items), so its routing, DRC, LVS, power and IR
figures of the new tree are not known. The router reported no violation
and a global-route overflow of 2. ``make check-timing``, ``check-skew``
and ``check-clock-slew`` passed at both levels. The scan, simulation and
equivalence checks were not run, since only the clock tree changed.
