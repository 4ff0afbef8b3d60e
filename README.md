# Congaree-LDPC

Congaree-LDPC is the split-row threshold LDPC decoder of one port of an
octal-port 10GBASE-T PHY. It decodes the (2048,1723) code, one 2,048-bit block
every 320 cycles with six iterations, at 1.06 GHz (943 ps) on the ASAP7 kit at
SS, 0.63 V, 100 C. One hardened partition, `ldpc_part`, with ten 64x28 SRAM
macros of check state and three of channel LLRs, is placed eight times under
the top, `ldpc_top`, which holds the LLR loader, the flag exchange, the
syndrome combiner, the output collector and the register port. Release 1.1
adds the register ITERS, the sum of the iteration counts of the delivered
blocks, by an ECO on the routed top of release 1.0. Release 1.2 adds a
second speed grade of release 1.1, the same decoder closed at 1.15 GHz
(869 ps) in the same outline and pins, beside the 1.06 GHz grade.
Release 1.3 signs off both grades in one run: its testbench reads the
status registers through core resets, its flat timing and its partition
views rest on the sign-off's own extraction, and the 1.15 GHz top drops
one setting that no report justified.
Release 1.4 gives the register port's outcomes at the edges of both resets
in register cycles, tests them at both core periods, and repairs the one
that releases 1.0 and 1.1 miss (LAST read 0 as a core reset begins) by
ECO 2 on both grades' routed tops (`doc/eco2.rst`).

