..
   ==========================================================================
   bench_edges.rst : testbench runs at the edges of both resets
   ==========================================================================

==================================================
Testbench at the Edges of Both Resets: Runs E1-E3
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

Run E1 is ``make bench-periods`` for each RTL set, every test of the
design's list at 943 and 869 ps.
ECO 2 was run twice: from the committed patch, and from the patch in the
work tree at the time, which also holds the copies clear while CORE_RESET
is set.
The verdicts are given below.

.. table:: Run E1, tests passed of 12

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

Run E2 is ``make bench-faults`` on copies of ECO 2's committed RTL and
release 1.1's bench (101 s on this machine).
Every fault was caught, as listed below.

.. table:: Run E2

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

Run E3 is the sign-off's bench group of the three tops (``--only
bench``), which runs release 1.0's RTL at 943 ps, release 1.1's at 943 ps
and release 1.1's at 869 ps (the 1.15 GHz grade).
Every top fails core_reset alone, with the failure of run E1.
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

5 Not Covered
=============

No planted fault was seen to fail these checks: the read in flight at
edge e of a core reset, the reads after a reset of the minimum length
other than the first, both checks of the short resets, the CTRL write in
flight at a core reset, the write held from edge e + 2 of a register
reset, and the reads in the cycle that begins at f + 1.
The CTRL write in flight is written again with the same value inside the
reset, so the decoded blocks after it do not tell the two writes apart.
The value before a core reset is taken from the bench's status events
since the last read of each register, not from the copy at edge e.
The core_reset run's watchdog grows by 1,800 core cycles a reset, because
the run now holds 15 or 19 resets.
In the cycle after a register reset, LAST may read 0x100 with the core out
of reset: section 4.2 lets CORE_RESET follow the core within 3 register
cycles, while section 5.2 gives 0.
The bench accepts 0x100 there.
