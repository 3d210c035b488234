.. ===========================================================================
.. top_route_03.rst: park RAM grid, port buffers, band corner, detours
.. ===========================================================================

=======================================================================
Top routes 03 to 05: park RAM grid, port buffers, band corner, detours
=======================================================================

Both levels were rebuilt from a clean build folder on a new machine, at 8
threads, and gave the synthesis counts of synth_bank_02 and synth_top_04
again. The top was then taken to GDS twice. Run 03 adds the park RAM grid
to the layout of Top route 02. Run 04 also keeps the port buffers from
repair and keeps cells out of the east end of the register band under
u_bank2. Each run took about 4 minutes from the floorplan to the GDS.

1. Park RAM grid (Top placement 07, Top route 03)
=================================================

Signoff 02 read 2.12% of VDD drop at the park RAM ``u_park.g_ram[2]``,
with the cells around it at 0.3 to 0.7%. The RAM's supply pins are 45 M4
bars across its 8.36 um width, and the core's M5 straps, 5.376 um apart,
crossed each bar once or twice. The RAMs now have a macro grid of M5
straps every 1.344 um, joined to the bars below and to the core's M6
straps above. The sign-off ir check on this run:

.. code-block:: text

   pass drop/VDD: 1.4663 % (at most 2), 10.3 mV at u_park.g_ram[3].u_ram.u_macro (228.56, 53.856)
   pass drop/VSS: 1.4481 % (at most 2), 10.1 mV at u_park.g_ram[3].u_ram.u_macro (228.56, 53.472)

The worst point is still a park RAM, now with a 27% margin. The trial
route of the placement overflowed by 28, all of it at the east end of the
register band under u_bank2 (x 113.4 to 114.6 um, y 61.6 to 71.3 um), where
every wire that leaves the band eastwards crosses one gcell column of 18 to
22 horizontal tracks. The electrical check of sign-off failed on two
counts:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst repeater_u_bank0_2736984/A 0.3769 ns (at most 0.32),
        strip_u_bank0_2466930/A 0.3691 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[0]

Setup repair had rebuffered the net behind ``ring_in_data[0]`` and taken
its port buffer out, so that four gates and a hold buffer hung on the port.
The four slew pins are kept segments across u_bank2 that the router took
round detours. The worst went 28 um south, 52 um east, back north past
the band and west again on M6, 202 um of wire for a span of 141 um.

2. Port buffers and the band corner (Top placement 08, Top route 04)
====================================================================

The nets between the ports and their buffers are now kept from repair, so
that a port buffer can be resized but not removed, and hold buffers go in
behind it. Cells are kept out of the last 5.4 um of the register band
under u_bank2's south-east corner. A scratch run with the corner alone
overflowed by 5 at its trial route. With both changes the overflow is 1, in
the middle of the band at (97.5, 67.8) um, with 17 tracks used of 16.

The detailed route left 153 violations, and the repair rounds of the
finish stage routed them away. The trial with the corner alone had left
201, and there the finish stage's further route did not converge (76 to
between 250 and 303 violations, most of them shorts on M7, over six
minutes) and was stopped. That run is not used.

The bank was rebuilt with the same change to its port nets (Bank route
02). Its setup slack in the flow stayed at +23.3 ps, and its hold slack
moved from +12.4 to +12.5 ps. Keeping the port buffers themselves as well,
in a first trial, cost the bank 12 ps of setup, since its routed repair
then could not resize its output buffers.

3. Results
==========

The following table compares the runs with Top route 02. Slack is the
flow's, on extracted parasitics, setup at SS and hold at FF. Slew and IR
drop are the sign-off figures.

.. table:: Top routes 02 to 04

   =============================  ===========  ===========  ===========
   Figure                         Route 02     Route 03     Route 04
   =============================  ===========  ===========  ===========
   Placed setup slack             +46.4 ps     +46.6 ps     +51.4 ps
   Trial-route overflow           8            28           1
   Cells placed                   78,165       77,081       78,164
   Detailed-route violations      197          0            153
   Violations after finish        0            0            0
   Setup slack, routed            +17.3 ps     +33.2 ps     +24.8 ps
   Hold slack, routed             +6.1 ps      +6.9 ps      +7.8 ps
   Slew pins over at SS           3            4            1
   Ports without a buffer         0            1            0
   VDD drop                       2.12%        1.47%        1.47%
   =============================  ===========  ===========  ===========

The flat timing of Top route 04 with Bank route 02 reads +24.3 ps of setup
and +21.4 ps of hold at SS, and +208.2 ps of setup and +7.8 ps of hold at
FF. The floorplan check, the scan shift on the routed layouts (4 bank and
32 top chains) and the reset check pass.

The one slew pin left, ``strip_u_bank1_7228031/A`` at 360 ps, is again a
detour: the segment leaves its band repeater at x = 67 um, runs 34 um east
on M6 above the band, drops on M7 at x = 102 um, passes u_bank2's corner at
x = 117 um, turns west on M6 at y = 32 um and rises to the strip end at
x = 65 um. Rerouting the 84 kept segments that were 25% or more longer
than their span, with their wires destroyed and routed again
incrementally, left 73 of them as long, so that was not taken into the
flow. Over the middle of u_bank2 the signal wires use 45 of about 78 M7
tracks in every 5 um, so the detours start at the ends of the segments,
in the band and in the strip, and were not traced further.

4. Detours routed again (Top route 05)
======================================

Rerouting every detoured segment did not straighten most of them, but it
did straighten the ones that set the slew. In a scratch copy of Top route
04, the 84 kept segments 25% or more longer than their span were taken up
and routed again after the finish stage: the worst segment went from 306
to 145 um, and the worst slew on a kept segment, in the flow's own
extraction at SS, from 316 to 219 ps. The finish stage now does this ahead
of its repair rounds, so that repair and the route check see the result.

Top route 05 is Top route 04 with that step. The detailed route again left
153 violations; the reroute, the repair rounds and the route check left
none. The flow reads +24.8 ps of setup at SS and +7.8 ps of hold at FF, as
before. The sign-off electrical check on it passes every slew item, with
no pin over the limit at any corner; it failed only because the pending
row for slew no longer matched a miss, and the row was removed. The same
layout was built twice, in the build folder and in a scratch copy, and
the two DEFs are equal.

The layout picture of Top route 05 is ``top_route_05.png``.
