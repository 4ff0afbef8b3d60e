..
   ==========================================================================
   eco1.rst : plan of ECO 1, the iteration-sum register
   ==========================================================================

===========================================
ECO 1: Iteration-Sum Register (Release 1.1)
===========================================

1 Change
========

ECO 1 adds the read-only register ITERS at address 0x05, the first free
address of the register map (interface document, section 4.2).
Its one field SUM (bits 31:0) is the sum, modulo 2^32, of the iteration
count of every block delivered since the core reset.
It counts the blocks that BLOCKS.DONE counts, each with the value that
LAST.ITER shows for it, so the PHY's firmware can form the mean number of
iterations per block from ITERS and BLOCKS.DONE.

ITERS follows the rules of BLOCKS.
It is updated once per block, at most 150 cycles after the block's last
decoded word, and its copy in the register domain is renewed at most 40
reg_clk cycles after a change in the core.
A read returns one consistent value, the reset value is 0, and it reads 0
while the core is in reset.
No port, pin, partition, port budget, existing register or field changes.

The change is made as an ECO on the routed top of release 1.0, so that
``make signoff`` still rebuilds release 1.0 exactly.
The RTL and testbench of release 1.0 stay as they are, and the changes are
patches in ``eco/`` that make applies to a copy.

2 Logic
=======

The change touches three RTL files of the top.

.. table:: RTL changes

   ==================  ============================================================
   File                Change
   ==================  ============================================================
   ``top_status.sv``   32-bit register ``iter_sum``, reset to 0 with the counters,
                       adds ``block_iter`` on the clock of ``u_block_gate``, in the
                       same edge at which ``done`` counts the block
   ``top_status.sv``   The transfer word ``reply_status`` grows from 69 to 101 bits,
                       with ``iter_sum`` in bits 100:69
   ``top_regs.sv``     The status copy ``status`` grows to 101 bits; address 0x05
                       reads ``status[100:69]``
   ``ldpc_top.sv``     The transfer word between the two units is 101 bits wide
   ==================  ============================================================

``iter_sum`` shares the enable of ``done`` (the registered ``update``), so
both change in the same core cycle and travel in the same transfer word.
The new registers are 32 of ``iter_sum``, 32 bits of ``reply_status`` and
32 bits of ``status``: 64 on ``clk`` and 32 on ``reg_clk``.
The read data register ``reg_rdata`` keeps its 32 flops, and its input
logic gains the sixth address.

The firmware pairs ITERS with BLOCKS.DONE by reading BLOCKS, then ITERS,
then BLOCKS again.
When the two BLOCKS reads agree, the ITERS read comes from a copy with the
same DONE, because both fields change in the same core cycle and are copied
in one transfer word.
The mean over an interval is the difference of two such ITERS values over
the difference of their DONE values, modulo 2^32 and 2^16.
Fewer than 65,536 blocks may pass between the two samples, because DONE
wraps after that many, so at one block every 320 cycles (301.8 ns) the
samples must be less than 19.7 ms apart.
ITERS itself wraps no sooner than after 2^32 / 6 blocks (216 s), far later than DONE.

3 Crossing
==========

The sum crosses to the register domain in the existing transfer word of
the toggle handshake (specification, section 8).
The core loads ``reply_status`` only in the cycle in which it takes a
request, and flips ``reply_toggle`` in the same cycle.
The register domain copies the word only when the synchronized toggle
completes the transfer, two or three reg_clk cycles later, so every bit,
the new ones included, is stable when it is sampled.
The constraints bound every path from ``clk`` to ``reg_clk`` to one core
cycle, so the new bits are bounded like the old ones.
The sign-off's crossing scheme for ``u_status.reply_status`` (qualified
by the synchronized toggle) names the register as a whole, and so covers
the new bits.

A core reset clears ``iter_sum`` with ``done``.
The register domain clears its whole copy when it sees the core in reset,
so ITERS reads 0 from 10 reg_clk cycles after the reset begins until the
first transfer after the reset, exactly as BLOCKS does.

4 Timing
========

``iter_sum`` adds a 3-bit value to a 32-bit sum in one core cycle.
At the slow corner a ripple carry over 32 bits would take about 600 ps of
the 943 ps, so synthesis is left to choose a faster adder under the
functional constraints, as for the 16-bit counters.
``block_iter`` and ``update`` come from registers in the band, 10 to
20 um away, so the adder's input wires add at most 20 ps.
The crossing paths are bounded to 943 ps with no hold check, and the new
read multiplexer input sits on reg_clk paths with a 10 ns period.
The ECO is expected to close without setup repair, and hold repair is
expected only on the new scan links.

5 Scan
======

