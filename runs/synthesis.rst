.. ===========================================================================
.. synthesis.rst: cell counts and timing of each synthesis run
.. ===========================================================================

==================
Synthesis results
==================

1. Runs
=======

Each level is synthesized at the slow corner (SS, 0.63 V, 100 C) for the
clocks of its layout-mode constraints, with LVT flops and SLVT allowed in
logic. The bank is hardened apart, and the top instantiates its four copies
as a macro with the timing view of the placed bank. The tool settings are
given in the tool interface, section 3, and the closing lines of each run
are kept in ``tools/logs``.

The following table gives the counts of each run. Cells are standard cells,
and macros are counted apart. The estimated slack counts wires, the clock
tree and port buffers as synthesis expects the layout to build them, while
the ideal-clock slack times the netlist as it stands, with wires by fan-out
alone and before any repair.

.. table:: Synthesis runs at 943 ps

   ==============  ==========  ========  ======  ======  ======  ======  ==========  ===========
   Run             Level       Cells     LVT     SLVT    SLVT %  Flops   Estimated   Ideal-clock
                                                                         slack (ps)  slack (ps)
   ==============  ==========  ========  ======  ======  ======  ======  ==========  ===========
   synth_bank_01   bev_bank    11,507    8,815   2,692   23.4    1,583   +3          -32.5
   synth_top_01    bev_gather  66,740    58,042  8,698   13.0    14,346  -9          -87.4
   synth_top_02    bev_gather  64,001    57,652  6,349   9.9     14,330  0           -284.0
   synth_bank_02   bev_bank    11,893    8,922   2,971   25.0    1,583   -2          not read
   synth_top_03    bev_gather  69,668    61,872  7,796   11.2    14,749  -31         not read
   synth_top_04    bev_gather  68,163    60,281  7,882   11.6    14,749  -28         not read
   ==============  ==========  ========  ======  ======  ======  ======  ==========  ===========

synth_bank_02 and synth_top_03 time the constraints' 5% late derate, which
the earlier runs left out, and synth_top_03 holds the rebalanced lane
(Top placement 03). synth_top_04 is the netlist of the frozen RTL, which
sums the matrix rows in carry-save form, and is the one that Top placement
06 and Top route 02 were laid out from. Their estimated slack is the tool's
closing estimate; the ideal-clock slack was not read for them. A rebuild
from a clean checkout gave the same counts for synth_bank_02 and
synth_top_04.

Both netlists were proved equal to the RTL, and the bank's again after the
scan stitch that follows global placement. The bank holds 3 clock gates and
4 pixel RAMs, the top 134 clock gates, 4 park RAMs and the 4 banks.

2. Bank
=======

The plan expects about 24,000 cells per bank. The bank has 11,507, because
its blend is done along x and then y with 6-bit multipliers, which gives
the same integer as the four-weight sum. Placement with repair turned the
estimated +3 ps into +49.7 ps (Bank placement 01, the first layout), so
the narrow estimate asks for no change in synthesis.

3. Top
======

The plan expects about 17,000 cells of the top's own. The top has 66,740,
which is over the specification's planned 34,000 and over the 51,000 that
signoff's size check allows (1.5 times the plan). The table below gives the
units' shares, from a run that kept each unit's hierarchy; that run's total
differs from the flat one by 0.5%.

.. table:: Cells of the top by unit

   ==================  ========
   Unit                Cells
   ==================  ========
   ``proj_lane`` x 2   28,403
   ``accum``           18,437
   ``cfg_ring``        6,570
   ``tile_dir``        4,657
   ``xbar``            4,064
   ``park_store``      2,372
   ``fill_ctrl``       1,480
   ``cell_front``      892
   ``residue_check``   103
   ==================  ========

The two lanes and the accumulator are 70% of the top. The accumulator's
eight contexts of 16 channel sums of 22 bits are 2,816 of its 3,949 flops,
and each lane holds 2,191 flops.

