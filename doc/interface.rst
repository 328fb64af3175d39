Grouper-RFI interface
=====================

This document gives everything that is seen at the ports and registers of the
top level, ``grouper``, and of the IF partition, ``canceller``. The behaviour
behind it (arithmetic, pipeline and states) is in the plan, Grouper-RFI
specification. Where two requests can meet on one register, address or memory,
the outcome is given here.

Conventions
-----------

All ``clk`` ports are sampled and driven on the rising edge of ``clk``, the
control port on the rising edge of ``pclk``, and the TAP as IEEE 1149.1 says
(inputs on the rising edge of ``tck``, ``jtag_tdo`` on the falling edge).
Resets are active low and asserted asynchronously. Bit 0 is the least
significant bit. Numbers in the ``0x`` form are hexadecimal.

Top-level ports
---------------

=====================  =====  ======  ==========================================================
Port                   Width  Dir     Function
=====================  =====  ======  ==========================================================
``clk``                1      in      core clock, 137.5 MHz (150 MHz grade from release 1.4)
``rst_n``              1      in      core reset
``bin_valid``          4      in      bit ``i``: IF ``i`` bin present
``bin_first``          4      in      bit ``i``: IF ``i`` bin is bin 0 of a spectrum
``bin_main_re``        48     in      IF ``i`` main-feed real part in bits 12i+11 to 12i, signed
``bin_main_im``        48     in      main-feed imaginary part, same layout
``bin_ref_re``         48     in      reference-feed real part, same layout
``bin_ref_im``         48     in      reference-feed imaginary part, same layout
``clean_valid``        4      out     bit ``i``: cleaned bin of IF ``i`` present
``clean_first``        4      out     bit ``i``: cleaned bin is bin 0
``clean_re``           64     out     IF ``i`` cleaned real part in bits 16i+15 to 16i, signed
``clean_im``           64     out     cleaned imaginary part, same layout
``pclk``               1      in      control-port clock, 50 MHz
``prst_n``             1      in      control-port reset
``ctl_req``            1      in      request, four-phase
``ctl_write``          1      in      1 for a write, 0 for a read
``ctl_addr``           12     in      word address
``ctl_wdata``          32     in      write data
``ctl_ack``            1      out     acknowledge
``ctl_rdata``          32     out     read data, valid while ``ctl_ack`` is high
``ctl_err``            1      out     error, valid while ``ctl_ack`` is high
``tck``                1      in      TAP clock, 20 MHz
``trst_n``             1      in      TAP reset
``jtag_tms``           1      in      TAP mode select
``jtag_tdi``           1      in      TAP data in
``jtag_tdo``           1      out     TAP data out
``test_mode``          1      in      1 in scan shift and capture
``scan_en``            1      in      1 in scan shift
``scan_in``            32     in      scan chain inputs
``scan_out``           32     out     scan chain outputs
=====================  =====  ======  ==========================================================

``jtag_tdo`` is always driven, since the block's ports are not chip pins. It
carries the selected register's serial output in Shift-IR and Shift-DR and is
0 in every other TAP state.

Bin stream
----------

Each IF delivers one bin per clock while ``bin_valid[i]`` is high. The bins of
a spectrum arrive in order, bin 0 first, with ``bin_first[i]`` high on bin 0
only. ``bin_first[i]`` is ignored while ``bin_valid[i]`` is low. Cycles with
``bin_valid[i]`` low (gaps) may fall anywhere. The four IFs are independent, and
the block works on each at any phase against the others.

A bin taken at the top's inputs on edge ``t`` leaves on the ``clean_*`` ports
after edge ``t + 7`` (latency 7 cycles) when ``clean_valid[i]`` is high.
``clean_first[i]`` marks the output bin 0. The cleaned value is
``16·(M − W·R)`` rounded and saturated to 16 bits (format S11.4), as the plan
defines. Gaps at the input give gaps at the output in the same cycles.

``clean_valid[i]`` stays low for every bin taken while IF ``i`` is unlocked
(after reset, after a clear and after BIST, until the next ``bin_first``), and
while BIST runs, which for an IF whose partition the mask leaves out ends with
its unlock at the end of the March.

A stream is well formed when every spectrum holds exactly 256 valid bins and
each starts with ``first``. Two framing faults are detected and set the IF's
sticky bit in ``FRAME_ERR``:

