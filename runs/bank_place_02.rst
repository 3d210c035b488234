.. ===========================================================================
.. bank_place_02.rst: bank placement with functional-mode repair
.. ===========================================================================

==========================================================
Bank placement 02: functional-mode repair and port buffers
==========================================================

The bank was placed again on the netlist of 11,511 cells after four
changes to the flow. Every port now gets a buffer of its own before
repair, so that an output drives the top's M7 wire from a BUFx3 rather
than from its register's inverter. Setup is repaired and reported in the
functional mode of the constraints, since the layout mode timed the scan
enable's tree at 943 ps. Repair may take SLVT logic cells but no RVT cell
and no SLVT flop, as synthesis does. Each scan chain now runs north
through one half of its slab and back south through the other, so that
its last flop lies near the south-edge scan ports.

The following table compares the two runs.

================================  ==============  ==============
Figure                            Run 01          Run 02
================================  ==============  ==============
Cells of the netlist              11,407          11,511
Worst setup slack at SS           +49.7 ps        +21.3 ps
Worst slack on global routes      +52.8 ps        +23.7 ps
Global-route overflow             0               0
Utilization                       55.65%          55.28%
SLVT share                        7.3%            15.2%
Ports with their own buffer       none            all 568
================================  ==============  ==============

The slack fell with the netlist, whose blend adders are deeper, and not
with the flow: run 01's flow gave +19.4 ps on the new netlist. The worst
path still runs through a weight product's carry chain into the product
register. The floorplan check passed every item. Hold was not judged, and
the port buffers are sized for the 10 fF load of the bank's constraints,
while the top drives them into up to 300 um of M7.
