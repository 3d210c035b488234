.. ===========================================================================
.. release_03.rst: sign-off and release runs of version 1.1
.. ===========================================================================

======================================
Release 03: both levels at release 1.1
======================================

1. Runs
=======

Release 1.1 is commit 7b787db, the commit that recorded Signoff 07. A clean
checkout of it was made beside the locked limits, with an empty build
folder, and ran three runs one after the other in that checkout.

.. table:: Runs of release 1.1

   ===========  ==============================================  ===========  ==============================
   Run          Command                                         Wall time    Result
   ===========  ==============================================  ===========  ==============================
   Signoff 08   ``make -j 2 signoff``                           66 min 53 s  bank PASS (29), top PASS
                                                                             (31), 0 own checks failed
   Hand-off 04  ``make handoff``, beside the bank's release     7 min 22 s   views of both levels
                run
   Release 03   ``make -j 2 signoff SIGNOFF_FLAGS=--release``   51 min 37 s  bank PASS (29), top PASS
                                                                             (31), 0 own checks failed
   ===========  ==============================================  ===========  ==============================

Signoff 08 laid out the bank from its RTL, rebuilt release 1.0.1 from
commit c79e66a in ``build/eco_base`` with every checksum of
``eco/base.sha256`` equal, synthesized the 1.1 RTL, wrote the logic patch
and ran the ECO stage. The stage's figures are ECO 02's:

.. code-block:: text

   cells added                        1218
   cells removed                       639
   cells resized                         0
   cells moved                           0
   nets rerouted by the patch         2279
   setup slack (ps)                    3.5        4.2
   hold slack (ps)                     5.9        6.4
   router violations                     0

Release 03 judged the same build with the release bars. The closing lines
of its two runs and of the own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 1410 s
   PASS  frozen       6 of 6 items passed, 297 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bev_gather: 31 passed; not applicable: antenna, rebuilt, faults
   flat slow setup 17.2 ps, hold 12.7 ps
   flat fast setup 214.9 ps, hold 6.4 ps
   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group
   latency: pass, 4 banks, 8 cycles
   scan shift: all 32 chains pass
   0 of the project's own checks failed

``make -j 2`` kept the bank's run ahead of the top's, as the Makefile
orders it since Release 02.

2. Equivalence of the routed netlists
=====================================

The ``rtl`` check of both runs passes, but notes that it is not a full
proof. At the top 1,377 of 46,251 compare points, all in the
accumulator's sums, rest on 20,000 random cycles, and in the bank 624 of
5,567 (``ret_data``). Release 1.0.1 had the same note (1,337 points at the
top). The ``equiv`` check proves the routed netlist against the patched
netlist in full, but not against the RTL.

After the release run, ``make equiv-bank-routed equiv-top-routed
equiv-routed-fault`` ran on the release build with the targets of the
following commit. Each compares a routed netlist with the RTL from the
reset on, with ``scan_en`` and ``test_mode`` at 0, the scan outputs left
out and the synthesis stages as hints:

.. table:: Routed netlists against the RTL

   ===================  ==========================  ============  ========  ===================
   Netlist              Result                      Compared      Dropped   Wall time
   ===================  ==========================  ============  ========  ===================
   Bank, routed         equivalent (exit 0)         262 outputs,  178,774   5 s, 4 threads
                                                    556 box pins  fill/tap
   Top, routed (1.1)    equivalent (exit 0)         176 outputs,  147,160   49 s, 4 threads
                                                    1,792 box     fill/tap
                                                    pins
   Top, fault copy      not equivalent (exit 1),    as above                165 s, 4 threads
                        as it must
   ===================  ==========================  ============  ========  ===================

The dropped instances are exactly the fill and tap cells that the
netlists hold (147,160 at the top by count). Registers are compared free,
not one to one, and the top's certificate was accepted by the tool's proof
checker. The fault copy drives ``ring_out_data[0]``, which carries the
patched read-back of 0x59, through an inverter. A first fault copy, which
swapped the next values of two camera enable flops, had no answer after
30 minutes and was replaced, because only a long run from the reset shows
that swap at a port. The whole routed top, without the reset and the
hints, had also had no answer after 24 minutes (Signoff 07's session).

3. Figures
==========

The following table sets release 1.1 beside release 1.0.1, from the
release runs of each (Release 02 and Release 03).

.. table:: Release 1.1 against release 1.0.1

   ===============================  ==================  ==================
   Figure                           Release 1.0.1       Release 1.1
   ===============================  ==================  ==================
   Verdicts with ``--release``      PASS, PASS          PASS, PASS
   Top setup, hold (sign-off)       +28.4, +6.1 ps      +28.4, +6.1 ps
   Bank setup, hold (sign-off)      +23.2, +12.2 ps     +23.2, +12.2 ps
   Flat setup and hold at SS        +17.2, +11.8 ps     +17.2, +12.7 ps
   Flat setup and hold at FF        +215.1, +5.9 ps     +214.9, +6.4 ps
   Bank register skew at FF         -19.1 to +28.1 ps   -19.1 to +28.1 ps
   Top clock latency, skew (SS)     316 ps, 16.0 ps     317 ps, 16.3 ps
   Top placed cells                 91,073              91,652
   Top registers                    14,749              14,761
   Top cell area                    13,878.1 um2        13,919.1 um2
   Top wire length                  842,645 um          872,070 um
   Power, TT, workload (top)        200.7 mW            200.6 mW
   Static IR drop, VDD and VSS      1.49%, 1.45%        1.49%, 1.45%
   Lines and branches covered       98.9%, 98.1%        98.9%, 98.4%
   Mutants caught, all and control  100%, 95%           100%, 95%
   Cycles per cell, latency spread  8, 0                8, 0
   Scan chains, longest             32, 958 flops       32, 964 flops
   ===============================  ==================  ==================

Every figure of the bank equals 1.0.1's. The hand-off views of the bank
equal those of Hand-off 03 by checksum, all but the GDS, whose file holds
a time stamp and which KLayout's layout comparison finds equal. At the top
the abstract, both modes' constraints and the pin table are equal as well,
and the GDS, netlist, parasitics and timing views change where the patch
did. Flat hold at SS and FF rose by 0.9 and 0.5 ps on the same path as in
1.0.1, a scan hop from ``u_xbar.req_request_q[75]`` into lane 0; the cause
of that small shift was not traced. The wire length grew with the patch's
nets and the 355 repair buffers.

4. Pictures and worst paths
===========================

``make release-pictures PICTURE_RUN="Release 03"`` drew
``runs/pictures/release_03_*`` from the release build. The ECO stage
routes only the patched nets and writes no global route of its own, so the
congestion picture is that of the base's global route (0.42% of gcells
over capacity, as in Release 02). The unit counts differ from Release 02's
in ``cfg_ring`` (+252), ``cell_front`` (+17) and ``park_store`` (+215):
215 of the 355 hold buffers that the ECO stage's repair added stand at the
park RAMs' inputs and take the RAM's name.

``make worst-paths`` gave the bank's tables and the flat paths through the
bank boundaries as in Release 02, to within 1 ps. The top's five worst
setup paths are those of 1.0.1's projection lanes, reordered by up to 1 ps
(worst +28.4 ps). The top's five worst hold paths are direct scan hops, as
in 1.0.1, one of them now between two active camera words of ``cfg_ring``
(+6.8 ps). No worst path runs through the patch's cells.

5. Not run
==========

The equivalence targets of section 2 are not part of the Makefile at
commit 7b787db, so ``make signoff`` ran them only from the following
commit on. The top's trial global route, which the ECO stage does not
redo, still overflows by one track (``signoff/pending``).
