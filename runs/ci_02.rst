.. ===========================================================================
.. ci_02.rst: CI of release 1.2 from a clean checkout
.. ===========================================================================

==============================================
CI 02: release 1.2, clean checkout, empty HOME
==============================================

``.ci/run`` ran on a clean clone of commit 163e08a, the commit of Signoff
10, with an empty HOME and ``CI=true``, beside the record run. It passed
every check in 1,544 s:

.. code-block:: text

   ci took 1544 s
   29 passed, 0 failed

The checks are those of release 1.1. The bench and mutant runs judged the
1.2 RTL with the RAM clock gates, the floorplan checks the bank placed
with the new repair hooks and the top's placement in release 1.1's
outline and on its pin table, and the top's synthesis was proven equal to
its RTL. The proofs against release 1.1's RTL are not in CI, because each
builds a RAM model of up to 115,607 cells; they run in ``make signoff``.
Later commits of release 1.2 change documents and records only.
