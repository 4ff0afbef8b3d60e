..
   ==========================================================================
   plan.rst : Congaree-LDPC decoder specification
   ==========================================================================

===================================
Congaree-LDPC Decoder Specification
===================================

1 Design
========

Congaree-LDPC is one of the eight decoders of an octal-port 10GBASE-T PHY.
It decodes the (2048,1723) LDPC code of 10GBASE-T (IEEE 802.3, Clause 55)
with split-row threshold min-sum, one 2,048-bit block every 320 core cycles,
six iterations per block.
The core clock is 943 ps (1.06 GHz) at the SS corner (0.63 V, 100 C) of the
ASAP7 kit.

The decoder is one hardened partition, ``ldpc_part``, placed eight times as
``u_part0`` to ``u_part7`` inside the top level ``ldpc_top``.
The top holds the LLR loader, the flag exchange, the syndrome combiner, the
hard-decision collector, iteration control and the register port.
Each partition stores its check state in ten ``fakeram7_64x28`` macros and
its channel LLRs in three more.
No netlist at any level contains the withdrawn 64x256 macro.

The ports and registers are specified in the interface document
(``doc/interface.rst``).
This document gives the code, the algorithm, the schedule, the memory map,
clocking, floorplan and power grid.

2 Code
======

2.1 Construction
----------------

The parity-check matrix H has 384 rows and 2,048 columns.
It is an array of 6 x 32 sub-matrices of 64 x 64, each a permutation matrix,
so every row has weight 32 and every column weight 6.
It is built from the two-information-symbol Reed-Solomon construction that
the standard refers to (the (32,2,31) RS code over GF(2^6)).
The construction needs the choices in the table below.

.. table:: Construction choices

   ==================  =====================================================
   Item                Choice
   ==================  =====================================================
   Field               GF(64) with p(x) = x^6 + x + 1, alpha = x
   Element encoding    6-bit polynomial basis, bit k is the coefficient of x^k
   Column block j      Evaluation point x_j = alpha^j, j = 0 to 31
   Layer i (coset)     a_0 = 0, a_i = alpha^(i-1) for i = 1 to 5
   Row (i, beta)       Row 64 i + beta, beta a field element by its 6-bit code
   Column position     Position 0 is the element 0, position e+1 is alpha^e
   Entry               H[64 i + beta][64 j + k] = 1 when a_i + beta x_j is
                       the element at position k
   ==================  =====================================================

Two rows of different layers, or of one layer, meet in at most one column,
because two distinct lines a + beta x agree in at most one point.
H therefore has no 4-cycles.

The generator ``model/gen_code.py`` builds H and checks row weight 32, column
weight 6, the permutation structure of every sub-matrix, GF(2) rank 325
(so the code has 2,048 - 325 = 1,723 information bits) and the absence of
4-cycles.
It writes the generated table ``model/code_table.json``.
Whether these choices give the matrix that the standard publishes, column
for column, is not checked here, because the standard's matrix is not
available to the project (section 12).

2.2 Partitioning
----------------

Partition p (0 to 7) owns column blocks p, p+8, p+16 and p+24, so each row
has exactly four edges in every partition.
Its local block m (0 to 3) is column block j = p + 8 m.
The partition reads p on ``part_id[2:0]``, tied at the top, and derives from
it every constant that differs between partitions.

2.3 Storage order
-----------------

Within a partition, column k of block j is stored at address t, a 6-bit
field element:

* t = 0 for position k = 0
* t = alpha^((k - 1 - j) mod 63) for k = 1 to 63

Row (i, beta) then meets block j at address t = c(i,j) XOR beta, where
c(i,j) = alpha^(-j) a_i is a constant (0 in layer 0).
A row group holds the 16 rows beta = 16 g + l (lane l = 0 to 15) of one
layer, so in every block the group reads one bank of 16 addresses
(bank = c(i,j)[5:4] XOR g) in the order l XOR c(i,j)[3:0].
The read and write networks are therefore a bank select and a 4-bit XOR
permutation, driven by constants of ``part_id`` and the layer.

The LLR loader and the hard-decision output convert between column position
and address.
The conversion is a rotation by j in the exponent and a fixed log table,
both inside the partition.

