..
   ==========================================================================
   units_u2.rst : cells by unit and kind, synthesis to layout
   ==========================================================================

=============================
Unit Sizes U2 and U3
=============================

1 Runs
======

Run U2 is ``make part-units`` on the RTL of commit ``95b2d8f`` and the flow
of commit ``1c34a8d``, in a build folder of its own given as ``PART``, with
4 threads.
It took 10 s.
Run U3 is ``make top-units``, the target that commit ``0c5e0f1`` adds, on
the same RTL, with the partition as a black box timed by the slow view of
run R4, and took 1 s.
Both keep every module, so they split the cells and area by unit, but they
count more cells than a flat synthesis of the same RTL.
The specification (section 6.3) gives the cells and area of each unit and
the corrected size of the decoder.

2 Partition by Kind
===================

The table below splits U2's cells by kind, counted by cell name in the
report of each module, with clock gates and permutations counted in the
unit that holds them.
AND-OR gates are the AO and OA families, which carry the selects.
Adders are the FA, HA and MAJ cells with the XOR and XNOR gates.
Other gates are AND, OR, NAND, NOR and tie cells.

.. table:: Partition cells by kind, run U2, and the flat netlist of run R4

   ===============================  ======  =====  ======  ======  ======  ==========  ======
   Unit                             Flops   Clock  Adders  AND-OR  Other   Buffers,    Cells
                                            gates                  gates   inverters
   ===============================  ======  =====  ======  ======  ======  ==========  ======
   Posterior arrays                 8,192   256    0       2,304   220     8,221       19,193
   Read network                     0       0      0       5,197   605     80          5,882
   Check-node registers             2,336   4      157     1,105   393     1,825       5,820
   Check units                      0       0      496     1,904   906     1,441       4,747
   Correction units                 0       0      744     937     577     636         2,894
   Write network, landing adders    0       0      516     1,602   70      678         2,866
   Hard decisions and word check    320     4      41      1,395   51      219         2,030
   Load staging                     417     8      25      638     380     75          1,543
   Group pipeline                   163     1      10      84      151     98          507
   Port registers                   159     0      0       64      52      189         464
   Sequencers                       76      0      2       71      88      91          328
   U2, all units                    11,663  273    1,991   15,301  3,493   13,553      46,274
   R4, flat                         11,663  273    1,829   15,165  3,647   3,744       36,321
   ===============================  ======  =====  ======  ======  ======  ==========  ======

The 9,809 buffers and inverters that U2 holds over R4 sit mostly behind the
posterior flops.
Every flop that synthesis may use has only an inverted output, and the kept
``part_post`` must give its ports the true value, so it adds an inverter
to each of its 8,192 flops.
In R4's netlist the posterior flops drive OR-AND and OR gates only
(OA332, OA331, OA22 and others), and no inverter.
The landing adders are the 516 adder cells of the write network, 64 sums
of 8 bits.

3 Top by Kind
=============

The table below splits U3's cells in the same way, with each of the five
synchronizers (two flops and two inverters) counted in the unit that holds
it.

.. table:: Top cells by kind, run U3, and the flat netlist of run D4

   ===============================  ======  =====  ======  ======  ======  ==========  ======
   Unit                             Flops   Clock  Adders  AND-OR  Other   Buffers,    Cells
                                            gates                  gates   inverters
   ===============================  ======  =====  ======  ======  ======  ==========  ======
   Partition port registers         880     16     0       0       430     634         1,960
   Flag exchange                    640     0      256     0       198     446         1,540
   Core status and crossing         150     4      1       68      128     130         481
   Iteration control                69      0      3       94      94      104         364
   Register port                    122     1      1       52      95      76          347
   LLR loader                       75      1      0       29      55      72          232
   Hard-decision collector          41      0      0       0       107     41          189
   Syndrome combiner                3       0      64      3       11      15          96
   Reset synchronizers              4       0      0       0       2       9           15
   U3, all units                    1,984   22     325     246     1,120   1,527       5,224
   D4, flat                         1,984   22     325     374     664     1,315       4,684
   ===============================  ======  =====  ======  ======  ======  ==========  ======

4 Synthesis to Layout
=====================

The table below accounts for the cells that the layout flow added and
removed in runs R4 and D4.
They were counted in each run's final DEF by the names that the flow gives
new cells (``hold``, ``clkbuf``, ``reg_clk_delay``, ``rebuffer``,
``load_slew``, ``max_length``, ``input``, ``output``, ``remap``).
The placed cells are the sign-off's figure of each run, which leaves out
filler, taps, end caps, macros and partitions.

.. table:: Cells from synthesis to the routed layout

   ======================================  ========  ========
   Item                                    R4        D4
   ======================================  ========  ========
   Synthesized cells                       36,321    4,684
   Removed or remapped by repair           -1,565    -113
   Gates of timing repair                  1,417     146
   Repair buffers                          2,258     5,724
   Port buffers                            203       210
   Clock tree buffers                      1,629     303
   Hold buffers                            2,338     3,067
   Tie cells added                         51        22
   Placed cells                            42,652    14,043
   Taps and end caps, not counted          2,090     1,644
   Filler, not counted                     294,629   587,985
   ======================================  ========  ========

The scan swap replaces each of the 11,663 flops of R4 and the 1,984 of D4
by a scan flop one for one.
D4's clock tree buffers include the 16 of the ``reg_clk`` delay chain.
R4's 2,338 hold buffers agree with its record.

5 Not Checked
=============

The flat netlists name only their flops and clock gates by module, so the
split by unit is that of U2 and U3, not of R4's and D4's netlists.
Flops and clock gates agree by unit between the two.
The kinds of sections 2 to 4 were counted by cell and instance name outside
the flow, which has no report of them.
D4's netlist is of RTL ``f2993a9``, which differs from ``95b2d8f`` only in
the arming of the assertions.
