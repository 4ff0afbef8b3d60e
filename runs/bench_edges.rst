..
   ==========================================================================
   bench_edges.rst : testbench runs at the edges of both resets
   ==========================================================================

==================================================
Testbench at the Edges of Both Resets: Runs N1-N7
==================================================

1 Checks
========

The testbench now checks the register port at the edges of both resets as
the interface document gives them (sections 4.2, 5.1, 5.2 and 6).
In the core_reset run the register side begins every core reset itself,
just after a register edge whose count from the core's last release is
the round's phase of the copies' renewal.
The table below lists the resets of that run.

.. table:: Core resets of the core_reset run (N status registers: 3 in release 1.0, 4 in release 1.1)

   ======================  ======  ==================================================
   Resets                  Count   Reads
   ======================  ======  ==================================================
   21 register cycles      3 N     In every second register cycle from edge e, each
   or more                         register first once in each phase, at alternating
                                   parity; value before or reset value up to 10
                                   register cycles after e, reset values after that
   Minimum (3 register     N       Read in flight at e, then each register in turn
   cycles, e to f)                 in the first register cycle after the reset
   1 core cycle, 2 and     3       Read in flight at e, then every second register
   just under 3 register           cycle until 42 register cycles after the reset
   cycles                          ends, which must read 0 or a later count
   ======================  ======  ==================================================

The bench fails itself if the reads miss one of the 10 register cycles
after edge e over all resets, if a register is never read first in a
phase, or if a field of LAST or BLOCKS.FAILED is never set before a reset.
The delivered block turns through blocks 0, 1 and 2 of the misc set, so
LAST holds 0x12, 0x11 and 0x0E before the resets in turn.
The registers run writes CTRL so that the write is in flight when a core
reset begins, and reads it back.
The reg_reset run reads CTRL sampled at edge e of a register reset, holds
a write from edge e + 2 until the cycle that begins at f + 1, and then
reads each register in that cycle after five register resets while three
blocks stream across them.
In release 1.1's bench the write to ITERS carries CTRL's complement in its
fields (PF-5).

2 Runs at Both Periods
======================

Run N1 is ``make bench-periods`` for each RTL set, every test of the
design's list at 943 and 869 ps.
ECO 2 was run twice: from the committed patch, and from the patch in the
work tree at the time, which also holds the copies clear while CORE_RESET
is set.
The verdicts are given below.

.. table:: Run N1, tests passed of 12

   ==============================  ==========  ==========
   RTL set                         943 ps      869 ps
   ==============================  ==========  ==========
   Release 1.0                     11          11
   Release 1.1                     11          11
   ECO 2 (committed patch)         12          12
   ECO 2 (work tree patch)         12          12
   ==============================  ==========  ==========

Releases 1.0 and 1.1 fail only core_reset, at both periods, in the resets
that begin in phase 2.
The first failure of each is below; release 1.0 at 869 ps also fails the
older read of TB-9 first (``LAST read 00000000, possible now: 00000012
00000100`` at 1,393 ns).

.. code-block:: text

   r10 0.943  LAST read 00000000 in register cycle 3 after edge e of core reset 7, not its value before ( 00000011) or its reset value 00000100
   r10 0.869  LAST read 00000000 in register cycle 3 after edge e of core reset 7, ...
   r11 0.943  LAST read 00000000 in register cycle 3 after edge e of core reset 9, not its value before ( 00000012) or its reset value 00000100
   r11 0.869  LAST read 00000000 in register cycle 3 after edge e of core reset 9, ...

Each also fails in register cycle 2 of the next reset (core reset 8 in
release 1.0, 10 in release 1.1).
These are the defect that ECO 2 repairs, an erratum of the released RTL.

3 Planted Faults
================

Run N2 is ``make bench-faults`` on copies of ECO 2's committed RTL and
release 1.1's bench (101 s on this machine).
Every fault was caught, as listed below.

