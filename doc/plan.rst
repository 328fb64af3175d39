Grouper-RFI specification
=========================

Grouper-RFI removes radio interference from four IF channels of a VLBI back
end. For every bin of every IF it estimates the complex weight ``W`` that maps
the reference-antenna bin ``R`` onto the main-feed bin ``M``, and sends
``M − W·R`` on to the synthesis filter bank. The block is built in IHP SG13G2
at 137.5 MHz as a top level, ``grouper``, that holds four identical hardened
IF partitions, ``canceller`` (``u_if0`` to ``u_if3``). The ports and registers
are given in Grouper-RFI interface.

Levels and clocks
-----------------

==========  =============  ======================  ===============================================================================================================
Level       Module         Instances               Contents
==========  =============  ======================  ===============================================================================================================
partition   ``canceller``  ``u_if0`` to ``u_if3``  bin counter, cleaning path, update path, 4 memories with BIST collars
top         ``grouper``    one                     input and output registers, integrators, 4 residual memories, register file, control port, BIST controller, TAP
==========  =============  ======================  ===============================================================================================================

==========  ======  ===========  ==================================================================================================================
Clock       Port    Frequency    Domain
==========  ======  ===========  ==================================================================================================================
``clk``     clk     137.5 MHz    partitions, input and output registers, integrators, register file, BIST controller, core side of the control port
``pclk``    pclk    50 MHz       control-port front end
``tck``     tck     20 MHz       TAP controller and its registers
==========  ======  ===========  ==================================================================================================================

From release 1.4 on, ``clk`` may also run at 150 MHz (Clock grades).
The three clocks are mutually asynchronous. Only the crossings listed under
Clock-domain crossings join them. In the bist mode the constraints equal those
of func, because the memories' Liberty times their BIST pins against their own
clock pins in every mode and gives ``BIST_EN`` no arc.

=========  =============  ===========  ================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ================================================
func       0              0            ``clk`` 7.2727 ns, ``pclk`` 20 ns, ``tck`` 50 ns
shift      1              1            all three 40 ns
capture    1              0            as in func
bist       0              0            as in func, macros on their BIST ports
=========  =============  ===========  ================================================

Number formats
--------------

============  ======  ==================================================================================================================
Quantity      Format  Held as
============  ======  ==================================================================================================================
``M``, ``R``  S11.0   12-bit two's complement, real and imaginary parts
``C``         S25.7   32-bit signed word, value ``C_word / 2^7``, in ``u_mem_corr_re`` and ``u_mem_corr_im``
``P``         U24.8   32-bit unsigned word, value ``P_word / 2^8``, in ``u_mem_power``
``W``         S3.12   16-bit signed real part in bits 15:0 and imaginary part in bits 31:16 of ``u_mem_weight``, value ``W_word / 2^12``
clean         S11.4   16-bit signed, value ``out / 2^4``
residual      U32     32-bit unsigned sum of shifted squared clean words
============  ======  ==================================================================================================================

In the formulas below every quantity is the integer held in hardware, ``>>`` is
an arithmetic shift right (rounding towards minus infinity), and ``sat16(v)``
limits ``v`` to the range −32768 to 32767.

Cleaning
--------

For a bin with main part ``Mr``, ``Mi``, reference ``Rr``, ``Ri`` and the weight
word ``Wr``, ``Wi`` read from the memory:

.. code-block:: text

   Er = Mr·4096 − (Wr·Rr − Wi·Ri)
   Ei = Mi·4096 − (Wr·Ri + Wi·Rr)
   out_re = sat16((Er + 128) >> 8)
   out_im = sat16((Ei + 128) >> 8)

The weight is the one that the memory holds when the bin reads it, which in a
well-formed stream is the one written by the bin's last update, one or two
spectra earlier at ``UPDATE_II`` = 2. The weight
is forced to 0 in the clearing spectrum.

Update
------

The forgetting shift ``a`` (0 to 10) is the IF's ``cfg_shift`` taken at bin 0.
With ``rnd(v) = v`` for ``a = 0`` and ``rnd(v) = (v + 2^(a−1)) >> a`` otherwise:

.. code-block:: text

   Xr = Mr·Rr + Mi·Ri            (25 bits signed)
   Xi = Mi·Rr − Mr·Ri
   Q  = Rr·Rr + Ri·Ri            (24 bits unsigned)
   Cr' = Cr + rnd(Xr·128 − Cr)
   Ci' = Ci + rnd(Xi·128 − Ci)
   P'  = P  + rnd(Q·256 − P)

``rnd(v)`` lies between 0 and ``v``, so the new values lie between the old ones
and the new targets and always fit their words. A shift above 10 would stall
updates smaller than one stored LSB, so the top stores at most 10.

The weight is ``W = C'/P'``, which in the stored units is
``W_word = 2^13·C'_word / P'_word``, formed through a normalized reciprocal of
``P'``:

.. code-block:: text

   if P' = 0: Wr' = Wi' = 0
   lz   = leading zeros of P' in 32 bits             (0 to 31)
   mant = ((P' << lz) mod 2^32) >> 16                (32768 to 65535)
   idx  = (mant >> 9) mod 64                          (6 bits after the leading one)
   y0   = (floor(2^24 / (129 + 2·idx)) + 1) >> 1      (seed table, 64 entries)
   e    = (2^32 − mant·y0) >> 16                      (Newton-Raphson error term)
   y1   = (y0·e) >> 15                                (reciprocal, 16 bits unsigned)
   sh   = 34 − lz                                     (3 to 34)
   Wr'  = sat16((Cr'·y1 + 2^(sh−1)) >> sh)
   Wi'  = sat16((Ci'·y1 + 2^(sh−1)) >> sh)

``y0`` approximates ``2^16/m`` at the centre of each of the 64 intervals of
``m = mant/2^15``, and one Newton-Raphson step leaves a relative error below
2^−13. ``y1`` never exceeds 65535 (the reference model checks every mantissa).
The products ``Cr'·y1`` and ``Ci'·y1`` are 32 by 16 bits and are split in the
RTL into two 16-by-16 halves, so that no pipeline stage holds more than one
multiplier level.

Which bins update
-----------------

The spectrum number ``n`` is 0 for the clearing spectrum and rises by one at
every later bin 0. The settings of a spectrum are sampled at its bin 0.

