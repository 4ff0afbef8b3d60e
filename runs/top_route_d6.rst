..
   ==========================================================================
   top_route_d6.rst : the top's denser supply grid and its cost
   ==========================================================================

=================
Top Power Grid D6
=================

1 Runs
======

Run D6 is the top of run D5 on the supply grid of flow commit ``93d7b98``.
The M8 and M9 mesh runs at a pitch of 10.8 um instead of 21.6 um, and each
partition has M7 straps of its own at 5.4 um, the pitch of its M6 supply
pins, with a VSS and VDD pair on either side of its middle.
D6 was made by ``make top-final`` on the RTL of commit ``95b2d8f`` with the
partition of run R3, 8 threads and the tool versions of
``tools/README.rst``.
Its whole sign-off (``make top-signoff``) was stopped while the deck ran.
Run F6 is ``make flat-timing`` on D6.

Runs G6a to G6d measure what the grid costs the top's routing and timing.
Each takes the top to global route with 4 threads and the flow of commit
``5dd8a38``, and all four read the views of one partition build, made by
the same flow from the same RTL.
G6a has the grid of the flow before ``93d7b98`` and G6b the committed one,
each from ``make top-grt`` in a copy of the repository that differs in
``flow/pdn_top.tcl`` alone.
The global placer counts the straps in its routing estimate, so G6a and
G6b take different courses from global placement on.
G6c and G6d therefore change the grid alone.
G6c is G6a's placement with the new grid, and G6d is G6b's placement with
the old one, each taken through the clock tree and global route by the
flow's own scripts.
The grid was removed with ``pdngen -ripup`` and the other one laid in its
place.
G6a's own grid removed and laid again in the same way gave G6a's global
route to the last figure, and on one placement both grids give the same
clock tree.

The table below lists the runs.

.. table:: Runs D6, F6 and G6a to G6d

   ====  ===========  =======  =======  ===============================  ====
   Run   Target       RTL      Flow     Partition and placement          Grid
   ====  ===========  =======  =======  ===============================  ====
   D6    top-signoff  95b2d8f  93d7b98  run R3                           new
   F6    flat-timing  95b2d8f  93d7b98  run R3, D6's layout              new
   G6a   top-grt      95b2d8f  5dd8a38  own build, own placement         old
   G6b   top-grt      95b2d8f  5dd8a38  the same build, own placement    new
   G6c   grid swap    95b2d8f  5dd8a38  the same build, G6a's placement  new
   G6d   grid swap    95b2d8f  5dd8a38  the same build, G6b's placement  old
   ====  ===========  =======  =======  ===============================  ====

2 Static Drop
=============

In run D5 each partition drew its own run's 52.6 mW, and the sign-off's
static drop failed on both nets:

.. code-block:: text

   fail drop/VDD: 3.0281 % (at most 2), 21.2 mV at u_part4 (73.764, 61.701)
   fail drop/VSS: 2.6954 % (at most 2), 18.9 mV at u_part0 (73.764, 201.123)

The analysis feeds each partition's current into its M6 supply pins at the
partition's middle.
In D5 the nearest M7 strap of the same net, from the core grid at 10.8 um,
stood 3.8 um away (VDD in ``u_part4``), and the current crossed that span
on the partition's M6 pin.
The partitions' straps of D6 put a strap of each net 0.06 um from that
point, and the denser M8 and M9 mesh gives each net 57 supply pin shapes
on M9 instead of 29.

D6's sign-off passed the drop check.
Its figures below are read from its analysis logs and node voltages, and
D5's from its report, since D6's run replaced D5's node files.

.. table:: Static drop of runs D5 and D6 (estimates)

   ===========================  ==========================  ===========================
   Figure                       D5                          D6
   ===========================  ==========================  ===========================
   Power in the analysis        426.6 mW                    427 mW
   VDD drop, worst              21.2 mV, 3.03%              6.82 mV, 0.97%
   VDD worst point              ``u_part4`` (73.764,        ``u_part4`` (73.764,
                                61.701)                     61.701)
   VSS drop, worst              18.9 mV, 2.70%              6.19 mV, 0.88%
   VSS worst point              ``u_part0`` (73.764,        ``u_part2`` (387.396,
                                201.123)                    201.123)
   Supply pin shapes on M9      29 a net                    57 a net
   Limit                        2.0%                        2.0%
   ===========================  ==========================  ===========================

