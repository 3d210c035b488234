.. ===========================================================================
.. top_place_01.rst: first placements of bev_gather
.. ===========================================================================

====================================
Top placement 01: outline and routes
====================================

1. Outline
==========

The first synthesized top (64,317 cells, 14,282 registers, 134 clock
gates) holds 9,985 um2 of cells against the plan's 17,000 cells, four
times the area that the plan assumed. The first outline, whose west strip
was set by the nets that cross it (1,170 at 30 tracks a micron, 39 um),
stopped global placement:

.. code-block:: text

   [ERROR GPL-0301] Utilization 111.816 % exceeds 100% in region top-level.

The strip now also grows until the top's cells and taps fill at most 60%
of the rows that the L leaves them, which the floorplan stage prints as
follows.

.. code-block:: text

   nets across the west strip           1170
   strip for those nets                39.00 um
   west-edge pins                        305
   strip for those pins                18.89 um
   top cells                          9985.4 um2
   strip for those cells               68.04 um
   rows of the top                   16779.8 um2
   cells and taps in those rows         59.8 %
   west strip                          68.04 um
   south-east strip                   102.87 um
   channels                             5.40 um
   bounding box                       233.71 x 457.38 um
   L-shaped core                     78683.3 um2
   planned utilization                 52.50 %

With the top this large, the L is no longer short of 53%: the placed top
holds 54.60%, and the listed miss of the plan was taken out of the check.

2. Routes over the stack
========================

A trial global route after placement showed the wires to the upper banks
leaving their M7 tracks. They ran along the empty channels on M2 to M4,
down the 1.2 um margin between the die edge and the stack, and through the
gap between the stack and u_bank3, where the tracks ran out; one return
wire of u_bank1 arrived 1.2 ns late on its detour. The margins beside the
stack are now closed to routing, and the channels below M5, so that every
such wire rises over the banks below it. The following table gives the
trial routes on one netlist; the overflow is the count of tracks beyond
the adjusted capacity of the gcell edges, or of edges left with no free
track.

==============================  ===================  ==========  ===========
Floorplan                       Overflow             Peak gcell  Worst slack
==============================  ===================  ==========  ===========
5.4 um channels, margins open   1,655 tracks         n/a         -1,183 ps
2.16 um channels, closed        1,951 edges short    323%        -74.5 ps
5.4 um channels, closed         389 tracks           153%        -70.3 ps
==============================  ===================  ==========  ===========

With 2.16 um the channels could not take the drops of 568 pins onto each
upper bank, so they stay at 5.4 um, within the specification's 12 um.

3. Repair
=========

Repair had turned many LVT and SLVT cells of the top into RVT, off the
worst paths but onto others, which left -8,676 ps of negative slack. With
RVT barred, as in synthesis, the same netlist left -886 ps. Setup is also
repaired in the functional mode now, since the layout mode timed
``scan_en`` into the banks at 943 ps.

4. Result
=========

The following table gives the latest placement.

================================  ==================
Figure                            Value
================================  ==================
Worst setup slack at SS           -118.2 ps
Worst slack on global routes      -109.3 ps
Total negative slack              -2,856 ps
Global-route overflow             292 tracks
Utilization                       54.60%
Cells, taps included              72,202
SLVT share                        5.6%
Scan chains                       10 x 1,294 core, 2 x 673 ring
================================  ==================

The top misses the placed floor of -47.2 ps. The worst paths on global
routes run through one stage of the depth reciprocal, two radix-4 steps of
a 16-bit divide in one cycle, about 31 gates deep:

.. code-block:: text

   Startpoint: u_lane[1].u_proj.u_recip.g_stage[3].divisor_q[1]$_DFF_P_
   Endpoint: u_lane[1].u_proj.u_recip.g_stage[4].quotient_q[0]$_DFF_P_
                                998.5   data arrival time
                                889.2   data required time
                               -109.3   slack (VIOLATED)

On placement estimates the worst path runs from u_bank0's last scan flop
to ``scan_out[0]``: the bank may take 463 ps to its pin, and the top's port
allows 443 ps from the clock edge, which leaves nothing for 300 um of M7.

Four items stay open. The chain length misses, since the RTL gives the top
12 chains for 14,282 scan flops; 1,000 a chain needs 13 on core_clk. Hold
was not judged, as the clocks are ideal. The pins of u_bank1 and u_bank0,
one M7 track east of u_bank2's, lie off the top's M5 tracks, which the
router must reach by their M7 drops. The bank's outputs are sized for a
10 fF load.
