.. ===========================================================================
.. eco_02.rst: camera enable patched into the routed top of release 1.0.1
.. ===========================================================================

=====================================================
ECO 02: the camera enable as a logic patch of 1.0.1
=====================================================

1. Base
=======

The base is the finished top of release 1.0.1 (commit c79e66a, Release 02).
``make eco-base`` exports that commit into ``build/eco_base``, runs its own
``make route`` there and checks the final views of both levels against
``eco/base.sha256``, which ``make eco-base-sums`` wrote from the release
build:

.. code-block:: text

   bev_bank/flow/final.v: OK
   bev_bank/flow/final.def: OK
   bev_bank/flow/final.spef: OK
   bev_gather/flow/final.v: OK
   bev_gather/flow/final.def: OK
   bev_gather/flow/final.spef: OK

In the working build the base folder was a copy of the release build, and
its make found nothing to redo. The clean checkout of Signoff 07 rebuilt it
from the commit with the same checksums.

2. Patch
========

Synthesis of the 1.1 RTL gives 70,104 cells, about 1,930 more than 1.0's
68,171, mostly from a different mapping of the accumulator that the patch
does not carry. ``scripts/logic_patch.py`` compares the synthesized netlist
with the base's routed one:

.. code-block:: text

   new registers and gates    12
   changed registers          18
   cells added                863
   cells removed              639
   nets added                 863

The twelve new flops are the shadow register ``u_ring.shadow_camera_enable_q``
(ring clock) and the active bits ``u_ring.u_geometry.q[113..118]`` behind the
geometry word's clock gate. The eighteen changed registers are
``u_front.held_mask_q`` (the mask ANDed with the enable) and bits 5:0 of
``u_ring.out_data_q`` and ``u_ring.skid_data_q``, which carry the read-back
of 0x59. Their fan-in cones are copied from the new netlist, so the read
multiplexer of those six bits comes in whole. The old cones' 639 gates are
left without a load and removed. The reset bypass of the ring's
synchronizer and the input ports' buffers are read from the base, not
copied. The six shadow flops join the ring-clock leaf of
``u_ring.skid_data_q[0]`` and the chain ahead of it, and the six active bits
join the geometry word's leaf and the chain ahead of ``u_ring.u_geometry.q[110]``.

3. Layout
=========

The ECO stage (``flow/eco_patch.tcl``) applied the 7,370 edits to the base
database, placed the 863 new cells at the mean of the cells they connect,
legalized them with every base cell locked (457 moved up to 15.7 um to a
free place), and routed the 2,279 nets that the patch touched. The
extracted hold slack was then -2.9 ps, so the finish stage's repair ran
with the base cells still locked and added 355 buffers. Every base cell
kept its place and size.

.. code-block:: text

   cells added                        1218
   cells removed                       639
   cells resized                         0
   cells moved                           0
   nets rerouted by the patch         2279
   setup slack (ps)                    3.5        4.2
   hold slack (ps)                     5.9        6.4
   router violations                     0

The setup and hold figures are the flow's own extraction, before and after.
Each new flop's clock lies within 0.7 ps of the other sinks of its leaf
(``reports/patch_clock.txt``):

.. code-block:: text

   register                                         leaf                           arrival    others     skew
   u_ring.shadow_camera_enable_q\[1\]$_DFFE_PP_     clknet_leaf_25_ring_clk          102.4     103.1     -0.7
   u_ring.u_geometry.q\[116\]$_DFF_P_               clknet_leaf_3__016179_           256.6     256.3      0.3

The scan chain report of the stage gives 14,761 flops, 12 of them new.
Scan shift passes through all 32 chains of the patched top, chains 26 and
31 with 964 and 679 flops, and through the bank's 4. The stage took about
3.5 minutes at 8 threads, and the patch about one.

The first run of the check failed chains 26 and 31, because the stage did
not yet write a scan chain report and the check read the base's, six flops
short on each. The stage now writes the report from the base's with the
new flops in place.

4. Against a layout from scratch
=================================

The same 1.1 netlist was laid out from scratch with the flow's own stages
(``make top-route-scratch``; run here as ``make top-route`` in a separate
checkout). The following table sets the two beside the base.

.. table:: Patched top against the base and a layout from scratch

   ============================  ==============  ==============  ==============
   Figure                        Base (1.0.1)    ECO 02          From scratch
   ============================  ==============  ==============  ==============
   Cells, fill and taps aside    91,073          91,652          93,183
   Cell area                     13,878.1 um2    13,919.1 um2    14,057.4 um2
   SLVT share                    4.4%            4.4%            3.9%
   Setup slack, flow             +3.5 ps         +4.2 ps         +20.0 ps
   Hold slack, flow              +5.9 ps         +6.4 ps         +6.4 ps
   Setup slack, sign-off         +28.4 ps        +28.4 ps        +23.5 ps
   Hold slack, sign-off          +6.1 ps         +6.1 ps         +6.1 ps
   Run time, 8 threads           about 21 min    about 4.5 min   about 5.5 min
   Base cells moved              none            none            all
   ============================  ==============  ==============  ==============

The patch keeps every base cell, wire outside the touched nets, the clock
tree and the scan chains, and adds 41 um2. A layout from scratch places
every cell anew, adds 1,530 cells more, since it carries synthesis's new
mapping of the accumulator, and moves the clock tree, so every timing and
sign-off figure must be judged again. Its flow setup slack is 16 ps better,
because the tile request outputs that limit the base in the flow's
extraction come out otherwise in a new placement, but at sign-off it is
4.9 ps worse. The sign-off figures of the patched top are Signoff 07's and
those of the layout from scratch come from ``signoff run --only slack`` on
its build. On this machine a
whole layout is only a little slower than the patch; the patch's gain is
that the layout and its hand-off views change only where the RTL did.