![Routed top of release 1.1: eight partitions in two rows, the top's logic in the north band and the middle channel, pins on the north edge](doc/images/ldpc_top_eco1.png)

The picture is drawn by `flow/top_picture.py` from the merged GDS of
release 1.1 in run C6. The eight partitions are drawn in pale blue in two
rows of four, under the band of top logic along the north edge and on
either side of the middle channel. The top's own cells are orange and its
signal wires green (M3, M4), violet (M5, M6) and light blue (M7); the
signal pins are marked in red on the north edge, and all supply wiring is
left out.

## Releases

Each release is named by the commit that its clean rebuild signed off; the
repository carries no tags. `make signoff` on the latest commit rebuilds
all of them: the levels of release 1.0 exactly as they were, then ECO 1 on
release 1.0's routed top, then ECO 2 on ECO 1's routed top, then both
levels of the 1.15 GHz grade and ECO 2 on the grade's routed top.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.0 | `a39383c` | Clean rebuild C3 of `a39383c`: SIGNOFF PASS for the partition and the top | The check-state store on 64x28 SRAM macros, closed at 1.06 GHz |
| 1.1 | `9850b86` | Clean rebuild C6 of `9850b86`: SIGNOFF PASS for the partition, the top of release 1.0 and the top of ECO 1 | ECO 1: the read-only register ITERS at address 0x05 (`doc/eco1.rst`, `runs/eco1.rst`) |
| 1.2 (not signed off in full) | `bfec14a` | Clean rebuild C8 of `bfec14a`: SIGNOFF PASS for the partition and the tops of releases 1.0 and 1.1 with C6's figures, then `make signoff` stopped at a flat timing miss of ECO 1's top; in the same clone the grade's levels, built by `make handoff`, gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top (runs C8G and C8H, `runs/grade_1150.rst`) | The 1.15 GHz grade of release 1.1 (`doc/grade_1150.rst`, `runs/grade_1150.rst`); the 1.06 GHz grade as in release 1.1 |
| 1.3 | `f1727e8` | Clean rebuild C9: one `make signoff` of `8115876` from a fresh clone gave SIGNOFF PASS for the partition and the top of release 1.0, the top of release 1.1 and both levels of the 1.15 GHz grade, with every own check on the three tops passing; `make handoff` of `f1727e8` in the same clone then built and read back the views of both grades | The testbench reads the status registers through core resets (`runs/release_13.rst`); flat timing and the tops' partition views on the sign-off's extraction (`runs/views_flat.rst`); the grade's top without run K3's setup margin (`runs/grade_1150.rst`, section 5) |
| 1.4 | `b42e8e5` | Clean rebuild C10: one `make signoff` of `b42e8e5` from a fresh clone gave SIGNOFF PASS for both levels of each grade, the tops being ECO 2's, with every own check on both ECO 2 tops passing; the tops of releases 1.0 and 1.1 and the grade's top without ECO 2 ended SIGNOFF OPEN on their erratum alone, which `signoff/pending` lists; `make handoff` in the same clone built and read back both grades' views from the ECO 2 tops (`runs/release_14.rst`) | The register port at the edges of both resets: interface document sections 5.1 and 5.2, the testbench at both periods (`runs/bench_edges.rst`), ECO 2 on release 1.1's top and the grade's top (`doc/eco2.rst`); release 1.0's and 1.1's tops and the grade's top without ECO 2 keep their layouts, with the miss listed as their erratum |

Between `8115876` and `f1727e8` only documents, comments, the tools'
list and the hand-off check changed; `make signoff` reads none of them but
a comment in one script. After `b42e8e5`, `f743fe4` changes the interface
document at the resets (sections 4.2, 4.3, 5.1 and 5.2), adds the
testbench's output_reset run and mends the assertions below, with no
netlist or layout changed, and run C11 signed it off
(`runs/assertions.rst`). Releases 1.0 and 1.1 rebuild to the layouts that were signed off
(the DEFs of C9 equal those of C8, and run C10 gives C9's timing, cell
and area figures). Release 1.1 changes no port, pin,
partition, port budget or existing register, and the ECO's frozen check
holds its top to release 1.0's ports, pins, pin order, outline, placement,
clock tree and M8 and M9 layers, with 75 removed cells and 96 new clock
sinks listed as exceptions. From release 1.4, ECO 2's tops are both
grades' hand-off (`make handoff`).

The releases' RTL stays as it was frozen, and release 1.0's layout is
built from it. Every simulation of every release and the sign-off's RTL
checks read a copy with `eco/assertions_rtl.patch`, under which the
collector's assertions that look back a cycle judge only a cycle whose
previous cycle was out of reset, since a core reset may last one clk cycle
(design review row PF-6). The ECOs' patches are applied to that copy. The
patch holds only assertions, which synthesis leaves out: each level
synthesized from the copy gives the netlist of the frozen RTL byte for
byte, so no layout changes.

A note on release 1.1: run C8's flat timing read -2.3 ps of hold at FF in
the shift mode on ECO 1's top (`u_status.reply_status[84]` to
`u_regs.status[84]`), and `signoff/pending` listed it in release 1.2. The
flow's own extraction caused it: on the parasitics that the sign-off
extracts, the path holds +10.3 ps flat as well as in the sign-off
(`runs/views_flat.rst`), so the layout needed no repair and the row was
removed.

## Targets and results

