..
   ==========================================================================
   bench_mutants.rst : coverage and mutants of the top-level testbench
   ==========================================================================

==============================
Testbench Coverage and Mutants
==============================

1 Run
=====

The run is ``signoff run signoff/ldpc_top.toml --only coverage,mutants -j 4``
on commit ``afd4829`` (twelve bench runs, the hard set included).
It took 74 s for coverage and 1,197 s for mutants on a loaded machine.

.. table:: Coverage and mutants

   ==========================  ===============  =========
   Figure                      Result           Bar
   ==========================  ===============  =========
   Lines                       100%             90%
   Branches                    100%             90%
   Mutants, all modules        29 of 30         26 of 30
   Mutants, control logic      18 of 20         14 of 20
   ==========================  ===============  =========

An earlier run, before the hard set, left mutant 16 (a stuck low bit on one
posterior column of partition 3) alive, because the vectors held only five
blocks that never converge.
The hard set adds twelve such blocks and six that stop early with a word
that later iterations would change, spread over all eight partitions; it
catches mutant 16.

2 Survivors
===========

Three of the top's mutants survive the sign-off's bench.
The sign-off's own proof has decided none of them: in run MT1 it ran out
of time, and in run C9 it was not tried, because its Yosys session was
killed (``survivors were not tried for equivalence: yosys exited with
-9``).
The table below gives each change as C9's ``mutants.csv`` names it and
what was run on it.

.. table:: Surviving mutants of the top (runs W8, MT15 to MT18)

   ========  ================================  =====================================  ==================
   Mutant    Change                            Runs                                   Verdict
   ========  ================================  =====================================  ==================
   4         ``count[3]`` stuck at 1 in        Window check passes (W8); the          Equivalent,
             ``count >= 65`` (``part_seq``,    changed sequencer proved equal to      proved (MT15)
             partition 3, slot B)              the RTL's (MT15), another bit of the
                                               comparison fails the proof (MT16)
   92        bit 1 of ``pass`` inverted        Window check fails 3 of 3 runs (W8);   Unproven at the
             after the start branch            the patched partition is not equal     top's ports
             (``part_seq``, partition 5,       to the RTL's at its store macros
             slot B)                           (MT17)
   97        ``ctl_tag_q`` stuck at 1          Window check fails 3 of 3 runs (W8);   Unproven at the
             (partition 0)                     the patched partition is not equal     top's ports
                                               to the RTL's at its store macros
                                               (MT18)
   ========  ================================  =====================================  ==================

Runs MT15 to MT18 use ``make mutant-equiv``, which copies the RTL, applies
a patch from ``tests/cases``, synthesizes the named module from the copy,
and proves the netlist with the equivalence tool first against the patched
copy and then against the RTL as it stands.
Only a proof against the RTL that ends in the verdict equivalent counts as
a proof; a difference or a proof without a verdict is no pass.
The tool's own lines for each run are kept in ``tools/mutant_proofs.rst``.
The runs were made on the commits that followed
``e604a42`` with 4 threads.

.. table:: Proof runs

   =====  ==========================================================  =====  ==============================
   Run    Command                                                     Time   Verdict against the RTL
   =====  ==========================================================  =====  ==============================
   MT15   ``make mutant-equiv``                                       3 s    Equivalent
   MT16   ``make mutant-equiv-fault``                                 3 s    Not equivalent, as required
   MT17   ``make mutant-equiv MUTANT_TOP=ldpc_part``                  73 s   Not equivalent
          ``MUTANT_RTL="$(PART_RTL)"`` (the list expanded)
          ``MUTANT_SDC=constraints/ldpc_part_func.sdc``
          ``MUTANT_PATCH=tests/cases/mutant_92.patch``
   MT18   the same with ``tests/cases/mutant_97.patch``               60 s   Not equivalent
   =====  ==========================================================  =====  ==============================

