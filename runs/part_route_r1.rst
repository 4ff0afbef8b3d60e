..
   ==========================================================================
   part_route_r1.rst : clock tree, routing and sign-off of the partition
   ==========================================================================

=============================
Partition Routing R1 to R4
=============================

1 Runs
======

Run R1 is ``make part-signoff`` on the RTL of commit ``4dd2c3d`` and the
flow of commit ``9c5b0ad``: clock tree, global and detailed routing, filler,
GDS, the three views and a whole sign-off.
Run R2 took the grid and port changes of section 3 on an RTL that was
being changed, and ran the sign-off's layout and timing checks only; a
second such check took the slew and skew changes too.
Run R3 is ``make part-signoff`` on the RTL of commit ``f2993a9`` and the
flow of commit ``a6ade27``.
Every run used 8 threads and the tool versions of ``tools/README.rst``.
The netlist of R3 is byte for byte the one that the sign-off configuration
names under ``build/ldpc_part``, so the sign-off read R3's layout through
``-D layout``.

.. table:: Stage times of run R3, 8 threads

   ==========================  ======
   Stage                       Time s
   ==========================  ======
   Synthesis                   9
   Floorplan                   1
   Global placement            11
   Detailed placement          10
   Clock tree and repair       20
   Global route and repair     9
   Detailed route and filler   7
   Final, GDS and pictures     29
   Three views                 10
   Sign-off                    1,080
   ==========================  ======

2 Results
=========

The table below gives the sign-off's figures of the first and the last run.

.. table:: Sign-off of runs R1 and R3

   ============================  ===============  ===============
   Figure                        R1               R3
   ============================  ===============  ===============
   Setup slack (worst corner)    +36.8 ps         +42.0 ps
   Hold slack (worst corner)     +3.6 ps          +5.8 ps
   Static drop, VDD / VSS        1.63% / 1.28%    0.57% / 0.58%
   DRC rules broken              V1.S.3 (74)      none
   Ports without a buffer        5                0
   Power                         52.6 mW          52.6 mW
   Failing checks                gatesim, ir,     gatesim
                                 drc,
                                 electrical,
                                 record
   ============================  ===============  ===============

These lines are from the sign-off report of run R3.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 211 s
   PASS  clocks       10 of 10 items passed, 799 s
   PASS  drc          3 of 3 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1073 s
   FAIL  gatesim      0 of 24 items passed, 894 s
           fail synth/test=workload: fails from seed3: %Error: top_collector.sv:106:
           Assertion failed in ldpc_tb.dut.u_collector.a_run_length
   setup/func/SS  0.042011 ns, u_check.r_old_q[185] to u_check.g_hold[1].hold_q[342]
   hold/func/FF   0.005846 ns, u_pipe.store_addr[4] to u_store5.u_macro/addr_in[4]
   port_skew/func/SS/clk  0.011008 ns (at most 0.04715); 0 of 195 port registers over
   drop/VDD  0.57357 % (at most 1), 4.01 mV at u_store2.u_macro

The flow's own reports of run R3 (``6_final.summary.rpt`` and
``6_final.clock.rpt``) time one SPEF read for each corner.

.. code-block:: text

   corner    setup_wns    setup_tns   hold_wns     hold_tns
   slow           31.4          0.0       16.9          0.0
   typical       177.2          0.0       11.2          0.0
   fast          221.2          0.0        6.4          0.0

   corner   registers      min     mean      max     skew sram_max
   slow        11663    252.8    265.9    274.9     22.1    +19.4
   typical     11663    186.8    194.6    201.1     14.2    +19.6
   fast        11663    149.0    154.1    159.5     10.5    +20.0

The tree holds 1,616 buffers over 11,663 registers and 13 SRAMs.
The worst setup path runs from ``u_check.r_old_q[185]`` to
``u_check.g_hold[1].hold_q[342]``.
Global routing ended with no overflow, its tightest gcell at 103% of what
detailed routing can fill beside the SRAM pins, and detailed routing ended
with no violation.
The die is 145.80 x 126.09 um, and cells use 9,446 um2, 52% of the core.
Of the 51,266 cells (taps included, filler not), 8,487 are hold buffers,
and 7,347 of these lead only to scan inputs, where the next flop of a chain
is clocked later than the previous flop's clock-to-output allows.

3 Causes and Fixes
==================

**Deck.**
The grid of R1 joined the M1 rails to the M5 straps by bare via stacks.
Their V1 cuts have no M2 end cap, and 74 of them broke the deck's V1 corner
spacing (V1.S.3) beside the router's own vias in the windows that the deck
read.
M2 rails over the M1 rails, as in the kit's stock grid, give every such cut
its end cap, and R2 had no V1.S.3 marker.

**Drop.**
Each SRAM draws about 3.4 mW, its Liberty's power and the 0.4 mW that the
sign-off adds, through M4 rails that only three M5 straps crossed.
R1 dropped 1.63% on VDD at ``u_llr0``.
M5 straps every 1.08 um over the macros passed in R2.

