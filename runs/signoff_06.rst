.. ===========================================================================
.. signoff_06.rst: recorded runs of release 1.0.1 on a clean checkout
.. ===========================================================================

=====================================================
Signoff 06: both levels pass with the balanced tree
=====================================================

1. Run
======

A clean checkout of commit cbddafc, beside the locked limits and with an
empty build folder, ran ``make -j 8 signoff SIGNOFF_FLAGS=--record`` at
8 threads. It synthesized and laid out both levels to GDS with the ECO
stage (ECO 01's ten changes at the top), ran the signoff command whole on
each level with ``--record``, and then the project's own checks. The
layouts are those of Top route 08 and the bank rebuilt on its restated
budgets, and every checksum of the final views equals the working build's.

.. code-block:: text

   SIGNOFF PASS bev_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_gather: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group
   0 of the project's own checks failed

The lock check passed at both levels in this checkout. The make run took
70 min 40 s: synthesis and layout of both levels about 21 minutes, the
bank's sign-off run beside the top's layout, the top's sign-off run 46
minutes and the own checks 7. The record in ``runs/signoff.csv`` is this
run's.

2. Figures
==========

The following table sets the figures of both levels beside release 1.0's
(Signoff 05).

.. table:: Signoff 06 against Signoff 05

   ===============================  ===============  ===============  ===============  ===============
   Figure                           Bank, 1.0        Bank, 1.0.1      Top, 1.0         Top, 1.0.1
   ===============================  ===============  ===============  ===============  ===============
   Setup slack, SS                  +28.2 ps         +23.2 ps         +31.2 ps         +28.4 ps
   Hold slack, FF                   +12.3 ps         +12.2 ps         +8.6 ps          +6.1 ps
   Clock latency                    148 ps           148 ps           458 ps           316 ps
   Clock skew                       20.3 ps          20.2 ps          19.4 ps          16.0 ps
   Port register skew               15.8 ps          15.5 ps          8.8 ps           6.3 ps
   Placed cells                     14,295           14,862           91,258           91,073
   Cell area                        2,042.7 um2      2,093.9 um2      13,914.4 um2     13,878.1 um2
   Die area                         14,206.8 um2     14,206.8 um2     108,712 um2      108,712 um2
   Power, TT, workload              36.1 mW          36.2 mW          200.4 mW         200.7 mW
   Static IR drop, VDD and VSS      0.36%, 0.44%     0.41%, 0.44%     1.49%, 1.45%     1.49%, 1.45%
   Lines and branches covered       100%, 100%       100%, 100%       98.9%, 98.1%     98.9%, 98.1%
   Mutants caught, all and control  100%, 100%       100%, 100%       100%, 95%        100%, 95%
   ===============================  ===============  ===============  ===============  ===============

The bank pads its 295 inputs for their new ``-min`` of -25 ps, which adds
567 cells and 51 um2 and costs 5 ps of setup on its worst path. The top's
tree no longer follows ``u_bank0``'s slow branch and ends 142 ps earlier.
Its hold slack fell by 2.5 ps, on scan hops of the new tree. The RTL and
the synthesized netlists are those of release 1.0.

3. Own checks
=============

The project's own checks ran on the same build after the sign-off runs and
all passed: flat timing at SS (+17.2 ps setup, +11.8 ps hold) and FF
(+215.1 ps, +5.9 ps), the hierarchy clock report with its window check and
every bank port group positive in all four placements (worst +88.1 ps
setup, +24.1 ps hold), the window check's fault target, the floorplan check
of both final layouts, the Vt mix, scan shift through all 4 and 32 chains,
the four-state reset check of both levels, the per-bank latency run and
the mutant proofs.
