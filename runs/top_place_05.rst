.. ===========================================================================
.. top_place_05.rst: repeater channel for the upper banks' wires
.. ===========================================================================

=================================================
Top placement 05: repeater channel, straight runs
=================================================

Top route 01 and the first whole sign-off run left the top open on slew:
283 pins over the 320 ps limit at SS, worst 738 ps at a return register of
``u_bank0``. The report lines:

.. code-block:: text

   slew/func/SS  283 pins over; worst u_xbar.ret_data_q[201]$_DFF_P_/D 0.7379 ns (at most 0.32),
                 u_bank0/req_pixel_y[3] 0.6122 ns (at most 0.3198)

Of the 283, 99 were ``u_bank0``'s input pins, 11 ``u_bank1``'s and the
rest the loads of ``u_bank0``'s outputs. ``u_bank0``'s nets ran 265 um on
M7 from the strip with one driver: the extracted net of
``u_bank0/req_pixel_y[3]`` had 76 fF and 4.0 kOhm. Repair could not help,
since no row lay on the way.

Changes
=======

* The channel between ``u_bank2`` and ``u_bank1`` is now 8.1 um high (the
  one below ``u_bank0`` stays 5.4 um). Between the two banks' 2.16 um
  halos it keeps 14 rows, the repeater band, 113.4 um wide. Its rows end
  at ``u_bank2``'s east edge, where the closed strip begins: in a first
  try they reached 3.6 um into it, and cells there gave an overflow of 302.
* The M6 straps are offset so that one pair runs through the band; the
  near banks' grid keeps the straps off their halos only, so M5 straps
  reach the band's rails.
* After global placement (``flow/top/repeaters.tcl``), every long wire
  runs straight up from a buffer at the strip end, under its pin, to a
  repeater in the band or to the pin. Outputs of ``u_bank0`` and
  ``u_bank1`` get a repeater in the band and a buffer at the strip end;
  inputs of ``u_bank0`` get both the other way; inputs of ``u_bank1`` a
  buffer at the strip end. These 1,839 cells (BUFx6f) and the long
  segments between them are kept from repair. The band is a fence that
  holds only the repeaters and its taps. The clock pin of ``u_bank0`` gets
  a BUFx12f in the band once the tree is built.
* The west tile ports end a halo below ``u_bank2``: the pin
  ``tile_fill_data[84]`` at y 74.5 um stood against the closed strip and
  broke M5 and M6 spacing in the sign-off run.
* In func mode the setup of the core scan inputs and outputs is no longer
  timed (hold is): with ``scan_en`` at 0 no scan input reaches a register.
  The banks' ``scan_in`` pins, whose timing view cannot see that, had been
  the func mode's worst path (-19.6 ps). The top netlist was synthesized
  again with this constraint: 10,454.5 um2 of top cells against 10,564.6,
  and a west strip of 71.28 um against 73.44.

Tries
=====

Each try placed the top from the floorplan (about 5 minutes at 8 threads)
and ended with the trial global route of the placed report.

.. table:: Placements of this run

   =====================================================  ========  ==============
   Try                                                    Overflow  Slack on
                                                                    global routes
   =====================================================  ========  ==============
   Band to 118.2 um, repeaters for u_bank0, soft          302       +46.0 ps
   blockage after them
   Band to u_bank2's edge, soft blockage                  123       -135.1 ps
   Band fenced                                            619       -236.6 ps
   Fenced, u_bank1's outputs repeated, long segments      97        +44.1 ps
   kept, drivers at the logic
   Fenced, all long segments straight from the strip      7         +31.4 ps
   end (this run)
   =====================================================  ========  ==============

With the soft blockage, repair put buffers of ``u_bank1``'s nets into the
band, so that a request ran from the strip to the band, back to the strip
and up again. With the fence, repair buffered the same 135 um nets for
length, and the legalizer put those buffers at x 119 to 125 um, below
``u_bank3``, from where the wires went round ``u_bank2``'s south-east
corner. Kept long segments ended that, but drivers left at the request
logic, which lies by ``u_bank3``'s pins, still took the wires round that
corner (92 slew misses on global routes). Buffers at the strip end, under
their pins, leave only short wires there for repair.

Results
=======

.. table:: Top placements 04 and 05

   =====================================  ===========  ===========
   Figure                                 Run 04       Run 05
   =====================================  ===========  ===========
   Global-route overflow                  18           7
   Worst setup slack at SS, placed        -4.2 ps      +44.8 ps
   Worst slack on global routes           -6.9 ps      +31.4 ps
   Slew misses on a trial route by hand   not run      2 (382 ps)
   Cells, taps included                   77,133       78,087
   Cell area                              12,286.1     12,453.0
                                          um2          um2
   Utilization                            54.74%       54.86%
   Die, bounding box                      233.82 x     233.82 x
                                          464.40 um    464.94 um
   SLVT share                             4.9%         5.9%
   Longest scan chain                     958          958
   =====================================  ===========  ===========

The two slew misses are inputs of band repeaters whose strip-end buffer
was legalized a few microns aside. The floorplan check passes.
