.. ===========================================================================
.. design_review.rst: faults found in the plan and what covers them
.. ===========================================================================

====================
Design review record
====================

1. Scope
========

The plan was read against the requirements by reviewers who had no part in
writing it. Each row below is a case that they worked through and that
failed on the plan as first written. Rows R1 to R13 come from the first
review. Rows S1 to S5 come from a second reading of the plan. Rows R14 to
R18 come from the review of the work orders after release 1.0, and rows R14
to R17 concern the camera enable of release 1.1. Rows R19 to R23 come from
the review of the work order of release 1.2, which takes back power and
area with the function of 1.1. Rows R24 to R28 come from the review of the
work order of release 1.3, which adds spare cells, and rows F1 to F3 from
the review of release 1.2's result. The column
"Covered by" names the testbench run (``+test=...``), the assertion or the
flow run that shows the case. Section 3 gives the state of each cover.

2. Findings
===========

The following table lists every finding with its fix.

.. table:: Review findings

   ====  ============================================  ========  ============================================  ==================================
   Row   Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  ==================================
   R1    Both lanes step one camera, so neighbouring   serious   Each lane takes one camera of the cell, and   ``workload`` (8 cycles a cell);
         points hit one single-port bank and a                   each camera allocates tiles only in its       ``conflicts`` (overlapping masks
         two-camera cell takes 16 cycles                         configured bank mask                          show the stall)
   R2    Two lookups miss on one new tile in one       serious   Same-cycle tag merge, forwarding of           ``conflicts``; directory assertion
         cycle or back to back and allocate two                  allocations in flight, lane stall on a        that no two valid slots share a
         slots; two parks into one park RAM lose                 park-RAM write conflict                       tag; lookup pipeline model
         one
   R3    The next frame hits the previous frame's      serious   Frame parity in the cell word, the tag and    ``frames``
         tiles                                                   the tile request
   R4    A replay beside two lane requests gives       serious   Replays take lane request registers ahead     ``misses``; assertion of at most
         three returns in one cycle; forcing                     of new points; a point waiting for a victim   ``LANES`` returns a cycle
         replays through an occupied lane register               or park space waits ahead of the lane
         deadlocks at a cold start                               register
   R5    A ring reset alone makes the core commit      serious   Four-phase level handshake in which each      ``ring_reset`` (ring reset in
         cleared shadow values                                   reset clears only its own signal; shadow      traffic), ``core_reset`` (core
                                                                                                               reset during a commit)
                                                                 registers without reset; unconfigured core
                                                                 after a core reset
   R6    A fill still owed at a core reset lands in    serious   Requests carry slot and epoch, fills return   ``core_reset`` (core reset at several
         a slot allocated after the reset                        them in the tag, and unmatched beats are      beats of a fill); protocol model
                                                                 accepted and dropped
   R7    Every input accepts a transfer in the         serious   Ready outputs are gated by the domain's       ``reset_timing``; protocol checker (no
         cycle its reset is asserted                             synchronized reset; since S4 the reset is     handshake while in reset)
                                                                 synchronized on assertion too, so the gate
                                                                 is a registered signal
   R8    A sample parked just as its slot lands is     serious   The slot state is read again at the park      ``misses`` (last beat in each cycle
         never replayed                                          stage, and replay runs until the region is    around a lookup); lookup pipeline
                                                                 empty with no older lookup in flight          model
   R9    A registered ``scan_en`` breaks the bank's    serious   Clock and test ports are not registered;      scan shift simulation of both
         chains                                                  ``scan_en`` gets a buffer tree                routed levels (top route 05: all 4
                                                                                                               bank and 32 top chains pass)
   R10   An east-edge spine cannot carry the upper     serious   Bank pins on the south edge; upper banks      top trial global route (7 tracks
         banks' buses                                            reached on M7 over the banks below and        over), top route 05 (routed, no
                                                                 through the channels between them, with a     router violation; no slew pin
                                                                 repeater channel between ``u_bank2`` and      over in the sign-off run)
                                                                 ``u_bank1``
   R11   The L-shaped top cannot reach 53%             serious   Outline derived at the smallest size that     floorplan check (utilization),
         utilization with four equal banks                       the rules allow; the shortfall is recorded.   figure in the README
                                                                 The top's logic came out four times the
                                                                 plan's, so the placed top holds 55.15%
   R12   Bank hold budgets taken from the far bank     serious   Each bank port budget is a window: ``-max``   flat timing at the fast corner
         fail at the near banks                                  from the farthest bank, ``-min`` from the     (top route 05: hold +7.8 ps)
                                                                 nearest
   R13   The tile ports barely fit a 12 um             minor     Height of the west strip derived from the     floorplan check (pin sides); top
         corridor                                                pin and track count                           routes (top route 05: no router
                                                                                                               violation)
   R14   A host written for release 1.0 never writes   serious   The ring reset sets this one shadow register  ``camera_ring_reset`` (ring reset
         0x59, so a ``camera_enable`` shadow register            to 0x003F, the one exception to the no-reset  alone with a camera disabled,
         without reset powers up at random and drops             rule of the reset timing, and the host        commit without a write of 0x59);
         random cameras                                          writes 0x59 again after any ring reset        ``camera_power_up`` (no write of
                                                                 before it commits                             0x59 after power-up)
   R15   The routed top cannot be taken onto a         serious   The change is applied to the database's own   ECO 02 (no base cell moved,
         freshly synthesized netlist, because its                netlist as a logic patch. New flops join the  new flops within 0.7 ps of their
         database holds scan flops and chains,                   scan chains and existing clock leaves, and    leaves), scan shift through all 32
         clock-tree buffers, repeaters and the hold              the patched netlist is proven equivalent to   chains, ``make equiv-top-routed``
         cells of ECO 01, which synthesis never makes            the 1.1 RTL with ``scan_en`` and              (Release 03 build), Signoff 08
                                                                 ``test_mode`` at 0                            (``equiv``, ``rtl``)
   R16   A change in the shared package rebuilds the   serious   The package stays byte-identical, and the     Hand-off 04: bank views equal to
         bank                                                    enable reaches the cell front on a port of    release 1.0.1's by checksum, GDS
                                                                 its own from the ring                         by layout comparison
   R17   The ECO base cannot be rebuilt once the RTL   serious   The base is pinned as a build from the        Signoff 08: ``make eco-base`` in a
         holds release 1.1                                       commit of release 1.0.1                       clean checkout rebuilds 1.0.1 and
                                                                                                               its six view checksums match
   R18   A clock window of 20 ps at SS and FF          serious   The window is stated at FF from both sides    ``make hierarchy-clock`` (clock
         misstates the budgets: the ``-min`` figures             of every group's ``-min``, and at SS against  table at SS and FF, window check,
         are fast-corner figures, ``ret_*`` allows               each ``-max`` margin. ``u_bank0``'s clock     budget table; top route 08),
         the bank 20 ps early and the inputs no                  repeater stands before the tree is built.     flat timing at SS and FF
         later than their 5 ps near path, while                  The tree's spread of 19 to 23 ps about the
         banks 1 to 3 stood 52 ps early at SS                    partners did not fit 25 ps, so the window
                                                                 is -20 to +30 ps at FF, with the inputs'
                                                                 ``-min`` at -25 ps
   R19   The released 1.1 top is release 1.0.1's       serious   Power 01 covers both the released 1.1 and     Power 01, Power 02, Signoff 09
         routed netlist with a logic patch, so a top             the 1.1 RTL laid out from scratch and signed  (from scratch), Hand-off 05
         laid out again from the RTL starts from                 off. Each change is judged against the        (outline and pin tables equal to
         other figures, and a saving would be                    layout from scratch, the targets against the  1.1's)
         credited to the wrong change                            released 1.1. The top's configuration leaves
                                                                 the frozen table and the patched netlist
   R20   A power figure over the whole workload        serious   Logic power is also measured over the cell    ``make power-window``, Power 01
         rewards gating the configuration and fill               stream of the workload, the same cycles in    and Power 02 (both windows)
         time, which is about half of its cycles                 every run, and the 10% target applies there
   R21   An undecided proof would let changed RTL      serious   An RTL change is kept only with a complete    ``make equiv-bank-release equiv-
         ship while the locked testbench cannot grow             proof from the reset against release 1.1's    top-release equiv-release-fault``
                                                                 RTL at each level's ports, with ``scan_en``   (Signoff 10, Release 04)
                                                                 and ``test_mode`` at 0, and a fault copy
                                                                 that must fail. All three run in ``make
                                                                 signoff``
   R22   Hold buffers at the bank's ports are the      serious   The bank's ``-min`` figures, its 10 ps hold   ``make hierarchy-clock`` and flat
         clock window, and narrowing the bank's                  margin and its port registers stay as in      hold at FF on the release's
         ``-min`` figures or margin alone fails flat             1.1, and the window is not restated           layouts (Release 04)
         hold on the new top
   R23   The utilization targets are met from above,   serious   Area is stated as each level's standard-cell  Power 01 and Power 02 (area by
         so emptier rows in the same die would pass              area by group, outlines and pins stay, and    group), the floorplan check
         as recovered area                                       utilization stays at or above its target      (Release 04)
   R24   Spare flops with tied scan pins fail the      serious   Spare flops are the scan flop, made before    Chain cover, chain length and scan
         chain-cover check, or stop shift where a                the stitch, with scan enable on ``scan_en``,  shift through every chain on the
         chain's enable is low                                   scan in and out on a chain of their clock,    release's layouts (Release 05)
                                                                 and only D tied; chain lengths include them
   R25   A core-clock spare flop cannot serve the      serious   Spare flops for each clock, those near the    The spare and reach tables by unit
         configuration ring without a crossing or                ring's logic on ``ring_clk``'s tree and       and clock (Release 05)
         clock work                                              chains; reach is measured per clock
   R26   No spare can lie within 25 um of the          serious   Reach is measured over each unit's logic      The reach table (Release 05)
         repeater band's cells                                   cells; the channels' repeaters, taps and
                                                                 fill are listed apart with their distance
   R27   The clock tree's target was set on a tree     serious   The tree's cause and fix are judged with the  Clock tree 01 and the two runs of
         without spares, whose share one layout                  spare step off against the 1.1 layout from    Release 05
         cannot show                                             scratch, and the release's layout with
                                                                 spares is given beside it
   R28   A GDS checksum never repeats, since the       serious   The base of a metal-only change is fixed by   The rebuild of the release commit
         merge writes its date                                   the checksums of the routed DEF, netlist and  against ``eco/release.sha256``
                                                                 SPEF, and the GDS is written without dates    (Release 05)
   F1    The top's clock tree grew from 581 to 861     serious   The top's tree is built of BUFx12f alone      Clock tree 01; the tree of Release
         buffers in release 1.2, for a cause not                 (Clock tree 01)                               05 with and without spares
         traced
   F2    The top's pin stage is not redone when the    moderate  The stage's stamp takes                       An edit of the table seen to redo
         released pin table alone changes                        ``flow/top/released_pins.csv``                the stage (Release 05)
   F3    Crosstalk is neither repaired nor analyzed    serious   The integration notes and the README say so   Crosstalk 01
         since release 1.2                                       and name what chip integration must run;
                                                                 ``make coupling-screen`` ranks nets by
                                                                 coupled share

   S1    A one-bit frame parity lets a tile from       serious   A cell of the other parity waits until its    ``frames`` (frame N, a short frame
         two frames ago hit as current                           parity's slots are unreferenced, then they    N+1, frame N+2 on frame N's tiles)
                                                                 are invalidated
   S2    A slot can be evicted while a hit on it is    serious   A slot hit in the same cycle, or by a lookup  ``conflicts`` (hit and miss in one
         still in the pipeline                                   whose count is not yet written, is no victim  cycle); lookup pipeline model
   S3    The reset epoch is cleared by the reset       serious   An 8-bit epoch in flops that no reset         ``core_reset`` (core reset during a
         that it must tell apart                                 clears, advanced at the end of each core      fill, then a miss on the same slot);
                                                                 reset                                         ``make epoch-check`` (power-up
                                                                                                               epochs 0x00, 0x7F, 0xFE, 0xFF)
   S4    An asynchronous reset assertion reaches       serious   The synchronizer samples assertion and        ``reset_timing`` (reset asserted at
         synchronous-reset flops and neighbours                  release; every reset and ready gate comes     several phases; minimum length)
         unaligned to the clock                                  from its registered output
   S5    The tile stride is undefined, so the block    serious   The interface specification fixes a stride    model tests; ``vectors`` checks
         and the tile supplier can disagree on                   of 15 pixels, pixel (0, 0) of each tile and   pixels against the stated layout
         pixels                                                  the apron's contents
   ====  ============================================  ========  ============================================  ==================================

3. State of the covers
======================

The covers are the runs of the top-level testbench, the RTL assertions, the
protocol models and the flow runs named above. Every testbench run of
release 1.0 passes on the RTL (Bench 01), and both protocol models pass with
each fix shown necessary by a model with that fix switched off. The runs
that cover R14 are new in release 1.1 and pass on its RTL, and the covers of
R15 to R17 are runs of the netlist change made for that release (ECO 02,
Signoff 08, Release 03, Hand-off 04). The covers of R19 to R23 are the
runs of release 1.2 (Power 01 and 02, Signoff 09 and 10, Release 04,
Hand-off 05). The covers of R24 to R28 and F1 to F3 are the runs of
release 1.3 (Spares 01, Clock tree 01 and 02, Crosstalk 01, Signoff 12,
Release 05, Hand-off 06). F1 is covered in part: the release's tree meets
its target, but the same flow with the spare step off did not (Clock tree
02). The flow covers stand as the table says, and the top's trial global
route still overflows.
