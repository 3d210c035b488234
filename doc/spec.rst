.. ===========================================================================
.. spec.rst: block specification, floorplan and clocking of bev_gather
.. ===========================================================================

==================================
sungrebe-bev block specification
==================================

1. Design
=========

``bev_gather`` is the bird's-eye-view feature gather unit of a driver-assist
SoC. It sits beside the vision DSP, in ASAP7, with a 1.06 GHz core clock. A
stream of grid cells comes in, and for every camera that may see a cell the
unit projects the cell's eight pillar points into that camera's image, reads
a bilinear 2x2 footprint of 16-channel INT8 features for each point that
lands inside the image, and averages the valid samples into one 128-bit
feature cell for the BEV encoder.

The unit has two levels. The top, ``bev_gather``, holds the cell front end,
the projection lanes, the tile directory and its park store, the crossbar,
the accumulator and the configuration ring. Four instances (``u_bank0`` to
``u_bank3``) of one hardened partition, ``bev_bank``, hold the tile pixels
and do the blending. The ports, the formats and the arithmetic are given
exactly in the interface specification, which this document does not
repeat.

The sizing parameter is ``LANES``, the number of sample lanes. It is 2, so a
cell that two cameras see takes 8 cycles when its tiles are resident and the
cameras' bank masks are disjoint.

1.1 RTL freeze
--------------

The RTL of release 1.0 is frozen. The routed runs of both levels (Bank
routes 01 and 02, Top routes 02 to 05) and the whole sign-off runs called
for no RTL change:
the slew, IR-drop and scan-port misses were closed in the floorplan, the
power grid, the layout flow and the constraints, and the register that the
rtl check could not pair is a naming difference of synthesis that
equivalence proves. A later RTL change needs a reason from a report, a
review finding, a failing test or a new requirement. Release 1.1 makes one,
the camera enable of section 2.1, which the safety monitor needs to take a
failed camera out of service.

1.2 Size
--------

The planned sizes were corrected after trial synthesis with ``LANES`` = 2.
The first estimates split the unit wrongly between the levels, because the
separable blend halves the bank and the lanes and the accumulator are
larger than estimated, while the unit's total stays near the first
estimate. The following table gives both plans and the synthesized counts.

.. table:: Planned and synthesized sizes

   ======================  ==============  ==============  ===============  ==================
   Level                   First estimate  Corrected plan  Ceiling          Synthesized
   ======================  ==============  ==============  ===============  ==================
   ``bev_bank``, each      24,000 cells    12,000 cells    24,000 cells     11,893 cells
   ``bev_gather``, own     17,000 cells    68,000 cells    136,000 cells    68,163 cells
   Unit, synthesized       113,000 cells   116,000 cells                    115,735 cells
   ======================  ==============  ==============  ===============  ==================

Each lane takes about 14,000 cells and the accumulator about 18,400
(synthesis record). The placed unit holds 136,733 cells, with the clock
trees, repair buffers, taps and scan swaps (Bank placement 04, Top
placement 08).

2. Units
========

The top contains the following units, in data-flow order.

.. table:: Units of the top level

   ==================  ===================================================================
   Unit                Function
   ==================  ===================================================================
   ``cell_front``      Accepts cells, allocates an accumulator context, hands the cell's
                       enabled cameras to the lanes, computes the world coordinates of
                       each point
   ``proj_lane`` x 2   Matrix step, exact depth reciprocal, bounds tests, tile and
                       footprint, with a mod-3 residue check on every multiplier
   ``residue_check``   Two-rail checker tree over all residue checks, sticky alarm pair
   ``tile_dir``        16-slot fully associative directory, reference counts, victim
                       choice within the camera's bank mask, miss requests
   ``fill_ctrl``       Fill beat reception, tag and epoch check, shared fill bus
   ``park_store``      Four park RAMs, one region of 32 entries for each slot, replay
   ``xbar``            Lane request registers to bank ports, returns to the lanes
   ``accum``           Eight cell contexts, channel sums, in-order normalization
   ``cfg_ring``        Ring node, shadow registers, commit handshake, active copy
   ==================  ===================================================================

