First routing of the IF partition
=================================

The partition was taken from detailed placement through scan stitching,
the clock tree, routing and fill to its GDS, DEF and views::

   make gds-canceller
   make views-canceller

Each layout stage takes a few seconds on 8 threads, and the whole flow from
the netlist to the GDS about 1.5 minutes. The flow's timing below is its
own reading at the slow corner on nominal extraction. The sign-off figures
come from ``signoff run --only timing,layout`` on the same GDS, which times
the slow corner with 12% more wire capacitance.

Scan chains
-----------

The stitching after global placement gives 8 chains of 289 flops. Each
chain starts on the flop nearest its ``scan_in`` pin, runs through one of 8
slices of the partition from west to east in placement order, and ends on
the flop nearest its ``scan_out`` pin and a lockup latch. A hop over
130 um, the specification's 150 um less room for legalization, starts at a
lockup latch beside the flop that launches it. The layouts had 23 to 31
lockup latches, 8 of them at the chain ends, and on the routed database the
longest hop from no lockup latch was 116 to 134 um.

The scan pins first stood at x 2637, where only 7 flops lay within
150 um, so three chains had no flop within reach of their pin. They now
stand at the west end of the south pin stretch (x 2575 to 2605), still
within 300 um of the east edge, where the output registers give every
chain a start within 110 um.

Clock tree and the scan inputs
------------------------------

The first tree, with buffers at most 160 um apart, was 26 to 32 levels
deep with 2.3 ns of latency at the slow corner. Sign-off then failed one
path in three modes::

   fail setup/func/slow_1p08V_125C: -0.067015 ns (at least 0), scan_in[0]
     to u_reset_sync.u_sync.q$_DFF_PN0_/SCD
   fail port_buffers: 8 ports meet logic with no buffer or pad between:
     scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more

The scan input arrives 2.8 ns after the falling edge, which leaves 0.6 ns
in func mode once the setup uncertainty is taken. The scan data pin's
setup time is 0.33 ns at the slow corner, and the 5% derates on 2.3 ns of
tree took another 0.24 ns against the mean arrival. Timing repair had also
taken out the buffers that the stitching put at the scan inputs.

The tree was rebuilt with buffers up to 800 um apart (10 levels, 1.4 ns)
and a skew limit of 0.1 ns before routing, the scan port buffers are kept
through repair, and repair keeps 0.05 ns of setup margin. The memories'
clock pins arrive 0.02 to 0.07 ns before the flops' mean at every corner,
so they needed no tree of their own.

A rebuild then broke a capacitance limit by a fraction of a femtofarad::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_mem_power.u_macro/A_DOUT[6] 64.34 fF (at most 64)

Repair now keeps 15% of the capacitance and 10% of the slew limits in hand
for sign-off's wire capacitance. The extra buffers moved the scan inputs
over the edge again, by up to 16 ps on 8 endpoints::

   fail setup/func/slow_1p08V_125C: -0.015906 ns (at least 0), scan_in[4]
     to u_clean_path.out_re[15]$_DFF_P_/SCD; 8 of 5212 endpoints miss

These paths have nothing to repair but the clock, since they run from the
pin through the port buffer straight to the first flop. The first flop of
each chain, an output register in every chain, now takes its clock through
one more ``sg13g2_buf_1``, set in behind the tree. That delays it by about
0.12 ns, against 4.6 ns of setup slack and 0.41 ns of hold slack on its
output port, and it stays within the 0.3 ns that sign-off allows port
registers around the mean.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     A           B           C           D           E
=========================  ==========  ==========  ==========  ==========  ==========
tree buffers apart         160 um      800 um      800 um      800 um      800 um
supply columns             10 / 180    10 / 180    4 / 60      4 / 60      4 / 60
repair margins             none        setup       setup       all         all
chain heads one buffer     no          no          no          no          yes
tree latency, slow         2.28 ns     1.33 ns     1.42 ns     n/a         1.37 ns
flow setup WNS             -0.029 ns   +0.075 ns   +0.010 ns   +0.073 ns   +0.158 ns
flow hold WNS              +0.046 ns   +0.065 ns   +0.080 ns   +0.055 ns   +0.047 ns
sign-off setup, slow       -0.067 ns   +0.044 ns   +0.013 ns   -0.016 ns   +0.108 ns
sign-off hold, fast        +0.038 ns   +0.059 ns   +0.068 ns   +0.061 ns   +0.051 ns
sign-off skew              0.240 ns    0.100 ns    0.142 ns    n/a         0.218 ns
clock pin slew, typical    53 ps       59 ps       60 ps       n/a         51 ps
cells                      23,365      23,086      23,061      n/a         23,193
utilization                50.6%       50.3%       50.2%       n/a         50.3%
=========================  ==========  ==========  ==========  ==========  ==========

Supply columns are given as width and pitch in um, and n/a marks figures
that were not kept. The skew that sign-off
reads includes the derates, and in E the chain heads that are clocked late
on purpose. The worst setup paths in B to E are the scan inputs' paths to
their first flops, and no logic path of the RTL misses.

Supply grid
-----------

The flow's own static analysis of the routed partition (typical corner,
activity propagated from the timer's default, fed on the TopMetal1 pins)
read a drop of 28.2 mV (2.35%) on VDD and 22.5 mV (1.88%) on VSS with
TopMetal1 columns 10 um wide every 180 um. The drop sat on the Metal1 rails
midway between two columns of the same net, a parabola over 90 um of
rail. With columns 4 um wide every 60 um, which block the same share of
vertical tracks, the same analysis read 0.46 to 0.56% on VDD and 0.52 to
0.73% on VSS over the rebuilds. That estimate is pessimistic: its power is
41 to 50 mW against the sign-off workload's 9.5 mW, and sign-off read
0.33 mV (0.03%) on run C. The columns are the partition's supply pins, so
the top's grid follows the new pitch.

Routing
-------

Global routing ends with one to five gcell edges over the adjusted
capacity (the Metal2 to Metal5 adjustments of 0.65, 0.5 and 0.15), all
with free tracks left, and detailed routing ends with no violation in every
run. Global routing found 74 to 80 antenna violations before repair and
none after it.

Not checked
-----------

The views are timed on the nominal extraction at all three corners. The
antenna diodes that the top needs at the partition's inputs are not placed
here.
