..
   ==========================================================================
   release_13.rst : release 1.3, the testbench and the clean run
   ==========================================================================

=======================================================
Release 1.3: Testbench Runs B1 and B2, Clean Run C9
=======================================================

1 Reads Around a Core Reset
===========================

The interface document (section 5, Resets) promises two things in
register cycles, which must therefore hold at either core period:

* reads of BLOCKS, DROPS, LAST and, in release 1.1, ITERS return their
  reset values, with CORE_RESET at 1, from 10 register cycles after the
  core reset begins until the core leaves reset;
* a read in the first register cycle after the core reset ends returns 0
  in BLOCKS, DROPS and ITERS.

The core_reset run now ends with four further resets, each in mid-traffic
and alone, after a block has been delivered, one overrun and one
truncated, so that every copy holds a non-zero value when the reset
begins, which the bench checks.
Each reset lasts about 21 register cycles (25 in release 1.1), because
the register side releases it, at 869 ps as at 943 ps.
Six reads (eight in release 1.1) inside each reset check the reset values,
the first at 10.9 register cycles after the reset begins and the last in
the register cycle before the core leaves it, and the order rotates with
the round.
The first read after the reset falls in the first register cycle after
it, and a different counter is read there first each round.
The resets begin in each of the three phases of the copies' renewal.
The reset values are now due 10 register cycles after the reset begins,
where the bench had allowed two core cycles and 12 register cycles.

The registers run wrote 0xFFFFFFFF to the read-only addresses while CTRL
held 0x3F1, every field bit set, so a decode that let such a write reach
CTRL passed.
Beside those writes, each read-only and unlisted address now also
receives the complement of CTRL (0xFFFFFC0E), and CTRL is read back after
each.

2 Planted Faults and Runs B1 and B2
===================================

Run B1 ran the sign-off's design, bench, coverage and fault checks of
every top configuration on the first version of the change (4 threads),
and run B2 the same after its review (commit ``8115876``), with the
partition's bench.

.. table:: Planted faults of the register logic in run B2

   ==========================  ===============  ==========  ==========  ====================================
   Fault                       Configuration    Old bench   New bench   Caught by
   ==========================  ===============  ==========  ==========  ====================================
   eco1_copy_kept_in_reset     ldpc_top_1150    passes      fails       core_reset: ITERS in core reset 1
                               (869 ps)                                 reads 00000002
   eco1_copy_kept_in_reset     ldpc_top_eco1    fails       fails       core_reset: ITERS between two
                                                                        BLOCKS reads
   regs_last_writes_ctrl       ldpc_top         passes      fails       registers: CTRL after writing
                                                                        fffffc0e to 04 reads 00000000
   regs_last_writes_ctrl       ldpc_top_eco1    passes      fails       the same
   ==========================  ===============  ==========  ==========  ====================================

The new fault (``tests/cases/regs_fault.py``) makes a write to LAST also
write CTRL.
The old bench passed it in all twelve runs at 943 ps in both releases.
Every other planted fault is still caught: 4 of 4 in the grade's top,
5 of 5 in release 1.1's and 1 of 1 in release 1.0's.
In B2 every bench run passes, with coverage at 3 of 3, in release 1.0's,
release 1.1's and the grade's tops and in the partition; the bench check
took 119 to 122 s on 4 threads.

3 Review and Diff
=================

A reviewer who had not written the change read it against the interface
document alone, and built and ran both benches for a few seconds at each
period.
The findings are rows TB-1 to TB-9 of the design review record.
The latent defect (TB-1) and two weaknesses (TB-2 in part, TB-7) were
mended before run B2; TB-3, TB-6, TB-8 and TB-9 stay open, with PF-5, a
weakness seen while the change was written.

The change to the release bench adds 185 lines and removes 3, and the
resulting change to release 1.1's bench adds 190 and removes 4.
The removed lines are the deadlines of the reset values, which come back
with the stricter deadline; every other line of the previous benches is
still there.

.. table:: Check calls before and after

   ===============  ================  ================
   Call             Release 1.0       Release 1.1
   ===============  ================  ================
   expect_word      23 to 27          33 to 37
   fail             46 to 51          48 to 53
   held             9 to 17           17 to 27
   transfer         5 to 6            9 to 10
   expect_status    5, unchanged      5, unchanged
   push_status      8, unchanged      10, unchanged
   read_register    20, unchanged     24, unchanged
   ===============  ================  ================

