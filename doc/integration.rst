..
   ==========================================================================
   integration.rst : placing, connecting and timing the decoder in the PHY
   ==========================================================================

===============================
Congaree-LDPC Integration Guide
===============================

1 Design
========

Congaree-LDPC decodes the (2048,1723) LDPC code of one 10GBASE-T port
(IEEE 802.3, Clause 55), one block every 320 cycles of its 943 ps core clock
with six iterations, and delivers a block's first word 670 to 673 cycles
after its last LLR.
The PHY places eight decoders, one for each port.
Each decoder is the hardened top ``ldpc_top``, which holds eight copies of
the hardened partition ``ldpc_part`` and its own logic in a band along the
north edge.
The ports and registers are specified in Congaree-LDPC Interface, and the
floorplan and power grid in Congaree-LDPC Decoder Specification, section 9.

The figures below come from run D7 of the top and run R4 of the partition,
except where a table names another run.
Both runs pass the project's whole sign-off, in both modes and at the
slow, typical and fast corners.
The slow corner is SS at 0.63 V and 100 C.
The memory macros have a typical timing and power view only, so every
timing, power and drop figure that involves them is an estimate.

2 Outline and Orientation
=========================

The outline is a rectangle of whole sites (0.054 um) and rows (0.270 um).
The table below gives its boxes in um, from the lower-left corner of the
die.

.. table:: Outline of run D7

   ====================  ====================================================
   Item                  Value
   ====================  ====================================================
   Die                   (0, 0) to (617.976, 286.200), 176,865 um2
   Core                  (0.540, 0.540) to (617.436, 285.660)
   Partitions            145.800 x 126.090 each, in R0
   Lower row             ``u_part4`` to ``u_part7``, y = 0.864
   Upper row             ``u_part0`` to ``u_part3``, y = 137.970
   Partition columns     x = 0.864, 157.680, 314.496 and 471.312
   North band            y = 264.060 to 286.200, pins and top logic
   Channels              11.016 between partitions
   ====================  ====================================================

The north edge faces the PCS, and every signal pin is on it.
The decoder is built and checked in R0 only.
A rotation or a mirror about the x axis would move the pins off the edge
that faces the PCS, and a mirror about the y axis would reverse their
order, so no other orientation is supported.

3 Pins
======

3.1 Signal pins
---------------

The 266 signal pins are on M5 at the north edge, each 0.024 um wide and
0.084 um deep, at a pitch of 0.096 um or more.
The LLR stream, the decoded output and the register port stand in the
order of the pin-order table in the constraints
(``constraints/pin_order.csv``), west to east, which the pin placement
reads and which is kept fixed.
The clocks, resets and ``scan_en`` stand between the decoded output and the
register port.
The scan pins are placed near the partitions that they serve.
The table below gives the pins' x positions in run D7.

.. table:: Signal pins of run D7, west to east, x in um

   ======================  ===============================================  =====  ========  ========
   Group                   Pins in order                                    Count  From x    To x
   ======================  ===============================================  =====  ========  ========
   Top scan inputs         ``scan_in[50]``, ``[49]``, ``[48]``              3      0.780     0.972
   Scan, column 0          chains 0 to 5 and 24 to 29                       24     136.044   138.252
   LLR stream              ``llr_valid``, ``llr_first``, ``llr_data[0]``    50     154.668   159.372
                           to ``llr_data[47]``
   Decoded output          ``dec_valid``, ``dec_first``, ``dec_data[0]``    34     256.332   259.500
                           to ``dec_data[31]``
   Clocks and resets       ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,  5      290.028   290.412
                           ``scan_en``
   Scan, column 1          chains 6 to 11 and 30 to 35                      24     292.812   295.020
   Register port           ``reg_req``, ``reg_write``, ``reg_addr[0]`` to   75     302.892   309.996
                           ``[7]``, ``reg_wdata[0]`` to ``[31]``,
                           ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
   Top scan outputs        ``scan_out[48]`` to ``[50]``                     3      311.820   312.012
   Scan, column 2          chains 12 to 17 and 36 to 41                     24     449.676   451.884
   Scan, column 3          chains 18 to 23 and 42 to 47                     24     606.444   608.652
   ======================  ===============================================  =====  ========  ========