3 Algorithm
===========

3.1 Formats
-----------

.. table:: Number formats

   ============  ===========================================================
   Quantity      Format
   ============  ===========================================================
   Channel LLR   6-bit two's complement, -32 is taken as -31
   Posterior P   8-bit two's complement, range -121 to 121
   Message R     5-bit sign-magnitude, magnitude 0 to 15
   Q             Sign-magnitude after limiting P - R to -15 to 15
   Delta         6-bit two's complement, R_new - R_old, -30 to 30
   ============  ===========================================================

A positive LLR favours bit 0.
The hard decision of a column is 1 when its posterior is negative.
A zero value has sign 0.

3.2 Iteration
-------------

Each iteration is one flooding pass over the 384 rows in 24 row groups.
For each row and each of its 32 edges:

1. Q = limit(P_old - R_old, 15), where R_old is the row's message to the
   column from the previous pass (0 in pass 1).
2. Each partition finds over its four edges min1 (smallest magnitude), min2
   (second smallest, equal to min1 on a tie), idx (the block m of min1, the
   lowest m on a tie) and the XOR of the four signs.
3. It sends the flag min1 <= T and its sign parity.
4. It receives the OR of the other seven partitions' flags and the XOR of
   their parities.
   If the received flag is 1, min1c = min(min1, T) and min2c = min(min2, T);
   otherwise min1c = min1 and min2c = min2.
5. mag1 = max(min1c - OFFSET, 0) and mag2 = max(min2c - OFFSET, 0).
6. The row sign is the XOR of all 32 edge signs.
   R_new on edge m has sign (row sign XOR sign of Q_m) and magnitude mag2
   when m = idx, otherwise mag1.
7. The next posterior of a column is its LLR plus the six new messages of
   the column.

T (0 to 15) and OFFSET (0 to 3) are register fields.
Their reset values, T = 7 and OFFSET = 3, come from the error-rate run of
section 10.

3.3 Accumulation
----------------

Each slot has two posterior arrays.
A pass reads one (P_old) and builds the next posterior in the other.
The next posterior is formed by delta update: the first message of the pass
that lands on a column writes P_old + (R_new - R_old) into the building
array, and each later landing adds its own delta.
After the six landings the building array holds P_old + sum(R_new - R_old),
which equals LLR + sum(R_new) because P_old = LLR + sum(R_old).
No partial sum leaves -121 to 121.
The initial sweep writes the LLRs into the first array, so P_0 = LLR, and
pass 1 takes R_old = 0.
The channel LLRs are therefore read from the LLR buffer once, at the sweep,
and an LLR never meets a message on a column in the same cycle.

A landing reads its base (the building array or, in the pass's first layer,
the read array) through the read network in cycle tau + 7, a phase in which
neither slot reads a posterior for its check units, adds the 64 deltas in 64
shared adders, and writes the sums back through the bank's quad clock gates.
Adders for each column would cost about 20,000 more cells.

3.4 Early stop
--------------

A pass checks the hard decisions of the array that it reads.
Each partition sends, for every row, the XOR of the hard decisions of its
four columns, and the top ORs the XOR of the eight over all 384 rows.
If the word read by pass n (n = 1 to 5) satisfies every check and early stop
is enabled, the block stops.
The word delivered is then the one that pass n read, after n - 1 iterations,
and the rest of the slot's window is idle.
The verdict of pass 6 sets nothing: a block that runs to the end delivers
the word after six iterations.

The status of every block comes from a check of the word delivered.
After the hard-decision register is loaded, each partition checks the
register's 384 row parities, 16 a step, and the top combines them (section
4.6).
A block fails when any row of its delivered word fails.

4 Schedule
==========

4.1 Slots and rotation
----------------------

Two blocks are in the iteration loop at once, in slots A and B.
The top counts core cycles modulo 4.
A block in slot A starts in a cycle of phase 0, a block in slot B in a cycle
of phase 1, and the slots take turns in order of acceptance.
The check-state store serves the rotation read A, read B, write A, write B.
Each slot advances one row group every four cycles, so one pass takes
24 x 4 = 96 cycles.

4.2 Window
----------

