..
   ==========================================================================
   assertions.rst : assertions across a one-cycle core reset, AS1 and C11
   ==========================================================================

==================================================
Assertions Across a One-Cycle Core Reset, AS1, C11
==================================================

1 Fault
=======

A core reset sampled low at one clk edge e while a block is on the output
stopped the simulation at edge e + 3, with the ports doing what the
interface document gives (sections 5.1 and 6).
The assertion ``a_run_length`` in ``top_collector`` failed.
Its disable covers only the cycles in which the synchronized reset is low,
which after a one-edge pulse is the cycle of edge e + 2 alone.
At e + 3 the property was enabled again, and ``$fell(dec_valid)`` saw the
fall that the reset itself made, with ``run_words`` already cleared.
A reset of two edges or more keeps the disable through that cycle, so
every earlier run passed.

2 Mend
======

The collector's three assertions that look back a cycle now hold only when
the previous cycle was out of reset (``$past(rst_n) === 1'b1`` in the
antecedent).
In ``a_run_start`` and ``a_first_starts_run`` the reset's own values
already made the antecedent false in that cycle, so only ``a_run_length``
changes outcome.
The other assertions were read for the same fault:

* ``a_flag_in`` and ``a_parity_in`` (``top_exchange``) look back two
  cycles through registers that no reset touches, so a reset changes
  neither side of the comparison.
* The partition's checks compare present state. Its landing count is
  cleared in the same cycle as the whole stage pipeline, so no landing from
  before a reset meets a pass end after it.
* The ECO patches add no assertion.

The RTL is frozen, so the mend is ``eco/assertions_rtl.patch``, applied by
``make r10-source`` to a copy of the RTL and testbench
(``build/r10_source``).
ECO 1's and ECO 2's copies start from that copy, and every simulation and
sign-off RTL check of release 1.0 reads it.
Synthesis of release 1.0 still reads ``rtl/``.
Release 1.0's and ECO 1's tops synthesized from the patched copies gave
their netlists of the frozen RTL byte for byte (trial in a build of
``aca1c18``), because synthesis leaves assertions out.

3 Test
======

The testbench's ``output_reset`` run sends five blocks and drives
``rst_n`` low for exactly one clk edge while word 1, 2, 31, 61 or 62 of
each is on ``dec_data``.
After 20 idle cycles the next block must come out whole and match the
model.
Up to word 60 the output must be cut.
From word 61 the run ends at edge e + 2, before the reset acts, and the
block must be delivered but not counted.
The core monitor of the bench had assumed ``rst_n`` still low at e + 2.
It now predicts no count for a block whose last word comes by e + 2 and
allows the output to stop at e + 1 or e + 2 after a reset of any length,
as section 5 gives.

The sign-off's bench list holds 12 runs, its maximum, so ``make
bench-periods`` runs ``output_reset`` after the list on each RTL set at
943 and 869 ps, and CI runs it on ECO 2's RTL.
The planted fault ``assertions_unmended`` takes the mend out of ECO 2's
copy, and ``make bench-faults`` requires the run to fail on
``a_run_length``.

Run AS1 built the bench with and without the patch on each RTL set of
``aca1c18``, in a build folder of its own, and ran ``output_reset`` alone.
Its verdicts are given below.

.. table:: Run AS1, output_reset

   ==============  ========  ==========================================  ============
   RTL set         Period    Without the patch                           With it
   ==============  ========  ==========================================  ============
   Release 1.0     943 ps    ``a_run_length`` fails at 1,210.3 ns        BENCH PASS
                   869 ps    ``a_run_length`` fails at 1,123.2 ns        BENCH PASS
   Release 1.1     943 ps    the same                                    BENCH PASS
                   869 ps    the same                                    BENCH PASS
   ECO 2           943 ps    the same                                    BENCH PASS
                   869 ps    the same                                    BENCH PASS
   ==============  ========  ==========================================  ============

The failure comes at the first position (word 1), so the later positions
ran only with the patch.
The run takes 4.5 to 6.7 s of wall time a period.

4 Run C11
=========

Run C11 signed off ``f743fe4`` from a fresh clone with an empty build
folder, on 8 threads.
The layouts were built first on ``aca1c18``, whose layout inputs are the
same, and the clone was then brought to ``f743fe4``.
The content stamps then synthesized ECO 1's, ECO 2's and the grade's tops
again from the mended copies.
Each synthesized netlist came out byte for byte as before, so no layout
stage ran again, and every level's final netlist, DEF and GDS kept its
checksum.
The pictures that the run drew of ECO 1's, both ECO 2 tops and the
grade's partition are byte-equal to those committed from run C10.
The sign-off's equivalence check proved every level's netlists equal to
the mended RTL.

The steps of ``make signoff`` ran as separate makes side by side, up to
three at once, rather than as one ``make signoff``.
Three top sign-offs ran out of memory that way (47 GB machine), the
grade's top without ECO 2 twice and ECO 2's top at 943 ps once.
Each was run again with the same command but the sign-off's ``-j 4``,
beside one other sign-off and run CI15.
The memory also ran out in the mutant proofs of the ECO 2 tops, which the
sign-off notes as "survivors were not tried for equivalence: yosys exited
with -9".
Mutants 0 and 8, which the proof of run C10 found equivalent and
replaced, therefore stand as survivors of both ECO 2 tops this time
(27 of 30 caught, against C10's 29; the limit is 26), beside the
listed survivors 4, 92 and 97.

.. code-block:: text

   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS ldpc_part_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_top_eco1 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults
   SIGNOFF PASS ldpc_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS ldpc_top_1150_eco2: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF OPEN ldpc_top_1150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Every timing, drop, power, cell and area figure of the sign-off equals run
C10's, and the figures that the sign-off writes to ``runs/signoff.csv``
did not change.
The open items of the three tops without ECO 2 are the rows of
``signoff/pending``, with the same reads as in C10.
The project's own checks passed on every top: flat timing (+1.0, +10.8,
+30.7 and +30.8 ps setup at SS, +3.4, +3.4, +9.0 and +9.0 ps hold at FF on
release 1.0's, both ECO 2 tops and the grade's top, as in C10), scan shift
through every chain, the four-state simulation, the slot windows and the
targets.
``make bench-faults`` caught all 28 planted faults at both periods and
both bad test lists.
Run CI15, a fresh clone of ``f743fe4`` with an empty HOME, passed 31 of
31 steps in 3,014 s while run C11 ran beside it.

``make bench-periods`` ran the design's 12 runs and ``output_reset`` on
each RTL set at both periods.
The runs that pass are counted below.

.. table:: Run C11, testbench runs passed of 13

   ===========  ======  ======  ==============================================
   RTL set      943 ps  869 ps  Failed
   ===========  ======  ======  ==============================================
   Release 1.0  12      12      core_reset, the listed erratum
   Release 1.1  12      12      core_reset, the listed erratum
   ECO 2        13      13      none
   ===========  ======  ======  ==============================================

``output_reset`` passed on every set at both periods.
