.. ===========================================================================
.. power_02.rst: power and area of release 1.2 by group, beside Power 01
.. ===========================================================================

====================================================
Power 02: release 1.2's power and area beside 1.1's
====================================================

1. Runs
=======

Power 02 repeats Power 01 on the layouts of release 1.2, the build of
Signoff 10 and Release 04 (commit aad7f96). The whole workload's figures
are the release run's power check, and ``signoff run ... --only power -D
window=stream`` gave the cell stream's, in the same cycles as in Power 01
(3,594.545 to 5,560.700 ns). The hold and setup tables come from
``scripts/power_paths.tcl`` on the flow's extraction of the same layouts.
The tables set 1.2 beside the released 1.1 and, at the top, beside the 1.1
RTL laid out from scratch (Signoff 09), against which each change is
judged.

2. Changes and what they saved
==============================

Three changes of release 1.2 answer the lines of Power 01. The following
table gives each with its saving against the layout from scratch.

.. table:: Changes of release 1.2

   ====  =========================================  ==========================================  ==========================================
   Line  Change                                     Bank (1.1 to 1.2)                           Top (scratch to 1.2)
   ====  =========================================  ==========================================  ==========================================
   P1    each RAM clock gated by its own enable in  RAM Liberty part 12.35 to 9.57 mW over the  RAM Liberty part 23.34 to 0.52 mW over the
         its wrapper, ``test_mode`` opening the     stream, 12.05 to 3.72 mW over the           stream, 23.34 to 0.63 mW over the workload;
         gate; proven equal to 1.1's RTL            workload; 4 clock gates, 2.8 um2            8 clock gates, 5.2 um2
   P2    hold repaired on global routes and routed  hold buffers 1,991 to 1,665, 173.0 to       hold buffers 9,068 to 4,223, 730.3 to
         wires only, no padding past the margin;    143.6 um2                                   339.0 um2
         margins kept at 10 ps (bank) and 5 ps
         (top)
   P3    the router's crosstalk cures off           no change (3 buffers to 1)                  limit buffers 7,419 to 138, 602.3 to
                                                                                                14.0 um2, 2.41 to 0.33 mW over the stream
   ====  =========================================  ==========================================  ==========================================

P1 carries almost all of the power saving, and it rests on the RAMs'
estimated views, which charge every clock edge at a RAM's clock pin: a
pixel RAM is enabled in about 77% of the stream's cycles and a park RAM
almost never. The standard cells of the top draw 35.94 mW over the stream
against 36.82 mW from scratch and 36.68 mW released. P2 and P3 take 979.6
um2 of buffers out of the top and 29.4 um2 out of the bank, but the top's
clock tree grew from 581 to 861 buffers (136.3 to 169.5 um2, 6.47 to 6.70
mW over the stream) and its setup repair buffers from 4,670 to 4,854. The
tree builder made 681 leaves, most driving 7 to 24 registers, where a trial
of the same flow on the 1.1 netlist made 463 leaves of mostly 21 to 47; the
cause was not traced. The bank's own cells are within 0.1 mW of 1.1's.

3. Targets
==========

The following table holds release 1.2 to the power and area targets,
against released 1.1.

.. table:: Targets of release 1.2

   ===============================  ===============  ===============  ==========================
   Target                           Released 1.1     Release 1.2      Result
   ===============================  ===============  ===============  ==========================
   Bank logic power, stream         22.20 mW         19.41 mW         -12.6%, met (10% asked)
   Top logic power, stream          60.01 mW         36.45 mW         -39.3%, met
   Bank logic power, workload       16.17 mW         7.82 mW          -51.6%
   Top logic power, workload        43.87 mW         20.58 mW         -53.1%
   Bank standard-cell area          2,093.9 um2      2,062.4 um2      -1.5%, met
   Top standard-cell area           13,919.1 um2     13,166.9 um2     -5.4%, met
   Bank hold buffers                1,991            1,665            -326, met
   Top hold buffers                 8,611            4,223            -4,388, met
   ===============================  ===============  ===============  ==========================

4. Bank
=======

The following tables give the bank's power, groups and hold causes, 1.1
beside 1.2.

.. table:: Power of bev_bank by part

   ================  ============  ==========  ============  ==========
   Part, mW          1.1 workload  1.1 stream  1.2 workload  1.2 stream
   ================  ============  ==========  ============  ==========
   total             36.17         42.20       27.82         39.41
   logic             16.17         22.20       7.82          19.41
   RAM Liberty part  12.05         12.35       3.72          9.57
   clock             0.47          0.81        0.48          0.85
   sequential        1.27          2.96        1.26          2.94
   combinational     2.39          6.09        2.35          6.05
   macro             32.05         32.35       23.72         29.57
   internal          13.47         16.09       5.13          13.30
   switching         2.17          5.58        2.14          5.57
   leakage           0.54          0.54        0.54          0.54
   ================  ============  ==========  ============  ==========

