.. ===========================================================================
.. signoff_01.rst: first whole signoff runs of both levels
.. ===========================================================================

===================================
Signoff 01: whole runs, both levels
===================================

The bank was run whole on Bank route 01 and passed. The top was run whole on
Top route 01 with ``-j 4`` in 88 minutes. Every check that failed there did
so only because its pending row had become stale; those rows are now
removed, so the same layout reads SIGNOFF OPEN, with five checks open.

.. code-block:: text

   SIGNOFF PASS bev_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bev_gather (not signed off): 9 passed; ... open: size, rtl, routing, slack, electrical
   fail setup/func/SS: -0.019565 ns (at least 0), scan_in[0] to u_bank0/scan_in[0]; 2 of 30994 endpoints miss
   fail slew/func/SS: 283 pins over; worst u_xbar.ret_data_q[201]$_DFF_P_/D 0.7379 ns (at most 0.32)
   fail rules/Metal_Spacing/M5: 1 ... tile_fill_data[84] at 0.064 74.498 um
   fail registers: 1 of 14748 registers' next states differ from the RTL: u_lane[0].u_proj.u_recip.g_step[1].exponent_q[3]
   fail cells: 69395 cells (at most 51000), buffers and ties aside; 34000 planned

The following table gives the figures that the two runs recorded.

.. table:: Signoff 01 figures

   ========================  ==============  ==============
   Figure                    bev_bank        bev_gather
   ========================  ==============  ==============
   Setup slack               +28.4 ps        -19.6 ps
   Hold slack                +12.3 ps        +7.6 ps
   Power                     36.1 mW         199.7 mW
   Die area (bounding box)   14,206.8 um2    108,590 um2
   Wire length               118,483 um      811,700 um
   Cycles per cell           8               8
   ========================  ==============  ==============

The top's DRC ran on 226 of its 1,128 windows, as the command draws them,
and the bank's on 36 of 156. The top's own checks (flat timing, floorplan,
scan shift, reset check) are recorded in Top route 01 and in CI; the scan
shift and reset checks were not run on the routed netlists.
