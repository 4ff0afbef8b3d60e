..
   ==========================================================================
   grade_1150.rst : plan and datasheet of the 1.15 GHz speed grade
   ==========================================================================

===========================================
Speed Grade 1.15 GHz (Release 1.2)
===========================================

1 Request
=========

Release 1.2 adds a second speed grade of release 1.1's decoder (release
1.0's RTL with ECO 1's patch, so ITERS included): the same function closed
at 1.15 GHz, a period of **869 ps** (1.15 GHz rounded down to whole
picoseconds), at SS, 0.63 V, 100 C and at every mode and corner.
The 1.06 GHz grade (943 ps) stays as it is, and ``make signoff`` still
rebuilds releases 1.0 and 1.1 with their figures.

The grade changes no function: six iterations, one block every 320 cycles
and a decode latency of at most 700 cycles.
At 869 ps a window of seven iterations (64 + 7 x 96 = 736 cycles, one
block every 368 cycles) would also fit in the 320 ns frame
(368 x 0.869 ns = 319.8 ns); this release does not use it.

The grade is a drop-in for release 1.1:

* the top keeps its outline (617.976 x 286.2 um), its pins, each on the
  same layer and at the same place, and the pin order of
  ``constraints/pin_order.csv``;
* the partition keeps its outline (145.80 x 126.09 um), its ports, its
  eight copies, and its ten 64x28 store macros and three LLR buffers; no
  64x256 macro is used anywhere.

Every other target of the specification stands: setup and hold
uncertainty 30 ps and 8 ps, 5% OCV, LLR input delay 380 ps and decoded
output delay 425 ps (the PCS still abuts, so these stay in ps), the
register port at 100 MHz with 5 ns budgets, scan shift at 100 MHz, full
scan and clock gating, partition utilization at most 50%, channels at most
12 um, SLVT at most 32% of the cells, static drop 1.0% in the partition and
2.0% at the top with 0.4 mW a macro, partitions on M1 to M6, the top on M7
with M8 and M9 for power, the flag round trip within four cycles and the
check-state read within three cycles.
The limits of the grade are the locked files
``signoff/ldpc_part_1150.limits.toml`` and
``signoff/ldpc_top_1150.limits.toml``.

2 Release 1.1 at 869 ps
=======================

Release 1.1's routed partition (build ``ldpc_part``), ECO 1's routed top
(build ``ldpc_top_eco1``) and the flat design were timed under the grade's
constraints, with no change to the layouts.
``make grade-measure`` repeats these runs: the sign-off's slack check on
both levels with the grade's configurations, the flow's own timing with
the failing endpoints grouped by class (``scripts/measure_level.tcl``),
and the flat timing with eight partitions, each of which must miss
869 ps.

.. table:: Release 1.1 under the grade's constraints, SS, functional mode (runs M1 to M3)

   ===================  ==================  ==============  ================  ==========================================
   Level                Run                 Setup WNS       Failing / TNS     Worst path
   ===================  ==================  ==============  ================  ==========================================
   Partition            M1, sign-off        -36.2 ps        162 / -2,259 ps   ``u_check.r_old_q[195]`` to
                                                                              ``u_check.g_hold[1].hold_q[346]``
   Partition            M1, flow timing     -55.8 ps        240 / -4,563 ps   ``u_check.r_old_q[195]`` to
                                                                              ``xchg_flag[9]``
   Top (ECO 1)          M2, sign-off        -11.7 ps        3 / -32.9 ps      ``u_control.block_iter[0]`` to
                                                                              ``u_status.iter_sum[31]``
   Top (ECO 1)          M2, flow timing     -34.4 ps        10 / -226.0 ps    ``u_control.block_iter[0]`` to
                                                                              ``u_status.iter_sum[29]``
   Flat, 8 partitions   M3, flow timing     -55.8 ps        1,932 / -36,643   ``u_part0/u_check.r_old_q[195]`` to
                                                                              ``u_part0/xchg_flag[9]``
   ===================  ==================  ==============  ================  ==========================================

