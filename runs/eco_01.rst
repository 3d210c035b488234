.. ===========================================================================
.. eco_01.rst: first ECO of the top, hold padding from sign-off reports
.. ===========================================================================

===========================================
ECO 01: hold padding of the top's scan path
===========================================

1. Input
========

The ECO stage planned its changes from the timing and electrical reports
of the top's whole sign-off run Signoff 04 (both modes, SS, TT and FF, ten
paths each), on the layout of Top route 05 rebuilt at commit 95324d0. No
path missed. The plan takes every endpoint under the ECO's hold margin of
10 ps, which is the bank's repair margin, and every endpoint or pin under
the setup margin of 0 or over a limit. Only hold endpoints qualified:

.. code-block:: text

   eco: read the reports of 6 modes and corners in build/signoff/bev_gather
   eco: hold 7.8 ps at u_lane[0].u_proj.u_recip.payload[0][12]$_DFF_P_/SI, 1 cells
   eco: hold 7.5 ps at u_ring.gen_shadow_camera[5].gen_entry[1].u_matrix.q[9]$_DFF_P_/SI, 1 cells
   eco: hold 8.1 ps at u_ring.op_q[0]$_DFFE_PP_/D, 1 cells
   eco: 10 changes planned, 10 in flow/top/eco_changes.tcl

Nine endpoints are scan inputs fed by the previous flop of a chain, and one
is a ring register's data input. Each got one ``BUFx2_ASAP7_75t_L`` ahead of
the pin. The planned list is committed as ``flow/top/eco_changes.tcl``, so a
rebuild applies the same ten changes. The bank had no endpoint under the
margins, and its list holds no change.

2. Run
======

The stage removed the fillers, inserted the ten buffers, legalized them
with every other cell locked, destroyed the wires of the ten split nets,
and routed them incrementally. The first pass of the detailed route left 51
violations, and the next passes cleared them. The stage took 37 s at 8
threads. The following table gives the figures before and after, from the
flow's extraction and from the sign-off command (``--only
slack,electrical`` on a copy of the build).

.. table:: Top before and after ECO 01

   ==================================  ===========  ===========
   Figure                              Before       After
   ==================================  ===========  ===========
   Setup slack at SS, flow             +24.8 ps     +24.8 ps
   Hold slack at FF, flow              +7.8 ps      +8.9 ps
   Setup slack at SS, sign-off         +31.2 ps     +31.2 ps
   Hold slack at FF, sign-off          +7.5 ps      +8.6 ps
   Slew and capacitance, sign-off      0 pins over  0 pins over
   Router violations                   0            0
   ==================================  ===========  ===========

The worst hold endpoint after the ECO is
``u_xbar.fill_data_q[181]/SI`` at +8.6 ps, which was not among the ten
paths of any report. A second round from the new reports would pad the next
ten. The layout's other checks were not rerun by this record; the whole
sign-off run of the release judges the ECO's layout.
