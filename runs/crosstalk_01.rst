.. ===========================================================================
.. crosstalk_01.rst: coupling screen of the release 1.2 layouts
.. ===========================================================================

============================================
Crosstalk 01: coupling screen of release 1.2
============================================

1. Run
======

Release 1.2 is routed with the router's crosstalk cures off (Power 02, line
P3), and neither the layout flow nor sign-off analyzes crosstalk. Crosstalk
01 screened the flow's extraction of the release 1.2 layouts, the build of
Signoff 10 and Release 04, read in place. For each level the screen read
the routed parasitics and the routed DEF of the flow's folder
(``final.spef`` and ``final.def``) and wrote its tables to
``build/coupling``. The command for the top was:

.. code-block:: text

   python3 scripts/coupling_screen.py --level bev_gather --run "Crosstalk 01" --out build/coupling \
     --spef <release build>/bev_gather/flow/final.spef --def <release build>/bev_gather/flow/final.def

The following table gives the runs. The make targets ran afterwards on the
same files, named by ``COUPLING_BANK_SPEF`` and its three partners.

.. table:: Runs of Crosstalk 01

   ===============================  =========  ===========  ==============================================
   Run                              Wall time  Memory       Result
   ===============================  =========  ===========  ==============================================
   screen of ``bev_bank``           2.0 s      58 MB        17,560 nets read, 3,115 signal nets ranked
   screen of ``bev_gather``         11.7 s     291 MB       88,904 nets read, 20,187 signal nets ranked
   ``make coupling-screen``         14.5 s                  the same tables, byte for byte
   ``make coupling-screen-fault``   1.1 s                   the bank's SPEF cut inside a net fails, as it
                                                            must
   ===============================  =========  ===========  ==============================================

Two sums check what the screen read. The ground and coupling capacitances
of every net add up to its ``*D_NET`` total within 6.1e-6 (bank) and
6.9e-6 (top) of the total. The routed length summed from the DEF's wiring
is 119,964 um in the bank and 812,933 um at the top, equal layer by layer
to the wire lengths in the release run's reports (Release 04). The
targets printed, among their tables:

.. code-block:: text

   coupling screen bev_bank: 17496 signal nets, 14381 below 1 fF, 3115 ranked
   coupling screen bev_bank: ranked signal nets over 0.3: 1323, 0.5: 558, 0.7: 67
   coupling screen bev_bank: 64 clock nets, 58 ranked, 0 supply nets in the SPEF
   coupling screen bev_gather: 87899 signal nets, 67712 below 1 fF, 20187 ranked
   coupling screen bev_gather: ranked signal nets over 0.3: 8224, 0.5: 2595, 0.7: 657
   coupling screen bev_gather: 1005 clock nets, 950 ranked, 0 supply nets in the SPEF
   coupling screen: build/coupling/fault/bev_bank.spef ends inside *D_NET _09433_, before its *END
   the coupling screen failed the cut SPEF, as it must

2. What the screen measures
===========================

A net's coupled share is the sum of its coupling capacitances over its
total capacitance in the SPEF, which holds the wire capacitance of the
flow's one extraction alone (``PIN_CAP NONE``). The largest
aggressor is the neighbour with the most coupling capacitance to the net,
and its share is that capacitance over the same total. Length and layers
are the sums of the net's wire segments in the DEF, layer by layer. Clock
nets are ranked apart, an aggressor that is a clock net is marked, and
neither SPEF holds a supply net.

A net with less than 1 fF of wire is counted but not ranked. The pins that
it drives are left out of the SPEF, and below 1 fF they are at least half
of its wire (0.48 fF at a NAND2xp5 input, 0.60 fF at an INVx1, at SS), so
a short wire beside one or two neighbours reaches a share near 0.8 that
says nothing about the net. Without the floor, seven of the bank's first
nine ranks are nets of 0.26 to 0.64 fF on 1.1 to 2.9 um of M3, such as
``_03248_`` (0.31 fF, share 0.823, its largest neighbour 0.413).

The screen ranks nets for a closer look. It is no crosstalk analysis and
does not see:

* timing windows, so it cannot tell whether a neighbour switches while the
  victim does, or at all
