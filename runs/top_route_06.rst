.. ===========================================================================
.. top_route_06.rst: a trial of a higher M2 reserve at global route
.. ===========================================================================

=================================================
Top route 06: M2 reserve at global route, dropped
=================================================

The detailed route of Top route 05 leaves 153 violations, 134 of them
end-of-line rules on M2, where the router reports more nets than tracks
over clusters of OA and AO cells with many pins. The finish stage's repair
rounds route them away. To let the detailed route close them itself, a
copy of the build routed again from the clock tree with the global
router's M2 reserve raised from 0.25 to 0.5, so that guides leave more of
M2 to pin access.

.. table:: Top route 05 against the trial

   ==============================  ============  ============
   Figure                          Route 05      Route 06
   ==============================  ============  ============
   Setup slack after global route  +22.5 ps      -25.2 ps
   Hold slack after global route   +6.3 ps       -6.1 ps
   Gcell edges over the reserve,   4, 13         5, 58
   before and after repair
   Detailed-route violations       153           167
   ==============================  ============  ============

Wires pushed off M2 took longer ways on the layers above, setup repair
ended 25 ps short, and the detailed route left more violations, not
fewer. The run was stopped in its finish stage and the setting dropped.
