Integration notes
=================

``conc`` is delivered as a hardened block in two revisions at 137.5 MHz and a
150 MHz grade. The base revision has the frame pins on the east edge and the
base port budgets. The ECO revision moves the frame pins to the north edge's
east half and takes the top's final budgets, with everything else frozen.
The 150 MHz grade (level ``conc_150``) has the ECO revision's outline,
ports, pins and budgets, laid out afresh from the same RTL with the core
clock at 6.6667 ns; the top takes it in the ECO revision's place. Each comes
with its GDS, an abstract LEF, Liberty at the slow, typical and fast corners
(each written in a session of its own), the final netlist, SPEF at each
corner and the SDC of each mode:

==========  ==========================  =======================================
Revision    Views                       Built by
==========  ==========================  =======================================
Base        ``build/conc/views/``       ``make views`` (``make signoff-base``)
ECO         ``build/conc_eco/views/``   ``make eco-views`` (``make signoff-eco``)
150 MHz     ``build/conc_150/views/``   ``make LEVEL=conc_150 views``
==========  ==========================  =======================================

Each corner's SPEF and Liberty hold that corner's RC, as the sign-off
command times it. The kit's extraction rules are nominal only, so the views
come from one extraction with those rules and the technology LEF's cut
resistances, and each corner's SPEF carries the sign-off corners' factor in
its capacitance unit: 1.12 at slow (maximum RC), 1.0 at typical and 0.88 at
fast (minimum RC), with resistance unchanged. Each Liberty model is timed on
its own corner's SPEF in a session with that corner alone. ``make
view-arcs`` and ``make eco-view-arcs`` compare the port slack through each
view with flat timing of the sign-off run (see Timing budgets).

All three come from one ``make signoff``. This note gives what the top
needs to place, feed, clock and time each of them. Figures name the run
they come from; ``signoff-base-1.4``, ``signoff-eco-1.4`` and
``signoff-150-1.4`` are the recorded sign-off runs of release 1.4
(``runs/release_1_4.rst``), and ``signoff-base-1.3`` and ``signoff-eco-1.3``
those of release 1.3 (``runs/release_1_3.rst``).

Outline and pins
----------------

The block is an L: a bounding box of 1641.60 x 1708.56 um with a notch of
809.28 x 260.82 um at its south-west corner, where the deserializer sits. The
abstract LEF gives the outline as an OVERLAP polygon and its obstructions
follow the L, so the notch and the stream pins on its edges stay open.
Pins lie on the edges by interface:

====================================  ==============================================  ========
Pins                                  Edge                                            Layer
====================================  ==============================================  ========
``stream0`` to ``stream3`` (132)      Notch's north inner edge, west to east, each    Metal2
                                      chip as ``valid`` then ``data[31]`` to ``[0]``
``stream4`` to ``stream7`` (132)      Notch's east inner edge, north to south         Metal3
``frame_valid``, ``frame_data`` (65)  Base: east edge, north end. ECO and 150 MHz:    Metal3,
                                      north edge, east half (table below)             Metal2
``bx_clk``, ``bx_rst_n``,             North edge, at the east end of its west half    Metal2
``downlink_data`` (10)
``clk``, ``rst_n``                    South edge, x = 1225.44 um                      Metal2
``scan_en``, ``test_mode``,           South edge, east of ``clk``                     Metal2
``scan_in``, ``scan_out`` (20)
====================================  ==============================================  ========

The router reports a short at each stream pin, where the pin meets the
notch's edge, because it counts the area outside the die as an obstruction.
Nothing is drawn there, and the GDS passes the kit's DRC and LVS.

