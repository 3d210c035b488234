.. ===========================================================================
.. top_place_03.rst: placement of bev_gather with the rebalanced lane
.. ===========================================================================

=============================================
Top placement 03: rebalanced lane and repair
=============================================

Three changes followed Top placement 02. The lane's depth reciprocal takes
one radix-4 step a stage, its residues add up in a balanced tree and its
matrix rows are summed in carry-save form. Synthesis now times with the
constraints' 5% late derate, which it had left out and then spent on area.
Setup repair goes on closing the ends within reach when it judges the worst
one out of reach; before, it had stopped at ``scan_out[0]`` and left the
lane. The bank was placed again with the same settings (Bank placement 04),
and the top was synthesized against that bank's view.

The worst path is now a bank's scan output to its top-level port, and no
lane path is among the ten worst:

.. code-block:: text

   Startpoint: u_bank0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[2] (output port clocked by core_clk)
                                 -4.1   slack (VIOLATED)

The following table compares the three top placements.

.. table:: Top placements 01 to 03

   ================================  ===========  ===========  ===========
   Figure                            Run 01       Run 02       Run 03
   ================================  ===========  ===========  ===========
   Synthesized cells                 64,317       64,195       69,668
   Worst setup slack at SS           -118.2 ps    -24.2 ps     -4.1 ps
   Worst slack on global routes      -109.3 ps    -24.7 ps     +11.0 ps
   Total negative slack              -2,856 ps    -150.7 ps    -10.0 ps
   Global-route overflow             292 (as      183          263
                                     read)
   Utilization                       54.60%       54.75%       54.76%
   Cells, taps included              72,202       73,550       77,200
   Longest scan chain                1,294        929          958
   SLVT share                        5.6%         6.1%         5.0%
   ================================  ===========  ===========  ===========

The top meets the placed floor of -47.2 ps with 43 ps to spare. The lane's
changes cost 1,300 cells, and the derate another 1,400 in synthesis. The
trial route still overflows in the west strip's crossbar band, so detailed
routing waits. Hold was not judged, since the clocks are ideal.
