..
   ==========================================================================
   interface.rst : ports and registers of the decoder top
   ==========================================================================

==============================
Congaree-LDPC Interface
==============================

1 Ports
=======

The decoder top ``ldpc_top`` has the ports below.
Every input is sampled, and every output changes, at a rising edge of its
clock.
A cycle of a clock is the interval between two of its rising edges, and a
signal in cycle c is the value sampled at the edge that ends cycle c.

.. table:: Top ports

   ==================  ====  ========  ===========================================
   Port                Dir   Clock     Function
   ==================  ====  ========  ===========================================
   clk                 in              Core clock, 943 ps
   rst_n               in              Core reset, active low, asynchronous input,
                                       low for at least 3 reg_clk cycles (5.1)
   reg_clk             in              Register clock, 10 ns
   reg_rst_n           in              Register reset, active low, asynchronous input
   llr_valid           in    clk       Beat valid
   llr_first           in    clk       Beat 0 of a block
   llr_data[47:0]      in    clk       Eight channel LLRs
   dec_valid           out   clk       Decoded word valid
   dec_first           out   clk       Word 0 of a block
   dec_data[31:0]      out   clk       32 hard decisions
   reg_req             in    reg_clk   Register request
   reg_write           in    reg_clk   1 for a write
   reg_addr[7:0]       in    reg_clk   Register address
   reg_wdata[31:0]     in    reg_clk   Write data
   reg_ack             out   reg_clk   Acknowledge, one cycle
   reg_rdata[31:0]     out   reg_clk   Read data, valid with reg_ack
   scan_en             in              Scan enable, 0 in the functional mode
   scan_in[50:0]       in              Scan chain inputs
   scan_out[50:0]      out             Scan chain outputs
   ==================  ====  ========  ===========================================

2 LLR Stream
============

2.1 Beats
---------

The stream is valid-only: there is no ready signal, and the decoder takes
every beat.
A beat is a cycle with ``llr_valid`` at 1.
A block is 256 beats, and ``llr_first`` is 1 on its beat 0 and 0 on the
others.
Beats may be separated by any number of idle cycles.
Bits 6 i + 5 to 6 i of beat b carry the LLR of column 8 b + i (i = 0 to 7),
in 6-bit two's complement.
A positive LLR favours bit 0.
The value -32 is taken as -31.
``llr_first`` and ``llr_data`` are ignored in a cycle with ``llr_valid`` at 0.

2.2 Blocks
----------

.. table:: Outcome of a beat

   ===============================================  =============================
   Case                                             Outcome
   ===============================================  =============================
   ``llr_first`` at 1                               Beat 0 of a new block
   ``llr_first`` at 1 with a block partly loaded    The partial block is dropped
                                                    and counted in TRUNCATED
   ``llr_first`` at 0 with no block loading         Ignored
   Beat 255 of a block                              The block is complete
   ===============================================  =============================

A complete block is accepted when it is the first since the core reset, or
when its last beat comes 320 cycles or more after the last beat of the last
accepted block.
The PCS contract keeps the last beats of consecutive blocks at least 320
cycles apart, and the PHY's 320 ns frame gives 339.
A complete block that breaks the contract is dropped, counted in OVERRUN,
and produces no output.
A dropped block does not move the reference point of the 320-cycle rule.

3 Decoded Output
================

Each accepted block gives 64 words in 64 consecutive cycles with
``dec_valid`` at 1, in the order of acceptance.
``dec_first`` is 1 on word 0 only.
Bit i of word w is the hard decision of column 32 w + i (1 for a negative
posterior).
With ``dec_valid`` at 0, ``dec_first`` and ``dec_data`` are 0.
The outputs of two blocks never overlap.

Word 0 of a block is on the port 670 to 673 cycles after the cycle of its
last beat, the spread being the rotation phase.
This is within the 700 cycles given to the PCS.
The word delivered is the block's posterior after six iterations or, when
early stop is enabled and the word read by pass n (n = 1 to 5) satisfies
all 384 checks, that word, after n - 1 iterations.
Early stop does not move the output.
There is no stall and no back-pressure.