.. table:: Run N2

   =====================  =====================  ======================================================
   Fault                  Run                    First matching failure
   =====================  =====================  ======================================================
   reply_gate_back        core_reset, 943 ps     LAST read 00000000 in register cycle 3 after edge e of
                          and 869 ps             core reset 9
   core_reset_early       core_reset, 943 ps     LAST in the first register cycle after core reset 14 of
                                                 the minimum length: read 00000000, expected 00000100
   register_reset_early   reg_reset, 943 ps      a read sampled at edge e of the register reset was not
                                                 acknowledged
   iters_writes_stop_en   registers, 943 ps      CTRL after writes to unmapped addresses: read 00000121,
                                                 expected 00000120
   bench_one_parity       core_reset, 943 ps     bench: no read in register cycle 2 after edge e of any
                                                 core reset
   bench_one_block        core_reset, 943 ps     bench: LAST bit 0 never set before a core reset
   =====================  =====================  ======================================================

``reply_gate_back`` is ECO 2 undone (the reply gate enabled by
``take | ~rst_n``).
The last two faults are in the bench, and show that its coverage checks
fail.

4 Sign-off Bench
================

Run N3 is the sign-off's bench group of the three tops (``--only
bench``), which runs release 1.0's RTL at 943 ps, release 1.1's at 943 ps
and release 1.1's at 869 ps (the 1.15 GHz grade).
Every top fails core_reset alone, with the failure of run N1.
The summed simulation time is 13.1 to 14.6 s, against 12.9 s before the
change.

.. code-block:: text

   FAIL  bench  ldpc_top        15 of 16 items passed, 74 s
   FAIL  bench  ldpc_top_eco1   15 of 16 items passed, 77 s
   FAIL  bench  ldpc_top_1150   15 of 16 items passed, 69 s
   fail run/test=core_reset: BENCH FAIL at 20993.300 ns, cycle 22262: LAST read 00000000 in register cycle 3
        after edge e of core reset 9, not its value before ( 00000012) or its reset value 00000100

The line is ldpc_top_eco1's; release 1.0's reads the same in core reset 7.
The sign-off's bench stays failed until the tops carry ECO 2.

5 Checks Added after Run N3
===========================

The interface document now leaves a status read after a core reset
shorter than the minimum unspecified until the copies are renewed
(section 5.1), and lets a status read in the first cycle after a register
reset show 0 or a renewed copy, with CORE_RESET following the core within
3 register cycles (section 5.2).
The bench was changed to match, and checks were added as listed below.

.. table:: Checks changed or added after run N3

   ================================  =========================================================
   Check                             Requirement and message
   ================================  =========================================================
   Short core resets                 The monitor keeps release 1.3's check of every read
                                     around the reset (a whole value that the status model
                                     allows, with 42 register cycles' allowance for the
                                     renewal), which is stricter than section 5.1 now asks;
                                     from 42 register cycles after the reset ends, ``...
                                     shorter than the minimum ended, not 0 or a later count``
   First cycle after a register      0 or a value that the core held since the reset began,
   reset                             CORE_RESET in either state for LAST: ``... in the cycle
                                     after a register reset, expected 0 or a copy renewed
                                     since it began``
   CTRL write in flight at a core    The write in flight carries the tune set's CTRL with
   reset                             THRESH bit 0 inverted, the write inside the reset the
                                     set's own CTRL, and the tune set's four blocks follow, so
                                     their status shows which write applied (section 4.3)
   Register reset across the end of  In reg_reset, 8 register resets that begin in a core
   a core reset                      reset and end 1, 2, 3 or 10 register cycles after the
                                     first register edge after the core leaves it, with the
                                     first read in the cycle that begins at f + 1 or f + 2.
                                     Every read in the first 8 register cycles must show the
                                     reset value, 0 or a count since the core reset: ``...
                                     after a register reset that ended N register cycles
                                     after the core reset, not its reset value, 0 or a count
                                     since the core reset``
   ================================  =========================================================

Before each of the 8 resets the bench delivers one block and truncates
another, and fails itself if a status register still reads its reset
value.
It also fails itself if a register reset does not begin inside the core
reset and end at its gap, or if one of the 8 register cycles is never read.