- A ``first`` on a bin other than the 257th: the bin counter restarts at 0 with
  that bin.
- A valid bin after bin 255 without ``first``: the bin is taken as bin 0 of a
  new spectrum, and ``clean_first`` stays low on it.

Control port
------------

The port is a four-phase request/acknowledge port on ``pclk``. The host sets
``ctl_addr``, ``ctl_write`` and ``ctl_wdata`` and raises ``ctl_req``, and holds
all four stable until it sees ``ctl_ack`` high. The block then has ``ctl_rdata``
and ``ctl_err`` valid while ``ctl_ack`` is high. The host lowers ``ctl_req``,
and the block lowers ``ctl_ack`` in response. The host must not raise
``ctl_req`` again before it sees ``ctl_ack`` low. The number of cycles from
request to acknowledge is not fixed (at least 4 ``pclk`` cycles, typically 7 to 9).
For a write, ``ctl_rdata`` is 0.

Each request is carried out exactly once:

- While ``rst_n`` is asserted, and until the core has left reset, no request is
  acknowledged. A request that is pending when ``rst_n`` is asserted, or raised
  during it, is carried out after the core leaves reset and is then
  acknowledged. A register write of such a request lands in the reset state.
- After ``prst_n``, the port first waits for ``ctl_req`` to be seen low. A request
  level still high from before the reset is never taken as a new request, and a
  request that was pending when ``prst_n`` was asserted is dropped; it may or may
  not have been carried out.
- A request must not be raised while ``prst_n`` is asserted. The port may take
  its level as one held from before the reset and then waits for ``ctl_req`` to
  fall.

Register map
------------

Addresses are 12-bit word addresses. Registers lie below 0x400, and the residual
memories of the four IFs at ``0x400 + 256·i + k`` for IF ``i`` and bin ``k``.
Bits that a register does not define read as 0, and writes to them are ignored.

=========  ==============  ======  ============  ==========================================================================
Address    Name            Access  Reset         Fields
=========  ==============  ======  ============  ==========================================================================
0x000      ``ID``          R       see below     [31:8] block identifier 0x475246, [7:0] mask revision
0x001      ``CTRL``        RW      0x0000000F    [3:0] ``adapt`` of IF 0 to 3, [7:4] ``freeze`` of IF 0 to 3
0x002      ``CLEAR``       W       (reads 0)     [3:0] writing 1 clears IF ``i``
0x003      ``SHIFT``       RW      0x00004444    [4i+3:4i] forgetting shift ``a`` of IF ``i``, 0 to 10
0x004      ``FRAME_ERR``   R       0x00000000    [3:0] sticky framing error of IF ``i``
0x005      ``INT_COUNT``   RW      0x00000001    [15:0] spectra per integration, 1 to 65535
0x006      ``INT_SHIFT``   RW      0x00000000    [4:0] right shift of the squared bin, 0 to 31
0x007      ``INT_START``   W       (reads 0)     [3:0] writing 1 starts an integration of IF ``i``
0x008      ``INT_STATUS``  R       0x00000000    [3:0] ``busy``, [7:4] ``done``, [11:8] ``aborted``, bit ``i`` for IF ``i``
=========  ==============  ======  ============  ==========================================================================

The upper 24 bits of ``ID`` are the same in every release. The low byte is
the mask revision number, so that software and test can tell the mask sets
apart:

========  ===================  ==============  =========================
Revision  Masks of             ``ID`` reads    Core clock grades
========  ===================  ==============  =========================
0x01      releases 1.0 to 1.2  0x47524601      137.5 MHz
0x02      release 1.3          0x47524602      137.5 MHz
0x03      release 1.4          0x47524603      137.5 MHz and 150 MHz
0x05      release 1.6          0x47524605      137.5 MHz and 150 MHz
0x06      release 1.7          0x47524606      137.5 MHz and 150 MHz
========  ===================  ==============  =========================

Revision 0x04 was given to release 1.5, a revision of release 1.4's masks
with four ``CLIP`` registers, which was not released. No mask set of a
release carries registers above 0x008.

The grade is not held in a register. A block whose ``ID`` reads 0x03 or
above may be clocked at up to 150 MHz, and every earlier mask set at up to
137.5 MHz.

Register rules:

