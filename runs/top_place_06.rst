.. ===========================================================================
.. top_place_06.rst: placement with BUFx12f repeaters
.. ===========================================================================

==============================================
Top placement 06: stronger repeaters and ends
==============================================

The netlist, floorplan and scripts are those of Top placement 05, except
that the band repeaters and the strip-end buffers are BUFx12f in place of
BUFx6f. The first pass of Top route 02 had left kept segments up to 385 ps
of slew at SS where the router took them round. The top was placed again
from its floorplan at 8 threads.

.. table:: Top placements 05 and 06

   =====================================  ===========  ===========
   Figure                                 Run 05       Run 06
   =====================================  ===========  ===========
   Global-route overflow                  7            8
   Worst setup slack at SS, placed        +44.8 ps     +46.4 ps
   Worst slack on global routes           +31.4 ps     +47.4 ps
   Cells, taps included                   78,087       78,165
   Cell area                              12,453.0     12,682.9
                                          um2          um2
   Utilization                            54.86%       55.15%
   SLVT share                             5.9%         6.9%
   =====================================  ===========  ===========

The overflow of 8 lies at ``u_bank2``'s south-east corner, where the
strip's registers meet the stack's pins; the detailed route of Top route 02
clears it.
