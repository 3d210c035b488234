.. ===========================================================================
.. ci_01.rst: CI from a clean checkout
.. ===========================================================================

=================================
CI 01: clean checkout, empty HOME
=================================

``.ci/run`` ran on a clean clone of commit 6f4aec2 with an empty HOME and
``CI=true``. It passed every check in 755 s:

.. code-block:: text

   ci took 755 s
   20 passed, 0 failed

After the equivalence targets were renamed, it passed again on commit
6c2775d, in 1142 s on a busier machine, with the same figures. Its
placements repeated Bank placement 04 and Top placement 03 to the last
figure (bank +37.2 ps, top -4.1 ps with an overflow of 263), since every
stage runs at a fixed thread count.

The mutant runs on this RTL, which holds the rebalanced lane, give the
following figures.

.. table:: Mutants in CI 01

   ==========  ==============  ==============  ==================================
   Level       All modules     Control logic   Survivor
   ==========  ==============  ==============  ==================================
   bev_gather  30 of 30        19 of 20        ``u_tile_dir.commit_valid[0]``
                                               stuck at 1 in the commit stage
   bev_bank    29 of 30        20 of 20        the footprint register's clock-gate
                                               enable stuck at 1
   ==========  ==============  ==============  ==================================

Both survivors still need a better test. The lock check found no locked
copy of the limits beside this clone and reported itself not applicable,
so it was not judged in this run.