The sign-off's slack check of the top also fails the partition's timing
view: its minimum period misses 869 ps by 55.8 ps at all eight partition
clock pins (M2).
The view is written from the flow's timing of the routed partition, so it
carries the flow's -55.8 ps and not the sign-off's -36.2 ps.
The flow's timing reads the partition about 20 ps worse than the
sign-off does (at 943 ps it read +18.2 ps where the sign-off read
+37.8 ps).
Hold passes everywhere: +3.4 ps in the partition and +7.2 ps at the top at
FF (sign-off).

.. table:: Failing setup endpoints by class at SS, flow timing (runs M1 to M3)

   ============================================================  =====  ========  ===========
   Start unit to end unit                                        Count  WNS (ps)  TNS (ps)
   ============================================================  =====  ========  ===========
   Partition: ``u_check`` to ``xchg_flag`` (M1)                      8     -55.8       -217.6
   Partition: ``u_check`` to ``u_check`` (M1)                      152     -50.3     -3,480.9
   Partition: ``u_pipe`` to ``u_check`` (M1)                        79     -29.5       -836.2
   Partition: ``u_check`` to ``xchg_par`` (M1)                       1     -28.4        -28.4
   Top: ``u_control`` to ``u_status`` (M2)                           4     -34.4       -107.4
   Top: partition ``scan_out`` to port ``scan_out`` (M2)             6     -31.1       -118.6
   Flat: partition ``u_check`` to partition ``xchg_flag`` (M3)      64     -55.8     -1,740.4
   Flat: partition ``u_check`` to partition ``u_check`` (M3)     1,218     -50.3    -27,752.2
   Flat: ``u_control`` to ``u_status`` (M3)                          4     -34.4       -107.4
   Flat: partition ``load_data_q`` to port ``scan_out`` (M3)         2     -32.3        -47.8
   Flat: partition ``u_pipe`` to partition ``u_check`` (M3)       632     -29.5     -6,689.3
   Flat: partition ``u_check`` to partition ``xchg_par`` (M3)        8     -28.4       -227.0
   Flat: partition ``u_post`` to port ``scan_out`` (M3)              4     -28.3        -78.4
   ============================================================  =====  ========  ===========

The flag hops themselves pass.
The flat run's table of the 16 hops (each partition's flag register to
the top's exchange register, and back), timed with the routed clock trees
of both levels, gives +107.0 ps of setup at SS at the worst (``u_part4``,
hop 2) and +62.2 ps of hold at FF (``u_part1``, hop 2).

2.1 The worst paths
-------------------

*Check unit to hold register and flag register.*
``u_check.r_old_q[195]`` launches at 288.5 ps through the clock gate of
the check-state read (``u_read_gate``), three buffers below its gate, while
``xchg_flag[9]`` is captured at 235.3 ps past the edge on the free tree.
Of the 53 ps between them, 15.9 ps return as reconvergence pessimism and
about 14 ps are the derates of the two separate branches, so a tighter
skew bound could recover at most about 23 ps.
The logic takes 760 ps through 18 cells (19 arcs): the subtraction of
the old check message from the posterior in ``part_check_unit`` (a ripple
of five full adders, ``FAx1``, three RVT and two LVT, the last passed from
carry to sum), the saturation of its magnitude, the threshold compare and
the OR of the row's flags (an OR4, AO/OA cells, an AND5 and a NOR2).
Of the 18 cells 2 are SLVT, 12 RVT and 4 LVT.
The path to ``g_hold[1].hold_q[346]`` shares the subtraction and ends in
the minimum search through six AO/OA cells.

*Pipeline to delta register.* ``u_pipe.stage[131]`` drives four
repeaters in a row (fanouts 9, 6, 2 and 19), then OAI, AO and OR cells, an
XNOR and a ripple of five full adders into ``u_check.delta[268]``: 752 ps
of logic, captured on the gated clock of ``u_delta_gate``.

