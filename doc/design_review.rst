..
   ==========================================================================
   design_review.rst : faults found in the plan and where they are covered
   ==========================================================================

=====================
Design Review Record
=====================

1 Scope
=======

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan.
Each finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it.
Rows DR-1 to DR-12 come from that review.
Rows RC-1 to RC-4 come from a second reading of the plan.
Rows PF-n are faults found during the project's own work, and rows AR-n come
from the review of the architecture changes in this specification.
Rows EC-1 to EC-6 come from the review of the plan of ECO 1 (the register
ITERS of release 1.1), read by a reviewer who had only the change request
and that plan, before its RTL patch was written.
Rows GR-1 to GR-8 come from the review of the plan of the 1.15 GHz grade
(release 1.2), read by a reviewer who had only the request, the plan and
the timing reports that the plan cites, after the first build of the
grade (run K1).
Rows TB-1 to TB-9 come from the review of the testbench change of release
1.3 (reads around a core reset and writes to read-only and unlisted
addresses), read by a reviewer who had only the interface document and
the change, after it was written and before the clean run.
Rows TB-10 to TB-21 come from the review of the testbench change of
release 1.4 (the register port at the edges of both resets), read by a
reviewer who had only the interface document and the change.
The review of ECO 2's plan is in that plan's own record (rows EC2-1 to
EC2-8).

2 Findings
==========