6 Runs N4 at Both Periods
=========================

Run N4 is ``make bench-periods`` for each RTL set at commit ``9097dde``,
every test of the design's list at 943 and 869 ps.
The three sets ran side by side in 84 to 99 s each.
The verdicts are given below.

.. table:: Run N4, tests passed of 12

   ==============================  ==========  ==========
   RTL set                         943 ps      869 ps
   ==============================  ==========  ==========
   Release 1.0                     11          11
   Release 1.1                     11          11
   ECO 2                           12          12
   ==============================  ==========  ==========

Releases 1.0 and 1.1 fail core_reset alone, with the same lines as in run
N1, and pass the new register resets of reg_reset, because their reply
word clears in the core reset.

.. code-block:: text

   FAIL  r10 0.943 core_reset: BENCH FAIL at 17523.300 ns, cycle 18583: LAST read 00000000 in register cycle 3 after edge e of core reset 7, ...
   FAIL  r10 0.869 core_reset: BENCH FAIL at 1393.300 ns, cycle 1603: LAST read 00000000, possible now: 00000012 00000100
   FAIL  r11 0.943 core_reset: BENCH FAIL at 20993.300 ns, cycle 22262: LAST read 00000000 in register cycle 3 after edge e of core reset 9, ...
   FAIL  r11 0.869 core_reset: BENCH FAIL at 19843.300 ns, cycle 22835: LAST read 00000000 in register cycle 3 after edge e of core reset 9, ...

7 Planted Faults, Run N5
========================

Run N5 is ``make bench-faults`` at the same commit, 20 faults in copies of
ECO 2's RTL and release 1.1's bench, 4 min 39 s at 4 simulator threads.
Every fault was caught with its expected message.
The table gives the check that each fault was planted for and, where it
differs, the first failure of the run.

.. table:: Run N5 (all at 943 ps unless noted)

   =========================================  ==========  ===============================================  ==============================================
   Fault                                      Run         Expected failure (first match)                   First failure of the run
   =========================================  ==========  ===============================================  ==============================================
   eco2_reply_cleared_in_reset, 943 and       core_reset  LAST read 00000000 in register cycle 3 after     Same
   869 ps                                                 edge e of core reset 9
   eco2_copies_kept_after_resets, 943 and     reg_reset   DROPS read 00010000 in register cycle 3 after a  Same
   869 ps                                                 register reset that ended 1 register cycles
                                                          after the core reset
   eco2_read_data_on_core_reset               core_reset  ITERS read in flight at edge e of core reset 0   LAST read 00000000 at 1,713 ns (monitor)
                                                          returned 00000000
   eco2_core_reset_cleared_late               core_reset  LAST read 00000100 5.8 register cycles after     Same, the only failure
                                                          core reset 12 of the minimum length left reset
   eco2_counts_kept_in_short_reset            core_reset  BLOCKS read 00000001 42.7 register cycles after  Same
                                                          core reset 16 shorter than the minimum ended
   eco2_ctrl_reset_by_core_reset              registers   CTRL written in flight when the core reset       CTRL: read 00000371 (monitor, same read)
                                                          began: read 00000371, expected 00000251
   eco2_ctrl_write_dropped_in_core_reset      registers   LAST read 00000013, possible now: 00000000       CTRL: read 00000251 (read-back after the
                                                          00000014                                         write inside the reset)
   eco2_write_dropped_after_register_reset    reg_reset   CTRL written by the request held through the     CTRL: read 00000371 (monitor, same read)
                                                          register reset: read 00000371
   eco2_read_data_late_after_register_reset   reg_reset   ID in the cycle after a register reset: read     CTRL after the register reset: read 00000000
                                                          00000000
   core_reset_early                           core_reset  LAST in the first register cycle after core      LAST read 00000111 in register cycle 3 of
                                                          reset 14 of the minimum length                   core reset 1
   register_reset_early                       reg_reset   a read sampled at edge e of the register reset   a write sampled one cycle after the register
                                                          was not acknowledged                             reset began was not acknowledged
   iters_writes_stop_en                       registers   CTRL after writes to unmapped addresses: read    CTRL after writing fffffc0e to address 05
                                                          00000240
   bench_one_parity                           core_reset  bench: no read in register cycle 2 after edge e  Same
   bench_one_block                            core_reset  bench: LAST bit 0 never set before a core reset  Same
   bench_no_beat_after_register_reset         reg_reset   bench: no beat in the first register cycle       Same
                                                          after any register reset
   bench_reset_one_cycle_long                 core_reset  bench: core reset 12 lasted 31.119 ns from edge  Same
                                                          e to edge f, not the minimum
   bench_short_reset_at_minimum               core_reset  bench: core reset 18 lasted 30.176 ns, not       Same, the only failure
                                                          shorter than the minimum
   bench_reset_edge_late                      core_reset  bench: edge e of core reset 0 not in the         Same
                                                          register cycle after edge 598
   bench_register_reset_gap_off               reg_reset   bench: register reset 0 did not begin in the     Same
                                                          core reset and end 1 register cycles after it
   bench_both_resets_one_parity               reg_reset   bench: no read in register cycle 2 after a       Same
                                                          register reset that ended after a core reset
   =========================================  ==========  ===============================================  ==============================================

