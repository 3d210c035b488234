.. ===========================================================================
.. power_01.rst: power and area of release 1.1 by group
.. ===========================================================================

=================================================
Power 01: where release 1.1 spends power and area
=================================================

1. Runs
=======

Power 01 splits the power and area of each level of release 1.1 by
group, before any change of release 1.2. It reads two layouts of the 1.1
RTL.

.. table:: Layouts of Power 01

   ============  ==========================================  ===============================
   Layout        Source                                      Sign-off
   ============  ==========================================  ===============================
   released      Release 03 build of commit 7b787db: the     Release 03: bank PASS, top PASS
                 bank from its RTL, the top as 1.0.1's
                 routed netlist with the logic patch
   scratch       commit d4c4a02 (the 1.1 RTL, the top laid   Signoff 09: top PASS (29) with
                 out from its netlist), top rebuilt, bank    ``--record`` in its own
                 identical to the released one by checksum   checkout, bank PASS (29)
   ============  ==========================================  ===============================

The bank of both layouts is the same routed bank, so its tables have one
column. The scratch top's outline was derived from its netlist's cells and
came out one row pair taller than 1.1's (233.82 x 466.56 um), and its pin
placer moved most pins; release 1.2 keeps 1.1's outline and pin table. Release 1.2's changes are judged against the scratch layout and its
targets against the released one.

For each layout the sign-off run gave the power check over the whole
workload. ``signoff run ... --only power -D window=stream`` gave it again
over the workload's stream of resident two-camera cells alone, from
3,594.545 to 5,560.700 ns of 7,620.212 ns (``make power-window``). The bench
has no random choice, so a design equal at its ports streams in the same
cycles. ``scripts/power_paths.tcl`` timed the hold buffers at FF and every
cell at SS on the flow's extraction, and ``scripts/power_breakdown.py``
joined both with the power check's per-instance table (``make
power-stream power-paths power-breakdown``). Logic power is the level's
figure less its RAMs' estimates (4 x 5 mW in the bank), and at the top also
less the four banks' own figure (36.17 mW each, as the top's power check
counts them in either window) and the park RAMs' (4 x 3 mW). The "RAM
Liberty part" is what the RAMs' timing views add on their clock pins, and
it stays inside logic power by that definition.

2. Bank
=======

The following tables give the bank's power by part, its cells, area and
stream power by group, and its hold buffers by cause.

.. table:: Power of bev_bank by part

   ================  ============  ==========
   Part, mW          1.1 workload  1.1 stream
   ================  ============  ==========
   total             36.17         42.20
   logic             16.17         22.20
   RAM Liberty part  12.05         12.35
   clock             0.47          0.81
   sequential        1.27          2.96
   combinational     2.39          6.09
   macro             32.05         32.35
   internal          13.47         16.09
   switching         2.17          5.58
   leakage           0.54          0.54
   ================  ============  ==========

.. table:: Cells, area and stream power of bev_bank by group

   =====================  =========  =======  =============  ==========
   Group                  1.1 cells  1.1 um2  1.1 stream mW  1.1 L/SL %
   =====================  =========  =======  =============  ==========
   clock tree buffers     50         10.7     0.762          100/0
   clock gates            3          2.1      0.050          0/100
   registers              1583       581.1    2.955          100/0
   hold buffers           1991       173.0    0.109          100/0
   setup repair buffers   608        53.7     0.648          82/18
   slew and load buffers  3          0.3      0.001          100/0
   repeaters              0          0.0      0.000          -
   port buffers           565        49.6     1.399          100/0
   combinational          10059      1223.3   3.928          91/9
   macros                 4          0.0      12.350         -
   standard cells         14862      2093.9   9.852
   =====================  =========  =======  =============  ==========

.. table:: Registers and combinational logic of bev_bank by unit

   =========================  =========  =======  =============
   Group and unit             1.1 cells  1.1 um2  1.1 stream mW
   =========================  =========  =======  =============
   combinational, ret         3477       415.7    1.296
   combinational, s1          276        16.5     0.017
   combinational, s2          19         0.8      0.003
   combinational, s3          1057       121.4    0.360
   combinational, s4          5224       668.6    2.253
   combinational, u_gate_ret  1          0.0      0.000
   combinational, u_gate_s3   1          0.0      0.000
   combinational, u_gate_s4   1          0.0      0.000
   combinational, u_ram1      2          0.1      0.000
   combinational, u_ram2      1          0.1      0.000
   registers, ret             262        95.5     0.469
   registers, s1              295        107.5    0.412
   registers, s2              20         7.3      0.038
   registers, s3              530        196.7    1.044
   registers, s4              476        174.0    0.992
   =========================  =========  =======  =============

.. table:: Hold buffers of bev_bank by cause

   ==============================================  ====
   Hold buffers by cause                           1.1
   ==============================================  ====
   RAM inputs, beyond the margin                   1
   input ports (-min), beyond the margin           2
   input ports (-min), needed                      1007
   input ports (-min), within the repair margin    22
   register to register, beyond the margin         89
   register to register, needed                    344
   register to register, within the repair margin  221
   scan hops, beyond the margin                    151
   scan hops, needed                               52
   scan hops, within the repair margin             102
   all                                             1991
   ==============================================  ====