The window of a block in its slot is 640 cycles: a 64-cycle sweep of the LLR
buffer into one posterior array, then six passes of 96 cycles.
Times below count from S, the cycle in which ``ctl_start`` is high at the
partition's port.

.. table:: Window of a block, in cycles from S

   ==================================  ======================================
   Event                               Cycle
   ==================================  ======================================
   LLR buffer word w read (sweep)      S + 2 + w, w = 0 to 63
   Sweep word w in the posterior       from S + 4 + w
   Store read of group k               tau_k = S + 68 + 4 k, k = 0 to 143
   Posterior read of group k           tau_k + 1
   Flags, parities, syndromes out      tau_k + 3 (cycle t of the flag path)
   Exchange results in                 tau_k + 5 (at the partition's port)
   Store write of group k              tau_k + 6
   Landing of group k                  captured at the end of tau_k + 7
   Hard-decision register loaded       captured at the end of S + 648
   First hard-decision request         S + 648
   Delivered-word check, step s        syndromes out at S + 653 + 4 s
   ==================================  ======================================

Pass n holds groups k = 24 (n - 1) to 24 n - 1.
Odd passes take the layers in the order 0 to 5, even passes 5 to 0, and
every layer takes its groups in the order 0 to 3.
Each pass therefore ends with the layer with which the next begins, in the
same group order.
Every group of the shared layer is read again exactly 16 cycles after its
previous read, and every other group later, while its store write (tau + 6)
and its landing (tau + 7) are complete within 8 cycles.

A slot is busy from S to S + 648, but its next block may start at S + 640.
The last two groups of the old block (k = 142 and 143) are then still in the
pipeline while the new block's start is registered.
Every group therefore carries its own controls from its store read onwards:
the slot's T and OFFSET, whether it is in pass 1, whether it is in the
pass's first layer, the read and building arrays, and its block's tag.
A start changes nothing for groups already issued.
The stop gate and the result-array bit are kept for each tag, so the old
block's last landings and its hard-decision load at S + 648 see the old
block's gate and result, while the new block's sweep, which writes from
S' + 4 into the array that the old pass 6 last read at S + 641, sees its own.
The top keeps ITER and STOPPED for each tag until the block's status is
set.

4.3 Store rotation
------------------

The store is single-port.
In slot A, tau_k falls in phase 0 and the write in phase 2.
In slot B, tau_k falls in phase 1 and the write in phase 3.
The store therefore sees read A, read B, write A, write B in every four
cycles.
Registered data reaches the check units two cycles after the address is at
the macro pins, three after the row-group address is formed.
The macro's only timing view is typical (0.7 V, 25 C), with a clock-to-output
time of 218 ps; the store read budget at SS rests on that view with the 10%
derate, so it is an estimate.

4.4 Flag path
-------------

The flag path has four registers.

.. table:: Flag path

   ======  =================================================================
   Cycle   Register
   ======  =================================================================
   t       Partition's flag register, driving ``xchg_flag``
   t + 1   Exchange input register (top)
   t + 2   Exchange output register (top), driving ``xchg_flag_in``
   t + 3   Partition's input register
   t + 4   Correction register (deltas)
   ======  =================================================================

The check units hold a group's local minima from t to t + 3, four cycles,
and a slot's next group replaces them at t + 4.
The new check state is not registered: in cycle t + 3 (tau + 6) the
correction logic drives the store's write data from the partition's input
register, so that the write falls in the slot's write phase.
The ``xchg_`` ports are registered inside the partition only.
The same path carries the sign parities and the syndrome bits.

4.5 Early stop timing
---------------------

The syndrome bits of the last group of pass n reach the top's exchange input
register at tau + 4 of that group, which is the cycle tau' of the first group
of pass n + 1.
The verdict is registered at tau' + 1, and ``ctl_stop`` is at the
partition's port at tau' + 2.
The first landing of pass n + 1 is at tau' + 7, so a stop suppresses every
landing of the pass, and the array that pass n read is still intact.
A stop carries the block's tag, which the top gives with ``ctl_start``.
A partition ignores a stop whose tag is not its slot's current tag.
The gate of a stopped slot is cleared at the slot's next start.

4.6 Hard decisions and delivered-word check
-------------------------------------------

The last landing of a window is captured at the end of S + 647.
The hard-decision register takes the sign bits of the result array at the
end of S + 648.
The result array is the array that the last pass built or, after a stop,
the array that the stopping pass read.
Each slot keeps one bit naming it, and the slot's next block sweeps into the
other array.
The register holds its word for at least 317 cycles, until the other slot's
next block loads it, and the word is needed for 98 cycles.

The delivered-word check takes 24 steps.
Step s covers layer s / 4 (integer part) and group s mod 4.
Its 16 syndrome bits are on ``xchg_syn`` at S + 653 + 4 s, a phase that no
slot's flags use.
The top ORs the XOR of the eight partitions' bits and sets the block's
status after step 23.

4.7 Latency
-----------

The last beat of a block is at the top's port in cycle L.
The top's input register, the ``load_`` registers and the partition's input
register put its LLRs into the staging registers at L + 4.
The partition writes the last 16 buffer words at L + 4 to L + 19, and the
sweep may read the buffer from L + 20, so S is the first cycle of the slot's
phase at or after L + 18.
The first hard-decision request is at S + 648, and the first word is at the
top's output register at S + 652.

.. table:: Latency from the last LLR to the first decoded word

   ===========================================  ==========
   Step                                         Cycles
   ===========================================  ==========
   Load pipeline and buffer write               18
   Rotation phase                               0 to 3
   Window (sweep and six passes)                640
   Last landing and hard-decision register      8
   Hard-decision request and output registers   4
   Total                                        670 to 673
   ===========================================  ==========

The limit given to the PCS is 700 cycles.
The testbench measures the latency of every block.
In its workload run the largest latency of the twelve blocks is 671
cycles, which the sign-off's bench records as its decode latency (runs R4
and D7, RTL ``95b2d8f``), and its twelve runs together show every value
from 670 to 673.

