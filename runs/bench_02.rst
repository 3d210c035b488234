.. ===========================================================================
.. bench_02.rst: surviving mutants of both levels, worked through
.. ===========================================================================

==========================================
Bench 02: surviving mutants and coverage
==========================================

1. Runs
=======

The bench, coverage and mutant checks ran through the signoff command
(``--only lock,design,bench,coverage,mutants``, four cores) at both levels,
on the RTL and testbench of commit 30e3ffe. Each level left one survivor,
the same two as in the clean-checkout CI run. Both were then worked through
by reading the RTL, by simulating mutated copies of it with the bench, and
by property checks with SymbiYosys on copies of the two modules. These
copies and their scripts stay outside the repository.

Neither survivor can be told apart from the design at the ports that the
bench sees, under the inputs that the interface specification allows.
Sections 3 and 4 give the reasoning and the evidence. No run was added,
since any test that catches either mutant would have to drive an input that
the specification rules out or look inside the design, so the bench is
unchanged and both stay listed as survivors.

2. Results
==========

The following table compares the figures of this run with those of the
first bench record.

.. table:: Bench, coverage and mutant figures

   ===============================  ===========  ===========  ===========  ===========
   Figure                           Top, 01      Top, 02      Bank, 01     Bank, 02
   ===============================  ===========  ===========  ===========  ===========
   Bench runs passed                11 of 11     12 of 12     11 of 11     12 of 12
   Line coverage                    98.9%        98.9%        100%         100%
   Lines reached                                 1122 / 1134               94 / 94
   Branch coverage                  98.0%        98.1%        100%         100%
   Branches reached                              366 / 373                 16 / 16
   Mutants caught, all modules      28 of 30     30 of 30     29 of 30     29 of 30
   Mutants caught, control logic    19 of 20     19 of 20     20 of 20     20 of 20
   Simulation of all runs                        5.6 s                     3.8 s
   ===============================  ===========  ===========  ===========  ===========

Coverage is above the specification's 90% at both levels, so no stimulus
was added. At the top, the lines and branches that no run reaches are the
failure arms of the assertion functions in the directory, the park store
and the crossbar, and the directory's bank mask load for a camera number
above 5, which no lane produces.

3. Survivor in the tile directory
=================================

The mutant holds ``commit_valid[0]`` at 1 in
``commit_now[l] = commit_valid[l] & ~commit_done[l]``, so lane 0 counts as
committing in every cycle in which its commit stage is not done.

``commit_now`` feeds only the slot allocation write and the reference
increment, and both are also qualified by the stage's ``commit_one_hot``
and ``commit_allocate``. The stage loads these whenever it is free, from
the lookup result, and for lane 0 that result names a slot only when the
lane advances, which sets ``commit_valid`` in the same edge. An empty
lane-0 commit stage therefore holds no slot and no allocation, and the
mutated term changes nothing.

The one exception is the first cycle in reset, in which the valid bit is
cleared while the payload of a stalled sample is kept. A second cycle in
reset reloads the payload with zeros. After a core reset of exactly one
cycle, the mutant allocates the slot of a sample that the reset discarded.
It sends a tile request that no cell reads and holds a reference that no
sample will release. The interface specification (section 2.1) sets the
minimum assertion of ``core_rst_n`` to 4 cycles, which keeps the core in
reset for at least 3, so this input is outside the contract.

The following table gives the evidence.

.. table:: Checks of the directory survivor

   ================================================  ==================================
   Check                                             Result
   ================================================  ==================================
   Property: an empty lane-0 commit stage holds no   proved by k-induction, from any
   slot and no allocation, with every core reset     start state
   at least two cycles long
   The same property, one-cycle resets allowed       fails at cycle 4
   Both directories side by side from a zero state,  equal for the 7 cycles checked;
   resets of two cycles or more                      the unbounded proof did not finish
                                                     in 25 minutes
   The same, one-cycle resets allowed                differ at cycle 5
   Bench with 40 one-cycle core resets in            mutant fails in 3 of 3 seeds; RTL
   mid-traffic                                       passes
   The same with resets of 2, 3 and 4 cycles         mutant and RTL pass in 3 of 3 seeds
   ================================================  ==================================

