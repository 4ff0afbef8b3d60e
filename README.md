# Congaree-LDPC

Congaree-LDPC is the split-row threshold LDPC decoder of one port of an
octal-port 10GBASE-T PHY. It decodes the (2048,1723) code, one 2,048-bit block
every 320 cycles with six iterations, at 1.06 GHz (943 ps) on the ASAP7 kit at
SS, 0.63 V, 100 C. One hardened partition, `ldpc_part`, with ten 64x28 SRAM
macros of check state and three of channel LLRs, is placed eight times under
the top, `ldpc_top`, which holds the LLR loader, the flag exchange, the
syndrome combiner, the output collector and the register port.

![Placed top: eight partitions in two rows, the top's logic in the north band](doc/images/ldpc_top_place.png)

The picture is drawn by `flow/readme_picture.tcl` from the placed top of run G2.

The design is **not signed off**. Both levels are synthesized and placed at
943 ps; clock trees, routing, GDS and the sign-off of either level are still
open (see *Status*).

## Targets and results

Figures name the run in `runs/runs.rst` (or the sign-off run) and the commit
of the RTL they were made on. Timing before the clock tree uses ideal clocks
and placement parasitics, and the macros' only timing view is typical, so
every timing figure here is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS | 943 ps, WNS >= 0 | partition +65.6 ps, top +64.6 ps after placement (ideal clocks) | P3, G2 on `38bdbfa` |
| Register clock, scan shift | 10 ns | constrained; not timed after placement | |
| LLR input delay | 380 ps | met at top placement | G2 on `38bdbfa` |
| Decoded output delay | 425 ps | met at top placement | G2 on `38bdbfa` |
| Register port delays | 5 ns | met at top placement | G2 on `38bdbfa` |
| Block interval | 320 cycles | 320 | sign-off bench, workload run |
| Decode latency, last LLR to first word | 700 cycles | 671 (largest of 12 blocks; 670 to 673 by design) | sign-off bench, workload run |
| Iterations per block | 6 | 6 | sign-off bench, workload run |
| Partition cells | about 26,000 (limit 52,000) | 36,273 after synthesis | S2 on `38bdbfa` |
| Top cells | about 14,000 (limit 28,000) | 4,689 after synthesis | T2 on `38bdbfa` |
| Macros | 13 a partition, 104 in all, no 64x256 | 13 a partition; none withdrawn | S2, floorplan check |
| Partition utilization | 50% | 47% after placement | P3 on `38bdbfa` |
| Channels between partitions | 12 um | 10.8 um | G2 on `38bdbfa` |
| SLVT share | 32% of cells | 8.4% (partition) | S2 on `38bdbfa` |
| Static IR drop | 1.0% partition, 2.0% top | not yet run | |
| Sign-off, every mode and corner | SIGNOFF PASS at both levels | not yet run | |

## Status

Closed: specification, reference model and vectors, RTL of both levels, the
self-checking testbench (twelve runs, passing on the RTL with coverage and
mutants in CI), constraints for the `func` and `shift` modes, synthesis and
placement of both levels with scan chains, and the equivalence proof of the
partition's synthesized netlist.

Open: clock trees, routing, GDS, the partition's views from the routed
layout, the whole sign-off of both levels, the scan shift and four-state
simulations, flat timing across the hierarchy, and IR drop. The items that
fail now are listed in `signoff/pending`. The generated parity-check matrix
has not been compared with the matrix that the standard publishes
(`doc/plan.rst`, section 11).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL and bench at both levels, the partition through global placement, equivalence, early sign-off and the floorplan check |
| `make part` / `make top` | Synthesis and layout of the partition and of the top |
| `python3 model/gen_code.py` | Builds and checks the parity-check matrix |
| `python3 model/make_vectors.py` | Writes the test vectors into `tests/cases/` |

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, which also says which tool runs each
step. The build folder `build/` may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification (code, algorithm, schedule, memories, floorplan)
- `doc/interface.rst`: ports, registers, resets and outcomes
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the runs table and the records of runs that decided something
