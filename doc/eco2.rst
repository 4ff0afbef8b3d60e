..
   ==========================================================================
   eco2.rst : plan of ECO 2, the reply word kept through a core reset
   ==========================================================================

==================================================
ECO 2: Reply Word Kept Through a Core Reset (1.4)
==================================================

1 Change
========

ECO 2 makes the register port meet the interface document, section 5.1,
as a core reset begins.
In releases 1.0 and 1.1 a read of LAST a few reg_clk cycles into a core
reset can return 0x000, which is neither the value before the reset nor
the reset value 0x100.
The change is one line of ``top_status.sv``, one of ``top_regs.sv`` and a
few cells of the routed top.
It is made on both grades' routed tops: release 1.1's top (release 1.0's
top with ECO 1) and the top of the 1.15 GHz grade.
Release 1.0's top is not laid out again, and its miss is listed as an
erratum.

No port, pin, register, field, reset value, crossing or port budget
changes.
The interface document now gives the outcomes of both resets in register
cycles, including a minimum core reset of 3 reg_clk cycles (section 5.1).
The RTL and testbench of releases 1.0 and 1.1 stay as they are, and the
change is a patch in ``eco/`` that make applies to a copy of release
1.1's sources.

2 Cause
=======

The status crosses from the core to the register domain in a toggle
handshake.
The core loads its transfer word ``reply_status`` and flips
``reply_toggle`` in the cycle in which it takes a request.
The register domain copies the word into ``status`` in the reg_clk cycle
after the synchronized toggle completes the transfer, two or three
reg_clk cycles later.
The word must therefore hold its value while the toggle crosses.

A core reset breaks that rule.
The reply gate opens in reset (its enable is ``take | ~rst_n``), so the
reset clears the word at clk edge e + 2, where e is the edge at which
``rst_n`` is first sampled low, whether or not a toggle is crossing.
If a reply toggle was sent shortly before the reset, the register domain
copies the cleared word one reg_clk cycle before it sets CORE_RESET,
because the core's reset state crosses in a synchronizer of its own and is
registered once more before it sets CORE_RESET.
For that cycle LAST reads its cleared fields with CORE_RESET at 0.

