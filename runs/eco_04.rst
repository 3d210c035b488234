.. ===========================================================================
.. eco_04.rst: the top's ECO list planned from its own layout
.. ===========================================================================

====================================================
ECO 04: the top's ECO list planned from its own run
====================================================

1. Input
========

Until c84de2a the top's ECO stage applied the lists of ECO 01 and ECO 03
in turn. ECO 01's ten delay cells were planned in release 1.0 from Signoff
04, on a layout that releases 1.2 and 1.3, laid out again from the RTL, no
longer have. ECO 03 was planned from Signoff 12, with ECO 01 already in. This round starts from release 1.3's
layout with an empty list.

On a clean checkout of 676d414 (``make route``, 8 threads) the routed
views equal ``eco/release.sha256``, so the layout before the ECO stage is
the one of Signoff 12 and Signoff 13. With the list emptied, the stage
wrote the finish stage's database (23 s), and ``signoff run
signoff/bev_gather.toml --only electrical,slack`` on that copy failed one
pin:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 412 s
           fail slew/func/SS: 1 pins over; worst repeater_u_bank0_2616727/A 0.3348 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst repeater_u_bank0_2616727/A 0.323 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 413 s
   figures: period_ns=0.943 setup_slack_ns=0.04567 hold_slack_ns=0.004032

``make eco-plan-top`` read those reports (6 modes and corners) and
planned 16 changes: the strip repeater ``strip_u_bank0_2616726`` one drive
up to ``BUFx16f_ASAP7_75t_L``, and one ``BUFx2_ASAP7_75t_L`` ahead of each
of 15 hold endpoints from +4.0 to +9.3 ps, under the stage's 10 ps margin.
Fourteen of the 15 endpoints and the resize are ECO 03's. The one new
endpoint is ``u_ring.u_origin_y.q[12]/D`` (+5.1 ps), and ECO 03's
``u_ring.gen_shadow_camera[2].gen_entry[3].u_matrix.q[1]/SI`` is not in the
reports without ECO 01. None of ECO 01's ten endpoints is in them.

2. Run
======

The stage took 28 s at 8 threads and left no router violation. The
following table gives the figures of the top before and after the list.

.. table:: Top before and after ECO 04

   ==================================  ===========  ===========
   Figure                              Before       After
   ==================================  ===========  ===========
   Setup slack at SS, flow             +38.3 ps     +38.3 ps
   Hold slack at FF, flow              +5.1 ps      +5.1 ps
   Setup slack at SS, sign-off         +45.7 ps     +45.7 ps
   Hold slack at FF, sign-off          +4.0 ps      +4.5 ps
   Slew pins over, sign-off            1            0
   Router violations                   0            0
   ==================================  ===========  ===========

On the same copy, ``--only electrical,slack`` then passed 13 of 13 and 36
of 36 items in 3 min 57 s at ``-j 8``.

The list replaces those of ECO 01 and ECO 03 in ``flow/top/eco_changes.tcl``.
The earlier lists run at the commits that hold them: ECO 01 alone from
4fd92c2 on, in releases 1.0 to 1.2 (de9bcb7 to aad7f96), and ECO 01 with
ECO 03 at cda2b4f and c84de2a. Signoff 14 and Release 06 judge the layout
with ECO 04.
