..
   ==========================================================================
   release_14.rst : release 1.4, the register port at the reset edges
   ==========================================================================

==========================================================
Release 1.4: Register Port at the Edges of Both Resets
==========================================================

1 Change
========

The interface document now gives every outcome of the register port
around both resets in register cycles (sections 5.1 and 5.2): the reads
from clk edge e, at which ``rst_n`` is first sampled low, until 10 reg_clk
cycles after it, a minimum core reset of 3 reg_clk cycles and the outcome
of shorter ones, accesses in flight as either reset begins, and the first
cycle after each reset.
The testbench checks each outcome at 943 ps and at 869 ps on the RTL of
releases 1.0 and 1.1 and of ECO 2 (``runs/bench_edges.rst``, runs N1 to
N7).
Releases 1.0 and 1.1 fail one outcome, and ECO 2 (``doc/eco2.rst``)
repairs it on release 1.1's top and on the 1.15 GHz grade's top.

2 Run N0: the Miss
==================

Run N0 built release 1.3's testbench with a trace of the status crossing
added (a copy of the bench that the repository does not keep) and ran the
core_reset test on release 1.0's RTL at 869 ps.
It failed as the design review's row TB-9 says:

.. code-block:: text

   BENCH FAIL at 1393.300 ns, cycle 1603: LAST read 00000000, possible now: 00000012 00000100

The trace showed the reply toggle flipping at 1346 ns with LAST's word of
0x012, ``rst_n`` falling at 1355.2 ns, the reply word cleared by the reset
at 1357.8 ns while its toggle was still crossing, the cleared word copied
at the reg_clk edge of 1373.3 ns, and CORE_RESET set only at 1383.3 ns.
ECO 2's plan gives the sequence as a table and the cause.

3 Testbench
===========

The testbench change is recorded in ``runs/bench_edges.rst``.
In run N7 (commit ``430c067``'s bench) ECO 2's RTL passed all 12 tests at
both periods.
Releases 1.0 and 1.1 fail core_reset alone at both periods, with LAST
reading 0 two or three register cycles after edge e, and the sign-off's
bench, coverage, mutant and gate-level checks of their tops fail or are
not judged for that reason.
``make bench-faults`` plants 27 faults, each at both periods, and catches
every one with the message of the check that it targets.
The change was read against the interface document by a reviewer who had
not written it (design review rows TB-10 to TB-21); TB-14 is left open.

4 ECO 2
=======

ECO 2's plan was reviewed before the layout edit (rows EC2-1 to EC2-8 of
the plan).
The review found that the first version of the change, which only kept
the reply word through a core reset, copied old counts when a register
reset ends after a core reset, and unknown bits after power-up; the
patch therefore also keeps the copies clear while CORE_RESET is set.
The four-state simulation now reads the status in the first register
cycles after both resets, and its new fault case (ECO 2 without the
register side) is caught.
The layout runs are recorded in ``runs/eco2.rst``.

.. table:: Sign-off of the ECO 2 tops (runs Z4 and Z5, 8 threads)

   ========================  ========================  ========================
   Figure                    ``ldpc_top_eco2``         ``ldpc_top_1150_eco2``
   ========================  ========================  ========================
   Verdict                   SIGNOFF PASS              SIGNOFF PASS
   Cells added               3                         2
   Cells removed             5                         1
   Cells moved               0                         0
   Nets rerouted             12                        8
   Setup SS/TT/FF (ps)       +60.7 / +152.0 / +205.3   +72.6 / +167.1 / +218.5
   Hold SS/TT/FF (ps)        +18.5 / +12.2 / +7.2      +23.6 / +15.4 / +8.9
   Static drop VDD           0.974%                    1.042%
   Power (estimate)          426.28 mW                 456.06 mW
   Mutants                   29 of 30, 18 of 20        29 of 30, 18 of 20
   Planted faults            6 of 6                    6 of 6
   ========================  ========================  ========================

