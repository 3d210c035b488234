.. ===========================================================================
.. bank_route_01.rst: first routed bank and its whole signoff run
.. ===========================================================================

=========================================
Bank route 01: clock tree to GDS, signoff
=========================================

The placed bank of Bank placement 04 was taken through the new stages: clock
tree, global route, detailed route, repair on extracted parasitics, fillers,
GDS merge and the timing views at SS, TT and FF, each in a session of its
own. The whole signoff run passed (SIGNOFF PASS, 28 checks passed, 6 not
applicable).

A first tree took the four RAM clock pins off before the tree was built and
hung each on the nearest register leaf afterwards. The nearest leaf drivers
stood 34 to 51 um away, and the RAMs were clocked at 278 ps against 133 ps
at the registers, which needed 2,489 hold buffers on the RAM inputs. Left on
the tree, the RAMs are clocked at 91 ps against 112 ps at FF, so the RAM
pins now stay on the tree (``hang_ram_clocks`` 0).

.. code-block:: text

   CTS-0901  Latency 155.3 - 179.6 ps, skew 24.3 ps, largest slew at a register 59.2 ps
   RCX-0911  Round 1 kept: setup slack 23.170, total 0.000, hold slack 12.394
   SIGNOFF PASS bev_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the figures of the routed bank.

.. table:: Bank route 01

   ================================  ==================================
   Figure                            Value
   ================================  ==================================
   Worst setup slack, signoff        +28.4 ps
   Worst hold slack, signoff         +12.3 ps
   Worst setup slack, flow, SS       +23.3 ps
   Worst hold slack, flow, FF        +12.4 ps
   Router violations                 0
   Hold buffers                      1,441
   Clock latency at SS               155 to 180 ps
   Die area                          14,206.8 um2
   Core area                         13,695.9 um2
   Cell area                         2,041.0 um2
   Wire length                       118,483 um
   Power (workload, TT)              36.1 mW
   ================================  ==================================

The 1,441 hold buffers serve mostly the scan hops and the RAM inputs with
their 50 ps of hold. The run read the functional mode, whose hold checks take
in the scan inputs through the scan flop's unconditioned hold arc on SI.
The routed abstract is byte for byte the placed one that the top was laid
out with (``bev_bank_routed.lef``). The run's 10 ps hold margin was kept for
the flat reading at the top.
