.. ===========================================================================
.. interface.rst: ports, registers and ordering rules of bev_gather
.. ===========================================================================

=====================================
sungrebe-bev interface specification
=====================================

1. Overview
===========

``bev_gather`` takes a stream of grid cells, projects each cell's eight
pillar points into every enabled camera that the cell names, reads a bilinear
footprint for each point that lands inside the image, averages the valid
samples and returns one 128-bit feature cell for each input cell, in input
order. Tile pixels are fetched on a request port and arrive on a fill port.
A byte-wide register ring on its own clock loads the camera matrices and
the grid geometry.

Every value in this document is exact. The reference model (``model/``)
and the testbench implement the same arithmetic bit for bit.

2. Clocks and resets
====================

The design has two clocks, which are asynchronous to each other.

.. table:: Clocks

   =============  ===========  =================================================
   Clock          Period       Domain
   =============  ===========  =================================================
   ``core_clk``   0.943 ns     every port except the ring and ``ring_rst_n``
   ``ring_clk``   5.0 ns       ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
   =============  ===========  =================================================

While a commit is in progress, the ``core_clk`` period must be below a
third of the ``ring_clk`` period. ``core_clk`` may stop only while no commit
is in progress, and ``ring_clk`` may stop at any time. In scan shift both
clocks run at 10 ns.

2.1 Reset timing
----------------

Each reset pin is active low and is sampled by a two-stage synchronizer in
its own domain, for assertion and release alike. The domain enters reset at
the second rising edge of its clock at which the pin is sampled low, and
leaves it at the second rising edge at which the pin is sampled high. From
the edge that enters reset to the edge that leaves it, the domain is *in
reset*: every control flop of the domain is cleared synchronously, and
every ready and valid output of the domain is 0. Datapath registers, the
shadow registers (section 8) and the fill epoch (section 6.3) are not
cleared. No port accepts a transfer while its domain is in reset.

The shadow register ``camera_enable`` (0x59) is the one exception. The ring
reset sets it to 0x003F, every camera enabled, so that a host that never
writes 0x59, as one written for release 1.0, sees every camera enabled.
After any ring reset the host must write 0x59 again before it commits,
because the commit would otherwise copy 0x003F and bring back a camera that
was taken out of service.

The bank partition's ``core_rst_n`` is a synchronous reset driven by a top
register. The bank registers it at its pin, and is in reset from the edge
after the one that samples it low.

The minimum assertion of ``core_rst_n`` is 4 ``core_clk`` cycles, and of
``ring_rst_n`` 4 ``ring_clk`` cycles. Two cycles cover the synchronizer, one
clears every pipeline valid bit, and one is margin for a pin that changes
inside the synchronizer's capture window. No reset needs the other clock to
run, and no reset needs the other domain to be in reset.

With ``test_mode`` at 1 the synchronizers are bypassed, and the pins act
directly as synchronous resets.

Both resets must be asserted at power-up. Until the ring reset has acted,
the commit request that the core sees is unknown, and a copy of unknown
shadow values could follow.

2.2 Core reset alone
--------------------

A core reset clears the lanes, the tile directory (every slot invalid), the
park regions, the accumulator contexts, the alarm and the commit
acknowledge. It advances the fill epoch by one (section 6.3). The active
configuration is kept but marked unconfigured, so ``cell_in_ready`` stays 0
after the reset until the next commit completes. A commit whose request is
still raised when the core leaves reset is taken then, so a commit in
flight across a core reset completes; the host may commit again at any time. Cells that were accepted
before the reset are lost, and no output is produced for them. Fill beats
that were requested before the reset are accepted after it and dropped, if
they were requested within the last 255 core resets (section 6.3).

2.3 Ring reset alone
--------------------

A ring reset clears the ring node (its byte position, any packet in
progress and every byte not yet forwarded) and lowers the commit request.
The shadow registers have no reset and keep their values, except
``camera_enable``, which returns to 0x003F (section 2.1). The core keeps its
active configuration and goes on working. A commit that was in progress
completes on the core side or is never taken. Within the clock bound of
section 2, the active configuration is in both cases either the old one or
a complete copy of the shadow registers, never a mixture.

3. Ports
========

All ports are on ``core_clk`` except where the table says otherwise. Every
stream is a valid/ready handshake: a transfer happens at a rising edge at
which both are 1. A sender holds valid and its data until the transfer.

