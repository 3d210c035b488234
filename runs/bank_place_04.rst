.. ===========================================================================
.. bank_place_04.rst: bank placement with the derate in synthesis
.. ===========================================================================

=============================================
Bank placement 04: derated synthesis, repair
=============================================

The bank was synthesized with the constraints' 5% late derate and placed
with setup repair that goes on closing reachable ends, as Top placement 03
describes. Synthesis gave 11,893 cells, against 11,388 without the derate.

.. table:: Bank placements 03 and 04

   ================================  ==============  ==============
   Figure                            Run 03          Run 04
   ================================  ==============  ==============
   Synthesized cells                 11,388          11,893
   Worst setup slack at SS           +43.2 ps        +37.2 ps
   Global-route overflow             0               0
   Utilization                       55.53%          55.36%
   Cells, taps included              14,100          14,642
   SLVT share                        19.7%           10.4%
   ================================  ==============  ==============

Hold was not judged, since the clocks are ideal.
