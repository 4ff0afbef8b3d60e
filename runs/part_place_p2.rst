..
   ==========================================================================
   part_place_p2.rst : first placement of the partition
   ==========================================================================

=============================
Partition Placement P2
=============================

1 Run
=====

Run P2 is ``make part-abstract`` on the RTL of commit ``dec224b`` and the
flow of commit ``d06d899``,
from the netlist of run S1 through floorplan, global placement with scan
stitching, detailed placement with timing repair, and the three timing
views (run A2).
Run P1 is the same with a trial copy of the constraints, in which
``part_id`` has the half-cycle budget of the other registered inputs
(``SDC_FUNC`` naming the copy).
Both time the slow corner with ideal clocks and placement parasitics.

.. table:: Stage times of run P2, 8 threads

   ===================  ======
   Stage                Time s
   ===================  ======
   Synthesis            8
   Floorplan            2
   Global placement     16
   Detailed placement   13
   Three views          11
   ===================  ======

2 Results
=========

The table below compares the two runs.

.. table:: Slow-corner setup after detailed placement

   =====================  ===============  ===============
   Figure                 P1 (half cycle)  P2 (clock edge)
   =====================  ===============  ===============
   part_id input delay    471.5 ps         0 ps
   Worst setup slack      +63.1 ps         +55.4 ps
   Total negative slack   0                0
   Failing endpoints      0                0
   =====================  ===============  ===============

The worst path of P2 runs from ``u_check.r_old_q[299]`` to
``xchg_flag[14]`` through 19 cells, two full adders among them:

.. code-block:: text

   Startpoint: u_check.r_old_q[299]$_DFF_P_
   Endpoint: xchg_flag[14]$_DFF_P_
                             829.1   data arrival time
                             884.5   data required time
                              55.4   slack (MET)

The target of -47 ps is met with 102 ps to spare.
Detailed placement used 8,579 um2, 47.4% of the core, and the six scan
chains hold 1,943 or 1,944 flops each.

3 Decision
==========

``part_id`` is tied at the top and never changes, so its paths start at
the clock edge in the constraints (input delay 0).
On an earlier RTL of the partition the half-cycle budget of ``part_id``
had failed the delivered-word check and the LLR buffer writes by 57 ps.
The RTL of this commit meets either way, as P1 shows; the budget stays at
the clock edge because it describes the tied input.

4 Not Checked
=============

Clock tree, hold, the fast and typical corners, routing and extracted
parasitics all come after this stage and are not judged here.
The views of run A2 carry ideal clocks, so the top's timing against them
leaves out the partition's clock latency.
