.. ===========================================================================
.. top_route_07.rst: u_bank0's clock balanced, bank clock window restated
.. ===========================================================================

==================================================================
Top routes 07 and 08: the far bank's clock balanced with the tree
==================================================================

1. Cause
========

In release 1.0 (Hand-off 02) ``u_bank0``'s registers were clocked 140 to
166 ps (SS) and 55 to 73 ps (FF) ahead of their partners at the top, while
the other banks stood within 46 ps. The clock stage built the tree with
``u_bank0``'s clock pin at the end of an unbuffered wire of about 270 um
from the strip, which the estimate priced at 660 ps of slew, and placed the
clock repeater in the repeater channel afterwards. The tree builder gave
that branch four buffers where the other banks had six or seven, and the
repeater then shortened it:

.. code-block:: text

   [INFO CTS-0901]  Latency 320.4 - 478.7 ps, skew 158.3 ps, largest slew at a register 660.9 ps
   [WARNING CTS-0915] ... The worst is at clknet_leaf_0_core_clk: slews of 661 and 655 ps

A second cause showed once the repeater stood first. The default estimate
prices the clock wires that cross a bank on M7 at about 0.5 ps/um, where
the extracted wire of Top route 05 gives 0.2 ps/um (29 ps for the 140 um
from the strip to ``u_bank1``'s pin, estimated at 72 ps). Estimates with
the extraction rules came within 5 ps of the routed arrival at the clock
stage, and within 3 ps at global route.

2. Fix
======

The clock stage now places ``u_bank0``'s clock repeater before the tree is
built and keeps its output net, so that the tree builder counts the
repeater and the wire behind it and does not buffer that net again from
the strip. The top's clock stage estimates wires with the extraction rules.
Two trials that were not kept: building the tree net by net
(``-clk_nets``) left the clock gates' branches unbalanced (registers from
278 to 462 ps at SS), and a tighter skew limit of 15 ps built the same
tree.

Top route 07 met the old window only in part. Each bank's registers spread
over 19 to 23 ps about their partners at FF (the bank's own skew between
its input, fill and return registers, and the top's between its crossbar
registers), so a window of 25 ps left no room for the placement of each
bank's mean. ``u_bank0`` came 1 to 25 ps late at FF, and eight groups
missed -20 to +5 ps. The window was therefore restated from both sides of
each budget (block specification, section 6.6): -20 to +30 ps at FF, with
the inputs' ``-min`` at -25 ps. The bank was rebuilt on its new budgets,
and the top on the new bank (Top route 08).

3. Results
==========

The following table gives the clock arrival (the mean of early and late)
at each level's registers before and after, from ``make hierarchy-clock``.

.. table:: Clock arrival of core_clk at the registers (ps)

   ===========  ================  ================  ================  ================
   Level        Release 1.0, SS   Release 1.0, FF   Route 08, SS      Route 08, FF
   ===========  ================  ================  ================  ================
   ``u_bank0``  296.0-316.0       190.2-203.7       297.1-316.8       192.0-206.2
   ``u_bank1``  415.4-435.4       250.5-264.0       280.7-300.4       174.8-189.0
   ``u_bank2``  434.3-454.2       251.4-264.9       290.0-309.7       168.3-182.4
   ``u_bank3``  437.5-457.5       249.8-263.4       287.6-307.3       170.5-184.7
   top          447.4-467.1       253.2-264.6       307.2-323.3       174.8-188.7
   ===========  ================  ================  ================  ================

The tree is about 140 ps shallower at SS, since its buffers no longer
follow a branch of 660 ps of slew. The following table gives the skew of
each bank's port registers less their partners at the top, over all four
groups of each bank.

.. table:: Port register skew at FF (ps), bank less top

   ===========  ===============  ===============  ===============
   Bank         Release 1.0      Route 07         Route 08
   ===========  ===============  ===============  ===============
   ``u_bank0``  -73.2 to -55.0   +1.3 to +24.6    +5.0 to +28.1
   ``u_bank1``  -12.9 to +4.8    -13.0 to +9.9    -10.5 to +8.4
   ``u_bank2``  -12.0 to +5.1    -14.7 to +7.4    -19.1 to +1.7
   ``u_bank3``  -13.5 to +6.3    -12.4 to +6.2    -14.9 to +1.5
   ===========  ===============  ===============  ===============

Route 08 meets the restated window in every pair. The input groups are at
most 23.1 ps late (``u_bank0``'s ``fill_*``) against the bound of 30 ps, and
``ret_*`` at most 12.5 ps early (``u_bank3``) against 20 ps. At SS every
skew lies between -34.1 and +6.0 ps, far inside the margins of 242 and
300 ps.

.. code-block:: text

   Clock window at FF -20..+30 ps, SS margins -242 ps (inputs) and +300 ps (ret_*): met by every group

The following table gives the bank budgets against their worst flat slack,
setup at SS and hold at FF, in Route 08.

.. table:: Bank budgets and flat slack in Route 08 (ps)

   ==============  ======  ======  ================  ================  ================  ================
   Group           -max    -min    ``u_bank0``       ``u_bank1``       ``u_bank2``       ``u_bank3``
   ==============  ======  ======  ================  ================  ================  ================
   ``req_*``       450     -25     +281.0, +192.7    +270.0, +183.8    +406.7, +98.1     +588.6, +84.5
   ``fill_*``      450     -25     +88.1, +148.8     +104.3, +148.2    +280.5, +97.3     +93.5, +95.9
   ``core_rst_n``  450     -25     +357.2, +208.7    +226.1, +266.1    +589.4, +96.6     +369.9, +189.6
   ``ret_*``       450     -20     +495.8, +113.2    +575.7, +73.7     +615.9, +24.4     +674.7, +24.1
   ==============  ======  ======  ================  ================  ================  ================

The following table sets the timing of both levels before and after. The
sign-off figures of Route 08 come from ``signoff run --only timing`` on its
build, not yet from a whole run.

.. table:: Timing before and after (ps)

   ==================================  ===============  ===============
   Figure                              Release 1.0      Route 08
   ==================================  ===============  ===============
   Flat setup at SS                    +24.3            +17.2
   Flat hold at SS                     +21.4            +11.8
   Flat setup at FF                    +208.1           +215.1
   Flat hold at FF                     +8.9             +5.9
   Top setup at SS, sign-off           +31.2            +28.4
   Top hold at FF, sign-off            +8.6             +6.1
   Bank setup at SS, sign-off          +28.2            +23.2
   Bank hold at FF, sign-off           +12.3            +12.2
   ==================================  ===============  ===============

The bank's padding of its inputs for the new ``-min`` cost 5 ps of its
setup slack. The top's worst flow path is now the tile request output
``tile_req_data[4]`` (+3.5 ps in the flow's own extraction, +28.4 ps worst
at sign-off on another path), whose register is clocked 55 ps after the
mean arrival from which the port budgets count.

4. Not checked here
===================

The whole sign-off runs and the release runs of this layout are recorded
in Release 02. ECO 01's ten hold buffers were replayed on the new tree as
they stand in the change list, although they were planned from the old
tree's reports.
