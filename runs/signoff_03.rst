.. ===========================================================================
.. signoff_03.rst: whole sign-off runs of Bank route 02 and Top route 05
.. ===========================================================================

=========================================
Signoff 03: bank passes, top open on size
=========================================

Both levels were rebuilt from a clean build folder and run whole through
the signoff command: the bank on Bank route 02 (``-j 4``, 24 minutes), and
then the top on Top route 05 (``-j 6``, 70 minutes, with ``--record``, which
wrote the top's figures to ``runs/signoff.csv``). Two earlier whole runs in
this rebuild were stopped before they ended, because the layout under them
was replaced: the bank's when its port nets were kept (Bank route 02), and
the top's on Top route 04 when the detour step went into the finish stage.

.. code-block:: text

   SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bev_gather (not signed off): 28 passed; open: size; not applicable: frozen,
     antenna, rebuilt, faults, record
   fail cells: 67841 cells (at most 51000), buffers and ties aside; 34000 planned
   pass drop/VDD: 1.4871 % (at most 2), 10.4 mV at u_bank3 (176.032, 167.974)
   pass drop/VSS: 1.4483 % (at most 2), 10.1 mV at u_park.g_ram[3].u_ram.u_macro (228.56, 53.472)
   pass slew/func/SS: 0 pins over; worst u_xbar.ret_data_q[249]$_DFF_P_/SE 0.2993 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 4106 s
   PASS  levels       1 of 1 items passed, 0 s

The top's ``record`` check is not applicable in a run that records. The
deck ran on 226 of the top's 1,128 windows and 36 of the bank's 156, as the
command draws them, and set aside 149,838 markers of the 12 rules that
stock blocks also break. The only open item is the size of the top's own
logic, which the pending list gives with its cause.

The following table sets the figures of this run against Signoff 02.

.. table:: Signoff 02 and 03 figures

   ============================  ==============  ==============  ==============
   Figure                        Bank, 03        Top, 02         Top, 03
   ============================  ==============  ==============  ==============
   Setup slack                   +28.2 ps        +28.4 ps        +31.2 ps
   Hold slack                    +12.3 ps        +5.7 ps         +7.5 ps
   Slew misses at SS             0               3 pins          0
   VDD drop                      0.36%           2.12%           1.49%
   VSS drop                      0.44%           not recorded    1.45%
   Power                         36.1 mW         201.4 mW        200.4 mW
   Cell area                     2,042.7 um2     14,153.8 um2    13,913.7 um2
   Wire length                   118,510 um      854,251 um      840,496 um
   Logic cells (size check)      11,888          67,841          67,841
   Line and branch coverage      100%, 100%      98.9%, 98.1%    98.9%, 98.1%
   Mutants caught                30/30, 20/20    30/30, 19/20    30/30, 19/20
   Verdict                       PASS            FAIL (record)   OPEN (size)
   ============================  ==============  ==============  ==============

The top's mutant survivor is the one of Bench 02,
``u_tile_dir.commit_valid[0]`` stuck at 1. The bank's clock-gate survivor
is now set aside by the command, since the bank's configuration holds
``test_mode`` at 0 for its functional comparison, and a new mutant is
drawn in its place.

The project's own checks ran on the same layouts: flat timing (+24.3 ps
setup and +21.4 ps hold at SS, +208.1 ps setup and +7.8 ps hold at FF), the
floorplan check (no listed miss), the scan shift on the routed netlists
(4 bank and 32 top chains) and the four-state reset check of both levels
all pass. Flat timing and the scan shift ran on Top route 05; the
floorplan and reset checks ran on Top placement 08 and the RTL, which
Top route 05 shares.
