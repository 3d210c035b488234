.. ===========================================================================
.. top_route_02.rst: routed top with the repeater channel
.. ===========================================================================

=====================================
Top route 02: repeater channel to GDS
=====================================

The top was taken through the clock tree, global and detailed routing,
repair on extracted parasitics, fillers and the GDS merge twice, with the
routed bank's views of Bank route 01, at 8 threads. Each pass took about
8 minutes from the clock tree to the GDS.

First pass: BUFx6f repeaters
============================

The first pass routed Top placement 05. Its detailed route stopped after
five rounds with 109 violations:

.. code-block:: text

   Violations left: 58 Lef58EolKeepOut on M2, 26 Lef58SpacingEndOfLine on M2, 6 DeadEnd,
   5 Short on M7, 4 Lef58EolKeepOut on M5, 2 Cut Spacing on V6, 2 Lef58EolKeepOut on M6,
   1 Cut Spacing on V3.
   [WARNING DRT-9910] 109 violations are left after 5 rounds; this call does not close the route.

The repair round of the finish stage routed again and left none. The
finish stage now also checks the routed database and routes on, with a
time limit, while violations are left. The flow read +36.7 ps of setup at
SS and +7.2 ps of hold at FF.

A whole sign-off run of this pass was stopped once the second pass stood;
what it had judged by then:

* placement: check_placement stopped with a range fault
  (``vector::_M_range_check``) on the band's exclusive fence. Without the
  fence it passes, so the finish stage now takes the fence off after the
  last legalization.
* crossings: the scan inputs, untimed for setup in func mode, counted as
  asynchronous inputs. They are now listed as a crossing of their own, with
  the reason.
* electrical: 48 pins over the slew limit at SS (from 283 in Top route 01).
  Most were scan-enable pins of the crossbar's return registers at 322 to
  327 ps, which the repair's own extraction had read under the limit. The
  worst, 385 ps, was a kept segment from a band repeater that the router
  took round 299 um for 141 um.
* slack, routing (no marker), rtl (with the reciprocal's register listed),
  equiv, lvs, parasitics, corners, clocks, sdc, constrained, exceptions,
  power, gatesim and mutants passed; ir failed at 2.12% (Signoff 02).

Second pass: BUFx12f repeaters, slew margin
===========================================

The repeaters and strip-end buffers are now BUFx12f, and the routed repair
aims 10% under the slew limit. The top was placed again from its floorplan
(Top placement 06: +46.4 ps placed, +47.4 ps on the trial route, overflow
8) and routed. The detailed route left 197 violations, and the repair round
of the finish stage none.

.. code-block:: text

   CTS-0901  Latency 290.2 - 449.4 ps, skew 159.1 ps, largest slew at a register 667.0 ps
   CTS-0915  The worst is at clknet_leaf_0_core_clk: slews of 667 and 661 ps
   Clock repeater for u_bank0 at 57.51 200.61

These lines are from the first pass; the tree of the second is alike. The
667 ps slew is the tree builder's figure for the leaf to ``u_bank0``'s
clock pin before its repeater went into the band; the flow's electrical
report on extracted parasitics has no violation after it. The tree
balances the top's flops against the banks' insertion delay, as in Top
route 01: the top's port registers lie about 150 ps after the bank pins.

Results
=======

.. table:: Top routes 01 and 02

   ===================================  ==================  ==================
   Figure                               Run 01              Run 02, second
                                                            pass
   ===================================  ==================  ==================
   Worst setup slack, flow, SS          -11.4 ps            +17.3 ps
                                        (scan_in[0] to      (tile_req_data[5]
                                        u_bank0)            output)
   Worst hold slack, flow, FF           +8.1 ps             +6.1 ps
   Setup and hold, sign-off timing      -19.6 ps, +7.6 ps   +28.4 ps, +5.7 ps
   Flat setup slack, SS                 -15.4 ps            +23.7 ps
   Flat hold slack, FF                  +3.9 ps             +6.1 ps
   Flat hold slack, SS                  not recorded        +20.5 ps
   Slew misses, sign-off, SS            283 pins            3 pins (worst
                                                            390 ps)
   Router violations                    3                   0
   Repeaters and strip-end buffers      0                   1,840
   ===================================  ==================  ==================

The sign-off timing figures of the second pass come from ``signoff run
--only slack,electrical`` on its layout, and its whole run is Signoff 02.
The worst slew miss is again a kept segment that the router took round
273 um for 142 um; the other two, at ``u_bank1``'s ``req_tag[0]`` and
``req_frac_y[2]``, are 7 and 1 ps over. The flat figures come from ``make
flat-timing`` (each bank by its routed netlist and its own parasitics);
the worst flat setup path lies in the accumulator, the worst hold path in
the fill controller. The scan shift of the routed layouts (``make
scan-shift-routed``) passes all 4 chains of the bank and all 32 of the top,
the 16 bank chains through the bank's routed netlist.
