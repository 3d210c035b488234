.. ===========================================================================
.. release_02.rst: release runs of version 1.0.1
.. ===========================================================================

========================================
Release 02: both levels at release 1.0.1
========================================

1. Run
======

Release 1.0.1 is commit c79e66a. It differs from commit cbddafc, whose
clean checkout Signoff 06 built and judged, only in the records that
Signoff 06 wrote, ``runs/signoff.csv`` among them. A clean checkout of
c79e66a beside the locked limits was pointed at the build of Signoff 06,
where the routes found nothing to redo, and ran ``make -j 8 signoff
SIGNOFF_FLAGS=--release``.

.. code-block:: text

   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail bev_bank: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 55.914, recorded as 200.69 (within 4.01)
   SIGNOFF FAIL bev_gather (not signed off): 28 passed; failed: levels, record

Under ``-j 8`` make started both levels' runs at once. The bank's run
empties its report folder first, so the top found no run of the bank that
judged its GDS, and its power left the banks out (56 mW against 201). The
bank passed in 21 minutes. The top's run was repeated alone in the same
checkout, with the bank's finished run in place, followed by the own
checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bev_gather: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   0 of the project's own checks failed

That run took 51 minutes. ``make signoff`` now runs the bank's sign-off
before the top's under any ``-j`` (commit f6914d0). ``make handoff`` ran
beside the bank's run in 12 min 39 s (Hand-off 03); its bank views are
those that release 1.1 keeps.

2. Figures
==========

Every figure equals Signoff 06's. Signoff 06 sets them beside release
1.0's, and Top routes 07 and 08 give the clock arrival and the bank port
skew before and after. The following table gives the main changes.

.. table:: Release 1.0.1 against release 1.0

   ===================================  ===============  ===============
   Figure                               Release 1.0      Release 1.0.1
   ===================================  ===============  ===============
   ``u_bank0`` register skew at FF      -73.2 to -55.0   +5.0 to +28.1
   All banks' register skew at FF       -73.2 to +6.3    -19.1 to +28.1
   Top clock latency                    458 ps           316 ps
   Top setup and hold, sign-off         +31.2, +8.6 ps   +28.4, +6.1 ps
   Bank setup and hold, sign-off        +28.2, +12.3 ps  +23.2, +12.2 ps
   Flat setup at SS, hold at FF         +24.3, +8.9 ps   +17.2, +5.9 ps
   Bank cells placed                    14,295           14,862
   ===================================  ===============  ===============

The skew moved because the far bank's clock repeater stands before the
tree and the tree is built on extraction-rule estimates. The bank's inputs
carry a ``-min`` of -25 ps for the restated window, which its hold padding
pays for with 567 cells and 5 ps of setup. The top's slacks fell by 2 to
3 ps on paths of the new tree, and flat hold by 3 ps on the scan hops of
the crossbar.

3. Pictures
===========

``make release-pictures PICTURE_BUILD=<release build> PICTURE_RUN="Release
02"`` (``flow/release_pictures.py``) drew the pictures in ``runs/pictures``
from the release's routed layouts: the top with its units, banks, park RAMs,
pin groups and the notch (``release_02_top.png``), the bank with its RAMs
and pins (``release_02_bank.png``), and the top's global-route congestion
(``release_02_top_congestion.png``). The text files beside them give each
unit's cell count. At the top 0.02% of the standard cells fall under no
unit, and 0.42% of the gcells are over capacity, at most 133%, along the
strip below ``u_bank2``.

4. Worst paths
==============

``make worst-paths`` (``scripts/worst_paths.py``) wrote the tables of this
section from Signoff 06's timing reports, which are this release's, and
from the hierarchy clock report's flat paths.

The five worst setup paths of the bank (bev_bank) at SS over all path groups are listed below, as the sign-off run reports them. Cells counts the cells on the data path between the start and end points, which are not counted themselves.

===  ============================  ===========================  ==========  =====  ======================
No.  Start point                   End point                    Slack (ps)  Cells  Register or port group
===  ============================  ===========================  ==========  =====  ======================
1    ``s4_frac_y[0]$_DFF_P_``      ``ret_data[223]$_DFF_P_``          23.2     24  s4_frac_y to ret_data
2    ``s3_pixels[1][64]$_DFF_P_``  ``s4_slope[8][14]$_DFF_P_``        23.8     26  s3_pixels to s4_slope
3    ``s3_pixels[1][64]$_DFF_P_``  ``s4_slope[8][13]$_DFF_P_``        24.9     25  s3_pixels to s4_slope
4    ``s3_pixels[1][56]$_DFF_P_``  ``s4_slope[7][14]$_DFF_P_``        25.3     22  s3_pixels to s4_slope
5    ``s3_pixels[1][72]$_DFF_P_``  ``s4_slope[9][13]$_DFF_P_``        25.6     23  s3_pixels to s4_slope
===  ============================  ===========================  ==========  =====  ======================