4.8 Block acceptance
--------------------

A block is accepted when its last beat arrives 320 cycles or more after the
last beat of the last accepted block, or when it is the first block since
the core reset.
Otherwise it is dropped and counted.
The starts of blocks k and k + 2 are then at least 640 cycles apart,
because 640 is a multiple of 4 and S is set by the same rule for both.
Section 4.2 gives the overlap of the old block's last groups with the new
block's start.

5 Memories
==========

5.1 Check-state store
---------------------

The store is ten ``fakeram7_64x28`` macros read and written as one 280-bit
word.
Macro q holds bits 28 q + 27 to 28 q of the word.
The word address is given below, and 48 of the 64 words are used.

.. table:: Check-state store address

   =====  =======  ==========================================================
   Bits   Field    Content
   =====  =======  ==========================================================
   5      slot     0 for slot A, 1 for slot B
   4:2    layer    Layer i, 0 to 5
   1:0    group    Row group g within the layer, 0 to 3
   =====  =======  ==========================================================

Row lane l takes bits 16 l + 15 to 16 l of the word, in the layout below.
Bits 279 to 256 are written 0.

.. table:: Check state of one row (16 bits)

   =======  =========  ========================================================
   Bits     Field      Content
   =======  =========  ========================================================
   3:0      mag1       Corrected magnitude for edges other than idx
   7:4      mag2       Corrected magnitude for edge idx
   9:8      idx        Local block m of the local minimum
   13:10    sign       Sign of Q on local block m = 0 to 3 (bit 10 + m)
   14       row_sign   XOR of all 32 edge signs
   15       spare      Written 0
   =======  =========  ========================================================

A group's state is written in its store write (tau + 6) and read for R_old
at the group's next store read, in the next pass.
The store has no reset.
Pass 1 of a block ignores the words that it reads and writes all 24 words
of its slot before pass 2 reads them.

Every run of the testbench (workload, frame, converge, sixth, params,
core_reset, reg_reset, overrun, truncate, registers, backtoback and hard)
compares each decoded word bit-exactly with the reference model, so a field
that is written in other bits than it is read from fails them.

5.2 LLR buffers
---------------

Three ``fakeram7_64x28`` macros hold channel LLRs, four a word.
The top names the buffer that a block loads into, and the buffers rotate:
one loads while two belong to the slots.
The word is given below.