.. table:: Cells, area and stream power of bev_bank by group

   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========
   Group                  1.1 cells  1.1 um2  1.1 stream mW  1.1 L/SL %  1.2 cells  1.2 um2  1.2 stream mW  1.2 L/SL %
   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========
   clock tree buffers     50         10.7     0.762          100/0       56         11.0     0.746          100/0
   clock gates            3          2.1      0.050          0/100       7          4.9      0.106          14/86
   registers              1583       581.1    2.955          100/0       1583       580.3    2.935          100/0
   hold buffers           1991       173.0    0.109          100/0       1665       143.6    0.061          100/0
   setup repair buffers   608        53.7     0.648          82/18       554        48.9     0.683          69/31
   slew and load buffers  3          0.3      0.001          100/0       1          0.3      0.000          100/0
   repeaters              0          0.0      0.000          -           0          0.0      0.000          -
   port buffers           565        49.6     1.399          100/0       565        50.5     1.407          100/0
   combinational          10059      1223.3   3.928          91/9        10149      1222.9   3.903          85/15
   macros                 4          0.0      12.350         -           4          0.0      9.571          -
   standard cells         14862      2093.9   9.852                      14580      2062.4   9.840
   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========

.. table:: Registers and combinational logic of bev_bank by unit

   =========================  =========  =======  =============  =========  =======  =============
   Group and unit             1.1 cells  1.1 um2  1.1 stream mW  1.2 cells  1.2 um2  1.2 stream mW
   =========================  =========  =======  =============  =========  =======  =============
   combinational, ret         3477       415.7    1.296          3532       419.8    1.286
   combinational, s1          276        16.5     0.017          263        14.6     0.005
   combinational, s2          19         0.8      0.003          24         1.2      0.003
   combinational, s3          1057       121.4    0.360          1064       121.4    0.352
   combinational, s4          5224       668.6    2.253          5251       664.3    2.249
   combinational, u_gate_ret  1          0.0      0.000          1          0.0      0.000
   combinational, u_gate_s3   1          0.0      0.000          1          0.0      0.000
   combinational, u_gate_s4   1          0.0      0.000          1          0.0      0.000
   combinational, u_ram0      0          0.0      0.000          10         1.2      0.007
   combinational, u_ram1      2          0.1      0.000          0          0.0      0.000
   combinational, u_ram2      1          0.1      0.000          2          0.2      0.000
   registers, ret             262        95.5     0.469          262        95.5     0.469
   registers, s1              295        107.5    0.412          295        107.6    0.411
   registers, s2              20         7.3      0.038          20         7.3      0.036
   registers, s3              530        196.7    1.044          530        195.7    1.026
   registers, s4              476        174.0    0.992          476        174.2    0.993
   =========================  =========  =======  =============  =========  =======  =============

.. table:: Hold buffers of bev_bank by cause

   ==============================================  ====  ====
   Hold buffers by cause                           1.1   1.2
   ==============================================  ====  ====
   RAM inputs, beyond the margin                   1     0
   input ports (-min), beyond the margin           2     0
   input ports (-min), needed                      1007  798
   input ports (-min), within the repair margin    22    0
   register to register, beyond the margin         89    7
   register to register, needed                    344   717
   register to register, within the repair margin  221   24
   scan hops, beyond the margin                    151   15
   scan hops, needed                               52    15
   scan hops, within the repair margin             102   89
   all                                             1991  1665
   ==============================================  ====  ====

.. table:: Ungated registers of bev_bank that change in under 1% of cycles

   ======================  =============  ======  =============  ======
   Unit and register form  1.1 registers  1.1 mW  1.2 registers  1.2 mW
   ======================  =============  ======  =============  ======
   s1 plain                8              0.010   8              0.010
   s2 plain                2              0.003   2              0.003
   ======================  =============  ======  =============  ======

.. table:: Cells of bev_bank that repair upsized, by setup slack

   =======================  ===  ===
   Cells upsized by repair  1.1  1.2
   =======================  ===  ===
   100 ps or less           228  161
   over 100 ps              232  231
   =======================  ===  ===


5. Top
======

The following tables give the same for the top: released 1.1, the 1.1 RTL
from scratch, and 1.2.