In D6 the eight worst nodes of each net are the eight partitions' feed
points, each at its partition's middle in x, on the M6 pin nearest its
middle in y.
VDD is worst in ``u_part4`` at the west end of the lower row, with
``u_part6`` 0.01 mV behind, and VSS in ``u_part2`` of the upper row, with
``u_part0`` 0.02 mV behind.
The VDD point lies between the VSS and VDD straps of the middle pair, 0.06
um west of the VDD strap (x 73.828 to 74.372 um) and 1.8 um above the
nearest VDD strap on M8.
The top's own cells see at most 1.68 mV on VDD (``clkbuf_6_6__f_clk``) and
1.88 mV on VSS (``clkbuf_9_5_0_clk``), both in the band.

3 Routing Cost
==============

Over the upper row M1 to M6 belong to the partitions, so the lower row's
wires, its clock among them, reach the band on M7 alone, vertically across
the row.
The old grid had the core's pair of 0.544 um M7 straps every 10.8 um over
the whole die.
The new one has the partitions' pairs every 5.4 um over each partition, and
the core's pairs only outside them.

The table below gives M7 over the upper row at global route, read from the
routing guides of each run's database by ``scripts/route_over_row.tcl``.
A free track is an M7 track that no strap comes closer to than the layer's
spacing, and a route across is a net's guide column that crosses the row's
middle at y = 201.0 um.

.. table:: M7 over the upper row at global route

   =============================  ======  ======  ======  ======  ======  ======
   Figure                         D5      D6      G6a     G6b     G6c     G6d
   =============================  ======  ======  ======  ======  ======  ======
   Grid                           old     new     old     new     new     old
   Tracks taken by straps         11.9%   23.7%   11.9%   23.7%   23.7%   11.9%
   Free tracks (of 9,113)         8,029   6,953   8,029   6,953   6,953   8,029
   Routes across                  461     471     456     451     454     442
   Share of the free tracks       5.7%    6.8%    5.7%    6.5%    6.5%    5.5%
   Busiest column, share          46%     43%     35%     39%     40%     40%
   M7 guides over the row, um     58,138  59,258  57,485  56,753  57,204  55,681
   =============================  ======  ======  ======  ======  ======  ======

The busiest column, 10.8 um wide, is the same in every run: x = 335.7 to
346.5 um, over the west end of ``u_part2``, straight above the load pins of
``u_part6`` below it.
There 52 routes crossed on 149 free tracks in G6a and 51 on 129 in G6c.

The router's own figures follow for the four global-route runs.
Every gcell edge over the derated capacity lies on a horizontal layer, one
track over, in the band or in the channel between the rows.
None is on M7, and every one still has free tracks.

.. table:: Global route of runs G6a to G6d

   ======================================  =========  =========  =========  =========
   Figure                                  G6a        G6b        G6c        G6d
   ======================================  =========  =========  =========  =========
   M7 resource after derating              2,844,287  2,516,041  2,516,041  2,844,287
   M7 demand, first route                  111,939    108,668    111,553    107,867
   M7 usage, first route                   3.94%      4.32%      4.43%      3.79%
   All layers' usage, first route          8.21%      8.59%      8.63%      8.17%
   Wire length, first route, um            327,422    323,937    327,633    324,052
   Edges over derated capacity, first      4          2          5          1
   Edges over derated capacity, repaired   14         6          9          12
   ======================================  =========  =========  =========  =========

On one placement the straps take 11.5% of M7's resource and add 0.5% to its
usage, and the first route has one more edge over its derated capacity,
the repaired route fewer.
From D5 to D6 the detailed route's M7 wire grew from 62,475 to 65,365 um,
its vias from 129,532 to 132,468, and both routes ended with 0 violations.

4 Timing at Global Route
========================

The table below gives the worst slack of the four runs, in the functional
mode unless the shift mode is named, on the first global route and after
the stage's repairs, with the clk registers' mean latency at the slow
corner as the clock tree stage reports it.