Frame pins of the two revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base revision the frame pins stand on the east edge at a pitch of
1.68 um (four Metal3 tracks), ``frame_valid`` nearest the north-east corner
at y = 1688.40 um and ``frame_data[63]`` down to ``[0]`` southward. The ECO
proposes to the top the same order continued round the corner: on the north
edge ``frame_valid`` is nearest the corner, at x = 1621.44 um, and
``frame_data[63]`` down to ``[0]`` follow westward at 1.92 um (four Metal2
tracks). A bus that ran to the east pins then turns the corner without any
two wires crossing, and each bit keeps its neighbours. The serializer's new
place and bit order are the top's to give. If the top asks for another order,
only the pin list of ``eco/eco.tcl`` changes, and the floorplan's for the
150 MHz grade, whose pins are the ECO revision's: sign-off compares its
ports, pins, pin order and outline with the ECO revision's final layout
(``[frozen]`` in ``signoff/conc_150.toml``).

Pin centres in um (base: x = 1641.10 on the east edge; ECO: y = 1708.06 on
the north edge):

==================  ========  ========  ==================  ========  ========  ==================  ========  ========
Port                Base y    ECO x     Port                Base y    ECO x     Port                Base y    ECO x
==================  ========  ========  ==================  ========  ========  ==================  ========  ========
``frame_valid``     1688.40   1621.44   ``frame_data[42]``  1651.44   1579.20   ``frame_data[20]``  1614.48   1536.96
``frame_data[63]``  1686.72   1619.52   ``frame_data[41]``  1649.76   1577.28   ``frame_data[19]``  1612.80   1535.04
``frame_data[62]``  1685.04   1617.60   ``frame_data[40]``  1648.08   1575.36   ``frame_data[18]``  1611.12   1533.12
``frame_data[61]``  1683.36   1615.68   ``frame_data[39]``  1646.40   1573.44   ``frame_data[17]``  1609.44   1531.20
``frame_data[60]``  1681.68   1613.76   ``frame_data[38]``  1644.72   1571.52   ``frame_data[16]``  1607.76   1529.28
``frame_data[59]``  1680.00   1611.84   ``frame_data[37]``  1643.04   1569.60   ``frame_data[15]``  1606.08   1527.36
``frame_data[58]``  1678.32   1609.92   ``frame_data[36]``  1641.36   1567.68   ``frame_data[14]``  1604.40   1525.44
``frame_data[57]``  1676.64   1608.00   ``frame_data[35]``  1639.68   1565.76   ``frame_data[13]``  1602.72   1523.52
``frame_data[56]``  1674.96   1606.08   ``frame_data[34]``  1638.00   1563.84   ``frame_data[12]``  1601.04   1521.60
``frame_data[55]``  1673.28   1604.16   ``frame_data[33]``  1636.32   1561.92   ``frame_data[11]``  1599.36   1519.68
``frame_data[54]``  1671.60   1602.24   ``frame_data[32]``  1634.64   1560.00   ``frame_data[10]``  1597.68   1517.76
``frame_data[53]``  1669.92   1600.32   ``frame_data[31]``  1632.96   1558.08   ``frame_data[9]``   1596.00   1515.84
``frame_data[52]``  1668.24   1598.40   ``frame_data[30]``  1631.28   1556.16   ``frame_data[8]``   1594.32   1513.92
``frame_data[51]``  1666.56   1596.48   ``frame_data[29]``  1629.60   1554.24   ``frame_data[7]``   1592.64   1512.00
``frame_data[50]``  1664.88   1594.56   ``frame_data[28]``  1627.92   1552.32   ``frame_data[6]``   1590.96   1510.08
``frame_data[49]``  1663.20   1592.64   ``frame_data[27]``  1626.24   1550.40   ``frame_data[5]``   1589.28   1508.16
``frame_data[48]``  1661.52   1590.72   ``frame_data[26]``  1624.56   1548.48   ``frame_data[4]``   1587.60   1506.24
``frame_data[47]``  1659.84   1588.80   ``frame_data[25]``  1622.88   1546.56   ``frame_data[3]``   1585.92   1504.32
``frame_data[46]``  1658.16   1586.88   ``frame_data[24]``  1621.20   1544.64   ``frame_data[2]``   1584.24   1502.40
``frame_data[45]``  1656.48   1584.96   ``frame_data[23]``  1619.52   1542.72   ``frame_data[1]``   1582.56   1500.48
``frame_data[44]``  1654.80   1583.04   ``frame_data[22]``  1617.84   1540.80   ``frame_data[0]``   1580.88   1498.56
``frame_data[43]``  1653.12   1581.12   ``frame_data[21]``  1616.16   1538.88
==================  ========  ========  ==================  ========  ========  ==================  ========  ========