The first top run left ``test_mode`` free in the layout mode of the
constraints, as ``scan_en`` is. Its worst estimated path then ran from
``test_mode`` through the reset bypass to ``tile_req_valid``, 160 ps short,
and ``test_mode`` also reached every clock gate's test input against a
470 ps input budget:

.. code-block:: text

   Endpoint u_lane[0].u_proj.u_gate_head.u_icg/SE, slack -370.3094
   Startpoint test_mode, rising edge of core_clk
     470.0000   470.0000   input delay and latency
   619.9683  1136.1575 ^   140   114.5448  1319.6281  _076761_/A -> Y (INVx1_ASAP7_75t_L)

These paths exist only in test mode, which shift mode times at 10 ns. The
layout mode now holds ``test_mode`` at 0, as functional mode does, and
leaves ``scan_en`` alone free for the shift paths' hold repair.

.. table:: Top before and after holding test_mode

   ===============================  ===============  ===============
   Figure                           test_mode free   test_mode at 0
   ===============================  ===============  ===============
   Cells                            67,537           66,740
   Estimated slack                  -160 ps          -9 ps
   Worst estimated path             test_mode to     reset to
                                    tile_req_valid   tile_fill_ready
   ===============================  ===============  ===============

The 9 ps that remain run from the core reset synchronizer's output, which
drives every core flop's reset, to ``tile_fill_ready``, whose 510 ps output
budget leaves 403 ps for the reset tree and the ready gate. A copy of the
synchronized reset that drives only the ready gates would shorten it. The
ideal-clock timing is worst in the lanes' reciprocal stages and the
accumulator's channel sums, which layout repair still has to close.

The following table gives the placed cells of the whole unit (Bank route
01 and Top placement 06, taps and repair buffers included) against the
specification's estimate of about 113,000, for each allowed value of
``LANES``. The counts for 1 and 3 lanes are estimates, not synthesized:
the placed top less or plus one lane, taken as its 14,200 synthesized
cells grown by the top's 15% from synthesis to placement (16,300).

.. table:: Placed cells of the unit by LANES

   =======  ==============  ===========  ========  ================
   LANES    Four banks      Top          Unit      Cycles per cell
   =======  ==============  ===========  ========  ================
   1        58,568          61,900       120,500   16
   2        58,568          78,165       136,733   8
   3        58,568          94,500       153,000   8
   =======  ==============  ===========  ========  ================

One lane would come nearest the estimate, but it halves the throughput,
and the specification's goal for a cell that two cameras see is 8 cycles.
``LANES`` therefore stays 2, and the unit is about 21% over the estimate,
almost all of it in the top's own logic. A third lane gains nothing for
two cameras a cell.

4. Reset synchronizers
======================

synth_top_02 follows the tile cache's timing changes and keeps the two
reset synchronizers in the form of their RTL. A crossings check of
signoff on synth_top_01, linked into a database, refused the core reset:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches u_ring.gen_active_camera[0].u_camera.u_gate.u_icg.ENA,
        which is no flip-flop ... and 764 more

Synthesis had merged the test bypass (``test_mode ? rst_pin_n :
synchronized_n``) into the logic that the reset feeds, so the raw pin
reached gate enables and flops beside its synchronizer. Kept whole, the
bypass became one OA222 that still holds the consensus term of the pin and
the synchronizer's output, which ``test_mode`` at 0 does not cut, and the
check failed as before. A copy of ``reset_sync`` that writes the bypass as
``(test_mode & rst_pin_n) | (~test_mode & synchronized_n)`` on named wires
gave an AND of the pin with ``test_mode``, and every crossing item passed:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 78 s
           pass reset/core_rst_n: 2 crossings
           pass other/core_rst_n: 910 crossings

``reset_sync`` was rewritten in that form, which the later runs use.

The ideal-clock slack of synth_top_02 is worst on the accumulator's
context selects, whose fan-out of 32 to 82 synthesis leaves for layout to
buffer. Its estimate counts those buffers and meets 943 ps.

5. Not checked
==============

The crossings and structure checks of this record ran on synthesized
netlists. Their runs on the routed layouts are recorded with the sign-off
runs.
