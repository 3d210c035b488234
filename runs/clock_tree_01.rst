.. ===========================================================================
.. clock_tree_01.rst: the top's clock tree behind its clock gates
.. ===========================================================================

=========================================================
Clock tree 01: quick leaves behind the top's clock gates
=========================================================

1. Cause
========

Release 1.2's top came out of its clock stage with 861 clock buffers
(821 on ``core_clk``, 39 on ``ring_clk`` and ``u_bank0``'s clock
repeater), where the 1.1 RTL laid out from scratch had 581 (Power 02).
The clock stage alone was run again on copies of both placed databases,
the Release 04 build's and Signoff 09's, and rebuilt both trees buffer for
buffer in under 10 s each. The following table sorts their leaves by what
drives the branch above them.

.. table:: Register leaves of the two trees

   ================================  =======================  =======================
   Leaves                            Signoff 09 (scratch)     Release 04
   ================================  =======================  =======================
   behind clock gates (core_clk)     272, median 30 regs      549, median 16 regs
   their cells                       186 BUFx12f, 86 BUFx6f   111 BUFx12f, 71 BUFx8,
                                                              367 BUFx6f
   their mean slew at the registers  41.2 ps                  26.4 ps
   straight on core_clk              174, median 28 regs      101, median 47 regs
   ================================  =======================  =======================

All of the growth lies behind the 47 clock gates of ``core_clk``, which
hold 8,781 of its 13,421 sinks. In release 1.2 most of these gates drive
a level of buffers of their own, and under it leaves of 13 registers on a
BUFx6f or 19 on a BUFx8, 26 ps of slew where the leaf rule aims at 60 ps.
In the layout from scratch most gates drive their leaves directly,
mostly a BUFx12f with 37 registers. The tree builder balances every branch behind
a gate against the rest of the tree, and with the added level it makes the
leaves quick to keep the branch's latency. It builds the quick leaves of
smaller cells that meet the load, which needs two to three times as
many. The same is true of the branches that are not gated: the layout
from scratch had quick leaves there (174 of 28 registers), release 1.2
slow ones (101 of 47).

None of release 1.2's changes decides which kind of leaf a class of
branches gets. The following table gives the clock stage's buffers on
``core_clk`` with one input changed at a time.

.. table:: Clock stage trials, buffers on core_clk

   ===============================================  =========================
   Trial                                            Buffers
   ===============================================  =========================
   Release 04 placement, as built                   821
   the eight RAM gates taken off the tree           820
   release 1.1's routed bank views                  821
   the router's crosstalk cures of 1.2 undone       821
   ``u_bank0``'s clock repeater left out            827
   1.1 placement from scratch, as built             529
   the same with release 1.2's routed bank views    529
   the same with 1.2's crosstalk cures              529
   ===============================================  =========================

The small leaves stand in rows of every fill from 55 to 85% and in every
region of the south strip, so register density does not set them either.
What sets them is the builder's own choice, and a change of half a
picosecond in its slew target turns it over on both placements. The
following table gives the buffers of both clocks in nine trials around
the flow's settings (slew target 59 to 61 ps, skew limit 28 to 32 ps).

.. table:: Buffers of both clocks around the flow's settings

   ==============================  ==================================  ==================================
   Trial                           Four-cell list, 1.2 / scratch       BUFx12f alone, 1.2 / scratch
   ==============================  ==================================  ==================================
   slew 60 ps, skew 30 ps (flow)   860 / 580                           472 / 454
   slew 59 ps                      567 / 578                           770 / 738
   slew 59.5 ps                    812 / 1,096                         472 / 738
   slew 60.5 ps                    873 / 595                           473 / 487
   slew 61 ps                      507 / 916                           462 / 489
   skew 28 ps                      860 / 580                           472 / 460
   skew 29 ps                      860 / 580                           472 / 454
   skew 31 ps                      860 / 580                           472 / 493
   skew 32 ps                      860 / 984                           478 / 491
   ==============================  ==================================  ==================================

The release's 861 buffers are therefore a draw of the builder near its
turning point. The RAM gates and the new bank do not cause them, and the
released outline and pins need not, since the placement from scratch
turns over in the same way.

2. Fix
======

Two changes were tried at the clock stage of the Release 04 placement.