Logic depth limits them: the blend's subtraction and multiply from the pixel register to the slope register, 22 to 26 cells, and the output of the weighted sum into ``ret_data``.

The five worst hold paths of the bank (bev_bank) at FF over all path groups are listed below, as the sign-off run reports them. Cells counts the cells on the data path between the start and end points, which are not counted themselves.

===  ============================  ============================  ==========  =====  ======================
No.  Start point                   End point                     Slack (ps)  Cells  Register or port group
===  ============================  ============================  ==========  =====  ======================
1    ``req_frac_x[5]``             ``s1_frac_x[5]$_DFF_P_``            12.2      6  req_*
2    ``scan_in[2]``                ``s1_frac_y[1]$_DFF_P_``            12.9      3  scan_in
3    ``s3_pixels[1][82]$_DFF_P_``  ``s3_pixels[2][82]$_DFF_P_``        13.3      0  s3_pixels
4    ``fill_slot[1]``              ``s1_fill_slot[1]$_DFF_P_``         13.5      6  fill_*
5    ``s4_top[7][2]$_DFF_P_``      ``s4_top[7][0]$_DFF_P_``            13.6      0  s4_top
===  ============================  ============================  ==========  =====  ======================

The input ports carry the restated ``-min`` of -25 ps, which the bank pads with five or six hold cells, and the rest are direct scan hops with no cell, where only the clock-to-output stands against the hold time and 8 ps of uncertainty.

The five worst setup paths of the top (bev_gather) at SS over all path groups are listed below, as the sign-off run reports them. Cells counts the cells on the data path between the start and end points, which are not counted themselves.

===  =============================================================  ==============================================  ==========  =====  ==================
No.  Start point                                                    End point                                       Slack (ps)  Cells  Unit or port group
===  =============================================================  ==============================================  ==========  =====  ==================
1    ``u_lane[0].u_proj.p1_low[6][8]$_DFF_P_``                      ``u_lane[0].u_proj.p2_product[6][31]$_DFF_P_``        28.4     27  proj_lane 0
2    ``u_lane[0].u_proj.p1_low[6][8]$_DFF_P_``                      ``u_lane[0].u_proj.p2_product[6][26]$_DFF_P_``        33.1     26  proj_lane 0
3    ``u_lane[1].u_proj.p1_low[8][8]$_DFF_P_``                      ``u_lane[1].u_proj.p2_product[8][25]$_DFF_P_``        35.5     27  proj_lane 1
4    ``u_lane[1].u_proj.p0_coord[0][3]$_DFF_P_``                    ``u_lane[1].u_proj.p1_low[0][23]$_DFF_P_``            35.6     21  proj_lane 1
5    ``u_lane[0].u_proj.u_recip.g_step[6].quotient_q[11]$_DFF_P_``  ``u_lane[0].u_proj.p4_high[1][31]$_DFF_P_``           37.0     22  proj_lane 0
===  =============================================================  ==============================================  ==========  =====  ==================

Logic depth limits them: the projection's 3x4 matrix products and the reciprocal's quotient steps, 21 to 27 cells and about 840 ps of logic.

The five worst hold paths of the top (bev_gather) at FF over all path groups are listed below, as the sign-off run reports them. Cells counts the cells on the data path between the start and end points, which are not counted themselves.

===  ============================================================  =============================================================  ==========  =====  ====================
No.  Start point                                                   End point                                                      Slack (ps)  Cells  Unit or port group
===  ============================================================  =============================================================  ==========  =====  ====================
1    ``u_accum.outside_context_q[4]$_DFF_P_``                      ``u_lane[0].u_proj.u_recip.g_step[4].quotient_q[7]$_DFF_P_``          6.1      0  accum to proj_lane 0
2    ``u_lane[0].u_proj.u_recip.g_step[2].quotient_q[0]$_DFF_P_``  ``u_lane[0].u_proj.u_recip.g_step[1].remainder_q[8]$_DFF_P_``         6.2      0  proj_lane 0
3    ``u_lane[0].u_proj.p5_label[4]$_DFF_P_``                      ``u_lane[0].u_proj.out_sample[42]$_DFF_P_``                           6.5      0  proj_lane 0
4    ``u_lane[0].u_proj.u_recip.g_step[4].payload_q[18]$_DFF_P_``  ``u_lane[0].u_proj.u_recip.g_step[6].quotient_q[14]$_DFF_P_``         6.8      0  proj_lane 0
5    ``u_ring.gen_active_camera[3].u_camera.q[174]$_DFF_P_``       ``u_ring.gen_active_camera[2].u_camera.q[174]$_DFF_P_``               7.0      0  cfg_ring
===  ============================================================  =============================================================  ==========  =====  ====================

