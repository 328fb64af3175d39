Top placement with edge reset synchronizers
===========================================

The top was placed again on the partition's placed views (``make
place-grouper``), after the scan flops were made to read their own output
until stitching and the flow constraints stopped timing paths from the static
test pins.

The worst path was then a real one, the release of the core reset::

   Startpoint: u_reset_core.u_sync.q$_DFF_PN0_
   Endpoint: in_first[3]$_DFF_PP0_ (recovery check against rising-edge clock clk)
   slack -1.070 (VIOLATED)

The core reset synchronizer sits with the control logic in the south-east
corner, and it released the input registers of ``u_if3`` in the west margin
about 5 mm away. A first try, which only moved the residual memories' BIST
gate out of the control fence, had shown the next path of the same kind,
from that gate to ``u_mem_resid0`` (-0.41 ns to ``A_MEN``).

Each IF's input and output registers now have their own reset synchronizer in
the RTL (``g_edge_reset[i].u_reset_in`` and ``u_reset_out``), fenced with the
registers they release, and the BIST gate of the residual memories is left
unfenced.

================================  ========  =========  ======  ===========
Run                               WNS (ns)  Hold (ns)  Cells   Utilization
================================  ========  =========  ======  ===========
before (control fence, one sync)  -1.070    -0.60      16,839  77.0%
after (edge synchronizers)        +0.579    -0.602     16,854  77.0%
================================  ========  =========  ======  ===========

Timing is at the slow corner with the flow constraints on placement
parasitics and ideal clocks; hold is repaired after the clock tree. The
partition views were those of its first placement. The bench passed all ten
runs under the simulator after the change.
