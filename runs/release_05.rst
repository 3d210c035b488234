.. ===========================================================================
.. release_05.rst: sign-off and release runs of version 1.3
.. ===========================================================================

======================================
Release 05: both levels at release 1.3
======================================

1. Runs
=======

Release 1.3 lays both levels out from the RTL of release 1.2 with their
spare cells, in 1.2's outlines and on its pin tables. A clean checkout of
cd13909, with an empty build folder, ran the record run. The top missed
the slew limit at one pin, ECO 03 took it, and the record with ECO 03's
list is commit cda2b4f, the release commit. The same checkout, brought to
cda2b4f, ran the release run on the same build, which redid the top's ECO
stage and everything after it.

.. table:: Runs of release 1.3

   ===========  ==============================================  ===========  ==============================
   Run          Command                                         Wall time    Result
   ===========  ==============================================  ===========  ==============================
   Signoff 11   ``make -j 2 signoff SIGNOFF_FLAGS=--record``    stopped      bank PASS (28), top FAIL:
                on 81ca018                                      after the    slew at ``u_bank1/scan_en``,
                                                                top's        313.3 ps against 306.2
                                                                verdict
   Signoff 12   ``make -j 2 signoff SIGNOFF_FLAGS=--record``    58 min 27 s  bank PASS (28), top FAIL:
                on cd13909                                      to both      slew at
                                                                verdicts     ``repeater_u_bank0_2616727/A``,
                                                                             334.8 ps against 320
   Release 05   ``make -j 2 signoff SIGNOFF_FLAGS=--release``   64 min 23 s  bank PASS (29), top PASS
                on cda2b4f                                                   (30); 1 own check failed,
                                                                             the spare table's fault run
   Rebuild      ``make route`` on a clean checkout of           7 min 21 s   every routed view of both
                cda2b4f                                                      levels equal, GDS included
   Hand-off 06  ``make handoff``                                6 min 31 s   views of both levels
   ===========  ==============================================  ===========  ==============================

Signoff 11 led to the port buffers of ``scan_en`` and ``test_mode``
(Spares 01, section 4). Signoff 12's own checks were stopped after the
top's verdict, so that the release run could start; Release 05 ran every
one of them. ECO 03 was planned from Signoff 12's top run (``make
eco-plan-top``): the strip repeater of ``u_bank0``'s ``fill_beat[4]``, a
net of 156 um with 3.7 kOhm and 48 fF, one drive up, and a delay cell at
each of 15 scan and data hold ends under the stage's margin. On the same
layout the electrical check then passed.

Of the project's own checks, only ``spare-tables-fault`` failed in
Release 05: its fault copy could not take out the bank's spare NAND3
gates, which are dont_touch (ODB-0362), so it stopped before the table
was judged. The script was mended in 61c7a86, d89421e and 1cc3053, the last of which made
the table measure reach to every kind of the mix, and on the release
build the fault run then failed the table for the count and the reach of
NAND3, as it must, while both levels' tables passed again. The closing
lines of Release 05:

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
   1 of the project's own checks failed

2. Equivalence
==============

Both routed netlists, with their spare cells, are proven equal to the
RTL from the reset on (``make equiv-bank-routed equiv-top-routed``), and
the fault copy is found unequal. The spare gates drive nothing and the
spare flops feed only the scan chains, which the proofs hold off with
``scan_en`` at 0. The sign-off ``equiv`` and ``rtl`` checks pass; ``rtl``
leaves the accumulator's points to random cycles as in 1.2. The RTL is
1.2's, so no RTL proof against 1.2 was needed; the proofs of 1.2 against
1.1's RTL ran again and pass.

3. Spare cells
==============

``make spare-tables`` wrote each level's table of spares and its reach
table from the final databases; both pass. The tables are in ``runs/``
(``spares_bev_bank.tsv``, ``spares_bev_gather.tsv``, ``reach_bev_bank.tsv``,
``reach_bev_gather.tsv``), and ``make spare-tables-fault`` failed the
bank without its NAND3 spares for both the count and the reach, as it
must. The following table gives the spares by level.

