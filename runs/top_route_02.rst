.. ===========================================================================
.. top_route_02.rst: routed top with the repeater channel
.. ===========================================================================

=====================================
Top route 02: repeater channel to GDS
=====================================

The placement of Top placement 05 was taken through the clock tree, global
and detailed routing, repair on extracted parasitics, fillers and the GDS
merge, with the routed bank's views of Bank route 01, at 8 threads. The
stages from the clock tree to the GDS took about 8 minutes.

Route
=====

The detailed route stopped after five rounds with 109 violations, most of
them end-of-line rules on M2 in the strip and five shorts of two M7 wires
on one track over ``u_bank2``:

.. code-block:: text

   Violations left: 58 Lef58EolKeepOut on M2, 26 Lef58SpacingEndOfLine on M2, 6 DeadEnd,
   5 Short on M7, 4 Lef58EolKeepOut on M5, 2 Cut Spacing on V6, 2 Lef58EolKeepOut on M6,
   1 Cut Spacing on V3.
   [WARNING DRT-9910] 109 violations are left after 5 rounds; this call does not close the route.

The repair round of the finish stage routed again and left none, and the
finish stage now checks the routed database and routes on, with a time
limit, while violations are left; here it found none. The exclusive fence
of the repeater band stopped sign-off's placement check with a range fault
(``vector::_M_range_check``) on the written layout; the check passes
without it, so the finish stage takes the fence off once the last
legalization is done.

Clock tree
==========

.. code-block:: text

   CTS-0901  Latency 290.2 - 449.4 ps, skew 159.1 ps, largest slew at a register 667.0 ps
   CTS-0915  The worst is at clknet_leaf_0_core_clk: slews of 667 and 661 ps
   Clock repeater for u_bank0 at 57.51 200.61

The 667 ps slew is the tree builder's figure for the leaf to ``u_bank0``'s
clock pin before its repeater went into the band; the flow's electrical
report on extracted parasitics has no violation after it. The tree
balances the top's flops against the banks' insertion delay, as in Top
route 01: the top's port registers lie about 150 ps after the bank pins.

Results
=======

.. table:: Top routes 01 and 02

   ===================================  ==================  ==================
   Figure                               Run 01              Run 02
   ===================================  ==================  ==================
   Worst setup slack, flow, SS          -11.4 ps            +36.7 ps (lane 0,
                                        (scan_in[0] to      p0_coord to
                                        u_bank0)            p1_low)
   Worst hold slack, flow, FF           +8.1 ps             +7.2 ps
   Flat setup slack, SS                 -15.4 ps            +24.3 ps (inside
                                                            u_bank0 and
                                                            u_bank1)
   Flat hold slack, FF                  +3.9 ps             +7.2 ps
   Flat hold slack, SS                  not recorded        +22.7 ps
   Slew misses, flow, extracted         121 drivers         0
   Router violations                    3                   0
   Hold buffers                         8,747               9,182
   Repeaters and strip-end buffers      0                   1,840
   Global-route wire                    not recorded        984,769 um
   ===================================  ==================  ==================

The flat figures come from ``make flat-timing`` (each bank by its routed
netlist and its own parasitics). The scan shift of the routed layouts
(``make scan-shift-routed``) passes all 4 chains of the bank and all 32 of
the top, the 16 bank chains through the bank's routed netlist. The whole
sign-off run of this layout is recorded in Sign-off 02.
