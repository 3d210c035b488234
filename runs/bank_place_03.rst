.. ===========================================================================
.. bank_place_03.rst: bank placement with the top's output load
.. ===========================================================================

=============================================
Bank placement 03: 50 fF outputs, clean clone
=============================================

The bank was placed from a clean checkout of commit 6aee432, in the same
run as Top placement 02. Its outputs now drive 50 fF, the load of the top's
M7 wires, and its scan outputs leave the bank 700 ps outside it. The trial
global route was read again from the router's final congestion total, and
the bank has no overflow.

.. table:: Bank placements 02 and 03

   ================================  ==============  ==============
   Figure                            Run 02          Run 03
   ================================  ==============  ==============
   Worst setup slack at SS           +21.3 ps        +43.2 ps
   Worst slack on global routes      +23.7 ps        +41.8 ps
   Global-route overflow             0               0
   Utilization                       55.28%          55.53%
   SLVT share                        15.2%           19.7%
   ================================  ==============  ==============

Hold was not judged, since the clocks are ideal.
