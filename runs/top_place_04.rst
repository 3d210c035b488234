.. ===========================================================================
.. top_place_04.rst: placement of bev_gather with open channels
.. ===========================================================================

==============================================
Top placement 04: open channels, empty pocket
==============================================

The netlist, the bank's view and every setting are those of Top placement
03. Only the top's macro and floorplan stages changed, and the trial global
route of the placed report now ends with an overflow of 18 instead of 263.

Lower channel
=============

Most of the old overflow lay in the channel between ``u_bank2`` and
``u_bank1``, on M6. The wires in those gcells were the return and fill
wires of ``u_bank1`` and ``u_bank0``. Their crossbar registers lie in the
band under ``u_bank2``, but not under their pins. The 768 return registers
of the stack share the 49 um of edge that the ``ret_data`` pins take, so
the placer spreads them, and a return wire ends a median 4 to 5 um to the
side of its pin. No horizontal layer is open over a bank, so each wire
makes that step in a channel or in the band. The channels were closed from
M1 to M4, which left M6 as their only horizontal layer, six tracks a gcell
row. The lower channel takes the steps of two banks and the upper one
those of ``u_bank0`` alone. The trial route put 4,180 um of horizontal
wire into the lower channel (1,510 um of it ``u_bank1``'s returns) and
1,150 um into the upper one.

M7 was ruled out first. Each trial in the following table routed the
placement of run 03 again with one change.

.. table:: Trial routes of the run 03 placement

   ==================================  ==========  ==============
   Change                              Overflow    Lower channel
   ==================================  ==========  ==============
   None                                263         175
   M7 straps removed over the stack    285         143
   M7 at its full capacity             356         231
   Channels open below M5              32          0
   ==================================  ==========  ==============

The channels are now open on every layer. They cannot draw other wires,
because the closed strips on both sides of the stack make them dead ends.
Their rows stay removed, so that they hold no cells.

Corner of u_bank2
=================

The second group lay at the east end of the band and in the gcell row
that straddles ``u_bank2``'s south edge (y 74.1 to 74.67 um), which keeps
only 15 of the usual 22 to 26 tracks. The wires there came from cells that
repair had placed east of ``u_bank2`` and below ``u_bank3`` (x 115 to
119 um, y 69 to 103 um): fill buffers for ``u_bank1`` and ``u_bank0``, and
the drivers of ``u_bank2``'s request pins. From there a wire reaches the
stack only round the bank's south-east corner and along that row. A
placement blockage now keeps this pocket empty from the foot of the
register band up to ``u_bank3``. It takes 139 um2, under 1% of the top's
rows. With the channels open and without it, the overflow was 25, of
which 23 lay at that corner and the band's east end.

M5 tracks
=========

The floorplan had added its M5 tracks at 0.016 um to the kit's at
0.012 um, so the layout carried two M5 grids 4 nm apart. The kit's grid is
now removed first. The router's M5 resources did not change, and the
overflow moved from 13 to 18 with the new pin positions and repair.

Results
=======

The router's final congestion report before and after:

.. code-block:: text

   run 03   M6    363549   162879   44.80%   3 / 0 / 195
            Total 4189930  1349874  32.22%   8 / 3 / 263
   run 04   M4    569359   239343   42.04%   2 / 0 /  13
            Total 4300392  1350261  31.40%   4 / 0 /  18

The following table compares the two placements.

.. table:: Top placements 03 and 04

   =====================================  ===========  ===========
   Figure                                 Run 03       Run 04
   =====================================  ===========  ===========
   Global-route overflow                  263          18
   Overflow in the lower channel          175          0
   Overflow at the band's east end        62           11
   Overflow elsewhere in the band         26           7
   Gcells over capacity                   194          17
   Worst excess in one gcell              7            2
   Worst setup slack at SS                -4.1 ps      -4.2 ps
   Worst slack on global routes           +11.0 ps     -6.9 ps
   Total negative slack                   -10.0 ps     -9.9 ps
   Cells, taps included                   77,200       77,133
   Cell area                              12,299.8     12,286.1
                                          um2          um2
   Utilization                            54.76%       54.74%
   SLVT share                             5.0%         4.9%
   Longest scan chain                     958          958
   =====================================  ===========  ===========

The worst placed path is still ``u_bank0``'s scan output to ``scan_out[2]``.
On the trial route the worst is now a lane path, from the reciprocal's
``g_step[6]`` quotient register to ``p4_high``, at -6.9 ps. Both meet the
floor of -47.2 ps.

What remains
============

The 18 tracks of overflow are single-track excesses over the derated
capacity, and every one of those gcells still has free tracks. Eleven lie
at the band's east end (x 113.4 to 114.6 um, y 67 to 71 um), where the
wires between the crossbar and the east part cross. Seven lie in the gcell
column at x 97.5 um, where an M5 supply pair with its via stacks to the
rails shares the column with a stack of 21 scan flops. A route with the
early end turned off took 31 rounds and left the same 18.

Detailed routing was not run, and hold was not judged, since the clocks
are ideal. The specification's floorplan section still says that a channel
carries only the drops onto the pins. It also carries the steps to the
registers, which the open channels now have room for. No size changed.