.. table:: LLR buffer word

   ====================  ====================================================
   Bits                  Content
   ====================  ====================================================
   Address 5:4           Local block m, 0 to 3
   Address 3:0           Word u of the block, 0 to 15
   Data 6 x + 5 to 6 x   LLR of address t = 4 u + x of block m (lane x = 0
                         to 3), 6-bit two's complement
   Data 27:24            Written 0
   ====================  ====================================================

The load staging writes the 16 words of a local block after its eighth beat
(section 5.3), and the sweep starts after the last of them (section 4.7),
so the buffers need no reset.
A buffer is read only by its block's sweep.
An LLR buffer is enabled only in cycles that access it.
The comparison of every decoded word in the testbench's runs (section 5.1)
exercises this layout as well.

5.3 Load staging
----------------

A partition receives each local block's 64 LLRs in eight consecutive beats
of the block (beats 64 m + 8 p to 64 m + 8 p + 7).
The staging registers hold the 64 LLRs by position.
After the eighth beat the partition writes the 16 buffer words of that
block in 16 cycles.
A new eighth beat restarts the writes, so a block truncated by
``llr_first`` leaves no partial word.
The next local block of the same stream begins 57 beats after the eighth
beat.

5.4 Posterior arrays
--------------------

Each slot has two arrays of 256 columns x 8 bits in flip-flops, 8,192 in all.
Every array is clock-gated by quad (four addresses of one block), 256 gates
a partition.
A landing writes one bank (four quads) of every block.
A sweep word writes one quad.

6 Units
=======

6.1 Partition
-------------

.. table:: Partition units

   =======================  =================================================
   Unit                     Function
   =======================  =================================================
   Load staging             Takes its beats, holds 64 LLRs, writes buffer words
   LLR buffers              Three macros, one loading and one for each slot
   Sequencer                Sweep, passes, stop gate, result array, tags
   Check-state store        Ten macros, rotation read A, read B, write A, write B
   Read network             Bank select and XOR permutation, 64 x 8 bits
   Check-node units         16, one row each: Q, local minima, flag, parity,
                            correction, new state and deltas
   Write network            XOR permutation of 64 deltas and bank enables
   Landing adders           64, shared by the slots: base through the read
                            network, plus the permuted delta
   Posterior arrays         2 slots x 2 arrays x 256 x 8 bits, gated by quad
   Hard-decision register   256 bits in address order
   Output rotation          Address order to column position, 32 bits a request
   Delivered-word check     Bank select and XOR permutation of the register
   =======================  =================================================

6.2 Top
-------

.. table:: Top units

   =======================  =================================================
   Unit                     Function
   =======================  =================================================
   LLR loader               Input register, limiting, beat count, acceptance,
                            buffer rotation, ``load_`` registers a partition
   Iteration control        Slot schedule, starts, stops, tags, status
   Flag exchange            Input and output registers, OR and XOR of others
   Syndrome combiner        Pass verdicts and the delivered-word check
   Hard-decision collector  Requests in column order, output registers
   Register port            Request/acknowledge port, registers, crossings
   Reset synchronizers      One for each clock domain
   =======================  =================================================

6.3 Sizing
----------

``ROWS_PER_CYCLE`` in the RTL package is 16.
The store then needs ceil(16 x 16 / 28) = 10 macros.
Within the accepted range of 12 to 24 only 16 fits this schedule.
At 12 a pass takes 32 x 4 = 128 cycles, and 64 + 5 x 128 = 704 cycles
exceeds the 640-cycle window, so a block gets four iterations, not the five
that the requirements expect; a group would also straddle two layers,
because 64 is not a multiple of 12.
At 20 or 24 a group straddles two layers, and a column can take two
messages in one cycle.

The requirements estimated about 26,000 cells and 13 macros for each
partition and about 14,000 cells at the top, about 222,000 placed cells
for the decoder.
The macro estimate holds, with ten store macros and three LLR buffers in
each partition, 13 in all and 104 in the decoder.
The cell estimate does not hold and is corrected below to the measured
counts.
The design is neither padded nor cut to meet it.