``eco2_copies_kept_after_resets`` is ECO 2 with release 1.1's
``top_regs.sv``, which copies the reply word kept through the core reset
when the register reset ends after the core's.
``eco2_ctrl_write_dropped_in_core_reset`` would pass the bench of run N3,
where both CTRL writes carried the same value.
The faults named ``bench_`` are in the bench, and show its placement and
coverage checks failing.

8 Not Covered
=============

The rows below give what the bench still does not show, or shows only in
part.

- The read in flight at edge e is taken at the register edge before e, so
  only an asynchronous fault can change it.
  ``eco2_read_data_on_core_reset`` fails 40 checks or more (the bench
  prints the first 40), and its message is the eighth printed, so a bench
  change that adds failures before it can hide the message.
- Around a reset shorter than the minimum the bench still requires a whole
  value that its status model allows, as release 1.3's bench did, although
  section 5.1 leaves that read unspecified until the copies are renewed.
  Zero-delay simulation shows no mixed copy; the case of a reg_clk edge
  that meets the core's first transfer after such a reset (ECO 2's review,
  EC2-4) is not simulated.
  Run N6 (below) repeats the runs with that check.
- After a register reset that ends after a core reset, LAST may read
  0x100 in any of the 8 register cycles.
  The bench does not check that CORE_RESET clears within 3 register
  cycles there.
- A read in the first cycle after a register reset is matched against
  every value that the core may have held since the reset began, as the
  bench's status events bound it, not against the copy at that edge.
- No planted fault shows LAST with CORE_RESET set beside nonzero fields,
  which the bench now accepts in that cycle.
- In ``eco2_ctrl_write_dropped_in_core_reset`` the tune blocks showed the
  wrong CTRL in LAST and ITERS, with no ``dec_data`` failure among the 40
  printed.
- The value before a core reset is still taken from the bench's status
  events since the last read of each register, not from the copy at edge e.
- The reg_reset run's watchdog grows by 1,800 core cycles for each of the 8
  new resets.
- Commits ``0ebaf3a`` and ``cbe8e8b`` were not simulated on their own.
  Runs N4 and N5 ran the bench of ``5297a2f``, which is unchanged at
  ``9097dde``.
- The sign-off's bench group (run N3) was not run again.

9 Run N6
========

Run N6 repeats ``make bench-periods`` for the three sets and ``make
bench-faults`` after the monitor was given back release 1.3's check of the
reads around a reset shorter than the minimum (4 simulator threads).
ECO 2 passes 24 of 24 runs, releases 1.0 and 1.1 fail core_reset alone at
both periods with the lines of run N4, and all 20 planted faults are caught
with the messages of run N5.