*ITERS.* ``u_control.block_iter[0]`` to ``u_status.iter_sum[31]`` is the
32-bit sum that ECO 1 added.
The ECO placed its cone in the band beside release 1.0's cells and kept
the adder that synthesis chose at 943 ps.

*Scan outputs in the functional mode.* A partition's last scan flop
reaches the top's ``scan_out`` port unregistered, through the partition's
output buffer and up to five cells in the top.
The partition leaves 50% of the period outside its ``scan_out`` ports and
the top leaves 50% outside its own, so the top's wires have no share of
the period.
The flow and the sign-off also count the top's budget from different
registers (section 3.2).

3 Causes and Fixes
==================

The timing classes have one cause: the layouts were built against 943 ps.
Synthesis stopped choosing faster cells once 943 ps was met, so 92% of
the partition's cells after synthesis are LVT or RVT (7.7% SLVT, and 4.0%
in the routed partition), and the repairs after placement aimed at
943 ps.
Each fix was judged at the clock tree and global route stages and on the
routed, extracted layout.

.. table:: Fixes by class

   =============================  ================================================================================
   Class                          Fix
   =============================  ================================================================================
   Check unit and pipeline        Synthesize anew under the grade's constraints, so that the critical cones of
   (partition)                    ``u_check`` and ``u_pipe`` are mapped to SLVT and faster structures; repair
                                  after placement, tree and global route aims at 869 ps.
                                  Budget: SLVT may rise from 7.7% to 32% of the cells.
                                  Utilization stays at most 50% in the same core of 18,091 um2.
   Flag register (partition)      The same cones. The gated branch's skew is left as it is, because a tighter
                                  bound recovers at most 23 ps and moves the hold of every path from ``r_old_q``.
   Partition's minimum period     The views are written from the grade's routed partition, one session a
   (top)                          corner, so they carry the flow's slack, which must be positive at every corner.
   ITERS (top)                    The grade's top is synthesized from release 1.1's RTL at 869 ps and placed anew,
                                  so the 32-bit sum gets an adder and a placement chosen for the grade.
   Scan outputs (both levels)     The partition's scan outputs leave 75% of the period outside: the top's 50%
                                  and up to 25% (217 ps) for the top's wires from a lower partition to the north
                                  edge. The flow counts the top's budgets from the register that the sign-off
                                  picks (section 3.2).
   Flag hops (flat)               None needed: every hop passes by 107 ps or more at SS. The registers stay where
                                  they are, and the round trip stays at four cycles.
   =============================  ================================================================================

No RTL change is needed: the failing paths are 19 to 22 cells of ordinary
logic, and the first fix alone shortens them by more than they miss.

3.1 Hold
--------

Faster cells shorten the minimum paths too.
Hold at FF had +3.4 ps in release 1.1's partition (into a store macro,
whose hold time comes from the typical-only view) and +7.2 ps at its top.
The grade keeps the hold margin of 8 ps in the repair, the flow's hold
repair at both corners and the 10% derates of the macro's delays, and the
sign-off reads hold at each corner from a view written in a session of
its own.
At the top, the hold cells that the clock tree step adds are taken out
before global routing and put back by the hold repair there, because the
tree step repairs hold before the clocks of both modes are balanced.

3.2 Port Budget Registers
-------------------------

Port budgets count from the register nearest the mean arrival of its
clock.
The sign-off times one corner at a time and picks that register at each
corner.
A flow session with several corners picks the register that suits all of
them, and at the top that register lay 109 ps earlier at SS than the
sign-off's (``u_status.overruns[0]`` at 540 ps against
``u_loader.in_data[18]`` at 649 ps in run M2).
Every output budget of the flow's routed repair and of the flat timing was
therefore 109 ps tighter than the sign-off's, and every input budget as
much looser.
For the grade's top, a step of its own picks the registers on the routed
layout with the slow corner alone, before the routed repair and after the
final stage, and the repair and the flat timing count the budgets from
them.
The fast corner's hold at the ports is then counted from the slow
corner's register, and the sign-off judges it from its own.

3.3 Build Settings
------------------

