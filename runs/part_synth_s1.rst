..
   ==========================================================================
   part_synth_s1.rst : first synthesis of the partition and its outline
   ==========================================================================

=====================================
Partition Synthesis S1 and Outline
=====================================

1 Run
=====

Run S1 is ``make part-synth`` on the RTL of commit ``dec224b`` and the flow of
commit ``d06d899``.
It took 8 s on 8 threads.
Run U1 is ``make part-units`` on the same commit, a second synthesis that
keeps every module, made only to split the area by unit.

2 Cells
=======

The table below gives the cell counts of S1 from ``build/ldpc_part/synth.stats``.
Areas are Liberty areas at the SS corner.

.. table:: Partition netlist of run S1

   ====================  ========  =========
   Kind                  Cells     Area um2
   ====================  ========  =========
   Standard cells        36,946    6,286.9
   Flops (DFFHQNx*, L)   11,663    3,401.2
   Clock gates (ICGx1)   272       71.4
   Memory macros         13        978.2
   ====================  ========  =========

Of the standard cells 43.6% are LVT, 46.9% RVT and 9.5% SLVT, under the
limit of 32% SLVT.
Every flop is ``DFFHQNx1``, ``x2`` or ``x3`` in LVT, each with an ``SDFHx*``
twin for the scan swap.
The clock gates are the RTL's ``ICGx1_ASAP7_75t_R`` and stay RVT.
The tool's own estimate of the layout missed the clock by 15 ps.

The next table splits run U1 by module.
Kept modules lose the optimization across their ports, so U1's total
(7,676 um2 with the macros) is about 5% above S1's.

.. table:: Area by unit, run U1

   ==================  =========  ======  =========
   Module              Instances  Cells   Area um2
   ==================  =========  ======  =========
   part_post           1          18,934  2,971.2
   ldpc_sram_64x28     13         13      978.2
   part_check          1          5,029   880.8
   part_read_net       1          3,800   548.8
   part_check_unit     16         5,391   528.7
   part_xor_perm       12         4,173   469.7
   part_correct_unit   16         2,956   360.4
   part_hd             1          1,762   262.6
   part_load           1          1,528   260.7
   part_write_net      1          1,296   142.4
   part_pipe           1          582     86.3
   ldpc_clock_gate     272        272     71.3
   ldpc_part (own)     1          470     70.7
   part_seq            2          337     43.9
   ==================  =========  ======  =========

The posterior arrays and column adders (``part_post``) hold 39% of the
partition's area.

3 Outline
=========

The core must hold the synthesized cells after the scan swap, the macros
as drawn and the taps at 50% utilization.
The swap adds 0.0729 um2 to each of the 11,663 flops, the macros take
14.63 x 6.00 um each in their LEF, and the taps and row-end caps of the
floorplan step take 61 um2.

.. table:: Area to be placed

   ==============================  =========
   Item                            Area um2
   ==============================  =========
   Standard cells of S1            6,286.9
   Scan swap                       850.2
   13 macros as drawn              1,141.1
   Taps and row-end caps           61.1
   Total                           8,339.3
   ==============================  =========

At 50% this asks for a core of at least 16,679 um2.
Global placement then adds about 3% of buffers (8,555 um2 in run P2), so
a core of 17,110 um2 is where placement reaches 50%.

The plan's top, about 616 x 286 um with two rows of four partitions,
channels of at most 12 um and a band about 22 um deep, leaves room for
partitions of 145.80 x 126.09 um (2,700 sites by 467 rows).
With 0.54 um margins their core is 144.72 x 125.01 um, 18,091 um2.
This outline was chosen: it holds S1 at 46.1% after the floorplan step and
47.3% after global placement, so the RTL can still grow by about 5% before
placement passes 50%.
The macro column takes 84.24 um of the core's 125.01 um height.

4 Sizing Decision
=================

``ROWS_PER_CYCLE`` stays at 16.
The count gives no reason to move it: 36,946 cells is above the plan's
26,000 but within the limit file's 52,000, and the networks are already the
bank select and XOR permutation that the storage order allows, about 2,500
cells of read network and permutations (``part_read_net`` and
``part_xor_perm`` of run U1).
The posterior arrays, fixed by the code and the two slots, are most of the
rest.
The other sizes of the accepted range do not fit the schedule (specification,
section 6.3): at 12 rows a block gets four iterations, and at 20 or 24 a
group straddles two layers.

5 Open Points
=============

The reference of the equivalence check found two reads past an array's
end in the RTL of this commit (``Index`` in ``ldpc_part`` and
``u_hd.g_check[2].coset``), so the proof took an x of the RTL as
don't-care.
Commit ``b9125ef`` indexes the constant table by block and partition
separately, and the reference has no x since.
