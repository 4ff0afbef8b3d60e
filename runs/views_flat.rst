..
   ==========================================================================
   views_flat.rst : the partition's views against flat timing
   ==========================================================================

=====================================================
The Partition's Views Against Flat Timing, V1 to V5
=====================================================

1 The Miss
==========

Run C8 timed ECO 1's top flat, with the clocks propagated, and read -2.3 ps
of hold at FF in the shift mode from ``u_status.reply_status[84]`` (clk)
to ``u_regs.status[84]`` (reg_clk), where ECO 1's sign-off reads +10.3 ps.
Both registers were added by ECO 1.
Runs V1 to V5 were made on commits ``c37c35c`` to ``25dfd38`` with the
layouts of the working build, which are those of run C8 (the DEFs compare
equal), one corner loaded in each session.

2 The Path
==========

The path is functional: ``u_status.reply_status[84]/QN`` drives one gate,
``eco1__07718_`` (NOR2x1), into ``u_regs.status[84]/D``.
It is the transfer word of the register handshake, which the crossing
check takes as qualified by the toggle.
It is no scan link.
The shift constraints leave ``scan_en`` free, and the sign-off times them
as they are: its effective constraints of the shift mode hold no case
analysis.
Both the flow and the sign-off therefore time capture paths between the
two clocks in that mode, as one clock at 100 MHz.
The constraint files said that the sign-off held ``scan_en`` at 1; that
note was wrong and has been corrected.

The flat shift report now lists every scan link that crosses between clk
and reg_clk.
There is none in release 1.0's, ECO 1's or the grade's top.
A run that lists reg_clk to reg_clk links as well finds chain 50's 156
links, all on reg_clk, with +7.7 ps of hold or more at FF.

3 Where the 12.6 ps Comes From
==============================

Run V1 timed the path at FF four ways in the router's timer: the top with
the partitions by their views (as the sign-off reads them) and flat, each
on the router's own extraction (``6_final.spef``, which the flat timing
read) and on the sign-off's.

.. table:: Run V1, hold at FF in the shift mode (ps)

   ===========================  =============  =============  ======  =======
   Parasitics                   Launch clock   Capture clock  Data    Slack
   ===========================  =============  =============  ======  =======
   Router's, views              338.0          375.8          49.8    -2.26
   Router's, flat               338.0          375.8          49.8    -2.26
   Sign-off's, views            350.2          374.5          48.9    +10.33
   Sign-off's, flat             350.2          374.5          48.9    +10.33
   ===========================  =============  =============  ======  =======

On the same parasitics, the views and the flat netlists agree to the
hundredth of a picosecond, and the clock arrives at both registers at the
same time either way.
The whole difference lies in the extraction.
On the sign-off's parasitics the clk tree arrives 12.2 ps later and the
reg_clk tree 1.4 ps earlier, and the data path is 0.9 ps faster, which
makes up the 12.6 ps.

Run V2 compared the extractions.
The sign-off extracts the DEF in OpenROAD with the kit's cut resistances;
the flow extracted its own database in the router.
Both use the kit's one rule file, and they differ:

.. table:: Run V2, capacitance of ECO 1's top, sum over its nets

   ==============================  =========  ===============  ==================
   Net                             Router's   Sign-off's       OpenROAD from DEF
   ==============================  =========  ===============  ==================
   ``clknet_0_clk``                11.62 fF   12.86 fF         12.86 fF
   ``clknet_2_0_0_clk``            14.51 fF   17.08 fF         17.08 fF
   ``clknet_4_0_0_clk``            26.68 fF   28.96 fF         28.96 fF
   All 15,755 nets                 54.11 pF   50.70 pF         50.70 pF
   ==============================  =========  ===============  ==================

OpenROAD, reading the DEF with the kit's cut resistances set in ohms
(``flow/extract.tcl``), gives the sign-off's parasitics line for line,
headers aside, for ECO 1's top and for the partition.
Over the 6,240 data pins of the top's registers, the router's extraction
moved the hold slack at FF in the shift mode by -29.9 to +19.7 ps and the
early clock arrival by -15.3 to +1.3 ps against the sign-off's.

The fix is at that cause.
Each routed level's parasitics are now extracted from its DEF in OpenROAD
(``6_final.rc.spef``), and the flat timing, the partition's views for the
tops' sign-off and the hand-off, and the hand-off's parasitics are taken
from them.
The layout's own views (``abstract/``) and the router's extraction stay
as they were, so that releases 1.0 and 1.1 and the grade rebuild to the
layouts that were signed off.

4 The Views Against Flat
========================

Run V3 timed every data pin of the top's registers and every output port
(``make views-vs-flat``) with the partitions by their views and flat, on
the extraction above, with the port budgets on the registers that the
sign-off picks at each corner.
Before is the layout's views, written from the router's extraction; after
is the views written from OpenROAD's.

