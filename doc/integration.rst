.. ===========================================================================
.. integration.rst: what chip integration must provide and can expect
.. ===========================================================================

=====================================
sungrebe-bev integration notes
=====================================

1. Placement in the SoC
=======================

``bev_gather`` is a hard macro whose outline is an L. The vision DSP sits in
the notch, which is the upper-right quarter of the bounding rectangle. The
two notch edges carry no pins. The tile request and fill ports are on the
west edge, toward the NoC. Every other port is on the south edge, toward the
vision DSP's neighbours and the BEV encoder.

The macro uses M1 to M7 for signals. Power comes in on an M8 and M9 mesh,
so the SoC grid connects to the macro's M9 straps.

2. Clocks and resets
====================

The integration provides two clocks and two resets.

.. table:: Clock and reset requirements

   ===============  ==========================================================
   Pin              Requirement
   ===============  ==========================================================
   ``core_clk``     943 ps or slower in function, within the bound of the
                    interface specification, section 2, while a commit is in
                    progress; 10 ns in scan shift
   ``ring_clk``     5 ns or slower in function, 10 ns in scan shift; no phase
                    relation to ``core_clk`` is assumed
   ``core_rst_n``   active low, may be asserted and released at any time;
                    hold low for at least 4 ``core_clk`` cycles
   ``ring_rst_n``   active low, may be asserted and released at any time;
                    hold low for at least 4 ``ring_clk`` cycles
   ===============  ==========================================================

A reset of one domain alone is allowed at any time, in traffic. The
interface specification, sections 2.2 and 2.3, says what each one clears
and keeps. The NoC needs no reset of its own when the core is reset: fills
that it still owes are accepted and dropped, if they were requested within
the last 255 core resets (interface specification, section 6.3).

3. Start-up
===========

After both resets, the host writes the configuration over the ring and
sends a commit packet. ``cell_in_ready`` rises once the commit has been
taken. After a later core reset alone, the host must commit again, because
the core comes out of reset unconfigured. The shadow registers keep their
values through both resets, so a commit packet alone is enough.

4. Port timing
==============

Each interface is budgeted by the specification as an external delay
against ``core_clk`` (or ``ring_clk`` for the ring), counted from the mean
clock arrival at the macro's port registers.

.. table:: External delays in function mode

   ================================  ========  ==================================
   Interface                         Budget    Neighbour
   ================================  ========  ==================================
   ``cell_in_*``                     380 ps    adjacent block
   ``bev_out_*``                     420 ps    adjacent block
   ``tile_req_*``, ``tile_fill_*``   510 ps    NoC, across the die
   ``alarm_*``                       470 ps    safety monitor
   ``ring_*``                        2.5 ns    ring neighbours
   ``scan_*``, ``test_mode``         470 ps    test controller
   ================================  ========  ==================================

In scan shift every port has 5 ns at 10 ns. Every port is modelled with a
``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

5. Tile supplier
================

The tile supplier must follow the interface specification, section 6. In
particular, a tile has a stride of 15 pixels, with pixel (0, 0) of tile
(tx, ty) at image pixel (15 tx, 15 ty); the 128 beats of one tile are sent
in order and not interleaved with another tile's; and every beat carries the
request's slot and epoch unchanged in ``tile_fill_tag``. Tiles may return in
any order. A fill must not be owed across more than 255 core resets.

6. Safety monitor
=================

``alarm_p`` and ``alarm_n`` form a two-rail pair (interface specification,
section 7). The monitor treats equal values as a fault. The pair is sticky
until a core reset. The self-test register lets the host prove the path from
a multiplier to the monitor in the field.

7. Scan
=======

The macro has 32 scan chains: chains 0 to 15 belong to the four banks, four
chains each, chains 16 to 29 to the top's own ``core_clk`` logic and chains
30 and 31 to its ``ring_clk`` logic. Chains invert,
because the kit's scan flop has only an inverted output. Chain lengths are
at most 1,000 flops.