The partition ``bev_bank`` contains the registered request and fill ports,
four 256x128 RAMs (one for each pixel parity), the footprint rotation, the
16-channel blend and the registered return port. It is a fixed-latency
pipeline with no back-pressure. The top never sends a fill beat and a
request to one bank in the same cycle.

SRAMs, clock gates and synchronizers stand behind the wrappers ``bank_ram``,
``park_ram``, ``clock_gate`` and ``sync_cell``. The kit's behavioural models
of both RAMs are not used, because ``fakeram_256x128``'s ORs each write into
the old word and ``fakeregfile_128x64``'s has the wrong ports. The project's
own models stand in ``rtl/macros/``.

From release 1.2 each RAM clock is gated by the RAM's own enable inside its
wrapper: a pixel RAM's clock by its chip enable, and a park RAM's read and
write clocks by its read and write enables. A RAM does nothing on an edge
with its enable low, so the gate changes no value. ``test_mode`` opens
these gates as it opens every other clock gate.

2.1 Camera enable
-----------------

Release 1.1 adds the register ``camera_enable`` (interface specification,
section 8.2). It enters the routed top of release 1.0.1 as a netlist change,
so it is built from the fewest registers and gates and touches the ring,
the cell front and the wiring between them alone. The shared package is a
bank source and stays unchanged, so the enable is not a field of
``config_t`` and reaches the cell front on a port of its own.

The following table gives the ports that release 1.1 adds.

.. table:: Ports added for the camera enable

   ==============  =================  ===  =====  =============================================
   Module          Port               Dir  Width  Function
   ==============  =================  ===  =====  =============================================
   ``cfg_ring``    ``camera_enable``  out  6      active enable, bit c for camera c,
                                                  ``core_clk``
   ``cell_front``  ``camera_enable``  in   6      active enable, ANDed with each cell's
                                                  ``camera_mask``
   ==============  =================  ===  =====  =============================================

The following table gives the registers that it adds.

.. table:: Registers added for the camera enable

   ==========================  ====  ============  =============================================
   Register                    Bits  Clock         Load
   ==========================  ====  ============  =============================================
   Shadow ``camera_enable``    6     ``ring_clk``  ring write to 0x59; synchronous ring reset
                                                   to 6'h3F
   Active ``camera_enable``    6     ``core_clk``  commit copy, in the geometry word
                                                   ``u_geometry``; no reset
   ==========================  ====  ============  =============================================

The shadow register is decoded and read back like every other shadow
register, but it is a plain flop register with an enable rather than a
clock-gated word, because it is the one shadow register with a reset. It
needs no clock gate of its own, so its flops join existing ``ring_clk``
leaves and the ring's scan chains. Its reset acts only once the commit
request has been low for one ``ring_clk`` cycle, which is longer than the
request's synchronizer takes in the core within the clock bound of the
interface specification, section 2. A ring reset during a commit
therefore never changes it under a copy, and a reset of the minimum length
still sets it. The active copy takes the top six bits of the geometry word,
behind the same clock gate and copy enable as the other active registers,
and the word's existing bits keep their positions.

``cell_front`` ANDs the cell word's ``camera_mask`` with the active enable
as the word enters the holding register. Every use of the mask after that
sees the enabled mask: the split of the cameras between the lanes, the
camera count that sets the context's point count, and the lane valid bits.
A cell with no enabled camera therefore dispatches no lane, allocates a
context of 0 points and passes as a cell with no camera. The directory sees
only the cameras that the lanes step, so the bank-mask rule applies to
enabled cameras without any change there.

3. Memories
===========

The memories are the kit's abstract RAM macros. Their Liberty views are
typical-only, so every timing figure that involves them is an estimate.

.. table:: Memories

   ======================  ===========  =====  ====================================================
   Memory                  Macro        Count  Organisation
   ======================  ===========  =====  ====================================================
   Tile pixels             256 x 128    16     4 a bank; RAM p = 2 y[0] + x[0]; word = slot 64 +
                                               (y >> 1) 8 + (x >> 1); one word is one pixel
   Parked samples          128 x 64     4      one a bank, at the top; 32 entries for each of the
                                               bank's four slots
   ======================  ===========  =====  ====================================================

4. Latency
==========

