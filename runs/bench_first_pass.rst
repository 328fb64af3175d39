Testbench first pass, UPDATE_II = 2 build, mutants and coverage
===============================================================

The testbench passed 9 of its 10 runs on the RTL. This record gives the
cause of the failing run, the runs added for the review cases R17 to R19, and
the first mutant and coverage figures of both levels.

reset_all
---------

``reset_all`` asserts the three resets during a BIST run and a control-port
transfer, releases them right before a bin 0, and then checks that
cancellation converges again. It failed on the convergence check with no
output mismatch::

   reset_all IF0 residual dB:   -0.0   -3.0   -3.0
   ERROR cycle 3166: reset_all IF0: residual -3.0 dB, not below -10.0 dB

The RTL behaved as the specification says, since every cleaned bin matched
the model. The bench cleared its convergence record only after the first
accesses that follow the release, and the TAP half of those accesses takes
about 90 ``tck`` cycles, which is 2.5 spectra. The record therefore began
with a spectrum that was already cleaned with adapted weights, and compared
later spectra against it. The record is now cleared at the release, so it
begins with the clearing spectrum:

=========  ==================================  ==================================
IF         before                              after
=========  ==================================  ==================================
IF0        -0.0  -3.0  -3.0                    -0.0  -0.1  -17.8  -20.8  -20.8
IF3        -0.0   1.9   4.3                    -0.0  -0.0  -25.0  -23.0  -20.7
=========  ==================================  ==================================

At ``UPDATE_II`` = 2 each bin adapts every second spectrum, so a convergence
check now needs 2 + ``UPDATE_II`` whole spectra, and ``reset_core`` waits one
spectrum longer there.

UPDATE_II = 2
-------------

``make sim-ii2`` copies the sources into the build folder with
``UPDATE_II`` = 2 in the copy of ``grouper_pkg.sv`` and runs every run
against the model's ``UPDATE_II`` = 2 expectations. All 10 runs pass. A run
whose log does not report ``UPDATE_II 2``, or a package in which the
parameter is not found, fails the target.

Every streaming run drives well-formed spectra, in which bin 255 of an odd
spectrum and bin 0 of the next even spectrum enter the update hardware two
cycles apart (R19). ``stream`` also ends an even spectrum after 101 bins, so
that the update of bin 100 and that of bin 1 of the next spectrum would
enter one cycle apart, and fails unless both cases were driven on IF0::

   IF0 update entries: 9 of bin 0 two cycles after bin 255, 3 dropped one cycle after another

Two changes were made to a copy of the RTL to see the checks fail:

=====================================================  ==============================================
Change in the copy                                     Result
=====================================================  ==============================================
even spectra enter at their read (``bin_late`` at 0)   ``workload`` 20 mismatches, all at bin 0 of
                                                       IF0 and IF1; ``stream`` 116; ``reset_core`` 587
a close entry is no longer dropped                     ``stream`` 28 mismatches
=====================================================  ==============================================

Resets in transfers (R17) and clears in integrations (R18)
----------------------------------------------------------

``reset_core`` asserts ``rst_n`` at each ``clk`` offset from 0 to 27 after a
request, once with the crossing's toggles at 0 and once at 1, and at each
offset from −6 to 14 around Update-DR of a BIST start, once from each level
of the start toggle. ``reset_port`` asserts ``prst_n`` at each offset with the
request held and with it released, and ``reset_tap`` asserts ``trst_n`` around
Update-DR from both levels. Every transfer must be acknowledged exactly once,
and after ``rst_n`` a start that was not taken must not run. ``reset_core``
also releases ``rst_n`` in ``test_mode``, where the first edge takes a bin.

Ends of the toggle crossings were moved to one domain's reset in copies of
``grouper.sv``:

=====================================================  ==============================================
Change in the copy                                     Result
=====================================================  ==============================================
both control-port ends reset by their own domain only  ``reset_core`` 35 errors (acknowledge during
                                                       ``rst_n``, write lost)
