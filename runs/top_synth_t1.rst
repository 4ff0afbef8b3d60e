..
   ==========================================================================
   top_synth_t1.rst : first synthesis of the top and its outline
   ==========================================================================

=============================
Top Synthesis T1 and Outline
=============================

1 Run
=====

Run T1 is ``make top-synth`` on the RTL of commit ``dec224b`` and the flow
of commit ``d06d899``,
with the partition as a black box timed by the slow view of run A2 (the
views of the placed partition of run P2).
It took 2 s on 8 threads.

2 Cells
=======

The table below gives the top's own cells from ``build/ldpc_top/synth.stats``.

.. table:: Top netlist of run T1

   ====================  ========  =========
   Kind                  Cells     Area um2
   ====================  ========  =========
   Standard cells        4,670     807.0
   Flops (DFFHQNx*, L)   1,984     578.6
   Clock gates (ICGx1)   22        5.8
   Partitions            8         (views)
   ====================  ========  =========

Of the standard cells 42.8% are LVT and 57.2% RVT; no SLVT cell was
needed.
The planned size of the top's own logic is 28,000 cells.
Synthesis warns that the cells give x after power-up at
``u_regs.request_ctrl`` and two more registers where the RTL has a value
through a choice whose arms agree (the choice depends on
``u_core_reset.stage2``).

3 Outline
=========

The top's outline follows from the partition's (run S1's record) and is
worked out by the floorplan step from the partition's LEF.
The table below gives the terms.

.. table:: Top outline

   ===========================  ==========================================
   Term                         Size um
   ===========================  ==========================================
   Partition                    145.80 x 126.09
   Channels between partitions  10.80, both ways
   Band along the north edge    22.14 (82 rows)
   West, east and south margin  0.54
   Width                        2 x 0.54 + 4 x 145.80 + 3 x 10.80 = 616.68
   Height                       0.54 + 2 x 126.09 + 10.80 + 22.14 = 285.66
   ===========================  ==========================================

The outline is 616.68 x 285.66 um, 2.16 to 1.
Rows in the 10.80 um channels between partitions are shorter than 14 um
and are dropped, because no tap would reach them.
The top's cells stand in the band, the channel between the rows and the
margins.