The design is built with ``UPDATE_II`` = 2 in ``grouper_pkg``, because the
partition's cell count lies nearer the size estimate at 2 than at 1. Bin ``k``
is updated in spectrum ``n`` only when ``k`` and ``n`` have the same parity, so
each bin adapts every second spectrum: the even bins in even spectra and the
odd bins in odd spectra. In even spectra a bin enters the update path one cycle
after its read (see Partition pipeline). Cleaning stays at one bin per clock,
and a bin is cleaned with the weight of its last update, written one or two
spectra earlier.

Because a bin takes one update in two spectra, the time constant of ``C`` and
``P`` at forgetting shift ``a`` is about ``2^(a+1)`` spectra, twice that of one
update per spectrum, and a weight takes up to twice as many spectra to follow a
change of the interference. The other legal value, ``UPDATE_II`` = 1, updates
every bin in every spectrum.

The settings act on the bins that update as follows:

- ``adapt`` = 0: no memory is written, and cleaning goes on with the stored
  weights.
- ``freeze`` = 1: ``C`` and ``P`` go on adapting, and ``W`` is not written.
- In the clearing spectrum all three memories are written with 0 at every bin,
  whatever the settings.

A bin that is not updated writes nothing.

Partition pipeline
------------------

Edges are counted from ``E0``, the edge at which the partition's input register
takes the bin. The bin counter, the state and the settings are registered at the
same edge.

=======  ==================================================================================================================  ===================================================================================
Edge     Cleaning path                                                                                                       Update path
=======  ==================================================================================================================  ===================================================================================
E0       input register, bin index ``k``                                                                                     input register
E1       port A reads ``W``, ``C`` and ``P`` at ``k`` products ``Mr·Rr``, ``Mi·Ri``, ``Mi·Rr``, ``Mr·Ri``, ``Rr²``, ``Ri²``
E2       read-data register                                                                                                  ``X``, ``Q``, read data ``C`` and ``P``
E3       ``Wr·Rr``, ``Wi·Ri``, ``Wr·Ri``, ``Wi·Rr`` differences ``X·128 − C``, ``Q·256 − P``
E4       sums, and ``M·4096`` minus the sums                                                                                 rounded shifts
E5       output register (rounded, saturated)                                                                                ``C'``, ``P'`` registered
E6                                                                                                                           port B writes ``C'`` and ``P'``; normalization
E7..E13                                                                                                                      seed, two Newton-Raphson multiplies, ``C'·y1`` in halves, sum, shift and saturation
E14                                                                                                                          port B writes ``W'``
=======  ==================================================================================================================  ===================================================================================

The port-B write of a bin's ``C'`` and ``P'`` is issued ``CP_WRITE_LATENCY`` = 5
edges after its port-A read, and that of ``W'`` ``WEIGHT_WRITE_LATENCY`` = 13
edges after it (both in ``grouper_pkg``). The pipeline never stalls: gaps in the
stream are empty pipeline slots, and the latencies hold in cycles whatever the
gaps. At ``UPDATE_II`` = 2, as built, the update hardware takes a bin every
second cycle. In even spectra a bin enters the update path one cycle after its
read, which keeps entries two cycles apart across the end of an odd spectrum
(bin 255 and the next bin 0 are then two cycles apart), and its writes are
issued one edge later than the latencies above, at 6 and 14 edges after its
read. Only a bin that adapts (``bin_update``) enters the update path. If a
malformed stream still brings two entries one cycle apart, the later
entry is not updated. At ``UPDATE_II`` = 1 every bin enters at its read and the
latencies above hold in every spectrum.

