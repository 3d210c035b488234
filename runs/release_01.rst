.. ===========================================================================
.. release_01.rst: release runs of version 1.0
.. ===========================================================================

=====================================
Release 01: both levels at release
=====================================

1. Run
======

Release 1.0 is commit de9bcb7. It differs from commit 0bc103a, whose clean
checkout Signoff 05 built and judged, only in documents, records and the
figures of ``runs/signoff.csv`` that Signoff 05 wrote. A clean checkout of
de9bcb7 beside the locked limits was pointed at the build of Signoff 05,
where ``make route`` found nothing to redo (1 s), and ran ``make signoff
SIGNOFF_FLAGS=--release`` at ``-j 8``: the signoff command with the release
bars on each level, then the project's own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bev_gather: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 21 minutes, beside the hand-off run of Hand-off 02,
and the top's 42 minutes. The project's own checks followed and passed
(``0 of the project's own checks failed``), with the figures of Signoff 05.
The whole make run took 71 min 14 s. The release compared the locked limits, which
Signoff 05's checkout could not, and every figure against the record.

2. Figures
==========

Every figure equals Signoff 05's: setup +28.2 ps and hold +12.3 ps at the
bank, +31.2 ps and +8.6 ps at the top, die areas of 14,206.8 um2 and
108,712 um2 against goals of 14,560 um2 and 113,100 um2, power 36.1 mW and
200.4 mW, and static IR drop 0.36% and 1.49% on VDD. The specification's
targets against these figures are in the README.

3. Open at release
==================

``signoff/pending`` holds one row, under the project's own key: the top's
trial global route before the clock tree overflows by one track (Top
placement 08), which the routed layout does not show. The signoff command
does not judge that row. The far bank's early clock (Hand-off 02) and the
two mutants proven equivalent rather than killed (Bench 03) are listed in
the README.
