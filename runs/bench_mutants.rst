..
   ==========================================================================
   bench_mutants.rst : coverage and mutants of the top-level testbench
   ==========================================================================

===========================
Testbench Coverage and Mutants
===========================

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

The sign-off's proof of the survivors was stopped for lack of memory while
other runs shared the machine, so the three survivors below are not proved
equivalent by the tool.
Each was traced by hand through the mutated netlist, and none can change an
output under any input that the interface document allows.

.. table:: Surviving mutants

   ========  ================================  ===========================================
   Mutant    Change                            Why no output changes
   ========  ================================  ===========================================
   4         ``count[3]`` stuck at 1 in        The comparison then differs only at count
             ``count >= 65`` (``part_seq``,    64, where ``count[1:0]`` is 00 and the
             partition 3, slot B)              group issue is already 0
   92        bit 1 of ``pass`` inverted on     ``pass`` is read only at odd counts, where
             the start branch (``part_seq``,   the flipped bit has flipped back, and bit 0
             partition 5, slot B)              is unchanged
   97        ``ctl_tag_q`` stuck at 1          The top sends a stop only within the
             (partition 0)                     stopped block's window with that block's
                                               tag, so the comparison is true in both
                                               designs; only a stop for an older block,
                                               which the top never sends, would show it
   ========  ================================  ===========================================

3 Window Checks
===============

Run MT1, the sign-off's mutant check of the top on the frozen RTL, caught 29
of 30 mutants of all modules and 18 of 20 of the control logic, and proved
two others equivalent.
It left the three survivors of section 2, and its proof of each ran out of
time without a verdict.

No port of the top shows any of the three under the stimulus that the
interface document allows, so a directed run cannot catch them.
The testbench therefore binds a checker to both slot sequencers of every
partition, which compares the slot's state with the block's window as the
specification gives it, timed from the partition's own ``ctl_start``.
Only the RTL holds the sequencers, so a netlist of the partition or the top
binds no checker and compiles as before.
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
Each run prints the number of starts and store reads that it checked.

On the unmutated RTL the twelve runs pass and check 912 slot starts and
91,680 store reads (run MT2).
Line and branch coverage stay at 671 of 671 and 249 of 249 (run MT8).
The twelve runs also pass in the four-state simulator with the same counts
(run MT9).

Each mutant was then made by hand in a copy of the repository with the
testbench of commit ``bab7165``, and the bench was run on the copy.
For the mutants inside ``part_seq`` the copy gives that module one more
input, which ``ldpc_part`` drives from ``part_id``, so that only the named
instance changes.
Run MT6 sets another bit of the same comparison as mutant 4, which no drawn
mutant does, to show that the store-read check fails on a wrong group
schedule.
The results are given in the table below.

.. table:: Bench on the mutated copies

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

Every failure that runs MT4 and MT5 print comes from the window checks.
The workload run of the four-state simulator fails on the same two copies,
with 1,118 and 5,019 failed checks as in Verilator (run MT9).
In run MT6 an assertion of the RTL stops each run right after the
checker's first failure.

Mutant 4 is not caught and stays a listed miss.
Forcing ``count[3]`` to 1 changes ``count >= 65`` only at count 64, where
``count[1:0]`` is 00 and the group issue is 0 in both designs.
The issue is therefore the same in every state, and no check of the design
can tell the mutant from it.

4 Not Checked
=============

The sign-off's mutant check simulates one flat netlist of the mutated top,
which holds no sequencer and no names of the partitions' registers, so the
checker is not bound there.
Its verdict on mutants 92 and 97 therefore cannot change with the window
checks.
Run MT7, that check with the new testbench at one job, was still running
when this record was written.
Its testbench compiled with the flat netlist, and its twelve runs of the
unmutated netlist passed, each printing 0 slot starts and 0 store reads.
A first attempt at two jobs was stopped after the machine ran out of memory
in its proofs, beside another sign-off.
The top's gate-level bench models each partition by its RTL, so the checker
is bound there too, but that bench was not run with it.
The partition's own sign-off runs the same testbench and was not run with
it either.
The survivors' hand analysis is not a proof.
Mutants of the partition drawn by the partition's own configuration run in
CI (``make ci``); the top's 50 mutants take about 20 minutes and run with
the whole sign-off only.
