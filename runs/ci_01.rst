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

Run on commit 9da6c7a
=====================

``.ci/run`` ran again on a clean clone of commit 9da6c7a, with an empty
HOME and ``CI=true``, after the top's synthesis was made to wait for the
bank's placed view and the bank's ``test_mode`` was held at 0 in its
functional comparison. It passed every check in 939 s:

.. code-block:: text

   -- bench-bank passed in 193 s
   -- bench-top passed in 385 s
   -- early-top passed in 174 s
   ci took 939 s
   20 passed, 0 failed

The bank's clock-gate survivor is now set aside by the mutant check, as
one that shows only when a clock gate's test pin rises, and a new mutant
is drawn in its place. The following table gives the mutant verdicts.

.. table:: Mutants on commit 9da6c7a

   ==========  ======  ==========  ==========  ========  ======================================
   Level       Caught  Set aside   Equivalent  Survived  Survivor
   ==========  ======  ==========  ==========  ========  ======================================
   bev_gather  49      0           1           1         ``u_tile_dir.commit_valid[0]`` stuck
                                                         at 1 in the commit stage
   bev_bank    50      1           0           0
   ==========  ======  ==========  ==========  ========  ======================================

The top's survivor still has no killing test (Bench 02 gives the
reasoning). The lock check again found no locked copy beside the clone
and was not judged.

It passed again on a clean clone of commit 3ea1014, which holds the
layout-flow changes of Top routes 03 to 05, in 1,070 s (20 passed, 0
failed).

It passed again on a clean clone of commit 95324d0, which stamps the
layout stages by content and adds the hand-off views, in 1,023 s (20
passed, 0 failed).

It passed again on a clean clone of commit 54cb200, which adds the
per-bank latency run and the mutant proofs to the checks, with an empty
home folder, in 1,070 s (24 passed, 0 failed).

At the release record, commit 6b69cf8, a clean clone with an empty home
folder passed in 1,142 s (24 passed, 0 failed).

On commit 3d99c71, which adds the fill epoch and camera enable runs and
takes the top through the logic patch, a clean clone with an empty home
folder passed in 1,763 s (29 passed, 0 failed). It ran beside the top's
sign-off run of Signoff 07 and the layout checks, which slowed it past the
aim of 20 minutes. Later commits change documents, records and the tool
interface only.

On commit feab8e2, which adds the proofs of the routed netlists (outside
CI) and the records of release 1.1, a clean clone with an empty home
folder passed in 1,326 s (29 passed, 0 failed), with no other run on the
machine. Commit 6edf630 adds a log excerpt of the tool interface only.