Each signal pin connects to one buffer inside the decoder, except the 25
``reg_wdata`` bits that no CTRL field holds (bits 1 to 3 and 10 to 31),
which connect to nothing.

3.2 Supply pins
---------------

In the layout the supply pins are the M9 straps of the top's mesh, 57 for
VDD and 57 for VSS, each 1.6 um wide and running from y = 0.531 to
285.669 um.
The hand-off abstract also makes the M8 straps supply pins (section 11).
The PHY's grid connects to the decoder on M9.
The table below gives the centre lines of the M9 pins and of the M8 straps
below them, in um from the die's lower-left corner (k counts from 0).

.. table:: Supply mesh of run D7 (``flow/pdn_top.tcl``)

   =====  ==========  =====  =====  ==========================  ==========================
   Layer  Direction   Width  Pitch  VSS centre lines            VDD centre lines
   =====  ==========  =====  =====  ==========================  ==========================
   M9     vertical    1.6    10.8   x = 2.54 + 10.8 k, k <= 56  x = 5.14 + 10.8 k, k <= 56
   M8     horizontal  1.6    10.8   y = 2.54 + 10.8 k, k <= 26  y = 5.14 + 10.8 k, k <= 25
   =====  ==========  =====  =====  ==========================  ==========================

The die width is not a multiple of 10.8 um, so a PHY mesh that continues
these straps meets every decoder only if the decoders' x origins differ
by multiples of 10.8 um.
Below the mesh, M7 straps join it to the partitions' M6 supply pins at a
5.4 um pitch and to the band's and channels' own M5 and M6 straps at
10.8 um.

The requirements allow a static drop of 3% of the supply on VDD and on VSS.
Of this, the decoder's limits give 2.0% to the top's grid, from the M9 pins
to the partitions' pins, and 1.0% to each partition's grid, and the drops of
the two levels add.
Section 9 gives the measured drops.
They are computed with ideal supplies at the M9 pins, so the drop in the
PHY's grid adds to them.

4 Layers
========

Every metal layer from M1 to M9 is used over the whole outline, so the PHY
can route no signal across a decoder.
The abstract in the hand-off views blocks M1 to M7 over the outline and
gives the M8 and M9 straps as supply pins, so that the PHY's own M8 and M9
mesh, which carries power only, can meet them.
The uses are given below.

.. table:: Layers

   ==========  ==============================================================
   Layer       Use
   ==========  ==============================================================
   M1, M2      Cell rails at both levels, and signals from M2 up
   M2 to M6    Partition signals, with the partition's clock on M4 to M6
   M2 to M7    Top signals in the band and channels, with the top's clock on
               M4 to M7
   M5          Signal pins of the top and of the partitions
   M5, M6      Supply straps of the partitions, the band and the channels,
               whose M6 straps are the partitions' supply pins
   M7          Top signals over the partitions, and supply straps to the mesh
   M8, M9      Supply mesh only, whose M9 straps are the supply pins
   ==========  ==============================================================

5 Clocks
========

The decoder has two clocks, given below.
Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, and
cells and nets are derated by 5% early and late.

.. table:: Clocks

   ===========  ==========  ==========  =====================================
   Clock        Functional  Scan shift  Use
   ===========  ==========  ==========  =====================================
   ``clk``      943 ps      10 ns       Core, partitions, LLR stream and
                                        decoded output
   ``reg_clk``  10 ns       10 ns       Register port, asynchronous to
                                        ``clk`` in the functional mode and in
                                        phase with it in scan shift
   ===========  ==========  ==========  =====================================

The clock trees start at the ``clk`` and ``reg_clk`` pins.
The tables below give the latency from the pin to the registers' clock
pins, the mean of the early and late arrival with extracted parasitics (one
set of RC rules for every corner).
The figures for all registers and for the partitions come from the flow's
clock report of run D7.
Those for the port registers, the registers behind the ports of each
interface, come from ``scripts/port_clocks.tcl`` on the same layout.
The partitions' figure adds the mean latency of the partition's own
registers in run R4 to the arrival at each partition's clock pin.