.. table:: Power of bev_gather by part

   ================  =================  ===============  ================  ==============  ============  ==========
   Part, mW          released workload  released stream  scratch workload  scratch stream  1.2 workload  1.2 stream
   ================  =================  ===============  ================  ==============  ============  ==========
   total             200.57             216.71           200.84            216.85          143.84        159.72
   logic             43.87              60.01            44.14             60.15           20.58         36.45
   RAM Liberty part  23.34              23.34            23.34             23.34           0.63          0.52
   clock             4.61               6.75             4.93              7.02            4.55          7.17
   sequential        9.29               16.02            9.22              15.94           9.40          16.38
   combinational     6.65               13.91            6.66              13.85           6.00          12.38
   macro             180.03             180.03           180.03            180.03          123.90        123.78
   internal          35.73              45.60            35.98             45.80           12.72         22.48
   switching         7.45               13.72            7.47              13.66           7.17          13.29
   leakage           0.69               0.70             0.69              0.70            0.68          0.68
   ================  =================  ===============  ================  ==============  ============  ==========

.. table:: Cells, area and stream power of bev_gather by group

   =====================  ==============  ============  ==================  ===============  =============  ===========  =================  ==============  =========  =======  =============  ==========
   Group                  released cells  released um2  released stream mW  released L/SL %  scratch cells  scratch um2  scratch stream mW  scratch L/SL %  1.2 cells  1.2 um2  1.2 stream mW  1.2 L/SL %
   =====================  ==============  ============  ==================  ===============  =============  ===========  =================  ==============  =========  =======  =============  ==========
   clock tree buffers     509             122.1         6.169               100/0            581            136.3        6.467              100/0           861        169.5    6.697          100/0
   clock gates            134             90.6          0.581               7/93             134            90.4         0.554              15/85           142        95.6     0.477          12/88
   registers              14761           5393.2        16.017              100/0            14761          5391.9       15.942             100/0           14761      5398.8   16.383         100/0
   hold buffers           8611            693.0         0.632               100/0            9068           730.3        0.641              100/0           4223       339.0    0.251          100/0
   setup repair buffers   4008            352.3         0.870               83/17            4670           410.4        0.944              83/17           4854       442.8    1.472          88/12
   slew and load buffers  7767            623.0         2.536               96/4             7419           602.3        2.407              96/4            138        14.0     0.326          97/3
   repeaters              1889            486.8         2.398               100/0            1862           484.4        2.342              100/0           1839       482.6    2.438          100/0
   port buffers           553             40.3          0.034               97/3             548            40.3         0.034              97/3            549        40.5     0.032          100/0
   combinational          53420           6117.8        7.439               95/5             54140          6171.1       7.487              95/5            54200      6184.1   7.863          95/5
   macros                 8               0.0           23.336              -                8              0.0          23.336             -               8          0.0      0.516          -
   standard cells         91652           13919.1       36.676                               93183          14057.4      36.817                             81567      13166.9  35.937
   =====================  ==============  ============  ==================  ===============  =============  ===========  =================  ==============  =========  =======  =============  ==========

.. table:: Registers and combinational logic of bev_gather by unit

   ===========================  ==============  ============  ==================  =============  ===========  =================  =========  =======  =============
   Group and unit               released cells  released um2  released stream mW  scratch cells  scratch um2  scratch stream mW  1.2 cells  1.2 um2  1.2 stream mW
   ===========================  ==============  ============  ==================  =============  ===========  =================  =========  =======  =============
   combinational, (level)       1               0.0           0.000               1              0.0          0.000              1          0.0      0.000
   combinational, bank          0               0.0           0.000               3              0.3          0.000              3          0.3      0.000
   combinational, u_accum       15881           1975.3        4.057               16325          2006.0       4.029              16052      1992.6   4.188
   combinational, u_core_reset  1               0.0           0.000               1              0.0          0.000              1          0.0      0.000
   combinational, u_fill        499             50.3          0.001               618            52.8         0.001              629        52.5     0.001
   combinational, u_front       677             71.1          0.051               654            70.8         0.045              647        69.0     0.046
   combinational, u_lane        26456           3132.1        3.032               26904          3170.1       3.116              27126      3187.3   3.300
   combinational, u_park        2292            186.3         0.050               2118           178.4        0.063              2125       180.0    0.067
   combinational, u_residue     94              12.1          0.033               94             12.2         0.030              94         12.1     0.031
   combinational, u_ring        2700            213.7         0.003               2477           196.3        0.002              2491       198.5    0.002
   combinational, u_ring_reset  1               0.0           0.000               1              0.0          0.000              1          0.0      0.000
   combinational, u_tile_dir    3509            373.8         0.126               3704           380.1        0.139              3777       389.6    0.146
   combinational, u_xbar        1309            102.9         0.086               1240           104.1        0.061              1253       102.1    0.081
   registers, (level)           4               1.5           0.005               0              0.0          0.000              0          0.0      0.000
   registers, bank              0               0.0           0.000               4              1.5          0.005              4          1.5      0.005
   registers, u_accum           3949            1443.9        3.210               3949           1442.8       3.205              3949       1446.3   3.462
   registers, u_core_reset      2               0.8           0.003               2              0.8          0.003              2          0.8      0.003
   registers, u_fill            558             203.4         0.747               558            203.4        0.743              558        203.4    0.749
   registers, u_front           159             58.0          0.245               159            58.0         0.244              159        58.0     0.245
   registers, u_lane            4792            1753.8        7.531               4792           1753.2       7.499              4792       1755.4   7.561
   registers, u_park            393             143.4         0.530               393            143.3        0.525              393        143.3    0.527
   registers, u_residue         5               1.8           0.010               5              1.8          0.010              5          1.8      0.010
   registers, u_ring            2649            965.7         0.028               2649           965.6        0.028              2649       965.6    0.028
   registers, u_ring_reset      2               0.7           0.001               2              0.7          0.001              2          0.7      0.001
   registers, u_tile_dir        753             274.7         1.098               753            275.1        1.083              753        276.3    1.101
   registers, u_xbar            1495            545.5         2.608               1495           545.8        2.597              1495       545.7    2.691
   ===========================  ==============  ============  ==================  =============  ===========  =================  =========  =======  =============

