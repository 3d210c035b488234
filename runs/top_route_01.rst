.. ===========================================================================
.. top_route_01.rst: first routed top and flat timing
.. ===========================================================================

======================================
Top route 01: first pass to GDS
======================================

The top of Top placement 04 was taken through the clock tree, global and
detailed routing, repair on extracted parasitics, fillers and the GDS merge,
with the routed bank's views. Its first detailed route stopped because 1,136
pins of u_bank0 and u_bank1 had no access point:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank0/ret_valid (bev_bank). 1136 pins have none

The stacked banks were stepped by one M7 track (0.064 um), which is not a
multiple of the M5 pitch (0.048 um), so only u_bank2's pins lay on the M5
tracks. The step is now two M5 tracks (0.096 um), and the route completed.

.. code-block:: text

   CTS-0901  Latency 286.8 - 436.3 ps, skew 149.5 ps, largest slew at a register 650.9 ps
   CTS-0915  The worst is at clknet_leaf_0_core_clk: slews of 651 and 646 ps
   DRT-0199  Number of violations = 126.
   DRT-9910  3 violations are left after 10 rounds; this layout does not close.

The following table gives the figures of this pass.

.. table:: Top route 01

   ================================  ==================================
   Figure                            Value
   ================================  ==================================
   Worst setup slack, flow, SS       -11.4 ps (scan_in[0] to u_bank0)
   Worst hold slack, flow, FF        +8.1 ps
   Flat setup slack, SS              -15.4 ps (scan_in[0] to u_bank2)
   Flat hold slack, FF               +3.9 ps (scan_in[21] to u_accum)
   Router violations                 126 after the route, 3 after the
                                     repair rounds
   Hold buffers                      8,747
   Slew misses left by repair        121 drivers
   ================================  ==================================

The flat figures come from ``make flat-timing`` (each bank by its routed
netlist and its own parasitics). The flow's own summary still counts the
router's report of stage 12, not the three violations that the repair
rounds left.

Three causes remain. First, u_bank0's clock pin and the upper banks'
functional pins lie 130 to 270 um from the nearest row, across the banks
below, and nothing can be placed on the way: the leaf that drives u_bank0's
clock has a slew of 651 ps, and the upper banks' outputs break the slew
limit. Repeater rows in the channels, or the upper banks' pins reached by
a buffered trunk, are needed. Second, the tree balances the top's registers
against the banks' insertion delay, and the 150 ps between the two costs
most of the 8,747 hold buffers. Third, the scan input ports reach the far
banks' first scan flops with 470 ps of port budget, which is 11 to 15 ps too
much; a register at each scan input would end it.
