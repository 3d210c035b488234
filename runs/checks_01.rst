.. ===========================================================================
.. checks_01.rst: first scan shift and reset simulations
.. ===========================================================================

==============================================
Checks 01: scan shift and four-state reset
==============================================

1. Scan shift of the placed bank
================================

The placed bank (``build/bev_bank/flow/placed.def``, SHA-256 beginning
``f160cfa5acb93ae0``) was written out as a Verilog netlist by the router
and simulated in four states with the kit's cell models and no specify
blocks. The shift clock ran at 10 ns with ``scan_en`` and ``test_mode`` at
1. Every chain took a pseudo-random
pattern of its length plus 8 bits (seed 1), and its scan output had to
return the whole pattern, starting exactly one chain length later, with
the polarity of its flops and inverters.

The chain lengths come from the stitch report, and the netlist trace
counted the same flops on every chain, each ending at its own scan output.
Layout repair left inverter pairs on the chains (4, 6, 2 and 2 inverters
on chains 0 to 3), so each chain's polarity is the parity of its flop
count. The simulation printed the following lines.

.. code-block:: text

   scan shift: bev_bank, 4 chains, 799 shift cycles of 10 ns
   chain  flops  polarity  checked  wrong  traced flops  traced end  result
       0    396  true          404      0           396           0  pass
       1    396  true          404      0           396           1  pass
       2    396  true          404      0           396           2  pass
       3    395  inverted      403      0           395           3  pass
   scan shift: all 4 chains pass

The RAMs ran on the project's own model. A second pattern (seed 7) also
passed.

2. Failing cases
================

Each check was run once on a faulty input, and failed for the expected
cause alone.

* ``make scan-shift-fault`` exchanges the SI connections of flops 100 and
  300 of chain 1 in a copy of the bank's netlist. The chain is cut to 196
  flops and the rest closes on itself. Chain 1 failed with 201 of 404 bits
  wrong, and the other three chains passed.
* ``make reset-x-check-fault`` copies ``bev_bank.sv`` with a reset branch
  that holds ``ret_valid`` instead of clearing it. The check reported
  ``ret_valid`` unknown at the first two edges after the bank left reset
  (4243.5 ps and 5186.5 ps) and failed.

3. Four-state reset check of the bank
=====================================

The RTL of ``bev_bank`` was simulated in four states from an unknown start.
``core_rst_n`` was held low for 4 cycles of ``core_clk`` (the minimum of
the interface specification, section 2.1) with every other input idle,
then released for 50 cycles. The bank's one control output,
``ret_valid``, was known at every one of the 50 edges from the edge at
which the bank left reset.

4. Top level
============

Neither top-level check can run on the design yet. ``make
reset-x-check-top`` fails because the top's RTL (``rtl/bev_gather.sv``)
does not exist, and ``make scan-shift-top`` fails because the top has no
synthesized netlist. Both targets fail with a message that says so.

The shift bench of the top was tried on the top layout that the flow
holds now, which was placed from a trial netlist that is not built from
the repository, with the netlist check overridden. Its 28 chains passed:
chains 0 to 15 through the four bank instances, each running on the
bank's placed netlist (396, 396, 396 and 395 flops per bank), chains 16
to 24 with 296 flops, chain 25 with 295, and the ring's chains 26 and 27
with 135 and 134. The park RAMs have no project model yet and ran as port
shells, which no chain passes through. This run says nothing of the
final top, and the check must be run again on its placed netlist.

5. Run times
============

The following table gives the wall time of each target on 4 threads.

=============================  =========  ==============================
Target                         Time (s)   Result
=============================  =========  ==============================
``scan-shift-bank``            0.8        4 chains pass
``scan-shift-fault``           0.8        chain 1 fails, as it must
``reset-x-check-bank``         0.02       ``ret_valid`` known
``reset-x-check-fault``        0.04       fails on ``ret_valid``
``scan-shift-top`` (trial)     2.0        28 chains pass
``scan-shift-top``             0.7        no top netlist
``reset-x-check-top``          0.0        no top RTL
=============================  =========  ==============================

6. What is not checked
======================

The shift runs with zero delays on a netlist without a clock tree, so it
shows the order and polarity of the chains, not their shift timing, and it
must be repeated after the tree is built. Capture through the functional
path is not simulated. The reset check judges the control outputs only,
with idle inputs, and data outputs may stay unknown. The reset harness of
the bank also builds and runs in Verilator 5.046, where it can't see
unknown values.