4 Register Port
===============

4.1 Transfers
-------------

The port is on ``reg_clk``.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them until it samples ``reg_ack`` at 1.
``reg_ack`` is 1 for exactly one cycle, the cycle after the first in which
``reg_req`` is sampled at 1 while ``reg_ack`` is 0.
A write takes effect at the edge that ends that request cycle.
``reg_rdata`` carries the read data in the cycle of ``reg_ack`` and is 0 in
every other cycle and for writes.
The host lowers ``reg_req`` in the cycle after ``reg_ack``, or keeps it at 1
to request the next transfer, which is then acknowledged two cycles after
the first.
``reg_ack`` is never 1 while the register logic is in reset (section 5).

4.2 Register map
----------------

Addresses not in the table read 0, and writes to them, or to read-only
registers, are acknowledged and ignored.
Unlisted bits read 0.

.. table:: Registers

   =======  ========  ====  ===========  =========================================
   Address  Name      Type  Reset        Fields
   =======  ========  ====  ===========  =========================================
   0x00     ID        RO    0x4C445043   Identifier
   0x01     CTRL      RW    0x00000371   [0] STOP_EN, [7:4] THRESH, [9:8] OFFSET
   0x02     BLOCKS    RO    0            [15:0] DONE, [31:16] FAILED
   0x03     DROPS     RO    0            [15:0] OVERRUN, [31:16] TRUNCATED
   0x04     LAST      RO    0x00000100   [2:0] ITER, [3] FAILED, [4] STOPPED,
                                         [8] CORE_RESET
   0x05     ITERS     RO    0            [31:0] SUM (release 1.1, ECO 1)
   =======  ========  ====  ===========  =========================================

The fields are given below with their bits, access and reset values.

.. table:: Fields

   ===========  ========  =====  ======  ==========  =====================================================
   Field        Register  Bits   Access  Reset       Meaning
   ===========  ========  =====  ======  ==========  =====================================================
   ID           ID        31:0   RO      0x4C445043  Identifier, "LDPC" in ASCII
   STOP_EN      CTRL      0      RW      1           1 enables early stop
   THRESH       CTRL      7:4    RW      7           Threshold T of the split-row rule, 0 to 15
   OFFSET       CTRL      9:8    RW      3           Offset subtracted from corrected magnitudes, 0 to 3
   DONE         BLOCKS    15:0   RO      0           Blocks output since the core reset, modulo 65,536
   FAILED       BLOCKS    31:16  RO      0           Of those, blocks whose delivered word fails a check,
                                                     modulo 65,536
   OVERRUN      DROPS     15:0   RO      0           Blocks dropped by the 320-cycle rule, modulo 65,536
   TRUNCATED    DROPS     31:16  RO      0           Blocks dropped by ``llr_first``, modulo 65,536
   ITER         LAST      2:0    RO      0           Iterations behind the last delivered word, 0 to 6
   FAILED       LAST      3      RO      0           1 when the last delivered word fails a check
   STOPPED      LAST      4      RO      0           1 when the last block stopped early
   CORE_RESET   LAST      8      RO      1           1 while the core is in reset, as seen by the register
                                                     domain
   SUM          ITERS     31:0   RO      0           Sum of ITER over the blocks that DONE counts, modulo
                                                     2^32 (release 1.1, ECO 1)
   ===========  ========  =====  ======  ==========  =====================================================

The testbench's ``registers`` run reads every register after the register
reset, with the core still in reset, and compares each with its reset value
above.
It then writes every CTRL field and checks that writes to read-only and
unlisted addresses are ignored and that unlisted bits read 0.