.. table:: Latency of ``clk`` in run D7, ps

   ========  ====================  ====================  ====================  ==========
   Corner    All top registers     LLR input registers   Decoded-output        Partitions'
             (1,860), mean, skew   (50), mean, skew      registers (34), mean  registers
                                                         and skew
   ========  ====================  ====================  ====================  ==========
   Slow      596.1, 38.0           598.4, 7.6            603.0, 6.9            587.3
   Typical   439.8, 32.4           435.7, 15.5           448.5, 5.2            433.1
   Fast      350.3, 31.9           342.4, 19.7           359.6, 4.4            345.4
   ========  ====================  ====================  ====================  ==========

.. table:: Latency of ``reg_clk`` in run D7, ps

   ========  ====================  ====================  ====================
   Corner    All registers (124),  Register-port input   Register-port output
             mean, skew            registers (40)        registers (33)
   ========  ====================  ====================  ====================
   Slow      602.5, 1.5            602.5, 1.4            602.6, 1.4
   Typical   443.3, 2.6            444.2, 1.1            444.2, 1.1
   Fast      348.8, 2.8            349.8, 1.0            349.9, 0.9
   ========  ====================  ====================  ====================

Every port register is within 10.7 ps of the mean of its clock's
registers.
``llr_valid`` also enables the clock gate of the LLR input register, which
sits earlier in the tree and is left out of the latency above.
The sign-off, which extracts the layout afresh, puts the mean of clk's
registers at 609.9, 451.5 and 360.5 ps and that of reg_clk's at 600.0,
441.7 and 347.7 ps (slow, typical, fast), and every register on a port path
of either clock within 21.0 ps of its clock's mean, in run D7.
The port budgets of section 6 count from the mean latency of the port's
clock, so the PHY's clock tree should treat ``clk`` and ``reg_clk`` as
macro clock pins with these mean insertion delays.

In scan shift the two clocks are timed as one, and the decoder's reg_clk
tree has a delay chain that brings its mean latency to that of clk.
The PHY must therefore deliver them in phase at the pins.
The hold slack of the paths between them gives the skew that the pins may
see, as listed below.

.. table:: Hold slack between the clocks in scan shift, run D7, ps

   ========  ================================  ================================
   Corner    ``clk`` to ``reg_clk``, bounds    ``reg_clk`` to ``clk``, bounds
             how late ``reg_clk`` may come     how late ``clk`` may come
   ========  ================================  ================================
   Slow      24.3                              212.2
   Typical   12.6                              138.0
   Fast      8.2                               88.2
   ========  ================================  ================================

6 Port Budgets
==============

The constraints give each interface the delay outside the decoder shown
below, in the functional mode.
A budget counts from the mean clock arrival at the decoder's registers of
its clock (section 5), not from the clock pin.
The constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load
every output with 5 fF.

.. table:: Port budgets, functional mode

   ===========================  ===================================  ========  =========  ======
   Interface                    Ports                                Clock     Max        Min
   ===========================  ===================================  ========  =========  ======
   LLR stream, input            ``llr_valid``, ``llr_first``,        clk       380 ps     0
                                ``llr_data``
   Decoded output               ``dec_valid``, ``dec_first``,        clk       425 ps     0
                                ``dec_data``
   Register port, input         ``reg_req``, ``reg_write``,          reg_clk   5 ns       0
                                ``reg_addr``, ``reg_wdata``
   Register port, output        ``reg_ack``, ``reg_rdata``           reg_clk   5 ns       0
   Scan, input and output       ``scan_en``, chains 0 to 49          clk       471.5 ps   0
   Scan, input and output       chain 50                             reg_clk   5 ns       0
   ===========================  ===================================  ========  =========  ======

``rst_n`` and ``reg_rst_n`` are asynchronous.
Each is bounded to 943 ps from its pin to the first stage of its
synchronizer, with no hold check.
The crossings between the two clocks lie inside the decoder, where the
constraints bound them to one core cycle.
In scan shift every port has 5 ns of the 10 ns period outside.

The slack of run D7 on the paths from and to each interface is given below,
timed by ``scripts/port_clocks.tcl`` with the decoder's constraints.

