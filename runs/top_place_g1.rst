..
   ==========================================================================
   top_place_g1.rst : first placement of the top and scan_en's mode
   ==========================================================================

=============================
Top Placement G1
=============================

1 Run
=====

Run G1 is ``make top-place`` on the RTL of commit ``dec224b`` and the flow of
commit ``d06d899``,
with the views of run A2 for the eight partitions.
Run G0 is the same with a trial copy of the top's functional constraints
that leaves out the case analysis on ``scan_en``.
Both time the slow corner with ideal clocks and placement parasitics.
G1's three layout stages took 9 s together.

2 Cause
=======

In G0 ``scan_en`` has the half-cycle budget of the other scan ports, and
inside each partition it fans out to every scan flop and clock gate.
The partition's view asks for it 339 ps before the clock edge, so the wire
from the north edge to the partitions across the die cannot make it:

.. code-block:: text

   u_part7/scan_en (ldpc_part)           574.2  824.6 -250.4 (VIOLATED)
   u_part4/scan_en (ldpc_part)           583.4  773.1 -189.6 (VIOLATED)
   u_part6/scan_en (ldpc_part)           584.3  765.8 -181.5 (VIOLATED)

``scan_en`` is 0 in the functional mode, so these paths carry no data
there.
The functional constraints of both levels now hold it at 0 by case
analysis; the shift constraints leave it free, and placement still gives
its nets a buffer tree (``repair_design -case_ports``).

3 Results
=========

The table below compares the two runs.

.. table:: Slow-corner setup after detailed placement

   =====================  ===========  ===========
   Figure                 G0           G1
   =====================  ===========  ===========
   scan_en                free         held at 0
   Worst setup slack      -250.4 ps    +75.7 ps
   Total negative slack   -1,258.4 ps  0
   Failing endpoints      12           0
   =====================  ===========  ===========

The worst path of G1 leaves ``u_part4`` on ``scan_out[0]`` for the port
``scan_out[24]`` (227 ps inside the partition's view, 139 ps of wire and
three buffers).
The top's own three scan chains hold 930, 930 and 124 flops, the last on
``reg_clk``.
The interface pins lie on the north edge in the order of
``constraints/pin_order.csv``.

4 Not Checked
=============

The views carry ideal clocks, and the top has no clock tree yet.
Hold, the other corners and routing come later.
