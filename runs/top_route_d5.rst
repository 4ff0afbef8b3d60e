..
   ==========================================================================
   top_route_d5.rst : clock tree, routing, sign-off and flat timing of the top
   ==========================================================================

=============================
Top Routing D1 to D5
=============================

1 Runs
======

Runs D1 to D5 take the top from its placement through the clock tree,
global and detailed routing, filler, final timing and the GDS
(``make top-final``), each in a build folder of its own given as ``TOP``,
with 8 threads and the tool versions of ``tools/README.rst``.
The partition enters by its routed views and GDS, copied from the
partition's build folder before each run and given as ``PART``.

.. table:: Runs D1 to D5

   ===  =======  =======  ========================================  ===========================
   Run  RTL      Flow     Partition                                 Sign-off
   ===  =======  =======  ========================================  ===========================
   D1   b9125ef  67296f4  routed before commit ``b9125ef``          slack, electrical, clocks
   D2   b9125ef  67296f4  the same                                  slack, electrical, clocks
   D3   b9125ef  67296f4  the same                                  slack, electrical, clocks
   D4   f2993a9  730401b  routed on RTL ``f2993a9``, first build    whole
   D5   f2993a9  c3e16d1  routed on RTL ``f2993a9``, flow a6ade27   whole, recorded
   ===  =======  =======  ========================================  ===========================

D1 to D3 were made while the flow of commit ``67296f4`` was being written,
and differ from it as section 2 says.
Flat timing (``make flat-timing``) ran on D3, D4 and D5.

.. table:: Stage times of run D5, 8 threads

   ==========================  ======
   Stage                       Time s
   ==========================  ======
   Synthesis                   2
   Floorplan                   1
   Global placement            9
   Detailed placement          6
   Clock tree and repair       16
   Global route and repair     14
   Detailed route and filler   5
   Final, GDS and picture      50
   Flat timing, two modes      60
   ==========================  ======

2 Causes and Fixes
==================

The first detailed route stopped on every pin of the partitions
(``No access point``, 1,640 pins).
The partitions stood at x = 0.54 + 156.6 k um, which is 0.012 um off the
top's M5 tracks, on which the partition's own pins lie.
They now stand on a 0.432 um grid, a multiple of the site width and the
M5 pitch: the edge margin is 0.864 um and the channels 11.016 um, and the
floorplan refuses a partition off that grid.
The outline grew from 616.68 x 285.66 um to 617.976 x 286.2 um.

In D1 the sign-off's shift mode failed hold between the clocks:

.. code-block:: text

   fail hold/shift/SS: -0.43639 ns (at least 0),
        u_regs.request_toggle$_DFFE_PP_/QN to u_status.u_request_sync.stage1$_DFF_P_/D;
        54 of 6908 endpoints miss

clk's tree waits for the partitions' insertion delay (about 265 ps at the
slow corner, from their clock report), so the top's clk registers sat
near 557 ps while reg_clk's, with a tree of four levels, sat at 117 ps.
In the shift mode both clocks come in phase from the tester and are timed
as one.
The flow now puts a chain of buffers at reg_clk's root after the tree is
built, until its registers' mean latency meets clk's, and its repairs
after the tree time the shift mode beside the functional one.

In D2 the chain met clk's latency as estimated on the placement (19
buffers), but the extracted clk tree came out 53 ps faster than that
estimate (597.5 ps against 544.3 ps), and reg_clk's registers were then
60 ps late.
The hold checks from ``scan_en``, which the shift mode times against clk's
mean, failed at reg_clk's registers (-64.5 ps at SS, 33 endpoints).
The chain now aims 50 ps under the estimate; in D3 it took 17 buffers, and
the extracted means were 554.5 ps (reg_clk) against 550.2 ps (clk).
D2's repairs also held ``scan_en`` at 1 in the shift mode, which left its
paths unrepaired and let a repair hang registers on its port net
(``port_buffers``); the repairs now take the shift mode as its
constraints give it, and the global-route stage gives every port a
buffer of its own where the repairs have taken it out.

D4 and D5 also have M2 rails over the top's M1 rails, with M1 to M2 and
M2 to M5 vias, as the partition has since its deck found bare V1 stacks
there.

.. table:: Sign-off's slack, electrical and clock checks of runs D1 to D3

   ==========================  =================  =================  ===========
   Figure                      D1                 D2                 D3
   ==========================  =================  =================  ===========
   reg_clk chain               none               19 buffers         17 buffers
   Setup slack (worst)         +94.3 ps           +52.4 ps           +79.2 ps
   Hold slack, shift, SS       -436.4 ps          -64.5 ps           +9.1 ps
   Hold endpoints missed, SS   54                 33                 0
   Ports without a buffer      40                 1                  0
   ==========================  =================  =================  ===========

3 Results
=========

The tables below give run D5, the last one, from the flow's own final
stage (extracted parasitics, partitions by their views) and from the
sign-off.

.. table:: Clock latency at the final stage of run D5, ps

   ========  ===================  ===========  ====================  ===========
   Corner    clk registers        clk skew     reg_clk registers     Partitions
             (mean)                            (mean)                (offset)
   ========  ===================  ===========  ====================  ===========
   Slow      548.4                48.9         536.3                 +6.2
   Typical   408.8                37.6         393.9                 +3.8
   Fast      328.2                32.5         309.7                 +3.1
   ========  ===================  ===========  ====================  ===========