Port A of the weight memory reads ``W`` at the address of every bin that the
partition takes, in the clearing spectrum too, since every bin is cleaned. At
``UPDATE_II`` = 2, port A of the power and correlation memories reads ``C`` and
``P`` only for a bin that adapts (``bin_update``), because only those values
are used and a read costs 26.0 pJ at the typical corner. The clearing spectrum
then reads neither. At ``UPDATE_II`` = 1 these ports read every bin that the
partition takes, as the weight memory's does. A port-B write whose address
equals the address that port A reads in the same cycle (a bin's E1) is dropped, on each memory
separately, whether or not its port A reads. In a well-formed stream that never
happens, since a bin is read again only 256 or more cycles after its previous
read. With a ``first`` early by exactly the write latency it can, and the
dropped write is then lost, which the framing error flags. A read in the cycles
between a bin's read and its write returns the value from before the update.

Unlocked and clearing states
----------------------------

=============  ========================================================================================================================
State          Behaviour
=============  ========================================================================================================================
unlocked       bins are not accepted: ``out_valid`` stays low, nothing is written, no framing is checked
clearing       from a ``first`` on: all 256 bins are accepted and cleaned with ``W`` = 0, and ``C``, ``P`` and ``W`` are written with 0
running        normal cleaning and update
=============  ========================================================================================================================

Reset, ``cfg_clear`` and the end of a BIST run put the partition in the unlocked
state. A valid ``first`` in the unlocked state starts the clearing spectrum at
that bin. A ``first`` inside the clearing spectrum sets the framing error and
starts it again. After bin 255 of the clearing spectrum the partition runs. No
memory word that was never written can then reach an output or a later update.

Framing is checked in the clearing and running states. The framing error is a
sticky bit in the partition, cleared by ``cfg_clear`` and by reset.

The state applies to each bin as it is taken. Bins taken before a ``cfg_clear``
edge complete their output and their writes. Bins taken before the first
registered ``bist_en`` leave the partition normally, up to 4 cycles later, but
their pending writes are stopped by the access gap. At ``UPDATE_II`` = 2 every
bin of the clearing spectrum (spectrum 0, even) is written one edge later, at 6
and 14 edges after its read. Clearing writes do not use the update hardware, so
clearing bin 255 and the first update of spectrum 1 may enter one cycle apart,
and both are written.

The end of a BIST run with a non-empty mask unlocks every partition, whether
or not its macros were selected. A selected partition unlocks itself when the run lowers its
``bist_en``. To each partition that the mask leaves out, the top sends a
one-cycle ``cfg_clear`` at the end of the March, which the partition takes two
edges later. The top holds each IF's east output registers for its own
partition: a selected one until the run ends, and one that the mask leaves
out until its last running bin, taken the edge before its clear, has reached
them 6 edges later. Its first clearing bin can reach them one edge after
that at the earliest, so its clearing spectrum leaves whole, bin 0 first,
whenever its next ``first`` comes, and no cleaned bin leaves between the hold
and the clearing spectrum. ``FRAME_ERR`` is a sticky copy in the top of the partitions'
bits, cleared only by a ``CLEAR`` write, so the end of a run leaves it
unchanged.

Top-level path
--------------

The top registers each IF's inputs at the west edge (one cycle) and the
partition's outputs at the east edge (one cycle), so a bin leaves the block 7
cycles after it enters, against the limit of 8. The output register holds
``clean_valid`` low during a BIST run, for each IF as Unlocked and clearing
states gives.

Integrators
-----------

Each IF has an integrator on its cleaned stream, after the top's output
register. For every valid cleaned bin it forms ``s = (re² + im²) >> INT_SHIFT``
in a dedicated squarer (``re² + im²`` fits in 32 bits) and stores into word
``k`` of its residual memory either ``s`` (write mode) or
``min(word + s, 2^32 − 1)`` (add mode).

===========  ============================================================================================
State        Behaviour
===========  ============================================================================================
idle         nothing is written; the control port may read and write the memory
armed        after ``INT_START``; waits for a spectrum boundary
running      spectra 1 to ``INT_COUNT``; spectrum 1 in write mode, the rest in add mode
done         as idle, with ``done`` set once the last word is written
===========  ============================================================================================

A spectrum boundary is a valid bin with ``clean_first`` high, or the valid bin
that follows bin 255 (the wrapped bin of a missing ``first``). ``done`` is set
once bin 255 of the last spectrum has been written, so the last spectrum need
not be followed by more bins. At each boundary in the running state:

- if it was complete and not the last, the next spectrum starts in add mode;
- if it was incomplete (an early ``first``, or a gap left by a clear or a BIST
  run), the integration starts again at this bin 0, in write mode, with its
  spectrum count back at 1.

So no integration ever depends on memory contents from before its own first
complete spectrum. The memory read of add mode is issued in the cycle the bin
arrives, and the write follows a fixed number of cycles later; since a bin is
read again only after 256 or more cycles, no read meets a pending write.

Register file and control port
------------------------------

The register file and all partition settings lie in the ``clk`` domain. The
front end on ``pclk`` keeps a pending flag for each request. It sends the
request to the core by toggling ``req_toggle``, which the core takes through a
two-flop synchronizer, with the address, direction and data held stable as
qualified signals. The core carries out the access, holds the read data and
error, and toggles ``done_toggle``, which the front end takes through its own
synchronizer before it raises ``ctl_ack``.

Both ends of each toggle crossing are reset, asynchronously, whenever either
domain's reset is asserted, and each end is released in its own clock. The
assertion clears the receiving side's synchronizer output and its copy at
slightly different instants, so their difference can be true at one clock edge
while the reset asserts. Only a flop that the same reset holds cleared compares
them, and the state machine takes the event from that flop, one cycle later.
No reset of one side alone can therefore create an edge that the other side
takes as a request or a completion. The front end's pending flag is reset by ``prst_n``
only: it survives ``rst_n`` and sends its request again once the core has left
reset. The TAP's BIST start crosses in the same way, as a toggle reset by
``rst_n`` or ``trst_n``.

Front-end states (``pclk``):

==============  =========================================================================
State           Leaves for
==============  =========================================================================
``WAIT_IDLE``   ``IDLE`` when ``ctl_req`` is low, or at its first edge out of reset when ``ctl_req`` was low at the reset's last edge or at one of the two edges of its release (reset state, entered from reset alone)
``IDLE``        ``SEND`` when ``ctl_req`` is high
``SEND``        ``WAIT_DONE`` once the core side is out of reset and the toggle is sent
``WAIT_DONE``   ``ACK`` when the completion toggle arrives; ``SEND`` if the core is reset
``ACK``         ``IDLE`` (``ctl_ack`` low) when ``ctl_req`` falls, so a request raised as soon as the host sees ``ctl_ack`` low is taken at the next edge
==============  =========================================================================

BIST
----

The BIST controller in the top runs March C− on port A and then on port B of
every selected macro, all in parallel, through the macros' BIST ports at
137.5 MHz:

.. code-block:: text

   ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)

Each operation takes one cycle, so a port takes 10 × 256 = 2,560 cycles and a run
5,120. The ports are tested one after the other because the macro has no
conflict handling between them. The data background is solid (all 32 bits equal
to the March value), with every bit of the bit mask enabled.

A collar beside each macro, in the same level, registers the controller's
broadcast command, drives the macro's BIST pins, registers the read data and
compares it, and keeps a sticky fail bit. A partition therefore sees a 12-bit
command bus and 4 enables in, and 4 fail bits out.

Controller states (``clk``):

==============  =================================================================================
State           Action
==============  =================================================================================
``IDLE``        waits for a start; keeps the status of the last run
``HOLD``        ends the integrations and stops the stream's memory accesses
``ENABLE``      raises ``bist_en`` of the selected macros, clears their fail bits, waits 4 cycles
``MARCH``       runs the six March elements on port A, then on port B; at its end unlocks the partitions that the mask leaves out
``DRAIN``       waits 8 cycles, so the last compare is at least 4 cycles old; 7 cycles in, ends the output hold of the IFs that the mask leaves out
``DISABLE``     lowers ``bist_en``, waits 4 cycles for the access gap
``FINISH``      captures the fail bits, sets ``done`` and the finished flag, returns to ``IDLE``
==============  =================================================================================

``done`` and the fail bits cross to ``tck`` as qualified data: the TAP captures
them only while its synchronized copy of the finished flag is high, and the flag
rises at least 4 ``clk`` cycles after the last compare. A start clears the
finished flag first.

TAP controller
--------------

The TAP controller has the 16 states of IEEE 1149.1 with their 32 transitions
(each state on ``jtag_tms`` 0 and 1). Its instruction and data registers are
given in Grouper-RFI interface, TAP. The TAP's registers stay out of the scan
chains, so that it keeps control of the block during scan.