- A write to ``SHIFT`` stores a field above 10 as 10, so writing 0xF reads back
  0xA. A write to ``INT_COUNT`` stores 0 as 1.
- ``CTRL`` and ``SHIFT`` are taken by each partition at its next bin 0, so a
  change in mid-spectrum acts from the next spectrum on. A write of ``CTRL``,
  ``SHIFT``, ``CLEAR`` or ``INT_START`` has reached the partitions and
  integrators at most 8 ``clk`` cycles after ``ctl_ack`` rises.
- ``INT_COUNT`` and ``INT_SHIFT`` are copied by an integrator when it is started,
  so a later write acts from the next integration on.
- A ``CLEAR`` write unlocks the IF (see the plan, Unlocked and clearing states)
  and clears its ``FRAME_ERR`` bit. A framing error can't be set in the cycle of
  the clear, because no framing is checked while the IF is unlocked. A framing
  error detected before the clear reaches the partition is cleared with it.
- An ``INT_START`` write arms the integrator of each IF whose bit is 1: ``busy``
  rises and ``done`` and ``aborted`` fall, even when it was running, in which
  case the running integration is dropped and starts again. Start wins over a
  ``done`` that the hardware sets in the same cycle.
- A BIST start ends every integration: ``busy`` falls and ``aborted`` rises for
  each IF that was busy.
- A BIST run that holds the stream withholds the cleaned bins from some edge
  ``h`` on. An integration that it ends has written the words of the bins that
  left the clean ports at edge ``h`` − 6 or earlier, and of no later bin. If its
  last bin left at ``h`` − 7 or earlier, it ends done. If it left at ``h`` − 6,
  it ends aborted with that word written. If it left later, it ends aborted.
- A write to a read-only register (``ID``, ``FRAME_ERR``, ``INT_STATUS``)
  changes nothing and returns ``ctl_err`` = 1. Reads of ``CLEAR`` and
  ``INT_START`` return 0 with ``ctl_err`` = 0.
- An address from 0x009 to 0x3FF or from 0x800 to 0xFFF returns ``ctl_err`` = 1
  and ``ctl_rdata`` = 0, and a write there changes nothing.

Residual memories
-----------------

Word ``k`` of IF ``i`` holds the integrated residual power of bin ``k`` as a
32-bit unsigned number. A read returns it, and a write stores ``ctl_wdata``.

- While IF ``i``'s integrator is busy (armed or running), an access to its
  words is refused: ``ctl_err`` = 1, ``ctl_rdata`` = 0, and nothing is written.
  Accesses to the words of other IFs are served.
- While a BIST run with a non-empty mask runs, every residual-memory access is
  refused in the same way. An empty-mask start refuses none. Register accesses
  are served during BIST.
- The memories are not reset. Their contents after power-up, or after a BIST
  run that selects them, are undefined until an integration or a write has
  stored them. A run that leaves a residual memory out keeps its words.

TAP
---

The TAP follows IEEE 1149.1 for its 16-state controller, with a 4-bit
instruction register whose Capture-IR value is 0b0001. Test-Logic-Reset, reached
by ``trst_n`` or by five ``tck`` cycles with ``jtag_tms`` high, selects BYPASS.
The block has no boundary-scan register, so EXTEST, SAMPLE/PRELOAD and every
other unassigned code select BYPASS. There is no IDCODE register.

===========  ===============  ======  ============================================  ===============================
Code         Instruction      Length  Capture-DR loads                              Update-DR
===========  ===============  ======  ============================================  ===============================
0x8          ``BIST_CTRL``    20      the macro mask last written                   stores the mask and starts BIST
0x9          ``BIST_STATUS``  40      [19:0] ``done`` and [39:20] ``fail`` of each  nothing
                                      macro once the run has finished, else 0
0xF          ``BYPASS``       1       0                                             nothing
0x0 to 0x7,  ``BYPASS``       1       0                                             nothing
0xA to 0xE
===========  ===============  ======  ============================================  ===============================

The instruction and data registers shift from ``jtag_tdi`` into the most
significant bit towards bit 0, and bit 0 leaves first on ``jtag_tdo``.

Macro index ``m`` in both registers:

