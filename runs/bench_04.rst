.. ===========================================================================
.. bench_04.rst: image coordinates of 1024 pixels and more
.. ===========================================================================

=================================================
Bench 04: image coordinates of 1024 pixels and up
=================================================

1. Fault
========

The following one-line change to the bounds test of ``proj_lane`` passed
every run of the testbench at commit 17f59d3:

.. code-block:: text

   if (scaled[30:17] != 14'd0 || scaled[16:6] >= image_limit[axis]) begin   design
   if (scaled[30:16] != 14'd0 || scaled[16:6] >= image_limit[axis]) begin   fault

The fault drops every point whose u or v is 1024 pixels or more, which
the interface specification (section 5.2) keeps inside up to
``image_width - 1`` and ``image_height - 1``, so it changes the output of
any cell that has such a point in an image wider or taller than 1025
pixels. No bench run made one. The widest image of the model vectors
(2047 x 2047, set 2) projects no point beyond pixel 204, and the other
runs use images of 640 pixels or less. The following table gives the
largest coordinate of each vector set, from the reference model.

.. table:: Coordinates reached by the model vectors

   ===  ===========  =======  ===============  ======================
   Set  Image        Samples  Largest pixel    Samples at 1024 or up
   ===  ===========  =======  ===============  ======================
   0    320 x 240    680      318              0
   1    640 x 480    497      206              0
   2    2047 x 2047  425      204              0
   3    465 x 315    1,848    244              0
   4    2047 x 1100  532      2,045            496
   ===  ===========  =======  ===============  ======================

2. Test
=======

The model vectors have a fifth set of 64 cells (``model/gen_cases.py``,
``wide_set``), which the ``vectors`` run sends after the other four. Sets
0 to 3 are unchanged line for line. Two cameras map a point linearly at a
depth of 64 and of 32, where the reciprocal is exact:

* camera 0: u = Z + 65536 and v = X + 65536, so pixels 512 to 1535
* camera 1: u = 2 Z + 131072 and v = 2 X + 65536, so u reaches the right
  edge at 2046 x 64 and v the bottom edge at 1099 x 64

Fixed cells put the pillar across u = 1024 x 64 and the right edge, and
the grid column across v = 1024 x 64 and the bottom edge. The rest are
random. The model's own tests gained ``test_bounds_wide_image``, which
checks the model's bound at 1024 pixels and at the right edge of a
2047-pixel image.

3. Runs
=======

The ``vectors`` run was simulated on the RTL of 17f59d3 with this bench,
and on a copy with the fault, first in four states and then through the
sign-off command's bench (``--only lock,design,bench``), which runs it in
Verilator. The following table gives the results.

.. table:: Vectors run with set 4

   ==========  ========================  =================================
   RTL         Four states               Sign-off bench
   ==========  ========================  =================================
   Design      pass, 320 cells, 0        16 of 16 passed (418 s)
               differences
   Fault       fail, first at cell 256   15 of 16 passed, ``vectors``
                                         failed
   ==========  ========================  =================================

The first difference is cell 256, the first of set 4, whose camera 1
points lie at u = 1024 x 64 and just above:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 425 s
           fail run/test=vectors: BENCH FAIL 27560.890 ns: bev_out: cycle 29227,
           cell 000004380008043f (frame 5, accepted at cycle 29008):
           expected db37e427fcda3630fe2aea27cd34fdf7, actual e92ad6febae4433be735af1daf240d55

In the model, 57 of the 64 cells of set 4 change under the fault.
