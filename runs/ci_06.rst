.. ===========================================================================
.. ci_06.rst: CI after the fifth vector set
.. ===========================================================================

======================================
CI 06: the vectors run with five sets
======================================

Commit 5416bd3 added the fifth set of model vectors and a model test
(Bench 04). No RTL, constraint or layout script changed. ``.ci/run`` ran
on a clean clone of 5416bd3 with an empty HOME and ``CI=true``, and passed
every check:

.. code-block:: text

   ci took 1551 s
   29 passed, 0 failed

The checks are those of CI 05. The top's bench and mutant check took 375 s
and 574 s, and the mutant draw gave the same survivor as before
(``u_tile_dir.commit_valid[0]`` held at 1, Bench 03). Most of both
figures is the simulator's build of the bench. The bank's bench, whose
inputs did not change, took 380 s against 302 s in CI 05, so most of the
longer run (1,551 s against 1,208 s) comes from this machine and not from
the added set. The added set lengthens the ``vectors`` run from about
25,150 ns to 31,350 ns of simulated time (130 to 158 tile fills).

No sign-off ran, since no input of synthesis or layout changed.
