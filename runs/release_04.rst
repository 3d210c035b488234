.. ===========================================================================
.. release_04.rst: sign-off and release runs of version 1.2
.. ===========================================================================

======================================
Release 04: both levels at release 1.2
======================================

1. Runs
=======

Release 1.2 lays both levels out from the RTL again, with the RAM clock
gates, the hold repair and the limit repair settings of Power 02, in
release 1.1's outlines and on its pin tables. A clean checkout of 163e08a,
with an empty build folder, ran the record run. Its record is commit
aad7f96, the release commit, and the same checkout, brought to aad7f96,
ran the release run on the same build.

.. table:: Runs of release 1.2

   ===========  ==============================================  ===========  ==============================
   Run          Command                                         Wall time    Result
   ===========  ==============================================  ===========  ==============================
   Signoff 10   ``make -j 2 signoff SIGNOFF_FLAGS=--record``    53 min 40 s  bank PASS (28), top PASS
                                                                to both      (29), record written
                                                                verdicts
   Release 04   ``make -j 2 signoff SIGNOFF_FLAGS=--release``   65 min 6 s   bank PASS (29), top PASS
                                                                             (30), 0 own checks failed
   Hand-off 05  ``make handoff``                                5 min 49 s   views of both levels
   ===========  ==============================================  ===========  ==============================

A first record run, started at the commit before the outline change, was
stopped when the build disk filled (the top's ``clocks`` check ended in an
error on writing), and was started again from an empty build folder.
Signoff 10's own checks were stopped after flat timing (SS +23.0 and
+8.0 ps), so that the release run could start on its build. Release 04
ran every one of them. The closing lines of Release 04:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bev_gather: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat slow setup 23.0 ps, hold 8.0 ps
   flat fast setup 226.8 ps, hold 5.1 ps
   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group
   reset-x: pass, bev_bank, 50 core edges judged, no control output unknown
   reset-x: pass, bev_gather, 65 core and 8 ring edges judged, no control output unknown
   latency: pass, 4 banks, 8 cycles
   scan shift: all 4 chains pass
   scan shift: all 32 chains pass
   0 of the project's own checks failed

2. Equivalence
==============

The ``rtl`` check of both runs passes, and notes as in release 1.1 that it
is not a full proof: 1,335 of 46,259 compare points of the top, in the
accumulator's sums, and 624 of 5,571 of the bank rest on 20,000 random
cycles. The project's own proofs, all from the reset with ``scan_en`` and
``test_mode`` at 0, ran in Release 04:

.. table:: Proofs of release 1.2

   ======================================  ===========================  =========================
   Proof                                   Against                      Result
   ======================================  ===========================  =========================
   ``equiv-bank-release``                  release 1.1's RTL (7b787db)  equivalent
   ``equiv-top-release``                   release 1.1's RTL            equivalent
   ``equiv-release-fault`` (bank RAM       release 1.1's RTL            not equivalent, as it
   gated by its write enable)                                           must
   ``equiv-bank-routed``                   the 1.2 RTL                  equivalent
   ``equiv-top-routed``                    the 1.2 RTL                  equivalent
   ``equiv-routed-fault`` (inverter on     the 1.2 RTL                  not equivalent, as it
   ``ring_out_data[0]``)                                                must
   ======================================  ===========================  =========================

The release proofs compare each level's synthesis with the RAMs' models in
place of their boxes on both sides, since a RAM box whose clock pin is
gated in one design and not in the other is found unequal at that pin.
They rest on the models, in which a RAM does nothing on an edge with its
enable low. The routed proofs close the chain from the synthesis to the
routed netlists of 1.2.

3. Figures
==========

The following table sets release 1.2 beside release 1.1 (Release 03).