Every figure below comes from run C10, the clean rebuild of `b42e8e5`
with an empty build folder on 8 threads, unless the run column names
run C9, the clean rebuild of `8115876` (records in `runs/`, mainly
`runs/release_14.rst`, `runs/release_13.rst`, `runs/release_c2.rst` and
`runs/eco1.rst`), or C11, which ran the sign-off again on `f743fe4`
(`runs/assertions.rst`). C11 gave every C10 figure in the tables below
again, but for the mutants of the ECO 2 tops, which the table of ECO 2
gives. C10 rebuilt release 1.0 and then ECO 1 with C9's
timing, cell and area figures, and timed the tops with the partition's
views on the sign-off's extraction. The tops of releases 1.0 and 1.1
fail the core_reset test of release 1.4's testbench (their erratum), so
their coverage and mutant figures are C9's, with release 1.3's
testbench. The RTL of release 1.0 is
`95b2d8f`; release 1.1 is that RTL with `eco/eco1_rtl.patch`, and both
are simulated with `eco/assertions_rtl.patch`. Where the
two releases differ, the table gives 1.0 first and 1.1 after the arrow.
The macros' only timing and power view is typical, so every timing, power
and drop figure that involves them is an estimate. Each hold figure of the
sign-off is the worst of the functional and the shift mode at its corner,
read from the sign-off's report of the level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps, every corner | setup +37.8 / +178.7 / +223.9 ps, hold +25.4 / +15.8 / +3.4 ps (SS / TT / FF), the same in the functional and shift modes | C10 |
| Core clock, top | 943 ps, every corner | setup +63.2 / +152.4 / +206.1 ps, hold +26.3 / +16.3 / +9.1 ps; 1.1: setup +60.7 / +152.0 / +205.3 ps, hold +18.4 / +12.2 / +7.2 ps; hold the same in both modes at both releases | C10 |
| Flat timing, top with eight partitions | 943 ps | setup +1.0 ps (1.1: +10.8 ps) at SS on a scan output, hold +3.4 ps at FF inside a partition, both releases and modes; no scan link between the clocks; all 16 flag hops positive. On the sign-off's extraction and budget registers, one session a corner; runs C3 to C6 read +48.0 and +14.9 ps on ideal clocks, run C8 +1.7 and -2.3 ps on the flow's extraction | C10 |
| Register clock, scan shift | 10 ns | shift setup +2.97 ns (1.1: +2.96 ns) or more, hold as above, at every corner | C10 |
| LLR input, decoded output, register port | 380 ps, 425 ps, 5 ns | met (the sign-off's port budgets) | C10 |
| Block interval | 320 cycles | 320 | C10, workload run |
| Decode latency, last LLR to first word | 700 cycles | 671 (670 to 673 by design) | C10, workload run |
| Iterations per block | 6 | 6 | C10, workload run |
| Partition cells | about 26,000 estimated (limit 52,000) | 36,321 after synthesis, 42,652 placed | C10 |
| Top cells | about 14,000 estimated (limit 28,000) | 4,680 → 4,967 after synthesis, 14,590 → 14,942 placed | C10 |
| Decoder cells | about 222,000 estimated | 295,248 → 295,535 after synthesis, 355,806 → 356,158 placed; the estimate is corrected in the specification, section 6.3 | C10 |
| ECO 1 | goals of its plan: 96 to 800 cells added, at most 150 removed, none moved, 1 to 1,500 nets rerouted | 427 added, 75 removed, 0 resized, 0 moved, 826 nets rerouted; frozen check 10 of 10 | C10 |
| Macros | 13 a partition, 104 in all, no 64x256 | 13 a partition, 104; none withdrawn | C10, `make targets` |
| Outline | 18,400 um2 partition, 177,000 um2 top | 18,384 um2 (145.80 x 126.09 um), 176,865 um2 (617.976 x 286.2 um) | C10 |
| Partition utilization | 50% | 49.7% | C10 |
| Channels between partitions | 12 um | 11.0 um | C10, `make targets` |
| SLVT share | 32% of cells | 4.0% partition, 8.9% top (both releases) | C10, `make targets` |
| Static IR drop | 1.0% partition, 2.0% top | 0.58% partition; top 0.97% VDD, 0.88% VSS, each partition at its own 52.5 mW (both releases) | C10 |
| Power, workload | none | 52.5 mW a partition, 425.9 mW the decoder (both releases; C9 read 52.6 and 426.3 mW with the partition's workload through release 1.0's top) | C10 |
| DRC and routing | no marker | 0 router violations, deck clean at both levels and on ECO 1's top | C10 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; partition 28 of 30 and 20 of 20 (C10); top of 1.0 29 of 30 and 18 of 20, top of 1.1 29 of 30 and 18 of 20, with release 1.3's testbench (C9), not judged in C10 on their erratum | C10, C9 |
| Planted faults | each fails the bench | top of 1.0: 1 of 1 (a write to LAST that also writes CTRL); top of 1.1: 4 of 5, and `eco1_copy_kept_in_reset`, which only the failing core_reset test catches there, listed as not judged (5 of 5 in C9) | C10 |
| Sign-off, every mode and corner | SIGNOFF PASS | partition SIGNOFF PASS (28 checks); tops of 1.0 and 1.1 SIGNOFF OPEN on their listed erratum alone (26 checks pass; bench, coverage, mutants and gate-level simulation open, and the faults on 1.1's), where C9 gave SIGNOFF PASS (30 and 31 checks) | C10, C9 |

### The 1.15 GHz grade

Every figure below comes from run C10, in which `make signoff` built the
grade's levels after the releases and signed them off, unless the run
column names run C9. The grade's top is
run A1's layout, without run K3's setup margin (`runs/grade_1150.rst`,
section 5). The grade keeps every other target of the table above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 869 ps, every corner | setup +48.8 / +100.4 / +119.1 ps, hold +27.8 / +16.3 / +5.9 ps (SS / TT / FF); the FF figure is the shift mode's, where the functional mode reads +9.5 ps, and SS and TT are the same in both modes | C10 |
| Core clock, top | 869 ps, every corner | setup +72.5 / +167.3 / +218.5 ps, hold +23.6 / +15.4 / +8.9 ps, the same in both modes | C10 |
| Flat timing, top with eight partitions | 869 ps | setup +30.7 ps (func, SS, on a scan output), hold +9.0 ps (FF, both modes); no scan link between the clocks; all 16 flag hops positive, worst +156.1 ps setup at SS (u_part3, hop 2), +45.9 ps hold at FF (u_part5, hop 2) | C10 |
| Drop-in for release 1.1 | same outline, pins, supply pins and pin order | outline 617.976 x 286.2 um, 266 pins and both supply pins each in place; partition 145.80 x 126.09 um with the same ports | C10, `make targets` |
| Block interval, latency, iterations | 320, 700, 6 | 320, 672, 6 | C10, workload run |
| Partition cells | limit 52,000 | 36,136 after synthesis, 42,553 placed | C10 |
| Top cells | limit 28,000 | 5,090 after synthesis, 13,406 placed | C10 |
| Partition utilization | 50% | 49.4% | C10 |
| SLVT share | 32% of cells | 5.1% partition, 8.5% top | C10, `make targets` |
| Static IR drop | 1.0% partition, 2.0% top | 0.615% VDD, 0.621% VSS partition; top 1.042% VDD, 0.946% VSS | C10 |
| Power, workload | none | 56.23 mW a partition, 456.06 mW the decoder (estimates) | C10 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; partition 28 of 30 and 20 of 20 (C10); top 29 of 30 and 18 of 20 with release 1.3's testbench (C9), not judged in C10 on its erratum | C10, C9 |
| Planted faults | each fails the bench | 4 of 4 faults of ITERS at 869 ps, `eco1_copy_kept_in_reset` among them | C10 |
| Sign-off, every mode and corner | SIGNOFF PASS | partition SIGNOFF PASS (28 checks); top SIGNOFF OPEN on its listed erratum alone (26 checks pass; bench, coverage, mutants and gate-level simulation open), where C9 gave SIGNOFF PASS (30 checks) | C10, C9 |

### ECO 2 (release 1.4)

The figures below come from run C10, the clean rebuild of `b42e8e5`,
which built ECO 2 on both grades' routed tops and gave the figures of
runs Z4 to Z7 on C9's build again (`runs/release_14.rst`,
`runs/eco2.rst`, `runs/bench_edges.rst`).

| Target | Limit | ECO 2's top, 943 ps | ECO 2's top, 869 ps | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) | C10 (Z4, Z5) |
| Core clock, top | every corner | setup +60.7 / +152.0 / +205.3 ps, hold +18.5 / +12.2 / +7.2 ps (SS / TT / FF), the same in both modes | setup +72.6 / +167.1 / +218.5 ps, hold +23.6 / +15.4 / +8.9 ps, the same in both modes | C10 (Z4, Z5) |
| Flat timing | as the release | setup +10.8 ps at SS, hold +3.4 ps at FF | setup +30.8 ps at SS, hold +9.0 ps at FF | C10 (Z6, Z7) |
| Edit against the routed top | plan's goals | 3 cells added, 5 removed, 0 moved, 12 nets rerouted | 2 added, 1 removed, 0 moved, 8 nets rerouted | C10 (Z4, Z5) |
| Static IR drop, power | 2.0% top | 0.973% VDD, 0.883% VSS, 425.86 mW (estimates; Z4 read 0.974% and 426.28 mW with the partition's workload through release 1.0's top) | 1.042% VDD, 0.946% VSS, 456.06 mW (estimates) | C10 (Z4, Z5) |
| Coverage | 90% | 99.7% of lines, 99.6% of branches: the reply word's reset branch (`top_status.sv`, lines 162 and 163), kept so that the edit leaves the word's input logic as it was, is no longer reached, since the gate stays shut while `rst_n` is low | the same | C10 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 (C11: 27 of 30, the proof that replaces equivalent mutants having run out of memory) | the same | C10 (Z4, Z5), C11 |
| Register port at the reset edges | interface document, sections 5.1, 5.2 and 6 | all 13 runs pass at 943 and 869 ps, output_reset (a core reset one clk cycle long during the output) among them; releases 1.0 and 1.1 fail core_reset alone | the same | C11 |
| Planted faults | each fails the bench | 28 of 28 at both periods (`make bench-faults`), the assertions' mend taken out among them, and ECO 2 undone fails both tops' sign-off bench; 6 of 6 of each top's sign-off faults | the same | C11 |