Clock-domain crossings
----------------------

==================================  ===========  ===========  ==========================================
Signal                              From         To           Scheme
==================================  ===========  ===========  ==========================================
``req_toggle``                      ``pclk``     ``clk``      two-flop synchronizer
address, direction, data            ``pclk``     ``clk``      qualified by ``req_toggle``
``done_toggle``                     ``clk``      ``pclk``     two-flop synchronizer
read data, error                    ``clk``      ``pclk``     qualified by ``done_toggle``
BIST start toggle                   ``tck``      ``clk``      two-flop synchronizer
BIST mask                           ``tck``      ``clk``      qualified by the start toggle
finished flag                       ``clk``      ``tck``      two-flop synchronizer
``done`` and ``fail`` bits ``clk``               ``tck``      qualified by the finished flag
``rst_n``, ``prst_n``, ``trst_n``   pins         each domain  reset synchronizer, asynchronous assertion
==================================  ===========  ===========  ==========================================

The core reset is synchronized inside each partition, so the long top-level
route of ``rst_n`` carries no timed release.

Resets
------

Each reset's effect alone and its minimum length are given in Grouper-RFI
interface, Resets. The minimum lengths come from the reset synchronizers: each
crossing's reset reaches the slowest clock's synchronizer asynchronously, and
two cycles of that clock (``tck``, 50 ns) release it cleanly, so ``rst_n`` and
``trst_n`` need 100 ns and ``prst_n`` 40 ns. Every pipeline and state machine is
cleared by the asynchronous assertion itself.

Test
----

Scan flops (``sg13g2_sdfrbpq_1``) replace the flops of the ``clk`` and ``pclk``
domains after the floorplan. The TAP's registers stay out of the chains. There
are 32 chains. Chain ``i`` runs from ``scan_in[i]`` through a first top segment,
then segment ``i mod 8`` of partition ``i/8``, then a second top segment, to
``scan_out[i]``. Each partition stitches 8 segments of equal length, and the top
splits its own flops into 64 equal segments. A lockup latch
(``sg13g2_dllrq_1``) ends every segment that leaves a level, and stands wherever
a chain changes clock domain or makes a hop longer than 150 um. Every chain ends
on a rising-edge top flop beside its ``scan_out`` pin.

Clock gates (``sg13g2_slgcp_1``, behind the ``clock_gate`` wrapper) have their
test enable on ``scan_en``, so every flop shifts. A register bank of the ``clk``
or ``pclk`` domain is clocked through a gate when it has at least 4 flops that
hold their value unless one enable loads them, and that enable is asserted at
fewer than half the clock edges of the workload. The gate's enable is the bank's
load condition, so the bank loads at exactly the edges at which it loaded
before. A bank of fewer than 4 flops keeps its enable in the logic, because a
gate loads the clock about as much as two flops (5.0 fF against 2.9 fF at the
clock pin). A bank whose flops lie along a memory's whole pin row (a BIST
collar's read data) has one gate for each half of the row, because one gate for
the row made the partition's clock tree keep to buffers, 0.5 ns later at the
slow corner than its inverter tree. Free-running registers, which load at every
edge, are not gated. When you add a bank that meets the rule, gate it with the
enable that loads it and wire ``scan_en`` into its module.

No clock gate is placed in the ``tck`` domain. The TAP's registers are not scan
flops and must keep their state through a scan test, and a gate that opened on
``scan_en`` would let the ``BIST_CTRL`` mask load at every ``tck`` edge of the
test. The scan check (``make check-scan``) fails on any clock gate that drives
a register clocked from ``tck``, and ``make clock-gating`` lists every gate of
each routed level with its flop count, its enable activity in the workload and
the share of flops behind a gate.

In ``test_mode`` the synchronized resets are bypassed by their raw
pins. ``scan_en`` is held by case analysis in each mode, so the protocol gives it
two shift periods to settle before the launch pulse, and it has its own buffer
tree.

Every flop keeps its reset pin, so a flop without a reset, and every lockup
latch, has ``RESET_B`` tied high. The memories' unused inputs (byte masks,
BIST masks, port A's write data) are tied as well. The floorplan gives each
tied pin a tie cell of its own. Once global placement has placed the cells,
the tied pins share tie cells, up to 8 pins each, the fanout limit of the
library, and every pin within 30 um (Manhattan) of its tie, which is placed
at the centre of its pins before legalization. At the top, a tie serves the
pins of one fence or unfenced pins only. A tie with pins on both sides of a
fence edge would belong to no fence and be pushed out to the edge, where
such cells once caused global-routing overflow. The reach of 30 um keeps a
tie net about as long as a short signal net, two global-routing cells (28.8
um) at most. On the top's placement, a reach of 20 um leaves 614 ties and 40
um leaves 417, against 458 at 30 um.

Floorplan
---------

The die is a 1.3:1 rectangle of 3,339.84 by 2,570.40 um (8,584,725 um2), on
the site grid of 0.48 by 3.78 um. Its width is set by the west margin, a
partition's width, a 20 um channel and the east strip; its height by the
ratio. It is restated at RTL freeze from the measured partition area (see
Sizes and margins).

=============  ===============================================  =====================================================
Region         Place (um)                                       Contents
=============  ===============================================  =====================================================
west margin    x 0 to 150                                       bin pins, input registers, the ``clk`` trunk
partitions     x 150 to 3,021, rows of 472.50 from y 438.48,    ``u_if0`` at the south to ``u_if3`` at the north,
               channels of 37.80                                all R0
east strip     x 3,040 to 3,340                                 output registers, squarers, settings, BIST and scan
                                                                routes
keep-out       x 3,040 to 3,340, y 2,270 to 2,570               nothing on any layer (process monitor)
north margin   y 2,442 to 2,570                                 north supply buses; free of logic
south strip    y 0 to 400                                       residual memories in a row at its top, pins south;
                                                                TAP, control port, register file, BIST controller,
                                                                integrators below
=============  ===============================================  =====================================================