.. table:: Run V3, flat less hierarchical slack of the top's own pins (ps)

   =======================  ==============  =====================  =====================
   Top                      Mode, corner    Before (layout views)  After (sign-off views)
   =======================  ==============  =====================  =====================
   Release 1.0              func, SS setup  -2.49 to +7.68         0.00 to +5.46
   Release 1.0              func, FF hold   -2.34 to +2.62         -0.20 to +2.62
   Release 1.0              shift, FF hold  -6.12 to +2.50         -5.83 to +0.15
   ECO 1 (release 1.1)      func, SS setup  -2.49 to +7.68         0.00 to +3.89
   ECO 1 (release 1.1)      func, FF hold   -2.34 to +2.63         -0.20 to +2.63
   ECO 1 (release 1.1)      shift, FF hold  -6.12 to +2.50         -5.83 to +0.16
   1.15 GHz grade           func, SS setup  0.00 to +10.15         0.00 to +1.17
   1.15 GHz grade           func, FF hold   -3.34 to +1.05         -0.26 to +0.22
   1.15 GHz grade           shift, FF hold  -3.34 to +1.05         -2.44 to +0.22
   =======================  ==============  =====================  =====================

The early clock arrival at every register is equal, hierarchical and flat,
at both corners: the views give the top's tree the load that the
partition's netlist gives it.
The worst pin of each mode is the same both ways, within 0.6 ps.
The largest difference left, -5.8 ps at FF in the shift mode, is on the
scan enable pins of the top's registers near partitions 4 to 6, with
more than 440 ps of slack.
There the buffer ``rebuffer234`` drives a partition's ``scan_en`` pin
with 18.45 fF either way, but the view gives that pin as a lumped
capacitance, while flat part of it lies behind the partition's own wire,
so the buffer's delay reads 24.6 ps hierarchically and 18.5 ps flat.
The views are therefore pessimistic for setup and optimistic for hold on
a partition input with a long internal wire, by about 6 ps on this one.

Run V5 re-timed the tops in the sign-off with the corrected views (``signoff
run ... --only slack``, 4 threads).

.. table:: Run V5, the sign-off's slack before (C8, C8H) and after (ps)

   ====================  ============================  ============================
   Top                   Setup SS / TT / FF, before    Setup SS / TT / FF, after
   ====================  ============================  ============================
   Release 1.0           +62.7 / +151.7 / +205.3       +63.2 / +152.4 / +206.1
   ECO 1                 +60.2 / +151.2 / +204.5       +60.7 / +152.0 / +205.3
   1.15 GHz grade (K8)   +70.0 / +168.5 / +212.5       +70.8 / +170.2 / +212.9
   ====================  ============================  ============================

Hold is unchanged at every corner: +9.1, +7.2 and +8.9 ps at FF.

5 Release 1.0's Flat Setup Path
===============================

The +1.7 ps of run C8 at SS in the functional mode is the scan output
``scan_out[26]``: partition 4's ``scan_out[2]`` through two repeaters, the
output buffer and four hold cells to the port, against the 50% output
budget.
The sign-off gives the same path +68.8 ps (C8) and +67.9 ps with the
corrected views.
The difference comes from the top's side, not from the partition.
The views and the partition's netlist differ by 0.6 ps on it (run V3).
The flat timing counted the budget from a register that the top's final
stage had picked with three corners loaded, earlier than the sign-off's
``u_exchange.parity_in[45]``; it now takes the sign-off's pick, made in
OpenROAD from the DEF (``scripts/flat_references.tcl``).
On that register the router's timer still reads +1.0 ps, because it takes
the reference register's early clock arrival for the setup check,
1,515.9 ps, where the sign-off takes the late one, 1,589.9 ps.
The flat timing is that much stricter on every output budget at SS.

6 No ECO 2
==========

On the sign-off's parasitics the path holds +10.3 ps flat and
hierarchically, so there is nothing to repair and no ECO 2 was made.
Run V4 (``make flat-timing`` on each top) reads:

.. table:: Run V4, flat timing (ps)

   ==============  ====================  =====================  ===============================
   Top             Func setup SS         Hold FF, func / shift  Worst hold at FF
   ==============  ====================  =====================  ===============================
   Release 1.0     +1.0 (scan_out[26])   +3.4 / +3.4            a memory address pin in u_part1
   ECO 1           +10.8 (scan_out[45])  +3.4 / +3.4            the same
   1.15 GHz grade  +30.7 (scan_out[19])  +9.0 / +9.0            a scan link of the top
   ==============  ====================  =====================  ===============================

The +3.4 ps at FF is inside a partition, on a memory's address pin, as in
the partition's own sign-off (+3.4 ps, run C3).
ECO 1's row in ``signoff/pending`` was removed.

7 Left Open
===========

- The router's timer and the sign-off's differ on port budgets with a
  reference register, by about 74 ps at SS on setup (section 5).
- The hand-off's SDCs are still written in the router, whose budget helper
  leaves the partitions and memories out of the mean; their reference
  registers may differ from the sign-off's.
- A view gives each input pin as a lumped capacitance, which reads a
  driver up to 6 ps slower than flat timing does on ``scan_en``
  (section 4); the views were left so.