## Status

Commit `f743fe4` is signed off by run C11, from a fresh clone with an
empty build folder on 8 threads. It changes the interface document at the
resets, adds the testbench's output_reset run (a core reset one clk cycle
long during a block's output) and mends the collector's assertions in the
RTL copy that every simulation reads (`eco/assertions_rtl.patch`, design
review row PF-6). Every synthesized netlist made from the mended copies
equals the earlier one byte for byte, and every final netlist, DEF and GDS
is unchanged. C11 gave SIGNOFF PASS for both partitions and both ECO 2
tops and SIGNOFF OPEN on the listed erratum alone for the other three
tops, with run C10's timing, drop, power, cell and area figures; every own
check passed; the testbench passed all 13 runs on ECO 2's RTL at 943 and
869 ps and output_reset on every release's RTL, and caught its 28 planted
faults at both periods, the mend taken out among them. C11 ran the steps
of `make signoff` as separate makes side by side rather than as one
`make signoff`, and three top sign-offs that ran out of memory that way
were run again with fewer jobs (`runs/assertions.rst`). On both ECO 2 tops
the mutant proof ran out of memory as well, so mutants 0 and 8, which
C10's proof had replaced, stand as survivors (27 of 30 caught, against 29
in C10; the limit is 26).
CI passes from a fresh clone of `f743fe4` with an empty HOME, 31 steps in
3,014 s while run C11 ran beside it
(run CI15).

