.. ===========================================================================
.. bench_01.rst: first passing testbench, coverage and mutant runs
.. ===========================================================================

==============================================
Bench 01: testbench, coverage and mutant runs
==============================================

1. Runs
=======

The top-level testbench ran on the RTL of commit 6bf75f5 through the
signoff command (``--only design,bench``, then ``mutants`` and
``coverage``) at both levels. The bank is tested where it stands, as the
four instances ``dut.u_bank0`` to ``dut.u_bank3`` of the top's bench.

Two faults were found on the way there. The crossbar's request-and-fill
check fired in the first cycle of the reset run that starts from a random
state, on random valid flops, before any reset had acted; every RTL check
is now held off until the first reset. The mutation run then failed with no
mutant on, because the RTL as the synthesis front end reads it left output
channels 4 to 15 at zero:

.. code-block:: text

   error run: with no mutant on, run test=workload of bev_gather_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL 3385.199 ns: bev_out: cycle
   3590 ... expected f50af502f70b14f4fff70ee50a08fcf4,
   actual 0000000000000000000000000a08fcf4

The accumulator wrote its output register through a part-select whose base
moved with the channel group. Written as four fixed slices, the same logic
passes. The unit alone had matched its front-end copy on random inputs, so
the fault lay in how the flattened top was simulated, which was not
pursued further.

2. Results
==========

The following table gives the figures of the runs.

.. table:: Bench, coverage and mutant figures

   =================================  ==============  ==============
   Figure                             bev_gather      bev_bank
   =================================  ==============  ==============
   Bench runs passed                  11 of 11        11 of 11
   Cycles per two-camera cell         8.0             8.0
   Bank latency spread (cycles)       0               0
   Line coverage                      98.9%           100%
   Branch coverage                    98.0%           100%
   Mutants caught, all modules        28 of 30        29 of 30
   Mutants caught, control logic      19 of 20        20 of 20
   Bench time, build and 11 runs      215 s           213 s
   =================================  ==============  ==============

3. Survivors
============

Each survivor below still needs a better test.

.. table:: Surviving mutants

   =====  ========================================  ====================================
   Level  Mutant                                    Why the bench misses it
   =====  ========================================  ====================================
   top    ``u_recip.g_stage[3].divisor3_q[9]``      the divider was rewritten since, so
          stuck at 0 in the reciprocal's            the draw moves with it
          subtraction
   top    bit 6 of ``image_limit`` stuck at 0 in    no run uses an image size whose
          the bounds test                           limit has bit 6 set, with points at
                                                    that edge
   top    ``commit_valid[0]`` stuck at 1 in the     a held commit-stage sample is not
          directory's commit stage                  told apart from a new one
   bank   the footprint register's clock-gate       the bank's outputs are not seen
          enable stuck at 1                         while idle from the top's ports
   =====  ========================================  ====================================