The latency from a lane request register to the accumulator input is the
same for every bank, because each bank's request and return paths hold the
same registers.

.. table:: Request-to-accumulator pipeline

   ====  ========================================  =====
   Edge  Register                                  Level
   ====  ========================================  =====
   0     Lane request register                     top
   1     Crossbar bank request register            top
   2     Bank input register                       bank
   3     RAM address and data captured             bank
   4     Rotated footprint register                bank
   5     Weighted products                         bank
   6     Blended sum, bank output register         bank
   7     Crossbar return register                  top
   8     Accumulator input register                top
   ====  ========================================  =====

This is 8 cycles against the specification's limit of 9. The spare cycle is
kept for closure and would be spent on every bank alike.

The wire between the crossbar registers and the far bank's pins is the
longest in the design. The far bank's pin group lies about 250 um from the
crossbar, which an M7 wire covers in well under one cycle at the slow
corner, so each boundary hop keeps a full register at both ends.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

``core_clk`` runs at 943 ps and ``ring_clk`` at 5 ns, asynchronous to each
other. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns.

5.2 Resets
----------

Each reset is sampled by a two-stage synchronizer in its own domain, on
assertion and on release. Every flop outside the synchronizers uses a
synchronous reset or none, since no ASAP7 scan flop has an asynchronous
one. Each ready output of an input interface is gated by the synchronized
reset, so no port accepts a transfer while its domain is in reset.
``test_mode`` bypasses the synchronizers and enables every clock gate
through its test input. Each bank's reset pin is driven by a top register.
The minimum reset length is 4 cycles of the reset's own clock (interface
specification, section 2.1).

The fill epoch is the one state that a core reset must not clear. It is an
8-bit count in flops without reset, advanced at the end of every core
reset.

5.3 Crossings
-------------

The only crossings are the configuration commit and the two reset inputs.
The commit is a four-phase level handshake: the ring raises a request over
held shadow registers, the core copies the shadow registers in one cycle at
a cell boundary while the request is high and its acknowledge low, and each
side's reset returns only its own signal to 0. The request and acknowledge
pass through two-stage synchronizers, and the shadow registers are sampled
only under the synchronized request. Each crossing is bounded by
``set_max_delay`` of one destination period.

6. Floorplan
============

6.1 Outline
-----------

The die is L-shaped, because the vision DSP takes the upper-right quarter of
the bounding rectangle. Its two notch edges carry no pins.

* The west arm holds a stack of three banks: ``u_bank0`` at the top (the
  far bank), ``u_bank1``, and ``u_bank2`` at the bottom. ``u_bank3`` sits in
  the south-east quadrant, mirrored about the vertical axis. No bank is
  rotated.
* The top's own logic lies in a south strip. Its west part brings the
  west-edge tile ports in and holds the crossbar registers of ``u_bank0`` to
  ``u_bank2``. Its east part, under ``u_bank3``, holds the lanes, the
  directory, the park RAMs, the accumulator and the ring node over their
  south-edge pins.
* Top wires to ``u_bank1`` and ``u_bank0`` rise on M7 straight over the
  banks below them and come down in the channels between the stacked banks
  onto their pins. M7 is vertical and is the top's only layer over a bank.

6.2 Bank pins and channels
--------------------------

The bank's pins are on the south edge of its master, on M5, in one group at
the east end, three M7 tracks (0.192 um) apart. About 560 signals take about
108 um of the edge. Each stacked bank is two M5 tracks (0.096 um) east of
the bank below it, which keeps every bank's pins on the M5 tracks, so the
wires of ``u_bank0`` and ``u_bank1`` pass over the banks below on the two
tracks between each lower bank's own pins.

A wire to ``u_bank0`` is about 265 um of M7 long, which no driver takes
within the slew limit (Top route 01: 283 pins over it). The channel between
``u_bank2`` and ``u_bank1`` is therefore the repeater channel: between the
two banks' halos it holds a band of 14 rows, fenced for repeaters alone.
Each long wire runs straight up from a buffer at the top of the west strip,
under its pin, to a repeater in the band or to its pin, so that no segment
is longer than about 135 um and none turns round a bank's corner. The
channel below ``u_bank0`` holds no rows: only the drops from M7 onto its
pins and the sideways steps of wires whose registers lie a few microns off
their pins. Both channels are open on every layer and closed at both ends,
and each is at most 12 um high.