* noise, the height of a glitch or whether it reaches a register
* the delay and slew that coupling adds or takes away, on setup or hold
  paths
* which way victim and aggressor switch, or how strongly each is driven
* coupling between the levels: the top's M7 wires over a bank and the
  bank's own M6 wires below them lie in neither SPEF, because each level
  is extracted alone and the top sees the bank as its abstract

3. Bank
=======

The following table gives the bank's first 20 signal nets.

.. table:: First 20 signal nets of bev_bank by coupled share (Crosstalk 01)

   ====  =======  ========  =======  =================  =========  =========  =======================================
   Rank  Net      Total fF  Coupled  Largest aggressor  Its share  Length um  Layers, um
   ====  =======  ========  =======  =================  =========  =========  =======================================
   1     net592   8.09      0.794    net597             0.332      33.3       M3 2.0, M4 0.1, M5 31.1, M6 0.1
   2     net591   9.21      0.788    net598             0.386      37.0       M2 0.2, M3 3.3, M4 0.5, M5 33.0
   3     net753   11.55     0.770    net751             0.181      52.9       M2 0.1, M3 0.6, M4 0.5, M5 51.7
   4     _07061_  2.23      0.769    net671             0.325      9.2        M3 2.4, M4 0.1, M5 6.7
   5     net598   13.36     0.768    net591             0.266      59.1       M2 0.2, M3 15.6, M4 0.1, M5 43.2
   6     net736   11.49     0.765    net713             0.169      50.8       M2 0.2, M3 2.0, M5 48.6
   7     net590   9.43      0.760    net584             0.202      38.8       M3 0.8, M4 1.4, M5 36.6
   8     net704   20.69     0.759    net1148            0.146      87.9       M2 0.2, M3 8.5, M4 1.4, M5 77.0, M6 0.8
   9     _01332_  3.68      0.755    net734             0.361      17.9       M2 0.3, M3 17.5, M4 0.2
   10    _01405_  5.81      0.755    net713             0.255      26.5       M2 0.1, M3 0.6, M4 0.3, M5 25.5
   11    net731   15.39     0.753    net728             0.196      65.2       M2 0.2, M3 6.9, M4 0.3, M5 57.5, M6 0.2
   12    net402   5.09      0.752    net1124            0.546      29.5       M2 0.2, M3 29.3
   13    net734   15.05     0.751    net711             0.181      69.9       M2 1.1, M3 41.0, M4 0.5, M5 27.2
   14    net708   13.34     0.749    net704             0.185      62.6       M2 0.1, M3 1.1, M5 61.4
   15    _04588_  3.10      0.749    _01106_            0.444      13.6       M2 0.1, M3 0.6, M4 0.1, M5 12.8
   16    _01745_  13.88     0.748    _01746_            0.385      61.1       M2 0.1, M3 0.7, M4 2.6, M5 8.5, M6 49.2
   17    _13555_  1.49      0.745    net612             0.374      5.7        M2 0.1, M3 0.4, M5 5.1
   18    _01743_  12.35     0.744    _02000_            0.359      57.3       M2 0.5, M3 1.4, M4 2.6, M5 6.0, M6 46.8
   19    _01716_  13.31     0.742    _01715_            0.434      58.4       M2 0.4, M3 2.6, M4 0.3, M5 0.4, M6 54.8
   20    net626   6.77      0.740    net619             0.346      32.9       M2 0.1, M3 3.6, M4 0.5, M5 28.7
   ====  =======  ========  =======  =================  =========  =========  =======================================

Eleven of the twenty are the wires from the input buffers of ``fill_data``
bits at the south-edge pins to their hold buffers (``net592`` from
``fill_data[179]``), 33 to 88 um long and ten of them mostly on M5, the pin
layer, beside one another. They lie on the ``fill_data`` paths, where the
bank's worst sign-off hold slack lies (+3.6 ps, Release 04), and the
``fill_data`` port nets themselves reach 0.562 (``fill_data[78]``, 2.07
fF). Three more are read data of ``u_ram1`` on M6 (``rd_out[4]``, ``[31]``
and ``[33]``), and two are outputs of ``s1_fill_data`` registers that also
carry a scan hop. The largest share to one neighbour is 0.567 (``_01821_``
to ``net259``).

