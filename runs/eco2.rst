..
   ==========================================================================
   eco2.rst : ECO 2 on both grades' routed tops, runs Z1 to Z7
   ==========================================================================

===========================================
ECO 2 on Both Grades' Routed Tops, Z1 to Z7
===========================================

1 Change
========

ECO 2 keeps the core's reply word through a core reset and holds the
register domain's status copies clear while CORE_RESET is set.
``make eco2-source`` applies ``eco/eco2_rtl.patch`` to a copy of release
1.1's sources: the enable of ``u_status.u_reply_gate`` becomes
``take & rst_n``, and ``u_regs.status`` is also cleared while
``core_reset`` is 1.
The edit is made on release 1.1's routed top (``build/ldpc_top_eco1``)
and on the 1.15 GHz grade's routed top (``build/ldpc_top_1150``).
``make eco2-synth`` and ``make grade-eco2-synth`` synthesize the patched
top under each grade's functional constraints.

``scripts/eco_changes.py`` compares the patched netlist with the routed
top's own final netlist.
Each net gets the value it takes under 256 random values of the leaves
(register and clock gate outputs, ports, partition pins), which are drawn
by name, so that both netlists see the same values.
A register D, clock gate ENA, partition input or output port whose net
differs is a changed sink.
From each changed sink both cones are followed back through buffers while
the gates have the same function and one input differs.
Where they part, the layout's net gets a new driver if every one of its
loads leads to a changed sink; otherwise only the changed loads move to a
net of their own.
The new logic is built from the patched cone, and every net whose value
the layout already has is taken from the layout.
``flow/eco2.tcl`` applies the edits with every old cell locked, removes
old gates left without loads, repairs on global routes only where
something misses, routes the changed nets and saves a database after
placement, after repair and after routing.
The routed layout then goes through ``flow/eco.tcl``, the project's ECO
step on extracted wires.

2 Trials
========

Run Z1 was the first pass, on a patch that changed only the gate's
enable, with a script that rebuilt the enable cone alone.
Hold repair ran although nothing missed, and put a buffer on a scan link
of release 1.1 (``hold12532`` on ``u_regs.status[64]/SI``), because the
repair pads every end that meets hold narrowly whenever it runs
(RSZ-9495).
Each repair now runs only on a miss at one of the four scenes, and the
pass gave three cells and seven nets.

The patch then gained the clear of the status copies.
The clear term is one net in front of the 101 copy flops' input gates,
and a rebuilt cone of each flop would have replaced 101 gates of release
1.1, beyond the plan's goals.
``scripts/eco_changes.py`` replaced the first script, so that only the
net where the logic parts is given new logic.
Run Z1 is not a result.

3 Edit
======

Runs Z2 (``make eco2-final``) and Z3 (``make grade-eco2-final``) built
the edited tops.
On release 1.1's top the clear term has two roots, release 1.1's and
ECO 1's copy for the 32 flops that ECO 1 added, and each gets an OR2 of
the old term and CORE_RESET.
The enable of the reply gate moves to a net that both tops already
carry, whose value is ``take & rst_n``, so it needs no cell.
The old OR2 in front of the gate stays, because it still feeds the load
multiplexers of the core's CTRL copy.

.. code-block:: text

   eco_changes: 102 changed sinks, 3 change points, 2 nets driven anew, 1 loads moved, 3 new cells
     driven anew _04513_ with the function of _04615_
     driven anew eco1__04769_ with the function of _04615_
     moved to _03627_: u_status.u_reply_gate.u_icg/ENA

   inserted 3, resized 0, moved 0, removed 5 cells; 9 nets routed anew
   pins of old cells on other nets
     u_status.u_reply_gate.u_icg/ENA: _03536_ -> _03535_

The grade's top has one root of the clear term, so its edit is smaller:

.. code-block:: text

   eco_changes: 102 changed sinks, 2 change points, 1 nets driven anew, 1 loads moved, 2 new cells
   inserted 2, resized 0, moved 0, removed 1 cells; 7 nets routed anew
     u_status.u_reply_gate.u_icg/ENA: _03631_ -> _04451_

No repair ran on either top: at global route no scene missed, and the
ECO step found nothing to fix on extracted wires (``5_eco.rpt``: result
nothing to fix, 0 router DRC violations).
The edit's figures, from the sign-off's frozen check, are given below
against the plan's goals.

.. table:: ECO 2's edit, runs Z4 and Z5

   ===================  =============  ==========  ================
   Figure               Release 1.1    Grade       Goal of the plan
   ===================  =============  ==========  ================
   Cells added          3              2           1 to 60
   Cells removed        5              1           at most 20
   Cells resized        0              0           none set
   Cells moved          0              0           0
   Nets rerouted        12             8           1 to 400
   ===================  =============  ==========  ================

The edited netlist of each top, read back by ``scripts/eco_changes.py``
against the patched netlist, has no sink left that differs, so the script
stops with "no sink of the layout differs from the patched netlist".

4 Sign-off
==========

Run Z4 (``make eco2-signoff``) and run Z5 (``make grade-eco2-signoff``)
each ran the whole sign-off on 8 threads, one after the other. A first
start of Z5 was stopped after its first checks, so that two sign-offs
would not run at once.

.. code-block:: text

   SIGNOFF PASS ldpc_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS ldpc_top_1150_eco2: 31 passed; not applicable: antenna, rebuilt, record

Worst slack in ps of each top before and after ECO 2, from the sign-off
reports of run C9 (the tops that the edit starts from) and runs Z4 and Z5:

.. table:: Top timing before and after ECO 2

   =====  =====  ======  ==========  ==========  ==========  ==========
   Check  Mode   Corner  1.1 before  1.1 after   Grade       Grade
                                                 before      after
   =====  =====  ======  ==========  ==========  ==========  ==========
   Setup  func   SS      +60.7       +60.7       +72.5       +72.6
   Setup  func   TT      +152.0      +152.0      +167.3      +167.1
   Setup  func   FF      +205.3      +205.3      +218.5      +218.5
   Setup  shift  SS      +2,958.8    +2,958.8    +3,815.5    +3,815.5
   Setup  shift  TT      +3,573.9    +3,573.9    +4,180.0    +4,179.8
   Setup  shift  FF      +3,925.5    +3,925.5    +4,379.9    +4,379.9
   Hold   both   SS      +18.4       +18.5       +23.6       +23.6
   Hold   both   TT      +12.2       +12.2       +15.4       +15.4
   Hold   both   FF      +7.2        +7.2        +8.9        +8.9
   =====  =====  ======  ==========  ==========  ==========  ==========

The other figures of the sign-off are these:

.. table:: Other sign-off figures, runs C9, Z4 and Z5

   =====================  ===============  ===============  ===============  ===============
   Figure                 1.1 before       1.1 after        Grade before     Grade after
   =====================  ===============  ===============  ===============  ===============
   Static drop, VDD       0.974%           0.974%           1.042%           1.042%
   Static drop, VSS       0.884%           0.884%           0.946%           0.946%
   Placed top cells       14,942           14,940           13,406           13,407
   Power, workload        426.28 mW        426.28 mW        456.06 mW        456.06 mW
   =====================  ===============  ===============  ===============  ===============

Equivalence of the final netlist with the patched synthesis proved 67 of
67 outputs and 2,080 of 2,080 registers' next states, clocks and resets
in runs Z4 and Z5, with the scan enable at 0; the frozen check found no change of
ports, pins, pin order, outline, clock tree or M8, V8 and M9, and no
placement change but the removed gates, which the configuration lists.

.. code-block:: text

   pass  faults  eco2_reply_cleared_in_reset  caught by bench:run/test=core_reset: BENCH FAIL at
                 20993.300 ns, cycle 22262: LAST read 00000000 in register c...
   pass  faults  eco1_sum_kept_in_reset   caught by bench:run/test=core_reset
   pass  faults  eco1_copy_kept_in_reset  caught by bench:run/test=core_reset
   pass  faults  eco1_sum_plus_one        caught by bench:run/test=workload
   pass  faults  eco1_read_as_zero        caught by bench:run/test=workload
   pass  faults  regs_last_writes_ctrl    caught by bench:run/test=registers
   pass  mutants all      29 of 30 caught (2 others proved equivalent)
   pass  mutants control  18 of 20 caught

The planted fault that undoes the change, the reply gate's enable back to
``take | ~rst_n``, fails the core_reset run in both tops' sign-off, where
LAST reads 0 in a register cycle after edge e (at 20,993.3 ns in run Z4
and at 19,843.3 ns in run Z5). The lines above are run Z4's; run Z5
caught the same six faults in the same runs.

5 Own Checks
============

Runs Z6 (``make eco2-checks``) and Z7 (``make grade-eco2-checks``) ran
the flat timing, the scan shift of the top, the four-state simulation of
ECO 2's RTL and the targets.

Each check's result is given below for both tops.

.. table:: Own checks, runs Z6 and Z7

   ====================  =====================================  =====================================
   Check                 Release 1.1's top with ECO 2 (Z6)      Grade's top with ECO 2 (Z7)
   ====================  =====================================  =====================================
   Flat timing, setup    +10.8 ps (func, SS, at scan_out[45])   +30.8 ps (func, SS, at scan_out[19])
   Flat timing, hold     +3.4 ps (FF, both modes, inside        +9.0 ps (FF, both modes, at
                         u_part1)                               u_port6.load_buf[0]/SI)
   Flag hops             16 of 16 positive, worst +202.6 ps     16 of 16 positive, worst +156.1 ps
                         setup at SS (u_part3, hop 2), +64.3    setup at SS (u_part3, hop 2), +45.9
                         ps hold at FF (u_part1, hop 2)         ps hold at FF (u_part5, hop 2)
   Scan links between    0                                      0
   the clocks
   Scan shift            51 chains, 2,080 of 2,080 flops        51 chains, 2,080 of 2,080 flops
   Four-state            both, core and reg cases, 0 unknown    both, core and reg cases, 0 unknown
   simulation
   Targets               8 of 8, 14,940 top cells               10 of 10 with the drop-in checks,
                                                                13,407 top cells
   ====================  =====================================  =====================================

Run C9 read +10.8 ps and +3.4 ps flat on release 1.1's top and +30.7 ps
and +9.0 ps on the grade's, with the same worst hops, so the edit moves
none of them by more than 0.1 ps.

6 What Was Not Checked
======================

- The testbench in ECO 2's patched sources changed while run Z4 ran.
  Its bench, coverage and gate-level runs used the testbench before the
  reset-edge checks of release 1.4 (``38f0512``), and its fault runs used
  the one with them; run Z5 used the latter throughout. The clean run
  C10 repeated the 1.06 GHz top's bench, coverage, gate-level and mutant
  runs with the final testbench: all pass, with Z4's figures
  (``runs/release_14.rst``, section 8).
- The four-state simulation read ``tests/xprop_tb.sv`` as it stood in the
  patched sources, without reads of the status registers right after
  both resets.
- The change points are found by random values of the leaves. Two nets
  that differ under none of the 256 values would be taken as equal; the
  sign-off's equivalence check, which proved both tops, would catch that.
- The script handles no new register and no cell with more than one
  output; it stops on either.
- The timing of the macros rests on their typical-only view, so every
  timing, power and drop figure above is an estimate.
