.. ===========================================================================
.. spares_01.rst: spare cell insertion of release 1.3, trial layouts
.. ===========================================================================

============================================
Spares 01: spare cells in trial layouts
============================================

1. Runs
=======

Spares 01 is the series of trial layouts that set the spare step of
release 1.3 (``flow/spares.tcl``, after global placement). Each ran ``make
route`` at 8 threads on one development build, the bank alone in a second
build where the table says so, with the RTL, constraints and margins of
release 1.2. The spare table (``scripts/spare_table.tcl``) and the areas
by group were read from each level's final database. Slacks are the flow's
final report, not sign-off's.

2. What each trial changed
==========================

The first trial laid each group of spares about its place and left
legalizing to the detailed placer. The later trials answered what it
showed, as the following table gives. The bank's standard-cell area is
given with the spares left out, beside release 1.2's 2,062.4 um2.

.. table:: Trials of the spare step

   =====  ===================================  ======  ==================  ========  ===========  ==========================
   Trial  Spare step                           Bank    Bank area less      Bank      Worst reach  Top
                                               groups  spares (um2)        setup     (um)
   =====  ===================================  ======  ==================  ========  ===========  ==========================
   1      groups legalized into the placed     19      2,093.8 (+1.5%)     21.9 ps   32.4 (flop)  two spare flops resized to
          logic, flops free, reach 22 um                                                          SDFHx2 by setup repair
   2      spares held in place after the       22      2,068.3 (+0.3%)     24.8 ps   20.2         not run
          first legalization, reach 21 um
   3      spare flops dont_touch through       22      2,099.0 (+1.8%)     21.7 ps   20.4         all spares intact,
          repair, but free for the tree                                                           setup 14.7 ps
   4      groups laid on free sites and fixed  22      2,079.4 (+0.8%)     28.6 ps   23.4         not run (second build)
          there, then an incremental
          timing-driven placement
   5      as 4, groups only on rows            24      2,084.6 (+1.1%)     27.2 ps   24.2         setup 44.5 ps, less spares
                                                                                                  12,875.5 um2 (-2.2%)
   6      as 5, cover counted in 1 um bins     19      2,097.9 (+1.7%)     30.7 ps   22.7         setup 20.4 ps, less spares
          in the bank                                                                             12,950.2 um2 (-1.6%);
                                                                                                  with the BUFx12f tree
                                                                                                  setup 44.5 ps, Signoff 11
   7      as 6, incremental placement without  19      2,056.3 (-0.3%)     26.9 ps   24.4         not run (second build)
          timing, spare enables from the
          nearest leaf of the enable tree
   8      as 7, port buffers for ``scan_en``   19      2,061.2 (-0.1%)     18.8 ps   23.8         Signoff 12, Release 05
          and ``test_mode``
   =====  ===================================  ======  ==================  ========  ===========  ==========================

Trial 1 failed the spare table in both levels. Detailed placement's
improvement pulled each spare flop toward its neighbours on the scan chain,
up to 32.4 um from the logic of its clock, and setup repair before the tree
resized two of the top's spare flops (``spare_g053_flop_core_clk``,
``spare_g083_flop_core_clk``). Trial 3 keeps the flops dont_touch from the
first repair on, free only while the tree is built, since the tree builder
stops on a dont_touch sink, and every spare has passed the table since.

3. Bank area
============

The same flow with the spare step off (``make bank-route SPARES=0``)
gives release 1.2's bank byte for byte, so what moves in the table is the
spares' doing. Between trials that change only where the spares stand, the
bank's area without them ranges from +0.3% to +1.8%, and hold buffers make
most of it: 1,665 cells and 143.6 um2 in release 1.2, 1,774 to 2,017 cells
and 149.6 to 170.5 um2 in the trials. The hold-repaired endpoints at the
RAM write data and the scan inputs rise with any change of the bank's
clock tree, whose 19 to 24 spare flops move its leaves, and the hold
repair of the routed wires then strings longer chains of buffers. Laying
the spares on free sites before an incremental placement (trial 4)
removed the legalizer's shoves, and its setup at the flow's report stays
5 to 8 ps above release 1.2's, but it does not steady the hold buffers.

In the bank 1 um bins cover the same logic with 19 groups instead of 24
(1.73% of the standard cells, against 2.18%), and the top keeps 2 um
bins, since its share and not its cover sets its count of groups, and
1 um bins took its spare step over ten minutes.

4. The bank's scan enable
=========================

Signoff 11 ran the record run on trial 6's flow. The bank passed, and the
top failed the ``electrical`` check on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 736 s
           fail slew/func/SS: 1 pins over; worst u_bank1/scan_en 0.3133 ns (at most 0.3062)

The net from the strip repeater to ``u_bank1``'s ``scan_en`` was shorter
than in release 1.2 (156 against 198 um, 2.1 against 3.0 kOhm), but the
bank's ``scan_en`` pin took 25.6 fF where 1.2's took 8.7. ``buffer_ports``
leaves out the inputs that the constraints hold by case analysis, and the
placer's buffering had left the spare flops, then dont_touch, and some
scan flops on the port's own net, which spanned the bank. ECO 03 first
took the strip repeater one drive up, as the ECO plan proposes, which
made the slew 320.5 ps, and then the buffer ahead of the repeater, which
left it at 313.5 ps. The fix went to the bank (trials 7 and 8): the
spare flops take their enable from the nearest leaf of the enable tree,
are held only by their outputs while that tree is built, the incremental
placement runs without its timing mode, which rebuilt the tree, and
``scan_en`` and ``test_mode`` get a port buffer of their own. The bank's
``scan_en`` pin then takes 0.67 fF.

Trial 8 is the release's spare step.

5. Not checked
==============

The trials did not run sign-off, but for trial 6 (Signoff 11). Between
trials the bank's hold buffers vary by up to 20%, and no trial steadied
them; the release's figure stands in Release 05.