Supply
------

The supply pins are the block's TopMetal1 straps, 16 for VDD and 17 for VSS,
4 um wide at a pitch of 100.8 um. The top connects them from its own
TopMetal2 grid, which the block leaves free. The block's static IR drop,
with every TopMetal1 strap taken as an ideal source, is 0.17% on VDD
(2.06 mV) and 0.08% on VSS (0.95 mV) on the sustained workload (run
``signoff-base-1.3``; the SRAMs' power rests on their typical Liberty, so
these are estimates), against the specification's 2.5% per rail. The top's
own drop down to the straps must therefore stay within the rest of that
share. The block holds 1,683 pF of decoupling cells at its clock leaves, in
the SRAM channels and in its whitespace, and with the cells' and SRAMs' own
supply capacitance at least 2.30 nF, 52% of the 4.4 nF that the
specification's Decoupling section derives; the derivation from this
release's powers then gives a droop of up to 108 mV at the average edge,
which the top's grid and package analysis should take in. The block draws
about 51.5 mW at 1.2 V on the workload (sign-off's estimate), 47 uW of it
leakage at the typical corner. Sign-off prices the SRAMs at 31.3 mW; counted
from the design's access pattern, their Liberty gives about 38.9 mW, so the
top should allow for about 59 mW (specification, Power).

Clocks and resets
-----------------

``clk`` (137.5 MHz; 150 MHz in the grade) and ``bx_clk`` (40 MHz) are
asynchronous. The top should balance its tree to the block's mean
insertion delays, which the Liberty views carry. The core clock runs as a
trunk from the south pin up the SRAM column's flank. Mean arrivals at the
registers in ns, as sign-off's ``clocks`` check measures them:

============  ==========  ======  =======  ======
Level         Clock       Slow    Typical  Fast
============  ==========  ======  =======  ======
Base, ECO     ``clk``     2.06    1.29     0.85
Base, ECO     ``bx_clk``  0.82    0.51     0.33
150 MHz       ``clk``     2.25    1.41     0.93
150 MHz       ``bx_clk``  0.68    0.43     0.30
============  ==========  ======  =======  ======

The ECO changes no clock cell, and its arrivals equal the base's (runs
``signoff-base-1.4`` and ``signoff-eco-1.4``; release 1.3: 2.21 ns at slow).
At the slow corner the latest ``clk`` register arrives at 2.33 ns in the
137.5 MHz revisions and at 2.55 ns in the grade, and the skew over every
clock sink, SRAM clock pins included, is 0.52 and 0.57 ns (``make
clock-report`` on the slow view's SPEF, within the specification's 2.7 and
0.6 ns; sign-off's own skew figure, with derates, is 0.48 and 0.57 ns).
The SRAM clock pins arrive about 0.25 ns before the registers' mean, so
that the read into the read registers gains that time, and the stream pin
registers about 0.1 ns before it, so that no stream pin needs a hold delay
cell (the grade: 3 of 264).
Inside the block each reset reaches its registers through a buffer tree
from its synchronizer: the core reset's 944 loads through 4 levels (1.66 ns
of insertion at slow, +4.27 ns of recovery at slow and +0.44 ns of removal
at fast in the 137.5 MHz revisions; the same tree with +3.63 ns and +0.49 ns in the grade), the bunch
reset's 4 through one buffer (``make reset-report``). Both resets may be
asserted at any time and need no relation to either clock. After ``rst_n``
rises the block clears its SRAMs and takes no stream beat for 259 cycles
(see Resets in the interface specification).

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's port registers.
The minimum delays are 0 ns in every level.