6.3 Outline of the bank
-----------------------

The bank's width is set by its pins. Its 568 ports at one pin every three
M7 tracks take 109.06 um, and 2.16 um of clearance on each side gives a
core 111.24 um wide; the four RAMs with their two pin columns need only
103.52 um. The height is the smallest at which the synthesized cells
(1,701.2 um2), the taps (about 85.8 um2) and the RAMs (5,617.9 um2) fill
54% of the core, which gives 123.12 um. With a 1.08 um margin the die is
113.40 x 125.28 um (14,206.8 um2), for a planned utilization of 54.07%.
Placed, the bank holds 7,582.2 um2 in a 13,695.9 um2 core (55.36%, Bank
placement 04). The limit on the die area is the outline that the 54% target
gives for that content with the width kept: a core of 14,041 um2 is 126.22
um high at 111.24 um, so the die is 113.40 x 128.38 um, or 14,560 um2. The
bank's die is 2.4% smaller than that.
The RAMs stand along the north edge, RAMs 0 and 2 facing the west logic
column and RAMs 1 and 3 the east one, and the datapath runs along the south
edge under them.

6.4 Outline of the top
----------------------

The west strip under the stack is sized by the larger of three needs: the
1,170 nets that cross it at 30 tracks a micron (39.0 um), the 305 west-edge
pins (18.9 um), and the top's cells and taps at 60% of the rows that the L
leaves them (71.28 um). The cells decide, so the strip is 71.28 um, and the
south-east strip under ``u_bank3`` is 106.11 um. The channel below
``u_bank0`` is 5.4 um: with 2.16 um, the drops of 568 pins onto the bank
ran out of tracks in a trial global route. The repeater channel is 8.1 um,
two halos and a band of 14 rows. The width is two bank widths with their
halos and the stack's steps. The bounding box is 233.82 x 464.94 um
(108,712 um2) and the L-shaped core 80,029.5 um2, for a planned utilization
of 52.43% (Top placement 05).

Placed, the top holds 44,136 um2 of cells, taps, park RAMs and bank
contents in that core (55.15%, Top placement 08). At the 53% target the
same content needs a core of 83,276 um2. With the notch kept a quarter of
the box and the core's share of the box as today (80,029.5 of 108,712 um2),
that core needs a bounding box of 113,100 um2, which is the limit on the
die area. The top's box is 3.9% smaller than that.

6.5 Utilization
---------------

Utilization counts standard cells (taps included, fill and decap left out)
and macros over the core area. At the top the core is the L-shaped area,
and each bank counts with its own contents. The targets are 54% in the bank
and 53% at the top. The quadrant beside the notch leaves about half a bank
of top area whatever the stack, so the first plan expected the top to fall
short of its target. With the corrected size (section 1.2) the top's own
logic fills that area. Both levels are placed above their targets, the bank
at 55.36% (Bank placement 04) and the top at 55.15% (Top placement 08), and
each die lies inside the outline that its target gives (sections 6.3 and
6.4).

6.6 Port budgets of the bank
----------------------------

Every functional bank port is registered at both ends, so a budget is the
part of one cycle spent outside the bank. The following table gives the
budgets and their derivation, with ``-max`` from the farthest bank
(``u_bank0``, about 250 um of M7 from the crossbar) at SS and ``-min`` from
the nearest at FF.

.. table:: Bank port budgets in function mode

   ==========================  =======  =======  ===============================================
   Ports                       -max     -min     Derivation
   ==========================  =======  =======  ===============================================
   ``req_*``, ``fill_*``,      450 ps   -25 ps   far path 208 ps (clock to output 70, driver 45,
   ``core_rst_n``                                300 um of M7 83, derate 10); (943 - 30) / 2
                                                 rounded down; near path 25.7 ps (clock to
                                                 output 26 x 0.95, wire 1) less 30 ps with the
                                                 bank late and 20.7 ps of margin
   ``ret_*``                   450 ps   -20 ps   far path 150 ps; near path 1 ps of wire less
                                                 21 ps of skew between the levels
   ``scan_out``                700 ps   -20 ps   the top's scan port budget 470, 300 um of M7
                                                 83, output buffer 50, derate 30
   ``scan_en``,                600 ps   0 ps     the top's test port budget 470 and 130 ps of
   ``test_mode``, ``scan_in``                    channel wire
   ==========================  =======  =======  ===============================================

