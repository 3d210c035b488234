.. ===========================================================================
.. ci_03.rst: CI of release 1.3 from a clean checkout
.. ===========================================================================

==============================================
CI 03: release 1.3, clean checkout, empty HOME
==============================================

``.ci/run`` ran on a clean clone of commit 68ac730, after Release 05 and
the fixes of the spare table's fault run, with an empty HOME and
``CI=true``. It passed every check:

.. code-block:: text

   ci took 1402 s
   29 passed, 0 failed

The checks are those of release 1.2. The bank was placed with its spare
cells, port buffers of ``scan_en`` and ``test_mode`` and the incremental
placement after the spare step; its stitched netlist, spare flops on the
chains, was proven equal to the RTL with ``scan_en`` at 0, and the
floorplan check counted every scan flop, spares included, on a chain. An
earlier run on commit 3b3913c, before the port buffers, passed 29 of 29 in
1,878 s. Later commits change documents and records only.
