.. ===========================================================================
.. bench_03.rst: proofs of the two surviving mutants
.. ===========================================================================

=======================================
Bench 03: the surviving mutants proved
=======================================

1. Decision
===========

Each level's mutant draw leaves one mutant that no run of the testbench
catches (Bench 02). Both are taken as equivalent within the design's
contract, and no bench run outside that contract is added. The property
checks of Bench 02 were run from scratch copies. They now stand in
``formal/mutants/`` and run with ``make mutant-proofs`` (both proofs) and
``make mutant-proof-fault`` (their fault runs), in ``make signoff`` and in
CI. The following table gives the status of each survivor.

.. table:: Surviving mutants

   ==========================================  ============  ==================================
   Mutant                                      Level         Status
   ==========================================  ============  ==================================
   ``u_tile_dir``, ``commit_valid[0]`` held    top           proven equivalent for core resets
   at 1 in ``commit_now``                                    of 2 cycles or more; not killed
   ``u_gate_s3`` enable (``s2_valid``) held    bank          proven equal at ``test_mode`` = 0,
   at 1                                                      so it changes scan mode alone; set
                                                             aside by the mutant check
   ==========================================  ============  ==================================

2. Proofs
=========

Both proofs are k-inductions with SymbiYosys from any start state, on the
RTL as the sign-off command reads it. The following table gives each run,
its bound and its result (commit 24e1c06, in the working build).

.. table:: Proof runs

   =========================================  ======  ==================  ======  ========
   Run                                        Depth   Solver              Result  Time
   =========================================  ======  ==================  ======  ========
   Directory: an empty lane-0 commit stage    2       Yices               pass    2 s
   holds no slot and no allocation
   Directory and mutant, every output in      2       Z3 (base case),     pass    50 s
   every cycle                                        Yices (induction)
   Bank and mutant, outputs and RAM pins in   5       Yices               pass    9 s
   every cycle, ``test_mode`` = 0
   Bank and mutant, ``ret_tag`` and           5       Yices               pass    9 s
   ``ret_data`` while ``ret_valid``,
   ``test_mode`` free
   =========================================  ======  ==================  ======  ========

A depth of 1 for the directory and of 3 or 4 for the bank ends undecided,
which the make target counts as a failure.

The directory's ``rst_n`` is the core reset behind its two-stage
synchronizer, so it is low for as many cycles as ``core_rst_n`` was sampled
low. The interface specification's minimum of 4 cycles at the pin leaves at
least 3 there. The proofs assume every reset of 2 cycles or more, which is
weaker than the contract, so they hold under it. The first property implies
the mutant's equivalence, because the mutated term reaches the slot table
and the reference counts only through ``commit_one_hot`` and
``commit_allocate``. The miter shows the same directly.

The bank proof compares two copies of the bank, the design and the
mutant, from one arbitrary start state. The clock gates are modelled as
load enables, the RAMs are cut at their pins with one read data shared by
both copies, and the two blend stages store their operands in place of the
products and the sum, since both copies apply the same arithmetic to equal
operands. With the full arithmetic the proof had not finished after 300 s.

3. Fault runs
=============

Each proof has a fault run that must fail, and the make target checks the
failing assertion. The following table gives them.

.. table:: Fault runs

   ==============================================  =====================  ======
   Fault                                           Fails on               Step
   ==============================================  =====================  ======
   Directory, one-cycle resets after the first     lane-0 property        4
   Directory and mutant, one-cycle resets          output comparison      5
   Bank gate enabled a cycle late (``s3_valid``)   returned data          3
   Bank, ``test_mode`` free, compared in every     held outputs, while    3
   cycle                                           ``ret_valid`` is 0
   ==============================================  =====================  ======

The directory's counterexample is a one-cycle reset while lane 0 holds a
sample that waits for lookup: the free commit stage loads an allocation in
the cycle in which its valid bit is cleared. This is the case that Bench 02
found with the bench.

4. Not checked
==============

The load-enable model of the clock gate is not checked against the kit's
cell. The proofs have no cover statements, so that their assumptions still
allow real traffic rests on the fault runs, which use the same harnesses.
The blend arithmetic is not part of the bank proof.