The following table gives the bank's first 10 clock nets. None is over
0.5.

.. table:: First 10 clock nets of bev_bank by coupled share (Crosstalk 01)

   ====  =======================  ========  =======  =================  =========  =========  ==========================================
   Rank  Net                      Total fF  Coupled  Largest aggressor  Its share  Length um  Layers, um
   ====  =======================  ========  =======  =================  =========  =========  ==========================================
   1     clknet_leaf_17_core_clk  13.45     0.499    _01954_            0.299      89.6       M2 0.6, M3 10.1, M4 17.3, M5 22.2, M6 39.4
   2     clknet_1_0__f_core_clk   8.85      0.429    net110             0.191      79.6       M3 0.2, M4 1.2, M5 27.7, M6 50.4
   3     clknet_0_core_clk        12.87     0.373    net1126            0.183      106.2      M2 0.1, M3 0.1, M4 0.2, M5 76.0, M6 29.9
   4     clknet_leaf_5_core_clk   1.57      0.338    net1419            0.338      13.5       M2 2.0, M3 0.2, M4 0.3, M5 0.3, M6 10.7
   5     clknet_leaf_2_core_clk   11.75     0.322    net555             0.062      92.0       M3 0.1, M4 2.1, M5 57.7, M6 32.1
   6     _02097_                  12.92     0.321    net459             0.055      89.6       M2 0.1, M3 0.4, M4 6.0, M5 21.5, M6 61.7
   7     clknet_2_0__f_core_clk   9.30      0.288    _02397_            0.070      75.0       M3 0.1, M4 3.9, M5 58.2, M6 12.7
   8     clknet_leaf_14_core_clk  11.38     0.276    _01971_            0.065      79.1       M2 0.4, M3 7.1, M4 9.5, M5 24.4, M6 37.7
   9     clknet_leaf_3_core_clk   6.00      0.261    _02613_            0.140      52.7       M2 0.1, M3 0.1, M4 10.5, M5 42.0
   10    clknet_leaf_11_core_clk  4.30      0.259    _02421_            0.109      34.2       M2 1.0, M3 15.6, M4 17.6
   ====  =======================  ========  =======  =================  =========  =========  ==========================================

4. Top
======

The following table gives the top's first 20 signal nets.

