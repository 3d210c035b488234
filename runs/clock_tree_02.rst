.. ===========================================================================
.. clock_tree_02.rst: the top's clock tree with and without its spares
.. ===========================================================================

=======================================================
Clock tree 02: the release flow with and without spares
=======================================================

1. Runs
=======

Clock tree 01 traced the growth of release 1.2's tree to the tree
builder's choice of quick leaves behind the clock gates, and built the
top's tree of BUFx12f alone. Clock tree 02 judges that fix on the flow of
release 1.3 at the release's 8 threads, in two runs from the same
commit's synthesis: the release's own layout (Signoff 12, Release 05) and
the same flow with the spare step off (``make route SPARES=0``, commit
cd13909, in a build of its own). The following table sets both beside
the 1.1 RTL laid out from scratch and release 1.2 (Power 01 and 02).

.. table:: Top clock trees

   ===============================  ===========  ===========  ===========  ===========
   Figure                           Scratch 1.1  Release 1.2  1.3, spare   Release 1.3
                                                              step off     (spares)
   ===============================  ===========  ===========  ===========  ===========
   Clock buffers, all               581          861          714          502
   on ``core_clk``                  529          821          695          464
   on ``ring_clk``                  51           39           19           37
   Leaves, ``core_clk``             474          681          562          392
   Leaves, ``ring_clk``             37           30           14           21
   Spare flops on the tree          0            0            0            94 and 20
   Clock power over the stream      7.02 mW      7.17 mW      not run      6.80 mW
   Flow setup at SS, hold at FF     -            +25.2, +5.1  +42.8, +5.1  +38.3, +5.1
   ===============================  ===========  ===========  ===========  ===========

2. What the runs show
=====================

The release's layout meets the target with its spares: 502 buffers and
6.80 mW of clock power over the cell stream, against 581 and 7.02 mW from
scratch. The layout without spares misses it: its ``core_clk`` tree came
out with 562 leaves, most of them quick ones behind the clock gates, the
outcome that Clock tree 01 saw in 3 of 18 trials near the release flow's
settings even with BUFx12f alone. The difference between the two runs,
212 buffers fewer with the spares, is therefore not the spares' share of
the tree: the spares' 114 flops add sinks, and a tree of either kind of
leaf gives a few more buffers for them, but which kind the builder picks
for a class of branches moves the count by 200 to 300 either way.

The tree's count still rests on a choice that the flow does not set. Two
fixes were tried, both in Clock tree 01: a sink slew limit (661 and 722
buffers on the two placements) and the BUFx12f tree (473, 501 and 714 in
the three layouts where it ran). The best figure is the release's, 502
buffers with its spares, and no third fix was tried in this release.

3. Not run
==========

The clock power of the layout without spares was not measured, and the
finding stays open in the README.