The first gave the 60 ps as a limit on the registers' slew alone, below
which the builder's leaf rule aims with room for routing (53.4 ps), where
the flow's slew option had it aim at exactly 60 ps. The gated branches
kept their slow leaves, but the branches straight on the tree took quick
ones: 592 and 69 buffers on the two clocks, and 681 and 41 on the
placement from scratch. It was not kept.

The second builds the top's tree of BUFx12f alone, the cell that the slow
leaves use, while the bank keeps the four-cell list. A quick leaf then
holds 21 registers instead of 13, and in the trials above the builder took
the slow leaves behind the gates in 15 of 18 runs, against 8 of 18 with
the four cells. ``flow/clock_tree.tcl`` takes this list at the top.

3. Results
==========

The top of the Release 04 build was laid out again from its clock stage
with the fix, on the same placement and the same routed bank, with 6
threads. The following table sets it beside release 1.2 and the layout
from scratch (Signoff 09). Latency and skew at the clock stage are the
builder's, and the routed figures are the arrival at the top's registers
at SS (the mean of early and late) from ``make hierarchy-clock``. Clock
power is the power check's clock part over the cell stream, from Power 01,
Power 02 and the stream power check on this build, run as ``make
power-stream`` runs it, with the bank counted by its own Release 04 run.

.. table:: The top's clock tree before and after

   ====================================  ================  ================  ================
   Figure                                Signoff 09        Release 04        Clock tree 01
   ====================================  ================  ================  ================
   Clock buffers (with the repeater)     581               861               473
   Leaf buffers, core_clk and ring_clk   474, 37           681, 30           383, 25
   Registers per leaf, 10% / 50% / 90%   20 / 28 / 44      9 / 17 / 45       20 / 38 / 52
   Latency at the clock stage, core_clk  163.7-326.8 ps    160.9-323.1 ps    146.9-310.9 ps
   Tree skew at the clock stage          16.4 ps           14.2 ps           25.1 ps
   Routed arrival at SS, top registers   not measured      297.4-313.2 ps    275.3-290.6 ps
   Routed skew at SS, top registers      not measured      15.8 ps           15.3 ps
   Clock wire at the clock stage         29,176 um         29,553 um         28,334 um
   Clock power over the cell stream      7.02 mW           7.17 mW           6.60 mW
   Setup at SS, hold at FF (flow)        not measured      +25.2, +5.1 ps    +30.1, +5.0 ps
   Bank register skew at FF              not measured      -10.4..+16.9 ps   -12.7..+19.8 ps
   ====================================  ================  ================  ================

Every bank port group stays inside the -20 to +30 ps window at FF, and
the banks' clock entry moved 7 to 35 ps earlier at SS with the shorter
tree. The router ended with no violation. All 473 buffers are BUFx12f,
and their area is 124.1 um2 against 169.5 um2 in release 1.2. Over the
cell stream the top draws 159.32 mW, of which its standard cells draw
35.53 mW, against 159.72 and 35.94 mW in Power 02.

The clock stage printed these lines for ``core_clk``, before and after:

.. code-block:: text

   Release 04:
   [INFO CTS-0018]     Created 821 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:12, 4:1, 6:2, 7:15, 8:23,
                       9:20, 10:35, 11:51, 12:27, 13:25, 14:21, 15:46, 16:42, 17:23, 18:34, ...
   [INFO CTS-0100]  Leaf buffers 681
   Clock tree 01:
   [INFO CTS-0018]     Created 432 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:12, 13:1, 14:1, 15:4, 16:4,
                       17:3, 18:3, 19:6, 20:11, 21:7, 22:6, 23:9, 24:9, 25:10, 26:6, ...
   [INFO CTS-0100]  Leaf buffers 383

The tree builder's own lines on its leaf rule and skew stand in the tool
interface's log excerpts (section 5).

4. Not measured
===============

The run used 6 threads where the release flow uses 8. The trees of the
Release 04 placement came out the same with 6 and 8 threads, but the
figures of the 8-thread run are an estimate until it is made. The fix
makes the quick leaves rarer and cheaper, not impossible: 3 of the 18
trials still built them (738 and 770 buffers). The builder's skew at the
clock stage rose from 14.2 to 25.1 ps, inside the 30 ps limit, and the
routed skew stayed at 15.3 ps. The whole sign-off, the power breakdown by
group, the flat timing and the proofs of the routed netlist were not run
on this build, and the bank was not laid out again.