.. table:: First 20 signal nets of bev_gather by coupled share (Crosstalk 01)

   ====  ============================  ========  =======  ============================  =========  =========  =================================================
   Rank  Net                           Total fF  Coupled  Largest aggressor             Its share  Length um  Layers, um
   ====  ============================  ========  =======  ============================  =========  =========  =================================================
   1     repeater_u_bank0_206_net6713  33.46     0.874    repeater_u_bank0_201_net6703  0.440      135.0      M5 0.9, M6 0.5, M7 133.6
   2     strip_u_bank0_103_net6507     34.69     0.863    strip_u_bank0_98_net6497      0.431      139.3      M3 0.4, M4 0.1, M5 2.6, M6 0.6, M7 135.6
   3     strip_u_bank0_43_net6387      34.43     0.863    strip_u_bank0_44_net6389      0.411      139.9      M3 2.3, M4 0.3, M5 1.2, M6 0.2, M7 135.9
   4     strip_u_bank0_9_net6319       35.15     0.863    strip_u_bank1_567_net7464     0.406      142.2      M2 0.1, M3 0.3, M6 0.5, M7 141.2
   5     strip_u_bank0_98_net6497      35.28     0.862    strip_u_bank0_102_net6505     0.432      141.8      M2 0.1, M4 0.1, M5 0.4, M6 1.2, M7 140.0
   6     strip_u_bank0_108_net6517     34.18     0.862    strip_u_bank1_567_net7541     0.412      139.8      M3 2.6, M4 0.2, M5 9.7, M6 0.1, M7 127.1
   7     strip_u_bank1_567_net7499     35.38     0.861    strip_u_bank1_567_net7500     0.416      145.4      M3 0.8, M5 3.2, M6 0.5, M7 140.8
   8     strip_u_bank0_68_net6437      35.19     0.861    strip_u_bank1_567_net7525     0.405      141.8      M2 0.3, M3 1.2, M5 2.0, M6 0.1, M7 138.3
   9     strip_u_bank1_567_net7513     35.17     0.859    strip_u_bank0_206_net6714     0.407      144.9      M3 1.5, M5 1.6, M7 141.8
   10    strip_u_bank1_634_net7698     35.11     0.859    strip_u_bank0_197_net6696     0.435      142.0      M2 0.1, M3 0.3, M4 0.2, M5 3.7, M6 0.1, M7 137.7
   11    strip_u_bank0_101_net6503     35.16     0.859    strip_u_bank1_567_net7534     0.404      142.4      M2 0.1, M3 1.5, M4 0.1, M5 11.4, M6 0.9, M7 128.4
   12    strip_u_bank0_337_net6976     34.82     0.858    strip_u_bank1_733_net7941     0.428      139.9      M3 0.2, M4 0.3, M5 2.2, M6 0.3, M7 137.0
   13    strip_u_bank0_339_net6980     35.40     0.858    strip_u_bank1_728_net7931     0.428      141.3      M2 0.3, M3 1.2, M4 0.3, M5 1.2, M6 0.5, M7 137.9
   14    strip_u_bank0_62_net6425      35.53     0.858    strip_u_bank1_567_net7495     0.425      142.8      M2 0.1, M3 0.6, M5 3.6, M6 0.2, M7 138.2
   15    strip_u_bank0_61_net6423      34.47     0.858    strip_u_bank0_81_net6463      0.414      139.8      M2 0.1, M3 0.4, M4 0.1, M5 0.9, M6 0.2, M7 138.1
   16    strip_u_bank0_54_net6409      34.73     0.857    strip_u_bank1_567_net7492     0.410      141.2      M3 1.6, M4 0.2, M5 2.0, M6 1.3, M7 136.1
   17    strip_u_bank1_567_net7541     36.03     0.857    strip_u_bank0_108_net6517     0.390      146.5      M3 0.3, M4 1.4, M5 6.0, M6 0.5, M7 138.3
   18    strip_u_bank1_617_net7664     34.87     0.856    strip_u_bank0_239_net6780     0.419      141.1      M2 0.1, M3 0.3, M4 0.1, M5 5.9, M6 0.1, M7 134.7
   19    strip_u_bank0_471_net7243     34.89     0.855    strip_u_bank0_470_net7241     0.427      139.8      M3 0.3, M4 0.1, M5 6.2, M7 133.1
   20    strip_u_bank0_361_net7024     35.00     0.854    strip_u_bank0_378_net7058     0.422      141.0      M4 0.2, M5 0.6, M6 0.2, M7 140.0
   ====  ============================  ========  =======  ============================  =========  =========  =================================================

All twenty are wires of ``u_bank0`` and ``u_bank1`` that run on M7 over
the banks below them (block specification, section 6.2). The ``strip_``
nets join the buffers at the top of the west strip to the repeater channel
or to ``u_bank1``, and the ``repeater_`` nets join the repeater channel to
``u_bank0``. They are 135 to 147 um long and nearly all on M7, and each
couples 0.39 to 0.44 of its capacitance to each of two neighbours. Of the
657 nets over 0.7, 632 lie mostly on M7 and 631 are ``strip_`` or
``repeater_`` nets. The largest share to one neighbour is 0.628
(``repeater_u_bank0_159_net6619``, 23.39 fF on 135.0 um of M7, to
``repeater_u_bank0_157_net6615``). The ``cell_in_data`` port nets, where
the top's worst sign-off hold paths start (+3.7 ps), reach 0.724
(``cell_in_data[27]``, 1.91 fF).

The following table gives the top's first 10 clock nets.

