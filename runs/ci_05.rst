.. ===========================================================================
.. ci_05.rst: CI and a rebuild after the bank header and ECO lists
.. ===========================================================================

===================================================
CI 05: bank constraint comments and kept ECO lists
===================================================

Commit a0015c9 changed the comments of the bank's constraints and the
block specification's derivation of the near input, and 029a6ad put the
lists of ECO 01 and ECO 03 into ``eco/``. No constraint value or layout
script changed. Two runs confirmed that on clean clones of a0015c9.

``.ci/run`` ran with an empty HOME and ``CI=true`` and passed every check:

.. code-block:: text

   ci took 1208 s
   29 passed, 0 failed

The checks are those of CI 04. The longest were the top's bench (497 s),
the bank's bench (302 s) and the top's early sign-off (143 s).

``make -j 2 route`` in an empty build folder took 255 s, and ``make
release-sums-check`` then found all eight routed views (DEF, netlist, SPEF
and GDS of both levels) equal to ``eco/release.sha256``, the views of
release 1.3. ``make hierarchy-clock`` on that build wrote the same table
as Release 06, and the window check passed:

.. code-block:: text

   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group

No sign-off ran, since no input of a layout command changed.