*Mutant 4.*
Run MT15 takes ``tests/cases/mutant_4_seq.patch``, which changes the
comparison of ``part_seq`` to ``(count | 10'd8) >= 10'd65``, and the
module ``part_seq_b`` of ``tests/cases/part_seq_b.sv``, which is
``part_seq`` with ``SLOT`` 1 as in ``u_seq_b``.
The netlist of 163 cells and 38 flops equals the patched copy and the RTL.
Against the RTL the tool reports no difference and ends with exit 0, its
certificate checked, in its replace mode with the registers free, not
paired by name.
What is proved is this: every output of slot B's sequencer with mutant 4's
change equals that of the RTL's sequencer in every cycle, for any inputs
and any power-up state of the changed sequencer, the RTL's starting in a
state that serves.
The sequencer's ports are unchanged, so putting it in place of
``u_part3.u_seq_b`` cannot change any port of the partition or of the top.
Mutant 4 is therefore equivalent, as the argument of section 4 says.
The proof covers the sequencer's RTL; the top's netlist with the change
was not compared.
Run MT16 applies ``tests/cases/mutant_6_seq.patch``, which forces bit 6 of
the same comparison instead, and must fail.
Its netlist equals the patched copy, and against the RTL the tool finds a
difference at the output ``issue`` and exits with 1, which
``scripts/expect_failure`` reports as caught.

*Mutants 92 and 97.*
The sequencer alone cannot settle them, as reading the RTL shows: mutant
92 changes a register of the sequencer, which reaches its port
``issue_group`` in the cycles without a group issue, and mutant 97 takes a
stop of the other tag, which the partition's own port allows.
Runs MT17 and MT18 therefore prove the whole partition with the window
check's patches, in which only the partition whose ``part_id`` is 5 (92)
or 0 (97) changes; ``part_id`` is an input, so the proof covers that case.
Both netlists equal their patched copies, and neither equals the RTL.
In run MT17 the first difference is at the write data of store 3 (pin
``wd_in[20]`` of ``u_store3.u_macro``) in the 382nd cycle of the tool's
trace, and the tool names ``u_seq_b.pass[1]`` among the suspects.
In run MT18 it is at the write data of store 2 (``wd_in[18]``) in the
18th cycle, and the suspect is the logic that takes ``ctl_tag_q``.
So each mutant changes the data that the partition writes to a store
macro under some inputs of the partition's ports, starting from a state
that the tool chose.
Neither trace was read further: it is not shown whether the traces start
from a reset state, nor whether the top's inputs can drive a partition
that way.
The argument that no output of the top changes (92: ``pass`` is read only
at group issues, at odd counts, where the flipped bit has flipped back;
97: the top sends a stop only with the stopped block's own tag) rests on
reading the RTL and on the bench's twelve runs, which the sign-off ran in
C9 without a failure on either mutant.
No proof of it was made, so mutants 92 and 97 stay unproven survivors of
the sign-off.
The window check (section 3) shows only that they change state that the
specification fixes.

3 Window Checks
===============

Run MT1, the sign-off's mutant check of the top on the frozen RTL, caught 29
of 30 mutants of all modules and 18 of 20 of the control logic, and proved
two others equivalent.
It left the three survivors of section 2, and its proof of each ran out of
time without a verdict.

No port of the top shows any of the three under the stimulus that the
interface document allows, so a directed run cannot catch them.
A checker is therefore bound to both slot sequencers of every partition.
It compares the slot's state with the block's window as the specification
gives it, timed from the partition's own ``ctl_start``.
The checks are listed below and hold in every cycle from S + 2 of a block.

.. table:: Window checks of each slot

   ===========  =============  ===============================================
   Check        Specification  Expected state
   ===========  =============  ===============================================
   Tag          4.5            The ``ctl_tag`` that came with the slot's start
   Pass         4.2            1 + r / 24 (integer part) after r group reads,
                               until group 143 is read or a stop arrives
   Store reads  4.2, 5.1       A read of address {slot, layer, group} of group
                               k at S + 68 + 4 k and no other read of the
                               slot's words, until a stop arrives
   ===========  =============  ===============================================

A slot is armed by its first start after a reset, so that the random start
state of a netlist run is never checked.
Each run prints the number of starts and store reads that it checked, and
fails if it checked no start.
The first failed check is reported as an error and ends the run.

The checker reaches inside the design, which the sign-off's design check
does not allow in the sign-off bench.
On the testbench of commit ``bab7165``, which held the checker, that check
reported ``bench/inside: tb/ldpc_tb.sv:1598 bind part_seq``.
The checker is therefore a project check of its own.
It is kept in a source file outside the sign-off bench's file list, and
``make window-sim`` builds it with the testbench and the RTL, with the
sign-off bench's two-state simulator options.
The testbench holds no reference into the design and passes the sign-off's
design and bench checks without the checker (run W4, 14 of 14 and 16 of
16 items).

4 Results
=========

``make window-sim`` runs three of the testbench's twelve runs.
The converge run puts an early stop into each slot, the hard run fills both
slots with blocks that stop early and blocks that take six passes, and the
core_reset run resets the core in the middle of a block.
``make window-sim-faults`` applies each survivor's change as a patch to a
copy of the RTL and runs the same three runs on the copy.
For mutants 4 and 92 the copy gives ``part_seq`` one more input, which
``ldpc_part`` drives from ``part_id``, so that only the named instance
changes.
For mutant 97 the copy holds ``ctl_tag_q`` at 1 in the partition whose
``part_id`` is 0.
Both targets are CI steps.

Runs W1 and W2 are the two targets on commit ``19c24a2``, on the frozen
RTL, with 4 threads.
Run W1 took 10 s and run W2 19 s, each including its builds.
The counts of run W1 are given in the table below.

.. table:: Window checks on the RTL (run W1)

   ==========  ===========  ===========  ======
   Run         Slot starts  Store reads  Result
   ==========  ===========  ===========  ======
   converge    112          8,928        Pass
   hard        288          35,808       Pass
   core_reset  56           3,464        Pass
   ==========  ===========  ===========  ======

The results on the mutated copies are given in the table below.

.. table:: Window checks on the mutated copies (run W2)

   ======  =======  ================================================
   Mutant  Runs     First failure
           failed
   ======  =======  ================================================
   4       0 of 3   None, with the counts of run W1
   92      3 of 3   ``u_part5.u_seq_b`` holds pass 3 at S + 2,
                    expected pass 1
   97      3 of 3   ``u_part0.u_seq_a`` holds tag 1, its block
                    started with tag 0 (S + 2)
   ======  =======  ================================================

The first failures of the converge run on mutants 92 and 97 read as
follows::

   WINDOW FAIL at 896.322 ns, ldpc_tb.dut.u_part5.u_seq_b.u_window_check:
       holds pass 3 at S + 2, 0 groups read, expected pass 1
   WINDOW FAIL at 1197.139 ns, ldpc_tb.dut.u_part0.u_seq_a.u_window_check:
       holds tag 1, its block started with tag 0 (S + 2)

Run W3 built the same four designs from the files of commit ``19c24a2`` in
Verilator, the sign-off's simulator, and ran the same three runs on each.
It gave the counts of run W1 on the RTL and on mutant 4, and the same first
failures in every run of mutants 92 and 97.
Each build took 55 s there.

Mutant 4 is not caught.
Forcing ``count[3]`` to 1 changes ``count >= 65`` only at count 64, because
the counts 57 to 63 already have bit 3 set and every lower count stays
below 65 with it.
At count 64, ``count[1:0]`` is 00, so the group issue is 0 in both designs.
The issue is therefore the same in every state, and no check of the design
can tell the mutant from it.
Run MT15 (section 2) proves this with the equivalence tool.

Runs W7 and W8 repeat the two targets on the commits that followed
``e604a42`` with 4 threads (``make window-sim CHECKS=build/rec_checks``,
19 s, and ``make window-sim-faults CHECKS=build/rec_checks``, 37 s, with
their builds).
The testbench of release 1.3 resets the core four times in the core_reset
run, which now checks 128 slot starts and 6,384 store reads; the converge
and hard runs give the counts of run W1.
Run W8 fails every run of mutants 92, 97 and 11 with the first failures of
runs W2 and W6, and passes mutant 4::

   caught  mutant_92: WINDOW FAIL at 896.322 ns, ldpc_tb.dut.u_part5.u_seq_b.u_window_check:
       holds pass 3 at S + 2, 0 groups read, expected pass 1
   caught  mutant_97: WINDOW FAIL at 1197.139 ns, ldpc_tb.dut.u_part0.u_seq_a.u_window_check:
       holds tag 1, its block started with tag 0 (S + 2)
   caught  mutant_11: WINDOW FAIL at 1298.040 ns, ldpc_tb.dut.u_part7.u_syn_check:
       xchg_syn 2f5b outside the group and check cycles (at S + 109 S + 428 S + 749)
   passed  mutant_4: equivalent, not caught

5 Earlier Runs in the Testbench
===============================

Before it was taken out, the checker was bound from the testbench of commit
``bab7165``, and runs MT2 to MT9 were made with that testbench on the
frozen RTL.
Those runs are not sign-off results, because the sign-off bench no longer
holds the checker.
On the unmutated RTL the twelve runs passed and checked 912 slot starts and
91,680 store reads (run MT2).
Line and branch coverage stayed at 671 of 671 and 249 of 249 (run MT8).
The twelve runs also passed in the four-state simulator with the same counts
(run MT9).

Mutants 4, 92 and 97 were made by hand in a copy of the repository with
that testbench, with the changes that the patches of section 4 now hold.
Run MT6 sets another bit of the same comparison as mutant 4, which no drawn
mutant does, to show that the store-read check fails on a wrong group
schedule.
The results are given in the table below.

.. table:: Testbench of commit ``bab7165`` on the mutated copies

   ===  ==========================  ========  =================================
   Run  Change                      Runs      First failure
                                    failed
   ===  ==========================  ========  =================================
   MT3  Mutant 4                    0 of 12   None
   MT4  Mutant 92                   12 of 12  ``u_part5.u_seq_b``: holds pass
                                              3 at S + 2, expected pass 1
   MT5  Mutant 97                   12 of 12  ``u_part0.u_seq_a``: holds tag 1,
                                              its block started with tag 0
                                              (S + 2)
   MT6  ``count[6]`` stuck at 1 in  12 of 12  ``u_part3.u_seq_b``: store read
        ``count >= 65``, partition            at S + 4, outside the group
        3, slot B                             schedule
   ===  ==========================  ========  =================================

The workload run of the four-state simulator failed on the copies of runs
MT4 and MT5, with 1,118 and 5,019 failed checks as in Verilator (run MT9).
In run MT6 an assertion of the RTL stopped each run right after the
checker's first failure.

6 Not Checked
=============

The window check and the proofs of section 2 are not part of the sign-off,
so the sign-off's counts stay 29 of 30 and 18 of 20 (runs MT1 and C9).
Mutants 4, 92 and 97 stay survivors there, and the sign-off's own proof of
each is still undecided.
Mutant 4 is proved equivalent by the project's own proof (run MT15);
mutants 92 and 97 are not proved either way at the top's ports.
Mutants 92 and 97 are caught by the window check only, which shows that
they change state that the specification fixes but not that any output of
the top changes.
The sign-off's mutant check simulates one flat netlist of the mutated top,
which holds no sequencer, so the checker could not be bound there either.
Run MT7, that check with the testbench of commit ``bab7165`` at one job,
shows this.
Its testbench compiled with the flat netlist, and its twelve runs of the
unmutated netlist passed, each printing 0 slot starts and 0 store reads.
Of the 40 mutants that it ran, 35 failed the bench, and mutants 0, 4, 8, 92
and 97 passed it, as in run MT1.
Run MT7 gave no verdict, because it was stopped in the proof of mutant 92
when the machine's free memory fell to 1 GB beside another sign-off.
A first attempt at two jobs had been stopped in the same way.

``make window-sim`` runs three of the twelve runs, and the other nine were
run with the checker only in runs MT2 and MT9.
The checker binds to the RTL's sequencers, and no netlist of the partition
or the top was run with it.
The partition's mutants, drawn by its own configuration, run in CI
(``make ci``).
In the clean rebuild C2 they caught 26 of 30 and 19 of 20, and five
survived: 7 (``ctl_offset_q[0]`` stuck at 1), 10 (``ctl_thresh_q[1]`` stuck
at 1 in the sequencer's start branch), 11 (``u_hd.check_active`` stuck at
1), 25 (a pipeline stage's kill condition stuck at 1) and 94 (bit 3 of the
word check's step count inverted).
Section 7 analyses the five and gives the tests that now catch three of
them.
The top's 50 mutants run with the whole sign-off only: they took 68
minutes at one job alone (run MT1) and ended 1,164 s into the top's
sign-off of run C2 at 8 jobs, which is more than CI's 20-minute aim.

7 Partition Survivors
=====================

Run MT10 repeated the partition's mutant check,
``signoff run signoff/ldpc_part.toml -j 4 --only mutants``, on commit
``a39383c``.
It caught 26 of 30 and 19 of 20, set mutant 108 aside by rule, and left
the five survivors of section 6 with the same numbers.
Its bench build holds the mutated netlist as the module ``ldpc_part``, so
every one of the top's eight partitions carries the change.
Before the new tests no set decoded with THRESH bit 1 or OFFSET bit 0 at 0
(reset CTRL THRESH 7 OFFSET 3, params set THRESH 2 OFFSET 1), and no
delivered word failed in only some of the word check's 24 steps.

The tests are two vector sets that ``python3 model/make_vectors.py`` writes
into ``tests/cases/`` beside the others, which it leaves unchanged.
The tune set holds four blocks at THRESH 4 OFFSET 2 STOP_EN 1, each of
which the model decodes to another word or status when any one bit of
THRESH or OFFSET is inverted.
The params run writes its CTRL after the last params block has started and
then decodes the four blocks, in both slots.
The word-check set holds one codeword with column 514 inverted, at LLR
magnitude 3: with OFFSET 3 every corrected magnitude is 0, so the word
delivered after six iterations is the word sent, and it fails only the
column's six rows, read in steps 1, 7, 8, 14, 18 and 22.
The backtoback run sends it after the clean set.
The sign-off bench may hold twelve runs and already did, so both sets
extend existing runs, which keeps the plusargs of both designs unchanged.

Run MT11 is ``signoff run signoff/ldpc_part.toml -j 4 --only
bench,coverage,mutants`` on commit ``8c38041``, which holds the new sets.
The twelve runs pass, lines and branches stay at 313 of 313 and 133 of 133,
and the mutants reach 28 of 30 and 20 of 20, with mutant 108 set aside as
before.
Run MT12, ``signoff run signoff/ldpc_top.toml -j 4 --only bench,coverage``
on the same commit, passes the twelve runs with 671 of 671 lines and 249 of
249 branches.
Run MT14, the partition's design and bench checks alone
(``--only design,bench``) on the same testbench, passed 14 of 14 and 15 of
15 items, with no place where the bench reaches inside the design.
The twelve runs took 13.1 s of simulation in run MT11 and 10.1 s in run
MT12, against the sign-off's 40 s.
The results for each survivor are given in the table below.

.. table:: Survivors of the partition's mutant check (runs MT10 and MT11)

   ======  ==================================  ========  ======================================
   Mutant  Change                              Verdict   Test, or why no test can catch it
   ======  ==================================  ========  ======================================
   7       ``ctl_offset_q[0]`` stuck at 1      Caught    Run test=params, tune set at OFFSET 2
           (``ldpc_part.sv:96``)                         (MT11)
   10      ``ctl_thresh_q[1]`` stuck at 1 in   Caught    Run test=params, tune set at THRESH 4
           ``u_seq_a``'s start branch                    (MT11)
           (``part_seq.sv:79``)
   11      ``u_hd.check_active`` stuck at 1    Survives  No port of the top changes; the window
           (``part_hd.sv:111``)                          check fails on it (W6)
   25      ``kill[stage[5].slot]`` read as     Survives  Equivalent under the top: no stop
           ``kill[1]`` in ``write_next``                 reaches the kill while stage 5 holds a
           (``part_pipe.sv:99``)                         group
   94      Bit 3 of ``check_step + 5'd1``      Caught    Run test=backtoback, word-check set
           inverted (``part_hd.sv:123``)                 (MT11)
   ======  ==================================  ========  ======================================

Mutant 94 counts the steps 0, 9, 2, 11, 4, 13, 6, 15, 24, 17, 26, 19, 28,
21, 30 and 23, then stops, so the top's last eight reads see 0.
Rows 6 and 7 of the coset table are 0, as row 0 is, so steps 24 to 30 read
layer 0 again, and every partition does the same, so the combined syndromes
stay real checks.
The mutant therefore reads the even groups of layers 0 and 1 and the odd
groups of layers 2 to 5 only, and the word-check block, whose failing rows
all lie in the other twelve steps, is reported as passing.
In run MT11 the backtoback run fails first on LAST, read as ``00000006``
(ITER 6, FAILED 0) where ``0000000e`` is due, and then on BLOCKS, which
counts two failed blocks instead of three.
On mutants 7 and 10 the params run fails first on LAST, read as
``00000013`` (ITER 3, stopped) where the first tune block gives
``00000014``.

Mutant 25 changes ``write_next``, the store write of the group in stage 5,
only in a cycle in which a slot's kill is 1 and stage 5 holds a valid
group.
A kill needs ``ctl_stop`` at the partition's port, which the top sends only
for a pass verdict, at tau' + 2 of the slot's next group tau' (specification
4.5); the kill is then at tau' + 3 and stage 5 holds the group read at
tau' - 2.
Slot A reads its groups in phase 0 and slot B in phase 1 (specification
4.3), and tau' - 2 falls in phase 2 for a stop of slot A and in phase 3 for
one of slot B, where no group is read.
The top starts each slot only in its own phase (its assertion
``a_start_phase``), and a core reset clears the top's window counters and
the partition's stages together, so no input of the top moves a stop into
another phase.
Only a stop at the partition's port in another phase, which the top never
sends, would show the mutant, which is why the partition's proof cannot
remove it.
Mutant 25 stays a listed miss.

Mutant 11 keeps the word check stepping after step 23, every fourth cycle
until the next hard-decision load, which restarts it at step 0 as in the
RTL, and from a reset until the first load.
In those cycles ``xchg_syn`` carries the register's parities instead of 0.
The top reads a partition's syndromes through its exchange register, two
cycles after the partition's check fires, and only at the group verdicts of
a busy slot, in that slot's group phase, and at the 24 steps of a block's
tail, which follow the block's load.
The extra steps fall in the word-check phases of slots A and B, or after a
reset in the phase that the reset fixes, and no read falls there.
No port of the top changes, so the sign-off bench cannot catch mutant 11;
it stays a survivor of the sign-off, but the partition's port differs.
The window check (``make window-sim``, section 3) now also binds a checker
to every partition that requires ``xchg_syn`` to be 0 outside each block's
group cycles (S + 71 + 4 k) and check steps (S + 653 + 4 s), timed from the
partition's own ``ctl_start``, and ``make window-sim-faults`` applies
mutant 11 to a copy of the RTL (``tests/cases/mutant_11.patch``).

Run MT13 checked both arguments in a build of the testbench of commit
``a39383c`` with a probe bound to every partition, kept outside the
repository.
Over the twelve runs a kill was 1 in 504 cycles, none with a valid group in
stage 5.
The probe counted 93,080 cycles in which mutant 11's check would fire and
the RTL's does not, 11,635 of them in partition 0, and the top read the
syndromes two cycles after none of partition 0's.
In the converge, core_reset and hard runs it read them two cycles after
each of the 1,274 steps that partition 0's own check drove.

Runs W5 and W6 are the two window targets on commit ``ec959f4`` with 4
threads.
Run W5 passes the converge, core_reset and hard runs on the RTL, with the
slot counts of run W1 and 89,616 cycles of ``xchg_syn`` checked at 0, in
11 s.
Run W6 fails all three runs on the copy of mutant 11, each first at S + 749
(step 24), and gives run W2's results on mutants 92, 97 and 4, in 23 s.
The first failure of its converge run reads as follows::

   WINDOW FAIL at 1298.040 ns, ldpc_tb.dut.u_part7.u_syn_check:
       xchg_syn 2f5b outside the group and check cycles (at S + 109 S + 428
       S + 749)