.. table:: Hold buffers of bev_gather by cause

   ==============================================  ========  =======  ====
   Hold buffers by cause                           released  scratch  1.2
   ==============================================  ========  =======  ====
   RAM inputs, beyond the margin                   1         1        0
   RAM inputs, needed                              4         0        4
   RAM inputs, within the repair margin            6         0        0
   input ports (-min), beyond the margin           52        99       17
   input ports (-min), needed                      697       1029     1034
   input ports (-min), within the repair margin    25        14       25
   register to register, beyond the margin         1167      1342     70
   register to register, needed                    554       533      668
   register to register, within the repair margin  114       176      193
   scan hops, beyond the margin                    4059      3994     768
   scan hops, needed                               704       633      684
   scan hops, within the repair margin             1228      1247     760
   all                                             8611      9068     4223
   ==============================================  ========  =======  ====

.. table:: Ungated registers of bev_gather that change in under 1% of cycles

   ======================  ==================  ===========  =================  ==========  =============  ======
   Unit and register form  released registers  released mW  scratch registers  scratch mW  1.2 registers  1.2 mW
   ======================  ==================  ===========  =================  ==========  =============  ======
   (level) plain           4                   0.005        0                  0.000       0              0.000
   bank plain              0                   0.000        4                  0.005       4              0.005
   u_accum enable          52                  0.069        52                 0.067       52             0.068
   u_accum plain           77                  0.108        77                 0.104       77             0.119
   u_core_reset plain      2                   0.003        2                  0.003       2              0.003
   u_fill enable           17                  0.022        17                 0.022       17             0.022
   u_fill plain            19                  0.025        19                 0.025       19             0.025
   u_front enable          129                 0.170        129                0.168       129            0.170
   u_lane enable           30                  0.037        30                 0.037       30             0.037
   u_lane plain            48                  0.061        48                 0.060       48             0.061
   u_park enable           217                 0.284        217                0.283       217            0.284
   u_park plain            172                 0.232        172                0.229       172            0.229
   u_residue plain         1                   0.001        1                  0.001       1              0.001
   u_ring enable           50                  0.015        50                 0.015       50             0.015
   u_ring plain            4                   0.003        4                  0.003       4              0.003
   u_ring_reset plain      2                   0.001        2                  0.001       2              0.001
   u_tile_dir enable       519                 0.682        519                0.679       519            0.688
   u_tile_dir plain        93                  0.123        93                 0.123       93             0.123
   u_xbar enable           11                  0.014        11                 0.014       11             0.014
   u_xbar plain            34                  0.044        34                 0.044       34             0.044
   ======================  ==================  ===========  =================  ==========  =============  ======

.. table:: Cells of bev_gather that repair upsized, by setup slack

   =======================  ========  =======  ===
   Cells upsized by repair  released  scratch  1.2
   =======================  ========  =======  ===
   100 ps or less           0         620      738
   over 100 ps              32        998      921
   unknown                  0         0        4
   =======================  ========  =======  ===


6. Not measured
===============

The top's clock tree, which grew with the RAM gates, was not traced to a
cause. The 1,481 ungated registers of the top that change in under 1% of
cycles keep their multiplexers, as Power 01 left them. As in Power 01,
glitch power is left out, the RAM figures are estimates, and a hold
chain's cause is read from the slack at its end less its own delay.