.. table:: Port slack of run D7, functional mode, ps

   =====================  ======  =======  ======  ======  =======  ======
   Interface              Setup                    Hold
   =====================  ======  =======  ======  ======  =======  ======
   Corner                 Slow    Typical  Fast    Slow    Typical  Fast
   LLR stream             107.4   249.4    353.8   85.8    59.0     16.7
   Decoded output         206.7   299.9    322.0   192.3   130.4    118.2
   Register port, input   4358.4  4567.2   4677.3  62.1    37.4     20.1
   Register port, output  4825.9  4871.2   4898.8  101.5   66.2     46.0
   =====================  ======  =======  ======  ======  =======  ======

7 Resets
========

``rst_n`` resets the core and ``reg_rst_n`` the register logic.
Both are active low and asynchronous at the pins, and each passes a
two-stage synchronizer in its own clock domain and then acts synchronously,
because the kit's scan flop has no asynchronous reset.
Each reset's clock must therefore run while the reset is low.
The partitions register the core reset once more.

.. table:: Resets

   =============  ========================  ======================================  ==================
   Reset          Synchronizer              Clears                                  Leaves alone
   =============  ========================  ======================================  ==================
   ``rst_n``      ``u_core_reset``, clk     Beats and blocks in flight, the         CTRL, the register
                                            output, counters and LAST               port
   ``reg_rst_n``  ``u_register_reset``,     CTRL (to 0x00000371) and the status     Decoding
                  reg_clk                   copies, which read 0 until renewed
   =============  ========================  ======================================  ==================

The two resets need no order, because each acts in its own domain only.
At power-up both are held low with both clocks running, and they may be
released in either order.
While the core alone is in reset the register port works as usual, a CTRL
write is kept for the next block, and LAST reads CORE_RESET at 1.
After a register reset alone, blocks whose last beat comes 40 reg_clk
cycles or more after it take the reset value of CTRL.
The edges at which each reset takes effect are given in Congaree-LDPC
Interface, section 5.

8 Scan
======

Every flop of the decoder is on one of 51 chains, listed below.
Chain c of partition p runs from ``scan_in[6 p + c]`` to
``scan_out[6 p + c]``.

.. table:: Scan chains

   =======  =====================================  ========  ==========================  ===
   Chains   Ports                                  Clock     Flops in each chain         Run
   =======  =====================================  ========  ==========================  ===
   0 to 47  ``scan_in[6 p + c]`` to                clk       1,943 for c = 0, 1,944      R4
            ``scan_out[6 p + c]``                            for c = 1 to 5
   48, 49   ``scan_in[48]``, ``scan_in[49]`` to    clk       930                         D7
            ``scan_out[48]``, ``scan_out[49]``
   50       ``scan_in[50]`` to ``scan_out[50]``    reg_clk   124                         D7
   =======  =====================================  ========  ==========================  ===

The decoder has no test-mode pin.
``scan_en`` at 1 selects the shift path of every scan flop and opens every
clock gate, whose test enable it drives.
In the functional mode ``scan_en`` must be 0.
Shift runs both clocks at 100 MHz, in phase at the pins (section 5).
A chain may invert its data, because the kit's scan flop has only an
inverted output.
The partitions' chains are ordered by clock leaf after the clock tree is
built, and the top's by location.

9 Power and IR Drop
===================

The sign-off takes the power of the testbench's workload run (a block every
320 cycles with clk at 943 ps) at the typical corner, with the activity of a
simulation without cell delays, so glitch power is left out.
Each of the 13 macros of a partition counts with its typical Liberty power
and 0.4 mW more.
The drop is static, with ideal supplies at the level's supply pins.
Every figure below is therefore an estimate.

.. table:: Power and static drop (estimates)

   ===========================  ===============  ===============
   Figure                       Partition (R4)   Decoder (D7)
   ===========================  ===============  ===============
   Power, workload, typical     52.56 mW         426.3 mW
   Of it, macros                44.09 mW         420.5 mW
   Static drop, VDD             0.574%           0.974%
   Static drop, VSS             0.579%           0.884%
   Drop limit                   1.0%             2.0%
   ===========================  ===============  ===============

The decoder's macros are its eight partitions, each counted with the
52.56 mW of run R4.
The decoder's drop runs from its M9 pins to the partitions' M6 pins, and the
partition's from its M6 pins to its cells, so a cell in a partition sees at
most 1.548% on VDD and 1.463% on VSS below the decoder's pins.
Eight decoders draw about 3.41 W.

10 Not Checked
==============