Hold is the same in both modes on both tops.
Run Z4 ran its bench, coverage and gate-level checks with the testbench of
run N3's time and its fault checks with run N7's; run Z5 used run N7's
throughout.
The ECO's record (``runs/eco2.rst``) gives the runs Z1 to Z7 and the own
checks of both tops (runs Z6 and Z7).
Run Q5, a second sign-off of the grade's ECO 2 top with run N7's
testbench and without ``--record``, gave the same figures and failed only
the figure record, which then had no row for that top.
Run Z4 did not run ECO 2's top at 943 ps through its gate-level and
mutant checks with run N7's testbench; the clean run C10 did, and both
pass (section 8).
Against their base tops in run C9 (release 1.1's top: setup +60.7 /
+152.0 / +205.3 ps, hold +18.4 / +12.2 / +7.2 ps; the grade's top: setup
+72.5 / +167.3 / +218.5 ps, hold +23.6 / +15.4 / +8.9 ps), no slack moves
by more than 0.2 ps, because the edit touches only the reply gate's enable
and the copies' clear term.

5 Errata
========

Release 1.0's top, release 1.1's top and the 1.15 GHz grade's top without
ECO 2 keep their layouts.
Each fails the core_reset test of the new testbench, and ``signoff/pending``
lists the bench, gate-level, coverage and mutant items of their sign-off
as errata repaired in release 1.4, with the steps ``bench-periods-r10`` and
``bench-periods-r11`` of ``make signoff``.
Runs Q1 to Q3 are those tops' sign-off checks that use the testbench, on
run C9's build with run N7's testbench: each fails or leaves unjudged only
the items now listed. Run Q1 ran before the rows were written and ended
SIGNOFF FAIL on exactly those items; runs Q2 and Q3, and a run of CI's
checks of release 1.0's top, ended SIGNOFF PARTIAL with them open.
Run Q6, the fault checks of release 1.1's top, caught four of its five
planted faults; the fifth, ``eco1_copy_kept_in_reset``, is caught only by
the core_reset test, which already fails there, so it is listed as not
judged.
The partitions are unchanged in every release, and their testbench now
drives them through ECO 2's top; run Q4 passed the partition's bench,
coverage and mutant checks that way (28 of 30 and 20 of 20, as in run
C9).

The slot-window check (``make window-sim``) ran the testbench on release
1.0's RTL, whose core_reset run now fails on the erratum (run CI11).
It now runs on ECO 2's RTL and testbench, whose partitions are those of
every release: in run W9 the three runs pass (576 slot starts in
core_reset), mutants 92, 97 and 11 fail, and mutant 4 passes, as in run
W8.

6 Hand-off
==========

Runs H4 and H5 (``make handoff`` on run C9's build with the ECO 2 tops)
wrote the views of both grades from the ECO 2 tops and read them back:
both levels pass, and every port budget of the 24 constraint files names
the register that the sign-off picks (0 failures).

7 CI
====

Run CI11, a fresh clone of ``b43a92f`` with an empty HOME, passed 29 of 31
steps in 2,530 s; the slot-window checks failed on release 1.0's RTL
(section 5).
CI now keeps the lock, design and bench checks of both ECO 2 tops and the
testbench at both periods, and ``make signoff`` runs the planted faults of
the testbench.
Run CI12, a fresh clone of ``49b9061``, passed 30 of 30 steps in 1,465 s,
alone on the machine.
Run CI13, a fresh clone of ``b42e8e5`` with an empty HOME, passed 30 of
30 steps in 1,500 s, while run C10 ran beside it.
Run CI14, a fresh clone of ``6e94489`` (the records of run C10), passed
30 of 30 steps in 1,551 s, alone on the machine.

8 Clean Run C10
===============

Run C10 is one ``make signoff THREADS=8`` from a fresh clone of
``b42e8e5`` with an empty build folder, alone on the machine but for
run CI13 in its first 25 minutes, followed by ``make handoff THREADS=8``
in the same clone.
It rebuilt release 1.0's levels, ECO 1 and ECO 2 on the routed tops,
both levels of the 1.15 GHz grade and ECO 2 on the grade's top, each
with its sign-off and own checks, the testbench at both periods on the
three RTL sets, and the 27 planted faults of the testbench at both
periods.

.. code-block:: text

   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN ldpc_top_eco1 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: antenna, rebuilt, record
   SIGNOFF PASS ldpc_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS ldpc_part_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_top_1150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS ldpc_top_1150_eco2: 31 passed; not applicable: antenna, rebuilt, record
   signoff: failed steps: bench-periods-r10, bench-periods-r11
     bench-periods-r10: listed in signoff/pending
     bench-periods-r11: listed in signoff/pending

.. table:: Sign-off of run C10 (8 threads)

   ======================  ========  ==================================  ==============================
   Configuration           Checks    Setup / hold, SS, TT, FF (ps)       Open items
   ======================  ========  ==================================  ==============================
   ``ldpc_part``           28 pass   +37.8 / +178.7 / +223.9             none
                                     +25.4 / +15.8 / +3.4                
   ``ldpc_top``            26 pass   +63.2 / +152.4 / +206.1             erratum of 1.0: bench,
                                     +26.3 / +16.3 / +9.1                coverage, mutants, gatesim
   ``ldpc_top_eco1``       26 pass   +60.7 / +152.0 / +205.3             erratum of 1.1: the same,
                                     +18.4 / +12.2 / +7.2                and one fault not judged
   ``ldpc_top_eco2``       31 pass   +60.7 / +152.0 / +205.3             none
                                     +18.5 / +12.2 / +7.2                
   ``ldpc_part_1150``      28 pass   +48.8 / +100.4 / +119.1             none
                                     +27.8 / +16.3 / +5.9                
   ``ldpc_top_1150``       26 pass   +72.5 / +167.3 / +218.5             erratum of the grade: bench,
                                     +23.6 / +15.4 / +8.9                coverage, mutants, gatesim
   ``ldpc_top_1150_eco2``  31 pass   +72.6 / +167.1 / +218.5             none
                                     +23.6 / +15.4 / +8.9                
   ======================  ========  ==================================  ==============================

Every timing figure equals run C9's (the partitions and the tops without
ECO 2) or runs Z4 and Z5's (the ECO 2 tops), to the 0.1 ps that the
reports give, and the ECO 2 tops' edits are again 3 added, 5 removed, 0
moved, 12 nets rerouted and 2, 1, 0, 8.
Hold is the worst of both modes at each corner.
The power figures move (partition 52.56 to 52.51 mW, ECO 2's top 426.28
to 425.86 mW, estimates), because the partition's workload now runs
through ECO 2's top (run Q4).