.. table:: Top-level ports of ``bev_gather``

   ======================  ====  =====  ==========================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ==========================================
   ``core_clk``            in    1      core clock
   ``core_rst_n``          in    1      core reset, active low, asynchronous pin
   ``ring_clk``            in    1      ring clock
   ``ring_rst_n``          in    1      ring reset, active low, asynchronous pin
   ``cell_in_valid``       in    1      cell word valid
   ``cell_in_ready``       out   1      cell word accepted
   ``cell_in_data``        in    64     cell word (section 4.1)
   ``bev_out_valid``       out   1      feature cell valid
   ``bev_out_ready``       in    1      feature cell accepted
   ``bev_out_data``        out   128    16 channels, signed INT8, channel c at
                                        bits 8c+7:8c
   ``tile_req_valid``      out   1      tile request valid
   ``tile_req_ready``      in    1      tile request accepted
   ``tile_req_data``       out   32     tile request (section 6.1)
   ``tile_fill_valid``     in    1      fill beat valid
   ``tile_fill_ready``     out   1      fill beat accepted
   ``tile_fill_data``      in    256    two pixels (section 6.2)
   ``tile_fill_tag``       in    12     request tag {epoch[7:0], slot[3:0]}
   ``tile_fill_last``      in    1      last beat of a tile
   ``alarm_p``             out   1      residue alarm, true rail
   ``alarm_n``             out   1      residue alarm, complement rail
   ``ring_in_valid``       in    1      ring byte valid (``ring_clk``)
   ``ring_in_ready``       out   1      ring byte accepted (``ring_clk``)
   ``ring_in_data``        in    8      ring byte (``ring_clk``)
   ``ring_out_valid``      out   1      ring byte valid (``ring_clk``)
   ``ring_out_ready``      in    1      ring byte accepted (``ring_clk``)
   ``ring_out_data``       out   8      ring byte (``ring_clk``)
   ``scan_en``             in    1      scan shift enable
   ``test_mode``           in    1      test mode: reset bypass, clock gates on
   ``scan_in``             in    32     scan chain inputs
   ``scan_out``            out   32     scan chain outputs
   ======================  ====  =====  ==========================================

Scan chains 0 to 15 belong to the banks (bank b owns chains 4b to 4b+3),
chains 16 to 29 to the top's own ``core_clk`` logic and chains 30 and 31 to
its ``ring_clk`` logic. In functional mode ``scan_en`` and
``test_mode`` are 0.

4. Cell stream
==============

4.1 Cell word
-------------

The cell word has the following fields.

.. table:: ``cell_in_data``

   =======  ===============  ==============================================
   Bits     Field            Meaning
   =======  ===============  ==============================================
   9:0      ``grid_x``       grid column, unsigned
   19:10    ``grid_y``       grid row, unsigned
   35:20    ``ground_z``     height of the pillar's lowest point, signed
   41:36    ``camera_mask``  bit c set: camera c may see the cell
   42       ``frame``        frame parity
   63:43    reserved         ignored
   =======  ===============  ==============================================

4.2 Output order
----------------

Every accepted cell gives exactly one ``bev_out`` transfer, and cells leave
in the order in which they were accepted. ``bev_out_data`` is held while
``bev_out_ready`` is 0, and back-pressure of any length loses nothing.

4.3 Points and cameras
----------------------

The world coordinates of a cell's point k (k = 0 to 7) are, in 16-bit
two's complement arithmetic that wraps:

* X = origin_x + (grid_x << grid_shift)
* Y = origin_y + (grid_y << grid_shift)
* Z = ground_z + k * pillar_step

The cell's cameras are the set bits of ``camera_mask`` AND the active
``camera_enable`` (section 8.2), in ascending order. The AND is taken when
the cell is accepted, so a cell finishes with the enable that was active
then. With ``LANES`` lanes, lane l takes the cameras at positions l,
l + LANES, l + 2 LANES and so on of that list. Each lane steps its cameras'
points one per cycle, k from 0 to 7. A cell therefore occupies the lanes for
8 x ceil(cameras / LANES) cycles, and a cell with no camera passes
straight to the output with all channels 0.

A camera that is disabled is absent from every cell. Its points are not
projected, none of its tiles are requested, and it adds no sample to the
average (n in section 5.5). The lane positions and the self-test lane
(section 7) count enabled cameras alone. With ``LANES`` = 2, a cell that
names cameras 0, 1 and 2 with camera 1 disabled takes 8 cycles, camera 0 on
lane 0 and camera 2 on lane 1, and a cell whose named cameras are all
disabled passes as a cell with no camera.