=====  ========================================================
``m``  Macro
=====  ========================================================
4i     IF ``i`` reference power ``P`` (``u_if<i>.u_mem_power``)
4i+1   IF ``i`` correlation real part (``u_mem_corr_re``)
4i+2   IF ``i`` correlation imaginary part (``u_mem_corr_im``)
4i+3   IF ``i`` weight ``W`` (``u_mem_weight``)
16+i   residual memory of IF ``i`` (``u_mem_resid<i>``)
=====  ========================================================

BIST protocol:

1. Load ``BIST_CTRL`` (IR 0x8) and shift the 20-bit mask. Each Update-DR in
   ``BIST_CTRL`` stores the mask and starts one BIST run of the macros whose bit
   is 1. The run begins in the core a few ``clk`` cycles later, and the stream
   is held (``clean_valid`` low) from at most 20 ``clk`` cycles after the
   falling ``tck`` edge in Update-DR.
2. Load ``BIST_STATUS`` (IR 0x9) and shift 40 bits, repeating until the ``done``
   bits of the selected macros read 1. Until the run has finished, Capture-DR
   loads 0 into all 40 bits. After it, ``done[m]`` is 1 for each macro that ran,
   and ``fail[m]`` is 1 for each that gave a wrong read on either port.
3. A start while a run is in progress is ignored. A start with an empty mask
   clears the status and runs nothing. Its run lasts 32 ``clk`` cycles and ends
   with every ``done`` bit 0, so a start in those cycles is ignored. Like any
   start, it ends every integration, but it does not stop the stream or unlock
   the partitions. The
   status changes at least 32 ``clk`` cycles after a start, so the TAP's
   synchronized finished flag has fallen first.
4. The mask is emptied by ``trst_n`` only, not when Test-Logic-Reset is reached
   through ``jtag_tms``.
5. A BIST start and an ``INT_START`` write in the same cycle leave the integrator
   armed.

A run takes 5,120 March cycles and about 40 more for its entry and exit (see the
plan, BIST). The whole sequence above, with the TAP at 20 MHz, takes well under
50,000 ``clk`` cycles. During a run every partition whose macros the mask selects stops its
stream. A partition that the mask leaves out takes its stream and checks its
framing until it is unlocked at the end of the March. Every IF holds
``clean_valid`` low until it is unlocked, and every integration ends.

BIST procedure
~~~~~~~~~~~~~~

BIST runs with ``test_mode`` and ``scan_en`` at 0, ``rst_n`` and ``trst_n``
high and ``clk`` running at its functional frequency. The testbench's
``bist_fault`` run uses the sequence below, with ``tck`` at 20 MHz. Every scan
starts and ends in Run-Test/Idle, ``jtag_tms`` and ``jtag_tdi`` change after the
falling edge of ``tck``, and ``jtag_tdo`` is read at the rising edge.

================  =========================================  ============================================
Scan              ``jtag_tms``, one value a ``tck`` cycle    Data
================  =========================================  ============================================
IR scan           1 1 0 0, then 0 0 0 1 while the 4 bits     code bit 0 first on ``jtag_tdi``, while
                  shift, then 1 0                            ``jtag_tdo`` gives the Capture-IR value
                                                             0b0001, bit 0 first
DR scan of ``n``  1 0 0, then ``n`` - 1 zeros and a 1 while  bit 0 first on ``jtag_tdi`` and ``jtag_tdo``
bits              the bits shift, then 1 0
================  =========================================  ============================================

1. Select ``BIST_CTRL`` with an IR scan of 0x8.
2. Scan 20 bits with the mask (0xFFFFF for every macro). The bits shifted out
   are the mask before this one. The Update-DR of this scan starts the run.
3. Select ``BIST_STATUS`` with an IR scan of 0x9.
4. Scan 40 bits of 0 and repeat. While the run goes on all 40 bits read 0. Stop
   at the first scan whose bits 19 to 0 equal the mask. Any other non-zero value
   is a fault of the controller.
5. Read each macro's result in that same scan. Bit ``m`` is ``done[m]`` and bit
   ``20 + m`` is ``fail[m]``, with ``m`` as in the table above. A macro passed
   when its ``done`` bit is 1 and its ``fail`` bit 0.

Each status scan takes 45 ``tck`` cycles (2.25 us, about 310 ``clk`` cycles),
so the end of a run is seen about one status scan after it happens.

=======================================  ==============  ============================================
Run                                      ``clk`` cycles  Source
=======================================  ==============  ============================================
all 20 macros, from the start of step 1  5,881           ``FIGURE bist_cycles`` of the ``bist_fault``
to the end of the scan in step 5                         run in gate-level simulation of the routed
                                                         netlists, sign-off of release 1.0