The partition keeps every setting of the 1.06 GHz grade; only its
constraints differ.
The top differs in four settings:

.. table:: Settings of the grade's top that differ

   ======================  ===============================================================
   Setting                 Value and reason
   ======================  ===============================================================
   Pins                    From release 1.1's routed top, each with its place, layer and
                           shape (drop-in)
   Hold cells of the tree  Taken out before global routing, put back there (section 3.1)
   Routed setup margin     40 ps on the global routes, since the scan outputs of the lower
                           row read up to 32 ps slower extracted (run K2)
   Port budget registers   Picked at the slow corner alone (section 3.2)
   ======================  ===============================================================

4 Power and Static Drop
=======================

Power rises with the clock: 869 ps is 8.5% faster than 943 ps, and the
leakage of the added SLVT cells comes on top.
Derived from release 1.1's figures (run C6; estimates, because the memory
view is typical only):

.. table:: Power and static drop at 869 ps, derived

   ======================  ==============  ==============  =============
   Figure                  1.06 GHz (C6)   1.15 GHz        Limit
   ======================  ==============  ==============  =============
   Partition power         52.56 mW        about 57.5 mW
   Partition drop          0.58%           about 0.63%     1.0%
   Top power               426.3 mW        about 466 mW
   Top drop, VDD           0.974%          about 1.07%     2.0%
   Top drop, VSS           0.884%          about 0.97%     2.0%
   ======================  ==============  ==============  =============

Each drop scales with its current, so both levels keep more than a third
of their limit; the sign-off measures them on the grade's layouts.

5 Build
=======

The grade has its own build folders (``build/ldpc_part_1150`` and
``build/ldpc_top_1150``), constraints, sign-off configurations and layout
settings:

* ``constraints/ldpc_part_1150_func.sdc`` and
  ``constraints/ldpc_top_1150_func.sdc`` set the period to 869 ps (and the
  partition's scan output share to 75%) and source the 1.06 GHz files,
  which take every budget from them; the shift mode's constraints are
  shared.
* ``signoff/ldpc_part_1150.toml`` and ``signoff/ldpc_top_1150.toml``
  include the grade's locked limits, and the top's carries ECO 1's four
  planted faults of ITERS.
* ``flow/ldpc_part_1150.cfg.tcl`` and ``flow/ldpc_top_1150.cfg.tcl`` hold
  the settings that differ, read after the 1.06 GHz ones when ``GRADE``
  is 1150.

The grade's partition is release 1.1's partition RTL, which ECO 1 leaves
as it is; the grade's top is synthesized from ECO 1's patched copy of the
RTL and built on the grade's partition.

6 Checks
========

``make signoff`` runs, after releases 1.0 and 1.1, the grade's partition
and top to GDS and their sign-off, and on the grade's top the flat timing
at 869 ps with eight partitions, the scan shift simulation of every chain
of both levels, the four-state simulation of release 1.1's RTL and the
target checks.
The target checks hold the grade to release 1.1: the top's outline and
each signal pin's place, layer and shape against release 1.1's top, and
the partition's outline and port names against release 1.1's partition,
besides the SLVT share, utilization, channels, macros and pin order.
The supply pins are not compared; the same grid script draws them on the
same outline.
``make handoff`` builds the grade's views beside release 1.1's.
CI runs the grade's partition through global placement with its early
sign-off, and the lock, design and bench checks of both grade
configurations.
The testbench is that of release 1.1; it is not changed for the grade.

7 Layout
========

The grade's top is shown below as released, run A1's layout as run C9
built and signed it off.
Run IM1 drew the picture by ``flow/top_picture.py`` from that build's
merged GDS (``make grade-top-picture``).
The top has release 1.1's floorplan and pins, with the top's own cells in
the band and the middle channel.

.. image:: images/ldpc_top_1150.png
   :width: 100%

The grade's routed partition, drawn by ``flow/picture.tcl`` in run C8,
has release 1.1's outline, macro column and pin groups.

.. image:: images/ldpc_part_1150.png
   :width: 40%