5. Arithmetic
=============

5.1 Projection
--------------

For camera c with matrix M (12 signed 16-bit entries, row-major, entry
4r + j is M[r][j]) and point p = (X, Y, Z):

* prod[r][j] = M[r][j] * p[j] for r, j in 0..2, a 32-bit signed product
* acc[r] = prod[r][0] + prod[r][1] + prod[r][2] + (M[r][3] << 12), 34-bit
  signed
* a[r] = acc[r] >>> 10, the 24-bit signed value of bits 33:10

The point passes the depth test when max(depth_min, 1) <= a[2] <= depth_max,
with a[2] signed and both limits unsigned.

5.2 Depth reciprocal
--------------------

For a point that passes the depth test, w = a[2] is between 1 and 65535.
Let n = floor(log2 w), m = w << (15 - n), so that 32768 <= m <= 65535, and
rcp = floor(2^31 / m), which lies between 32768 and 65536.

* U = a[0] * rcp, V = a[1] * rcp (41-bit signed products)
* u = U >>> (10 + n), v = V >>> (10 + n): image coordinates with six
  fraction bits

The point passes the bounds test when 0 <= u < (image_width - 1) * 64 and
0 <= v < (image_height - 1) * 64. A point that passes both tests is
*inside* and yields a sample; any other point yields none.

5.3 Tile, footprint and weights
-------------------------------

For an inside point:

* x0 = u >> 6, fx = u & 63, y0 = v >> 6, fy = v & 63
* tile_x = floor(x0 / 15), px = x0 - 15 tile_x (0 to 14); likewise
  tile_y and py

The footprint is the four pixels (px, py), (px+1, py), (px, py+1) and
(px+1, py+1) of tile (tile_x, tile_y) of camera c, in that order (k = 0 to
3), with weights (64-fx)(64-fy), fx(64-fy), (64-fx)fy and fx fy, which add
up to 4096.

5.4 Tiles
---------

A tile is 16 x 16 pixels. Tile (tx, ty) holds image pixels x = 15 tx to
15 tx + 15 and y = 15 ty to 15 ty + 15, so that its pixel (0, 0) is image
pixel (15 tx, 15 ty) and neighbouring tiles share one column or row (the
apron). A footprint never leaves its tile. The bounds test keeps every
footprint inside the image, so pixels of a tile that lie outside the image
are never read, and the supplier may send any value for them.

5.5 Blend and average
---------------------

Each pixel has 16 signed INT8 channels. A sample's channel value is

* s_c = floor((sum over k of weight_k * pixel_k,c) / 16), a signed 16-bit
  value (the pixel value times 256)

A cell's output channel is, with n valid samples (0 to 48) and their sum
S_c:

* R[n] = floor(2^16 / n + 1/2) for n = 1 to 48
* out_c = clamp(floor((S_c * R[n] + 2^23) / 2^24), -128, 127), and 0 for
  n = 0

6. Tile ports
=============

6.1 Tile request
----------------

A miss allocates a slot and sends one request. The request word has the
following fields.

.. table:: ``tile_req_data``

   =======  ============  ================================================
   Bits     Field         Meaning
   =======  ============  ================================================
   7:0      ``tile_x``    tile column
   15:8     ``tile_y``    tile row
   18:16    ``camera``    camera 0 to 5
   19       ``frame``     frame parity of the requesting cell
   23:20    ``slot``      slot that will hold the tile
   31:24    ``epoch``     fill epoch at the time of the request
   =======  ============  ================================================

6.2 Tile fill
-------------

A tile returns as 128 beats, in order, with ``tile_fill_last`` set on beat
127 alone, and ``tile_fill_tag`` equal to bits 31:20 of its request on every
beat. Beats of different tiles are not interleaved, but tiles may return in
any order. Beat b carries row y = b >> 3: pixel (2 (b & 7), y) in bits 127:0
and pixel (2 (b & 7) + 1, y) in bits 255:128, channel c of a pixel at bits
8c+7:8c.

``tile_fill_ready`` is 1 whenever the core domain is out of reset. A beat is
written when its tag names a pending slot and the current epoch, and is
accepted and dropped otherwise. The slot becomes resident with the write of
its last beat.

6.3 Fill epoch
--------------