The partitions' offset is the mean of their clock pins' arrival plus the
mean latency of their own registers, less the mean of the top's clk
registers.
The partitions' clock pins see 274 to 299 ps at the slow corner, and the
tree was built with a skew bound of 25 ps.

The picture below is run D5's merged GDS, drawn at ``make top-final`` by
``flow/gds_picture.py``: M3 among the cells in light blue, the top's M7
wires in dark blue and the M9 supply straps in orange.
The M7 wires crowd over the upper row, where the band reaches the lower
row's pins.

.. image:: ../doc/images/ldpc_top_route.png
   :width: 100%

.. table:: Layout of run D5

   ==========================  =========================================
   Figure                      Value
   ==========================  =========================================
   Die                         617.976 x 286.2 um, 176,865 um2
   Top's own cells             13,576: 1,984 flops, 2,609 hold buffers,
                               355 clock tree cells, 1,434 logic cells
                               and 7,194 other buffers and inverters
   Global route                5 gcell edges over the derated capacity,
                               none over the real track count
   Detailed route              0 violations
   ==========================  =========================================

4 Sign-off
==========

The last whole sign-off ran on run D4, whose layout differs from D5's only
in the flow's final-stage picture and the top's whole sign-off target; D5's
own whole run was stopped before its deck had finished, for lack of
machine time.
The lines below are from D4's report.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4342 s
   FAIL  structure    5 of 6 items passed
           fail unread_input: 25 unread inputs not listed under [[allow]]
   FAIL  levels       0 of 1 items passed
           fail ldpc_part: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for ldpc_top
   output_setup/func/SS  0.093477 ns, u_part7/scan_out[0] to scan_out[42]
   hold/func/FF          0.007104 ns, u_port7.load_valid to u_port7.load_data[16] (SI)
   drop/VDD              0.34986 % (at most 2), 2.45 mV at clkbuf_leaf_12_clk

The 25 unread inputs are write-data bits that no CTRL field holds
(bits 1 to 3 and 10 to 31); they are now allowed with that reason, and the
structure check passes on D4's layout.
``levels`` waits for a passing whole run of the partition on the same GDS,
and ``record`` for a recorded whole run of the top.

5 Flat Timing
=============

``make flat-timing`` links the top's and the partition's final netlists,
reads each partition copy's parasitics under its instance and the top's
own, and times each mode at the slow and fast corners.
The table below gives run D5.

.. table:: Flat timing of run D5, ps

   =====  ======  =========  =========  ========  ========
   Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
   =====  ======  =========  =========  ========  ========
   func   slow    +11.6      0          +16.9     0
   func   fast    +212.9     0          +4.9      0
   shift  slow    +2,247.5   0          +8.9      0
   shift  fast    +3,634.3   0          +4.9      0
   =====  ======  =========  =========  ========  ========

The worst functional setup path ends on ``scan_out[11]`` and the worst
hold path on ``u_exchange.flag_in[4]``'s scan input.
The flag hops are given below in the functional mode; hop 1 runs from a
partition's ``xchg_flag`` register to the top's exchange input register,
hop 2 from the exchange output register to the partition's ``flag_in_q``
register, each the worst of 16 lanes.

.. table:: Flag hops of run D5 in the functional mode, slack in ps

   =========  ===  ==========  =========  ==========  =========
   Partition  Hop  Setup slow  Hold slow  Setup fast  Hold fast
   =========  ===  ==========  =========  ==========  =========
   u_part0    1    253.7       220.4      597.8       107.5
   u_part0    2    229.4       360.6      575.2       166.4
   u_part1    1    455.8       222.3      682.5       103.4
   u_part1    2    561.3       108.6      741.1       38.2
   u_part2    1    555.9       164.8      732.9       73.4
   u_part2    2    467.5       170.2      698.1       80.0
   u_part3    1    303.5       208.2      626.7       91.8
   u_part3    2    210.2       327.5      571.0       153.0
   u_part4    1    310.1       312.1      617.5       160.3
   u_part4    2    206.5       316.3      577.7       138.8
   u_part5    1    489.7       205.4      705.5       93.1
   u_part5    2    463.8       205.4      689.6       97.8
   u_part6    1    607.7       144.6      757.7       68.1
   u_part6    2    592.2       141.1      757.9       58.8
   u_part7    1    447.6       175.9      685.7       90.7
   u_part7    2    315.8       294.2      621.4       137.5
   =========  ===  ==========  =========  ==========  =========

The flat timing was seen to fail twice on bad inputs: on a copy of D5's
top netlist without ``u_part3`` (``make flat-timing-fault``, which
expects ``u_part3/xchg_flag*/CLK: 0 pins, not 16``), and on D3 with the
core period cut to 800 ps in a trial copy of the constraints (setup WNS
-124.0 ps at the slow corner, exit status 1).

6 Not Checked
=============

No whole sign-off of the top has passed, and D5's whole run did not end.
The top's 50 mutants ran with D4's whole run only.
Power and drop rest on the macros' typical-only views and are estimates.
Run D6, on a denser supply grid, is recorded in Top Power Grid D6.
