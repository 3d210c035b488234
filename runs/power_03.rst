.. ===========================================================================
.. power_03.rst: power and area of release 1.3 by group, beside release 1.2
.. ===========================================================================

===================================================
Power 03: release 1.3's power and area beside 1.2's
===================================================

1. Runs
=======

Power 03 repeats Power 02 on the layouts of Signoff 12, the record run of
release 1.3 from a clean checkout of cd13909. The whole workload's figures
are that run's power checks. ``make power-stream`` gave the cell stream's,
over the same cycles as in Power 01 and 02 (3,594.545 to 5,560.700 ns),
and ``make power-paths power-breakdown`` the tables by group, on a copy of
the build. The release commit adds ECO 03 to the top (one repeater one
drive up, 15 delay cells, 1.8 um2), so the top's figures are those of the
release less that change. Power 02 gives release 1.2's figures
(``scripts/power_table.py`` sets the two side by side).

2. Against the work order
=========================

Logic power over the cell stream stays within 3% of release 1.2's at
both levels, and the standard-cell area, less the spares' own, within 1%.
The following table gives the figures.

.. table:: Release 1.3 against release 1.2 (Power 02, Power 03)

   ==========================================  ===============  ===============  ========
   Figure                                      Release 1.2      Release 1.3      Change
   ==========================================  ===============  ===============  ========
   Bank logic power, stream                    19.41 mW         19.44 mW         +0.2%
   Top logic power, stream                     36.45 mW         36.28 mW         -0.5%
   Bank standard-cell area, less spares        2,062.4 um2      2,061.3 um2      -0.1%
   Top standard-cell area, less spares         13,166.9 um2     13,080.6 um2     -0.7%
   Bank spares, cells and area                 none             285, 36.8 um2
   Top spares, cells and area                  none             1,493, 194 um2
   Top clock power, stream                     7.17 mW          6.80 mW          -5.2%
   Top clock tree buffers, area                861, 169.5 um2   502, 131.7 um2
   ==========================================  ===============  ===============  ========

The spares draw 0.026 mW in the bank and 0.132 mW at the top over the
stream, nearly all of it the spare flops' clock pins. The top's clock tree
is built of BUFx12f alone since this release (Clock tree 01), which takes
0.45 mW out of its buffers over the stream against 1.2. Its hold buffers
fell from 4,223 to 3,348 and its setup repair buffers rose from 4,854 to
5,115. The bank's figures are within 0.2% of 1.2's in every part but the
setup repair buffers (554 to 611 cells).

3. Tables
=========

The tables below are the output of ``scripts/power_table.py`` on Power
02's and Power 03's breakdowns.

.. table:: Power of bev_bank by part

   ================  ============  ==========  ============  ==========
   Part, mW          1.2 workload  1.2 stream  1.3 workload  1.3 stream
   ================  ============  ==========  ============  ==========
   total             27.82         39.41       27.83         39.44
   logic             7.82          19.41       7.83          19.44
   RAM Liberty part  3.72          9.57        3.72          9.57
   clock             0.48          0.85        0.49          0.84
   sequential        1.26          2.94        1.30          3.00
   combinational     2.35          6.05        2.32          6.03
   macro             23.72         29.57       23.72         29.57
   internal          5.13          13.30       5.16          13.37
   switching         2.14          5.57        2.13          5.52
   leakage           0.54          0.54        0.54          0.54
   ================  ============  ==========  ============  ==========