The mutant's first failure in the one-cycle reset run was caught by the
existing tile request check:

.. code-block:: text

   BENCH FAIL 1899.974 ns: tile_req: cycle 2015, request 02910504 for
   frame 0 camera 1 tile (4, 5), which no cell in flight reads

The mutant is equivalent under the specification's reset rules. A run with
one-cycle resets would catch it, but it would test an input that the
specification rules out, so it was not added.

4. Survivor in the bank
=======================

The mutant holds the enable of the footprint stage's clock gate
(``u_gate_s3``, enable ``s2_valid``) at 1, so the footprint registers load
the RAM outputs in every cycle.

The row-blend stage loads only when ``s3_valid`` is 1. That happens only in
the cycle after a sample entered the footprint stage, and in that cycle
both designs loaded the same data. With ``test_mode`` at 0 the extra loads
therefore never reach a later register. With ``test_mode`` at 1 every
clock gate is on, and the two later stages copy the footprint register in
every cycle. Once ``test_mode`` has risen, ``ret_data`` and ``ret_tag`` can
then be computed from the last RAM read instead of from the last sample,
until the next sample returns, and always while ``ret_valid`` is 0. The
crossbar reads ``ret_tag`` and ``ret_data`` only with ``ret_valid``, so
nothing reaches the top's ports.

For the property checks, the bank's RAMs were cut at their pins (read data
shared by both copies, all RAM inputs compared), the clock gates were
modelled as load enables, and the two arithmetic stages were made to store
their operands. Because both copies apply the same arithmetic to those
operands, equal operands give equal results. The following table gives the
evidence.

.. table:: Checks of the bank survivor

   ================================================  ==================================
   Check                                             Result
   ================================================  ==================================
   Bank outputs and RAM pins in every cycle,         proved equal by k-induction
   ``test_mode`` at 0
   The same with ``test_mode`` free, ``ret_tag``     proved equal by k-induction
   and ``ret_data`` compared while ``ret_valid``
   is 1
   The same, compared in every cycle                 differ at cycle 3, while
                                                     ``ret_valid`` is 0
   Gate enabled one cycle late (``s3_valid``), as    differ at cycle 6
   a check of the model
   Top outputs in every cycle, ``test_mode`` raised  identical over 27,937 cycles for
   six times in mid-traffic, RTL against each        both mutants
   mutant
   ================================================  ==================================

The bank is tested through the top's bench, which sees only the top's
ports. The signoff command's design check rejects a bench that names
anything inside ``dut`` or binds into it, so no assertion on the held
footprint register can stand in the bench. The signoff proof could not
clear this mutant either, because the clock gate is a kit cell that the
proof cuts out, and the enable pin of a cut cell is itself a compared
point. The mutant is equivalent at the top's ports.

5. Unchecked and open
=====================

The property checks and the scratch simulations are not part of the
repository, and CI does not repeat them.

With ``test_mode`` at 1 in mid-traffic, the real RTL returned wrong output
cells (all zero), exactly as both mutants did:

.. code-block:: text

   BENCH FAIL 26130.359 ns: bev_out: cycle 27710, cell 0000003fff8959ff
   (frame 12, accepted at cycle 27677): expected
   ec19f5e803fcfe03e8fef0ef01fffc0b, actual 00000000000000000000000000000000

Several clock gates of the top are load enables, for example those of the
accumulator's sum registers, which load a zero sum in every cycle in which
no lane returns. The specification requires ``test_mode`` at 0 in
functional mode (section 3), so this is not a fault, but the port table
does not say that function is lost while it is 1. The bench never raises
``test_mode``, so the reset bypass is not tested.