Release 1.4 is signed off in one run. Run C10, one `make signoff` from a
fresh clone of `b42e8e5` with an empty build folder on 8 threads
(274 minutes), gave SIGNOFF PASS for the partition and ECO 2's top at
943 ps and for both levels of the 1.15 GHz grade, the top being the
grade's ECO 2 top. ECO 2 edited release 1.1's routed top (3 cells added,
5 removed, none moved, 12 nets rerouted) and the grade's (2 added, 1
removed, 8 nets rerouted), with their base tops' timing (setup +60.7 and
+72.6 ps at SS, hold +7.2 and +8.9 ps at FF). Flat timing (+10.8 and
+30.8 ps setup at SS, +3.4 and +9.0 ps hold at FF), scan shift through 51
chains, the four-state simulation and the targets pass on both ECO 2
tops, and the testbench passes every test on ECO 2's RTL at 943 and
869 ps and catches its 27 planted faults at both. The tops of releases
1.0 and 1.1 and the grade's top without ECO 2 ended SIGNOFF OPEN: they
fail the core_reset test where LAST reads 0 two or three register cycles
after the reset's edge e, which `signoff/pending` lists as their erratum
and which leaves their coverage and mutant runs unjudged; every own
check on those tops passes. `make signoff` named as failed only steps
that `signoff/pending` lists (the testbench on the RTL of releases 1.0
and 1.1) and exited 0. `make handoff` in the same clone then built both
grades' views from the ECO 2 tops and read them back, every port budget
naming the register that the sign-off picks.
CI passes from a fresh clone of `b42e8e5` with an empty HOME, 30 steps in
1,500 s while run C10 ran beside it (run CI13).