The ``-min`` figures fix a clock window. At FF, every bank register's clock
less the clock of its partner registers at the top must lie between -20 ps
(the bank early, which ``ret_*`` allows) and +30 ps (the bank late). At SS
the skew must stay within the margin of each ``-max`` derivation, which is
242 ps with the bank early on the inputs and 300 ps with the bank late on
``ret_*``.

The near path and the late bound give the inputs -4.3 ps, and their
``-min`` of -25 ps keeps 20.7 ps of margin below that. The inputs therefore
meet hold at FF with the bank's mean clock arrival up to 50.7 ps behind
its partners. Part of the margin covers input registers clocked ahead of
that mean, from which the budgets count. Every bank's registers lie within
7.1 ps of one another at FF (Release 06), so at least 13.6 ps remains for
a top clock tree that moves a bank later than the window allows.

The window was first set at -20 to +5 ps, with the inputs' ``-min`` at
0 ps. A tree balanced on the banks' own buffering (Top route 07) clocks
each bank's registers over a spread of 19 to 23 ps about their partners at
FF, from the bank's own skew between its input, fill and return registers
and the top's skew between its crossbar registers, so a window of 25 ps
leaves no room for the placement of each bank's mean. The measured range
was -14.7 to +24.6 ps, with ``u_bank0``'s fill registers up to 20.0 ps late
and ``u_bank1``'s return registers up to 9.5 ps early. The late bound is
therefore set 10 ps above the latest figure, and the early bound stays at
-20 ps, 10.5 ps below the earliest. With the bank rebuilt on these budgets
(Top route 08) the range is -19.1 to +28.1 ps. The registers that each
bound protects keep more room: the inputs are at most 23.1 ps late and
``ret_*`` at most 12.5 ps early. ``make hierarchy-clock`` checks the window
on every register pair at every layout.

In shift mode every bank port has 5 ns at 10 ns. The bank's outputs drive
50 fF, near the 45 fF of M7 that the placed top shows.

7. Power
========

The bank's grid uses M1 and M2 rails and M5 and M6 straps, and its power
pins are its M6 straps. The top adds M7 straps, which land on the bank's M6
pins, and an M8 and M9 mesh. The static IR-drop limit of 3% per rail is
shared as 1% in the bank and 2% at the top, since the two drops add. The RAM
power is taken as 5 mW for each 256 x 128 RAM and 3 mW for each 128 x 64
RAM; both figures are estimates.

The RAM timing and power views charge each clock edge at a RAM clock pin,
about 2.85 mW a pin at 1.06 GHz, whether or not the RAM is enabled. The
gates of section 2 leave a pixel RAM's clock running only in the cycles
that read or write it and a park RAM's ports only while samples are parked
or replayed (Power 02). That saving rests on the estimated views.

Hold is repaired on global routes and again on the routed wires, up to the
level's margin (10 ps in the bank, 5 ps at the top), and no further. The
repair on placement estimates was dropped in release 1.2, because those
estimates missed the routed hold slack at FF by up to 46 ps and left hold
cells that routing showed no need for (Power 01).

The park RAMs' supply pins are M4 bars across the RAM's width. The core's
M5 straps, 5.376 um apart, would meet each bar once or twice, so the RAMs
have straps of their own every 1.344 um, joined to the M4 bars and to the
core's M6 straps. With them the worst drop at the top is 1.47% on VDD, at a
park RAM (Top route 03), against 2.12% without them (Top route 02).

8. Test
=======

