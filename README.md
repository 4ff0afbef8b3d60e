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
all three: the levels of release 1.0 exactly as they were, then ECO 1 on
release 1.0's routed top, then both levels of the 1.15 GHz grade.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.0 | `a39383c` | Clean rebuild C3 of `a39383c`: SIGNOFF PASS for the partition and the top | The check-state store on 64x28 SRAM macros, closed at 1.06 GHz |
| 1.1 | `9850b86` | Clean rebuild C6 of `9850b86`: SIGNOFF PASS for the partition, the top of release 1.0 and the top of ECO 1 | ECO 1: the read-only register ITERS at address 0x05 (`doc/eco1.rst`, `runs/eco1.rst`) |
| 1.2 (not signed off in full) | `bfec14a` | Clean rebuild C8 of `bfec14a`: SIGNOFF PASS for the partition and the tops of releases 1.0 and 1.1 with C6's figures, then `make signoff` stopped at a flat timing miss of ECO 1's top; in the same clone the grade's levels, built by `make handoff`, gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top (run C8G, see Status) | The 1.15 GHz grade of release 1.1 (`doc/grade_1150.rst`, `runs/grade_1150.rst`); the 1.06 GHz grade as in release 1.1 |

The commits after `9850b86` change only documents and run records. Release
1.1 changes no port, pin, partition, port budget or existing register, and
the ECO's frozen check holds its top to release 1.0's ports, pins, pin
order, outline, placement, clock tree and M8 and M9 layers, with 75 removed
cells and 96 new clock sinks listed as exceptions.

## Targets and results