.. table:: Worst slack at global route, ps

   =================================  ======  ======  ======  ======
   Figure                             G6a     G6b     G6c     G6d
   =================================  ======  ======  ======  ======
   Setup, slow, first route           +21.4   +2.5    +21.8   -1.3
   Hold, slow, first route            -1.1    -11.5   -4.9    -14.0
   Hold, fast, first route            -1.8    -31.7   -5.1    -24.2
   Setup, slow, repaired              +60.7   +14.0   +53.6   +17.9
   Setup, fast, repaired              +232.1  +198.3  +229.1  +199.0
   Hold, slow, repaired               +28.3   +27.4   +28.3   +27.2
   Hold, fast, repaired               +8.5    +9.1    +8.5    +8.9
   Hold, shift, fast, repaired        +8.5    +8.4    +8.5    +2.9
   clk registers' mean latency, tree  569.5   635.3   569.5   635.3
   =================================  ======  ======  ======  ======

On one placement the new grid moves the repaired setup slack by -7.1 ps
(G6a to G6c) and -3.9 ps (G6d to G6b), and the first route's by +0.4 and
+3.8 ps.
The loss shows on the routes that leave the lower row: G6c's worst endpoint
is ``scan_out[33]``, which leaves ``u_part5`` and crosses ``u_part1`` on
M7, and its slack fell from +63.3 ps in G6a to +53.6 ps.
The global router's own spread is of the same size, since a fresh global
route of G6a's repaired database moved its worst setup from +60.7 to +50.8
ps.

The 46.7 ps between G6a and G6b belongs to the placement, not to the
routes.
G6b's tree, built on its own placement, puts the clk registers 66 ps later
at the slow corner, and its worst path is then ``rst_n``'s bound to the
reset synchronizer, whose input delay is taken from the clk tree's arrival
(730.7 ps in G6b, 604.7 ps in G6a) and so grows with the tree.
D5 and D6, a pair of the same kind, differ by 11.6 ps at global route
(+55.3 and +43.7 ps) and by 2.2 ps in flat timing, there in D6's favour.

5 Flat Timing
=============

The table below gives flat timing F6 beside F5, both made by
``make flat-timing`` on the routed top with the partition of run R3.

.. table:: Flat timing of runs F5 and F6, ps

   =====  ======  ===========  ===========  ==========  ==========
   Mode   Corner  Setup F5     Setup F6     Hold F5     Hold F6
   =====  ======  ===========  ===========  ==========  ==========
   func   slow    +11.6        +13.8        +16.9       +16.9
   func   fast    +212.9       +204.7       +4.9        +5.4
   shift  slow    +2,247.5     +2,312.6     +8.9        +16.6
   shift  fast    +3,634.3     +3,636.3     +4.9        +5.4
   =====  ======  ===========  ===========  ==========  ==========

Every total negative slack is 0, and every flag hop is positive in both
runs.
The worst of the 16 hops of each kind is given below in the functional
mode, with the partition where it lies.

.. table:: Worst flag hops of runs F5 and F6, slack in ps

   ===  ===========  ====================  ====================
   Hop  Check        F5                    F6
   ===  ===========  ====================  ====================
   1    setup, slow  253.7 (``u_part0``)   286.4 (``u_part4``)
   1    hold, slow   144.6 (``u_part6``)   157.1 (``u_part1``)
   1    setup, fast  597.8 (``u_part0``)   601.2 (``u_part4``)
   1    hold, fast   68.1 (``u_part6``)    72.0 (``u_part1``)
   2    setup, slow  206.5 (``u_part4``)   178.5 (``u_part3``)
   2    hold, slow   108.6 (``u_part1``)   148.2 (``u_part6``)
   2    setup, fast  571.0 (``u_part3``)   545.9 (``u_part3``)
   2    hold, fast   38.2 (``u_part1``)    63.4 (``u_part6``)
   ===  ===========  ====================  ====================

The worst functional setup path of both runs ends on a scan output of
``u_part1``'s chains, timed against clk.
The paths were read from a copy of each run's netlist and parasitics with
the flat timing's own setup, and are broken down below at the slow corner.