Scan chains have at most 1,000 flops, each on one clock domain, and shift at
10 ns. ASAP7's scan flop has only an inverted output, so chains invert. The
bank has 4 chains of about 400 flops. The top's own logic has about 14,300
flops, so it has 14 chains on ``core_clk`` and 2 on ``ring_clk``, which the
scan ports of the RTL already carry. Each bank's chains reach their own top-level scan ports.
``scan_en`` and ``test_mode`` are never registered, and ``scan_en`` reaches
the scan flops through a buffer tree. From release 1.3 both have a port
buffer of their own at each level, so that the bank's ``scan_en`` pin
takes under 1 fF (25.6 fF without it in a trial of 1.3, 8.7 fF in 1.2).

9. Verification
===============

A Python reference model (``model/``) implements the interface
specification bit for bit. The self-checking top-level testbench carries its
own scoreboard, which one of its runs checks against vectors from the model.
The directory, fill, park and replay rules were model-checked before their
RTL was written (``formal/``).

Release 1.1 adds the following testbench runs for the camera enable. Each
checks every output cell against the model, and checks that no tile
request names a disabled camera and that each cell takes the cycles of the
interface specification, section 4.3.

.. table:: Testbench runs of the camera enable

   =====================  ==================================================================
   Run                    Case
   =====================  ==================================================================
   ``camera_single``      each camera disabled alone, on cells that name all six cameras,
                          the disabled one alone, and it with its two neighbours
   ``camera_all_off``     every camera disabled, every cell passing as one with no camera
   ``camera_commit``      a commit that changes the enable between two cells while earlier
                          cells are in flight, which finish with the enable they were
                          accepted under
   ``camera_ring_reset``  a ring reset alone with a camera disabled, then a commit without
                          a write of 0x59, after which every camera is enabled
   ``camera_power_up``    power-up and configuration without any write of 0x59, with every
                          camera enabled and 0x59 read back as 0x003F
   ``cameras``            the five above in one run, as the sign-off bench runs them
   =====================  ==================================================================

The throughput figure of ``workload`` stays measured with every camera
enabled. Every mutant of the new logic must be caught, and coverage stays
at its targets.

10. Tile cache rules
====================

The protocol models settled the following rules, which the RTL follows. The
interface specification, section 10, gives their outcome at the ports.

.. table:: Rules settled by the protocol models

   ===================  ==================================================================
   Subject              Rule
   ===================  ==================================================================
   Reference counts     A count rises in the commit stage, one cycle after lookup, and
                        falls when a lane request register issues to its bank. Parked
                        samples, replay registers and lane registers each hold one
   Victims              An invalid slot, or a resident one with no reference, in the
                        camera's bank mask; never a slot hit in that cycle by either lane,
                        nor one that a commit-stage sample holds. Empty slots go first;
                        even lanes take the lowest index and odd lanes the highest
   Merge                A lane whose tag equals a lower lane's takes that lane's slot and
                        commits in the same cycle
   Forwarding           A lookup whose tag equals a commit-stage sample's takes that
                        sample's slot; a hit on a slot that an uncommitted allocation is
                        taking is ignored
   Park-stage re-check  The commit stage writes the directory once and reads the slot
                        state again in every cycle that it holds the sample: resident goes
                        to the lane register, pending to the park RAM
   Replay               Runs whenever a resident slot's region holds entries, one every
                        two cycles, in park order within a region and lowest region first.
                        This rule alone, or the re-check alone, closes finding R8; the RTL
                        keeps both
   Frame switch         The flush waits until the lookup and commit stages are empty
   Fill                 The beat count restarts after every last beat and at reset. A slot
                        becomes resident when its last beat enters the bank request
                        register, so every later read follows that beat to the RAM
   ===================  ==================================================================

The models run at the smallest size at which requests collide: two lanes,
two banks of one or two slots, two cameras of two tiles, three frames,
two-beat tiles, park regions of one entry, two epochs and one core reset.
They leave out 128-beat tiles, 32-entry regions, the epoch's wrap, the
accumulator, outside points and commits, which the testbench covers.

11. Spare cells
===============

Both levels carry spare cells, so that a logic fix found after the masks
are made changes metal and via layers alone. Each spare is tied off, kept
by every stage of the flow and listed for the ECO flow. A bank fix is one
change of the bank, so the bank's spares serve all four instances.

11.1 Mix
--------