.. table:: Spare cells of release 1.3

   ==============  ======  =====  ============================  ===========  ===================
   Level           Groups  Cells  Flops                         Area         Worst reach
   ==============  ======  =====  ============================  ===========  ===================
   ``bev_bank``    19      285    19 on ``core_clk``            36.8 um2     23.8 um
   ``bev_gather``  94      1,493  94 on ``core_clk``, 20 on     194.2 um2    21.1 um
                                  ``ring_clk``
   ==============  ======  =====  ============================  ===========  ===================

Every group holds one inverter, buffer, NAND2, NAND3, NOR2, NOR3, AOI21,
OAI21, AOI22, OAI22, XOR2, XNOR2, tie-high and tie-low cell. Groups in
control logic (21 at the top, none in the bank) hold a second inverter,
NAND2 and NOR2. The top's ring flops outnumber its ring registers'
proportion (20 against about 10 for 1,352 of 14,761 registers), since the
ring's logic spreads over the die and each of its cells needs a ring
flop within 25 um. The following table gives the farthest reach in each unit, the worst of
all spare kinds, and to a spare flop of each clock (``runs/reach_*.tsv``).

.. table:: Reach of each unit's logic cells to their nearest spares (um)

   ==========================  ======  =====  ==============  ==============
   Unit                        Cells   Gates  ``core_clk``    ``ring_clk``
                                              flop            flop
   ==========================  ======  =====  ==============  ==============
   bank ``blend``              5,985   20.2   20.1
   bank ``fill``               2,285   23.8   23.1
   bank ``read``               1,681   20.4   20.0
   bank ``request``            260     22.7   20.9
   bank ``return``             4,184   20.7   20.5
   bank, other                 105     20.7   19.4
   top ``u_accum``             22,640  19.1   18.8
   top ``u_lane[0]``           18,929  18.2   18.0
   top ``u_lane[1]``           16,844  19.8   18.4
   top ``u_ring``              5,759   17.6   17.6            21.1
   top ``u_xbar``              3,399   18.9   18.0
   top ``u_fill``              2,845   18.8   17.0
   top ``u_tile_dir``          2,751   16.3   14.9
   top ``u_park``              2,174   18.7   17.1
   top ``u_front``             1,057   15.3   12.7            8.0
   top ``u_residue``           105     14.0   12.8
   top resets and own          24      14.9   13.6            8.8
   top, other                  2,174   18.5
   ==========================  ======  =====  ==============  ==============

Cells under "other" feed no register, such as the logic of the output
ports, and have no clock of their own.

The repeaters of the banks' nets in the channels between banks, and the
taps and fill there, lie up to 156 um from a spare; they are
listed apart, since a logic fix does not land on them.

4. Figures
==========

The following table sets release 1.3 beside release 1.2 (Release 04).