The traces of run N0 (release 1.0's RTL at 869 ps, core_reset test)
show the sequence:

.. table:: Run N0, first core reset of the core_reset test

   ===========  ===============================================================
   Time (ns)    Event
   ===========  ===============================================================
   1346         ``reply_toggle`` flips with the word of LAST 0x012
   1355.2       ``rst_n`` falls
   1356.9       The core's synchronized reset falls (edge e + 1)
   1357.8       The reply word is cleared (edge e + 2)
   1363.3       The synchronized reply toggle completes the transfer
   1373.3       ``status`` copies the cleared word, and the core reset is
                first seen in the register domain
   1383.3       CORE_RESET is set; LAST read 0x000 from 1373.3 to 1383.3
   ===========  ===============================================================

The request word in the other direction is not exposed in the same way.
Outside a core reset the core takes the word two or three clk cycles after
its toggle changes, long before the next reg_clk edge can change it.
A core that leaves reset may take a pending word at f + 2, where f is the
clk edge at which ``rst_n`` is first sampled high, and that edge may meet a
register reset's edge; a mixed CTRL value then held by the core is
replaced within about four reg_clk cycles, before a block can start
(section 4.3 allows the old or the reset value for blocks near a register
reset).

3 Logic
=======

The reply gate's enable becomes ``take & rst_n``.
The gate then stays shut while the core is in reset, and the word keeps
its value until the first transfer after the reset.

A kept word brings a second hazard, found by the review (EC2-1, EC2-2).
Both resets set their toggles to 0, so when the register reset ends after
the core's, the register domain completes a transfer that the core never
answered and copies the kept word: counts from before the core reset, or
after power-up an unknown value.
The register domain therefore also holds its copies clear while CORE_RESET
is set.
CORE_RESET is set by the register reset and falls one reg_clk cycle after
the register domain sees the core out of reset, so a transfer that
completes in that time clears the copy instead and the next one carries
the core's cleared counters.

.. table:: RTL change

   ==================  ============================================================
   File                Change
   ==================  ============================================================
   ``top_status.sv``   Enable of ``u_reply_gate`` from ``take | ~rst_n`` to
                       ``take & rst_n``; the reset branch of ``reply_status`` is
                       kept, so its input logic does not change
   ``top_regs.sv``     The copy ``status`` is cleared also while ``core_reset``
                       (CORE_RESET) is 1; the copy gate's enable is unchanged
   ==================  ============================================================

The cases at a core reset are then as follows.

.. table:: Transfers at a core reset after ECO 2

   ============================================  ====================================
   Case                                          Register domain copies
   ============================================  ====================================
   Reply toggle crossing when the reset begins   The word before the reset, whole
   Reset sets the toggle of an open request      The word before the reset, whole,
                                                 or nothing while it sees the reset
   Register domain sees the core in reset        Nothing: ``status`` is held clear,
                                                 and CORE_RESET is set at the same
                                                 edge
   First transfer after the reset                The core's cleared counters
   ============================================  ====================================

A read therefore returns the value before the reset until the register
domain sees the reset, and the reset value from the edge at which it
does.
That edge is the third reg_clk edge after clk edge e + 1, or the fourth
when the synchronizer takes a cycle more, about 41 ns after e at most and
well inside the 10 reg_clk cycles of section 5.1.

The reply word has no defined value after power-up until the first
transfer.
The register domain holds ``status`` clear while it sees the core in reset
and while CORE_RESET is set, so no unknown value is copied whichever reset
ends first.
The four-state simulation of the patched RTL reads the status registers
from the first reg_clk cycle after both resets, with the register reset
ending last, as the testbench's power-up does.

The enable reads the core's synchronized reset, which already drives the
gate, so no crossing or reset logic is added and the sign-off's crossing
schemes stay as they are.

4 Layout
========

The edit replaces the cone in front of the gate's ENA pin with the cone of
the patched synthesis.
In release 1.1's top the pin is driven by an OR2 of the reset and the
take condition, whose output also feeds, through an inverter, the load
multiplexers of the core's CTRL copy, so the OR2 stays and a gate of the
same two signals is added for the clock gate.
The grade's top has the same structure under other names.
The clear term of the 101 copy flops is one signal, buffered to their
input gates, whose driving gate gains the input ``core_reset``.
New cells are placed at the centre of the cells that they share a net
with and legalized with every old cell locked.
Only new nets and nets whose pins changed are routed anew; M8, V8 and M9
are not touched.
The gate's enable has the whole clk cycle less the gate's setup, and the
new cell sits beside the gate, so no setup repair is expected.
Hold repair may add buffers on the new enable path only.

As built (runs Z2 and Z3), the gate's enable moved to a net that both
tops already carry with the value ``take & rst_n``, so it needed no cell.
Release 1.1's top has two roots of the clear term, its own and ECO 1's
copy for the 32 flops that ECO 1 added, and each gained an OR2 with
``core_reset``; the grade's top has one.
No repair ran on either top.

5 Frozen Items and Goals
========================

Each ECO top's sign-off configuration compares its layout with the routed
top that it edits.
Ports, pins, pin order, outline, placement, the clock tree and the supply
layers M8, V8 and M9 are frozen, with no exception other than removed
cells that drive nothing after the edit.

.. table:: ECO goals of both tops

   ===============  =====  =====  ==================================================
   Figure           Min    Max    Derivation
   ===============  =====  =====  ==================================================
   cells_added      1      60     One to three gates of the new enable, one or two
                                  of the new clear term, and hold or slew buffers
   cells_removed    0      20     Old cells of both cones left without a load
   cells_moved      0      0      Every old cell is locked
   nets_rerouted    1      400    The new nets, the clear net's buffer tree if it is
                                  rebuilt, and the neighbours that the detailed
                                  router rips up
   ===============  =====  =====  ==================================================

6 Verification
==============

The testbench checks the outcomes of the interface document, section 5,
at 943 ps and at 869 ps, on release 1.0's RTL, on release 1.1's and on
ECO 2's.
Each ECO top's sign-off runs the bench, equivalence with the patched
synthesis, crossings, timing in both modes at every corner, the layout and
the decks, and a planted fault that undoes the change (the enable back to
``take | ~rst_n``), which the bench must catch.
Flat timing, the scan shift simulation, the four-state simulation and the
target checks run on both ECO tops.
Release 1.0's top and the grade's top without ECO 2 keep their layouts;
a check of section 5.1 that they fail is listed in the sign-off's pending
file as an erratum repaired in release 1.4.

7 Review
========

The plan and its patch were read, before the layout edit, by a reviewer
who did not write them, against the interface document.
The reviewer also ran a small four-state harness of the two status units,
the reset synchronizers and the clock gate, outside the repository, with
ideal synchronizers; its cases are described in the rows.
The table lists the findings and their disposition.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 38 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - EC2-1
     - A register reset covers the end of a core reset. The core leaves
       reset with both toggles at 0 and takes no request, so when the
       register reset ends the register domain completes a transfer and
       copies the kept word: BLOCKS 0x00000012 and LAST 0x00000002 for
       three reg_clk cycles after a core reset, where release 1.1 reads 0.
     - Serious
     - Fixed: the copies are held clear while CORE_RESET is set
       (section 3).
     - reg_reset run (run N7); fault eco2_copies_kept_after_resets
   * - EC2-2
     - Power-up with the core reset released first, as the testbench
       does: the unknown reply word is copied, and BLOCKS, DROPS, ITERS
       and LAST read unknown bits for three reg_clk cycles.
     - Serious
     - Fixed as EC2-1. The four-state simulation now reads the status
       registers from the first reg_clk cycle after both resets.
     - Four-state simulation, case both; its fault case
       ``copies_after_resets`` (ECO 2 without the register side) is
       caught
   * - EC2-3
     - A request open when a core reset begins: the reset's 0 on the
       reply toggle may be taken as a reply after the register domain
       has seen the core leave reset, so the old word is copied after
       it. Seen on a 10 ns reset; by reasoning, a reset of 3 reg_clk
       cycles with both synchronizers a cycle late could do the same.
     - Minor
     - Fixed for resets of the minimum length or longer by the EC2-1
       change, which keeps the copies clear one reg_clk cycle longer.
       Shorter resets are EC2-4.
     - Testbench at zero delay only; no synchronizer model with an extra
       cycle, so the late case is not simulated
   * - EC2-4
     - A reset shorter than about two reg_clk cycles: the core answers the
       open request again at f + 2 while a copy may be pending, and a
       reg_clk edge in its setup window can copy a mix of old and cleared
       bits.
     - Minor
     - None in the logic. The interface document leaves status reads
       after a reset shorter than the minimum unspecified until the
       copies are renewed (section 5.1).
     - Testbench, short resets, at zero delay only
   * - EC2-5
     - The planted fault that undoes the change may survive the bench,
       whose reads in reset began 10 reg_clk cycles after it.
     - Minor
     - The testbench reads every status register in every reg_clk cycle
       from edge e, at both periods, over all renewal phases.
     - Planted fault ``eco2_reply_cleared_in_reset``
   * - EC2-6
     - The plan put the edge at which the copies clear at most three
       reg_clk cycles after e + 2, one short with a late synchronizer.
     - Note
     - Text corrected (section 3).
     - Not a test item
   * - EC2-7
     - The OR2 in front of the gate also feeds, through an inverter, the
       load multiplexers of the core's CTRL copy, not the word's input
       logic.
     - Note
     - Text corrected (section 4).
     - Not a test item
   * - EC2-8
     - The request direction is sound, but not for the reason given: a
       core leaving reset takes a pending word at f + 2, which may meet a
       register reset's edge.
     - Note
     - Text corrected (section 2); a mixed CTRL value in the core is
       replaced before a block can start.
     - Not covered