The table lists every finding with its disposition.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The next posterior cannot start from LLRs swept four a cycle: the
       first layer of a pass lands on all 256 columns by about cycle 22,
       while LLR word 63 is read only at cycle 63.
     - Serious
     - The posterior is built by delta update (specification 3.3): the
       first landing of a pass writes P_old + delta, so the LLR is carried
       in P_old and is read from its buffer only at the sweep.
     - Bit-exact comparison of every word with the model in every bench
       run; assertion of six landings per column per pass in the
       partition.
   * - DR-2
     - With every partition port registered on both sides, a flag passes
       five registers and the correction pairs it with the next group.
     - Serious
     - The ``xchg_`` ports are registered in the partition only; the
       exchange's registers are the top side (specification 4.4).
     - Assertion on the flag latency at the top; flat timing of each flag
       hop (run F5: every hop positive, worst 206.5 ps of setup at SS).
   * - DR-3
     - At the 320-cycle limit the slot's next window opens before the last
       groups land, and a sweep into a fixed array overwrites the result.
     - Serious
     - Each slot keeps a result-array bit, the next block sweeps into the
       other array, and the hard decisions are taken at S + 648, after
       the last landing (specification 4.6).
     - Bench runs workload and converge at exactly 320 cycles a block,
       both slots.
   * - DR-4
     - Early stop after pass 2 or later can deliver a word that the next
       pass has partly overwritten before the verdict arrives.
     - Serious
     - The verdict reaches the partition at tau' + 3 and the first
       landing of the next pass is at tau' + 7; a stop suppresses every
       landing, and the hard decisions come from the array that passed.
     - Bench run converge: blocks that first pass at each pass from 1 to
       6, every word compared and checked.
   * - DR-5
     - The verdict of a block's sixth pass arrives after its window and
       would gate the slot's next block.
     - Serious
     - Pass 6's verdict sets nothing, stops carry the block's tag, and the
       gate is cleared at every start.
     - Bench run converge: the pass-6 block is followed at the 320-cycle
       limit by blocks in both slots.
   * - DR-6
     - A fixed 320-cycle slot schedule against a 339-cycle frame makes a
       block wait up to 319 cycles, so latency reaches about 984 cycles.
     - Serious
     - A window opens at the slot's first phase after the buffer is full
       (specification 4.7).
     - Latency measured for every block in the runs at 320 and 339 cycles.
   * - DR-7
     - A reversed group order at the iteration boundary reads group 23
       again before its write-back.
     - Serious
     - The shared layer keeps its group order; every group is read again
       16 cycles later, with write and landing done within 8.
     - Assertion in the partition that no store word or posterior bank is
       read while its previous write is in flight.
   * - DR-8
     - The partition does not fit 26,000 cells if the networks are general.
     - Serious
     - The storage order of specification 2.3 makes every network a bank
       select and a 4-bit XOR permutation.
     - Cell count of the first synthesis, recorded in the run records.
   * - DR-9
     - The IR split assumed 0.4 mW a macro, but the sign-off adds it to the
       Liberty view's power.
     - Serious
     - The split of 1.0% and 2.0% stands; idle LLR buffers are not enabled.
     - Sign-off ir check at both levels: 0.58% in the partition (run
       R3S) and 0.35% at the top (run D4), estimates on the typical-only
       macro view.
   * - DR-10
     - About 9,600 flops overflow four chains of 2,500.
     - Minor
     - Six chains of at most 2,000 flops a partition.
     - Scan shift simulation of every chain (``make scan-sim``: six chains
       of 1,943 and 1,944 flops).
   * - DR-11
     - A boundary register on ``scan_en`` would alternate the partition's
       chains between shift and capture.
     - Minor
     - ``scan_en`` is a buffered net with no register.
     - Scan shift simulation (``make scan-sim``), and the sign-off's
       shift mode.
   * - DR-12
     - At 12 rows a cycle a block gets four iterations, not five.
     - Minor
     - 16 rows a cycle is the only size in range that fits the schedule
       (specification 6.3).
     - Sizing record of the first synthesis.
   * - RC-1
     - Ordering the 64 columns of a block by the element's binary value,
       where the standard orders them by power of alpha, passes every
       listed check of the generator and every simulation, but decodes a
       different code from the link partner's.
     - Serious
     - Not fixed. Codewords derived from the standard's published matrix
       are needed to show it, and no copy of that matrix is on the
       machine. The open point is listed in the specification (section
       12) and in the sign-off's pending list.
     - None yet.
   * - RC-2
     - A block that starts directly after the previous block's last beat
       loads into the LLR buffer that an older block's last pass is still
       reading.
     - Serious
     - With delta update a buffer is read only by its block's sweep, which
       ends 66 cycles after the block's start.
     - Bench run backtoback: first beats directly after the previous last
       beat, last beats 320 apart, all three buffers.
   * - RC-3
     - The status of a block that runs six iterations describes the word
       after five, not the word delivered.
     - Serious
     - The partitions check the delivered word in the hard-decision
       register, and the status comes from that check (specification 4.6).
     - Bench run sixth: blocks whose delivered word passes only after the
       sixth iteration.
   * - RC-4
     - It is unclear whether the register port answers while only the core
       is in reset; one reading hangs the PHY's start-up.
     - Serious
     - Only ``reg_rst_n`` withholds ``reg_ack``; a CTRL write during a core
       reset is kept and applied at the next block start, and status reads
       return reset values (interface document, section 5).
     - Bench runs registers and core_reset.
   * - AR-1
     - At exactly 320 cycles a block, a slot's next block starts at S + 640
       while the old block's groups 142 and 143 are still in the pipeline
       (landings at S + 643 and S + 647, hard-decision load at S + 648);
       per-slot T, OFFSET, pass-1 flag, stop gate or result bit taken from
       the new start corrupt the old block's last word.
     - Serious
     - Every group carries its own controls from its store read; the stop
       gate and the result bit are kept for each tag, and the top keeps
       ITER and STOPPED for each tag (specification 4.2).
     - Bench runs workload and converge at exactly 320 cycles, with the
       params run changing CTRL between blocks.
   * - AR-2
     - The flag-path table put the new check state in a register at t + 4,
       which is phase 3 for slot A, where slot B writes.
     - Minor
     - The write data is driven combinationally in t + 3 (tau + 6); the
       register at t + 4 holds only the deltas (specification 4.4).
     - Every bench run (a lost write changes R_old and the decoded words).
   * - AR-3
     - The requirements describe a valid-only stream, and a PCS without a
       first-beat signal would never start a block.
     - Minor
     - No change: the plan's port table names ``llr_first`` and
       ``dec_first``; valid-only means no ready signal, which the interface
       document now states.
     - Pin-order table, which lists both.
   * - AR-4
     - At 12 rows a cycle the schedule gives four iterations, not the five
       that the requirements state.
     - Minor
     - No change: 16 rows a cycle is built; the specification (6.3)
       records the figure.
     - Sizing record of the first synthesis.
   * - AR-5
     - LAST was given two values after a register reset, and CTRL during a
       register reset, a request at the reset edge and DROPS had no
       stated timing.
     - Minor
     - The interface document now states CORE_RESET as a live bit, the
       blocks that use CTRL after a register reset, the outcome edge by
       edge, and a 10-cycle bound for DROPS.
     - Bench runs reg_reset and registers.
   * - AR-6
     - A status transfer in flight when the core reset begins could renew a
       copy after it was cleared.
     - Minor
     - The register domain holds its copies clear while it sees the core
       in reset.
     - Bench run core_reset.
   * - AR-7
     - The hard-decision hold time (317, not 320 cycles), the re-read gap
       (16 cycles only at the shared layer) and the staging gap (57 beats)
       were misstated, and the typical-only macro figures were not marked
       as estimates; the band's power grid was not given.
     - Minor
     - Corrected in the specification.
     - Not applicable.
   * - PF-1
     - With T and OFFSET held per slot, a start at S + 640 overwrote them
       before the old block's last checks and corrections.
     - Serious
     - T and OFFSET travel with each group (the fix of AR-1), found by the
       partition's own smoke test before the review reported AR-1.
     - Bench runs params and workload at 320 cycles a block.
   * - PF-2
     - The top's scan chain 48 ended on the first stage of a synchronizer,
       which the sign-off's crossings check fails.
     - Minor
     - The top's stitching keeps synchronizer stages inside chains.
     - Sign-off crossings check of the top.
   * - PF-3
     - The equivalence reference of the partition held an x from a table
       read that its range check could not bound, which weakened the proof.
     - Minor
     - The constant table is indexed by block and partition separately.
     - Equivalence step in CI, with no x in the reference's findings.
   * - PF-4
     - In the gate-level runs from random and all-ones states, RTL
       assertions fired before the reset synchronizer had reset the core.
     - Minor
     - Assertions are armed by a pattern register that only a reset loads;
       the collector counts its run instead of looking back 64 cycles.
     - Sign-off gatesim check of the partition.
   * - PF-5
     - In release 1.1's registers run, the write of 0 to ITERS comes while
       CTRL holds 0x120, so it differs from CTRL in only two field bits;
       seen while the testbench change of release 1.3 was written.
     - Weakness
     - Release 1.4: release 1.1's bench writes CTRL's complement in every field
       bit to ITERS.
     - registers run (run N7); fault iters_writes_stop_en.
   * - PF-6
     - A core reset of one clk cycle during a block's output stopped every
       run with assertions on: the collector's a_run_length judged the
       fall of dec_valid that the reset made, in the first cycle after
       it, with its word count cleared.
     - Serious
     - The collector's assertions that look back a cycle judge only a
       cycle whose previous cycle was out of reset
       (eco/assertions_rtl.patch, on every release's RTL).
     - output_reset run at both periods on every release's RTL (run C11);
       bench fault assertions_unmended.
   * - EC-1
     - Filler cells are removed over the whole die and placed again, so a
       comparison that counts them would see hundreds of removed cells
       against a bound of 150.
     - Serious
     - A trial of the frozen check showed that its placement comparison
       leaves filler cells out; the plan now says so.
     - Sign-off frozen check of the ECO's top, with cells_removed as a
       goal; passes in run C6 (75 removed).
   * - EC-2
     - The room on the clock leaves depends on their buffer sizes, which
       the plan did not give; with a BUFx4 leaf under the block gate the
       32 new flops would not fit.
     - Moderate
     - The plan gives each leaf's buffer and room (35, 39 and 147 for 32
       flops each); the layout script stops if a register finds no leaf
       with room.
     - The ECO's report of new clock sinks; sign-off clocks check; passes
       in run C6.
   * - EC-3
     - Nearly doubling the load of the block gate's leaves moves the clock
       of the old DONE, FAILED and LAST flops too, which the skew argument
       left out.
     - Moderate
     - The ECO times every path at both repair corners in both modes after
       the edit and may add hold buffers on any path into a new cell.
     - Sign-off slack and clocks checks of the ECO's top in every mode and
       corner; flat timing; both pass in run C6 (hold +7.2 ps at FF).
   * - EC-4
     - The mean formed from ITERS and DONE is wrong once 65,536 blocks
       pass between two samples, because DONE wraps.
     - Moderate
     - The interface document limits the samples to less than 19.7 ms
       apart.
     - Not testable at the ports in a bench run; stated in the interface
       document, section 4.2.
   * - EC-5
     - The free area of the placement region was overstated.
     - Minor
     - Recomputed in the plan from the layout (336 of 840 um2 used).
     - Not applicable.
   * - EC-6
     - A check that the first read after a core reset returns "a value the
       rules allow" passes a stale value; the rules allow only 0.
     - Minor
     - The bench expects exactly 0 in ITERS and BLOCKS in that cycle.
     - Bench run core_reset of the ECO's configuration; passes in run C6,
       and fails on the planted fault eco1_sum_kept_in_reset, at its read in the fifth cycle after the reset.
   * - GR-1
     - The flat timing ran on ideal clocks: its copy of the constraints
       replaced the budget helper, which had propagated the clocks, so the
       flag path read -26.0 ps flat against -55.8 ps with the trees, and
       every flat figure since release 1.0 was ideal.
     - Serious
     - The flat timing propagates both clocks through the routed trees of
       the top and of each partition, and stops if a clock is ideal.
       Release 1.1 now reads +4.7 ps of setup and +4.6 ps of hold flat
       (was +48.0 and +14.9), and the grade's plan takes its hop margins
       from the propagated run.
     - Flat timing in make signoff on every top; run M3 repeated, and the
       grade's top passes in run K8.
   * - GR-2
     - The plan's wording held the top's pins to their layer, shape and
       order only, which a pin moved along its edge would pass.
     - Serious
     - The check compares each signal pin's placed rectangle, so its
       place, layer and shape; the plan's wording is corrected. The
       supply pins are not compared, because one grid script draws them
       on the same outline.
     - Target dropin_top fails on run K1's top (128 pins moved) and on
       the fault pins_moved of targets-faults; passes in run K8.
   * - GR-3
     - The placement target stayed at release 1.1's -47 ps, while the
       clock tree step cost 46 ps in the partition and 61 ps at the top.
     - Moderate
     - Every idea of the grade was judged at the tree and global route
       stages and on the routed, extracted layout; the placement target
       stays a line of the placement report.
     - Runs K2 to K8 (runs/grade_1150.rst).
   * - GR-4
     - The top's minimum-period check reads the partition's view, which
       carries the flow's timing of the partition (-55.8 ps), not the
       sign-off's (-36.2 ps).
     - Moderate
     - The grade's partition must have positive flow slack at every
       corner (+37.6 ps at SS in run K8), since its views are written
       from it.
     - Sign-off slack check of the grade's top, minimum period included;
       passes in runs K8S and C8H.
   * - GR-5
     - The scan outputs got half the period outside at both levels, so
       the top's wires had no share, and the flow and the sign-off counted
       the top's budgets from registers 109 ps apart at SS.
     - Moderate
     - The grade's partition leaves 75% outside its scan outputs, and the
       grade's top picks its budget registers at the slow corner alone
       for the routed repair and the flat timing, as the sign-off does.
     - Flat timing of the grade's top (+29.3 ps at SS in run K8) and its
       sign-off slack check (runs K8S and C8H).
   * - GR-6
     - Paths into and out of the store macros are timed with a
       typical-only view, and the partition's worst hold at FF is one of
       them.
     - Moderate
     - None beyond the constraints' 10% derates of the macro's delays;
       no other view exists. Every macro figure is marked as an estimate.
     - Not covered; listed as open in the grade's record.
   * - GR-7
     - The reset bounds count from the reference register's latency and
       lose 74 ps at 869 ps; reg_rst_n is bounded by the core period.
     - Minor
     - Kept: the locked limits bound the longest maximum delay to the
       core period, and both paths pass.
     - Sign-off slack check of the grade's top (runs K8S and C8H).
   * - GR-8
     - A tighter skew bound on the gated branches can recover at most
       about 23 ps, not the 53 ps that the plan counted.
     - Minor
     - The plan gives the bound; the grade does not change the tree.
     - Not applicable.
   * - TB-1
     - Each reset began only once the status copies were seen off zero,
       while block 3 had been sent before that, so on a design with slower
       copies that still meets the update times the reset could fall in
       or after block 3's output and fail the bench.
     - Defect
     - Block 3 is sent only after the copies are seen, so the reset falls
       in its decode by construction.
     - core_reset run in every top configuration (run B2).
   * - TB-2
     - The reads inside the reset always went BLOCKS, DROPS, LAST (and
       ITERS), so only BLOCKS was read at the start of the window and a
       copy that cleared 2 to 6 register cycles late passed.
     - Weakness
     - Release 1.4: each register is read first in each of the three renewal
       phases, at both parities, and the bench fails itself unless every
       register is read in every register cycle of the first 10 after
       edge e in every phase.
     - core_reset run at 943 and 869 ps (run N7); bench faults bench_one_parity
       and bench_parity_by_phase.
   * - TB-3
     - Before each reset LAST holds 0x12 and BLOCKS.FAILED is 0 in three
       of the four rounds, so ITER[0], ITER[2] and both FAILED bits are
       never shown to clear.
     - Weakness
     - Release 1.4: before some reset every LAST field and BLOCKS.FAILED is off
       zero, and the bench fails itself otherwise.
     - core_reset run (run N7); bench fault bench_one_block.
   * - TB-4
     - The reset values are now due 10 register cycles after the reset
       begins instead of two core cycles and 12 register cycles.
     - Note
     - A sharpening that matches the interface document, section 5, under
       either reading of when the reset begins.
     - Bench runs at 943 and 869 ps (run B2).
   * - TB-5
     - The first read inside the reset relied on the stimulus to fall
       after the window opens, unchecked; the interface document does not
       say which edge begins the core reset.
     - Note
     - Release 1.4: the interface document counts the 10 register cycles from
       clk edge e, at which rst_n is first sampled low (section 5.1),
       and the bench reads in every register cycle from e and fails
       itself if e is not where it placed it.
     - core_reset run (run N7); bench fault bench_reset_edge_late.
   * - TB-6
     - No register access is in flight when a core reset begins, in the
       new part or the old (interface document, section 6).
     - Note
     - Release 1.4: a status read and a CTRL write in flight when a core reset
       begins, a read sampled at edge e of a register reset and a write
       held from e + 2 are checked against sections 5.1, 5.2 and 6.
     - core_reset, registers and reg_reset runs (run N7); faults
       eco2_read_data_on_core_reset, eco2_ctrl_reset_by_core_reset,
       register_reset_early, eco2_write_dropped_after_register_reset.
   * - TB-7
     - In release 1.0's registers run the new writes to unlisted addresses
       carried 0, as the old ones did, since the complement of CTRL's
       fields masked to them is 0.
     - Weakness
     - They carry the complement of CTRL, 0xFFFFFC0E.
     - registers run and the fault regs_last_writes_ctrl (run B2).
   * - TB-8
     - The interface document gives no minimum length of a core reset for
       the counters to read 0 after it.
     - Note
     - Release 1.4: the interface document sets a minimum core reset of 3
       reg_clk cycles and gives the outcome of shorter ones; the bench
       reads after resets of exactly the minimum and after resets of one
       core cycle to just under the minimum.
     - core_reset run (run N7); faults core_reset_early,
       eco2_core_reset_cleared_late1, eco2_counts_kept_in_short_reset.
   * - TB-9
     - Release 1.0's bench on release 1.0's RTL at 869 ps fails the
       core_reset run: LAST reads 0 about three register cycles into the
       first reset, before the 10-cycle point, where a renewal copied the
       core's cleared fields before CORE_RESET was set. The committed
       bench fails the same way, and release 1.1's RTL has the same
       mechanism, which no read of its bench meets.
     - Note
     - Repaired by ECO 2 in release 1.4 on release 1.1's top and the 1.15 GHz
       grade's top (doc/eco2.rst). Release 1.0's top, release 1.1's top
       and the grade's top without ECO 2 keep their layouts; the miss is
       listed in the sign-off's pending file as their erratum.
     - core_reset run at both periods on every RTL set (run N7); fault
       eco2_reply_cleared_in_reset.
   * - TB-10
     - CORE_RESET was accepted up to 4 register cycles after the core left
       reset, and the first read that had to show 0 came 5 to 6 cycles
       after it, so CORE_RESET cleared one or two cycles late passed.
     - Serious
     - LAST may read 0x100 only in reads sampled up to 3 register cycles after
       f + 1, and the minimum-length rounds read LAST in cycles 2 to 5.
     - core_reset run (run N7); fault eco2_core_reset_cleared_late1.
   * - TB-11
     - After a register reset that ends after a core reset, LAST was accepted
       at 0x100 in all 8 cycles read, where the document allows 3.
     - Minor
     - 0x100 is accepted only in reads requested up to cycle 3.
     - reg_reset run (run N7); fault eco2_core_reset_held_after_register_reset.
   * - TB-12
     - Phases 0 and 2 had the same parity, so each register was read in only
       half the window's cycles in each phase, and the coverage self-
       check tested only the union over registers.
     - Minor
     - Every (first register, phase) runs at both parities, and the self-check
       covers register, phase and cycle.
     - core_reset run (run N7); bench fault bench_parity_by_phase.
   * - TB-13
     - The registers run had moved from the params set, whose CTRL differs from
       the reset value in every field, to the tune set, so a STOP_EN
       written in a core reset that never reached the core passed.
     - Minor
     - A params CTRL is also written inside a second core reset and four params
       blocks follow.
     - registers run (run N7); fault eco2_stop_en_not_sent.
   * - TB-14
     - The set of renewed copies accepted after a register reset includes
       values out of date well before it, and no status event falls near
       those resets, so a copy kept stale through the reset cannot fail.
     - Minor
     - None yet: it needs a block truncated inside a register reset and a bound
       from the core's update time. Listed.
     - Not covered.
   * - TB-15
     - bench-periods ran no test and passed when the design's test list could
       not be read.
     - Minor
     - It fails unless the design lists exactly the 12 tests.
     - Make step on a missing design and on a one-test list (run N7).
   * - TB-16
     - Most planted faults ran at 943 ps only, release 1.0's bench had none,
       and some expected messages matched any failure.
     - Minor
     - Every fault runs at both periods, two coverage faults run in release
       1.0's bench too, and each pattern names its check. A message can
       still be pushed past the 40 failures that the bench prints in
       eco2_read_data_on_core_reset.
     - bench-faults, 56 runs (run N7).
   * - TB-17
     - The minimum-length rounds did not check that their first read lands in
       the first register cycle after the reset, as release 1.3 did.
     - Minor
     - The first read must be sampled at the end of cycle 1 (cycle 2 in one
       round), counted from clk edge f + 1.
     - core_reset run (run N7); bench fault bench_minimum_read_late.
   * - TB-18
     - After a short reset the renewal limit is 42 register cycles, against the
       document's 40.
     - Note
     - Kept as release 1.3 had it, and stated in the run record as 2 cycles
       looser.
     - Not covered for the 2 cycles.
   * - TB-19
     - The value before a core reset is taken from the bench's status model
       since the last read, not from the copy at edge e, and the old
       value is accepted one cycle past the 10-cycle window, as in
       release 1.3.
     - Note
     - None.
     - Not covered.
   * - TB-20
     - LAST with CORE_RESET set beside other fields was accepted from edge e of
       a register reset to f + 4, which release 1.3 refused.
     - Note
     - Accepted only from f + 1 to f + 4, as section 5.2 allows; no fault shows
       CORE_RESET beside renewed fields.
     - reg_reset run (run N7).
   * - TB-21
     - At one step of the change the monitor accepted any status value around
       short core resets, which release 1.3 checked.
     - Note
     - Release 1.3's check was restored before the change was merged.
     - core_reset run (runs N6 and N7).
