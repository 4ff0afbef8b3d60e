..
   ==========================================================================
   release_c2.rst : clean rebuilds C1 to C4 and release 1.0
   ==========================================================================

===================================
Clean Rebuilds C1 to C4
===================================

1 Runs
======

Each clean rebuild ran ``make signoff THREADS=8`` in a fresh clone of the
commit below, with an empty build folder, then ``make handoff``.
Both levels were synthesized, laid out to GDS through the ECO stage and
signed off, and the project's flat timing, scan shift, four-state and
target checks followed.
The table below gives the four runs.

.. table:: Clean rebuilds

   ===  =======  ===========  ========  =====================================
   Run  Commit   Started      Time      Result
   ===  =======  ===========  ========  =====================================
   C1   b8c6bce  00:11 UTC    57 min    SIGNOFF PASS at both levels; flat
                                        timing missed by 10.5 ps, so make
                                        signoff stopped there
   C2   189ac3d  01:35 UTC    44 min    SIGNOFF PASS at both levels, every
                                        own check passes, make handoff
                                        passes in 19 s
   C3   a39383c  02:29 UTC    57 min    as C2, with the slot-window check;
                                        make handoff passes in 24 s
   C4   9c8cf75  03:28 UTC    52 min    as C3, with the partition's new
                                        tests; make handoff passes in 23 s
   ===  =======  ===========  ========  =====================================

Each run rebuilt the partition's layout of run R4 exactly (the same DEF),
and the top's layout of run D7, the top on that partition with the supply
grid of run D6.
The ECO stage found nothing to fix at either level and passed each routed
database on unchanged.
``make signoff`` writes the sign-off's main figures into
``runs/signoff.csv``; after C2 and after C3 that file was unchanged, so the
committed figures are those of both runs.

2 C1: Flat Timing on Another Reference
======================================

C1's flat timing failed at the slow corner in the functional mode.

.. code-block:: text

   corner    setup_wns    setup_tns   hold_wns     hold_tns
   slow          -10.5        -26.0       25.8          0.0
   fast          199.3          0.0        4.6          0.0

   slow     worst setup at scan_out[39]

The path runs from the last register of a chain in ``u_part6`` through the
partition's output buffer and six hold buffers of the top to the port, and
the port's budget is half the core period, as the specification's limits
set for every port without a budget of its own in the functional mode.
The constraints place a port budget against the register nearest the
clock's mean arrival.
Flat, that search took in the partitions' registers and chose one in
``u_part4`` whose clock arrived at 546 ps at the slow corner, where the
top's own timing, with the partitions as blocks, chose a register of the
top near 596 ps.
The flat check was thus about 60 ps tighter on every port than the top's
sign-off, which read +62.7 ps on the same layout.

An output delay of 0 ps on the scan outputs, which are don't-care in the
functional mode, was tried on a copy of the top (run D8).
The flat timing then passed, but the sign-off's constraint check failed it
against the specification's half-period budget, so the change was dropped.
The fix went into the flat timing instead: the top's final stage writes the
register that each clock's budgets are placed on
(``reports/6_final.reference``), and the flat timing places its budgets on
the same registers.
The fix was seen to fail once on a reference register that does not exist.
On D7's layout the flat timing then read +48.0 ps of setup (run F7), and C2
gave the same.

3 C2: Sign-off
==============

The verdict lines of C2's two sign-off runs are given below.

.. code-block:: text

   signoff 1.6d: ldpc_part (block, asap7)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: ldpc_top (block, asap7)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off's figures of both levels are given in the table below.
Timing is on extracted wires in the functional mode.
Drop and power rest on the macros' typical-only view and are estimates.

.. table:: Sign-off figures of run C2

   ===========================  =========================  =========================
   Figure                       ``ldpc_part``              ``ldpc_top``
   ===========================  =========================  =========================
   Setup, SS / TT / FF (ps)     +37.8 / +178.7 / +223.9    +62.7 / +151.7 / +205.3
   Hold, SS / TT / FF (ps)      +25.4 / +15.8 / +3.4       +26.3 / +16.3 / +9.1
   Shift setup at SS (ns)       +3.88                      +2.97
   Clock latency at SS (ps)     265.8                      609.9
   Clock skew at SS (ps)        24.8                       48.7
   Static drop                  0.58%                      0.97% VDD, 0.88% VSS
   Power, workload (mW)         52.6                       426.3 with partitions
   Cells, synthesis / placed    36,321 / 42,652            4,680 / 14,590
   Die (um2)                    18,384                     176,865
   Utilization of the core      49.7%                      not a target
   Router, deck violations      0, 0                       0, 0
   Coverage, lines, branches    100%, 100%                 100%, 100%
   Mutants, all / control       26 of 30 / 19 of 20        29 of 30 / 18 of 20
   Check time                   12 min                     29 min
   ===========================  =========================  =========================