The epoch is an 8-bit count kept in flops that no reset clears. It advances
by one when a core reset ends, the power-up reset included, so fills
requested before any of the last 255 core resets are dropped. Its value
after power-up is arbitrary. The four-state reset check therefore sends no
fill, and the fill epoch run covers the values that matter instead.

The fill epoch run (``make epoch-check``) sets the epoch at power-up to
0x00, 0x7F, 0xFE and 0xFF in turn, in four states. In each run every tile
request carries the current epoch, every fill that returns its request's
tag lands its slot, and resident samples then take 8 cycles in every bank
and both lanes. A fill whose first 40 beats arrive before a core reset and
whose other 88 arrive after it, while the same slot is pending again for a
new request, is accepted and dropped, and the cells after the reset match
the expected output. From 0xFE this crosses the wrap from 0xFF to 0x00. A
fill owed across 255 core resets is dropped too. ``make
latency-check-epoch`` repeats the per-bank latency run from the power-up
value 0xA5.

Tile requests leave at most one every two cycles, and their order is free.

7. Safety alarm
===============

Every multiplier of the projection lanes (nine matrix products and the two
reciprocal products of each lane) carries a mod-3 residue check on its full
product. ``alarm_p`` and ``alarm_n`` form a two-rail pair: complementary
values mean no fault, equal values mean a fault. While points flow, the pair
follows the checker tree and takes either complementary value. It is (0, 1)
from the edge after the one that enters a core reset until the core leaves
reset, and while no point is in a lane, also while cells wait for tiles.
After a fault both are held at 1 until a core reset. A faulty product shows
on the pair at most 16 cycles after its point entered the lane (with the
lanes idle, a point enters its lane in the cycle after its cell is
accepted).

The self-test register inverts bit 0 of one product of one lane on every
point that the lane steps, which the check must report. The inverted
product also feeds the datapath, so that lane's samples may be wrong while
the self-test is on. A lane or product
field that names no multiplier disables the self-test.

8. Configuration ring
=====================

8.1 Packets
-----------

The ring carries packets of four bytes. A node forwards every packet. It
acts on a packet whose node field is its own (1 for this unit).

.. table:: Ring packet

   ====  =========================================================
   Byte  Content
   ====  =========================================================
   0     bits 7:6 operation, bits 5:0 node
   1     register address
   2     data bits 7:0
   3     data bits 15:8
   ====  =========================================================

The operations are write (1), read (2) and commit (3). Operation 0 is
forwarded and ignored. A write sets the shadow register when its fourth
byte is received, and is forwarded unchanged. A read is forwarded with bytes 2 and 3 replaced by the shadow
register's value. A commit takes effect once its fourth byte has been received, and
is forwarded only after the core has taken the configuration, so its
return tells the host that the commit is complete.
Bytes after a commit wait behind it, so no shadow register changes while a
commit is in progress. Writes to an unused address are ignored, and reads of
one return 0.

8.2 Registers
-------------

Every register is 16 bits wide. Unused high bits read as 0.

.. table:: Register map

   ===========  =================  ==========================================
   Address      Register           Content
   ===========  =================  ==========================================
   0x00-0x47    ``matrix``         camera c entry e at 12c + e, signed
   0x48-0x4d    ``bank_mask``      camera c at 0x48 + c, bits 3:0
   0x50         ``origin_x``       signed
   0x51         ``origin_y``       signed
   0x52         ``grid_shift``     bits 3:0
   0x53         ``pillar_step``    signed
   0x54         ``image_width``    bits 10:0, 2 or more
   0x55         ``image_height``   bits 10:0, 2 or more
   0x56         ``depth_min``      unsigned
   0x57         ``depth_max``      unsigned
   0x58         ``self_test``      bit 0 enable, bits 2:1 lane, bits 6:3
                                   product (3r + j for matrix products,
                                   9 for U, 10 for V)
   0x59         ``camera_enable``  bits 5:0, bit c set: camera c enabled;
                                   0x003F after a ring reset
   ===========  =================  ==========================================

8.3 Commit
----------

A commit copies every shadow register into the core's active configuration
in one ``core_clk`` cycle. The core takes it at a cell boundary: it stops
accepting cells, waits until every accepted point has passed the tile
lookup, copies the configuration and acknowledges. The request and
acknowledge form a four-phase level handshake, so the copy happens exactly
once for each commit packet. Each bank mask must be non-zero for every
enabled camera that a cell names. The bank mask of a disabled camera may
take any value, zero included.