The items below were not checked, or were checked only in part.

* The kit has no layout of the SRAM macro ``fakeram7_64x28``, so DRC and
  LVS take it by its LEF pins, and its timing and power rest on a
  typical-only view.
* The kit has no LVS deck.
  The sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device, and at the top it traced the partitions to their
  pins only.
* The DRC deck runs on a sample of the die's windows, 39 of 195 for the
  partition in run R4 and 360 of 1,798 for the top in run D7.
  Markers in the rules that the kit's own cells break too (11 rules in the
  partition, 16 at the top) are not judged.
* The kit has no antenna rules.
* The drop is static only.
  Dynamic drop and electromigration were not analysed.
* One set of RC rules serves the slow and the fast corner.
* Equivalence between the RTL and the layouts' netlists was checked with
  ``scan_en`` at 0 only, and the scan outputs were not compared.
* The parity-check matrix has not been compared with the matrix that the
  standard publishes (Congaree-LDPC Decoder Specification, section 12).
* Only R0 has been built and checked (section 2).

11 Hand-off Views
=================

The views for the PHY are built by ``make handoff`` into ``build/handoff``.
From release 1.4 they are the views of ECO 2's top at 943 ps (section
14), and of the partition, which neither ECO changes; ``make handoff``
writes the 1.15 GHz grade's views from that grade's ECO 2 top into
``build/handoff_1150``.
The target takes the final stages of the ECO and of the partition as
prerequisites and only writes views when they are up to date.
``make handoff-views`` writes the same folder from a finished build alone,
and ``HANDOFF_TOP``, ``PART`` and ``HANDOFF`` may name other folders.
``HANDOFF_TOP=build/ldpc_top`` gives the views of release 1.0 and
``HANDOFF_TOP=build/ldpc_top_eco1`` those of release 1.1, both with the
erratum of section 14.
Each view is then read back in a fresh session of the layout tool, one for
each level, and a missing view or a failed read fails the target.
The folder holds the views below, with ``<corner>`` one of slow, typical
and fast, and ``<mode>`` func or shift.

.. table:: Hand-off views

   ================================  ==========================================
   File                              Contents
   ================================  ==========================================
   ``ldpc_top.gds``                  Merged GDS with the partitions, in which
                                     the memory macros are empty
   ``ldpc_top.lef``                  Outline, signal pins on M5, supply pins
                                     on M8 and M9, M1 to M7 blocked
   ``ldpc_top_<corner>.lib``         Timing view of the functional mode, with
                                     ``clk`` and ``reg_clk`` and no input
                                     drivers
   ``ldpc_part.lef``,                The partition's views, as the top reads
   ``ldpc_part_<corner>.lib``        them
   ``ldpc_top.v``, ``ldpc_part.v``   Final netlists with scan, fill and taps
   ``<level>_rcx_typical.spef``      Extracted parasitics of each level
   ``<level>_<mode>_<corner>.sdc``   Constraints with numeric values
   ``pin_order.csv``                 The pin order of section 3.1, unchanged
   ``notes.rst``                     Builds, commit, corners and estimates
   ================================  ==========================================

The partition's timing views and both SPEF files are written from
parasitics that OpenROAD extracts from each level's final DEF with the
kit's cut resistances, as the sign-off extracts them.
Views written before release 1.3 came from the router's own extraction,
which reads the top's clock nets up to 18% apart from the sign-off's
(``runs/views_flat.rst``); re-timed with the corrected views, the tops'
sign-off moves by less than 1 ps of setup and not at all in hold.
The layout's own views, which the top's build reads, are still written
from the router's extraction, so that each release rebuilds to the layout
that was signed off.

The abstract blocks M1 to M7 over the whole outline and holds only the
supply pins on M8 and M9.
The timing views are written without the constraints' input drivers,
because the PHY times its own, and they leave out the bounds between
``clk`` and ``reg_clk``.
The constraints come one file to a corner, because each port budget refers
to the register whose clock arrives nearest the mean at that corner.
That register is picked in OpenROAD for each level and corner, with one
corner loaded, on the parasitics above and the partition's sign-off views,
as the sign-off and the flat timing pick it.
The router's budget helper, which picked them up to run C9, chose another
register than the sign-off's for 13 of the 18 budget references of both
folders, one for each level, corner and clock
(``runs/handoff_budgets.rst``).
The read-back compares every budget of every file with the register picked
for its corner, with the flat timing's registers at the slow and fast
corners, and with the sign-off's effective constraints of each mode and
corner.
Both SPEF files come from the platform's only set of RC rules, which names
no corner and is taken as typical.
Every timing figure of these views that passes the memory macros rests on
their typical-only view and is an estimate.