The top's deck ended 1,710 s into its run and its mutants, at 8 jobs,
1,164 s in.
Its proof of the three surviving mutants was stopped by the system for
lack of memory, so they are survivors without a proof, as in run MT1,
where the proof ran alone at one job and left them undecided
(``bench_mutants.rst``).

4 C2: Own Checks
================

The flat timing of C2, with eight copies of the partition's netlist and
parasitics, is given below beside runs F5 and F6 (ps).

.. table:: Flat timing

   =============================  ========  ========  ========
   Figure                         F5        F6        C2
   =============================  ========  ========  ========
   func setup, SS                 +11.6     +13.8     +48.0
   func hold, FF                  +4.9      +5.4      +14.9
   shift setup, SS                +2,247.5  +2,312.6  +2,670.1
   shift hold, FF                 +4.9      +5.4      +14.9
   Worst flag hop, setup at SS    +206.5    +178.5    +258.2
   Worst flag hop, hold at FF     +38.2     +63.4     +84.7
   =============================  ========  ========  ========

F5 and F6 placed the port budgets on a partition register, C2 on the top's
(section 2).
C2's worst functional setup lies on a flag hop into the exchange
(``u_part1/xchg_flag[6]``), no longer on a scan output.

The scan shift simulation passed the pattern through the partition's six
chains (1,943 and 1,944 flops) and the top's 51 chains, with each partition
standing in as one flop a chain.
The four-state simulation saw no unknown control output after either reset
(5,188 core and 487 register cycles in the case with both).
The target checks passed: 49.7% partition utilization, channels of
11.016 um, 4.0% and 8.9% SLVT, the 159 pins of the pin-order table in
order on the north edge, 13 macros a partition and 104 in all, and no
netlist or DEF holding the withdrawn 64x256 macro.

5 C3: The Release Commit
========================

C3 rebuilt commit ``a39383c``, whose RTL, constraints, flow and sign-off
testbench are those of C2's commit, on a machine with no earlier build.
``make signoff`` added the slot-window check (``make window-sim``) to
C2's steps.
Every sign-off figure of section 3, the flat timing of section 4, the
scan chains, the four-state cycle counts and the target checks came out as
in C2, digit for digit, and ``runs/signoff.csv`` was unchanged.
The run took 57 minutes against C2's 44, because CI at 8 jobs and other runs
at 4 jobs shared the machine during it.

.. code-block:: text

   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass  converge: CHECKED partition windows: 112 slot starts, 8928 store reads in schedule
   pass  hard: CHECKED partition windows: 288 slot starts, 35808 store reads in schedule
   pass  core_reset: CHECKED partition windows: 56 slot starts, 3464 store reads in schedule
   targets: 8 passed, 0 failed
   handoff_check: ldpc_top: 0 failures

The top's proof of its three surviving mutants was again stopped by the
system for lack of memory (Yosys ended by signal 9), so 4, 92 and 97 stay
survivors without a proof.
CI (``.ci/run``) from a fresh clone of the same commit, with an empty
HOME, passed its 17 steps in 618 s (run CI3).

6 C4: After the Release
=======================

C4 rebuilt commit ``9c8cf75``, which follows release 1.0 and adds the
tests for the partition's surviving mutants (``bench_mutants.rst``,
section 7): the tune and word-check vector sets in the params and
backtoback runs, and the syndrome-port check in the window check.
The layout, every sign-off figure of both levels, the flat timing and the
project's own checks came out as in C3, and ``runs/signoff.csv`` was
unchanged.
The partition's mutant check caught 28 of 30 and 20 of 20, against 26 of 30
and 19 of 20 in C3, with survivors 11 and 25 left.
The top's stayed at 29 of 30 and 18 of 20, and its proof of the survivors
was again stopped for lack of memory.

.. code-block:: text

   "93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)"
   "100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)"
   note: survivor 11 (all): rtl/part_hd.sv:111: u_hd.check_active stuck at 1
   note: survivor 25 (all): rtl/part_pipe.sv:99: u_pipe.stage[112] stuck at 1 as the condition of 'kill[stage[5].slot]', in the logic of u_pipe.write_next
   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI from a fresh clone of the same commit, with an empty HOME, passed its 17
steps in 536 s (run CI4), the partition's mutants among them at 28 of 30
and 20 of 20.
Commit ``a499938`` then restructured the testbench and the window check
without changing a stimulus or a check, and CI from a fresh clone of it
passed its 17 steps in 522 s with the same mutant figures (run CI5).
No whole sign-off was run on it.

7 Not Run or Left Open
======================

Two of the partition's mutants survive: 25 is equivalent under the top,
and 11 changes only the partition's ``xchg_syn`` in cycles that the top
never reads, which the window check catches (``bench_mutants.rst``,
section 7).
The top's three survivors are discussed in the same record.
