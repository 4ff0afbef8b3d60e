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