12 Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1, which adds the read-only register
ITERS at address 0x05 (Congaree-LDPC Interface, section 4.2).
ITERS holds the sum of the iteration counts of the blocks that BLOCKS.DONE
counts, so the PHY's firmware can form the mean number of iterations per
block.
The ECO was made on the routed top of release 1.0, and its plan is
ECO 1: Iteration-Sum Register.
Ports, pins, pin order, outline, the partitions and their placement, the
supply layers M8 and M9, the port budgets and the clock tree, apart from
the new sinks, are those of release 1.0, as the sign-off's frozen check of
run C6 shows, so sections 2 to 7 hold for both releases.

The table below gives what changed, from run C6, the clean rebuild of
both releases.

.. table:: Release 1.1 against release 1.0, run C6

   =================================  ==============  ==============
   Figure                             Release 1.0     Release 1.1
   =================================  ==============  ==============
   Top registers                      1,984           2,080
   Top cells after synthesis          4,680           4,967
   Top cells placed                   14,590          14,942
   Top cell area                      1,861.3 um2     1,918.1 um2
   Power, workload, typical           426.29 mW       426.28 mW
   Setup slack, func, slow            62.7 ps         60.2 ps
   Hold slack, func, fast             9.1 ps          7.2 ps
   Static drop, VDD                   0.974%          0.974%
   =================================  ==============  ==============

Run C9's sign-off, on the same layouts, reads the same hold slack in the
shift mode as in the functional mode at every corner of both tops, so the
hold row is also the worst of both modes.

The power and drop figures rest on the memory's typical-only view and are
estimates.

The top's own chains change as below, and the partitions' chains 0 to 47
are unchanged.

.. table:: Top chains of release 1.1

   =======  =====================================  ========  ======  ======
   Chain    Ports                                  Clock     1.0     1.1
   =======  =====================================  ========  ======  ======
   48       ``scan_in[48]`` to ``scan_out[48]``    clk       930     930
   49       ``scan_in[49]`` to ``scan_out[49]``    clk       930     994
   50       ``scan_in[50]`` to ``scan_out[50]``    reg_clk   124     156
   =======  =====================================  ========  ======  ======

Flat timing of release 1.1 in run C6 gives the same functional worst
slacks as release 1.0 (setup 48.0 ps at the slow corner, hold 14.9 ps at
the fast corner), but that run timed ideal clocks.
Run C8 propagated the clocks but read the router's own extraction, on
which a shift-mode hold path of release 1.1 read -2.3 ps at the fast
corner.
On the sign-off's parasitics, with the port budgets on the sign-off's
registers, release 1.0 reads +1.0 ps of setup and release 1.1 +10.8 ps,
both on a scan output, and both +3.4 ps of hold inside a partition, flat
(run V4); that path reads +10.3 ps.
No scan link of either release crosses between ``clk`` and ``reg_clk``.
In run C6, of the 16 flag hops, only the second of ``u_part2``
changes, by 1.2 ps of setup at the slow corner (516.5 to 517.7 ps), and
the shift mode's worst setup falls from 2,670.1 to 2,661.6 ps.
The workload's power differs by 0.01 mW; the sign-off's activity run of
release 1.1 lasts 4,963.3 ns against 4,923.3 ns, for the bench's reads of
ITERS, so the two figures average over different windows.
The top's clock power rises from 1.4305 to 1.4328 mW.

13 The 1.15 GHz Grade
=====================

Release 1.2 adds a second speed grade of release 1.1's decoder, closed at
1.15 GHz (clk at 869 ps), beside the 1.06 GHz grade (Speed Grade
1.15 GHz).
The function, the register map, the ports, the pins with their places,
layers and order, the outline, the partitions and their placement, the
supply layers and every port budget in ps are those of release 1.1, so
sections 2 to 4 and 6 to 8 hold for both grades with 869 ps in place of
943 ps.
The scan ports' functional budget is half the period (434.5 ps), and
``rst_n`` and ``reg_rst_n`` are bounded to 869 ps.
Release 1.3 rebuilt the grade's top without one setting of release 1.2
that no report justified; its pins, supply pins and outline are still
those of release 1.1, and the figures below are of that top.

