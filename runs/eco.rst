..
   ==========================================================================
   eco.rst : ECO stage between routing and the final stage
   ==========================================================================

==================
ECO Stage E1 to E3
==================

1 Stage
=======

The ECO stage (``make part-eco`` and ``make top-eco``) runs at both levels
between detailed routing and the final stage, which now reads
``5_eco.odb``.
It extracts the routed layout and reads the SPEF at the slow and fast
corners in the functional mode, then counts the endpoints that miss setup
or hold at each corner, the max slew, capacitance and fanout violators,
the antenna violations and the router's DRC markers (a fresh check of the
database).
A miss is negative slack, read with both corners loaded, as the repairs
see them.
Both levels clock from ports only, so no corner's latency reaches the
other, and a session with one corner loaded read the same slacks within
1.4 ps on the layouts of runs E1 and E2.
The stage stops on a generated clock.

When nothing misses, ``5_eco.odb`` is a byte copy of ``5_route.odb``,
because a database written again differs in its bytes, and the report
``reports/5_eco.rpt`` says that there was nothing to fix.
Otherwise each round removes the filler and repairs what missed.
Hold repair aims only the missing ends at the flow's hold margin.
Every cell that the repair left alone is locked while the new and resized
cells are legalized.
The wires of every net whose pins changed, or that touches a new, resized
or moved cell, are destroyed inside an incremental global route.
The round then runs the detailed router and puts back the filler.
Rounds repeat, at most three, until nothing misses.
The stage fails if misses are left, and its report lists every inserted,
resized, moved and removed cell and every net routed anew.

2 Runs
======

Each run used 4 threads, the flow of commit ``a9f5389`` (E3 that of
``f945bfc``) and the tool versions of ``tools/README.rst``, in a build folder
of its own with a copy of its input.

.. table:: Runs of the ECO stage

   ===  =========  ======================================================  ======
   Run  Target     Input                                                   Time s
   ===  =========  ======================================================  ======
   E1   part-eco   routed partition of run R4                              9
   E2   top-eco    routed top of run D6, with the partition views it read  4
   E3   eco-fault  routed partition of run R4, ``eco_fault.sdc``           22
   ===  =========  ======================================================  ======

3 Signed-off Layouts
====================

On both signed-off layouts the stage found nothing to fix, and its
database is the input's, byte for byte.
The DEF written from ``5_eco.odb`` equals the one written from
``5_route.odb`` at both levels.
``make part-final`` on the output of E1 wrote a ``6_final.def`` identical
to that of run R4, and the top's final script on the output of E2 wrote
the ``6_final.def`` and ``6_final.summary.rpt`` of run D6 again.
The figures of both runs are given in the table below.

.. table:: Figures of runs E1 and E2, extracted, functional mode

   ==========================  ==========  ==========
   Figure                      E1          E2
   ==========================  ==========  ==========
   Setup worst, slow           +18.2 ps    +19.5 ps
   Setup worst, fast           +212.3 ps   +219.8 ps
   Hold worst, slow            +27.1 ps    +25.0 ps
   Hold worst, fast            +4.6 ps     +8.7 ps
   Endpoints that miss         0           0
   Slew, load, fanout          0           0
   Antenna violations          0           0
   Router DRC markers          0           0
   ==========================  ==========  ==========

The flow reads the partition's setup about 20 ps worse than the sign-off
does (+37.8 ps in run R4), and its hold 1.2 ps better (+3.4 ps).
The figure nearest to a miss is the partition's hold at the fast corner,
+4.6 ps here and +3.4 ps at sign-off, and the stage acts only below zero.

4 Fault
=======

``tests/cases/eco_fault.sdc`` sources the partition's functional
constraints and raises the hold uncertainty from 8 ps to 20 ps.
On R4's routed partition, 49 endpoints then miss hold at the fast corner,
two SRAM address pins by up to 7.4 ps and the others scan inputs.
``make eco-fault`` runs the stage on a copy and fails unless the report
says the layout was repaired.
Its result is given in the table below.

.. table:: Run E3, extracted, functional mode

   ==========================  ==========  ==========  ==========
   Figure                      Before      Round 1     Round 2
   ==========================  ==========  ==========  ==========
   Setup worst, slow           +18.2 ps    +18.2 ps    +18.2 ps
   Hold worst, fast            -7.4 ps     -1.0 ps     +0.1 ps
   Hold endpoints that miss    49          1           0
   Slew, load, fanout          0           0           0
   Antenna violations          0           0           0
   Router DRC markers          0           0           0
   ==========================  ==========  ==========  ==========

These lines are from the report of run E3.

.. code-block:: text

   result: repaired
   round 1: inserted 727, resized 105, moved 1, removed 0 cells; 1608 nets routed anew
   round 2: inserted 67, resized 38, moved 2, removed 0 cells; 218 nets routed anew

The router's passes went from 32 markers to 5 and then 0 in the first
round.
A second run of E3 wrote the same database, byte for byte.

The first round left one endpoint, which the second took.
In trials on E3's input before rounds were added, hold repair with the
flow's 8 ps margin as its target padded every end under it (6,832
buffers), and a 2 ps target met hold with 881 buffers but left two slew
violators.
Two checks were seen to fail.
With the constraints unchanged, ``make eco-fault`` failed on the report
of nothing to fix.
With 200 ps of hold uncertainty the stage stopped with RSZ-0060 (the hold
buffer limit) after 17,895 buffers.

5 Unchecked
===========

The stage times the functional mode only, and the shift mode and the
typical corner are left to the final stage and the sign-off.
No ECO output went through the sign-off.
The DRT-1231 retry of the detailed route did not occur in these runs.
Every figure involving the SRAMs rests on their typical-only model and
is an estimate.