Every figure below comes from run C6, the clean rebuild of `9850b86` with
an empty build folder on 8 threads (records in `runs/`, mainly
`runs/release_c2.rst` and `runs/eco1.rst`). C6 rebuilt release 1.0 with every figure of runs C2 and C3 except the top's
mutant count (see Status), and then ECO 1. The RTL of release 1.0 is
`95b2d8f`; release 1.1 is that RTL with `eco/eco1_rtl.patch`. Where the
two releases differ, the table gives 1.0 first and 1.1 after the arrow.
The macros' only timing and power view is typical, so every timing, power
and drop figure that involves them is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps, every corner | setup +37.8 / +178.7 / +223.9 ps, hold +25.4 / +15.8 / +3.4 ps (SS / TT / FF) | C6 |
| Core clock, top | 943 ps, every corner | setup +62.7 / +151.7 / +205.3 ps, hold +26.3 / +16.3 / +9.1 ps; 1.1: setup +60.2 / +151.2 / +204.5 ps, hold +18.4 / +12.2 / +7.2 ps | C6 |
| Flat timing, top with eight partitions | 943 ps | setup +1.7 ps (1.1: +4.7 ps) at SS, hold +4.6 ps at FF, both releases, func, clocks propagated; all 16 flag hops positive. Runs C3 to C6 read +48.0 and +14.9 ps on ideal clocks | C8 |
| Register clock, scan shift | 10 ns | shift setup +2.97 ns (1.1: +2.96 ns) or more, hold as above, at every corner | C6 |
| LLR input, decoded output, register port | 380 ps, 425 ps, 5 ns | met (the sign-off's port budgets) | C6 |
| Block interval | 320 cycles | 320 | C6, workload run |
| Decode latency, last LLR to first word | 700 cycles | 671 (670 to 673 by design) | C6, workload run |
| Iterations per block | 6 | 6 | C6, workload run |
| Partition cells | about 26,000 estimated (limit 52,000) | 36,321 after synthesis, 42,652 placed | C6 |
| Top cells | about 14,000 estimated (limit 28,000) | 4,680 → 4,967 after synthesis, 14,590 → 14,942 placed | C6 |
| Decoder cells | about 222,000 estimated | 295,248 → 295,535 after synthesis, 355,806 → 356,158 placed; the estimate is corrected in the specification, section 6.3 | C6 |
| ECO 1 | goals of its plan: 96 to 800 cells added, at most 150 removed, none moved, 1 to 1,500 nets rerouted | 427 added, 75 removed, 0 resized, 0 moved, 826 nets rerouted; frozen check 10 of 10 | C6 |
| Macros | 13 a partition, 104 in all, no 64x256 | 13 a partition, 104; none withdrawn | C6, `make targets` |
| Outline | 18,400 um2 partition, 177,000 um2 top | 18,384 um2 (145.80 x 126.09 um), 176,865 um2 (617.976 x 286.2 um) | C6 |
| Partition utilization | 50% | 49.7% | C6 |
| Channels between partitions | 12 um | 11.0 um | C6, `make targets` |
| SLVT share | 32% of cells | 4.0% partition, 8.9% top (both releases) | C6, `make targets` |
| Static IR drop | 1.0% partition, 2.0% top | 0.58% partition; top 0.97% VDD, 0.88% VSS, each partition at its own 52.6 mW (both releases) | C6 |
| Power, workload | none | 52.6 mW a partition, 426.3 mW the decoder (both releases) | C6 |
| DRC and routing | no marker | 0 router violations, deck clean at both levels and on ECO 1's top | C6 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; partition 28 of 30 and 20 of 20; top of 1.0 29 of 30 and 18 of 20 in C3 and C8 (27 of 30 in C6, whose proof stopped before any survivor); top of 1.1 29 of 30 and 18 of 20 | C3, C6, C8 |
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, partition (28 checks), top of 1.0 (29 checks), top of 1.1 (31 checks) | C6 |

### The 1.15 GHz grade (release 1.2)

Every figure below comes from run C8G, the grade's levels built by `make
handoff` in the clone and build folder of run C8 (the clean rebuild of
`bfec14a`, which rebuilt releases 1.0 and 1.1 with C6's figures) and
signed off by their own targets. The grade keeps every other target of the
table above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 869 ps, every corner | setup +48.8 / +100.4 / +119.1 ps, hold +27.8 / +16.3 / +9.5 ps (SS / TT / FF) | C8G |
| Core clock, top | 869 ps, every corner | setup +70.0 / +168.5 / +212.5 ps, hold +23.9 / +15.6 / +8.9 ps | C8G |
| Flat timing, top with eight partitions | 869 ps | setup +29.3 ps (func, SS), hold +9.0 ps (func, FF); all 16 flag hops positive, worst +169.7 ps setup at SS (u_part0, hop 2), +48.1 ps hold at FF (u_part5, hop 2) | C8G |
| Drop-in for release 1.1 | same outline, pins and pin order | outline 617.976 x 286.2 um and 266 pins each in place; partition 145.80 x 126.09 um with the same ports | C8G, `make targets` |
| Block interval, latency, iterations | 320, 700, 6 | 320, 672, 6 | C8G, workload run |
| Partition cells | limit 52,000 | 36,136 after synthesis, 42,553 placed | C8G |
| Top cells | limit 28,000 | 5,090 after synthesis, 13,295 placed | C8G |
| Partition utilization | 50% | 49.4% | C8G |
| SLVT share | 32% of cells | 5.1% partition, 10.2% top | C8G, `make targets` |
| Static IR drop | 1.0% partition, 2.0% top | 0.615% VDD, 0.621% VSS partition; top 1.042% VDD, 0.946% VSS | C8G, C8H |
| Power, workload | none | 56.23 mW a partition, 456.05 mW the decoder (estimates) | C8G, C8H |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; partition 28 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | C8G |
| Sign-off, every mode and corner | SIGNOFF PASS | partition SIGNOFF PASS (28 checks); top SIGNOFF OPEN, 29 checks passing and the planted fault `eco1_copy_kept_in_reset` open (see Status) | C8G, C8H |

## Status

Not closed in one run. Run C8, one `make signoff` from a fresh clone of
`bfec14a` with an empty build folder on 8 threads, rebuilt releases 1.0
and 1.1 with C6's layout and sign-off figures and gave SIGNOFF PASS for
the partition, the top of release 1.0 and the top of release 1.1. It then
stopped after 108 minutes, before the grade, because the flat timing, now
run with propagated clocks, finds a hold miss of -2.3 ps at FF in the shift
mode on ECO 1's top (listed in `signoff/pending`; release 1.1's layout
stays as it is). `make handoff` in the same clone then built the grade's
partition and top and the views of both releases, and the grade's own
targets signed it off there (run C8G): SIGNOFF PASS for the grade's
partition. The grade top's first sign-off there started before the
partition's had written its report and failed its level, power and drop
checks for that; run alone again on the same layout (run C8H), it gave
SIGNOFF OPEN, every check passing but one planted fault, listed in
`signoff/pending`. The grade's flat
timing, scan shift simulation, four-state simulation and target checks
pass in C8G. Commit `c37fbfe` lets `make signoff` run every step
and report the failed ones at the end; no clean run of it was made. CI
passes from a fresh clone of `bfec14a` with an empty HOME, 23 steps in
1,023 s while run C8 ran beside it (run CI7).

The grade is therefore not signed off in full. Open, each listed in
`signoff/pending` or in the records:

- ECO 1's top misses hold by 2.3 ps at FF in the shift mode in the flat
  timing, on `u_status.reply_status[84]` to `u_regs.status[84]`, where
  its sign-off, which reads the partitions by their views, gives
  +10.3 ps.

- The planted fault `eco1_copy_kept_in_reset` of ITERS passes every bench
  run at 869 ps, while the same bench catches it at 943 ps, in its
  core_reset run. The testbench is locked for the grade, so the weakness
  stays listed (`runs/grade_1150.rst`, section 3).
- Flat timing ran on ideal clocks up to run C6, so the flat figures of
  runs C3 to C6 (+48.0 ps setup, +14.9 ps hold) were not what the
  partitions' trees give. It now propagates both trees; releases 1.0 and
  1.1 read +1.7 ps and +4.7 ps of setup and +4.6 ps of hold in C8.
- Paths into and out of the store macros, the grade's included, rest on
  the memory's typical-only view with 10% derates.
- The generated parity-check matrix has not been compared with the matrix
  that the standard publishes (`code_vs_standard` in `signoff/pending`,
  specification section 12). A column order, field polynomial or coset
  order that differs from the standard would pass every check.
- The sign-off's mutant draws on ECO 1's and the grade's tops took no site
  in the new logic of ITERS. Four planted faults of ITERS stand in for
  them (the `[[fault]]` entries), and the bench catches all four at
  943 ps and three at 869 ps.
- Mutants 92 and 97 of the tops survive the sign-off's mutant check, and
  mutant 4 in release 1.0's and 1.1's draws. The proof of them was stopped
  for lack of memory in runs C2 to C8 or left them undecided. The
  slot-window check (`make window-sim`) catches 92 and 97 on mutated
  copies of the RTL; it binds inside the design, so it stands outside the
  sign-off's testbench. Mutant 4 changes no state that any output reads
  and stays a listed miss (`runs/bench_mutants.rst`).
- Two of the partition's own mutants survive its draw (25 and 11). Mutant
  25 is equivalent under the top by a trace and a probe run, not by the
  tool's proof, and stays a listed miss. Mutant 11 changes only the
  partition's `xchg_syn` in cycles that the top never reads, and the
  slot-window check catches it (`runs/bench_mutants.rst`, section 7).
- The tops' mutants do not run in CI. They take about 25 minutes at 8
  jobs within the whole sign-off, against CI's 20-minute aim; `make
  signoff` runs them. CI runs the partition's mutants, and for ECO 1 and
  the grade the design and bench checks, with the grade's partition
  through global placement and its early sign-off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL and bench at both levels (coverage, and the partition's mutants), the partition through global placement, equivalence, early sign-off, the floorplan check, the four-state and scan shift simulations and the slot-window check; for ECO 1, the patched sources and the sign-off of its RTL and bench with coverage; for the 1.15 GHz grade, the lock, design and bench checks of both levels and the partition through global placement with its early sign-off |
| `make signoff` | Both levels of release 1.0 to GDS with the ECO stage, then ECO 1 on the routed top, then both levels of the 1.15 GHz grade; the whole sign-off of every level, flat timing and the project's own checks on each top (108 minutes on 8 threads for the releases in run C8; the grade's two sign-offs took 18 and 41 minutes side by side in run C8G) |
| `make handoff` | The hand-off views of release 1.1 (the top of ECO 1) into `build/handoff` and of the 1.15 GHz grade into `build/handoff_1150`, read back in fresh sessions; `HANDOFF_TOP=build/ldpc_top` gives release 1.0's |
| `make grade-top` / `make grade-checks` | The 1.15 GHz grade's partition and top to GDS, and its flat timing, scan, four-state and target checks |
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
| Liberty | top and partition, slow, typical and fast | `ldpc_top_<corner>.lib`, `ldpc_part_<corner>.lib` |
| Netlist | top and partition, with scan | `ldpc_top.v`, `ldpc_part.v` |
| SPEF | top and partition, the kit's one RC rule set | `ldpc_top_rcx_typical.spef`, `ldpc_part_rcx_typical.spef` |
| SDC | both levels, func and shift, each corner | `ldpc_<level>_<mode>_<corner>.sdc` |
| Pin order | top | `pin_order.csv` |

## Documents

- `doc/plan.rst`: the specification (code, algorithm, schedule, memories, floorplan, sizing)
- `doc/interface.rst`: ports, registers, resets and outcomes
- `doc/integration.rst`: outline, pins, supply mesh, clocks, port budgets, scan and power for placing the decoder in the PHY
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the runs table and the records of runs that decided something