.. table:: Ungated registers of bev_bank that change in under 1% of cycles

   ======================  =============  ======
   Unit and register form  1.1 registers  1.1 mW
   ======================  =============  ======
   s1 plain                8              0.010
   s2 plain                2              0.003
   ======================  =============  ======

.. table:: Cells of bev_bank that repair upsized, by setup slack

   =======================  ===
   Cells upsized by repair  1.1
   =======================  ===
   100 ps or less           228
   over 100 ps              232
   =======================  ===


3. Top
======

The following tables give the same for the top, the released layout beside
the layout from scratch.

.. table:: Power of bev_gather by part

   ================  =================  ===============  ================  ==============
   Part, mW          released workload  released stream  scratch workload  scratch stream
   ================  =================  ===============  ================  ==============
   total             200.57             216.71           200.84            216.85
   logic             43.87              60.01            44.14             60.15
   RAM Liberty part  23.34              23.34            23.34             23.34
   clock             4.61               6.75             4.93              7.02
   sequential        9.29               16.02            9.22              15.94
   combinational     6.65               13.91            6.66              13.85
   macro             180.03             180.03           180.03            180.03
   internal          35.73              45.60            35.98             45.80
   switching         7.45               13.72            7.47              13.66
   leakage           0.69               0.70             0.69              0.70
   ================  =================  ===============  ================  ==============

.. table:: Cells, area and stream power of bev_gather by group

   =====================  ==============  ============  ==================  ===============  =============  ===========  =================  ==============
   Group                  released cells  released um2  released stream mW  released L/SL %  scratch cells  scratch um2  scratch stream mW  scratch L/SL %
   =====================  ==============  ============  ==================  ===============  =============  ===========  =================  ==============
   clock tree buffers     509             122.1         6.169               100/0            581            136.3        6.467              100/0
   clock gates            134             90.6          0.581               7/93             134            90.4         0.554              15/85
   registers              14761           5393.2        16.017              100/0            14761          5391.9       15.942             100/0
   hold buffers           8611            693.0         0.632               100/0            9068           730.3        0.641              100/0
   setup repair buffers   4008            352.3         0.870               83/17            4670           410.4        0.944              83/17
   slew and load buffers  7767            623.0         2.536               96/4             7419           602.3        2.407              96/4
   repeaters              1889            486.8         2.398               100/0            1862           484.4        2.342              100/0
   port buffers           553             40.3          0.034               97/3             548            40.3         0.034              97/3
   combinational          53420           6117.8        7.439               95/5             54140          6171.1       7.487              95/5
   macros                 8               0.0           23.336              -                8              0.0          23.336             -
   standard cells         91652           13919.1       36.676                               93183          14057.4      36.817
   =====================  ==============  ============  ==================  ===============  =============  ===========  =================  ==============

.. table:: Registers and combinational logic of bev_gather by unit

   ===========================  ==============  ============  ==================  =============  ===========  =================
   Group and unit               released cells  released um2  released stream mW  scratch cells  scratch um2  scratch stream mW
   ===========================  ==============  ============  ==================  =============  ===========  =================
   combinational, (level)       1               0.0           0.000               1              0.0          0.000
   combinational, bank          0               0.0           0.000               3              0.3          0.000
   combinational, u_accum       15881           1975.3        4.057               16325          2006.0       4.029
   combinational, u_core_reset  1               0.0           0.000               1              0.0          0.000
   combinational, u_fill        499             50.3          0.001               618            52.8         0.001
   combinational, u_front       677             71.1          0.051               654            70.8         0.045
   combinational, u_lane        26456           3132.1        3.032               26904          3170.1       3.116
   combinational, u_park        2292            186.3         0.050               2118           178.4        0.063
   combinational, u_residue     94              12.1          0.033               94             12.2         0.030
   combinational, u_ring        2700            213.7         0.003               2477           196.3        0.002
   combinational, u_ring_reset  1               0.0           0.000               1              0.0          0.000
   combinational, u_tile_dir    3509            373.8         0.126               3704           380.1        0.139
   combinational, u_xbar        1309            102.9         0.086               1240           104.1        0.061
   registers, (level)           4               1.5           0.005               0              0.0          0.000
   registers, bank              0               0.0           0.000               4              1.5          0.005
   registers, u_accum           3949            1443.9        3.210               3949           1442.8       3.205
   registers, u_core_reset      2               0.8           0.003               2              0.8          0.003
   registers, u_fill            558             203.4         0.747               558            203.4        0.743
   registers, u_front           159             58.0          0.245               159            58.0         0.244
   registers, u_lane            4792            1753.8        7.531               4792           1753.2       7.499
   registers, u_park            393             143.4         0.530               393            143.3        0.525
   registers, u_residue         5               1.8           0.010               5              1.8          0.010
   registers, u_ring            2649            965.7         0.028               2649           965.6        0.028
   registers, u_ring_reset      2               0.7           0.001               2              0.7          0.001
   registers, u_tile_dir        753             274.7         1.098               753            275.1        1.083
   registers, u_xbar            1495            545.5         2.608               1495           545.8        2.597
   ===========================  ==============  ============  ==================  =============  ===========  =================