.. code-block:: text

   R1  fail drop/VDD: 1.6313 % (at most 1), 11.4 mV at u_llr0.u_macro (7.855, 121.92)
   R2  PASS  ir  2 of 2 items passed

**Port buffers.**
``ctl_start``, ``ctl_stop`` and three scan outputs met logic directly in
R1. Placement now puts a buffer on every switching port.

**Slew and skew.**
In R2 a hold buffer drove the address of seven SRAMs at 381 ps of slew, and
the scan enable's tree came a few ps over the 320 ps limit.
Slew is now repaired after hold, with the enable free.
The SRAM clock buffers also loaded the tree's level above them, which the
builder had sized for its own leaves, and pushed the registers below to
297 ps against a mean of 266; those drivers now take the root buffer's size,
and the register skew fell from 43 to 22 ps at the slow corner.

**Shift hold.**
The functional constraints treat ``part_id`` as static, and the shift
constraints time it from the mean clock arrival with a hold bound of 0.
``part_id_q`` missed hold in the shift mode by 32 ps in R2.
A session under the shift constraints now repairs hold after the tree.

4 Picture
=========

The picture below was drawn by ``flow/picture.tcl`` from the DEF of run R4
(section 7), at 0.4 um a pixel.
The memory column stands along the west edge under its dense M5 straps, and
the logic gathers in the middle of the core, with filler around it.

.. image:: ../doc/images/ldpc_part_route.png

5 Open and Not Checked
======================

The gate-level runs of R3 fail from the random start state of seed 3 on the
top collector's assertion ``a_run_length``, in the top's RTL around the
partition, at the first clock edge before any reset has acted; the
synthesized netlist fails exactly as the routed one does.
The SRAMs' timing rests on their typical view with the 10% derate, so every
path through them is an estimate.
The platform has no layout of the memory macro, so the GDS leaves it as an
empty cell, which the deck and the trace take as a black box.
The deck ran on 39 of the die's 195 windows.
In R3 the scan chains, stitched before the tree, held most of the hold
buffers; section 7 orders them by clock leaf.

6 Sign-off on the Frozen RTL
============================

Run R3S is a whole ``signoff run signoff/ldpc_part.toml -j 8`` of R3's layout
(``-D layout`` naming R3's final database and GDS) on the frozen RTL of
commit ``95b2d8f``, whose assertions are armed only after a reset.
The netlist is the same as R3's, because the change touched only
assertions.
It took 1,334 s, beside other runs, and ended in SIGNOFF PASS.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  crossings    5 of 5 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  grid         7 of 7 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 446 s
   PASS  slack        36 of 36 items passed, 452 s
   PASS  corners      11 of 11 items passed, 452 s
   PASS  macros       7 of 7 items passed, 506 s
   PASS  rtl          6 of 6 items passed, 539 s
   PASS  bench        15 of 15 items passed, 540 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 720 s
   PASS  drc          3 of 3 items passed, 1115 s
   PASS  exceptions   3 of 3 items passed, 1152 s
   PASS  constrained  19 of 19 items passed, 1152 s
   PASS  clocks       10 of 10 items passed, 1153 s
   PASS  sdc          20 of 20 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1154 s
   PASS  power        3 of 3 items passed, 1235 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1334 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

7 Scan Order by Leaf
====================

In R3, 1,825 chain links joined two flops of one leaf net of the tree and
took 14 hold buffers, while 9,819 links between leaves took 7,354.
The clock tree stage now orders each chain anew once the tree is built.
A chain keeps its flops, its first input and its last flop, and takes the
flops of one leaf net together, in the order in which the old chain met
that net, so that about 1,850 links are left between leaves
(``reports/scan_order.rpt``).
The routed chains still shift a pattern through all 11,663 flops
(``make scan-sim-part CHECK_STAGE=6_final``).

Run R4 is ``make part-signoff`` on the RTL of commit ``95b2d8f`` and the
flow of commit ``1011853``, with 8 threads.
The table below compares it with R3.

.. table:: Runs R3 and R4

   ============================  ===============  ===============
   Figure                        R3               R4
   ============================  ===============  ===============
   Hold buffers                  8,487            2,338
   Placed cells                  49,163           42,652
   Cell area                     8,244 um2        7,791 um2
   Utilization                   52.2%            49.7%
   Signal wire                   361,464 um       384,070 um
   Setup slack (worst corner)    +42.0 ps         +37.8 ps
   Hold slack (worst corner)     +5.8 ps          +3.4 ps
   Register skew, slow corner    22.2 ps          24.8 ps
   Static drop                   0.58%            0.58%
   Power                         52.6 mW          52.6 mW
   ============================  ===============  ===============

The chains' new links add 6% of signal wire.
Every check of the sign-off passed in R4.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 170 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  ir           2 of 2 items passed, 906 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
