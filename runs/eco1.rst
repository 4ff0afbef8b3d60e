..
   ==========================================================================
   eco1.rst : ECO 1 on the routed top, runs X1 to X6, C5, C6 and CI6
   ==========================================================================

=============================================
ECO 1 on the Routed Top, X1 to X6, C5 and C6
=============================================

1 Change
========

ECO 1 adds the register ITERS of release 1.1 (ECO 1: Iteration-Sum
Register) to the routed top of release 1.0.
``make eco1-source`` applies ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch`` to a copy of the sources, and ``make eco1-synth``
synthesizes the patched top with the release's script and constraints.
``scripts/eco_cones.py`` compares that netlist with the release's and finds
96 new registers and 32 changed ones (``u_regs.reg_rdata``).
It writes the 259 gates of their input cones, down to registers, clock
gates, ports and partition pins, as edits for ``flow/eco1.tcl``.

The layout script reads the release's ``6_final.odb`` and removes the
filler.
It adds the gates and the new registers, as scan flops, and joins the
cones' inputs to the release's nets by register and port name.
It then removes the 75 cells that the old input logic of ``reg_rdata``
leaves without loads.
Each new cell starts at the mean position of the cells it shares a net
with, and is legalized with every release cell locked.
Each new register takes the nearest leaf of its clock gate's tree that has
room, and the scan enable of the nearest release register.
The 64 core registers form one scan segment in chain 49 and the 32
register-domain ones one segment in chain 50, each inserted at the link
nearest its first register.
Design, setup and hold repair run on global routes with the release's
cells and nets held.
The changed nets are then routed by an incremental global route and the
detailed router, and the filler is put back.

2 Trials
========

Run X1 was the first whole pass.
Design repair buffered 236 nets of the release, because the global-route
estimate of the release's wires breaks slew limits that the extracted
layout meets, and it moved two of the release's drivers
(``input4830``, ``load_slew6812``).
Hold repair, aimed at the flow's 8 ps margin, padded 417 ends that already
met hold.
The script stopped at its own check that no release cell moves.
The fix holds every release cell and every release net that touches no new
cell, and puts back a release driver that the repair moves.
Hold repair now aims at zero and pads only the ends under zero to the
margin, as the release's ECO stage does.
Setup repair leaves the clock tree alone (``-skip_last_gasp``).

Run X2 is that script: 427 cells inserted, 75 removed, none resized or
moved, 555 nets routed anew, and no router violation left after five
passes.

Run X3, the first sign-off of X2, passed 28 checks and failed grid and ir.
The supply pins of the new cells and of all filler were on no net, because
the hold on every net included VDD and VSS, so ``global_connect`` skipped
them (ODB-0379).
The holds are now cleared before the last legalization.

The sign-off's mutant draw of X3 took no site in the new logic, so four
faults of ITERS (``tests/cases/eco1_fault.py``) were added to the ECO's
configuration.
Run X4 caught three of them.
The fourth, a register-side copy that keeps ITERS in a core reset, copied
the core's word, which the core reset had already cleared, so it changed
nothing that the bench could see.
It now keeps the copy's own old value, and run X5 caught all four.
Run X6, the whole sign-off of the fixed script's layout, was stopped by
the system for lack of memory while run C5 ran beside it; it had passed
every check that it reached, and it is not a sign-off.