.. table:: Cells, area and stream power of bev_bank by group

   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========
   Group                  1.2 cells  1.2 um2  1.2 stream mW  1.2 L/SL %  1.3 cells  1.3 um2  1.3 stream mW  1.3 L/SL %
   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========
   clock tree buffers     56         11.0     0.746          100/0       62         10.7     0.733          100/0
   clock gates            7          4.9      0.106          14/86       7          4.9      0.105          14/86
   registers              1583       580.3    2.935          100/0       1583       585.4    2.975          100/0
   hold buffers           1665       143.6    0.061          100/0       1683       139.7    0.055          100/0
   setup repair buffers   554        48.9     0.683          69/31       611        57.8     0.626          68/32
   slew and load buffers  1          0.3      0.000          100/0       9          0.8      0.007          100/0
   repeaters              0          0.0      0.000          -           0          0.0      0.000          -
   port buffers           565        50.5     1.407          100/0       565        49.2     1.406          100/0
   spare cells            0          0.0      0.000          -           285        36.8     0.026          100/0
   combinational          10149      1222.9   3.903          85/15       10049      1212.7   3.933          85/15
   macros                 4          0.0      9.571          -           4          0.0      9.569          -
   standard cells         14580      2062.4   9.840                      14854      2098.1   9.866
   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========

.. table:: Power of bev_gather by part

   ================  ============  ==========  ============  ==========
   Part, mW          1.2 workload  1.2 stream  1.3 workload  1.3 stream
   ================  ============  ==========  ============  ==========
   total             143.84        159.72      144.17        159.61
   logic             20.58         36.45       20.84         36.28
   RAM Liberty part  0.63          0.52        0.63          0.52
   clock             4.55          7.17        4.63          6.80
   sequential        9.40          16.38       9.55          16.59
   combinational     6.00          12.38       6.04          12.38
   macro             123.90        123.78      123.96        123.84
   internal          12.72         22.48       12.89         22.27
   switching         7.17          13.29       7.27          13.33
   leakage           0.68          0.68        0.68          0.68
   ================  ============  ==========  ============  ==========

.. table:: Cells, area and stream power of bev_gather by group

   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========
   Group                  1.2 cells  1.2 um2  1.2 stream mW  1.2 L/SL %  1.3 cells  1.3 um2  1.3 stream mW  1.3 L/SL %
   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========
   clock tree buffers     861        169.5    6.697          100/0       502        131.7    6.243          100/0
   clock gates            142        95.6     0.477          12/88       142        96.2     0.559          15/85
   registers              14761      5398.8   16.383         100/0       14761      5400.0   16.454         100/0
   hold buffers           4223       339.0    0.251          100/0       3348       279.8    0.133          100/0
   setup repair buffers   4854       442.8    1.472          88/12       5115       455.4    1.659          87/13
   slew and load buffers  138        14.0     0.326          97/3        111        9.6      0.107          100/0
   repeaters              1839       482.6    2.438          100/0       1839       482.6    2.460          100/0
   port buffers           549        40.5     0.032          100/0       553        40.7     0.035          100/0
   spare cells            0          0.0      0.000          -           1493       194.2    0.132          100/0
   combinational          54200      6184.1   7.863          95/5        54204      6184.6   7.986          95/5
   macros                 8          0.0      0.516          -           8          0.0      0.516          -
   standard cells         81567      13166.9  35.937                     82068      13274.8  35.768
   =====================  =========  =======  =============  ==========  =========  =======  =============  ==========

.. table:: Hold buffers of bev_gather by cause

   ==============================================  ====  ====
   Hold buffers by cause                           1.2   1.3
   ==============================================  ====  ====
   RAM inputs, needed                              4     3
   input ports (-min), beyond the margin           17    22
   input ports (-min), needed                      1034  1120
   input ports (-min), within the repair margin    25    4
   register to register, beyond the margin         70    36
   register to register, needed                    668   483
   register to register, within the repair margin  193   12
   scan hops, beyond the margin                    768   437
   scan hops, needed                               684   398
   scan hops, within the repair margin             760   833
   all                                             4223  3348
   ==============================================  ====  ====

4. Not run
==========

The power of the layout without spares (``make route SPARES=0``, Clock
tree 02) was not measured, so the spares' share of the top's clock power
is not split out here; their own cells draw 0.132 mW. All figures rest on
the RAMs' estimated views.