10 Run N7
=========

10.1 Checks Changed
-------------------

The bench was compared with release 1.3's (commit ``e604a42``) and with the
interface document, and the checks below were made stricter.
A status read is taken at the register edge that ends its request cycle and
shows the value from before that edge, so a bound of 3 register cycles
after an edge admits reads sampled up to that edge and no later.

.. table:: Checks changed for run N7

   =======================  ==========================================================================
   Row                      Change
   =======================  ==========================================================================
   TB-10                    After a core reset of the minimum length, LAST may read 0x100 only in
                            reads sampled up to 3 register cycles after clk edge f + 1, where 4 were
                            allowed. LAST is read in register cycles 3 and 5 after each minimum reset,
                            a fifth minimum round reads it in cycles 2 and 4, and the bench fails
                            itself if one of cycles 2 to 5 goes unread. The monitor's LAST 0 after any
                            reset of the minimum length or longer is due 3 register cycles after
                            f + 1, in place of 42; with the monitor's usual allowance of the request
                            cycle it accepts 0x100 up to the read sampled 4 cycles after f + 1
   TB-11, TB-20             After a register reset, 0x100 and CORE_RESET beside other fields are
                            accepted only for reads sampled from edge f + 1 to f + 4 of that reset.
                            The monitor took them from edge e, and the register resets that end after
                            a core reset took 0x100 in all 8 cycles, where they now take it only in
                            reads requested up to cycle 3. The monitor's window of CORE_RESET beside
                            other fields is a release 1.3 check made looser by section 5.2
   TB-13                    The registers run writes the params set's CTRL (0x120) inside a second
                            core reset and sends four params blocks after it, as release 1.3 did,
                            after the tune part of run N6
   TB-15                    ``make bench-periods`` fails unless the design lists exactly the bench's
                            12 tests
   TB-17                    The first read after each minimum reset must be sampled at the end of
                            register cycle 1 (cycle 2 in the fifth round), counted from the first
                            register edge after clk edge f + 1
   TB-16                    Every planted fault runs at 943 and 869 ps, two faults at a time in their
                            own folders, and each expected message names the check the fault is
                            planted for
   TB-12                    Each first register and phase of the read-through resets runs at both
                            parities (9 rounds more in release 1.0's bench, 12 in release 1.1's), and
                            the bench fails unless every status register is read in every one of the
                            10 register cycles after edge e in every phase
   =======================  ==========================================================================

