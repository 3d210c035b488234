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
   ==============  ==========  ========  ======  ======  ======  ======  ==========  ===========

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

4. Not checked
==============

The top was synthesized from RTL whose tile cache units were still being
edited, so its counts will move. The top's layout has not been run, so its
slack rests on the estimate alone.