The grade's clock tree is its own.
The sign-off of run C9 puts the mean arrival at the top's registers as
below, so the PHY's clock tree must take the grade's insertion delay from
these figures or from the grade's views.

.. table:: Mean clock arrival at the top's registers, run C9, ps

   ===========  ===========================  ===========================
   Clock        1.06 GHz (release 1.1),      1.15 GHz,
                slow / typical / fast        slow / typical / fast
   ===========  ===========================  ===========================
   ``clk``      611.1 / 452.5 / 361.2        526.8 / 388.3 / 309.3
   ``reg_clk``  603.2 / 443.8 / 349.4        511.4 / 375.8 / 295.4
   ===========  ===========================  ===========================

.. table:: The 1.15 GHz grade against release 1.1, run C9

   =================================  ==============  ==============
   Figure                             1.06 GHz        1.15 GHz
   =================================  ==============  ==============
   Partition cells after synthesis    36,321          36,136
   Partition cells placed             42,652          42,553
   Partition SLVT share               4.0%            5.1%
   Top cells after synthesis          4,967           5,090
   Top cells placed                   14,942          13,406
   Top SLVT share                     8.9%            8.5%
   Power, partition, workload         52.56 mW        56.23 mW
   Power, decoder, workload           426.28 mW       456.06 mW
   Static drop, VDD                   0.974%          1.042%
   Setup slack, func, slow            60.7 ps         72.5 ps
   Top hold slack, fast               7.2 ps          8.9 ps
   Partition hold slack, fast         3.4 ps          5.9 ps
   =================================  ==============  ==============

Each hold figure is the worst of the functional and shift modes in run
C9's sign-off reports.
The two modes read the same hold at every corner, except in the 1.15 GHz
partition at the fast corner, where the shift mode reads 5.9 ps and the
functional mode 9.5 ps.

The power and drop figures rest on the memory's typical-only view and are
estimates.
Each partition has six chains of 1,943 or 1,944 flops, as in release 1.1,
and the top's own chains 48, 49 and 50 hold 962, 962 and 156 flops (930,
994 and 156 in release 1.1); chain 50 alone is on ``reg_clk``, and no
chain of either grade crosses between the clocks.

``make handoff`` writes the grade's views into ``build/handoff_1150``,
with the same files as section 11, and reads them back.

14 Release 1.4
==============

Release 1.4 gives the register port's outcomes at the edges of both
resets in register cycles (Congaree-LDPC Interface, sections 5.1 and 5.2).
The PHY must hold ``rst_n`` low for at least 3 reg_clk cycles; after a
shorter core reset the core is reset as usual, but the status read is not
specified until the copies are renewed, at most 40 reg_clk cycles later.

Releases 1.0 and 1.1, and the 1.15 GHz grade's top of release 1.2, miss
one outcome.
When a reply of the status crossing is in flight as a core reset begins,
LAST can read 0x000 for one reg_clk cycle, two or three register cycles
after the edge at which ``rst_n`` is first sampled low, where the
interface allows only the value before the reset or 0x100.
Firmware that reads LAST during a core reset of those releases can see
it; BLOCKS, DROPS and ITERS read 0, their reset value, in that cycle.
Their tops keep their layouts, and the sign-off lists the miss as their
erratum.

ECO 2 repairs it on release 1.1's routed top and on the grade's (ECO 2:
Reply Word Kept Through a Core Reset).
It adds 3 and 2 cells to the tops, removes 5 and 1, moves none and
reroutes 12 and 8 nets; ports, pins, pin order, outline, placement, the
clock tree, the supply layers and the port budgets are those of the tops
that it edits, as each ECO top's frozen check shows (runs Z4 and Z5), so
sections 2 to 9 and 13 hold unchanged.
The sign-off's slack of each ECO 2 top is within 0.2 ps of the top that
it edits (runs C9, Z4 and Z5, and the clean run C10).