Release 1.3 is signed off in one run. Run C9, one `make signoff` from a
fresh clone of `8115876` with an empty build folder on 8 threads, gave
SIGNOFF PASS for release 1.0's partition and top, for release 1.1's top
and for both levels of the 1.15 GHz grade, and every own check (flat
timing, scan shift, four-state simulation, slot windows on release 1.0,
targets) passed on release 1.0's top, release 1.1's top and the grade's
top. `make handoff` of `8115876` then failed its read-back on the unread
`reg_wdata` inputs, which the new extraction leaves without a net; with
the check mended in `f1727e8`, `make handoff` in the same clone built and
read back the views of both grades.
CI passes from a fresh clone of `8115876` with an empty HOME, 24 steps in
1,344 s while run C9 ran beside it (run CI8), and from a fresh clone of
`1c7f39b` in 935 s alone (run CI9). `signoff/pending` holds one
row, `code_vs_standard`.

Open, each listed in `signoff/pending` or in the records:

- The generated parity-check matrix has not been compared with the matrix
  that the standard publishes (`code_vs_standard` in `signoff/pending`,
  specification section 12). A column order, field polynomial or coset
  order that differs from the standard would pass every check.
- Paths into and out of the store macros, the grade's included, rest on
  the memory's typical-only view with 10% derates.
- Release 1.0's top, release 1.1's top and the grade's top without ECO 2
  fail the core_reset test (the erratum above, listed in
  `signoff/pending`); ECO 2's tops carry the repair.