8. Supplies and IR drop
=======================

The macro has one supply pair, ``VDD`` and ``VSS``, timed at 0.63 V (SS),
0.7 V (TT) and 0.77 V (FF). Both come in on the M9 straps of the top's M8 and M9 mesh,
which the SoC grid must feed from above. The M7 straps of the top land on
the M6 straps that are each bank's supply pins, so a bank has no supply
pins of its own at the macro's edge.

The specification's static IR-drop limit of 3% per rail is shared between
the levels, since their drops add. The bank may drop 1% and the top 2%,
counted from the M9 straps. The SoC's own grid must keep its drop to the
macro's M9 straps within its own budget, which is outside these 3%.

The macro draws 143.8 mW at TT over the testbench's workload, of which
the four banks take 27.8 mW each (Release 04, release 1.2; release 1.1
drew 200.6 mW). The RAM figures in it are estimates: 5 mW for each pixel
RAM and 3 mW for each park RAM, beside what their timing views charge at
each clock edge. From release 1.2 each RAM clock is gated by the RAM's own
enable, so a RAM's clock pin toggles only in the cycles that read or write
it. A power model for the SoC should take the RAMs' enabled cycles from its
own traffic. Power 01 and Power 02 give the power by group.

9. Layers, blockages and keep-outs
==================================

The following table gives the layers that each level uses.

.. table:: Layers by level

   =========  ===============================  ===============================
   Layer      ``bev_bank``                     ``bev_gather``
   =========  ===============================  ===============================
   M1, M2     signals, supply rails            signals, supply rails
   M3, M4     signals                          signals
   M5, M6     signals, supply straps, pins     signals, supply straps
              (M5 signal pins, M6 supply)
   M7         not used                         signals, vertical only over a
                                               bank; supply straps
   M8, M9     not used                         supply mesh, M9 straps feed
                                               the macro
   =========  ===============================  ===============================

Over a bank, the top routes only vertical M7 wires and M7 straps, so the
bank's abstract blocks M1 to M6 over its whole outline. The top's abstract
blocks every layer up to M9 and the pad layer over its L-shaped outline,
and leaves the notch open on every layer, since the notch is the vision
DSP's. The SoC routes no wire over the L.

10. Hand-off views
==================

``make handoff`` writes the views of both levels to ``build/handoff``, one
folder a level, with a ``SHA256SUMS`` file over all of them. The bank's
views serve a flat check of the top or a rebuild of it. The top's views
serve the SoC.

.. table:: Hand-off views of each level

   ==============================  ============================================
   File                            Content
   ==============================  ============================================
   ``LEVEL.gds``                   layout, with the bank and kit cells merged
   ``LEVEL.lef``                   abstract of the routed layout
   ``LEVEL_slow.lib``,             timing models at SS, TT and FF, each
   ``LEVEL_typical.lib``,          written with one corner loaded
   ``LEVEL_fast.lib``
   ``LEVEL.v``                     routed netlist
   ``LEVEL.spef``                  parasitics of the routed layout
   ``LEVEL_func.sdc``,             constraints of each mode, written out from
   ``LEVEL_shift.sdc``             the routed design as plain SDC
   ``LEVEL_pins.csv``              signal pins in order along each edge, with
                                   layer and centre
   ==============================  ============================================

The timing models hold the scan arcs, which the functional constraints
disable by case analysis. They are written without a driving cell on the
inputs, so the SoC's own drivers count once.

The top's outline is an L. Its abstract gives the bounding box as the
macro's size, and every blockage as the L-shaped polygon, so that the
notch stays open for the vision DSP and for wires on every layer. The SoC's
floorplan must let the DSP overlap the macro's bounding box in the notch.

