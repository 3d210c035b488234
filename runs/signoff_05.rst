.. ===========================================================================
.. signoff_05.rst: whole recorded runs on a clean checkout
.. ===========================================================================

================================================
Signoff 05: both levels pass on the new limits
================================================

1. Run
======

The locked limits changed: the planned sizes were corrected after trial
synthesis (12,000 cells a bank, 68,000 of the top's own) and both levels
gained a goal on the die area (specification, sections 1.2, 6.3 and 6.4).
The top's size row left ``signoff/pending``. A clean checkout of commit
0bc103a, with an empty build folder, ran ``make signoff`` at 8 threads: it
synthesized and laid out both levels to GDS with the ECO stage (ECO 01's
ten changes at the top), ran the signoff command whole on each level with
``--record`` at ``-j 8``, and then the project's own checks.

.. code-block:: text

   SIGNOFF PASS bev_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bev_gather: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   pass cells: 67841 cells (at most 2.04e+05), buffers and ties aside; 136000 planned
   pass die_area_um2: 1.0871e+05 (at most 1.131e+05)
   pass drop/VDD: 1.4871 % (at most 2), 10.4 mV at u_bank3 (176.032, 167.974)
   0 of the project's own checks failed

The lock check was not applicable in that checkout, which has no copy of
the locked limits beside it. The release runs compared it (Release 01).

2. Figures
==========

The following table gives the main figures of both levels.

.. table:: Signoff 05

   ===============================  ==================  ==================
   Figure                           ``bev_bank``        ``bev_gather``
   ===============================  ==================  ==================
   Setup slack, SS                  +28.2 ps            +31.2 ps
   Hold slack, FF                   +12.3 ps            +8.6 ps
   Cells (sign-off count)           11,888              67,841
   Die area                         14,206.8 um2        108,712 um2
   Die-area goal                    14,560 um2          113,100 um2
   Power, TT, workload              36.1 mW             200.4 mW
   Static IR drop, VDD and VSS      0.36%, 0.44%        1.49%, 1.45%
   Lines and branches covered       100%, 100%          98.9%, 98.1%
   Mutants caught, all and control  30 of 30, 20 of 20  30 of 30, 19 of 20
   DRC markers judged               0                   0
   ===============================  ==================  ==================

The top's control survivor is ``u_tile_dir.commit_valid[0]`` stuck at 1,
proven equivalent within the reset contract (Bench 03). The bank's gate
enable survivor is set aside by the mutant check. The top's hold moved
from +7.5 ps (Signoff 04) to +8.6 ps with ECO 01. Every other top figure
equals Signoff 04's. The bank's figures differ from the earlier record by
under 0.2 ps, since that record was written before the bank's finish stage
was brought up to date (Hand-off 01).

3. Own checks
=============

The project's own checks ran on the same build after the sign-off runs,
and all passed: flat timing at SS (+24.3 ps setup, +21.4 ps hold) and FF
(+208.1 ps, +8.9 ps), the hierarchy clock report with every bank port
group positive in all four placements (worst +110.2 ps setup, +21.9 ps
hold), the floorplan check of both final layouts (utilization 56.32% and
57.42% routed, channels 5.4 and 8.1 um, pin sides, RAM and bank
orientation, chains of at most 396 and 958 flops), the Vt mix (SLVT 5.9%
and 4.0% of cells), scan shift through all 4 and 32 chains, the four-state
reset check of both levels, the per-bank latency run (8 cycles for every
bank) and the mutant proofs. The IR-drop split is judged by each level's
own limit (1% and 2%).

Synthesis and layout of both levels took 13 min 55 s, and the sign-off
runs with the own checks 69 min 21 s (bank 12 min, top 49 min), so 83
minutes in all.
