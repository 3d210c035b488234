.. ===========================================================================
.. signoff_02.rst: whole signoff run of the top on Top route 02
.. ===========================================================================

==========================================
Signoff 02: whole run of the routed top
==========================================

The top was run whole on the second pass of Top route 02 with ``-j 4``.
An earlier whole run on the first pass was stopped once the second pass
stood; its findings are in Top route 02. The bank was not run again: its
layout, views and sign-off are those of Bank route 01 and Signoff 01.

.. code-block:: text

   SIGNOFF FAIL bev_gather (not signed off): 26 passed; failed: record; open: size, ir, electrical
   fail slew/func/SS: 3 pins over; worst strip_u_bank1_7308071/A 0.3902 ns (at most 0.32), u_bank1/req_tag[0] 0.3266 ns
   fail drop/VDD: 2.1229 % (at most 2), 14.9 mV at u_park.g_ram[2].u_ram.u_macro (228.56, 18.048)
   fail cells: 67841 cells (at most 51000), buffers and ties aside; 34000 planned
   fail exceptions: 14, recorded as 12 (within 0.02)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

The following table sets the figures of this run against Signoff 01.

.. table:: Signoff 01 and 02 figures, bev_gather

   ========================  ==============  ==============
   Figure                    Signoff 01      Signoff 02
   ========================  ==============  ==============
   Setup slack               -19.6 ps        +28.4 ps
   Hold slack                +7.6 ps         +5.7 ps
   Slew misses at SS         283 pins        3 pins
   VDD drop                  not recorded    2.12%
   Power                     199.7 mW        201.4 mW
   Die area (bounding box)   108,590 um2     108,712 um2
   Wire length               811,700 um      854,251 um
   Logic cells (size check)  69,395          67,841
   Exceptions                12              14
   Cycles per cell           8               8
   ========================  ==============  ==============

The run took about 97 minutes. Slack, routing, rtl and drc pass (the deck ran on
226 of the die's 1,128 windows, as the command draws them). Electrical stays open on 3 pins (from
283), IR drop opens at 2.12% on VDD, and size stays open. The pending list
names each with its cause.

The check ``record`` failed because ``runs/signoff.csv`` still held the
figures of Signoff 01: the two new func-mode exceptions on the scan ports
widened what the exceptions cover (12 to 14, 7,054 to 7,114 endpoints),
and slack, cells, area and wire moved. The top's rows of that file now
hold this run's figures, taken from its report; with them the same layout
reads SIGNOFF OPEN on size, ir and electrical. That reading was not run.