.. table:: Worst functional setup path at the slow corner, ps

   ==================================  =====================  =====================
   Point                               F5, ``scan_out[11]``   F6, ``scan_out[10]``
   ==================================  =====================  =====================
   Launch register in ``u_part1``      ``post_q[4]`` of       ``hd_word_q[0]``
                                       ``g_addr[56]``
   Clock at the launch register        583.8                  586.2
   Clock to output                     81.9                   92.3
   Partition's output buffer           32.7                   34.0
   Six hold buffers at the top         201.5                  199.9
   Port buffer and wires               41.3                   30.1
   Arrival                             941.3                  942.5
   Clock at the reference register     506.9                  510.0
   Output delay                        471.5                  471.5
   Required                            952.8                  956.3
   Slack                               +11.6                  +13.8
   ==================================  =====================  =====================

The functional constraints give the scan outputs of clk's 50 chains an
output delay of half the core period (471.5 ps) from the mean clk arrival,
and a minimum of 0 ps, which the shift mode gives them too.
A chain ends on a partition register whose clock arrives about 77 ps after
the reference register's, and the register, the partition's buffer and the
wire to the port take about 150 ps.
The global-route stage's hold repair, working on the partitions' views,
then meets the 0 ps minimum at the fast corner with six buffers a port.
In G6b, before that repair, ``scan_out[11]`` held by 1.3 ps at the fast
corner in both modes, under the repair's 8 ps margin.
At the slow corner the six buffers take about 200 ps, and they leave 11.6
and 13.8 ps of the half period.

The budget itself stays.
The scan outputs are don't-care in the functional mode (Congaree-LDPC
Interface, section 7), but the specification's limits hold every port
without a budget of its own to half the period in the functional mode, and
the sign-off's constraint check reads them so.
An output delay of 0 ps on these ports was tried on the layout of run D7
and failed that check, so it was dropped.

The margin is least here for a second reason, which lies in the flat
timing itself.
The constraints place each port budget against the register nearest the
clock's mean arrival.
In the flat netlist that search also takes in the partitions' registers,
whose clock arrives earlier than the top's own, and it chose a partition
register 506.9 ps and 510.0 ps after the clock edge, where the top's own
timing uses a top register near 596 ps.
The flat check thus held the scan outputs and every other port to a budget
about 90 ps tighter than the top's sign-off does.
On the layout of the clean rebuild C1 it missed by 10.5 ps on
``scan_out[39]``.
The flat timing now places the budgets on the registers that the top's
final stage chose with the partitions as blocks (``make top-final`` writes
them into ``reports/6_final.reference``), and the same layout then reads
+48.0 ps of setup at the slow corner (run F7, in the release record).

6 Sign-off
==========

D6's whole sign-off ran with the partition of run R3 until it was stopped
in the deck.
The lines below are from its log.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 64 s
   PASS  power        4 of 4 items passed, 361 s
   PASS  routing      6 of 6 items passed, 390 s
   PASS  ir           2 of 2 items passed, 533 s
           note: static, with ideal supplies: VDD over its 57 pin shapes on M9; VSS over its 57 pin shapes on M9
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 1507 s

Every one of the 26 checks that reached a verdict passed, and antenna,
frozen and rebuilt do not apply.
The slack check times the partitions by their views, and its reports give
the figures below.

.. table:: Sign-off slack of run D6, partitions by their views, ps

   =====  ======  =========  ========
   Mode   Corner  Setup      Hold
   =====  ======  =========  ========
   func   SS      +82.0      +25.2
   func   TT      +180.2     +15.1
   func   FF      +230.7     +8.8
   shift  SS      +3,505.4   +25.2
   shift  TT      +3,979.8   +15.1
   shift  FF      +4,226.6   +8.8
   =====  ======  =========  ========

The worst functional setup is again a scan output, ``scan_out[22]`` from
``u_part3``, and the worst hold lies between two registers of ``u_port4``.

7 Not Checked
=============

D6's deck had not finished when its sign-off was stopped, so drc, levels,
goals, faults and record have no verdict, and the run wrote no report and
no figures to the sign-off record.
The scan shift, four-state and target checks were not run on D6.
Runs G6a to G6d end at global route, so neither their detailed routes nor
their drop were checked, and no drop figure exists for either grid on one
placement.
The drop figures rest on the memory macros' typical-only views and on the
partitions' own 52.6 mW, and are estimates.