.. table:: Release 1.2 against release 1.1

   ===============================  ==================  ==================
   Figure                           Release 1.1         Release 1.2
   ===============================  ==================  ==================
   Verdicts with ``--release``      PASS, PASS          PASS, PASS
   Top setup, hold (sign-off)       +28.4, +6.1 ps      +32.4, +3.7 ps
   Bank setup, hold (sign-off)      +23.2, +12.2 ps     +28.1, +3.6 ps
   Flat setup and hold at SS        +17.2, +12.7 ps     +23.0, +8.0 ps
   Flat setup and hold at FF        +214.9, +6.4 ps     +226.8, +5.1 ps
   Bank register skew at FF         -19.1 to +28.1 ps   -10.4 to +16.9 ps
   Worst bank budget slack          +88.1, +23.7 ps     +143.7, +12.9 ps
   Top clock latency, skew (SS)     317 ps, 16.3 ps     306 ps, 15.2 ps
   Top placed cells                 91,652              81,567
   Top cell area                    13,919.1 um2        13,166.9 um2
   Bank placed cells                14,862              14,580
   Bank cell area                   2,093.9 um2         2,062.4 um2
   Top wire length                  872,070 um          812,933 um
   Top die and core                 108,712, 46,911     108,712, 46,911
                                    um2                 um2
   Power, TT, workload, top, bank   200.6, 36.2 mW      143.8, 27.8 mW
   Static IR drop, top VDD and VSS  1.49%, 1.45%        1.15%, 1.10%
   Static IR drop, bank             0.41%, 0.44%        0.23%, 0.22%
   SLVT share, top and bank         4.4%, 6.7%          4.5%, 11.9%
   Lines and branches covered       98.9%, 98.4%        98.9%, 98.4%
   Mutants caught, all and control  100%, 95%           100%, 95%
   Cycles per cell, latency spread  8, 0                8, 0
   Scan chains, longest             32, 964 flops       32, 958 flops
   ===============================  ==================  ==================

Hold is met with less in hand than in 1.1, because hold repair no longer
pads ends past the margin. The worst sign-off hold paths are input ports:
``cell_in_data`` into the cell front at the top (+3.7 ps) and ``fill_data``
into the bank's first register (+3.6 ps), where the flow's extraction read
the 5 and 10 ps margins. The bank's ``-min`` budgets are unchanged, and the
flat timing of all four placements holds at FF with +5.1 ps.

4. Pictures and worst paths
===========================

``make release-pictures PICTURE_RUN="Release 04"`` drew
``runs/pictures/release_04_*`` from the release build. The top's global
route has 0.10% of its gcells over capacity (0.42% in release 1.1), and the
clock tree and repair buffers are 9,736 of the top's 81,567 cells (11.9%),
where release 1.1 had 21,103 of 91,652. ``make worst-paths`` on the release
run gave the top's worst setup paths in the projection lanes and the worst
hold paths at the ``cell_in_data`` inputs and in direct scan hops, and the
bank's worst hold paths at its ``fill_data`` inputs.

``make handoff`` wrote the views of both levels. The abstracts
(``bev_bank.lef``, ``bev_gather.lef``) and pin tables of both levels equal
Hand-off 04's byte for byte. The written constraints hold the same budgets
and differ only in the register whose clock pin they refer to.

5. Not run
==========

The top's clock tree grew from 581 to 861 buffers against the layout from
scratch, and its cause was not traced (Power 02). The top's trial global route of the
placement, before the clock tree, overflows by 3 tracks (``make
top-place``, placed utilization 55.29%), against 1 in release 1.1, so its
row in ``signoff/pending`` stays with the new figure; the global route
after the tree leaves no gcell edge short of free tracks and the router
ends with no violation.

The pin table's own check was seen to fail: with the table cut to its
first 295 pins, the pin stage stopped on ``port tile_fill_data[0] is not in
the released pin table``. ``make power-breakdown-fault`` failed the bank's
stream table cut in its middle, as it must. The pin stage's content stamp
covers ``flow/top/pins.tcl`` and the settings but not
``flow/top/released_pins.csv``, so a kept build folder would not redo the
stage after a change of the table alone; a clean build is not affected.
