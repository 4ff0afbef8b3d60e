..
   ==========================================================================
   runs.rst : synthesis and layout runs
   ==========================================================================

====
Runs
====

Each run below was made by the make target named, in a build folder of its
own, on the RTL of the commit given and the flow of commit ``d06d899`` (the
runs on ``38bdbfa`` with the flow of that commit), with the tool versions
of ``tools/README.rst`` and 8 threads (4 in runs U2, U3, E1 to E3 and G6a
to G6d, whose records name their flows).
Timing is at the slow corner with ideal clocks and placement parasitics,
except in runs R1 to R3, which the sign-off timed on extracted wires at
every corner (flow of commits ``9c5b0ad`` and ``a6ade27``), and in the
top's runs D1 to D6, F5 and F6, timed likewise, whose records name their
flows.
Runs E1 to E3 are timed on extracted wires at the slow and fast corners,
and runs G6a to G6d on global-route wires at the same corners.
A run that decided something has a record of its own.

.. table:: Runs

   ====  ===================  =======  ===========================================  ==================
   Run   Target               RTL      Result                                       Record
   ====  ===================  =======  ===========================================  ==================
   S1    part-synth           dec224b  36,959 cells, 11,663 flops, 6,287 um2 of     part_synth_s1.rst
                                       standard cells, 9.5% SLVT
   U1    part-units           dec224b  area by unit, 7,676 um2 with macros          part_synth_s1.rst
   P1    part-place (trial)   dec224b  part_id at half cycle: +63.1 ps              part_place_p2.rst
   P2    part-place           dec224b  +55.4 ps, TNS 0, 47.4% of the core           part_place_p2.rst
   A2    part-abstract        dec224b  LEF and slow, typical and fast views of P2   part_place_p2.rst
   T1    top-synth            dec224b  4,678 cells, 1,984 flops, 807 um2            top_synth_t1.rst
   G0    top-place (trial)    dec224b  scan_en free: -250.4 ps, 12 endpoints        top_place_g1.rst
   G1    top-place            dec224b  +75.7 ps, TNS 0, 616.68 x 285.66 um          top_place_g1.rst
   S2    part-synth           38bdbfa  36,273 cells, 11,663 flops, 6,222 um2 of
                                       standard cells, 8.4% SLVT
   P3    part-abstract        38bdbfa  +65.6 ps, TNS 0, 8,483 um2 placed (47%)
   T2    top-synth            38bdbfa  4,689 cells, 1,984 flops, 808 um2
   G2    top-place            38bdbfa  +64.6 ps, TNS 0
   R1    part-signoff         4dd2c3d  +36.8 ps setup, +3.6 ps hold; fails V1.S.3,  part_route_r1.rst
                                       drop 1.63%, port buffers, gatesim
   R2    sign-off checks      -        deck, drop and ports met; shift hold         part_route_r1.rst
                                       -32.4 ps on part_id
   R3    part-signoff         f2993a9  +42.0 ps setup, +5.8 ps hold, drop 0.58%,    part_route_r1.rst
                                       only gatesim fails
   R3S   signoff (R3 layout)  95b2d8f  SIGNOFF PASS, 28 checks                      part_route_r1.rst
   R4    part-signoff         95b2d8f  SIGNOFF PASS; scan order by leaf, 2,338      part_route_r1.rst
                                       hold buffers, 49.7% utilization
   D1    top-final (trial)    b9125ef  shift hold -436.4 ps between the clocks      top_route_d5.rst
   D2    top-final (trial)    b9125ef  reg_clk 60 ps late, shift hold -64.5 ps      top_route_d5.rst
   D3    top-final (trial)    b9125ef  +79.2 ps setup, +9.1 ps hold at sign-off     top_route_d5.rst
   D4    top-final            f2993a9  whole sign-off: 27 checks pass, 3 fail       top_route_d5.rst
   D5    top-signoff          95b2d8f  27 checks pass, levels and record among      top_route_d5.rst
                                       them; ir fails: 3.03% VDD, 2.70% VSS
   F5    flat-timing          f2993a9  flat D5: +11.6 ps setup, +4.9 ps hold        top_route_d5.rst
   D6    top-signoff          95b2d8f  new grid: ir passes, 0.97% VDD, 0.88% VSS;   top_route_d6.rst
                                       26 checks pass, stopped in the deck
   F6    flat-timing          95b2d8f  flat D6: +13.8 ps setup, +5.4 ps hold        top_route_d6.rst
   U2    part-units           95b2d8f  46,274 cells by unit, 36,321 flat in R4      units_u2.rst
   U3    top-units            95b2d8f  5,224 cells by unit, 4,684 flat in D4        units_u2.rst
   E1    part-eco             95b2d8f  R4 routed: nothing to fix, database kept     eco.rst
   E2    top-eco              95b2d8f  D6 routed: nothing to fix, database kept     eco.rst
   E3    eco-fault            95b2d8f  R4 with 12 ps more hold uncertainty: 49      eco.rst
                                       misses, repaired in two rounds, 0 DRC
   G6a   top-grt              95b2d8f  old grid: straps take 11.9% of M7 over the   top_route_d6.rst
                                       upper row, +60.7 ps setup
   G6b   top-grt              95b2d8f  new grid: 23.7% of M7, +14.0 ps setup, on a  top_route_d6.rst
                                       placement of its own
   G6c   grid swap            95b2d8f  G6a placed, new grid: +53.6 ps setup         top_route_d6.rst
   G6d   grid swap            95b2d8f  G6b placed, old grid: +17.9 ps setup         top_route_d6.rst
   MT2   bench of bab7165     95b2d8f  12 runs pass, 912 slot starts and 91,680     bench_mutants.rst
                                       store reads in the window checks
   MT3   bench of bab7165     95b2d8f  mutant 4: 12 runs pass, not caught           bench_mutants.rst
   MT4   bench of bab7165     95b2d8f  mutant 92: 12 runs fail, pass 3 held at      bench_mutants.rst
                                       S + 2
   MT5   bench of bab7165     95b2d8f  mutant 97: 12 runs fail, tag 1 held for a    bench_mutants.rst
                                       tag-0 block
   MT6   bench of bab7165     95b2d8f  count[6]: 12 runs fail, a store read         bench_mutants.rst
                                       outside the group schedule
   MT7   sign-off mutants     95b2d8f  stopped for memory after 40 of 50 mutants:   bench_mutants.rst
                                       4, 92 and 97 pass the bench as in MT1
   MT8   sign-off coverage    95b2d8f  671 of 671 lines, 249 of 249 branches        bench_mutants.rst
   MT9   bench of bab7165     95b2d8f  four states: 12 runs pass with MT2's         bench_mutants.rst
                                       counts, workload fails on MT4's and MT5's
                                       copies
   W1    window-sim           95b2d8f  3 runs pass, 456 slot starts and 48,200      bench_mutants.rst
                                       store reads, 10 s
   W2    window-sim-faults    95b2d8f  mutants 92 and 97 fail 3 of 3 runs, mutant   bench_mutants.rst
                                       4 passes, 19 s
   W3    window, Verilator    95b2d8f  W1's counts and W2's failures                bench_mutants.rst
   W4    sign-off bench       95b2d8f  design and bench pass without the checker    bench_mutants.rst
   MT1   sign-off mutants     95b2d8f  alone at one job, 68 min: 29 of 30 and 18    bench_mutants.rst
                                       of 20 caught; proof of 4, 92, 97 undecided
   R4b   part-signoff         95b2d8f  R4 rebuilt through the ECO stage, same DEF:  release_c2.rst
                                       SIGNOFF PASS with the die-area goal
   D7    top-final            95b2d8f  top on R4's partition and D6's grid: +62.7   release_c2.rst
                                       ps setup, +9.1 ps hold, 426.3 mW
   C1    make signoff         95b2d8f  clean rebuild of b8c6bce: SIGNOFF PASS at    release_c2.rst
                                       both levels, flat timing -10.5 ps
   D8    top-final (trial)    95b2d8f  scan outputs at 0 ps in func: flat passes,   release_c2.rst
                                       the sign-off's constraint check fails
   F7    flat-timing          95b2d8f  D7, budgets on the top's registers: +48.0    release_c2.rst
                                       ps setup, +14.9 ps hold
   C2    make signoff         95b2d8f  clean rebuild of 189ac3d: SIGNOFF PASS at    release_c2.rst
                                       both levels, every own check and hand-off
   MT10  sign-off mutants     95b2d8f  partition, bench of a39383c: 26 of 30 and    bench_mutants.rst
                                       19 of 20; 7, 10, 11, 25 and 94 survive
   MT11  sign-off mutants     95b2d8f  partition, bench of 8c38041: 12 runs pass,   bench_mutants.rst
                                       313 of 313 lines, 133 of 133 branches, 28
                                       of 30 and 20 of 20; 11 and 25 survive
   MT12  sign-off bench       95b2d8f  top, bench of 8c38041: 12 runs pass, 671 of  bench_mutants.rst
                                       671 lines and 249 of 249 branches
   MT13  bench with probe     95b2d8f  bench of a39383c: no kill with a group in    bench_mutants.rst
                                       stage 5, no read of mutant 11's extra steps
   MT14  sign-off bench       95b2d8f  partition, bench of 8c38041: design 14 of    bench_mutants.rst
                                       14, bench 15 of 15, nothing reached inside
   W5    window-sim           95b2d8f  3 runs pass, W1's counts and 89,616 cycles   bench_mutants.rst
                                       of xchg_syn at 0, 11 s
   W6    window-sim-faults    95b2d8f  mutants 11, 92 and 97 fail 3 of 3 runs,      bench_mutants.rst
                                       mutant 4 passes, 23 s
   C3    make signoff         95b2d8f  clean rebuild of a39383c: C2's figures, the  release_c2.rst
                                       window check passes, hand-off passes
   CI3   .ci/run              95b2d8f  fresh clone of a39383c: 17 of 17 steps pass  release_c2.rst
                                       in 618 s
   C4    make signoff         95b2d8f  clean rebuild of 9c8cf75: C3's figures,      release_c2.rst
                                       partition mutants 28 of 30 and 20 of 20
   CI4   .ci/run              95b2d8f  fresh clone of 9c8cf75: 17 of 17 steps pass  release_c2.rst
                                       in 536 s
   CI5   .ci/run              95b2d8f  fresh clone of a499938: 17 of 17 steps       release_c2.rst
                                       pass, partition mutants 28 of 30, 20 of 20
   X1    eco1-layout (trial)  95b2d8f  repair moved 2 release drivers, buffered     eco1.rst
                                       236 release nets, padded 417 hold ends
   X2    eco1-layout          95b2d8f  427 cells in, 75 out, none moved, 555 nets   eco1.rst
                                       routed anew, 0 router violations
   X3    eco1-signoff         95b2d8f  28 checks pass; grid and ir fail: new cells  eco1.rst
                                       and filler on no supply net
   X4    eco1-signoff faults  95b2d8f  3 of 4 planted faults of ITERS caught        eco1.rst
   X5    eco1-signoff faults  95b2d8f  4 of 4 caught                                eco1.rst
   X6    eco1-signoff         95b2d8f  stopped for lack of memory beside C5; every  eco1.rst
                                       check reached passed; not a sign-off
   C5    make signoff         95b2d8f  clean rebuild of 06ca9d0: SIGNOFF PASS for   eco1.rst
                                       partition, top and ECO top in 99 min;
                                       reports lost with the machine
   C6    make signoff         95b2d8f  clean rebuild of 9850b86 in 88 min: SIGNOFF  eco1.rst
                                       PASS for partition, top (C3's layout
                                       figures) and ECO top; ECO +60.2 ps setup,
                                       +7.2 ps hold; hand-off passes
   CI6   .ci/run              95b2d8f  fresh clone of 07bb2fc: 19 of 19 steps pass  eco1.rst
                                       in 694 s, ECO 1's RTL and bench among them;
                                       partition mutants 28 of 30, 20 of 20
   M1    grade-measure        95b2d8f  release 1.1's partition at 869 ps: -36.2 ps  grade_1150.rst
                                       (sign-off), 162 endpoints; flow -55.8 ps
   M2    grade-measure        95b2d8f  ECO 1's top at 869 ps: -11.7 ps (sign-off),  grade_1150.rst
                                       3 endpoints of ITERS; partition view -55.8
   M3    grade-measure        95b2d8f  flat at 869 ps: -55.8 ps, 1,932 endpoints    grade_1150.rst
                                       (-26.0 ps before the clocks propagated)
   K1    grade-top            95b2d8f  partition +23.5 ps, top +0.1 ps; top pins    grade_1150.rst
                                       not release 1.1's; partition SIGNOFF PASS
   K2    grade-top            95b2d8f  top pins from release 1.1: -28.8 ps, 29      grade_1150.rst
                                       scan outputs left after the routed repair
   K3    grade-top            95b2d8f  setup margin 40 ps on global routes:         grade_1150.rst
                                       -12.7 ps, 20 ends left
   K4    grade-top            95b2d8f  tree step's 1,085 hold cells redone at       grade_1150.rst
                                       global route: -20.0 ps, 36 ends left
   K5    grade-top            95b2d8f  K3 and K4 together: -20.0 ps, 37 ends left   grade_1150.rst
   K6    grade-top            95b2d8f  budget registers at the slow corner: flat    grade_1150.rst
                                       -7.8 ps on 7 scan outputs
   K7    grade-top            95b2d8f  partition scan outputs 75% outside: flat     grade_1150.rst
                                       +29.3 ps, hold -0.3 ps at FF
   K8    grade-top            95b2d8f  clocks propagated in the routed repair:      grade_1150.rst
                                       hold +9.0 ps at FF; every own check passes
   K8S   grade-part-signoff   95b2d8f  SIGNOFF PASS for the grade's partition       grade_1150.rst
         grade-top-signoff             (+48.8 ps); top +70.0 ps, fails levels (no
                                       own run found) and one planted fault
   C7    make signoff         95b2d8f  clean rebuild of 6d7c827, stopped during     grade_1150.rst
                                       the first sign-off for K8S's two fixes
   C8    make signoff         95b2d8f  clean rebuild of bfec14a: SIGNOFF PASS for   grade_1150.rst
                                       partition, top and ECO top with C6's
                                       figures; stopped after 108 min at ECO 1's
                                       flat shift hold, -2.3 ps at FF
   C8G   grade-part-signoff   95b2d8f  grade of C8: partition SIGNOFF PASS          grade_1150.rst
         grade-top-signoff             (+48.8 ps); top started too early, levels
         grade-checks                  error; own checks all pass
   C8H   grade-top-signoff    95b2d8f  top of C8 again, alone: SIGNOFF OPEN, 29     grade_1150.rst
                                       pass, one listed fault; 456.05 mW, 1.042%
   CI7   .ci/run              95b2d8f  fresh clone of bfec14a: 23 of 23 steps pass  grade_1150.rst
                                       in 1,023 s, beside run C8
   V1    one-corner timing    95b2d8f  ECO 1's shift path at FF: -2.26 ps on the    views_flat.rst
                                       router's parasitics, views or flat; +10.33
                                       on the sign-off's, views or flat
   V2    extraction           95b2d8f  router's 54.11 pF against the sign-off's     views_flat.rst
                                       50.70; OpenROAD from DEF equals the latter
   V3    views-vs-flat        95b2d8f  three tops, layout and sign-off views        views_flat.rst
                                       against flat: within -5.8 to +5.5 ps after
   V4    flat-timing          95b2d8f  three tops pass: setup +1.0 / +10.8 /        views_flat.rst
                                       +30.7 ps at SS, hold +3.4 / +3.4 / +9.0 at
                                       FF; no scan link between the clocks
   V5    sign-off slack       95b2d8f  three tops with the corrected views: setup   views_flat.rst
                                       +63.2 / +60.7 / +70.8 ps, hold unchanged
   A1    grade-top (trial)    95b2d8f  without K3's margin: sign-off +72.5 ps       grade_1150.rst
                                       against K8's +70.8; K3 taken out
   A2    grade-top (trial)    95b2d8f  without K4's redone hold cells: sign-off     grade_1150.rst
                                       +54.4 ps on the LLR inputs; K4 kept
   B1    sign-off bench       95b2d8f  reads through core resets: every run and     release_13.rst
         and faults                    planted fault passes at three tops; the
                                       old bench passes the new decode fault
   B2    sign-off bench       95b2d8f  the same after the bench's review (TB-1 to   release_13.rst
         and faults                    TB-9), commit 8115876
   C9    make signoff         95b2d8f  clean rebuild of 8115876 in 177 min:         release_13.rst
                                       SIGNOFF PASS for both levels of release
                                       1.0, ECO 1's top and both grade levels;
                                       every own check passes; make handoff
                                       passes on f1727e8 in the same clone
   CI8   .ci/run              95b2d8f  fresh clone of 8115876: 24 of 24 steps       release_13.rst
                                       pass in 1,344 s, beside run C9
   CI9   .ci/run              95b2d8f  fresh clone of 1c7f39b: 24 of 24 steps       release_13.rst
                                       pass in 935 s, alone
   W7    window-sim           95b2d8f  3 runs pass; core_reset checks 128 slot      bench_mutants.rst
                                       starts with the bench of release 1.3
   W8    window-sim-faults    95b2d8f  mutants 92, 97 and 11 fail 3 of 3 runs,      bench_mutants.rst
                                       mutant 4 passes
   MT15  mutant-equiv         95b2d8f  mutant 4 on slot B's sequencer: proved       bench_mutants.rst
                                       equivalent to the RTL
   MT16  mutant-equiv-fault   95b2d8f  bit 6 of the same comparison: not            bench_mutants.rst
                                       equivalent, as required
   MT17  mutant-equiv         95b2d8f  mutant 92 on the partition: not equivalent   bench_mutants.rst
                                       at a store macro's write data
   MT18  mutant-equiv         95b2d8f  mutant 97 on the partition: not equivalent   bench_mutants.rst
                                       at a store macro's write data
   H1    handoff-views        95b2d8f  release 1.1's views with the sign-off's      handoff_budgets.rst
                                       budget registers: read-back and budget
                                       check pass
   H2    grade-handoff        95b2d8f  the same for the 1.15 GHz grade              handoff_budgets.rst
   H3    handoff-faults       95b2d8f  4 of 4 bad folders fail, a moved budget      handoff_budgets.rst
                                       register among them
   IM1   grade-top-picture    95b2d8f  the grade's top drawn from run C9's merged   ../doc/grade_1150.rst
                                       GDS (run A1's layout)
   N0    core_reset (traced)  95b2d8f  release 1.0 at 869 ps: LAST reads 0 before   release_14.rst
                                       CORE_RESET is set; trace of the crossing
   N1    bench-periods        95b2d8f  first reset-edge checks: ECO 2 passes 24 of  bench_edges.rst
                                       24; releases 1.0 and 1.1 fail core_reset
   N2    bench-faults         95b2d8f  6 planted faults caught                      bench_edges.rst
   N3    sign-off bench       95b2d8f  the three tops' bench fails core_reset       bench_edges.rst
   N4    bench-periods        95b2d8f  after the short-reset change and the new     bench_edges.rst
                                       checks: the same verdicts
   N5    bench-faults         95b2d8f  20 planted faults caught                     bench_edges.rst
   N6    bench-periods        95b2d8f  release 1.3's short-reset check kept: the    bench_edges.rst
                                       same verdicts, 20 of 20 faults caught
   N7    bench-periods        95b2d8f  after the bench's review (TB-10 to TB-21):   bench_edges.rst
                                       ECO 2 24 of 24, 27 faults caught at both
                                       periods
   Z1    eco2-layout (trial)  95b2d8f  first edit, gate enable only: not a result   eco2.rst
   Z2    eco2-final           95b2d8f  ECO 2 on release 1.1's top: 3 cells added,   eco2.rst
                                       5 removed, 12 nets rerouted
   Z3    grade-eco2-final     95b2d8f  ECO 2 on the grade's top: 2 added, 1         eco2.rst
                                       removed, 8 nets rerouted
   Z4    eco2-signoff         95b2d8f  SIGNOFF PASS, setup +60.7 ps, hold +7.2 ps   eco2.rst
   Z5    grade-eco2-signoff   95b2d8f  SIGNOFF PASS, setup +72.6 ps, hold +8.9 ps   eco2.rst
   Z6    eco2-checks          95b2d8f  flat +10.8 / +3.4 ps, 51 chains, four-state  eco2.rst
                                       and targets pass
   Z7    grade-eco2-checks    95b2d8f  flat +30.8 / +9.0 ps, 51 chains,             eco2.rst
                                       four-state, targets and drop-in pass
   Q1    sign-off, bench      95b2d8f  release 1.0's top with run N7's bench:       release_14.rst
                                       core_reset fails, coverage and mutants
                                       unjudged
   Q2    sign-off, bench      95b2d8f  release 1.1's top: the same, listed          release_14.rst
   Q3    sign-off, bench      95b2d8f  the grade's top without ECO 2: the same      release_14.rst
   Q4    part sign-off        95b2d8f  partition through ECO 2's top: bench,        release_14.rst
                                       coverage, mutants 28 of 30, 20 of 20
   Q5    grade-eco2 sign-off  95b2d8f  Z5's figures again; no record row then       release_14.rst
   Q6    sign-off, faults     95b2d8f  release 1.1's top: 4 of 5 faults caught;     release_14.rst
                                       the fifth only by the failing core_reset
   W9    window-sim, faults   95b2d8f  ECO 2's RTL: 3 runs pass; mutants 92, 97     release_14.rst
                                       and 11 caught, 4 passes
   CI11  .ci/run              95b2d8f  fresh clone of b43a92f: 29 of 31 steps pass  release_14.rst
                                       in 2,530 s; window checks fail on 1.0's RTL
   CI12  .ci/run              95b2d8f  fresh clone of 49b9061: 30 of 30 steps pass  release_14.rst
                                       in 1,465 s, alone
   H4    handoff-views        95b2d8f  ECO 2's top at 943 ps: read-back and budget  release_14.rst
                                       check pass
   H5    grade-handoff        95b2d8f  ECO 2's top of the grade: the same           release_14.rst
   C10   make signoff         95b2d8f  clean rebuild of b42e8e5 in 274 min:         release_14.rst
                                       SIGNOFF PASS for both partitions and both
                                       ECO 2 tops, the other tops open on their
                                       listed erratum alone; every own check
                                       passes; make handoff passes
   CI13  .ci/run              95b2d8f  fresh clone of b42e8e5: 30 of 30 steps       release_14.rst
                                       pass in 1,500 s, beside run C10
   CI14  .ci/run              95b2d8f  fresh clone of 6e94489: 30 of 30 steps       release_14.rst
                                       pass in 1,551 s, alone
   AS1   output_reset         95b2d8f  the three RTL sets of aca1c18: fails on      assertions.rst
                                       a_run_length without the assertions'
                                       mend, passes with it, at both periods
   C11   steps of make        95b2d8f  fresh clone of f743fe4, the steps side by    assertions.rst
         signoff                       side: SIGNOFF PASS for both partitions and
                                       both ECO 2 tops, the other tops open on
                                       their listed erratum alone; netlists and
                                       layouts unchanged; every own check passes
   CI15  .ci/run              95b2d8f  fresh clone of f743fe4: 31 of 31 steps       assertions.rst
                                       pass in 3,014 s, beside run C11
   ====  ===================  =======  ===========================================  ==================

The trial runs name a copy of the functional constraints by ``SDC_FUNC``;
their records say what the copy changed.
Runs G6c and G6d ran the clock tree and global-route stages' scripts on
another run's placement under the other grid, as their record says.
Runs MT2 to MT8 are the sign-off's bench, coverage and mutant checks with
the testbench of commit ``bab7165``, which held the slot-window checker, and
run MT9 is the same testbench in the four-state simulator.
The sign-off bench no longer holds the checker, so runs MT2 to MT6 and MT9
are not sign-off results.
Runs MT3 to MT6 use a copy of the repository with one change made by hand
in the RTL, as their record says.
Runs N0 to N7, Z1 to Z7, Q1 to Q6, W9, H4 and H5 are on release 1.1's RTL
with ECO 2's patch (``eco/eco2_rtl.patch``) or, where their record says,
on release 1.0's or 1.1's RTL, and use run C9's layouts as the base.
Runs W1 to W4 were made on commit ``19c24a2`` with 4 threads.
Runs W1 and W2 are the project's own window check on the RTL and on
patched copies of it, and run W3 is the same check built in Verilator.
Run W4 is the sign-off's design and bench checks alone.
Runs MT10 to MT14, W5 and W6 were made with 4 threads.
Runs MT10 to MT12 and MT14 are the sign-off's checks with the testbench of
the commit named, and run MT13 is a build of that testbench with a probe,
bound to the partitions, that the repository does not keep.
Runs W5 and W6 are the window check of commit ``ec959f4``.
Runs C1 to C4 are clean rebuilds, each from a fresh clone of the commit
that its row names, with an empty build folder and 8 threads.
Runs CI3 to CI6 are the CI script run from a fresh clone with an empty HOME.
Runs X1 to X6 were made in the working build with 4 threads, while the
ECO's scripts went from commit ``1a42732`` to ``06ca9d0``, and runs C5 and
C6 with 8 threads; all of them are on the RTL of ``95b2d8f`` with ECO 1's
patch of commit ``d4c9a82`` applied to a copy (``eco/eco1_rtl.patch``).
Runs C1 to C4 above built release 1.0 only; runs C5 and C6 rebuilt it and
then ECO 1.
Runs R4b, D7, D8 and F7 were made in the working build with the flow of
their record.
Run C8G signed off the grade's levels that ``make handoff`` built in run
C8's clone and build folder.
Runs W7, W8, MT15 to MT18, H1 to H3 and IM1 were made on the commits that followed
``e604a42``, on run C9's layouts, W7 to MT18 with 4
threads and H1 to H3 with 8.
Runs M1 to M3 and K1 to K8S were made in the working build with 8 threads,
while the grade's scripts went from commit ``aaa2547`` to ``6d7c827``, on
the RTL of ``95b2d8f`` with ECO 1's patch; the grade builds the partition
from that RTL and the top from the patched copy.