===================  =============  ============  ============  ============
Ports                Clock          Base          ECO           150 MHz
===================  =============  ============  ============  ============
``stream*``          ``clk``        2.6 ns        3.6 ns        3.6 ns
``frame_*``          ``clk``        2.9 ns        3.6 ns        3.6 ns
``downlink_data``    ``bx_clk``     10 ns         10 ns         10 ns
``scan_*``           shift, 40 ns   10 ns         10 ns         10 ns
===================  =============  ============  ============  ============

Worst slack of each port group on the routed layout of each level, slow and
fast corners, with its own constraints (``make port-slack`` on runs
``signoff-base-1.4`` and ``signoff-150-1.4``, ``make eco-port-slack`` on
run ``signoff-eco-1.4``, on the sign-off runs' layouts and parasitics):

=================  ============  ============  ============  ============  ============  ============
Ports              Base setup    Base hold     ECO setup     ECO hold      150 setup     150 hold
=================  ============  ============  ============  ============  ============  ============
Stream inputs      1.937 ns      0.086 ns      0.937 ns      0.086 ns      0.350 ns      0.090 ns
Frame outputs      3.174 ns      0.190 ns      2.160 ns      0.244 ns      1.645 ns      0.186 ns
Downlink inputs    13.228 ns     0.126 ns      13.228 ns     0.126 ns      13.180 ns     0.082 ns
=================  ============  ============  ============  ============  ============  ============

Setup is at the slow corner and hold at the fast one. Stream inputs and
frame outputs are registered next to their pins. Every frame output leaves
through a buffer after its register, and in the ECO revision through a
second buffer under its new pin; no frame pin of the 137.5 MHz revisions has
a hold delay cell, 25 of the grade's have one (``make
port-cells``). The frame registers clock 0.1 ns after the block's mean
arrival and the stream pin registers about 0.1 ns before it. Each stream
input reaches its registers through one buffer (the grade: 3 of
264 through a delay cell); each ``stream*_valid`` also reaches its
receiver's two pin-register clock gates through an inverter and a NOR. In
functional mode ``scan_en`` and ``test_mode`` must be tied low.

The Liberty views carry these arcs at each corner's RC. Worst setup slack
through the view against flat timing of the same sign-off run, both with the
views' model SDC, in which every budget counts from the clock port (``make
view-arcs`` on runs ``signoff-base-1.4`` and ``signoff-150-1.4``, ``make
eco-view-arcs`` on run ``signoff-eco-1.4``):

=================  ==============  ========  ========  ===========
Level, corner      Port group      View      Flat      View - flat
=================  ==============  ========  ========  ===========
Base, slow         stream inputs   4.028     4.036     -0.008
Base, slow         frame outputs   1.099     1.113     -0.014
Base, fast         stream inputs   4.270     4.265     +0.004
Base, fast         frame outputs   2.894     2.898     -0.004
ECO, slow          stream inputs   3.028     3.036     -0.008
ECO, slow          frame outputs   0.085     0.099     -0.014
ECO, fast          stream inputs   3.270     3.265     +0.004
ECO, fast          frame outputs   2.088     2.093     -0.005
150 MHz, slow      stream inputs   2.914     2.904     +0.010
150 MHz, slow      frame outputs   -0.640    -0.623    -0.016
150 MHz, fast      stream inputs   2.900     2.898     +0.003
150 MHz, fast      frame outputs   1.372     1.377     -0.004
=================  ==============  ========  ========  ===========

The arcs these slacks leave at the slow corner (the period less the budget,
the 0.22 ns uncertainty and the slack), from the clock port and, less the
mean arrival of sign-off's ``clocks`` check, from the mean:

=============  ==============  =================  =================
Level          Port group      From clock port    From the mean
=============  ==============  =================  =================
Base           stream inputs   0.425 ns           2.480 ns
Base           frame outputs   3.054 ns           0.999 ns
ECO            stream inputs   0.425 ns           2.480 ns
ECO            frame outputs   3.368 ns           1.313 ns
150 MHz        stream inputs   -0.067 ns          2.184 ns
150 MHz        frame outputs   3.487 ns           1.236 ns
=============  ==============  =================  =================

