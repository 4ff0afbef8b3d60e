# Congaree-LDPC

Congaree-LDPC is the split-row threshold LDPC decoder of one port of an
octal-port 10GBASE-T PHY. It decodes the (2048,1723) code, one 2,048-bit block
every 320 cycles with six iterations, at 1.06 GHz (943 ps) on the ASAP7 kit at
SS, 0.63 V, 100 C. One hardened partition, `ldpc_part`, with ten 64x28 SRAM
macros of check state and three of channel LLRs, is placed eight times under
the top, `ldpc_top`, which holds the LLR loader, the flag exchange, the
syndrome combiner, the output collector and the register port.

![Routed top: eight partitions in two rows, the top's logic in the north band and the middle channel](doc/images/ldpc_top_route.png)

The picture is drawn by `flow/gds_picture.py` from the merged GDS of run D5: M3 among the cells in light blue, the top's M7 wires in dark blue and the M9 supply straps in orange.

The design is **not signed off**. Both levels are routed to GDS at 943 ps
and have been through a whole sign-off run in both modes at the slow,
typical and fast corners. The partition gives **SIGNOFF PASS** (run R4 on
the frozen RTL). The top's last whole run (D5) failed only its static IR
drop, 3.03% against 2.0% once each partition draws its own measured power;
a denser mesh is in the flow, and its whole run is still to come.

RTL freeze is declared at commit `95b2d8f`. From there, a change of the RTL
needs a reason from a report, a review or a failing test.

## Targets and results

Figures name their run (records in `runs/`) and the commit of the RTL.
The macros' only timing and power view is typical, so every timing, power
and drop figure that involves them is an estimate.

| Target | Limit | Measured | Run, RTL commit |
|---|---|---|---|
| Core clock, every corner | 943 ps | partition setup +37.8 ps, hold +3.4 ps; top setup +93.5 ps, hold +7.1 ps (sign-off, extracted) | partition R4 on `95b2d8f`, top D4 on `f2993a9` |
| Flat timing, both levels | 943 ps | setup +11.6 ps (func, SS), hold +4.9 ps (func, FF); every flag hop positive | D5 on `f2993a9` |
| Register clock, scan shift | 10 ns | met in the shift mode at every corner | R3, D4 |
| LLR input, decoded output, register port | 380 ps, 425 ps, 5 ns | met (sign-off's port budgets) | D4 |
| Block interval | 320 cycles | 320 | sign-off bench, workload run |
| Decode latency, last LLR to first word | 700 cycles | 671 (largest of all blocks; 670 to 673 by design) | sign-off bench, workload run |
| Iterations per block | 6 | 6 | sign-off bench, workload run |
| Partition cells | about 26,000 (limit 52,000) | 36,321 after synthesis, 42,652 placed with hold and clock buffers | R4 |
| Top cells | about 14,000 (limit 28,000) | 4,684 after synthesis, 14,043 placed | D4 |
| Macros | 13 a partition, 104 in all, no 64x256 | 13 a partition, 104; none withdrawn | `make targets` |
| Partition utilization | 50% | 49.7% after routing, with the scan chains ordered by clock leaf | R4 |
| Channels between partitions | 12 um | 11.0 um | D5 |
| SLVT share | 32% of cells | 7.7% partition, 5.7% top | `make targets` |
| Static IR drop | 1.0% partition, 2.0% top | 0.58% partition; top 3.03% with each partition's own power: **missed** (estimates) | R4, D5 |
| DRC and routing | no marker | 0 router violations, deck clean at both levels | R4, D5 |
| Sign-off, every mode and corner | SIGNOFF PASS | partition: SIGNOFF PASS; top: all but ir pass | R4, D5 on `95b2d8f` |

## Status

Closed: specification and review record, reference model and vectors, RTL
of both levels, the self-checking testbench (twelve runs, 100% line and
branch coverage, mutants caught 29 of 30 and 18 of 20), constraints for the
`func` and `shift` modes, both levels through routing and GDS with scan
chains, the partition's views, flat timing, and the project's scan shift,
four-state, slot-window and target checks.

Open, each listed in `signoff/pending` or below:

- Top: static IR drop 3.03% (VDD) and 2.70% (VSS) against 2.0% in run D5.
  The mesh of flow commit `93d7b98` reads 0.97% in the flow's own analysis;
  its whole sign-off run is still to come.
- The generated parity-check matrix has not been compared with the matrix
  that the standard publishes (`doc/plan.rst`, section 12).
- The top's 50 mutants take about 20 minutes and run only with the whole
  sign-off; CI runs the partition's.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL and bench at both levels (coverage, and the partition's mutants), the partition through global placement, equivalence, early sign-off, the floorplan check, the four-state and scan shift simulations and the slot-window check |
| `make signoff` | Both levels to GDS, their whole sign-off, flat timing and the project's own checks (hours; the top's deck alone takes about 70 minutes) |
| `make part-final` / `make top-final` | Synthesis and layout of the partition and of the top to GDS |
| `python3 model/gen_code.py` | Builds and checks the parity-check matrix |
| `python3 model/make_vectors.py` | Writes the test vectors into `tests/cases/` |

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, which also says which tool runs each
step. The build folder `build/` may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification (code, algorithm, schedule, memories, floorplan)
- `doc/interface.rst`: ports, registers, resets and outcomes
- `doc/integration.rst`: outline, pins, supply mesh, clocks, port budgets, scan and power for placing the decoder in the PHY
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the runs table and the records of runs that decided something