.. table:: Hold buffers of bev_gather by cause

   ==============================================  ========  =======
   Hold buffers by cause                           released  scratch
   ==============================================  ========  =======
   RAM inputs, beyond the margin                   1         1
   RAM inputs, needed                              4         0
   RAM inputs, within the repair margin            6         0
   input ports (-min), beyond the margin           52        99
   input ports (-min), needed                      697       1029
   input ports (-min), within the repair margin    25        14
   register to register, beyond the margin         1167      1342
   register to register, needed                    554       533
   register to register, within the repair margin  114       176
   scan hops, beyond the margin                    4059      3994
   scan hops, needed                               704       633
   scan hops, within the repair margin             1228      1247
   all                                             8611      9068
   ==============================================  ========  =======

.. table:: Ungated registers of bev_gather that change in under 1% of cycles

   ======================  ==================  ===========  =================  ==========
   Unit and register form  released registers  released mW  scratch registers  scratch mW
   ======================  ==================  ===========  =================  ==========
   (level) plain           4                   0.005        0                  0.000
   bank plain              0                   0.000        4                  0.005
   u_accum enable          52                  0.069        52                 0.067
   u_accum plain           77                  0.108        77                 0.104
   u_core_reset plain      2                   0.003        2                  0.003
   u_fill enable           17                  0.022        17                 0.022
   u_fill plain            19                  0.025        19                 0.025
   u_front enable          129                 0.170        129                0.168
   u_lane enable           30                  0.037        30                 0.037
   u_lane plain            48                  0.061        48                 0.060
   u_park enable           217                 0.284        217                0.283
   u_park plain            172                 0.232        172                0.229
   u_residue plain         1                   0.001        1                  0.001
   u_ring enable           50                  0.015        50                 0.015
   u_ring plain            4                   0.003        4                  0.003
   u_ring_reset plain      2                   0.001        2                  0.001
   u_tile_dir enable       519                 0.682        519                0.679
   u_tile_dir plain        93                  0.123        93                 0.123
   u_xbar enable           11                  0.014        11                 0.014
   u_xbar plain            34                  0.044        34                 0.044
   ======================  ==================  ===========  =================  ==========

.. table:: Cells of bev_gather that repair upsized, by setup slack

   =======================  ========  =======
   Cells upsized by repair  released  scratch
   =======================  ========  =======
   100 ps or less           0         620
   over 100 ps              32        998
   =======================  ========  =======


4. Findings
===========

The following table lists the lines that release 1.2 answers, each with
the figure that calls for it.

.. table:: Lines of Power 01 and what answers them

   ====  ===========================================  ===================================  ==========================================
   Line  Finding                                      Figure                               Answer in release 1.2
   ====  ===========================================  ===================================  ==========================================
   P1    Every RAM clock pin is charged on every      bank 12.35 of 22.20 mW stream        each RAM clock gated by its own enable
         edge, enabled or not. A pixel RAM is         logic power, top 23.34 of 60.15      (RTL, proven equal to 1.1)
         enabled in 75.6% of the stream's cycles,     (scratch)
         a park RAM almost never
   P2    Hold buffers that the routed layout does     top 5,436 of 9,068 (scratch),        hold repaired on global routes and
         not need even with the margin: laid on       bank 243 of 1,991                    routed wires only, without padding ends
         placement estimates (99th percentile 46                                           that meet the margin
         ps off the routed slack) and padded past
         the margin
   P3    Buffers for sharper edges on nets into and   top 7,419 cells, 602.3 um2,          the router's crosstalk cures off
         over the banks, which no limit asks for      2.41 mW stream (scratch)
   ====  ===========================================  ===================================  ==========================================

The other lines were read and left. The 1,481 ungated registers of the top
that change in under 1% of cycles draw about 1.9 mW of internal power over
the whole workload, 1.3 mW of it in registers with an enable, mostly the
tile directory's tags; a gate of their own would save part of that against
a deeper tree, under a tenth of P1's saving. Cells are all LVT but the
clock gates and a few percent of logic at SLVT, and leakage is 0.54 mW in
the bank and 0.70 mW at the top, so a threshold swap saves little power
and no area. Of the cells that repair upsized, 232 in the bank and 998 at
the top (scratch) lie on paths with over 100 ps of setup slack, a drive
step each.

5. Not measured
===============

Glitch power is left out, since the power check simulates without cell
delays. The RAM figures, on which P1 rests, are estimates. The hold causes
take the slack at a chain's last buffer less the chain's delay as the
slack without the chain, which leaves out the load the chain takes off its
driver.