For a stream input the arc is the setup time that the view asks of the pin
against the clock port; from the mean it is that time plus the mean
arrival, the time that the data must arrive ahead of the edge at the
block's registers. Two figures are negative, both the grade's and both from
the clock port: its stream inputs ask -0.067 ns, so that the data may
arrive up to 0.067 ns after the clock's edge at the block's clock pin, and
its frame outputs keep -0.640 ns of slack through the slow view, an arc of
3.487 ns against 6.6667 ns less 3.6 and 0.22 ns. Counted as the budgets are, from the
mean clock arrival at the block's registers, the outputs keep the slacks
of the port table above. A top that balances its tree to the views' mean
insertion delay sees those; one that times the block's clock pin as ideal
sees the view's.

The views of release 1.0 held the nominal extraction at every corner and
were optimistic by up to 0.15 ns at the slow corner's frame outputs
(``runs/release_1_1.rst``); use the views of this release.

Spare cells and metal-only fixes
--------------------------------

The base revision holds 74 groups of spare cells for logic fixes in the
metal layers alone (specification, Spare cells), and the ECO revision the
same groups unchanged. Release 1.8's RTL was laid out afresh, so its groups
stand at other places than release 1.7's. The 150 MHz grade holds 72
groups of the same kinds (1,368 cells), placed by the same rule on its own
placement; their places are in ``build/conc_150/reports/6_spares.rpt`` of
run ``signoff-150-1.8``, and ``scripts/spare_table.py`` prints them as
below. Count by cell in run ``signoff-base-1.8``:

======================  =========  =====
Cell                    Per group  Block
======================  =========  =====
``sg13g2_nand2_1``      2          148
``sg13g2_nor2_1``       2          148
``sg13g2_inv_2``        2          148
``sg13g2_buf_2``        1          74
``sg13g2_mux2_1``       1          74
``sg13g2_a21oi_1``      1          74
``sg13g2_o21ai_1``      1          74
``sg13g2_a22oi_1``      1          74
``sg13g2_sdfrbpq_1``    2          148
``sg13g2_tiehi``        1          74
``sg13g2_tielo``        5          370
All                     19         1,406
======================  =========  =====

Every spare input is tied low by a tie cell of its group and every output is
open. The spare flip-flops are off the clock tree and the scan chains. Their
places (the centre that each group was placed at, before legalization) and
the unit that each was placed for, from ``build/conc/reports/6_spares.rpt``
of run ``signoff-base-1.8`` (the table is generated from it by
``scripts/spare_table.py``):