In the written constraints, each port budget names a port register's
clock pin as its reference (``-reference_pin``) in place of the mean clock
arrival of section 4. The file ``flat_timing.txt`` gives the flat timing of the top with its four
banks at SS and FF, and ``hierarchy_clock.txt`` the clock arrivals and the
bank budgets against their flat slack (section 11).

11. Partition budgets and clocks
================================

The bank's port budgets are windows that hold in all four placements
(block specification, section 6.6). They stand in the bank's written
constraints (``bev_bank_func.sdc``). Flat timing of the top with its four
banks, each bank by its routed netlist and its own parasitics at its
instance path, confirms them (``make hierarchy-clock``, in the hand-off as
``hierarchy_clock.txt``). The following table gives each port group's
budget and its worst flat slack in each placement, setup at SS and hold at
FF (Release 04, release 1.2).

.. table:: Bank port budgets against flat slack (ps, setup at SS and hold at FF)

   ==============  ======  ======  ===============  ===============  ===============  ===============
   Group           -max    -min    ``u_bank0``      ``u_bank1``      ``u_bank2``      ``u_bank3``
   ==============  ======  ======  ===============  ===============  ===============  ===============
   ``req_*``       450 ps  -25 ps  +293.8, +181.9   +373.2, +147.2   +512.5, +87.9    +600.6, +74.5
   ``fill_*``      450 ps  -25 ps  +149.1, +157.4   +182.3, +128.4   +357.6, +89.0    +143.7, +76.1
   ``core_rst_n``  450 ps  -25 ps  +375.8, +186.6   +362.6, +228.6   +604.1, +90.0    +617.7, +81.5
   ``ret_*``       450 ps  -20 ps  +499.1, +101.4   +555.6, +77.4    +685.9, +12.9    +681.9, +16.2
   ==============  ======  ======  ===============  ===============  ===============  ===============

The ``-min`` figures fix a clock window: at FF every bank register's clock
less that of its partners at the top lies between -20 and +30 ps, and at
SS within the margins of the ``-max`` derivations. The report checks the
window on every register pair. The following table gives the clock arrival
(the mean of early and late) at each bank's clock entry and at its
registers, and the range at the top's own registers.

.. table:: Clock arrival of core_clk in the hierarchy

   ===========  ==========  ===============  ==========  ===============
   Level        Entry, SS   Registers, SS    Entry, FF   Registers, FF
   ===========  ==========  ===============  ==========  ===============
   ``u_bank0``  155.8 ps    291.0-302.5 ps   107.2 ps    184.6-192.5 ps
   ``u_bank1``  165.9 ps    301.1-312.6 ps   106.5 ps    184.0-191.9 ps
   ``u_bank2``  162.4 ps    291.4-302.9 ps   94.1 ps     167.4-175.2 ps
   ``u_bank3``  158.6 ps    288.0-299.5 ps   93.6 ps     167.9-175.7 ps
   top                      297.4-313.2 ps               169.9-181.3 ps
   ===========  ==========  ===============  ==========  ===============

At FF the bank registers lie between 10.4 ps ahead of and 16.9 ps behind
their partners, ``u_bank0`` from +6.8 to +16.9 ps (release 1.1: -19.1 to
+28.1 ps). ``u_bank0``'s clock repeater in the repeater channel stands
before the tree is built, so its branch is balanced on its own buffering,
and the tree is built on estimates from the extraction rules, which price
the M7 wires across the banks as extracted (Top routes 07 and 08). In
release 1.0 that bank was clocked 140 to 166 ps (SS) ahead of its
partners. The RAM clock gates of release 1.2 sit inside the tree, so each
RAM's clock pin is balanced with the registers around it.

12. Late changes
================

Every change after routing goes through the ECO stage of the layout flow,
which works on the finished database of either level and writes the final
views. A list of changes (``flow/eco.tcl`` with ``flow/top/eco_changes.tcl``
or ``flow/bank/eco_changes.tcl``) places the new and resized cells with
every other cell locked, routes the changed nets incrementally, and stops
on any router violation. An empty list leaves the database as the finish
stage wrote it.

