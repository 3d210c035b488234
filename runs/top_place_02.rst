.. ===========================================================================
.. top_place_02.rst: second placement of bev_gather, from a clean checkout
.. ===========================================================================

===========================================
Top placement 02: clean checkout, 16 chains
===========================================

The whole flow ran from a clean checkout of commit 6aee432, as CI runs it,
with 8 threads: synthesis of both levels, the bank's placement, the top's
synthesis against the placed bank's view, and the top's placement. Since
Top placement 01 the tile cache's long paths were shortened, the bank's
scan outputs got a budget that leaves the top room for its M7 wire, the
bank's outputs were loaded with 50 fF, and the top got 16 scan chains.

The worst path no longer runs through the depth reciprocal. It runs
through a lane's matrix product, from the point coordinate register to the
partial product register:

.. code-block:: text

   Startpoint: u_lane[1].u_proj.p1_coord[1][3]$_DFF_P_
   Endpoint: u_lane[1].u_proj.p2_low[4][23]$_DFF_P_
                                890.0   data required time
                               -914.2   data arrival time
                                -24.2   slack (VIOLATED)

The trial global route's overflow had read 0 in the run summary of both
placements, because the summary looked for a message that the router does
not print. The summary now takes the router's final congestion total and
stops when that line is missing, which it did once before the route was
asked for its full report. Read that way, the top overflows:

.. code-block:: text

   Total          4075689       1330380           32.64%             9 /  8 / 168
   [INFO GRT-9011] Tightest area (53.6, 70.7) (55.9, 73.0) um: 160% of what
   detailed routing can fill; 13.2% of the die is above 100%.

The tightest area lies in the west strip, in the band of crossbar registers
under the stack, where the return and request buses of three banks meet.

The following table compares the two placements.

.. table:: Top placements 01 and 02

   ================================  ================  ================
   Figure                            Run 01            Run 02
   ================================  ================  ================
   Worst setup slack at SS           -118.2 ps         -24.2 ps
   Worst slack on global routes      -109.3 ps         -24.7 ps
   Total negative slack              -2,856 ps         -150.7 ps
   Global-route overflow             292 (as read)     183
   Utilization                       54.60%            54.75%
   Cells, taps included              72,202            73,550
   SLVT share                        5.6%              6.1%
   Scan chains                       10 x 1,294 core,  14 x 929 core,
                                     2 x 673 ring      2 x 673 ring
   ================================  ================  ================

The top now meets the placed floor of -47.2 ps, and its chains keep to
1,000 flops. The overflow stays open: detailed routing waits until the
west strip's crossbar band routes without it. Hold was not judged, since
the clocks are ideal.