=======================================  ==============  ============================================

Resets
------

Each reset is asserted asynchronously and released through synchronizers in
each level and domain that uses it. In ``test_mode`` the synchronizers are
bypassed and the pins act directly.

==========  ===============  ================================================================================
Reset       Minimum length   Effect of this reset alone
==========  ===============  ================================================================================
``rst_n``   100 ns           The core (partitions, integrators, register file, BIST) returns to reset. Every
                             IF is unlocked, BIST stops, the register file takes its reset values. The
                             control port holds a pending request until the core is out of reset, then
                             carries it out. The TAP keeps its state, and a BIST start not yet taken is lost.
                             ``BIST_STATUS`` reads 0 until the next run has finished.
``prst_n``  40 ns            The control-port front end returns to idle and waits for ``ctl_req`` low. The
                             core is unaffected; an access already taken by the core completes in the core.
``trst_n``  100 ns           The TAP goes to Test-Logic-Reset with BYPASS and an empty mask. A run in
                             progress goes on, and its status stays readable afterwards. A start not yet
                             taken by the core is lost, and no start is seen at release.
==========  ===============  ================================================================================

After a reset pin rises, its domain takes its first transfer at the third
rising edge of its clock: a bin at the third ``clk`` edge, and a ``jtag_tms``
value at the third ``tck`` edge (the TAP stays in Test-Logic-Reset until then).
A control-port request raised at or after the release of ``prst_n`` is served.

The minimum length covers two cycles of the slowest clock of every domain that
the reset reaches: the ``tck`` domain for ``rst_n`` and ``trst_n``, and the
``pclk`` domain for ``prst_n``. No port takes a transfer while the logic behind
it is in reset: no bin is accepted and no control-port or TAP transfer is
acknowledged or started. The first access after a reset ends may come in the
first cycle after the release.

Test
----

Two static pins set the mode. The constraints hold both at constants in
every mode and time no change of them, so the scan protocol below gives
``scan_en`` time to settle around each capture.

=======  =============  ===========  ========================================  ========================================
Mode     ``test_mode``  ``scan_en``  Clocks                                    Use
=======  =============  ===========  ========================================  ========================================
func     0              0            ``clk`` 137.5 MHz, ``pclk`` 50 MHz,       normal operation
                                     ``tck`` 20 MHz, asynchronous
shift    1              1            ``clk``, ``pclk`` and ``tck`` from one    loading and unloading the 32 scan chains
                                     25 MHz tester clock, rising edges
                                     together
capture  1              0            one launch and capture pulse pair of      at-speed test of one clock's logic
                                     ``clk`` (7.2727 ns apart) or of ``pclk``
                                     (20 ns apart)
bist     0              0            as in func                                memory BIST through the TAP (see BIST
                                                                               procedure)
=======  =============  ===========  ========================================  ========================================

A scan test runs as follows:

1. Set ``test_mode`` to 1 and hold ``rst_n``, ``prst_n`` and ``trst_n`` high.
   In ``test_mode`` a reset pin reaches the flops of its domains directly, so
   a low pin would clear them during shift and capture. Keep the TAP in
   Run-Test/Idle with ``jtag_tms`` low. Its registers are in no chain.
2. Set ``scan_en`` to 1 and give as many shift cycles as the longest chain
   has flops (355 in the table below).
3. Lower ``scan_en``. ``scan_en`` must settle for at least two shift periods
   (80 ns) before the launch pulse. Then give the launch and capture pair.
4. Raise ``scan_en`` at least two shift periods before the first shift edge
   and shift the result out while the next pattern goes in.

The capture constraints time each clock against itself. A path from a
``clk`` flop to a ``pclk`` flop, or back, is only bounded, so a pattern
pulses the pair of one clock, and a flop of the other clock that its launch
reaches is not compared.

In shift mode the scan ports are timed against each rising edge of the shift
clock:

==============  ==============================================================
Port            Timing
==============  ==============================================================
``scan_in``     changes from 0 to 16 ns after a rising edge, taken at the next
``scan_out``    valid from 24 ns after a rising edge until the next rising edge
==============  ==============================================================

