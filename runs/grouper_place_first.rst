First placement of the top level
================================

The top was synthesized with the four partitions as black boxes and taken
through detailed placement with the views of the placed partition
(``canceller.lef``, ``canceller_slow.lib`` and ``canceller_fast.lib`` of
its first placement, copied aside so that the partition's own runs went on
undisturbed)::

   make synth-grouper
   make place-grouper

Timing was read at the slow corner with the clock at 137.5 MHz, 5% derates
and 0.2182 ns of setup uncertainty, on placement parasitics and ideal
clocks, the partitions by their timing views. Synthesis gave 13,925 cells
and 2,502 registers (615,745 um2 with the residual memories). After the
floorplan, the 2,422 flops of ``clk`` and ``pclk`` were scan flops; the 80
of ``tck`` stayed plain.

Where the logic went
--------------------

The first placement fenced only the bin registers (input registers in the
west margin, output registers in the east strip). The worst path of ``clk``
then missed by 0.80 ns, inside the shifter of an integrator::

   Startpoint: u_integrator2.shift_copy[0]$_DFF_P_
   Endpoint: u_integrator2.shifted[1]$_DFF_P_
        1    0.319    4.114    3.369    5.308 ^ _15961_/Y (sg13g2_a22oi_1)
                                       -0.804   slack (VIOLATED)

The register was at (2,424, 306) but the gate ``_15961_`` at (2,377, 858),
in the channel between ``u_if0`` and ``u_if1``. The global placer had used
the channels as spare room: the cells of ``u_integrator2`` spread from y 7
to y 1,372, and those of the BIST controller and the TAP up to y 933.

Fencing each module by its instance path made it far worse (-7.52 ns),
since synthesis names only the registers by their path. The fences held the
registers, and the logic between them, which no fence could take in, was
pushed out into the channels. A 32-bit add of ``u_integrator2`` ran through
buffers at (3,106, 382) and (1,907, 858).

Soft blockages over the channels between the partitions and over the
channel above the memory row, with only the bin registers fenced, keep the
global placer's logic in the strips and margins and leave the channels to
the repair buffers. The integrators then sit below their memories, but the
BIST controller and the TAP stayed in the east strip beside ``u_if0`` and
``u_if1`` (y 551 to 910). A last fence at the east end of the south strip
(x 3,023 to 3,335, y 3.78 to 378) holds the 490 registers of the TAP, the
control port, the register file, the BIST controller and the reset
synchronizers, and their logic followed them there.

=========================  =========  =========  ==========  ======  ============  ===========
Placement                  ``clk``    Reset      Hold (ns)   Cells   Cell area     Utilization
                           WNS (ns)   recovery
=========================  =========  =========  ==========  ======  ============  ===========
bin register fences        -0.80      -0.38      -0.729      17,283  291,652 um2   77.1%
module fences              -7.52      -2.73      -0.735      18,431  306,980 um2   77.3%
soft channel blockages     +0.43      +1.81      -0.680      16,921  288,706 um2   77.1%
and the control fence      +0.35      +1.10      -0.701      16,991  289,103 um2   77.1%
=========================  =========  =========  ==========  ======  ============  ===========

The last row is the flow as it stands. Utilization is the cells (fill and
decap aside) and all macros, partitions included, over the core of
8,534,872 um2; the top's own cells take 12.9% of the core outside the
macros. Hold is at the fast corner before the clock
tree and hold repair. The floorplan took 2 s and placement 5 s of tool time,
about 35 s with the saving of DEF files and reports.

The worst ``clk`` paths now start at the residual memories' read data,
which takes 5.3 ns of the period at the slow corner::

   u_integrator0.host_rdata[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.69    6.34    0.35 (MET)

No ``clk`` path fails at placement, so no long path goes back to the RTL
from this run.

Worst slack of the whole design
-------------------------------

The flow's report (``flow/scripts/report_stage.tcl`` with
``constraints/grouper/flow.sdc``) gives -5.562 ns. Those paths start at
``test_mode`` and ``scan_en``, which the flow constraints leave free with
an input delay on ``clk``, and end on registers of ``tck`` and ``pclk``
(recovery through the reset bypass, and scan enables), timed between clocks
that share no period::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_tap.mask[7]$_DFFE_PP0P_ (recovery check against rising-edge clock tck)

With the functional constraints (``constraints/grouper/func.sdc``), which
hold the test pins, the worst setup slack is -1.408 ns, on a ``clk`` to
``pclk`` crossing that ends on the scan input of
``u_ctl_frontend.u_done_sync.meta``.
The scan swap ties each scan input to the flop's data net until the chains
are stitched, so the crossing reaches the scan input, which the crossing's
``set_max_delay`` (written for the data pins) does not cover. On the data
pins of ``pclk`` the worst slack is +6.46 ns on the crossings, and ``tck``
has +2.49 ns (``jtag_tdo``).

Open
----

- The chains are not stitched, so no scan figure exists yet.
- The core reset leaves one synchronizer at the east end of the south
  strip and reaches the input registers of ``u_if3`` 5.73 ns later (recovery
  slack +1.10 ns, ideal clock), the longest route of the top.
- The flow constraints time the free test pins against ``pclk`` and ``tck``.
- Routing, the clock tree and IR drop have not been run on the top.
