.. ===========================================================================
.. top_place_10.rst: west strip reserve for the east-west nets
.. ===========================================================================

================================================
Top placement 10: more rows in the west strip
================================================

1. Cause
========

The last overflow of the trial route lies in the register band below
``u_bank2`` (Top placement 09). Most of the nets on that gcell edge run
east-west between the logic under ``u_bank3`` and the strip's west part.
Only vertical M7 crosses the banks, so every such net of the lower half
passes below ``u_bank2``, and the strip's height counts the bank nets and
the tile ports but not these nets. The strip was given a reserve above the
height that the cells set, so that those nets get more tracks, with no
other change (netlist, band and pocket as in Top placement 08).

2. Runs
=======

Each trial ran from the floorplan through the trial route at 8 threads, on
a copy of the build with the committed scripts and one added setting. The
following table compares them with the kept layout.

.. table:: Trials with a strip reserve (trial route at the placed stage)

   =============================  ==========  ===========  ============  =========
   Trial                          Strip       Box height   Setup slack   Overflow
   =============================  ==========  ===========  ============  =========
   Top placement 08 (kept)        71.28 um    464.94 um    +51.4 ps      1
   One row pair (0.54 um) more    71.82 um    465.48 um    +49.5 ps      7
   Two row pairs (1.08 um) more   72.36 um    466.02 um    +56.5 ps      4
   =============================  ==========  ===========  ============  =========

With one row pair the overflow moved to the band's west end and to the
corner east of ``u_bank2``, where the band ends at the strip closed to
routing:

.. code-block:: text

   comment: capacity:22 usage:23 congestion:1   bbox = (114.0000, 67.8300) - (114.5700, 68.4000)
   comment: capacity:22 usage:23 congestion:1   bbox = (113.4300, 69.5400) - (114.0000, 70.1100)

With two it fell to four edges, one of them at the same corner. Neither
removed the overflow, and the figure moves by several edges from a half
micron of outline, so the reserve was not kept.

3. Result
=========

Top placement 08 stays, with one gcell edge over capacity on the trial
route. What limits it is the corner east of ``u_bank2``: every east-west
wire of the lower half leaves the band there, between the bank's halo and
the closed strip, and a taller strip adds rows west of it but no tracks
through it. Detailed routing starts from the global route after the clock
tree, which leaves no gcell edge short of free tracks (13 edges over the
adjusted capacity, all with free tracks), and the routed top ends with no
router violation (Top route 05).