A late timing fix starts from a whole sign-off run of the level. ``make
eco-plan-top ECO_FROM=build/signoff/bev_gather`` (or ``eco-plan-bank``)
reads the run's setup, hold, slew and capacitance reports and adds one
change for each endpoint or pin under the stage's margins: a delay cell
ahead of a hold endpoint, the slowest cell of a late path one drive
stronger, and the driver of a pin over its slew or capacitance limit one
drive stronger. The list is committed, and ``make route`` applies it, so a
rebuild from a clean checkout gives the same layout. A list is planned
from the layout that it changes, with the list empty: the release's list
is ECO 04's.

A late netlist change of the top can go through the logic patch
(``flow/patch.mk``, with ``TOP_ECO = patch``). Release 1.1 was made so. Its base is the top of the
release that ``ECO_BASE_COMMIT`` names, rebuilt from that commit in
``build/eco_base`` and checked against the release's checksums
(``eco/base.sha256``). Synthesis of the present RTL gives the new netlist.
``scripts/logic_patch.py`` finds its new registers and the registers whose
fan-in reaches them, copies their fan-in cones from the new netlist into
the base's own netlist, joins each new flop to a clock leaf and a scan
chain beside a related register of its clock, and removes the gates that
are left without a load. The ECO stage (``flow/eco_patch.tcl``) applies
these edits to the base database, places the new cells with every other
cell locked, routes their nets, repairs timing on extracted wires with the
base's cells still locked, and writes the views, the scan chain report,
and each new flop's clock against its leaf. ``make equiv-top-routed``
then proves the patched and routed top equal to the present RTL. The bank
does not change. With ``TOP_ECO`` empty, the default from release 1.2 on,
the top is laid out from its netlist, within release 1.1's outline and on
its pin table (``flow/top/released_pins.csv``), so that the abstract that
chip integration holds stays the same.

12.1 Spare cells
----------------

From release 1.3 both levels carry spare cells, so that a logic fix found
after the masks are made changes metal and via layers alone. The block
specification, section 11, gives the mix and its reasons. The following
table gives the spares of release 1.3.

.. table:: Spare cells of release 1.3

   ==============  ======  =====  ======================  ===========  ==========
   Level           Groups  Cells  Flops                   Area         Share
   ==============  ======  =====  ======================  ===========  ==========
   ``bev_bank``    19      285    19 on ``core_clk``      36.8 um2     1.7%
   ``bev_gather``  94      1,493  94 on ``core_clk``, 20  194.2 um2    1.5%
                                  on ``ring_clk``
   ==============  ======  =====  ======================  ===========  ==========

Each group holds an inverter, a buffer, two- and three-input NAND and NOR,
AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, a tie-high and a tie-low cell, and
a scan flop of each clock whose logic lies nearest to it. Groups in control
logic hold a second inverter, NAND2 and NOR2. The groups are spread over
every unit's logic, so that each logic cell lies within 25 um of a spare of
every kind and of a spare flop of its own clock, and none stands in a
macro's halo or in a channel between banks. The bank's spares serve all
four instances, since a bank fix is one change of the bank.

Every spare input is tied to its group's tie-low cell and every output is
open. A fix lifts the inputs that it needs off the tie net and joins them
and the output to the logic by metal and vias, with the tie cell and the
group's other spares left as they are. A spare flop is already clocked
from its domain's tree and on a scan chain of its clock, with its scan
enable on ``scan_en``, so a fix that adds a register joins only its D
input and its output, and needs no clock work and no crossing. Spares are
named ``spare_gNNN_KIND_N`` and ``spare_gNNN_flop_CLOCK``. ``make
spare-tables`` writes each level's table of spares (instance, cell,
location, group, unit region and whether it is free) and its reach table
from the final database. The tables of release 1.3 are in ``runs/``, and
they are the starting list of a metal-only change.

