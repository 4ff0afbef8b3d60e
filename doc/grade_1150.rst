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
and the flat timing with eight partitions.

.. table:: Release 1.1 under the grade's constraints, SS, functional mode (runs M1 to M3)

   ===================  ==================  ==============  ===============  ==========================================
   Level                Run                 Setup WNS       Failing / TNS    Worst path
   ===================  ==================  ==============  ===============  ==========================================
   Partition            M1, sign-off        -36.2 ps        162 / -2,259 ps  ``u_check.r_old_q[195]`` to
                                                                             ``u_check.g_hold[1].hold_q[346]``
   Partition            M1, flow timing     -55.8 ps        240 / -4,563 ps  ``u_check.r_old_q[195]`` to
                                                                             ``xchg_flag[9]``
   Top (ECO 1)          M2, sign-off        -11.7 ps        3 / -32.9 ps     ``u_control.block_iter[0]`` to
                                                                             ``u_status.iter_sum[31]``
   Top (ECO 1)          M2, flow timing     -34.4 ps        10 / -226.0 ps   ``u_control.block_iter[0]`` to
                                                                             ``u_status.iter_sum[29]``
   Flat, 8 partitions   M3, flow timing     -26.0 ps        555 / -5,452 ps  ``u_part1/u_check.post_q[432]`` to
                                                                             ``u_part1/xchg_flag[6]``
   ===================  ==================  ==============  ===============  ==========================================

The sign-off's check also fails the partition's timing view at the top:
its minimum period misses 869 ps by 55.8 ps at all eight partition clock
pins (M2), which is the partition's own worst path as the view carries it.
Hold passes everywhere: +3.4 ps in the partition and +7.2 ps at the top at
FF (sign-off), and +14.9 ps flat at FF.
The flow's timing reads the partition about 20 ps worse than the sign-off
does (at 943 ps it read +18.2 ps where the sign-off read +37.8 ps), so the
flow's figures serve to class the endpoints and the sign-off's judge them.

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
   Flat: partition ``u_check`` to partition ``xchg_flag`` (M3)      16     -26.0       -329.3
   Flat: ``u_control`` to ``u_status`` (M3)                          3     -23.6        -62.1
   Flat: partition ``u_check`` to partition ``u_check`` (M3)       456     -21.2     -4,838.0
   Flat: partition ``u_pipe`` to partition ``u_check`` (M3)         80      -7.4       -222.8
   ============================================================  =====  ========  ===========

The flag hops themselves pass: the flat run's table of the 16 hops (each
partition's flag register to the top's exchange register, and back) gives
+184.2 ps of setup at the worst (``u_part4``, hop 2) and +84.7 ps of hold.
The flat run's -26 ps is the check unit's path into the partition's own
flag register, timed under the top's clock tree.

2.1 The worst paths
-------------------

*Check unit to hold register and flag register.*
``u_check.r_old_q[195]`` launches at 288.5 ps through the clock gate of
the check-state read (``u_read_gate``), three buffers below its gate, while
``xchg_flag[9]`` is captured at 235.3 ps past the edge on the free tree:
53 ps of skew against the path, of which 15.9 ps return as reconvergence
pessimism.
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

*Scan outputs in the functional mode.* The partitions' ``scan_out`` ports
reach the top's ``scan_out`` ports within 50% of the period, the
specification's budget for other ports; the sign-off (M2) passes them,
and only the flow's timing fails them.

3 Causes and Fixes
==================

Each class has one cause: the layouts were built against 943 ps.
Synthesis stopped choosing faster cells once 943 ps was met, so 88% of
the partition's cells are LVT or RVT (7.7% SLVT after synthesis, 4.0% in
the routed partition), and the repairs after placement aimed at 943 ps.
The fixes follow from that, in the order in which they are tried; each
is judged at placement and global route before routing.