==========  ==========  ========  ========  ==========  ==========  ========  ========  ==========  ==========  ========  ========
Group       Serves      x (um)    y (um)    Group       Serves      x (um)    y (um)    Group       Serves      x (um)    y (um)
==========  ==========  ========  ========  ==========  ==========  ========  ========  ==========  ==========  ========  ========
spare_00    receivers   875.4     1344.3    spare_25    pipeline    1374.9    1115.0    spare_50    reach       1208.8    1596.1
spare_01    receivers   917.4     181.0     spare_26    align       1108.2    967.9     spare_51    reach       620.3     510.9
spare_02    receivers   875.3     666.2     spare_27    align       947.6     615.2     spare_52    reach       83.8      1498.8
spare_03    ports       486.7     1338.2    spare_28    decoder     1542.9    1074.7    spare_53    reach       700.1     311.3
spare_04    ports       262.6     640.0     spare_29    control     1545.5    922.9     spare_54    reach       1273.5    924.7
spare_05    ports       693.1     722.9     spare_30    mouth 0     834.6     499.0     spare_55    reach       623.7     851.0
spare_06    finders     1009.7    1531.5    spare_31    mouth 1     834.6     842.9     spare_56    reach       407.4     1528.3
spare_07    finders     1009.8    497.5     spare_32    mouth 2     834.6     1186.9    spare_57    reach       286.7     843.9
spare_08    finders     1011.3    988.0     spare_33    mouth 3     834.6     1530.9    spare_58    reach       1169.1    469.5
spare_09    finders     1012.1    1212.2    spare_34    reach       115.6     1171.2    spare_59    reach       1616.9    801.9
spare_10    finders     1011.1    668.8     spare_35    reach       241.4     1535.6    spare_60    reach       1620.5    1371.7
spare_11    finders     1010.2    841.5     spare_36    reach       545.5     362.3     spare_61    reach       1021.4    281.6
spare_12    finders     1010.4    1358.2    spare_37    reach       450.7     850.4     spare_62    reach       1360.7    1342.0
spare_13    finders     1010.4    1040.3    spare_38    reach       103.9     481.3     spare_63    reach       241.2     1217.9
spare_14    finders     1008.0    1160.1    spare_39    reach       121.5     834.4     spare_64    reach       852.1     1025.7
spare_15    filter      973.0     1385.1    spare_40    reach       1568.2    660.8     spare_65    reach       919.2     1621.0
spare_16    filter      905.3     342.4     spare_41    reach       1205.9    341.3     spare_66    reach       829.4     79.2
spare_17    filter      1271.5    786.7     spare_42    reach       564.1     1536.2    spare_67    reach       697.8     1520.2
spare_18    groups      1114.9    1447.3    spare_43    reach       1393.3    629.3     spare_68    reach       1147.3    804.2
spare_19    groups      1116.0    623.1     spare_44    reach       384.8     1179.2    spare_69    reach       1228.5    1394.9
spare_20    groups      1114.6    1102.9    spare_45    reach       376.5     487.3     spare_70    reach       827.8     259.0
spare_21    final       1432.1    1623.4    spare_46    reach       1277.1    1245.5    spare_71    reach       1327.0    536.3
spare_22    final       1554.8    1491.7    spare_47    reach       1527.4    1260.6    spare_72    reach       234.5     490.7
spare_23    final       1431.4    1497.6    spare_48    reach       957.3     47.3      spare_73    reach       1598.4    1174.5
spare_24    final       1570.3    1625.4    spare_49    reach       616.4     1185.1
==========  ==========  ========  ========  ==========  ==========  ========  ========  ==========  ==========  ========  ========

The groups stand over the logic regions
in proportion to each unit's cells, denser at the receivers, the final
selector and frame registers and the downlink decoder, one outside each
channel mouth, and no register is farther than 181 um from a spare of each
kind (``scripts/placement_report.tcl`` on the placed layout of the same
build).

A metal-only fix may change Metal1 to Metal5 and Via1 to Via4, and nothing
below them: the cells, their places and every layer up to the contacts stay
as made, and the fill stays. It cuts a spare's tie connection at the pin,
wires the spare in on Metal1 to Metal5 and reroutes the touched nets
incrementally. The supply grid (Metal1 rails, Metal5 and TopMetal1 straps),
the pins, the clock tree and every other net stay frozen, and TopMetal2
remains the top's. The sign-off command's frozen check, with this revision's final DEF as its
start and ``keep = ["base_layers", "clock_tree", "pins", "outline"]``, judges
such a revision against this one. A fix that needs a clock at a spare flip-flop
takes it from the nearest clock leaf, which then needs a skew check.

What the top provides
---------------------

* The deserializer in the notch, and the stream wires to the notch's inner
  edges, within 2.6 ns (base) or 3.6 ns (ECO and 150 MHz grade) of the
  clock.
* The frame bus from the east edge (base) or the north edge's east half
  (ECO and grade), within 2.9 or 3.6 ns.
* ``clk`` at 137.5 MHz for the base and ECO revisions and at 150 MHz for
  the grade.
* TopMetal2 straps over the block joined to every TopMetal1 supply strap,
  with its own drop kept within the rest of the 2.5% per rail.
* ``clk`` and ``bx_clk`` balanced to the insertion delays above, and
  ``scan_en`` and ``test_mode`` held low in functional mode.
* Metal fill and the density rules over the block's area: the block is
  delivered without metal fill, and its density was not checked.