A metal-only change starts from the release's routed views.
``eco/release.sha256`` holds the checksums of both levels' routed DEF,
netlist, SPEF and GDS, which a rebuild of the release commit gives again
(``make route`` then ``make release-sums-check``). The sign-off command's
``frozen`` check, with the base layers kept, shows that such a change
moved no cell.

13. Crosstalk
=============

Crosstalk is neither repaired nor analyzed by the layout flow or by
sign-off. From release 1.2 the router's crosstalk cures are off, because no
limit of the specification or of sign-off asks for them, and no timing of
the flow or of sign-off includes the delay or noise that coupling causes.
Each level's SPEF (section 10) keeps every coupling capacitance between two
nets.

``make coupling-screen`` ranks each level's nets by the share of their
extracted capacitance that couples to other nets, with the largest single
neighbour and the routed layers. It is a screen and no analysis, since it
sees no timing window and no switching and gives no noise or delay. Nets
with less than 1 fF of wire are not ranked. The following table gives the
screen of the release 1.2 layouts (Crosstalk 01).

.. table:: Coupled share of release 1.2's nets (Crosstalk 01)

   ==============  ======  ========  ========  ==================================
   Level           Ranked  Over 0.5  Over 0.7  Most coupled
   ==============  ======  ========  ========  ==================================
   ``bev_bank``    3,115   558       67        ``fill_data`` inputs to their hold
                                               buffers, on M5, up to 0.79
   ``bev_gather``  20,187  2,595     657       wires of ``u_bank0`` and
                                               ``u_bank1`` on M7 over the banks,
                                               up to 0.87
   ==============  ======  ========  ========  ==================================

Two clock nets of the top, which feed ``u_bank1``'s ``core_clk`` and
``u_bank0``'s clock repeater, run about 140 um on M7 with a third of their
capacitance coupled to one request wire of ``u_bank1``.

Chip integration must close crosstalk. It must run a crosstalk-aware
static timing analysis and a noise analysis on the full chip's parasitics,
with the macro's and the banks' SPEF read with their coupling capacitances
kept, at the chip's own timing windows, setup at SS and hold at FF. The
top's M7 wires over a bank also couple to the bank's M6 wires below them,
which neither level's SPEF holds, so the macro must be extracted flat with
its banks or that coupling added. The worst hold paths of release 1.3 at sign-off are a park RAM's write
address at the top (+4.5 ps) and the fill data into ``u_ram0`` in the bank
(+7.4 ps), and these have the least in hand.

14. Not checked
===============

The following items were not checked, or were checked only in part.

* The RAM macros have no layout. The GDS holds them as empty cells, and
  the layout-versus-schematic check takes them as black boxes traced to
  their LEF pins. The kit has no transistor-level LVS deck, so the check
  traces metal and vias to the cells' pins and extracts no device.
* The RAM power figures (5 mW for each 256 x 128 RAM and 3 mW for each
  128 x 64 RAM) are estimates, and so are the power and IR-drop figures
  that include them.
* The RAM timing models are typical-only views of the kit, so every timing
  figure through a RAM is an estimate.
* The clock window of section 11 is restated from the measured spread of
  the bank and top registers, not met at the first window of -20 to +5 ps.
* The sign-off command's ``rtl`` check leaves part of each level to
  random simulation (1,335 of 46,259 compare points of the top, in the
  accumulator's sums, and 624 of 5,571 of the bank, release 1.2). ``make
  equiv-bank-routed equiv-top-routed`` proves both routed netlists equal
  to the RTL, and ``make equiv-bank-release equiv-top-release`` both
  syntheses equal to release 1.1's RTL, from the reset on, with
  ``scan_en`` and ``test_mode`` at 0, so the equivalence holds from the
  reset and in the functional mode only. The release proofs compare the
  RAMs by their models.