The table below gives the partition's cells by unit from run U2, a
synthesis of the frozen RTL that keeps every module.
Each clock gate and permutation is counted with the unit that holds it.

.. table:: Partition cells by unit, run U2

   ===============================  ============================================  ======  ======  ========
   Unit                             Modules                                       Cells   Flops   Area um2
   ===============================  ============================================  ======  ======  ========
   Posterior arrays                 ``part_post``, 256 clock gates                19,193  8,192   3,038.2
   Read network                     ``part_read_net``, 4 permutations             5,882   0       788.7
   Check-node registers             ``part_check``, 4 clock gates                 5,820   2,336   953.8
   Check units                      16 ``part_check_unit``                        4,747   0       473.0
   Correction units                 16 ``part_correct_unit``                      2,894   0       316.0
   Write network, landing adders    ``part_write_net``, 4 permutations            2,866   0       324.8
   Hard decisions and word check    ``part_hd``, 4 permutations, 4 clock gates    2,030   320     295.9
   Load staging                     ``part_load``, 8 clock gates                  1,543   417     264.6
   Group pipeline                   ``part_pipe``, 1 clock gate                   507     163     78.4
   Port registers                   ``ldpc_part`` itself                          464     159     70.5
   Sequencers                       2 ``part_seq``                                328     76      43.2
   Standard cells                                                                 46,274  11,663  6,647.1
   Macros                           13 ``ldpc_sram_64x28``                        13      0       978.2
   ===============================  ============================================  ======  ======  ========

The flat synthesis of run R4 holds 36,321 standard cells, 9,953 fewer than
U2, mostly because kept modules cannot take an inversion across their
ports.
The flops that synthesis may use have only an inverted output, so the kept
posterior arrays drive their ports through 8,221 inverters, which the flat
netlist leaves out by feeding the flops' outputs straight into OR-AND gates.
Both netlists hold the same 11,663 flops and 273 clock gates, and their
other gates, buffers and inverters aside, differ by less than 1%.

The sizes that sections 5 and 6.1 set are met as given: 8,192 posterior
flops behind 256 quad gates, 64 landing adders, 16 check units and 16
correction units, a 256-bit hard-decision register and 384 staging flops
for the 64 LLRs.
Flops and clock gates alone make 11,936 of the partition's 36,321
synthesized cells, and 8,448 of them are the posterior arrays and their
gates.
The arrays' write selects, the read network's select of one bank of 16
in the four arrays, and the check-node registers of both slots come next.

The next table gives the top's own cells by unit from run U3, made the same
way with the partition as a black box.
The flat synthesis of run D4 holds 4,684 cells against U3's 5,224.

.. table:: Top cells by unit, run U3

   ===============================  ============================================  ======  ======  ========
   Unit                             Modules                                       Cells   Flops   Area um2
   ===============================  ============================================  ======  ======  ========
   Partition port registers         8 ``top_port``, 16 clock gates                1,960   880     326.4
   Flag exchange                    ``top_exchange``                              1,540   640     269.4
   Core status and crossing         ``top_status``, 4 gates, 1 synchronizer       481     150     70.0
   Iteration control                ``top_control``                               364     69      45.1
   Register port                    ``top_regs``, 1 gate, 2 synchronizers         347     122     54.8
   LLR loader                       ``top_loader``, 1 clock gate                  232     75      34.2
   Hard-decision collector          ``top_collector``                             189     41      24.6
   Syndrome combiner                ``top_syndrome``                              96      3       15.3
   Reset synchronizers              ``ldpc_top`` itself, 2 synchronizers          15      4       1.8
   Standard cells                                                                 5,224   1,984   841.6
   ===============================  ============================================  ======  ======  ========

The decoder's totals against the estimate are given in the table below,
from the clean rebuild C2 that release 1.0 signs off.
Its partition is the layout of run R4, rebuilt exactly.
Placed counts are the sign-off's and leave out filler, taps, end caps,
macros and partitions.