.. table:: Fixes by class

   =============================  ================================================================================
   Class                          Fix
   =============================  ================================================================================
   Check unit and pipeline        Synthesize anew under the grade's constraints, so that the critical cones of
   (partition)                    ``u_check`` and ``u_pipe`` are mapped to SLVT and faster structures; repair
                                  after placement, tree and global route aims at 869 ps.
                                  Budget: SLVT may rise from 7.7% to 32% of the cells; 5.5 points of SLVT on the
                                  cones' 3,000 or so cells buy about 25% of their delay, more than the 56 ps the
                                  flow misses by.
                                  Utilization stays at most 50%: the core has 18,091 um2, and Vt swaps leave the
                                  area as it is.
   Flag register (partition)      The same cones; the flag register also waits for the gated branch's 53 ps of
                                  skew. Useful skew is not needed unless the first fix leaves this class failing,
                                  and then only at the ``u_read_gate`` branch, with hold checked at FF.
   ITERS (top)                    The grade's top is synthesized from release 1.1's RTL at 869 ps and placed anew,
                                  so the 32-bit sum gets an adder and a placement chosen for the grade.
   Partition's minimum period     Follows from the partition's fix; the views are written from the grade's
   (top)                          routed partition, one session a corner.
   Flag hops (flat)               None needed: every hop passes by 184 ps or more. The registers stay where they
                                  are, and the round trip stays at four cycles.
   Scan outputs (flow only)       None: the sign-off passes them; the grade's top is judged by the sign-off.
   =============================  ================================================================================

If the first fix leaves paths failing after global route, the second
attempt is the clock tree: the gated branches of the check unit
(``u_read_gate``, ``u_hold_gate``, ``u_delta_gate``) are built with a
tighter skew bound against the free tree, so that the 53 ps of launch skew
shrinks, with the hold side bounded by the 8 ps margin at FF.
The third is the settings by stage: a larger setup margin at placement
and global route, and the scripted repair on the routed database
(``flow/eco.tcl``) with the grade's constraints.
No RTL change is planned: the failing paths are 19 to 22 cells of
ordinary logic, and the first fix alone shortens them by more than they
miss.

3.1 Hold
--------

Faster cells shorten the minimum paths too.
Hold at FF had +3.4 ps in release 1.1's partition and +7.2 ps at its top.
The grade keeps the hold margin of 8 ps in the repair and the flow's hold
repair at both corners, and the sign-off reads hold at each corner from a
view written in a session of its own.

3.2 First build (run G1)
------------------------

The first build of the grade, with release 1.1's layout settings and the
grade's constraints only (run G1), confirmed the first fix:

.. table:: Run G1, flow timing at SS

   =================  ================  ================  =============
   Stage              Partition         Top               Note
   =================  ================  ================  =============
   Synthesis          SLVT 11.4%        SLVT 9.4% placed  36,149 cells
   Placement          +55.4 ps          +37.8 ps          target -47 ps
   Clock tree         +9.5 ps           -23.6 ps (5)
   Global route       +13.9 ps          -2.7 ps (1)
   Routed, repaired   +23.5 ps          +0.1 ps           hold +9.7 / +7.2 ps at FF
   =================  ================  ================  =============

The routed partition has 49.4% utilization and 7.8% SLVT.
Its pins and the top's pins were placed by the flow, so the top of G1 was
not a drop-in: 128 of its 266 pins stood elsewhere than in release 1.1.
The grade's top therefore places every signal pin from release 1.1's DEF
(section 5), and its figures come from that build.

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
   Top power               426.3 mW        about 463 mW
   Top drop, VDD           0.974%          about 1.06%     2.0%
   Top drop, VSS           0.884%          about 0.96%     2.0%
   ======================  ==============  ==============  =============

Each drop scales with its current, so both levels keep more than a third
of their limit; the sign-off measures them on the grade's layouts.

5 Build
=======

The grade has its own build folders (``build/ldpc_part_1150`` and
``build/ldpc_top_1150``), constraints, sign-off configurations and layout
settings:

* ``constraints/ldpc_part_1150_func.sdc`` and
  ``constraints/ldpc_top_1150_func.sdc`` set the period to 869 ps and
  source the 1.06 GHz files, which take every budget from it; the shift
  mode's constraints are shared.
* ``signoff/ldpc_part_1150.toml`` and ``signoff/ldpc_top_1150.toml``
  include the grade's locked limits, and the top's carries ECO 1's four
  planted faults of ITERS.
* ``flow/ldpc_part_1150.cfg.tcl`` and ``flow/ldpc_top_1150.cfg.tcl`` hold
  the settings that differ, read after the 1.06 GHz ones when ``GRADE``
  is 1150.
* The grade's top places each signal pin where release 1.1's routed top
  has it, with its layer and shape.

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
every pin's layer and shape against release 1.1's top, and the
partition's outline and ports against release 1.1's partition, besides
the SLVT share, utilization, channels, macros and pin order.
``make handoff`` can build the grade's views.
CI runs the grade's partition through global placement with its early
sign-off, and the lock, design and bench checks of both grade
configurations.
The testbench is that of release 1.1; it is not changed for the grade.