port end reset by ``prst_n`` only                      ``reset_core`` 35 errors
core end reset by ``rst_n`` only                       not caught (see below)
both start ends reset by their own domain only         ``reset_core`` 65,924 mismatches (a false run
                                                       holds the stream), ``reset_tap`` 16 errors
TAP end reset by ``trst_n`` only                       ``reset_core`` 65,924 mismatches
core end reset by ``rst_n`` only                       ``reset_tap`` 16 errors
=====================================================  ==============================================

With the core end of the control-port crossing kept through ``prst_n``, a
``prst_n`` repeats the last request that the core took. Every register write
is then repeated with the same value, so the ports show no difference unless
that request was a ``CLEAR`` or ``INT_START`` and the repeat lands after its
effect has been seen. No run sets that up.

``integrate`` clears IF1 in the first spectrum of an integration and reads
all 256 words, and fails if any word is unknown to the model. With the
restart on an incomplete spectrum removed from a copy of ``integrator.sv``,
it failed with 263 errors.

Mutants and coverage
--------------------

================================  ==============  ==============  ==============  ==============
Figure                            top, first      top, now        partition,      partition,
                                                                  first           now
================================  ==============  ==============  ==============  ==============
mutants over all modules          27 of 30        29 of 30        26 of 30        29 of 30
mutants in control logic          15 of 20        17 of 20        20 of 20        20 of 20
line coverage                     99.3%           100%            100%            100%
branch coverage                   98.6%           100%            98.6%           100%
================================  ==============  ==============  ==============  ==============

The survivors of the first draw were answered with these tests:

- ``bist_fault`` runs twice more with bit 31 of address 0 reading 0 on port A
  and then on port B of every macro. Each collar's compare of each port must
  fail, and the fail bit must outlast the writes that follow (collar
  mutants in ``u_if3.u_collar_corr_im``, ``u_collar_resid1``,
  ``u_collar_corr_re`` and the clear decode).
- The memory model rejects a write-through, since the design issues plain
  reads and writes only (``issue_read`` stuck at 1).
- ``integrate`` reads the last word of each IF as its integration ends, from
  14 staggered start cycles, and the first read served must return the final
  word (``write_last`` inverted).
- ``stream`` drives three spectra of full-scale main bins, which saturate the
  cleaned bins both ways and the integrated sums (constant of the negative
  saturation).

These survivors have no test, because the ports cannot show them:

- ``weight_path`` ``slot_valid`` without reset: the pipeline is 8 stages and
  the shortest ``rst_n`` (100 ns) lasts 13.75 cycles, so it is empty by the
  release.
- ``integrator`` ``pipe_write`` ignoring a flush: it writes one more bin in
  flight, which equals a flush one cycle later, and the flush cycle follows
  an asynchronous crossing.
- ``bist_controller`` settle counter (two mutants): they shorten the 32-cycle
  wait after a start, which only keeps the TAP's synchronized finished flag
  ahead of the status. The TAP needs about 75 ``clk`` cycles to capture the
  status after a start.
- ``reset_sync`` of the partition always bypassed: the top's own input and
  settings registers stay in reset for the two cycles in which the
  partition's release differs.

Coverage excludes the ``default`` branch of the state machines in
``bist_controller``, ``ctl_core`` and ``ctl_frontend``, whose unused state
codes only scan shift can reach.

State-transition coverage (``make coverage-fsm``) is complete, before and
after these changes:

==============================  ========  ==========
Machine                         Taken     Possible
==============================  ========  ==========
TAP controller                  32        32
BIST controller                 15        15
control-port front end          11        11
==============================  ========  ==========

The 10 runs take 6.7 s together in Verilator, the longest being ``integrate``
(1.7 s). Every run also passes under the simulator, at ``UPDATE_II`` = 2, and
the four reset runs from three random start states.