.. table:: Cells of the decoder

   ===============================  =============  ===========  =======  ======
   Level                            Estimate       Synthesized  Placed   Run
   ===============================  =============  ===========  =======  ======
   Partition                        about 26,000   36,321       42,652   C2
   Top, own cells                   about 14,000   4,680        14,590   C2
   Decoder, 8 partitions and top    about 222,000  295,248      355,806  C2
   Macros, partition and decoder    13, 104        13, 104      13, 104  C2
   ===============================  =============  ===========  =======  ======

The partition gains 6,331 cells between synthesis and the routed layout of
run R4: 2,338 hold buffers, 1,629 clock tree buffers, 2,461 repair and port
buffers, 51 tie cells and 1,417 gates of timing repair, which replaced
1,565 synthesized ones.
The scan swap replaces each flop by a scan flop and adds no cell.
The top gained 9,359 cells in run D4, and all but a few were buffers:
5,934 repair and port buffers, 3,067 hold buffers and 303 clock tree
buffers.
In run C2, on the partition of run R4 and the denser supply grid, it
gains 9,910.

7 Partition Ports
=================

Every ``load_``, ``ctl_`` and ``hd_`` port is registered on both sides of
the boundary.
The ``xchg_`` ports are registered in the partition only.
``scan_en`` has no register.

.. table:: Partition ports

   ======================  ====  ===============================================
   Port                    Dir   Function
   ======================  ====  ===============================================
   clk                     in    Core clock
   rst_n                   in    Synchronous reset from the top, active low
   part_id[2:0]            in    Partition index, tied at the top
   load_valid              in    Beat valid
   load_index[7:0]         in    Beat index within the block
   load_buf[1:0]           in    LLR buffer that the block loads into
   load_data[47:0]         in    Eight limited LLRs, LLR i in bits 6 i + 5 to 6 i
   ctl_start               in    Block start for ``ctl_slot`` (cycle S)
   ctl_slot                in    Slot of the start or stop (0 = A, 1 = B)
   ctl_buf[1:0]            in    LLR buffer of the started block
   ctl_tag                 in    Tag of the started block, or of the stop
   ctl_thresh[3:0]         in    T for the started block
   ctl_offset[1:0]         in    OFFSET for the started block
   ctl_stop                in    Early stop of ``ctl_slot``'s current block
   xchg_flag[15:0]         out   Threshold flag of each lane of the group
   xchg_par[15:0]          out   Local sign parity of each lane
   xchg_syn[15:0]          out   Local hard-decision parity of each lane
   xchg_flag_in[15:0]      in    OR of the other partitions' flags
   xchg_par_in[15:0]       in    XOR of the other partitions' parities
   hd_req                  in    Hard-decision word request
   hd_word[2:0]            in    Word {m, half} of the request
   hd_data[31:0]           out   Positions 32 half to 32 half + 31 of block m
   scan_en                 in    Scan enable
   scan_in[5:0]            in    Scan chain inputs
   scan_out[5:0]           out   Scan chain outputs
   ======================  ====  ===============================================

A beat is the partition's own when ``load_index[5:3]`` equals ``part_id``.
Its local block is ``load_index[7:6]`` and its beat within the block
``load_index[2:0]``.
``hd_data`` is at the port two cycles after ``hd_req``.
Lane l of an ``xchg_`` vector is row beta = 16 g + l of the group.

8 Clocks, Resets, Modes and Test
================================

