..
   ==========================================================================
   grade_1150.rst : the 1.15 GHz grade and its runs
   ==========================================================================

======================================================
The 1.15 GHz Grade, M1 to M3, K1 to K8, C7, C8 and CI7
======================================================

1 Measurement
=============

Runs M1 to M3 timed release 1.1's routed partition, ECO 1's routed top and
the flat design under the grade's constraints (``make grade-measure``,
8 threads).
The partition missed 869 ps by 36.2 ps in the sign-off (162 endpoints)
and the top by 11.7 ps (3 endpoints, all of ITERS), and the flat design by
55.8 ps.
The grade's plan (``doc/grade_1150.rst``, section 2) gives the classes and
the worst paths.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 265 s
           fail setup/func/SS: -0.036249 ns (at least 0), u_check.r_old_q[195]$_DFF_P_/QN
           to u_check.g_hold[1].hold_q[346]$_DFF_P_/D; 162 of 24015 endpoints miss, by 2.259 ns in all

   FAIL  slack        34 of 36 items passed, 96 s
           fail setup/func/SS: -0.01174 ns (at least 0), u_control.block_iter[0]$_SDFFE_PP0P_/QN
           to u_status.iter_sum[31]$_SDFF_PP0_/D; 3 of 5094 endpoints miss, by 0.0329 ns in all
           fail min_period/func/SS: -0.055827 ns (at least 0), u_part0/clk; 8 of 8 endpoints miss

The first flat run read -26.0 ps.
The review of the plan found that it had timed ideal clocks (GR-1): the
copy of the constraints that the flat timing reads replaced the budget
helper, which is what had propagated the clocks.
With the clocks propagated through both levels' trees, M3 reads -55.8 ps
like the partition alone, and release 1.1's own flat timing moves from
+48.0 to +4.7 ps of setup and from +14.9 to +4.6 ps of hold.

2 Builds
========

Every build ran ``make grade-top`` with 8 threads, partition and top, from
synthesis to the routed and repaired layout.
Timing in the table below is the flow's, at SS, on extracted wires after
the routed repair (``reports/5_eco.rpt``), unless noted.

.. table:: Builds of the grade

   =====  ==========================================  ====================  ===============================================
   Run    Change                                      Result                Diagnosis
   =====  ==========================================  ====================  ===============================================
   K1     Grade's constraints only; pins placed       Partition +23.5 ps,   Closes, but 128 of the top's 266 pins stand
          by the flow                                 top +0.1 ps           elsewhere than in release 1.1
   K2     Top's pins from release 1.1's DEF           -31.1 ps, 29 ends;    Scan outputs of the lower row, 32 ps slower
                                                      -28.8 after repair    extracted than on global routes, with hold
                                                                            cells of the tree step on them
   K3     Setup margin 40 ps on global routes         -12.7 ps, 20 ends     The repair on global routes reaches only
                                                                            +2 ps on those paths
   K4     Hold cells of the tree step taken out       -20.0 ps, 36 ends     The hold repair at global route puts two
          before global routing (margin 5 ps)                               back on the worst path
   K5     Both                                        -20.0 ps, 37 ends     The flow counts the port budgets from a
                                                                            register 109 ps earlier than the sign-off's
   K6     Port budget registers picked at the slow    Flat -7.8 ps, 7 ends  The top's wires have no share of the period
          corner alone                                                      (scan outputs 50% outside at both levels)
   K7     Partition's scan outputs 75% outside        Flat +29.3 ps; flat   The copy of the constraints with the picked
                                                      hold -0.3 ps at FF    registers left the clocks ideal in the
                                                                            routed repair, which saw no hold miss
   K8     Clocks propagated in that copy              +29.0 ps; hold -0.3   Closed
                                                      to +9.0 ps at FF in
                                                      one round
   =====  ==========================================  ====================  ===============================================

Runs K3 to K5 were made before the cause was found in K5's reports: the
helper picks the register nearest the mean arrival over every corner that
the session holds, ``u_status.overruns[0]`` at 540 ps at SS in run M2,
while the sign-off, one corner at a time, picks ``u_loader.in_data[18]``
at 649 ps.
The settings of K3 and K4 stayed in the grade's top; their effect on the
final layout was not measured alone.

The worst path of K2 shows the lower row's scan output crossing the upper
row to the north edge through five cells, two of them hold cells:

.. code-block:: text

          1.9  360.7 ^ u_part6/clk (ldpc_part)
     1  429.0  789.7 v u_part6/scan_out[5] (ldpc_part)
     1   27.4  817.1 v rebuffer1252/Y (BUFx16f_ASAP7_75t_SL)
     1   82.1  899.1 v rebuffer1253/Y (BUFx4_ASAP7_75t_R)
     1   33.6  932.8 v output5074/Y (BUFx2_ASAP7_75t_R)
     1   48.4  981.1 v hold11765/Y (BUFx4_ASAP7_75t_R)
          0.6  981.7 v scan_out[41] (out)
       -434.5  950.6   output external delay
                -31.1   slack (VIOLATED)

K7's flat hold miss was a scan link of the top, ``u_port6.hd_q[21]`` to
``u_exchange.parity_in[35]/SI``, at FF; K8's routed repair added one hold
cell on it.

3 Sign-off of K8
================

Run K8S signed off K8 with ``make grade-part-signoff`` and ``make
grade-top-signoff``, side by side with 8 threads each.
The partition passed (SIGNOFF PASS, 28 checks, setup +48.8 ps at SS).
The top passed every timing, layout and deck check (setup +70.0 ps at SS,
hold +8.9 ps at FF) and failed two:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ldpc_part: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  faults       3 of 4 items passed, 191 s
           fail eco1_copy_kept_in_reset: no item of bench went from pass to fail

The level check looks for the partition's run under the macro's name, and
found release 1.1's; the grade's top now names the grade partition's
report.
Because the level check failed, the top's power and drop counted no
partition (6.2 mW and 0.28%), so K8S gives no decoder figure for either.
The planted fault ``eco1_copy_kept_in_reset`` keeps the register domain's
copy of ITERS through a reset.
A run of ECO 1's configuration's fault check on the same working build, at
943 ps, caught it as in run C6, in the core_reset run:

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL at 1603.300 ns, cycle 1700: ITERS read between two
   BLOCKS reads of DONE 0: read 00000002, expected 00000000

At 869 ps every one of the 16 runs passes with the fault in place, so the
bench's catch depends on the core clock's period.
The testbench is locked for the grade, so the fault stays in the grade's
configuration and is listed in ``signoff/pending``; the grade's top signs
off as OPEN.

4 Clean Rebuild C8
==================

Run C7, a clean rebuild of ``6d7c827``, was stopped during its first
sign-off once K8S had shown the two items above.
Run C8 rebuilt ``bfec14a`` from a fresh clone with an empty build folder
on 8 threads (``make signoff`` then ``make handoff``).
It gave SIGNOFF PASS for release 1.0's partition and top and for ECO 1's
top, with every figure of ``runs/signoff.csv`` as in run C6, and the
project's own checks passed on release 1.0's top.
On ECO 1's top the flat timing, which now propagates the clocks, failed
in the shift mode after 108 minutes, and ``make signoff`` stopped before
the grade:

.. code-block:: text

   corner    setup_wns    setup_tns   hold_wns     hold_tns
   slow         2500.3          0.0        6.0          0.0
   fast         3689.3          0.0       -2.3         -4.2
   fast     worst hold at  u_regs.status[84]$_SDFF_PP0_/D
   flat_timing: error: 1 figures of negative slack in build/ldpc_top_eco1/reports/flat_timing_shift.rpt

The path runs from ``u_status.reply_status[84]`` on clk to
``u_regs.status[84]`` on reg_clk, which the shift mode times as one
clock.
ECO 1's sign-off gives it +10.3 ps at FF in the shift mode.
The views were first thought to cause the difference, and release 1.1's
miss was listed in ``signoff/pending``.
Runs V1 and V2 (``runs/views_flat.rst``) later found the cause in the
flow's extraction instead: on the sign-off's parasitics the path reads
+10.3 ps flat as well, and the row was removed.
Release 1.0's top passes the same check (+4.6 ps at FF).
Commit ``c37fbfe`` lets ``make signoff`` run every step and report the
failed ones at the end; no clean run of it was made.

``make handoff`` in C8's clone then built the grade's partition and top
and the views of both releases, and passed its read-back.
In the same clone and build folder, ``make grade-part-signoff``, ``make
grade-top-signoff`` (side by side) and ``make grade-checks`` signed off
the grade (run C8G).
The grade's routed DEFs of C8 are equal to those of K8.
The partition passed.
The top's first sign-off started before the partition's had written its
report, so the level check found none and the power and drop checks,
which take each partition's power from that report, failed with it:

.. code-block:: text

   ERROR levels       0 of 1 items passed, 0 s
           error run: macro.report: there is no file build/signoff/ldpc_part_1150/report.json
   SIGNOFF FAIL ldpc_top_1150 (not signed off): 26 passed; failed: power, ir, levels; open: faults