.. table:: Own checks of run C10 on the ECO 2 tops

   ========================  =========================  =========================
   Check                     ``ldpc_top_eco2``          ``ldpc_top_1150_eco2``
   ========================  =========================  =========================
   Flat timing, SS setup     +10.8 ps                   +30.8 ps
   Flat timing, FF hold      +3.4 ps                    +9.0 ps
   Scan shift                51 chains, 0 failures      51 chains, 0 failures
   Four-state simulation     3 cases, 0 unknown         3 cases, 0 unknown
   Targets                   8 of 8                     10 of 10 (with drop-in)
   ========================  =========================  =========================

The same own checks passed on the tops of releases 1.0 and 1.1 and on the
grade's top without ECO 2 (flat timing +1.0 / +3.4, +10.8 / +3.4 and
+30.7 / +9.0 ps), and the slot-window check passed on ECO 2's RTL.
The testbench passed its 12 tests at both periods on ECO 2's RTL, failed
core_reset alone at both periods on the RTL of releases 1.0 and 1.1 (the
listed steps ``bench-periods-r10`` and ``bench-periods-r11``), and
``make bench-faults`` caught its 27 planted faults at both periods and
its two bad test lists.

The pictures that run C10 drew of the tops of releases 1.0 and 1.1 and of
both ECO 2 tops are byte-equal to those in ``doc/images``, which were
drawn from runs D5, C6, Z2 and Z3.

Line and branch coverage of both ECO 2 tops read 99.7% and 99.6% in run
C10: the reply word's reset branch (``top_status.sv``, lines 162 and
163), which the patch keeps so that the word's input logic stays as it
was, is no longer reached once the gate stays shut while ``rst_n`` is
low.
On both ECO 2 tops the sign-off's mutant check notes that survivors were
not tried for equivalence, because its proof process exited with -9; the
kernel's log shows a proof process of about 20 GB stopped for want of
memory three times during the run.
The check passes on the mutants that the bench caught (29 of 30 and 18 of
20), and reports 2 others proved equivalent.

``make handoff`` in the same clone (7 minutes) wrote both grades' views
from the ECO 2 tops and read them back: 196 checks pass and none fails,
and every port budget of the 24 constraint files names the register that
the sign-off picks (0 failures for each grade).

.. code-block:: text

   handoff_check: ldpc_top: 0 failures
   handoff_check: ldpc_part: 0 failures
   handoff_references: 0 failures
   handoff_check: ldpc_top: 0 failures
   handoff_check: ldpc_part: 0 failures
   handoff_references: 0 failures