The core clock ``clk`` has a period of 943 ps.
The register clock ``reg_clk`` runs at 100 MHz, asynchronous to the core.
Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode.
In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` at 1.

Each reset enters through a two-stage synchronizer in its own domain and
acts synchronously, because no ASAP7 scan flop has an asynchronous reset.
The partition registers its ``rst_n`` once more.

The register fields cross to the core, and the core status to the register
domain, through one toggle handshake.
The register side loads its transfer word with CTRL and flips its toggle.
The core synchronizes the toggle, takes the word, loads its own transfer
word with the status, and flips its toggle back.
Each transfer word is stable while its toggle crosses.
From release 1.1 (ECO 1) the core's transfer word carries the iteration sum
of the register ITERS as well, 101 bits in all (section 13).
A second synchronizer brings the core's reset state into the register
domain, where it clears the copy of the status.

Every flop is scanned.
Chains are separate by clock domain and hold at most 2,000 flops.
A partition has six chains.
The top has two chains of its own on ``clk`` and one on ``reg_clk``, after
the 48 partition chains.
Clock gates are ICGx1 cells behind a wrapper, with the test enable on
``scan_en``.
SRAMs, clock gates and synchronizers each sit behind a wrapper.

9 Floorplan and Power Grid
==========================

9.1 Top
-------

The top outline is about 2:1.
A band along the north edge holds the pins and the top logic, with the flag
exchange at its centre.
Below it the partitions stand in two rows of four, with channels of at most
12 um.
Every partition sits in R0 with its pins on its north edge.
The upper row abuts the band, and the lower row reaches it on M7 over the
upper row.
All three interfaces sit on the north edge in the pin order of
``constraints/pin_order.csv``, which the pin placement reads and which is
kept fixed.

9.2 Partition
-------------

The 13 macros stand in one column along the west edge, flipped so that their
pins face east.
The three LLR buffers are at the north end, near the load pins, and the ten
store macros below them face the check units.
The posterior arrays fill the east side.
The outline is derived from the first synthesis in the run records.

9.3 Power
---------

Partitions route on M1 to M6 and the top on M7.
M8 and M9 carry power.
A partition's grid has M1 rails and M5 and M6 straps, and its M6 straps are
its supply pins.
The top's M8 and M9 mesh reaches them through M7.
In the band and the channels the top has its own M1 rails and M5 and M6
straps, joined to the M8 and M9 mesh through M7.
Static IR drop is limited to 1.0% within the partition and 2.0% at the top,
3% together.
The sign-off adds 0.4 mW for each macro to the power of its Liberty view,
which is typical only, so every power and drop figure with macros is an
estimate.

9.4 ECO Stage
-------------

At both levels an ECO stage lies between detailed routing and the final
stage.
It measures setup, hold, slew, load, fanout, antennas and DRC on the
extracted layout at the slow and fast corners, and passes a layout that
misses nothing on unchanged.
Otherwise it repairs only what misses, with every untouched cell locked and
only the changed nets routed anew.
Its runs are recorded in *ECO Stage E1 to E3*.

10 Threshold Choice
===================

The threshold and offset come from an error-rate run of the model
(``model/ber.py``), recorded in ``runs/ber.rst``.
With the channel LLR scaled by 3.0 (2y/sigma^2 times 3, limited to 6 bits),
T = 7 and OFFSET = 3 reach a frame error rate of 1e-3 at 4.81 dB, against
5.67 dB for T = 4 and OFFSET = 0, over 16,000 blocks a point.
OFFSET 3 is the top of its field, so a larger optimum was not explored.

11 RTL Freeze
=============

The RTL is frozen at commit ``95b2d8f``.
From that commit on, a change of the RTL needs a reason from a report, a
review finding or a failing test, and is recorded with it.
Release 1.1 changes the RTL only by the patch of ECO 1 in ``eco/``, which
make applies to a copy, so ``rtl/`` stays that of release 1.0.

12 Open Points
===============

The generator's choices (section 2.1) are not compared with the matrix that
the standard publishes, because no copy of it is on the machine.
A column order, field polynomial or coset order that differs from the
standard passes every listed check.

13 Release 1.1: ECO 1
=====================

ECO 1 adds the read-only register ITERS at address 0x05, whose field SUM is
the sum of the iteration counts of the delivered blocks, for the PHY's
estimate of each port's link margin (Congaree-LDPC Interface, section 4.2).
In ``top_status`` a 32-bit register adds ``block_iter`` in the cycle in
which ``done`` counts a block, on the same clock gate.
The core's transfer word grows from 69 to 101 bits, with the sum in bits
100 to 69, and the register domain's copy grows with it, so the sum crosses
in the existing toggle handshake, qualified by the same synchronized
toggle.
``top_regs`` reads the copy's bits 100 to 69 at address 0x05.
The change adds 64 registers on ``clk`` and 32 on ``reg_clk``.

The ECO is made on the routed top of release 1.0, as make rebuilds it.
Its plan, with the crossing, scan stitching, clock tree sinks, placement
region and timing of the new adder, is ECO 1: Iteration-Sum Register, and
its review findings are rows EC-1 to EC-6 of the design review record.

