.. ===========================================================================
.. release_06.rst: sign-off and release runs of version 1.3 on acd0688
.. ===========================================================================

=================================================
Release 06: release 1.3 signed off from one build
=================================================

1. Runs
=======

Release 05 judged cda2b4f, whose own fault run of the spare table stopped
before its verdict, and the mends of that run came after it. Commit
c84de2a holds those mends, the reserved bits of the cell word named one by
one in the top's unread-input allow, the commit crossing's reason with its
clock bound, and constraint comments that state which mode each step
reads. No layout command changed. 9800d57 then replaces the top's ECO
list by ECO 04's, planned from the release layout itself.

Each record run started from a clean checkout with an empty build folder
on this machine. The record run's figures form the next commit, and the
release run ran on that commit in the same checkout and build.

.. table:: Runs of release 1.3 in this round

   ===========  ==============================================  ===========  ==============================
   Run          Command                                         Wall time    Result
   ===========  ==============================================  ===========  ==============================
   Rebuild      ``make route`` on a clean checkout of 676d414   5 min 1 s    every routed view equal to
                                                                             ``eco/release.sha256`` of
                                                                             cda2b4f
   Signoff 13   ``make -j 2 signoff SIGNOFF_FLAGS=--record``    61 min 9 s   bank PASS (28), top PASS (29),
                on c84de2a                                                   every own check passed
   (stopped)    ``--release`` on 8e7bf11                        1 min        stopped for ECO 04
   ECO 04       list planned with the top's list empty          see ECO 04   electrical and slack pass
   Signoff 14   ``make -j 2 signoff SIGNOFF_FLAGS=--record``    59 min 2 s   bank PASS (28), top PASS (29),
                on 9800d57                                                   every own check passed
   Release 06   ``make -j 2 signoff SIGNOFF_FLAGS=--release``   57 min 36 s  bank PASS (29), top PASS (30),
                on acd0688                                                   every own check passed
   Hand-off 07  ``make handoff``                                6 min 12 s   views of both levels
   Rebuild      ``make route`` on a clean checkout of           5 min 15 s   every routed view equal to
                acd0688                                                      the new ``eco/release.sha256``
   ===========  ==============================================  ===========  ==============================

Signoff 13's layouts are release 1.3's of cda2b4f byte for byte, since the
comments, the sign-off configuration and the documents feed no layout
command. The top's ECO stage there still applied ECO 01's ten delay cells,
planned in release 1.0 for another layout, and ECO 03. ECO 04 planned the
list again from the release layout with the list empty: the same resize of
the strip repeater of ``u_bank0``'s ``fill_beat[4]`` and 15 delay cells,
14 of them at ECO 03's endpoints. Signoff 14 and Release 06 judge that
layout. The lists of ECO 01 and ECO 03 run at the commits that hold them,
up to c84de2a. The logic patch of release 1.1 (``TOP_ECO=patch``) is in
neither the build nor CI, and runs at 7b787db.

The closing lines of the release run:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bev_gather: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat slow setup 24.4 ps, hold 16.9 ps
   flat fast setup 234.4 ps, hold 5.1 ps
   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group
   scan shift: all 4 chains pass
   scan shift: all 32 chains pass
   reset-x: pass, bev_bank, 50 core edges judged, no control output unknown
   reset-x: pass, bev_gather, 65 core and 8 ring edges judged, no control output unknown
   latency: pass, 4 banks, 8 cycles
   spares: pass, every logic cell within 25.0 um of a spare of each kind and of a spare flop of its clock
   spares: pass, every logic cell within 25.0 um of a spare of each kind and of a spare flop of its clock
   the spare table failed the bank without its spare NAND3 gates, as it must
   0 of the project's own checks failed

2. Figures
==========

The bank's figures equal Release 05's. The top's differ only by ECO 04, as
the following table shows.

.. table:: Top of Release 06 beside Release 05

   ==============================  =============  =============
   Figure                          Release 05     Release 06
   ==============================  =============  =============
   ECO cells                       25 delay, 1    15 delay, 1
                                   resize         resize
   Setup at SS                     +45.7 ps       +45.7 ps
   Hold at FF                      +4.5 ps        +4.5 ps
   Flat setup at SS, hold at FF    +24.4, +5.1    +24.4, +5.1
                                   ps             ps
   Cell area                       13,276.0 um2   13,275.3 um2
   Wire length                     808,863 um     808,823 um
   Power, TT, workload             144.2 mW       144.2 mW
   ==============================  =============  =============

``make release-sums`` wrote ``eco/release.sha256`` from the release
build. The bank's four views are those of cda2b4f; the top's differ by
ECO 04. A clean checkout of acd0688 in a build folder of its own gave all
eight again (``make release-sums-check``). The abstracts and pin tables of
Hand-off 07 equal those of the release 1.3 layout of cda2b4f, rebuilt from
676d414, byte for byte. ``make worst-paths`` wrote
``runs/worst_paths_06.rst``, and the hierarchy clock table stands in
``runs/hierarchy_clock_06.txt``: the worst hold paths of the top are a
park RAM's write address and direct hops in the lanes and the ring
(+4.5 to +4.6 ps), and the clock window is -11.6 to +18.4 ps at FF.

3. Not run
==========

Power 03, Clock tree 02 and the coupling screen were not repeated: the
bank is unchanged, and the top differs by ten delay cells. The power
figures of release 1.3 stay Power 03's, on Signoff 12's layouts. The trial
global route's overflow of 6 and the top clock tree's row stand in
``signoff/pending`` as they were. CI ran on a clean checkout of cd3eef2
(CI 04: 29 of 29 in 1,191 s).
