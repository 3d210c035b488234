.. ===========================================================================
.. handoff_01.rst: rebuild by content and the hand-off views
.. ===========================================================================

=======================================
Hand-off 01: rebuild and hand-off views
=======================================

1. Cause
========

The layout stages were redone by the dates of their scripts. A build
folder kept from another checkout, whose files all carry the checkout's
date, was then laid out again from the floorplan, and the bank's finish
stage had been kept out of date by hand after the top's detour step was
added to the finish script that both levels use. Synthesis kept an unchanged netlist's
date but was then started again at every later make, since the netlist
stayed older than its stamp. The hand-off views of the specification
(abstract and timing views of the top, constraints without the sign-off
procedures, the bank's pin order) were not built.

2. Changes
==========

* Each layout stage has a content stamp of its scripts, its settings, the
  thread count and the layout tool's version, rewritten only when its hash
  moves. A stage is redone when its stamp or the database before it is
  newer.
* A timing view, abstract or netlist that a stage writes again unchanged
  keeps its date, and the stage's target is a marker touched at every run.
* ``routed_views.tcl`` serves both levels: one corner a session, and in the
  slow corner's session the routed abstract and a pin table. Over the top's
  L-shaped outline the abstract's blockages are the outline's polygon.
* ``handoff_sdc.tcl`` writes each mode's constraints from the routed
  design as plain SDC. ``make handoff`` collects the views of both levels
  with the flat timing and a checksum file.

3. Results
==========

With the stamps first created, ``make route`` rebuilt both levels from
their floorplans at 8 threads, the bank's finish stage included. Every
DEF, netlist, SPEF and timing view was equal to those of Bank route 02 and
Top route 05 that Signoff 03 judged, and each GDS differed only in its
header's date. The sign-off figures therefore stand for the committed
scripts.

.. table:: Make runs on the same checkout

   =============================  ============  ==============================
   Run                            Time          Stages redone
   =============================  ============  ==============================
   First, stamps created          14 min        every stage of both levels
   Second, markers created        58 s          synthesis, bank timing views
                                                (all unchanged)
   Third                          1 s           none
   ``make handoff``               4 min 38 s    top views, constraints by
                                                mode, flat timing
   =============================  ============  ==============================

The top's timing views rise from FF to SS, as views written one corner a
session must. The table gives the clock-to-output of ``bev_out_valid`` at
the smallest load, counted from the ``core_clk`` port through the top's
clock tree.

.. table:: Top timing views

   ==========  ==========================
   Corner      ``bev_out_valid`` (ps)
   ==========  ==========================
   FF          309.2
   TT          395.3
   SS          544.6
   ==========  ==========================

The flat timing in the hand-off repeated the earlier figures:

.. code-block:: text

   flat slow setup 24.3 ps, hold 21.4 ps, total negative 0.0 ps
   flat fast setup 208.1 ps, hold 7.8 ps, total negative 0.0 ps

A clean clone of commit 95324d0 with an empty build folder then ran
``make route handoff`` at 8 threads in 23 min 11 s. Every hand-off view
matched the checksums of the build above except the two GDS files, whose
headers carry the date, and KLayout's layout comparison found those equal
too.

OpenROAD read both abstracts and all six timing views back without a
warning: the top's macro has 595 pins and 40 blockage shapes, the L as
two rectangles on each of 20 layers, with the notch free. No SoC floorplan was built on them, and ``signoff``
does not judge the hand-off views.
