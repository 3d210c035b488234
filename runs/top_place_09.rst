.. ===========================================================================
.. top_place_09.rst: trials on the last trial-route overflow
.. ===========================================================================

============================================
Top placement 09: the last overflow, kept
============================================

Top placement 08 leaves one gcell edge over capacity on the trial route,
17 horizontal tracks used of 16 at (97.5, 67.8) um, in the middle of the
register band below ``u_bank2``. The router's report names the nets on
it:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:16 usage:17 congestion:1
     bbox = (97.4700, 67.8300) - (98.0400, 68.4000) on Layer -

Of its 17 nets, 11 run between cells east of the pocket blockage (x 119
to 153 um, y 68 to 95 um, below ``u_bank3``) and logic west of x 65 um,
three join ``u_bank2``'s request pins to inverters in that same eastern
area, two are strip nets of ``u_bank0`` that turn at the strip's foot, and
one joins a band register to its pin. The top has only vertical M7 over
the banks, so every east-west wire of the lower half passes below
``u_bank2``, and the register band is the shortest way.

Three changes to the band were tried on copies of the build, each through
the trial route at 8 threads, from the macro stage with the same netlist.

.. table:: Trials on the band (trial route at the placed stage)

   =============================  ===========  ===========  ===============
   Trial                          Overflow     Setup slack  Result
   =============================  ===========  ===========  ===============
   Top placement 08 (kept)        1            +51.4 ps     as recorded
   Corner clearance 10.8 um       3            +39.6 ps     worse
   Corner clearance 16.2 um       not reached  not reached  taps under the
                                                            blockage stop
                                                            legalization
   Register band 9.72 um high     9            +56.2 ps     worse
   =============================  ===========  ===========  ===============

None gave less overflow, and the figure moves by several tracks from small
changes, so the layout of Top placement 08 is kept. The global route after
the clock tree, with the flow's own layer adjustments, leaves no gcell
edge without a free track, and the detailed route and finish stage end
with no violation (Top route 05). The overflow stays listed under the
project's own key in ``signoff/pending``.