The top's sign-off was run again alone on the same layout (run C8H):
SIGNOFF OPEN, 29 checks passing and the planted fault open as listed,
with the decoder's power of 456.05 mW and a static drop of 1.042% on VDD
and 0.946% on VSS.

.. table:: Run C8G against release 1.1 (run C6)

   =================================  ========================  ========================
   Figure                             1.06 GHz (C6)             1.15 GHz (C8G, C8H)
   =================================  ========================  ========================
   Partition setup, SS / TT / FF      +37.8 / +178.7 / +223.9   +48.8 / +100.4 / +119.1
   Partition hold, SS / TT / FF       +25.4 / +15.8 / +3.4      +27.8 / +16.3 / +9.5
   Partition cells, synthesis         36,321                    36,136
   Partition cells, placed            42,652                    42,553
   Partition utilization              49.7%                     49.4%
   Partition SLVT                     4.0%                      5.1%
   Partition power, workload          52.56 mW                  56.23 mW
   Partition static drop, VDD / VSS   0.574% / 0.579%           0.615% VDD, 0.621% VSS
   Partition mutants                  28 of 30, 20 of 20        28 of 30, 20 of 20
   Top setup, SS / TT / FF            +60.2 / +151.2 / +204.5   +70.0 / +168.5 / +212.5
   Top hold, SS / TT / FF             +18.4 / +12.2 / +7.2      +23.9 / +15.6 / +8.9
   Top cells placed                   14,942                    13,295
   Top SLVT                           8.9%                      10.2%
   Top mutants                        29 of 30, 18 of 20        29 of 30 and 18 of 20
   Flat timing, setup SS / hold FF    +4.7 / +4.6 (C8)          +29.3 / +9.0
   Flag hops, worst setup / hold      +181.0 / +62.2 (C8)       +169.7 / +48.1
   Static drop at the top, VDD / VSS  0.974% / 0.884%           1.042% VDD, 0.946% VSS
   Power, decoder, workload           426.28 mW                 456.05 mW
   =================================  ========================  ========================

Timing figures are in ps at the functional mode.
Flat timing, the scan shift simulation (6 chains of the partition, 51 of
the top), the four-state simulation of release 1.1's RTL and the target
checks (10 of 10, with outline and pins held to release 1.1) pass in
C8G.
Every figure that involves the store macros rests on their typical-only
view and is an estimate.

5 Settings K3 and K4 Alone
==========================

Runs A1 and A2 built the grade's top once without each of the two
settings that runs K3 and K4 had added, on the grade's partition of C8,
with ``TRIAL_SETTINGS`` naming a file in ``tests/cases`` (``make
grade-top GRADE_TOP=build/trial_...``, 8 threads, commit ``f7dce25``).
Each routed top was judged on extracted wires by the flow's routed repair
and by the sign-off's slack check with the corrected views (4 threads).

.. table:: Runs A1 and A2 against K8 (ps)

   ===============================  =======================  =======================  =======================
   Figure                           K8 (both)                A1 (no K3)               A2 (no K4)
   ===============================  =======================  =======================  =======================
   Routed, before repair, setup SS  +29.0                    +29.7                    +50.3
   Routed, before repair, hold FF   -0.3                     -0.7                     +8.9
   Sign-off setup, SS / TT / FF     +70.8 / +170.2 / +212.9  +72.5 / +167.3 / +218.5  +54.4 / +161.6 / +211.5
   Sign-off hold, FF                +8.9                     +8.9                     +9.1
   Hold cells in the top            4,507                    4,481                    4,394
   ===============================  =======================  =======================  =======================

Without K3's 40 ps margin the routed top is as good or better, so no
report justifies the margin and it was taken out.
Without K4, the tree step's hold cells stay on the LLR inputs, and the
sign-off's worst setup path becomes ``llr_data[24]`` to
``u_loader.in_data[24]`` at +54.4 ps, 16.4 ps below K8's.
The router's own timing shows the opposite (+50.3 ps against +29.0 ps),
so K4 is kept on the sign-off's report.
The grade's top is now A1's layout (the DEFs compare equal), which the
clean run C9 signed off again: SIGNOFF PASS, +72.5 ps of setup at SS and
+8.9 ps of hold at FF (``runs/release_13.rst``, section 4).

6 Open
======

* Paths into and out of the store macros are timed with the typical-only
  view and the 10% derates of the constraints (GR-6).
* The fast corner's hold at the top's ports is counted in the flow from
  the register picked at the slow corner; only the sign-off counts it from
  the fast corner's own.
