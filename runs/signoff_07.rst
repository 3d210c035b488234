.. ===========================================================================
.. signoff_07.rst: recorded runs of release 1.1 from a clean checkout
.. ===========================================================================

=========================================================
Signoff 07: the patched top of release 1.1 passes whole
=========================================================

1. Run
======

A clean checkout of commit f6914d0, beside the locked limits and with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It laid out
the bank from its RTL and passed it (28 passed). The top's route then
rebuilt release 1.0.1 from commit c79e66a in ``build/eco_base`` and found
every checksum of ``eco/base.sha256`` equal:

.. code-block:: text

   bev_bank/flow/final.v: OK
   bev_bank/flow/final.def: OK
   bev_bank/flow/final.spef: OK
   bev_gather/flow/final.v: OK
   bev_gather/flow/final.def: OK
   bev_gather/flow/final.spef: OK

It synthesized the 1.1 RTL, wrote the logic patch and ran the ECO stage,
and then stopped in the top's final report, which found no router report
of the patched layout: the ECO stage wrote its check under another name.
The checkout was brought forward to commit 655bd39, which names that
report as the final report reads it, writes the patched netlist's bus pins
and escaped names correctly, and gives the sign-off the patched netlist as
the top's synthesis. A fresh synthesis of 1.1 maps the accumulator
otherwise, and against it 104 of the routed top's registers stayed
undecided in ``equiv``. The bank's passed run stood. The top's route was
redone from the patch (the edit list was unchanged), and the top's sign-off
ran with ``--record``, followed by the own checks:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1588 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  frozen       6 of 6 items passed, 308 s
   SIGNOFF PASS bev_gather: 30 passed; not applicable: antenna, rebuilt, faults, record
   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group
   0 of the project's own checks failed

The ``rtl`` check proves the patched top against the 1.1 RTL with
``scan_en`` and ``test_mode`` at 0. ``frozen`` finds the ports, pins, pin
order, outline and clock tree unchanged from the base, the twelve new
flops aside. The top's part took 52 minutes.

2. Figures
==========

The following table sets the top of release 1.1 beside release 1.0.1's.
The bank's views, netlist and parasitics equal 1.0.1's by checksum, and
its GDS by layout comparison.

.. table:: Signoff 07 against Signoff 06, top

   ===============================  ==================  ==================
   Figure                           Release 1.0.1       Release 1.1
   ===============================  ==================  ==================
   Setup slack, SS                  +28.4 ps            +28.4 ps
   Hold slack, FF                   +6.1 ps             +6.1 ps
   Clock latency, skew              316 ps, 16.0 ps     317 ps, 16.3 ps
   Placed cells                     91,073              91,652
   Cells added, removed (frozen)                        1,218, 855
   Cells moved, resized (frozen)                        0, 0
   Nets rerouted (frozen)                               4,930
   Cell area                        13,878.1 um2        13,919.1 um2
   Power, TT, workload              200.7 mW            200.6 mW
   Static IR drop, VDD and VSS      1.49%, 1.45%        1.49%, 1.45%
   Lines and branches covered       98.9%, 98.1%        98.9%, 98.4%
   Mutants caught, all and control  100%, 95%           100%, 95%
   Flat setup and hold at SS        +17.2, +11.8 ps     +17.2, +12.7 ps
   Flat setup and hold at FF        +215.1, +5.9 ps     +214.9, +6.4 ps
   Bank register skew at FF         -19.1 to +28.1 ps   -19.1 to +28.1 ps
   ===============================  ==================  ==================

The sign-off's count of removed cells includes the fillers that the ECO
stage placed anew. The worst setup and hold paths are those of 1.0.1,
which the patch does not touch. The synthesis figure of the record
(``synth_cells``, 91,297) is now the patched netlist's, repair buffers and
clock tree included.

3. Not run
==========

The release run of 1.1 (``SIGNOFF_FLAGS=--release``) and its hand-off were
not run in this session.