.. table:: Release 1.3 against release 1.2

   ===============================  ==================  ==================
   Figure                           Release 1.2         Release 1.3
   ===============================  ==================  ==================
   Verdicts with ``--release``      PASS, PASS          PASS, PASS
   Top setup, hold (sign-off)       +32.4, +3.7 ps      +45.7, +4.5 ps
   Bank setup, hold (sign-off)      +28.1, +3.6 ps      +29.7, +7.4 ps
   Flat setup and hold at SS        +23.0, +8.0 ps      +24.4, +16.9 ps
   Flat setup and hold at FF        +226.8, +5.1 ps     +234.4, +5.1 ps
   Bank register skew at FF         -10.4 to +16.9 ps   -11.6 to +18.4 ps
   Worst bank budget slack          +143.7, +12.9 ps    +141.7, +12.1 ps
   Top clock latency, skew (SS)     306 ps, 15.2 ps     316 ps, 14.8 ps
   Top placed cells                 81,567              82,083
   Top cell area                    13,166.9 um2        13,276.0 um2
   Bank placed cells                14,580              14,854
   Bank cell area                   2,062.4 um2         2,098.1 um2
   Top wire length                  812,933 um          808,863 um
   Power, TT, workload, top, bank   143.8, 27.8 mW      144.2, 27.8 mW
   Static IR drop, top VDD and VSS  1.15%, 1.10%        1.15%, 1.10%
   Static IR drop, bank             0.23%, 0.22%        0.40%, 0.37%
   SLVT share, top and bank         4.5%, 11.9%         4.5%, 11.7%
   Lines and branches covered       98.9%, 98.4%        98.9%, 98.4%
   Mutants caught, all and control  100%, 95%           100%, 95%
   Cycles per cell, latency spread  8, 0                8, 0
   Scan chains, longest             32, 958 flops       32, 965 flops
   ===============================  ==================  ==================

The cell areas include the spares (36.8 and 194.2 um2). Less the spares,
the bank's standard cells are within 0.1% of 1.2's and the top's 0.7%
below (Power 03). The bank's drop rose with its clock tree's new shape,
whose worst point is a clock buffer, and stays within its 1% share.

5. Checksums, hand-off and pictures
===================================

``make release-sums`` wrote ``eco/release.sha256`` from the release
build. A clean checkout of cda2b4f in a build folder of its own gave all
eight routed views again (``make release-sums-check``): the DEF, netlist,
SPEF and GDS of both levels, the GDS now written without dates. The
release build, laid out again by the later commits that moved the spare
mix to a file of its own, gave them again too. The same check on the
development build, whose top GDS predates its last ECO stage, failed on
that view, as it must.

``make handoff`` wrote the views of both levels. The abstracts
(``bev_bank.lef``, ``bev_gather.lef``) and pin tables of both levels equal
Hand-off 05's byte for byte, so the spares leave the abstracts'
obstructions as they were. The written constraints hold the same budgets
and differ only in the register whose clock pin they refer to.

``make worst-paths`` wrote ``runs/worst_paths_05.rst`` from the release
run: the top's worst setup paths are the projection lanes' multipliers
(+45.7 ps), its worst hold paths a park RAM's write address and direct
hops in the ring and the lanes (+4.5 to +4.6 ps), and the bank's worst
hold paths the fill data into ``u_ram0`` (+7.4 ps). The hierarchy clock
table of the release stands in ``runs/hierarchy_clock_05.txt``.

``make release-pictures PICTURE_RUN="Release 05"`` drew
``runs/pictures/release_05_*`` from the release build, the spare cells in
yellow. The top's global route has 0.20% of its gcells over capacity
(0.10% in release 1.2).

``make coupling-screen`` on the release's layouts (a screen, not an
analysis, as in Crosstalk 01) ranks the same kinds of nets first: at the
top the M7 wires of ``u_bank0``'s nets over the banks, up to 0.874 of
their capacitance coupled, 671 of 19,452 ranked nets over 0.7; in the
bank wires on M5 near its input and fill paths, up to 0.791.

The top's pin stage now takes ``flow/top/released_pins.csv`` into its
stamp. On a kept build, ``make build/bev_gather/flow/2_pins.odb`` did
nothing; after a comment line was added to the table it redid the stage,
after the table was restored it redid it again, and then did nothing.

6. Not run
==========

The power of Release 05 is Power 03's, measured on Signoff 12's layouts
before ECO 03. The clock power of the top without spares was not
measured (Clock tree 02). Signoff 12's own checks were not run to their
end. The trial global route of the release's top placement (``make
top-place``) overflows by 6 tracks, one each in six gcells of the register
band below ``u_bank2`` and the corner east of it, against 3 in release 1.2,
and its row in ``signoff/pending`` stays with the new figure. The global
route after the clock tree and the router end clean.