Run C5 was the clean rebuild of commit ``06ca9d0`` from a fresh clone with
an empty build folder on 8 threads: ``make signoff`` exited 0 in 99
minutes with SIGNOFF PASS for the partition, the top of release 1.0 and
the top of ECO 1, and ``make handoff`` exited 0.
Its build folder was lost when the machine was replaced, before its
reports were copied into these records, so run C6, the clean rebuild of
commit ``9850b86`` (``06ca9d0`` with the tools' list only), was made in
the same way, and its figures stand below.

3 Result
========

Run C6 rebuilt release 1.0 and ECO 1 in one ``make signoff`` of 88
minutes, exit 0, on 8 threads, and ``make handoff`` wrote and read back
release 1.1's views in 23 s.

.. code-block:: text

   SIGNOFF PASS ldpc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

3.1 Edit
--------

The layout script's report (``5_eco.rpt``) and the sign-off's frozen check
agree:

.. table:: ECO 1's edit, run C6

   ===================  =======  =================================
   Figure               Value    Goal of the plan
   ===================  =======  =================================
   Cells added          427      96 to 800
   Cells removed        75       at most 150
   Cells resized        0        none set
   Cells moved          0        0
   Nets rerouted        826      1 to 1,500
   ===================  =======  =================================

The script routed 555 nets anew; the frozen check counts 826 nets whose
wiring differs from release 1.0's, because the router also rewires
neighbours of the changed nets.
The 427 cells are the 96 new registers, the 259 gates of the cones, 36
buffers of design repair (``load_slew*``) and 36 cells of hold repair
(``hold*``), as the report's cell list names them.
The router left 0 violations.

.. code-block:: text

   inserted 427, resized 0, moved 0, removed 75 cells; 555 nets routed anew
   scan segments (chain input, registers, inserted before)
     {scan_in[49]} 64 {u_status.reply_status\[15\]$_SDFF_PP0_}
     {scan_in[50]} 32 {u_regs.reg_rdata\[11\]$_SDFF_PP0_}
   chain lengths
     scan_in[48] 930
     scan_in[49] 994
     scan_in[50] 156

The frozen check's lines:

.. code-block:: text

   pass  ports        0 changes
   pass  pins         0 changes
   pass  pin_order    0 changes
   pass  outline      0 changes
   pass  placement    0 changes
   pass  clock_tree   0 changes
   pass  layer/M8     0 changes
   pass  layer/V8     0 changes
   pass  layer/M9     0 changes
   pass  listed       0 frozen.except names that match no change
   note: placement: frozen.except allows 75 changes
   note: clock_tree: frozen.except allows 96 changes

3.2 Timing
----------

Worst slack of the top in ps, from the sign-off of each top in run C6:

.. table:: Top timing before and after ECO 1, run C6

   =====  ======  ===============  ===============  ===============  ===============
   Mode   Corner  Setup, 1.0       Setup, 1.1       Hold, 1.0        Hold, 1.1
   =====  ======  ===============  ===============  ===============  ===============
   func   SS      +62.7            +60.2            +26.3            +18.4
   func   TT      +151.7           +151.2           +16.3            +12.2
   func   FF      +205.3           +204.5           +9.1             +7.2
   shift  SS      +2,967.6         +2,958.3         +26.3            +18.4
   shift  TT      +3,579.1         +3,573.5         +16.3            +12.2
   shift  FF      +3,929.7         +3,925.2         +9.1             +7.2
   =====  ======  ===============  ===============  ===============  ===============

Flat timing with eight copies of the partition gives setup +48.0 ps at SS
and hold +14.9 ps at FF in the functional mode for both releases.
The timing of the macros rests on their typical-only view, so these
figures are estimates.

3.3 Other checks
----------------

- DRC: the deck ran 258 rules on 360 of the die's 1,798 windows with no
  judged marker; 369,666 markers lie in 16 rules that stock blocks break
  too and are not judged (release 1.0: 362,454).
  The router's own report is empty.
- Antennas: not applicable; the kit has no antenna rules.
- Equivalence of the final netlist with the synthesis of the patched RTL:
  67 of 67 outputs and 2,080 of 2,080 registers' next states, clocks and
  resets proved equal, with the scan enable at 0.
- Crossings: 113 crossings, all listed, against 81 in release 1.0; the
  32 new ones are the wider transfer word, qualified by the existing
  toggle (``qualified/u_regs.request_ctrl``, 108 crossings against 76).
- Static drop: 0.974% on VDD and 0.884% on VSS, as in release 1.0.
- Goals: the three bench goals and the outline, and the five goals of the
  edit above, pass.
- Faults: the bench catches all four planted faults of ITERS.
- Mutants: 29 of 30 and 18 of 20, survivors 4, 92 and 97 as in release
  1.0; no mutant of the draw lies in the new logic.
- Scan shift simulation: 51 chains, 2,080 of 2,080 flops traced.
- Four-state simulation: cases both, core and reg pass, 0 unknown.
- Targets: 8 of 8, 14,942 standard cells in the top.

.. code-block:: text

   pass  faults  eco1_copy_kept_in_reset  caught by bench:run/test=core_reset
   pass  faults  eco1_sum_plus_one        caught by bench:run/test=workload
   pass  faults  eco1_sum_kept_in_reset   caught by bench:run/test=core_reset
   pass  faults  eco1_read_as_zero        caught by bench:run/test=workload
   pass  ir      drop/VDD  0.974 % (at most 2), 6.82 mV at u_part4
   pass  ir      drop/VSS  0.884 % (at most 2), 6.19 mV at u_part2

The sign-off's proof of the mutant survivors was stopped by the system
for lack of memory (Yosys ended by signal 9) in both tops' runs, as in
runs C2 to C4.

Run CI6, the CI script from a fresh clone of commit ``07bb2fc`` with an
empty HOME, passed its 19 steps in 694 s, among them the patched sources
(``eco1-source``) and the sign-off of ECO 1's RTL and bench with coverage
(``eco1-design``).


4 Weaknesses Left
=================

- The sign-off's mutant draw on ECO 1's configuration took no site in the new logic (run C6, and X3 before it). The four planted faults
  of ITERS stand in for it; no mutant of the new logic was drawn.
- The bench patch was tried on eight faults made by hand in a copy of the
  patched RTL, and the bench caught all eight, one of them only in the
  hard and params runs. None of the eight was caught by the read in the
  first register-clock cycle after the core reset alone, so no fault is
  known that only that check catches.
- The registers run writes all ones to the mapped read-only addresses and
  then expects CTRL to read 0x3F1, which is also the value that CTRL held
  before those writes. A decode fault that wrote CTRL on a write to one of
  those addresses would pass that check. The check is release 1.0's and is
  left as it is.
- The sign-off's proof of the surviving mutants was stopped for lack of
  memory in runs C2 to C6.
- CI checks ECO 1's patched RTL and bench with coverage, but runs no early
  layout check of the ECO; the ECO's layout is checked only by
  ``make signoff``.