The channels are 37.80 um, ten rows, the widest within 40 um that keeps
every partition on the row grid. The south strip is 400 um tall: of the 166
um that the shorter partitions free, 100 um went to it, because its rows
below the residual memories were where global routing of the top last
overflowed (see the record of the top's congestion in runs/), and the rest
to the north margin. The supply buses along the north and south edges are
28 um wide, below the 30 um above which the kit wants slits in TopMetal2.

A partition is 2,870.40 by 472.50 um. Its four memories (702.83 by 136.97 um
each) sit in one row along its north edge, R0 with their pins facing south,
10 um apart, west to east: power, correlation real, correlation imaginary,
weight. The logic band below them carries the data from west to east. The
read-data registers sit at the memories' pins, because the read access at the
slow corner takes 5.3 ns of the 7.27 ns period. The update chain flows east
toward the weight memory, and the cleaning path ends at the east edge, where
every output pin lies in the lowest 180 um, below the keep-out's reach at
``u_if3``.

Power grid
----------

A partition's grid has Metal1 rails along every row, TopMetal1 columns of
4 um every 60 um for each net (the partition's supply pins), and Metal5
straps. Over the memory row the Metal5 straps (2.4 um every 20 um) cross
the memories' Metal4 supply pins and join the columns above. Across the
logic band a pair of Metal5 straps, one VDD and one VSS, runs every 68.04 um
and is joined to every column it crosses, so the columns form one mesh with
the memory row's straps. The Metal1 rails reach the columns through via
stacks where they cross.

The mesh straps are 1.6 um wide. At 1.25 times the heavier workload a
partition draws about 51 mA from each net (49.34 mW at 1.2 V in the
sign-off of run ``canceller_route_ii2_d``), which is about 1.1 mA for each
of the 48 columns. Metal5 carries 2 mA per um of width, so one strap can take a whole
column's current to its neighbours where the top feeds that column weakly.
Between two columns of one net a strap is 60 um long, which is 3.9 ohm at
0.103 ohm a square, so a column's current shared by the ten strap
segments beside it drops about 0.4 mV (0.04%). The pitch is 18 rows, and
half of it is 9 rows, so both straps of a pair lie midway between two
rails, clear of the rails' stacks. Each strap and its spacing take five
Metal5 tracks, so a pair takes 10 of the 162 tracks in its pitch (6%).

Within the partition's own analysis every column is a source, so the mesh
carries little there, and the drop is set by the rails and their stacks.
Sign-off read 0.036% on both nets without the mesh (run
``canceller_route_ii2_b``) and 0.036% on VDD and 0.049% on VSS with it
(run ``canceller_route_ii2_d``), against the partition's share of 0.6%.

The top carries each partition column up on a TopMetal2 strap stacked over
it, joined by a via array along the overlap. The straps end on a VDD bus and
a VSS bus along the north and south edges, where the chip grid enters at
three taps per net on each edge, outside the keep-out.

Antennas across the partitions' edges
-------------------------------------

A net that crosses a partition's edge is checked at the top against the
partition's abstract. Every signal pin of the abstract carries the antenna
figures of the routed partition: on an input the gate area that it reaches
inside, on an output the diffusion of its driver, and on an input that has
a diode inside also that diode's diffusion. Each figure names the layer at
which it joins the pin. The views step compares the figures with the routed
database and fails on any difference, and the hand-off read-back checks
that the router reads them.

The top places no antenna diode of its own accord. Its router repairs
antennas in global and in detailed routing against these figures, so a
diode is placed only where the top's own wires break the rule. A buffer is
placed just outside every partition input whose driver lies more than
150 um away (``ANTENNA_BUFFER_REACH``), so that a long top wire ends on a
gate of the top.

Note that the router takes every figure as joined at the pin's own layer
and ignores the partition's own metal on the pin's net, while a driver that
only the partition's upper metal joins leaves a top gate unprotected while
the lower metals are made. ``make check-antennas`` runs the kit's antenna
deck on the top's merged GDS with a diode counted on a layer only once that
layer joins it to the gate, and must find no fault.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a logic change after
masks can be made in metal alone. A cluster holds the mix below with four
``sg13g2_tielo`` of its own, 16 cells and 201.4 um2 in two abutting rows
29.28 um wide.

=========  ===================  =====
Cell       Master               Count
=========  ===================  =====
inverter   ``sg13g2_inv_2``     2
NAND       ``sg13g2_nand2_2``   2
NOR        ``sg13g2_nor2_2``    2
AOI        ``sg13g2_a21oi_1``   1
OAI        ``sg13g2_o21ai_1``   1
mux        ``sg13g2_mux2_1``    1
XOR        ``sg13g2_xor2_1``    1
buffer     ``sg13g2_buf_4``     1
flop       ``sg13g2_dfrbpq_1``  1
tie        ``sg13g2_tielo``     4
=========  ===================  =====

Every input is tied low. The 25 input pins of the 12 spare cells share the
cluster's four ties, 7, 6, 6 and 6 pins, within Liberty's fanout of 8. The
flop's reset is therefore asserted and its clock and data are held low, so
it holds 0 and draws no clock power. Every output is left open. Cells are
named ``spare_<region>_<cluster>_<cell>``, with ``<cell>`` one of ``inv0``,
``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``,
``mux``, ``xor``, ``buf`` and ``flop``. The ties are
``spare_<region>_<cluster>_tie<n>`` and their nets
``spare_<region>_<cluster>_low<n>``.

Every logic cell must lie within 150 um of a cluster of its own region,
measured Manhattan from the cell's centre to the cluster's centre. A cell in
a fence counts only clusters in that fence, and an unfenced cell counts any
unfenced cluster. The clusters stand on a grid laid over each region
separately. A region's grid has the fewest tiles for which the centre of a
tile reaches every cell centre in it, that is (w + h) / 2 at most 150 um
for a tile w wide, with h the tile's height less one row, since no cell
centre lies closer than half a row to the region's edge. A tile's cluster
stands on legal sites inside the tile, clear of macros and their halos,
placement blockages (the channels' soft ones included) and the keep-out,
and for an unfenced region clear of every fence. Of those places it takes
the one from which the farthest free row site of the tile is nearest. On
an open tile that is the tile's centre. On a tile that a fence, a macro or
a blockage cuts, it keeps the cluster amid the room that is left, where
the centre would reach past 150 um. A tile of an unfenced region at the
top that has no such room holds no cluster. The flow reports each region's
farthest free site from its cluster.

=========  ============================  ===================================  ======  ===============  ========
Level      Region                        Box (um)                             Grid    Tile (um)        Clusters
=========  ============================  ===================================  ======  ===============  ========
partition  logic band                    4.80 to 2,865.60, 3.78 to 328.86     21 x 2  136.2 by 162.5   42
top        south strip                   4.80 to 3,335.04, 3.78 to 249.48     19 x 2  175.3 by 122.8   37
top        west margin                   4.80 to 148.24, 249.48 to 2,566.62   1 x 15  143.4 by 154.5   15
top        east strip                    3,022.64 to 3,335.04,                2 x 15  156.2 by 134.7   19
                                         249.48 to 2,270.40
top        input register fences (4)     each fence                           1 x 2                    8
top        output register fences (4)    each fence                           1 x 2                    8
top        squarer fences (4)            each fence                           1 x 3                    12
top        control fence                 the fence                            2 x 3                    6
=========  ============================  ===================================  ======  ===============  ========

The partition thus carries 672 spare cells and the top 1,680 (105
clusters). The fences are sized from their logic at each build, so their
grids follow the layout: in release 1.2 the input register fences are
93.12 by 211.68 um and the output register fences 167.04 by 181.44 um,
which just exceed one tile's reach and take two clusters each. The south strip is 246 um tall, so one row of clusters would
reach only 27 um along it, and it takes two. The west margin and the east
strip's room between the fences hold unfenced cells too (the ``clk`` trunk
and the buffers of the settings, BIST and scan routes), and take clusters
of their own. Eleven tiles of the east strip, and one at the east end of
the south strip, have no room outside the fences and hold none.

The channels between the partitions, and between ``u_if0`` and the memory
row, carry the routes between the east strip and the partitions, and the
router's repair places repeaters on them. No spare stands in a channel, so
these repeaters are not held to the 150 um. The spare check reports them
apart, with their count and largest distance. A metal-only change on such
a route takes its spares at the channel's ends.

The clusters are placed once the supply grid is built, before global
placement, as fixed cells, and are then marked dont-touch with their tie
nets. They must be tied first, since a pin of a dont-touch cell cannot be
connected. The flow writes their table (``spares.csv``, name, master,
place, region and cluster) beside the floorplan database. Every later step
that edits connections or removes cells skips them by name: tie sharing,
scan swapping and stitching, repair and resizing, the removal of cells that
drive nothing before the tree's repair and in the ECO. Sign-off reads the
spare flops with their clocks held low without an entry of the
configuration, so the plan's fallback, which hangs them on the ``clk``
tree, is not taken.

Metal revisions
---------------

A metal revision changes the top in Metal1 to Metal4 and Via1 to Via3
alone, and keeps every other mask of the release that it revises. The
partition is not revised: its sources, database, abstract and timing views
are those of release 1.2, and it keeps release 1.2's sign-off.

The low byte of ``ID`` is the mask revision number, which every new mask set
of the top raises by one, so software and test can tell the masks apart.
The upper 24 bits do not change. The values are given in Grouper-RFI
interface, Register map.

The RTL, constraints and flow scripts of the revised release stay as they
are, so ``make`` still rebuilds its routed top and partition. A revision's
change to the RTL and the testbench is a patch in ``eco/``, which ``make``
applies to copies under ``build/eco/src``. The RTL patch must not touch a
file that the partition reads. ``grouper_pkg``, which holds ``ID_VALUE``, is
one of them, so a metal revision sets the revision byte in ``reg_file.sv``.
A new layout of the top takes its revision byte in ``ID_VALUE``.
The revision's testbench is a patched copy that checks the ``ID`` word
against a literal of its own, and it must fail on the netlist of the
release before and pass on the revision's.

The metal ECO stage (``flow/scripts/metal_eco.tcl``, the top's flow
variant ``eco``) edits the routed top database of the release that it
revises and gives the revision's final database and GDS. It runs alone,
without the timing ECO's repairs, which remove cells that drive nothing and
add buffers and diodes. Its rules:

- The change is the smallest edit of the routed netlist that gives the
  patched RTL's next state of the changed registers. Cones of a new
  synthesis are not copied, since two syntheses share no names and their
  cells are mostly of types that the spare mix lacks.
- Spares are taken from the cluster nearest each changed pin, in that pin's
  own region (a fence, or an unfenced area, as in Spare cells).
- Dont-touch is cleared on the used spares and their tie nets only, and is
  set again after the edit.
- As few gates as possible are freed. A freed gate keeps its place and its
  input nets, and only its output is opened, because a spare tie takes no
  pin from outside its own cluster.
- No cell is added, removed, moved or resized.
- Patch points lie on nets routed on Metal4 and below, and new wiring uses
  Metal1 to Metal4.
- Every other net keeps its wires. The stage reads the DEF into a scratch
  session with the other nets made special wires, routes the changed nets
  there and splices their wiring back into the DEF.
- No antenna diode can be added, so an antenna rule on a new wire must be
  met by the router's choice of layers.

The stage writes the list of changed nets and the list of used spares, each
spare with the net that it now drives, and reads the slack of the changed
registers' paths before and after the edit.

Releases 1.3 and 1.4 were metal revisions of release 1.2's routed top by
these rules (flow variants ``eco`` and ``eco2``, ``flow/scripts/metal_eco.tcl``
and ``flow/scripts/metal_eco2.tcl``). Release 1.3 turned the revision byte
to 0x02 with two spares of the south strip, and release 1.4 turned it to
0x03 and closed three residual memory reads at 150 MHz by moving two clock
sinks. Each had a sign-off configuration of its own with a ``[frozen]``
table on the release before (``signoff/grouper_eco.toml``,
``signoff/grouper_eco2.toml`` and ``signoff/grouper_eco2_150.toml``), and
their run records give the changed nets and the figures. Release 1.5 added
four ``CLIP`` registers as an ECO with new cells on release 1.4's routed top
(flow variant ``eco3``, ``flow/scripts/eco3_plan.py`` and
``flow/scripts/eco3.tcl``) and was not released.

Releases 1.6 and 1.7 change the top's sources and lay the top out anew,
so no revision of release 1.2's masks builds from this tree.
The revisions' patches stay in ``eco/`` and their make rules in
``flow/grouper/revisions.mk``, ``scripts/checks/revisions.mk`` and
``tools/sim_revisions.mk``, which no makefile includes. Each release is
built at the commit that the README names for it. A metal revision of
release 1.7's top follows the rules above, with a flow variant and a patch
of its own on release 1.7's sources.

Clock grades
------------

From release 1.4 on, the block has two grades of the core clock on one
layout: 137.5 MHz (7.2727 ns), the specification's, and 150 MHz
(6.6667 ns) in ``func``, ``capture`` and ``bist``. The function, ports and
outlines are the same at both, and ``pclk``, ``tck`` and scan shift keep
their clocks. A chip selects a grade by the frequency that it gives ``clk``,
since nothing in the block changes with it. Masks before release 1.4 are
signed off at 137.5 MHz alone. From release 1.6 on, the top's layout is
timed at 150 MHz, so that it closes both grades by construction, and the
partition keeps release 1.2's layout, built at 137.5 MHz and signed off at
both.

The memories bound the grade. At the slow corner a read's clock to output
is 5.26 to 5.55 ns, about 5.6 ns with the 5% late derate, and the read
register's setup and the setup uncertainty of 0.2182 ns bring the path to
about 6.1 ns before wire and skew. That leaves about 0.5 ns at 150 MHz and
0.1 ns at 160 MHz, so a faster grade needs a faster memory.

The mode constraints of both levels take the core period from the variable
``CORE_PERIOD_NS``, and the partition's also take its ``scan_in`` budget from
``SCAN_IN_BUDGET_NS`` (Sizes and margins). Each sign-off configuration
sets them for its modes, and the project's own timing scripts take them
from the make target's environment (``flow/grades.mk``). A constraint file
read with neither set stops with an error. The layout flow's constraints
and scan shift set their own values: 7.2727 ns for the partition, so that
``make`` rebuilds release 1.2's partition unchanged, and 6.6667 ns for the
top. The setup uncertainty stays 0.2182 ns at
both grades, 3.3% of the faster period. The top's port budgets are in
absolute time and stand at both grades, as do the partition's except
``scan_in``. No false path goes into a scan data pin, because the top
bounds its clock-crossing scan hops with a maximum delay into those pins.

=================  ==============================  ==============================
Level              137.5 MHz                       150 MHz
=================  ==============================  ==============================
partition          ``signoff/canceller.toml``      ``signoff/canceller_150.toml``
top                ``signoff/grouper.toml``        ``signoff/grouper_150.toml``
=================  ==============================  ==============================

A top configuration names the partition's sign-off run of its own grade in
the partition's ``[[macro]]``, because the top otherwise counts the
partitions at the power and supply current of the newest run of the same
GDS, whichever grade that was. The 150 MHz configurations run the testbench
at 6.6667 ns, and their first clock is ``clk``, so that the goal on
``period_ns`` reads the core clock.

Power and IR drop scale with the clock. At 150 MHz the power goals are
those at 137.5 MHz times 150/137.5, at most 48.0 mW for a partition and
231 mW for the top with its partitions, and each level's static drop keeps
its share (0.6% and 1.0%). Latency, throughput and the BIST length are
counted in cycles and do not change.


Sizes and margins
-----------------

The partition outline comes from the area at 52% utilization. The plan's
estimate was 2,400 scan flops at 63.5 um2 and 15,600 other cells at about 11 um2,
plus 17% for the clock tree and repair, which is about 381,000 um2 of cells, and
the four memories' 385,000 um2. At 52% that needed about 1,470,000 um2, which is
2,870 by 515 um, and the first layouts were built at 2,870.40 by 514.08 um.

At RTL freeze the outline was restated from the routed partition at
``UPDATE_II`` = 1 (730,565 um2 of cells and memories) as 2,870.40 by
498.96 um (1,432,215 um2). The design is now built at ``UPDATE_II`` = 2,
whose cell count is the nearer to the 18,000 of the estimate, and the
outline is restated again from the partition routed at 2 in the first
outline (run ``canceller_route_ii2_a``): 19,850 cells of 306,436 um2 and
the four memories' 385,067 um2, 691,503 um2 in all, which fill 47.72% of
the core of 2,860.80 by 506.52 um. At 52% they need a core of
1,329,813 um2. The core keeps its width, which the memory row sets, so its
height is 464.85 um, or 123 rows of 3.78 um: a core of 2,860.80 by
464.94 um (51.99%). With the margin of ten sites and one row on each side
for the pins, the partition outline is 2,870.40 by 472.50 um.

=======================  =========================  ====================
Outline                  Size (um)                  Area (um2)
=======================  =========================  ====================
partition core at 52%    2,860.80 by 464.94         1,330,100
partition at 52%         2,870.40 by 472.50         1,356,264
die, 1.3:1               3,339.84 by 2,570.40       8,584,725
=======================  =========================  ====================

The utilization script on the routed partition allows 51.5% to 52.5%. One
row of the core moves the figure by 0.42 points, so the band holds the
nearest row count and fails a partition that is a row too tall or too
short. Repair and the clock tree move the routed area by a few tenths of a
percent from one layout to the next, which the band also absorbs. The
spares and their ties count in utilization: the partition's 42 clusters
take 8,459 um2, 0.64 points of the core, which leaves about 51.86% to the
rest of the partition.

The die does not shrink with the partitions: its width is fixed by the row
of partitions and the east strip, and at 1.3:1 that fixes its height. The
166 um that the four shorter partitions free goes to the south strip and
the north margin, not to the channels, which stay within 40 um. The die
area is the figure for a goal on ``die_area_um2`` (at most 8,584,725 um2).

The IR-drop limit of 2% per rail at 1.25 times the heavier workload is 1.6% at
that workload's power, shared as 1.0% for the top and 0.6% for a partition,
because the drops of the levels add.

Each level's repair keeps a margin over what the flow's own timer reads,
and sign-off must still read setup and hold at or above zero. The flow's
wire estimates take each corner at sign-off's RC, as the extraction does:
the slow corner at maximum RC and the fast corner at minimum RC, with the
capacitance times 1.12 and 0.88. Each routed layer's capacitance per um is
fitted to the kit's extraction of the level's own routed layout
(``LAYER_CAPACITANCE`` of each level, fitted by
``scripts/fit_layer_capacitance.py``), and the vias take the technology
LEF's resistance (``flow/scripts/rc_corners.tcl``). Only Metal2 to Metal5
are fitted, since neither level routes a signal on Metal1, which keeps the
platform's value:

==========  ======  ======  ======  ======
fF/um       Metal2  Metal3  Metal4  Metal5
==========  ======  ======  ======  ======
platform    1.69    1.83    1.66    0.86
top         1.20    1.75    1.35    1.70
partition   1.41    1.47    1.14    1.35
==========  ======  ======  ======  ======

At the top, the cells that placement repair leaves driving nothing are
removed before the clock tree's repair reads hold, not after routing. The
margins then cover what the repair stages still cannot see: the estimates
of global routing against the extraction of the detailed routes, and most
of all the clock tree's arrival. Clock wires extract at about 30% less
capacitance per um on Metal4 and Metal5 than signal wires, which one value
per layer cannot tell apart, so the estimates put the fast corner's clock
arrival 0.2 to 0.3 ns late and move the skew between registers by up to
0.1 ns. In the partition the largest loss is at the memories' data pins,
where the estimates of a few nets ahead of the pin read about 1.5 times
their extraction at the fast corner.

The loss was measured on two layouts of each level built this way, over
every endpoint that global-routing repair read within 0.8 ns (setup) or
0.2 ns (hold) of closure, against the same endpoint timed on the extracted
layout at sign-off's corners, and sign-off's own timer was compared with
the flow's on each whole layout:

====================================================  ===========  ==========  ==========
Loss from global-routing repair to sign-off           Setup, slow  Hold, fast  Hold, slow
====================================================  ===========  ==========  ==========
top, worst endpoint, flow's timer                     0.063 ns     0.102 ns    0.024 ns
top, sign-off's timer below the flow's                none         0.022 ns    0.050 ns
partition, worst endpoint, flow's timer               0.013 ns     0.103 ns    none
partition, sign-off's timer below the flow's          0.043 ns     0.001 ns    0.007 ns
====================================================  ===========  ==========  ==========

The partition's figures are those of runs a and b in the run record
"Partition repair at sign-off's RC corners". Each margin is the worst
endpoint's loss rounded up to 10 ps (``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` of each level):

==========  ========  =======
Level       Setup     Hold
==========  ========  =======
top         0.07 ns   0.11 ns
partition   0.02 ns   0.11 ns
==========  ========  =======

The partition's capacitance and slew margins are 5%, down from 15% and
10%, because its estimates now carry the 12% of capacitance that sign-off
adds at maximum RC. The top keeps 15% and 10%.

The timers' difference is not added to them. It lies on the input ports,
whose budgets count from the mean clock arrival, which each timer takes
from a register of its own. A margin before routing does not reach these
paths either: an input port of the top that global-routing repair read at
+0.23 ns lost 0.19 ns with the routed tree's skew, and sign-off then read it
at -0.008 ns on a layout repaired to 0.09 ns of hold. The top's ECO, which
times the routed layout at sign-off's corners, therefore repairs hold
wherever it reads less than 0.05 ns (``ECO_HOLD_GUARD``), up to that
figure. In the partition sign-off's timer reads hold within 0.007 ns of
the flow's, and setup 0.043 ns below it only on the scan inputs, where
sign-off still reads +0.096 ns, so the partition's ECO has no guard. The
flow's constraints leave the scan hops between ``clk`` and ``pclk`` timed
for hold, so that shift mode's hold is repaired with the same margin. If
you change the extraction rules, the routing layers or the margins, fit the
layer capacitance again on a routed layout and the nominal SPEF of its
extraction, and measure the loss again before you trust the margins.

The partition's ``scan_in`` budget follows the grade, because a scan
segment enters from the top's lockup latch, which opens on the falling
edge, so the path has half a period. The top's side is the latch's gate to
output (0.6 ns), a buffered hop of up to 2.2 mm (1.1 ns) and the skew
between the levels (0.7 ns), 2.4 ns after the falling edge at both grades.
The partition keeps about 0.6 ns of its own to the first chain flop:

=========  ===========  ===========  =======================  ===========
Grade      Half period  Uncertainty  Partition's own part     Budget
=========  ===========  ===========  =======================  ===========
137.5 MHz  3.636 ns     0.218 ns     0.618 ns                 2.8 ns
150 MHz    3.333 ns     0.218 ns     0.615 ns                 2.5 ns
=========  ===========  ===========  =======================  ===========

Both budgets cover the top's 2.4 ns. A single budget cannot serve both
grades: 2.8 ns leaves the routed partition 0.168 ns short at 150 MHz, and a
budget below 2.8 ns fails the 137.5 MHz configuration's port entry. The
layout flow keeps 2.8 ns, with which release 1.2's partition was built.

The residual memories' reads bound the top at 150 MHz. A read's clock to
output at the slow corner with the late derate is about 5.6 ns, and with
0.3 ns of wire and buffer to the read-data register, its setup of about
0.4 ns and the uncertainty of 0.218 ns the path takes 6.55 ns of the
6.667 ns period, so about 0.1 ns is left for the clocks. The tree balances a
memory's clock pins against its registers, but the two branches part near
the root, and the 5% derates on their roughly 2.4 ns of insertion cost
about 0.24 ns. Release 1.6's first top layout also clocked ``u_mem_resid0`` 0.05 ns
after its registers. Behind the tree, each memory's ``A_CLK`` and ``B_CLK``
therefore move to an ``sg13g2_buf_8`` of their own beside them, whose input
joins the free-running tree net within 250 um (no gated or inverted net, and
no net that already drives 8 pins) that brings the pins nearest 0.3 ns
before the earliest register that the memory's read data reaches on either
port, since BIST reads port B too. The lead of 0.3 ns covers the derates
with about 0.15 ns to spare. The memories' own inputs lose it, and keep
about 1 ns of setup at 150 MHz. The buffer's input may sit on a weak branch
of the tree, so its slew is held to 0.4 ns at the slow corner rather than
the clock pins' 0.15 ns, and the buffer drives the pins sharply. The leads
that the tree allows, and the slack that they give, are in each release's
record.