All five are direct scan hops with no cell between the flops, where the capture clock comes a few ps after the launch clock on the shallower tree.

The worst flat path through each bank's boundary is listed below for each direction, setup at SS and hold at FF, from the timing of the top with its four banks on the extracted parasitics of both levels. Into the bank covers the groups req_*, fill_* and core_rst_n, out of the bank covers ret_*.

=======  ========  =========  ==========  =====================================  =====================================  ==========  =====  ====================
Bank     Check     Direction  Port group  Start point                            End point                              Slack (ps)  Cells  Unit
=======  ========  =========  ==========  =====================================  =====================================  ==========  =====  ====================
u_bank0  setup SS  into       fill_*      ``u_xbar.fill_data_q[127]$_DFFE_PP_``  ``u_bank0/s1_fill_data[127]$_DFF_P_``        88.1     14  xbar to bank 0
u_bank0  setup SS  out of     ret_*       ``u_bank0/ret_valid$_SDFF_PP0_``       ``u_xbar.ret_valid_q[0]$_SDFF_PP0_``        495.8      6  bank 0 to xbar
u_bank1  setup SS  into       fill_*      ``u_xbar.fill_data_q[168]$_DFFE_PP_``  ``u_bank1/s1_fill_data[168]$_DFF_P_``       104.3     15  xbar to bank 1
u_bank1  setup SS  out of     ret_*       ``u_bank1/ret_data[127]$_DFF_P_``      ``u_xbar.ret_data_q[383]$_DFF_P_``          575.7      4  bank 1 to xbar
u_bank2  setup SS  into       fill_*      ``u_xbar.fill_slot_q[0]$_DFFE_PP_``    ``u_bank2/s1_fill_slot[0]$_DFF_P_``         280.5     14  xbar to bank 2
u_bank2  setup SS  out of     ret_*       ``u_bank2/ret_data[188]$_DFF_P_``      ``u_xbar.ret_data_q[700]$_DFF_P_``          615.9      6  bank 2 to xbar
u_bank3  setup SS  into       fill_*      ``u_xbar.fill_data_q[26]$_DFFE_PP_``   ``u_bank3/s1_fill_data[26]$_DFF_P_``         93.5     17  xbar to bank 3
u_bank3  setup SS  out of     ret_*       ``u_bank3/ret_data[203]$_DFF_P_``      ``u_xbar.ret_data_q[971]$_DFF_P_``          674.7      5  bank 3 to xbar
u_bank0  hold FF   into       fill_*      ``u_xbar.fill_data_q[90]$_DFFE_PP_``   ``u_bank0/s1_fill_data[90]$_DFF_P_``        148.8      8  xbar to bank 0
u_bank0  hold FF   out of     ret_*       ``u_bank0/ret_data[83]$_DFF_P_``       ``u_xbar.ret_data_q[83]$_DFF_P_``           113.2      4  bank 0 to xbar
u_bank1  hold FF   into       fill_*      ``u_xbar.fill_data_q[9]$_DFFE_PP_``    ``u_bank1/s1_fill_data[9]$_DFF_P_``         148.2      7  xbar to bank 1
u_bank1  hold FF   out of     ret_*       ``u_bank1/ret_data[157]$_DFF_P_``      ``u_xbar.ret_data_q[413]$_DFF_P_``           73.7      4  bank 1 to xbar
u_bank2  hold FF   into       core_rst_n  ``bank_reset_n_q[2]$_DFF_P_``          ``u_bank2/s1_rst_n$_DFF_P_``                 96.6      8  bev_gather to bank 2
u_bank2  hold FF   out of     ret_*       ``u_bank2/ret_data[98]$_DFF_P_``       ``u_xbar.ret_data_q[610]$_DFF_P_``           24.4      2  bank 2 to xbar
u_bank3  hold FF   into       req_*       ``u_xbar.req_request_q[95]$_DFF_P_``   ``u_bank3/s1_frac_x[5]$_DFF_P_``             84.5      7  xbar to bank 3
u_bank3  hold FF   out of     ret_*       ``u_bank3/ret_data[108]$_DFF_P_``      ``u_xbar.ret_data_q[876]$_DFF_P_``           24.1      2  bank 3 to xbar
=======  ========  =========  ==========  =====================================  =====================================  ==========  =====  ====================

Into the banks the fill data's long M7 wires, with their repeaters, limit setup (14 to 17 cells), hardest at ``u_bank0`` and ``u_bank3``. Out of the banks setup is ample. Hold out of ``u_bank2`` and ``u_bank3`` is limited by their two-cell return paths against the crossbar's later clock, and into the banks by the crossbar's short paths, which the bank's input padding now covers.