.. table:: First 10 clock nets of bev_gather by coupled share (Crosstalk 01)

   ====  ======================  ========  =======  =========================  =========  =========  ==================================================
   Rank  Net                     Total fF  Coupled  Largest aggressor          Its share  Length um  Layers, um
   ====  ======================  ========  =======  =========================  =========  =========  ==================================================
   1     _016099_                12.50     0.364    _042554_                   0.069      72.0       M2 0.2, M3 0.3, M4 5.6, M5 8.0, M6 33.6, M7 24.3
   2     clknet_leaf_0_core_clk  18.47     0.333    strip_u_bank1_695_net7852  0.327      142.0      M4 0.1, M5 0.3, M6 2.1, M7 139.4
   3     clknet_leaf_3_core_clk  18.96     0.330    strip_u_bank1_695_net7848  0.330      144.9      M5 0.5, M6 0.6, M7 143.8
   4     _016123_                11.49     0.323    _031647_                   0.098      64.6       M2 0.6, M3 3.9, M4 8.6, M5 7.5, M6 22.2, M7 21.8
   5     _016196_                2.96      0.316    net8972                    0.316      23.5       M4 0.6, M5 0.9, M6 22.1
   6     _016102_                12.83     0.291    _018244_                   0.082      73.8       M2 3.0, M3 5.5, M4 11.2, M5 7.2, M6 29.7, M7 17.2
   7     _016076_                13.26     0.286    net6037                    0.057      78.5       M2 0.3, M3 6.3, M4 9.5, M5 6.1, M6 27.7, M7 28.5
   8     _016133_                13.74     0.280    _016186_ (clock)           0.049      83.2       M2 4.6, M3 5.1, M4 18.3, M5 3.9, M6 15.9, M7 35.3
   9     _016098_                12.56     0.273    net4587                    0.045      71.8       M2 0.2, M3 0.2, M4 14.2, M5 17.2, M6 26.1, M7 13.8
   10    clknet_leaf_4__016190_  2.56      0.269    _031768_                   0.126      17.7       M2 0.5, M3 0.2, M4 1.7, M5 2.5, M6 12.9
   ====  ======================  ========  =======  =========================  =========  =========  ==================================================

Two clock nets run on M7 like the ``strip_`` wires.
``clknet_leaf_3_core_clk`` feeds ``u_bank1``'s ``core_clk`` and
``clknet_leaf_0_core_clk`` feeds ``u_bank0``'s clock repeater in the
repeater channel. Each has 139 to 144 um of M7, and a third of its
capacitance couples to one request wire of ``u_bank1``
(``strip_u_bank1_695_net7848`` and ``strip_u_bank1_695_net7852``).

5. Distribution
===============

The following table gives how the coupled share is spread over the ranked
nets of both levels.

.. table:: Ranked nets by coupled share (Crosstalk 01)

   ======================  ======  ==========  ======  ========  ========  ========  =======
   Nets                    All     Under 1 fF  Ranked  Over 0.3  Over 0.5  Over 0.7  Highest
   ======================  ======  ==========  ======  ========  ========  ========  =======
   ``bev_bank`` signal     17,496  14,381      3,115   1,323     558       67        0.794
   ``bev_bank`` clock      64      6           58      6         0         0         0.499
   ``bev_gather`` signal   87,899  67,712      20,187  8,224     2,595     657       0.874
   ``bev_gather`` clock    1,005   55          950     5         0         0         0.364
   ======================  ======  ==========  ======  ========  ========  ========  =======

To a single neighbour, 317 of the bank's ranked signal nets and 1,740 of
the top's couple more than 0.3 of their capacitance, and 7 and 321 more
than 0.5.

6. What chip integration must run
=================================

Crosstalk can be closed only on the chip. Chip integration must run a
crosstalk-aware static timing analysis and a noise analysis on the full
chip's parasitics, with each level's SPEF read with its coupling
capacitances kept as coupling and not grounded, and with the chip's own
timing windows, setup at SS and hold at FF. The top's M7 wires over the
banks must be seen with the bank wires below them, so the two levels'
parasitics must come from one extraction of the flat layout or have the
coupling between them added. The first nets to look at are the M7
``strip_`` and ``repeater_`` nets, the two bank clock feeds, and the hold
paths from ``fill_data`` in the bank and ``cell_in_data`` at the top, which
have 3.6 and 3.7 ps in hand.

7. Not run
==========

``make coupling-screen`` was run only on the release build's files, named
by the four variables, and not on layouts built from this checkout. The
nets under 1 fF are counted and not ranked. Beside the fault target, the
screen was seen by hand to fail a missing SPEF, a ``*CAP`` line with no
value or cut off in its number, a bank DEF without the net ``_00001_``, a
DEF cut off in its nets, a net with an unknown word in its routing or
without its closing semicolon, and a floor above every net, each with its
own message.
These cases are not in a make target.
