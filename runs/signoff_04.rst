.. ===========================================================================
.. signoff_04.rst: whole sign-off runs on the rebuilt layouts
.. ===========================================================================

=============================================
Signoff 04: the rebuilt layouts judged again
=============================================

Both levels were run whole through the signoff command again on the build
of Hand-off 01, whose layouts the committed scripts of commit 95324d0
rebuilt from their floorplans: the bank at ``-j 4`` (28 minutes), then the
top at ``-j 8`` (62 minutes). Neither run recorded, since no figure moved.

.. code-block:: text

   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bev_gather (not signed off): 29 passed; open: size; not applicable: frozen,
     antenna, rebuilt, faults
   fail cells: 67841 cells (at most 51000), buffers and ties aside; 34000 planned
   pass drop/VDD: 1.4871 % (at most 2), 10.4 mV at u_bank3 (176.032, 167.974)
   pass slew/func/SS: 0 pins over; worst u_xbar.ret_data_q[249]$_DFF_P_/SE 0.2993 ns (at most 0.32)
   PASS  mutants      2 of 2 items passed, 2746 s
   PASS  drc          3 of 3 items passed, 3201 s

Every figure equals that of Signoff 03: setup +28.2 ps and hold +12.3 ps
at the bank, +31.2 ps and +7.5 ps at the top, 36.1 mW and 200.4 mW, VDD
drop 0.36% and 1.49%, coverage 100% and 98.9% of lines, mutants 30 of 30
and 20 of 20 at the bank, 30 of 30 and 19 of 20 at the top. The top's
``record`` check now passes, since ``runs/signoff.csv`` holds these
figures. The top's survivor is still ``u_tile_dir.commit_valid[0]`` stuck
at 1 (Bench 02).

The project's own checks ran on the same build and passed: flat timing at
SS (+24.3 ps setup, +21.4 ps hold) and FF (+208.1 ps, +7.8 ps), the
floorplan check of both levels, scan shift on the routed layouts (4 bank
and 32 top chains) and the four-state reset check of both levels.