4 Clean Run C9
==============

Run C9 cloned ``8115876`` afresh, with an empty build folder, and ran
``make signoff`` on 8 threads.
It exited 0 after 177 minutes: every sign-off passed, and every own check
passed on release 1.0's top, release 1.1's top and the grade's top.
Run CI8 (``.ci/run`` from a fresh clone of the same commit, empty HOME)
ran beside it and passed 24 of 24 steps in 1,344 s; run CI9, from a fresh
clone of ``1c7f39b`` with nothing beside it, passed them in 935 s.

.. code-block:: text

   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS ldpc_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS ldpc_part_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top_1150: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  frozen       10 of 10 items passed, 109 s
   PASS  dropin_top     ldpc_top: outline 617.976 x 286.2 um and 266 pins of build/ldpc_top_eco1/6_final.def,
                        each in place, supply pins too
   targets: 10 passed, 0 failed

The routed DEFs of release 1.0's partition and top, of ECO 1's top and of
the grade's partition equal those of run C8, and the grade's top equals
run A1's.
The tops now read the partition's views written on the sign-off's
extraction, and the top of release 1.0 gains the fault check.

.. table:: Run C9 (ps, mW)

   =============================  =======================  =======================  =======================
   Figure                         Release 1.0 top          Release 1.1 top          1.15 GHz top
   =============================  =======================  =======================  =======================
   Setup, SS / TT / FF            +63.2 / +152.4 / +206.1  +60.7 / +152.0 / +205.3  +72.5 / +167.3 / +218.5
   Hold, SS / TT / FF             +26.3 / +16.3 / +9.1     +18.4 / +12.2 / +7.2     +23.6 / +15.4 / +8.9
   Flat setup SS, hold FF         +1.0, +3.4               +10.8, +3.4              +30.7, +9.0
   Scan links between the clocks  0                        0                        0
   Static drop, VDD / VSS         0.974% / 0.884%          0.974% / 0.884%          1.042% / 0.946%
   Power, workload (estimate)     426.29                   426.28                   456.06
   Mutants                        29 of 30, 18 of 20       29 of 30, 18 of 20       29 of 30, 18 of 20
   Planted faults caught          1 of 1                   5 of 5                   4 of 4
   =============================  =======================  =======================  =======================

Hold is the worst of the functional and shift modes, which read alike at
every corner of the three tops.
The partitions give C6's and C8's figures: +37.8 ps of setup at SS and
+3.4 ps of hold at FF at 943 ps in both modes, +48.8 ps of setup at 869 ps
and +5.9 ps of hold at FF in the shift mode (+9.5 ps in the functional
mode), and 28 of 30 and 20 of 20 mutants each.
In every top the mutant proof ran this time, found mutants 0 and 8
equivalent, and left 4, 92 and 97 as survivors, as listed in
``runs/bench_mutants.rst``.
``runs/signoff.csv`` carries the run's figures.

``make handoff`` of ``8115876`` in the same clone then failed its
read-back: OpenROAD's extraction writes no net for the 25 unread
``reg_wdata`` inputs, and the check took each as an unannotated driver
with a load.

.. code-block:: text

   FAIL  ldpc_top_rcx_typical.spef: every driver with a load annotated (100 drive nothing):
         25 unannotated: {reg_wdata[10]} {reg_wdata[11]} {reg_wdata[12]} {reg_wdata[13]} {reg_wdata[14]}

Commit ``f1727e8`` lets the check take a top-level input port as its own
driver, and adds a bad folder whose top parasitics lack the clock net,
which the check fails.
``make handoff`` of ``f1727e8`` in the same clone then built and read back
the views of release 1.1 and of the 1.15 GHz grade, with no failure.

5 Open
======

* The testbench review's rows TB-2 (in part), TB-3, TB-6, TB-8 and TB-9,
  and PF-5.
* The flat timing's output budgets at SS are about 70 ps stricter than the
  sign-off's (``runs/views_flat.rst``, section 5).
