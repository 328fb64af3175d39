Release 1.5 patches and bench
=============================

Release 1.5 adds the ``CLIP`` registers (interface, Clip counters) and turns
``ID`` to 0x47524604. Release 1.3's and 1.4's patches stay as they are.
Four more patches in ``eco/`` change release 1.4's copies of the register
file and the bench and the frozen integrator and top, and ``make
eco3-sources`` writes the results to ``build/eco3/src``:

================================  ==========================================================
Patch                             Change
================================  ==========================================================
``eco/integrator_1_5.patch``      full-scale and first-word flags through the four stages,
                                  the count and load strobes after the memory write
``eco/reg_file_1_5.patch``        ``REG_CLIP0`` to ``REG_CLIP3`` as local parameters, the
                                  strobes' registers, four 16-bit counters with two clock
                                  gates each, the read decode; ``MASK_REVISION`` 0x04
``eco/grouper_1_5.patch``         the strobes from the integrators to the register file
``eco/grouper_tb_1_5.patch``      the bench's model of the counts, the ``clip`` run, ``CLIP``
                                  in the register and reset runs, ``ID`` against
                                  32'h4752_4604
================================  ==========================================================

A file that release 1.5 patches first (the integrator and the top) starts
from the frozen sources, and the others from release 1.4's copies. The
rules of the earlier patches hold: a hunk moved by one line ended with
``Hunk #1 succeeded at 25 (offset -1 lines)`` and "does not apply cleanly",
and a patch that names ``rtl/squarer.sv`` with "must change
rtl/integrator.sv and nothing else" (run ``eco3_bench``, in a scratch
worktree).

The bench's model
-----------------

The bench counts, for each IF, the words that its model of the integration
writes whose cleaned real or imaginary part has a magnitude of 2047.0 or
more. The first word of an integration or of a restart sets the count to
its own 0 or 1, a start sets 0, a BIST stop drops the counts of the words
that it leaves unwritten, ``rst_n`` sets 0 and the count holds at 65,535.
After ``INT_STATUS`` shows ``done`` or ``aborted`` every ``CLIP`` read must
equal the model. Before that it must equal a count that the model held
between 16 cycles before the request and the acknowledge, because the
interface gives the count's latency as an upper bound only. The ``clip``
run also checks the model itself against counts taken from the plan's
cleaning formula.

============================================================  ==========================
Test                                                          Run
============================================================  ==========================
parts at 2047.0 and just below, both signs, real and          ``clip``; exact counts in
imaginary (W = 0 and W = 2), and saturated parts              ``stream``, ``bist_clean``
the hold at 65,535 (257 spectra of clipped bins, all IFs)     ``clip``
``INT_START`` swept around the last writes of a finishing     ``clip``
and a running integration, and around a BIST start
a restart on an incomplete spectrum                           ``clip``
an integration that BIST aborts                               ``clip``, ``bist_clean``
a read right after ``done`` is seen                           ``clip`` and every wait
a write to ``CLIP``                                           ``clip``, ``regs``
``rst_n`` alone in mid-count, an access in the first cycle    ``clip``, ``reset_core``,
after release                                                 ``reset_all``
``prst_n`` alone and ``trst_n`` alone, counts kept            ``clip``
============================================================  ==========================

Each model rule was broken once in a copy of the bench (a start that keeps
the count, a restart that adds, no BIST roll-back, a roll-back from h − 6,
no hold, a reset that keeps the count, the threshold one step low or high,
the real part alone), and the ``clip`` run failed every time on release
1.5's RTL.

Runs
----

``make sim-eco3`` runs all eleven runs of the patched bench on release
1.5's patched sources at 7.2727 and 6.6667 ns (seed 1): 22 of 22 pass in 20
s. In Verilator, as sign-off builds the bench, the eleven runs take 9.7 s at
7.2727 ns and 9.3 s at 6.6667 ns, against the sign-off command's limit of
40 s and twelve runs.

On release 1.4's RTL every run but ``bist_fault`` and ``reset_tap`` fails, on
``ID`` mismatches and ``CLIP`` reads answered with ``ctl_err`` = 1 (errors:
``workload`` 4, ``bist_clean`` 4, ``regs`` 16, ``stream`` 4, ``integrate`` 16,
``reset_core`` 44, ``reset_port`` 4, ``reset_all`` 6, ``clip`` 334).

``make sim-eco3-gate`` runs ``regs``, ``reset_core``, ``reset_all`` and
``clip`` on the revised top's routed netlist with the partitions' netlist:
4 of 4 pass. The same runs on release 1.4's routed netlists
(``ECO3_GATE_NETLISTS`` pointing at ``eco2``) fail all four, with 16, 44, 6
and 334 errors, the same counts as on release 1.4's RTL, so the bench tells
the two mask sets apart.

What was not checked
--------------------

- The interface gives no fixed latency for a word's count, so reads during
  an integration are checked against a window of the model's counts.
- A restart that a ``CLEAR`` causes while clipped bins arrive, and
  ``prst_n`` or ``trst_n`` during a ``CLIP`` transfer, are not run.
- Exact values one least-significant bit from the threshold are run with
  weights of 0 and 2 only.
