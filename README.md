# Congaree-LDPC

Congaree-LDPC is the split-row threshold LDPC decoder of one port of an
octal-port 10GBASE-T PHY. It decodes the (2048,1723) code, one 2,048-bit block
every 320 cycles with six iterations, at 1.06 GHz (943 ps) on the ASAP7 kit at
SS, 0.63 V, 100 C. One hardened partition, `ldpc_part`, with ten 64x28 SRAM
macros of check state and three of channel LLRs, is placed eight times under
the top, `ldpc_top`, which holds the LLR loader, the flag exchange, the
syndrome combiner, the output collector and the register port.

![Routed top: eight partitions in two rows, the top's logic in the north band and the middle channel](doc/images/ldpc_top_route.png)

The picture is drawn by `flow/gds_picture.py` from the merged GDS of the
clean rebuild C2: M3 among the cells in light blue, M7 in dark blue (the
top's wires and, over the partitions, supply straps at 5.4 um) and the M9
supply straps in orange.

**Release 1.0** (tag `v1.0`) is signed off. One run of `make signoff` from a
fresh clone of commit `a39383c`, with an empty build folder (run C3), rebuilt
both levels to GDS, ECO stage included, and gave **SIGNOFF PASS** for the
partition and for the top in both modes at the slow, typical and fast
corners, with flat timing, scan shift, four-state, slot-window and target
checks passing. It repeated every figure of the earlier clean rebuild C2
(commit `189ac3d`) exactly. The commits after `a39383c` up to the tag change
only documents and run records. RTL freeze is at commit `95b2d8f`.

After the release, commit `9c8cf75` adds tests for the partition's surviving
mutants, and its clean rebuild C4 gave SIGNOFF PASS at both levels with the
same figures and the partition's mutants at 28 of 30 and 20 of 20. The
commits after it restructure the testbench without changing a stimulus or
a check, and CI passes on them (run CI5); no whole sign-off was run there.

## Targets and results

Every figure below comes from run C3 unless the last column says otherwise
(records in `runs/`, mainly `runs/release_c2.rst`), and run C2 gave the
same. The RTL is `95b2d8f`.
The macros' only timing and power view is typical, so every timing, power
and drop figure that involves them is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps, every corner | setup +37.8 / +178.7 / +223.9 ps, hold +25.4 / +15.8 / +3.4 ps (SS / TT / FF) | C3 |
| Core clock, top | 943 ps, every corner | setup +62.7 / +151.7 / +205.3 ps, hold +26.3 / +16.3 / +9.1 ps | C3 |
| Flat timing, top with eight partitions | 943 ps | setup +48.0 ps (func, SS), hold +14.9 ps (func, FF); all 16 flag hops positive | C3 |
| Register clock, scan shift | 10 ns | shift setup +2.97 ns or more, hold as above, at every corner | C3 |
| LLR input, decoded output, register port | 380 ps, 425 ps, 5 ns | met (the sign-off's port budgets) | C3 |
| Block interval | 320 cycles | 320 | C3, workload run |
| Decode latency, last LLR to first word | 700 cycles | 671 (670 to 673 by design) | C3, workload run |
| Iterations per block | 6 | 6 | C3, workload run |
| Partition cells | about 26,000 estimated (limit 52,000) | 36,321 after synthesis, 42,652 placed | C3 |
| Top cells | about 14,000 estimated (limit 28,000) | 4,680 after synthesis, 14,590 placed | C3 |
| Decoder cells | about 222,000 estimated | 295,248 after synthesis, 355,806 placed; the estimate is corrected in the specification, section 6.3 | C3 |
| Macros | 13 a partition, 104 in all, no 64x256 | 13 a partition, 104; none withdrawn | C3, `make targets` |
| Outline | 18,400 um2 partition, 177,000 um2 top | 18,384 um2 (145.80 x 126.09 um), 176,865 um2 (617.976 x 286.2 um) | C3 |
| Partition utilization | 50% | 49.7% | C3 |
| Channels between partitions | 12 um | 11.0 um | C3, `make targets` |
| SLVT share | 32% of cells | 4.0% partition, 8.9% top | C3, `make targets` |
| Static IR drop | 1.0% partition, 2.0% top | 0.58% partition; top 0.97% VDD, 0.88% VSS, each partition at its own 52.6 mW | C3 |
| Power, workload | none | 52.6 mW a partition, 426.3 mW the decoder | C3 |
| DRC and routing | no marker | 0 router violations, deck clean at both levels | C3 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; top 29 of 30 and 18 of 20, partition 26 of 30 and 19 of 20 (28 of 30 and 20 of 20 after the release) | C3, C4 |
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, partition (28 checks) and top (29 checks) | C3 |

## Status

Closed at commit `a39383c`: both levels signed off in every mode and
corner, the ECO stage (nothing to fix on either layout), flat timing, the
scan shift simulation through every chain of both levels, the four-state
simulation, the slot-window check, the target checks and the hand-off views
(`make handoff`, read back view by view). CI passes from a fresh clone of
that commit with an empty HOME, 17 steps in 618 s (run CI3).

Open, each listed in `signoff/pending` or in the records:

- The generated parity-check matrix has not been compared with the matrix
  that the standard publishes (`code_vs_standard` in `signoff/pending`,
  specification section 12). A column order, field polynomial or coset
  order that differs from the standard would pass every check.
- Three of the top's mutants survive the sign-off's mutant check. Its
  proof of them was stopped for lack of memory in runs C2 to C4, and was
  undecided after 68 minutes alone at one job (run MT1). The slot-window
  check (`make window-sim`) catches 92 and 97 on mutated copies of the RTL;
  it binds inside the design, so it stands outside the sign-off's
  testbench. Mutant 4 changes no state that any output reads and stays a
  listed miss (`runs/bench_mutants.rst`).
- Five of the partition's own mutants survive its draw at the release,
  within the bars (7, 10, 11, 25 and 94). After the release, new vector
  sets catch 7, 10 and 94 (run C4). Mutant 25 is equivalent under the top
  by a trace and a probe run, not by the tool's proof, and stays a listed
  miss. Mutant 11 changes only the partition's `xchg_syn` in cycles that
  the top never reads, and the slot-window check catches it
  (`runs/bench_mutants.rst`, section 7).
- The top's 50 mutants do not run in CI. They took 23 to 25 minutes at 8
  jobs within the whole sign-off of runs C3 and C4, and 68 minutes at one
  job alone (run MT1), against CI's 20-minute aim; `make signoff` runs
  them. CI runs the partition's mutants.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL and bench at both levels (coverage, and the partition's mutants), the partition through global placement, equivalence, early sign-off, the floorplan check, the four-state and scan shift simulations and the slot-window check |
| `make signoff` | Both levels to GDS with the ECO stage, their whole sign-off, flat timing and the project's own checks (about an hour on 8 threads) |
| `make handoff` | The hand-off views into `build/handoff`, read back in fresh sessions |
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