CORE_RESET is set by ``reg_rst_n`` and otherwise shows the core's reset
state, synchronized into the register domain; after a register reset it
shows the core's state within 3 reg_clk cycles.
The counters, LAST and ITERS are updated once per block, at most 150 cycles
after the block's last decoded word.
ITERS adds to its sum the value that LAST.ITER shows for the block, in the
same core cycle in which DONE counts it.
OVERRUN and TRUNCATED are updated at most 10 cycles after the beat that
drops the block.
BLOCKS, DROPS, LAST and ITERS are copies in the register domain, renewed at
most 40 reg_clk cycles after a change in the core.
A read returns one consistent copy of a register, either the old or the new
value of every field.

The mean number of iterations per block is formed from ITERS and
BLOCKS.DONE.
A sample reads BLOCKS, then ITERS, then BLOCKS again, and is kept when the
two BLOCKS reads agree, because ITERS and DONE change in the same core cycle
and are copied together.
Both samples are taken 40 reg_clk cycles or more after any register reset
ends, with no core reset between them.
The mean over an interval is the difference of two samples' ITERS, modulo
2^32, over the difference of their DONE, modulo 2^16.
Fewer than 65,536 blocks may be delivered between the two samples, so at
one block every 320 cycles they must be less than 19.7 ms apart.
ITERS was added by ECO 1 in release 1.1.
In release 1.0, address 0x05 reads 0.

4.3 Field application
---------------------

CTRL is held in the register domain and sent to the core continuously.
A block uses the CTRL value that the core holds at its start.
A write acknowledged 40 reg_clk cycles or more before a block's last beat
applies to that block.
After a register reset, a block whose last beat comes 40 reg_clk cycles or
more after the reset ends uses the reset value of CTRL; a block that starts
during the reset or closer to its end may use the old or the reset value.
At power-up, the old value is the reset value.
A write closer to the last beat applies to that block or to the next one.
A change of CTRL never affects a block that has started.

5 Resets
========

Each reset acts in its own clock domain only.

.. table:: Resets

   ===========  ==================================================================
   Reset        Effect
   ===========  ==================================================================
   rst_n        Drops all beats and blocks in flight, clears the counters,
                LAST and ITERS, and ends any output; the loader then waits for
                ``llr_first``. CTRL and the register port are not affected.
   reg_rst_n    Returns CTRL to its reset value (section 4.3 gives the blocks
                that use it). The copies of the status read 0 until renewed.
                Decoding is not affected.
   ===========  ==================================================================

A reset input is sampled at each rising edge of its clock.
If it is first sampled low at edge e, the logic behind it is in reset from
edge e + 2, and outputs in its domain take their reset values by the end of
the cycle that begins at e + 2.
If it is first sampled high at edge f, the logic leaves reset at edge f + 1.
A beat or a request in the cycle that begins at edge f + 1 is accepted, and
one in any earlier cycle is ignored.

5.1 Core reset, seen from the register port
-------------------------------------------

In this section e is the clk edge at which ``rst_n`` is first sampled low,
and f the clk edge at which it is first sampled high again; the reset
lasts from e to f.
The first reg_clk cycle after the reset is the one that begins at the first
rising edge of reg_clk after clk edge f + 1.
The status registers are BLOCKS, DROPS, LAST and ITERS, and their reset
values are those of section 4.2: 0, except LAST at 0x100, whose CORE_RESET
is 1.
Every outcome below is given in reg_clk cycles, so that it holds at any clk
period.

While the core is in reset the register port works as usual.
A register access in flight when the reset begins (its request taken, its
``reg_ack`` not yet given) completes normally.
A CTRL write is kept and applied from the next block start.
No beat is accepted while the core is in reset.

``rst_n`` must stay low for at least 3 reg_clk cycles, that is, f comes 30 ns
or more after e.
For such a reset, a read of a status register returns one copy, whole:

.. table:: Reads of a status register around a core reset of 3 reg_clk cycles or more

   +--------------------------------------------------+--------------------------------------------+
   | Read taken                                       | Returns                                    |
   +==================================================+============================================+
   | From edge e until 10 reg_clk cycles after e, or  | The register's value before the reset, or  |
   | until the first reg_clk cycle after the reset if | its reset value; LAST reads one of the     |
   | that comes first                                 | two, never another mix of CORE_RESET and   |
   |                                                  | the other fields                           |
   +--------------------------------------------------+--------------------------------------------+
   | From 10 reg_clk cycles after e until the first   | The reset value                            |
   | reg_clk cycle after the reset                    |                                            |
   +--------------------------------------------------+--------------------------------------------+
   | In the first reg_clk cycle after the reset       | The reset value                            |
   +--------------------------------------------------+--------------------------------------------+
   | After that                                       | BLOCKS, DROPS and ITERS read 0 until the   |
   |                                                  | first block is counted or dropped; LAST    |
   |                                                  | reads 0x100 until the register domain sees |
   |                                                  | the core out of reset, within 3 reg_clk    |
   |                                                  | cycles of f + 1, and then 0 until the      |
   |                                                  | first block is counted                     |
   +--------------------------------------------------+--------------------------------------------+

The 10 reg_clk cycles count from clk edge e.
The register domain holds its copies clear while it sees the core in reset,
and a read is taken at the reg_clk edge that ends its request cycle.

A shorter reset, down to one clk cycle, resets the core in the same way,
but the register domain may not see it.
CORE_RESET may then stay 0, and the value of a status read is not
specified until the copies are renewed, at most 40 reg_clk cycles after
the reset ends.
From then on they read the values that follow the reset: the counters at
0 until the first block is counted or dropped, and LAST at 0.

5.2 Register reset
------------------

In this section e is the reg_clk edge at which ``reg_rst_n`` is first sampled
low, and f the edge at which it is first sampled high again.
A request sampled at e + 1 or earlier is acknowledged, and a write that it
carries is undone by the reset at e + 2.
From edge e + 2 until f + 1 no request is acknowledged, and ``reg_ack`` is
never 1 while the register logic is in reset.
A request in the cycle that begins at f + 1 is acknowledged: a read of CTRL
then returns 0x371, one of ID returns the identifier, and one of a status
register returns, whole, 0 or a copy renewed from the core, with
CORE_RESET showing the core's state within 3 reg_clk cycles (section 4.2).
The copies are renewed at most 40 reg_clk cycles after f + 1.
Decoding is not affected: a beat in any cycle of the register reset, and in
the first cycle after it, is taken as usual.

6 Meeting Requests
==================

.. table:: Requests on one address or resource

   ==============================================  =================================
   Case                                            Outcome
   ==============================================  =================================
   CTRL written while a block starts               The block takes the old or the
                                                   new value, never a mix (4.3)
   Status read while the core updates it           Old or new copy, never a mix
   Held ``reg_req``                                One transfer every two cycles
   ``llr_first`` at 1 on beat 255 position         Beat 0 of a new block; the old
                                                   block is truncated
   Last beat 319 cycles after an accepted one      Dropped (OVERRUN)
   Last beat exactly 320 cycles after              Accepted
   Core reset during output                        Output ends, block not counted
   Core reset during a register access             Access completes normally;
                                                   a status read returns a copy
                                                   given in 5.1
   Register reset first sampled low at edge e      A request sampled at e + 1 or
                                                   earlier is acknowledged, and a
                                                   write it carries is undone by
                                                   the reset at e + 2; from e + 2
                                                   no request is acknowledged
   Core reset shorter than 3 reg_clk cycles        The core resets; the register
                                                   domain may not see it (5.1)
   ==============================================  =================================

7 Scan
======

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.
Chain c of partition p runs from ``scan_in[6 p + c]`` to
``scan_out[6 p + c]``.
Chains 48 and 49 hold the top's own ``clk`` flops and chain 50 its
``reg_clk`` flops.
Every chain holds at most 2,000 flops.
A chain may invert its data, because the kit's scan flop has only an
inverted output.
In the functional mode ``scan_en`` is 0 and the scan outputs are don't-care.
