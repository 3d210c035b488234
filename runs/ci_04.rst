.. ===========================================================================
.. ci_04.rst: CI of release 1.3 on acd0688's records
.. ===========================================================================

==============================================
CI 04: release 1.3, clean checkout, empty HOME
==============================================

``.ci/run`` ran on a clean clone of commit cd3eef2, whose sources are
those of the release commit acd0688, with an empty HOME and ``CI=true``.
It passed every check:

.. code-block:: text

   ci took 1191 s
   29 passed, 0 failed

The checks are those of CI 03. Synthesis ran again because the comments
of both constraint files changed, and its netlists were proven equal to
the RTL as before (``equiv-bank-placed``, ``equiv-top``). The longest
checks were the top's bench (473 s), the bank's bench (315 s) and the
top's early sign-off (142 s). The top's ECO list is outside CI.