The core_reset run now has 32 rounds of core resets in release 1.1's bench
(25 in release 1.0's) and ends at 54.4 us at 943 ps and 57.9 us at 869 ps
on ECO 2's RTL.
After a reset shorter than the minimum the bench still takes 42 register
cycles for the renewal of the copies, 2 more than the 40 of section 5.1,
because the allowance of ``COPY_DELAY`` comes from release 1.3 (TB-18).
A read in that span is still checked by the monitor's whole-value rule of
run N6.

10.2 Runs at Both Periods
-------------------------

Run N7 is ``make bench-periods`` for each RTL set at commit ``70b286c``,
the three sets side by side in 81 to 90 s each.
The verdicts are given below.

.. table:: Run N7, tests passed of 12

   ==============================  ==========  ==========
   RTL set                         943 ps      869 ps
   ==============================  ==========  ==========
   Release 1.0                     11          11
   Release 1.1                     11          11
   ECO 2                           12          12
   ==============================  ==========  ==========

Releases 1.0 and 1.1 fail core_reset alone, with the first lines of run N4.
Each now also fails in one of the added rounds (core reset 13 of release
1.0, 17 of release 1.1), where LAST reads 0 in register cycle 3.

.. code-block:: text

   FAIL  r10 0.943 core_reset: BENCH FAIL at 17523.300 ns, cycle 18583: LAST read 00000000 in register cycle 3 after edge e of core reset 7, ...
   FAIL  r10 0.869 core_reset: BENCH FAIL at 1393.300 ns, cycle 1603: LAST read 00000000, possible now: 00000012 00000100
   FAIL  r11 0.943 core_reset: BENCH FAIL at 20993.300 ns, cycle 22262: LAST read 00000000 in register cycle 3 after edge e of core reset 9, ...
   FAIL  r11 0.869 core_reset: BENCH FAIL at 19843.300 ns, cycle 22835: LAST read 00000000 in register cycle 3 after edge e of core reset 9, ...

10.3 Planted Faults
-------------------

Run N7 of ``make bench-faults`` plants 27 faults, each run at 943 and
869 ps, and runs ``make bench-periods`` on a missing design file and on a
design that lists one test.
All 56 runs failed with their expected messages in 6 min 28 s, two faults
at a time with 4 simulator threads each.
The faults that are new, or whose expected message changed, are listed
below with the message at 943 ps; the message at 869 ps is the same except
for the register edges.

.. table:: New or changed faults of run N7

   ==========================================  ==========  =========================================================
   Fault                                       Run         Message
   ==========================================  ==========  =========================================================
   eco2_core_reset_cleared_late1               core_reset  LAST read 00000100 3.8 register cycles after core reset 24
                                                           of the minimum length left reset, expected 0
   eco2_core_reset_held_after_register_reset   reg_reset   LAST read 00000100 in register cycle 4 after a register
                                                           reset that ended 2 register cycles after the core reset
   eco2_stop_en_not_sent                       registers   final LAST: read 00000011, expected 00000006
   eco2_ctrl_write_dropped_in_core_reset       registers   CTRL written in the core reset: read 00000251, expected
                                                           00000241
   bench_minimum_read_late                     core_reset  bench: first read after core reset 24 sampled at register
                                                           edge 4600, not 4599 at the end of register cycle 1
   bench_parity_by_phase                       core_reset  bench: BLOCKS never read in register cycle 1 after edge e
                                                           in phase 0 of the renewal
   bench_one_parity, release 1.0's bench       core_reset  bench: no read in register cycle 2 after edge e of any
                                                           core reset
   bench_reset_edge_late, release 1.0's bench  core_reset  bench: edge e of core reset 0 not in the register cycle
                                                           after edge 583
   bench-periods on none.json and on           (make)      bench-periods: ... lists '', not the bench's 12 tests
   bench_one_test.json
   ==========================================  ==========  =========================================================

``eco2_core_reset_cleared_late1`` clears CORE_RESET one register cycle
later than ECO 2 (one more flop after the synchronizer).
``eco2_core_reset_held_after_register_reset`` keeps CORE_RESET set after a
register reset until edge f + 5, one cycle past the allowance.
``eco2_stop_en_not_sent`` sends STOP_EN to the core stuck at 1.
These three passed the bench of run N6; they were run on it in a
scratch build, which is not in the project.
``bench_parity_by_phase`` is the parity choice of run N6, which reads every
register cycle over all rounds and so passes the union check.
The expected message of ``eco2_ctrl_write_dropped_in_core_reset`` is now
the read-back of the CTRL written in the core reset, its first failure,
in place of any failing LAST read.

10.4 Rows Left
--------------

The review rows below were not changed by run N7.

- TB-14: the renewed copy after a register reset is still matched against
  every value since the reset began, bounded by the copies' late times,
  and no block is truncated inside a register reset, so a stale copy kept
  through it is not told from a renewed one. This needs a new drop in the
  reg_reset run and a bound by the core's update deadline, which was not
  done in the time of this run.
- TB-16: the message of ``eco2_read_data_on_core_reset`` is still one of
  40 or more printed, so failures added before it can push it out of the
  printed 40.
- TB-18: the 42-cycle renewal allowance is kept and stated in 10.1.
- TB-19: no change was needed, as no event falls between the last read
  before a core reset and its edge e.
- TB-20: no planted fault sets CORE_RESET beside renewed fields in the
  window of reads sampled from f + 1 to f + 4, so the window's lower bound
  is not seen to fail.
- TB-21 needed no change.

The sign-off's bench group (run N3) was not run again.
