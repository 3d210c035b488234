.. ===========================================================================
.. handoff_02.rst: hand-off views from the clean checkout
.. ===========================================================================

==========================================
Hand-off 02: views of the released layouts
==========================================

``make handoff`` ran on the build of Signoff 05, in a clean checkout of
commit de9bcb7, which differs from 0bc103a only in documents and records.
It wrote the top's timing views and both levels' constraints by mode, the
flat timing and the hierarchy clock report, and took 7 min 26 s. The same
target on the working build, laid out separately from the same scripts,
gave the same files: every checksum equal, and each
GDS equal by KLayout's layout comparison.

The hand-off folder holds, for each level, GDS, routed abstract, Liberty at
SS, TT and FF, routed netlist, SPEF, ``func`` and ``shift`` constraints and
the pin table, and beside them ``flat_timing.txt``, ``hierarchy_clock.txt``
and ``SHA256SUMS``.

.. code-block:: text

   flat slow setup 24.3 ps, hold 21.4 ps, total negative 0.0 ps
   flat fast setup 208.1 ps, hold 8.9 ps, total negative 0.0 ps
   hierarchy slow setup: worst 110.2 ps over 4 groups in 4 banks
   hierarchy fast hold: worst 21.9 ps over 4 groups in 4 banks

The hierarchy clock report shows ``u_bank0``'s registers clocked 140 to 166
ps (SS) ahead of their partners at the top, against 46 ps at most for the
other banks. Every bank port group still meets its budget in flat timing
in all four placements. The integration notes, section 11, give the table
and the cause.