The fixes that this logic invites are an inverted or added term in an
enable or a select, a changed compare, a register added on a control path,
and a changed reset value. Spares come in groups that make each of them.
Every group holds the cells of the following table, in LVT, which most of
both levels' logic uses (SLVT is 4.5% of the top's cells and 11.9% of the
bank's).

.. table:: Cells of one spare group

   ===============================  =====  ==============================================
   Cell                             Count  Serves
   ===============================  =====  ==============================================
   ``INVx1``                        1      an inverted term
   ``BUFx2``                        1      a delayed or buffered term
   ``NAND2x1``, ``NAND3x1``         1, 1   an added term, with an inverter an AND
   ``NOR2x1``, ``NOR3x1``           1, 1   an added term, with an inverter an OR
   ``AOI21x1``, ``OAI21x1``         1, 1   a term gated into an enable
   ``AOI22x1``                      1      a 2:1 select in its AOI form
   ``OAI22x1``                      1      a compare of two bit pairs
   ``XOR2x1``, ``XNOR2x1``          1, 1   a changed compare
   ``TIEHIx1``                      1      a changed reset value or a constant 1
   ``TIELOx1``                      1      ties every input of the group
   ``SDFHx1``                       1      an added register, one for each clock (11.3)
   ===============================  =====  ==============================================

A group whose nearest logic cells are mostly control logic takes a second
inverter, NAND2 and NOR2, since most enable and select fixes need them.
Control logic is the top's cell front end, tile directory, fill control,
park store, crossbar, configuration ring and resets, and the bank's request
stage.

11.2 Amount and places
----------------------

Groups are placed after the first global placement. They cover the logic
greedily, so that every logic cell lies within 21 um of a group at
insertion, and are then added up to 1.5% of the level's standard-cell
area, each to the 18 um tile with the most logic per group, control logic
counting twice. No group stands in a macro's halo or in a channel between
two banks. Each group's cells are laid on free sites of three rows about
its place and fixed there, and an incremental placement makes room for
them, so that legalizing does not shove the logic aside. That placement
runs without its timing mode, which buffers and sizes again and rebuilt
the scan enable's tree.

The reach rule is measured on the routed layout: from every logic cell of
each unit to the nearest spare of each kind, and to the nearest spare flop
of the cell's own clock, at most 25 um (Manhattan). A cell belongs to the
unit and clock of the registers that it feeds, or, if it feeds none, of
those that drive it. The repeaters of the banks' nets in the channels
between banks, with the taps and fill there, are listed apart, since a
logic fix does not land on them.

11.3 Flops and clocks
---------------------

A spare flop is the level's scan flop, made before the chains are stitched.
Its scan enable is on ``scan_en``, taken from the enable tree's leaf at the
nearest scan flop, its scan input and output are on a chain of its own
clock like any register, and only D is tied. A group takes one
flop of each clock whose cells lie nearer to it than to any other group, so
the top's configuration ring has spare flops on ``ring_clk`` wherever its
logic lies, and a fix in the ring needs no crossing. The flops hang on the
clock root and join the tree as it is built. Chain lengths include them
and stay at most 1,000 flops.

11.4 Connection and names
-------------------------

Each spare input is tied to its group's tie-low cell, never straight to a
rail, so that a metal change can lift one input alone. Outputs are open.
Spare gates, their tie cells and tie nets are dont_touch from their
creation. Spare flops are dont_touch from the first repair of the
placement on, except while the clock tree is built, since the tree builder
stops on a dont_touch sink. While that repair builds the scan enable's
tree, only the flops' outputs are held, so that the tree can take their
enable pins. After
the first legalization every spare is fixed in place. No repair, hold
repair, resizing or tree step may resize, remove or use a spare, and each
spare carries the name of its cell as a property, against which the spare
table checks it.

Every spare is named ``spare_gNNN_KIND_N`` (a flop ``spare_gNNN_flop_CLOCK``)
under one prefix. ``make spare-tables`` writes, from each level's final
database, the table of every spare (instance, cell, location, group, unit
region and whether it is free) and the reach table by unit and clock. It
fails on a spare that is resized, removed, not dont_touch, in a halo or a
channel, or out of reach. The table of each release is the starting list
of a metal-only change.
