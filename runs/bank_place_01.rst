.. ===========================================================================
.. bank_place_01.rst: first placement of bev_bank
.. ===========================================================================

===============================
Bank placement 01: first layout
===============================

The first synthesized bank netlist (11,407 cells, 1,583 registers, 3 clock
gates) was placed through every stage of the flow with the layout mode of
the bank constraints. Its outline follows the derivation of the floorplan
stage, which the log prints as below.

.. code-block:: text

   ports                               568
   pin group                        109.06 um
   RAM row with columns             103.52 um
   synthesized cells                1661.7 um2
   taps (estimate)                    85.4 um2
   macros                           5617.9 um2
   core                             111.24 x 122.58 um
   die                              113.40 x 124.74 um
   planned utilization               54.01 %

The width is set by the pin group, one pin every 0.192 um, and not by the
RAM row. The height is the smallest that keeps the cells, taps and RAMs at
54% of the core. The placed design holds 55.65%, since repair added 1,344
buffers and resized cells.

Timing at SS with ideal clocks, 5% OCV, 10% on the RAM, 30 ps of
uncertainty and the scan flops in place met with room to spare. The worst
path runs through the carry chain of a weight product, from the footprint
register to the product register:

.. code-block:: text

   Startpoint: s3_pixels[0][72]$_DFF_P_
   Endpoint: s4_top[9][12]$_DFF_P_
                                813.0   data arrival time
                                862.7   data required time
                                 49.7   slack (MET)

A trial global route of the placed bank found no overflow, with 15% of the
M2 to M6 tracks in use and at most 89% in the busiest gcell. The floorplan
check passed every item. An early sign-off run on the placed DEF passed its
tap rule; its constraint items wait for the bank's port budgets in the
sign-off configuration.

The following table gives the figures of the placed bank.

===============================  ==========
Figure                           Value
===============================  ==========
Worst setup slack at SS          +49.7 ps
Total negative slack             0
Worst slack after global route   +52.8 ps
Global-route overflow            0
Utilization                      55.65%
Cells, taps included             14,433
SLVT share                       7.3%
Scan chains                      4 x 396
===============================  ==========

Hold was not judged, because the clocks are ideal until the tree is
built. The bank's outputs are sized for the 10 fF load of its constraints,
while the top drives them into up to 300 um of M7. The top's timing at
placement will show whether the budget needs a larger load there.