Chain ``i`` runs from ``scan_in[i]`` through a first top segment, segment
``i mod 8`` of partition ``u_if<i/8>`` and a second top segment to
``scan_out[i]``, and its last flop is a top flop on ``clk``. Lockup latches
pass the data on within the same shift cycle and add no stage. The lengths
below are those of the routed top of release 1.1.

=====================================  ============  =========================================
Chains                                 Flops         Of which in the partition segment
=====================================  ============  =========================================
0 to 3, 11 and 24                      355           278
4, 8 to 10, 12, 16 to 20, 25 to 28     354           278
5 to 7, 13 to 15, 21 to 23, 29 to 31   353           277
=====================================  ============  =========================================

The scan chain definition is handed over with the layout. It lists every
chain from ``scan_in`` to ``scan_out`` with each flop, lockup latch and
partition segment, and its header explains the format.

IF partition ports
------------------

The partition ``canceller`` is instantiated as ``u_if0`` to ``u_if3``, with every
port driven from or into a register of the top, except the clock, the reset and
the test pins.

======================  =====  ===  ====================================================================
Port                    Width  Dir  Function
======================  =====  ===  ====================================================================
``clk``                 1      in   core clock
``rst_n``               1      in   core reset, synchronized inside
``in_valid``            1      in   bin present
``in_first``            1      in   bin 0
``in_main_re``          12     in   main-feed real part
``in_main_im``          12     in   main-feed imaginary part
``in_ref_re``           12     in   reference real part
``in_ref_im``           12     in   reference imaginary part
``out_valid``           1      out  cleaned bin present, 5 cycles after its input edge
``out_first``           1      out  cleaned bin 0
``out_re``              16     out  cleaned real part, S11.4
``out_im``              16     out  cleaned imaginary part, S11.4
``cfg_shift``           4      in   forgetting shift, taken at bin 0 (the top stores at most 10)
``cfg_adapt``           1      in   adaptation on, taken at bin 0
``cfg_freeze``          1      in   weight frozen, taken at bin 0
``cfg_clear``           1      in   one-cycle clear pulse
``stat_frame_err``      1      out  sticky framing error, cleared by ``cfg_clear`` and reset
``bist_en``             4      in   BIST mode of each macro, bit ``j`` for macro ``4i+j``
``bist_cmd``            12     in   BIST command: {op[1:0], port_b, data, address[7:0]}
``bist_fail``           4      out  sticky fail bit of each macro's collar
``test_mode``           1      in   reset bypass
``scan_en``             1      in   scan shift, also the clock gates' test enable
``scan_in``             8      in   partition scan segment inputs
``scan_out``            8      out  partition scan segment outputs
======================  =====  ===  ====================================================================

``cfg_clear`` high at a clock edge makes the bin taken at that same edge the
first bin seen in the unlocked state. ``cfg_shift``, ``cfg_adapt`` and
``cfg_freeze`` are sampled at the edge that takes bin 0.

The partition releases ``rst_n`` through a two-flop synchronizer of its own.
It takes its first bin at the third ``clk`` edge after ``rst_n`` rises, and a
bin at the first or second edge is not accepted. In ``test_mode`` the
synchronizer is bypassed, and the first edge takes a bin.

BIST commands (``op``): 00 idle, 01 write the data bit to all 32 bits of the
address on the selected port, 10 read the address on the selected port and
compare every bit with the data bit, 11 clear the fail bit. A command at the
partition's pins on edge ``e`` reaches the macro at edge ``e + 2``, and a read's
compare sets the fail bit at edge ``e + 4``. ``bist_fail[j]`` follows one edge
later. A macro takes commands only while its ``bist_en`` bit has been high for
at least 3 cycles, and the controller keeps the command bus idle during that
time.

When any ``bist_en`` bit rises, the partition stops its functional memory
accesses at once, unlocks, and raises the macros' ``BIST_EN`` pins one cycle
later, so that no access falls in the cycle before or after a change of
``BIST_EN``. When the last bit falls, ``BIST_EN`` falls one cycle later and
functional accesses resume a cycle after that. At the macro this means that
``MEN`` and ``BIST_MEN`` are low at the last rising edge that samples the old
``BIST_EN`` level and at the first edge that samples the new one. An
asynchronous ``rst_n`` during a run is the exception, since it drops ``BIST_EN``
at once, and the memories are undefined after it.