A commit keeps the resident tiles, so ``image_width`` and ``image_height``
may change only in a commit between the last cell of one frame parity and
the first cell of the other.

9. Tile cache
=============

9.1 Slots and banks
-------------------

The directory has 16 slots. Slot s lives in bank s >> 2 as that bank's local
slot s & 3. A camera's tiles are allocated only in the banks of its bank
mask. Each slot is invalid, pending (requested, not yet landed) or resident.
A slot's tag is frame parity, camera, tile_x and tile_y.

9.2 Bank memories
-----------------

Each bank has four 256 x 128 RAMs. RAM p = 2 y[0] + x[0] holds pixel (x, y)
of local slot s at word s * 64 + (y >> 1) * 8 + (x >> 1). A fill beat writes
the two RAMs of its row parity. A sample reads all four RAMs once.

9.3 Parked samples
------------------

A sample whose slot is pending is parked in its bank's park RAM, which
holds 32 entries for each local slot. When the slot becomes resident, its
parked samples are replayed to the bank.

10. Where requests meet
=======================

The outcome of every case in which two requests can meet on one address or
resource is as follows. None of these cases changes a cell's output value,
only its timing.

.. table:: Ordering and conflict rules

   ===========================================  ====================================================
   Case                                         Outcome
   ===========================================  ====================================================
   Two lanes on one bank in one cycle           a request that has already waited goes first, then
                                                the lower lane; the other waits in its lane
                                                request register
   A fill beat and a sample on one bank         the fill beat is written, the sample waits
   Two lanes miss on one tile in one cycle      one slot is allocated and one request sent; both
                                                samples park on it
   Two lanes miss on two tiles with one free    the lower lane allocates, the upper lane waits one
   victim                                       cycle and looks up again
   A lookup misses on a tile allocated by an    the allocation is seen; the sample parks on it and
   earlier lookup still in the pipeline         no second request is sent
   A hit and a miss in one cycle                the hit slot is not a victim in that cycle, nor
                                                while any hit on it is still uncounted
   A replay and a new point on one lane         the replay takes the lane request register, the
                                                new point waits
   Two parks into one park RAM in one cycle     the lower lane parks, the other lane waits one cycle
   Replays of one slot                          in park order; the order of returns within a cell
                                                is free, since the sum does not depend on it
   A lookup and the landing of its slot         the sample is either issued or parked and then
                                                replayed; it is never lost
   A park region full                           the lane waits until its slot lands
   No victim in the camera's banks              the lane waits until a slot becomes free
   A cell of the other frame parity             the cell waits at the port (``cell_in_ready``
                                                stays 0) until every accepted point has
                                                passed the lookup and every slot of its parity is
                                                unreferenced and not pending; those slots are then
                                                invalidated, so no tile is reused across frames
   A ring write and a commit                    the write waits behind the commit packet
   A commit and cells in flight                 new cells wait; accepted cells finish with the
                                                configuration that they started with
   Core reset and any core transfer             no core port accepts a transfer while in reset;
                                                section 2.2
   Ring reset and a ring transfer               no ring port accepts a transfer while in reset;
                                                section 2.3
   ===========================================  ====================================================

11. Latency
===========

From a lane request register to the accumulator input the latency is 8
``core_clk`` cycles for every bank, with no contention. A cell whose samples
all hit resident tiles therefore has the same latency from ``cell_in`` to
``bev_out`` whichever bank holds them. The edges are those of the block
specification, section 4.

The following table gives the latency that the per-bank latency run
(``make latency-check``, harness ``tests/cases/latency_top.sv``) measured
for each bank on the RTL. The run sends one sample at a time to a resident
tile, matches it by its tag at every stage from ``u_xbar.lane_request_q``
to ``u_accum.return_valid_q``, and fails on any other figure.

.. table:: Measured latency from the lane request register to the accumulator input

   ============  ===========  ===========  ============
   Bank          Lane 0       Lane 1       Required
   ============  ===========  ===========  ============
   ``u_bank0``   8 cycles     8 cycles     8 cycles
   ``u_bank1``   8 cycles     8 cycles     8 cycles
   ``u_bank2``   8 cycles     8 cycles     8 cycles
   ``u_bank3``   8 cycles     8 cycles     8 cycles
   ============  ===========  ===========  ============