Every new register is a scan flop, like the rest of the design.
The 64 core registers join chain 48 or chain 49, whichever passes
nearest to them, as one segment inserted at the link of that chain
closest to their centre.
The 32 register-domain registers join chain 50 in the same way.
The segment is ordered by location.
No chain ends on a synchronizer's first stage, because the segment is
inserted inside a chain.

.. table:: Chain lengths

   =======  ========  ===========  ===========
   Chain    Clock     Release 1.0  Release 1.1
   =======  ========  ===========  ===========
   48, 49   clk       930, 930     994 on one of them, 930 on the other
   50       reg_clk   124          156
   =======  ========  ===========  ===========

The scan shift simulation runs through all 51 chains of the ECO's top,
with the chain lengths traced from its netlist.

6 Clock Tree
============

Each new register takes its clock from a leaf of the tree that its gate
already drives.
A leaf buffer may drive 4.5 flops for each unit of its drive strength: 36
on a BUFx8 and 18 on a BUFx4.
The table below gives the leaves of release 1.0 and the room that this
rule leaves on them.

.. table:: Clock leaves of the new registers in release 1.0

   ===========================  =======================  ==================  =====  =========
   Gate                         Leaf buffers             Flops on them       Room   New flops
   ===========================  =======================  ==================  =====  =========
   ``u_status.u_block_gate``    BUFx8, BUFx8             18, 19              35     32
   ``u_status.u_reply_gate``    BUFx8, BUFx4, BUFx8,     24, 12, 22, 11      39     32
                                BUFx4
   ``u_regs.u_copy_gate``       six BUFx8                12, 12, 12, 12,     147    32
                                                         11, 10
   ===========================  =======================  ==================  =====  =========

Each new flop connects to the nearest leaf of its gate with room.
No tree cell is added, removed, moved or resized, so the frozen clock tree
differs from release 1.0 only in these 96 sinks.
The added load slows the touched leaves, and so moves the clock of the old
flops on them as well as of the new ones.
The ECO therefore times every path at both repair corners in both modes
after the edit, not only the new ones, and hold buffers may be added on
any path into a new cell.
The sign-off's clock, setup and hold checks judge the result.

7 Placement
===========

The status and register logic (``u_status``, ``u_regs``) lies in the band
between x = 297 and 318 um and y = 265 and 286 um.
In the surrounding box from x = 290 to 325 um and y = 262 to 286 um
(840 um2) standard cells take 336 um2, so about 500 um2 is free.
Each new cell is put at the centre of the cells it shares a net with, and
then legalized with every cell of release 1.0 locked, so only new cells
move.
The roughly 400 new cells take about 60 um2, which brings the box to 47%.
Filler cells are removed from the whole die first and placed again after
routing.
The sign-off's placement comparison leaves filler cells out.

8 Routing and Removed Cells
===========================

Only new nets and nets whose pins changed are routed anew, by an
incremental global route and a detailed route.
The supply layers M8 and M9 are not touched.

The logic in front of ``reg_rdata`` is replaced by the patched synthesis's
cone.
Old cells of that cone that then drive nothing are removed, and the ECO's
record lists them.
No other cell of release 1.0 is removed or moved.

9 Frozen Items and Goals
========================

The ECO's sign-off configuration compares its layout with the routed top
of release 1.0, as make rebuilds it.

.. table:: Frozen items

   ============  ===============================================================
   Item          Exception
   ============  ===============================================================
   Ports, pins   None
   Pin order     None
   Outline       None
   Placement     The removed cells of the old read multiplexer
   Clock tree    The 96 new sinks
   M8, V8, M9    None
   ============  ===============================================================

The goals below follow from sections 2 to 8.

.. table:: ECO goals

   ===============  =====  =====  ==================================================
   Figure           Min    Max    Derivation
   ===============  =====  =====  ==================================================
   cells_added      96     800    96 new flops, a 32-bit adder of about 80 cells,
                                  64 reset gates, about 150 read-multiplexer cells,
                                  and hold buffers on the new scan links
   cells_removed    0      150    The old read multiplexer, about 100 cells
   cells_moved      0      0      Every old cell is locked
   nets_rerouted    1      1500   About 500 new or changed nets and neighbours
                                  that the detailed router rips up
   ===============  =====  =====  ==================================================

10 Verification
===============

The patched testbench checks ITERS against the model's iteration counts:
its reset value in the registers run, and its value after every block of
the workload run and of the converge run, in which blocks stop early and
the counts differ from block to block.
The core reset run resets the core in mid-traffic and checks that ITERS
reads 0, counts again from the next delivered block, and that a read in
the first reg_clk cycle after the reset ends returns exactly 0, as BLOCKS
does.
The sign-off of the ECO's top runs the bench, mutants, equivalence with
the patched synthesis, crossings, timing in both modes at every corner,
the layout and the decks.
Flat timing, the scan shift simulation, the four-state simulation and the
target checks run on the ECO's top.