- The testbench accepts, after a register reset, renewed copies up to 42
  register cycles old (design review row TB-14), and a reg_clk edge that
  meets the core's first transfer after a reset shorter than the minimum
  is not simulated (ECO 2's review, EC2-4); the interface document leaves
  that read unspecified until the copies are renewed.
- The router's timer counts output budgets from the reference register's
  early clock arrival at setup, where the sign-off takes the late one, so
  the flat timing reads output ports about 70 ps stricter at SS than the
  sign-off (`runs/views_flat.rst`, section 7). The hand-off SDCs' budgets
  now name the registers that the sign-off picks, and the hand-off check
  compares them (`runs/handoff_budgets.rst`).
- The sign-off's mutant draws on ECO 1's and the grade's tops took no site
  in the new logic of ITERS. Four planted faults of ITERS stand in for
  them, and the bench catches all four at 943 ps and at 869 ps.
- Mutants 92 and 97 of the tops survive the sign-off's mutant check, and
  mutant 4 in release 1.0's and 1.1's draws. The slot-window check (`make
  window-sim`) catches 92 and 97 on mutated copies of the RTL; it binds
  inside the design, so it stands outside the sign-off's testbench.
  Mutant 4 changes no state that any output reads and stays a listed miss
  (`runs/bench_mutants.rst`).
- Two of the partition's own mutants survive its draw (25 and 11). Mutant
  25 is equivalent under the top by a trace and a probe run, not by the
  tool's proof, and stays a listed miss. Mutant 11 changes only the
  partition's `xchg_syn` in cycles that the top never reads, and the
  slot-window check catches it (`runs/bench_mutants.rst`, section 7).
- The tops' mutants do not run in CI. They take about 25 minutes at 8
  jobs within the whole sign-off, against CI's 20-minute aim; `make
  signoff` runs them. CI runs the partition's mutants, the planted faults
  of release 1.0's and the grade's tops, and for ECO 1 and the grade the
  design and bench checks, with the grade's partition through global
  placement and its early sign-off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL and bench at both levels (coverage, and the partition's mutants), the partition through global placement, equivalence, early sign-off, the floorplan check, the four-state and scan shift simulations and the slot-window check; for ECO 1, the patched sources and the sign-off of its RTL and bench with coverage; for ECO 2, its sources, the lock, design and bench checks of both ECO 2 tops and the testbench at both periods on ECO 2's RTL; for the 1.15 GHz grade, the lock, design and bench checks of both levels and the partition through global placement with its early sign-off |
| `make signoff` | In order: both levels of release 1.0 to GDS with the ECO stage and their sign-off, the own checks on release 1.0's top and the testbench at both periods on its RTL; ECO 1 on the routed top with its sign-off and own checks and the testbench on release 1.1's RTL; ECO 2 on ECO 1's top with its sign-off, own checks, the testbench on ECO 2's RTL and its 28 planted faults at both periods; then both levels of the 1.15 GHz grade and ECO 2 on the grade's top, each with its sign-off and own checks. Every step runs, the failed ones are named at the end with whether `signoff/pending` lists them, and the run fails only on an unlisted one |
| `make handoff` | The hand-off views of ECO 2's top at 943 ps into `build/handoff` and of ECO 2's top of the 1.15 GHz grade into `build/handoff_1150`, read back in fresh sessions, with every port budget checked against the sign-off's registers; `HANDOFF_TOP` names another build of the top |
| `make grade-top` / `make grade-checks` | The 1.15 GHz grade's partition and top to GDS, and its flat timing, scan, four-state and target checks |
| `make flat-timing` | The top and its eight partitions timed as one netlist, one session a mode and corner, on the parasitics that the sign-off extracts and with its port budget registers; `TOP=build/ldpc_top_eco1` for release 1.1 |
| `make views-vs-flat` | Every register data pin and output of the top timed with the partitions by their views and flat, and the difference (`VIEWS=abstract` for the layout's views) |
| `make grade-measure` | Release 1.1's routed levels and flat design timed at 869 ps, each of which must miss it, with the failing endpoints by class |
| `make part-final` / `make top-final` | Synthesis and layout of the partition and of the top to GDS |
| `python3 model/gen_code.py` | Builds and checks the parity-check matrix |
| `python3 model/make_vectors.py` | Writes the test vectors into `tests/cases/` |

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, which also says which tool runs each
step. The build folder `build/` may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views below from the final layouts into
`build/handoff` and reads each back (`doc/integration.rst`, section 11).

| View | Level | Files |
|---|---|---|
| GDS | top, with partitions and macros merged | `ldpc_top.gds` |
| LEF | top and partition | `ldpc_top.lef`, `ldpc_part.lef` |
| Liberty | top and partition, slow, typical and fast, on those parasitics | `ldpc_top_<corner>.lib`, `ldpc_part_<corner>.lib` |
| Netlist | top and partition, with scan | `ldpc_top.v`, `ldpc_part.v` |
| SPEF | top and partition, the kit's one RC rule set, extracted from the DEF as the sign-off extracts it | `ldpc_top_rcx_typical.spef`, `ldpc_part_rcx_typical.spef` |
| SDC | both levels, func and shift, each corner | `ldpc_<level>_<mode>_<corner>.sdc` |
| Pin order | top | `pin_order.csv` |

## Documents

- `doc/plan.rst`: the specification (code, algorithm, schedule, memories, floorplan, sizing)
- `doc/interface.rst`: ports, registers, resets and outcomes
- `doc/integration.rst`: outline, pins, supply mesh, clocks, port budgets, scan and power for placing the decoder in the PHY
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the runs table and the records of runs that decided something
