Integration notes
=================

``conc`` is delivered as a hardened block in two revisions. The base revision
has the frame pins on the east edge and the base port budgets. The ECO
revision moves the frame pins to the north edge's east half and takes the
top's final budgets, with everything else frozen. Each comes with its GDS, an
abstract LEF, Liberty at the slow, typical and fast corners (each written in
a session of its own), the final netlist, SPEF at each corner and the SDC of
each mode:

==========  ==========================  =======================================
Revision    Views                       Built by
==========  ==========================  =======================================
Base        ``build/conc/views/``       ``make views`` (``make signoff-base``)
ECO         ``build/conc_eco/views/``   ``make eco-views`` (``make signoff-eco``)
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

Both come from one ``make signoff``. This note gives what the top needs to
place, feed, clock and time either revision. Figures name the run they come
from; ``signoff-base-1.2`` and ``signoff-eco-1.2`` are the recorded sign-off
runs of release 1.2 (``runs/release_1_2.rst``), and ``signoff-base-1.1`` and
``signoff-eco-1.1`` those of release 1.1 (``runs/release_1_1.rst``).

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
``frame_valid``, ``frame_data`` (65)  Base: east edge, north end. ECO: north edge,    Metal3,
                                      east half (table below)                         Metal2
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
only the pin list of ``eco/eco.tcl`` changes.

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
with every TopMetal1 strap taken as an ideal source, is 0.10% on VDD
(1.18 mV) and 0.05% on VSS (0.54 mV) on the sustained workload (run
``signoff-base-1.2``; the SRAMs' power rests on their typical Liberty, so
these are estimates), against the specification's 2.5% per rail. The top's
own drop down to the straps must therefore stay within the rest of that
share. The block holds 1,707 pF of decoupling cells at its clock leaves, in
the SRAM channels and in its whitespace, and with the cells' and SRAMs' own
supply capacitance at least 2.33 nF, 53% of the 4.4 nF that the
specification's Decoupling section derives; the derivation from this
release's powers then gives a droop of up to 106 mV at the average edge,
which the top's grid and package analysis should take in. The block draws
about 51.4 mW at 1.2 V on the workload (sign-off's estimate), 48 uW of it
leakage at the typical corner. Sign-off prices the SRAMs at 31.2 mW; counted
from the design's access pattern, their Liberty gives about 38.9 mW, so the
top should allow for about 59 mW (specification, Power).

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``bx_clk`` (40 MHz) are asynchronous. The top should
balance its tree to the block's mean insertion delays, which the Liberty
views carry. The core clock runs as a trunk from the south pin up the SRAM
column's flank. Measured on the routed layout, as mean arrivals at the
registers in ns, the SRAM clock pins included for ``clk``:

============  ==========  ======  =======  ======
Revision      Clock       Slow    Typical  Fast
============  ==========  ======  =======  ======
Base, ECO     ``clk``     2.25    1.40     0.92
Base, ECO     ``bx_clk``  0.61    0.39     0.26
============  ==========  ======  =======  ======

The ECO changes no clock cell, and its arrivals equal the base's
(runs ``signoff-base-1.2`` and ``signoff-eco-1.2``). The latest ``clk``
register arrives at 2.46 ns and the skew is 0.45 ns at the slow corner
(``make clock-report`` on the slow view's SPEF, within the specification's
2.7 and 0.6 ns; sign-off's own skew figure, with derates, is 0.45 ns).
Release 1.1's arrivals were 1.85, 1.17 and 0.78 ns for ``clk``: most
registers now sit behind a clock gate with a tree of its own below it. Both resets may be asserted at any time and need no
relation to either clock. After ``rst_n`` rises the block clears its SRAMs
and takes no stream beat for 259 cycles (see Resets in the interface
specification).

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's port registers.
The minimum delays are 0 ns in both revisions.

===================  =============  ============  ============
Ports                Clock          Base          ECO
===================  =============  ============  ============
``stream*``          ``clk``        2.6 ns        3.6 ns
``frame_*``          ``clk``        2.9 ns        3.6 ns
``downlink_data``    ``bx_clk``     10 ns         10 ns
``scan_*``           shift, 40 ns   10 ns         10 ns
===================  =============  ============  ============

Worst slack of each port group on the routed layout of each revision, slow
and fast corners, with its own constraints (``make port-slack`` on run
``signoff-base-1.2`` and ``make eco-port-slack`` on run ``signoff-eco-1.2``,
both on the sign-off runs' layouts and parasitics):

===================  ==================  ==================  ==================  ==================
Ports                Base setup, slow    Base hold, fast     ECO setup, slow     ECO hold, fast
===================  ==================  ==================  ==================  ==================
Stream inputs        1.746 ns            0.103 ns            0.746 ns            0.103 ns
Frame outputs        3.115 ns            0.140 ns            2.224 ns            0.178 ns
Downlink inputs      13.160 ns           0.131 ns            13.160 ns           0.131 ns
===================  ==================  ==================  ==================  ==================

Stream inputs and frame outputs are registered next to their pins in the
base revision. Every output leaves through a buffer or a hold delay cell
after its register (a delay cell at 47 of the 65 frame outputs, since the
frame registers are the tree's earliest sinks), and in the ECO revision
through a second buffer under its new pin. Each stream input reaches its
register through the hold delay cells that serve as its buffer; each
``stream*_valid`` also reaches its receiver's two pin-register clock gates
through an inverter and a NOR, which sets the stream group's setup
slack. In functional mode ``scan_en`` and ``test_mode`` must be tied low.

The Liberty views carry these arcs at each corner's RC. Worst setup slack
through the view against flat timing of the same sign-off run, both with the
views' model SDC, in which every budget counts from the clock port (``make
view-arcs`` on run ``signoff-base-1.2``, ``make eco-view-arcs`` on run
``signoff-eco-1.2``):

=================  ==============  ========  ========  ===========
Revision, corner   Port group      View      Flat      View - flat
=================  ==============  ========  ========  ===========
Base, slow         stream inputs   4.084     4.075     +0.009
Base, slow         frame outputs   0.842     0.852     -0.010
Base, fast         stream inputs   4.433     4.426     +0.007
Base, fast         frame outputs   2.790     2.795     -0.004
ECO, slow          stream inputs   3.084     3.075     +0.009
ECO, slow          frame outputs   -0.055    -0.040    -0.015
ECO, fast          stream inputs   3.433     3.426     +0.007
ECO, fast          frame outputs   2.019     2.024     -0.005
=================  ==============  ========  ========  ===========

Counted from the clock port, with no allowance for the block's own clock
latency, the ECO revision's frame outputs miss 3.6 ns by 0.055 ns at the
slow corner: their clock-to-output arc in the slow view is about 3.5 ns,
about 0.6 ns longer than release 1.1's ECO revision (0.7 ns in the base
revision), from the clock gate in front of the frame register and the hold
delay cells at the outputs. Counted as the budgets are, from the mean clock arrival at
the block's registers (2.25 ns at slow), the same outputs keep 2.224 ns
(table above). A top that balances its tree to the views' mean insertion
delay sees the latter; one that times the block's clock pin as ideal sees
the former.

The views of release 1.0 held the nominal extraction at every corner and
were optimistic by up to 0.15 ns at the slow corner's frame outputs
(``runs/release_1_1.rst``); use the views of this release.

Spare cells and metal-only fixes
--------------------------------

The base revision holds 56 groups of spare cells for logic fixes in the
metal layers alone (specification, Spare cells), and the ECO revision the
same groups unchanged. Count by cell in run ``signoff-base-1.1``:

======================  =========  =====
Cell                    Per group  Block
======================  =========  =====
``sg13g2_nand2_1``      2          112
``sg13g2_nor2_1``       2          112
``sg13g2_inv_2``        2          112
``sg13g2_buf_2``        1          56
``sg13g2_mux2_1``       1          56
``sg13g2_a21oi_1``      1          56
``sg13g2_o21ai_1``      1          56
``sg13g2_a22oi_1``      1          56
``sg13g2_sdfrbpq_1``    2          112
``sg13g2_tiehi``        1          56
``sg13g2_tielo``        5          280
All                     19         1,064
======================  =========  =====

Every spare input is tied low by a tie cell of its group and every output is
open. The spare flip-flops are off the clock tree and the scan chains. Their
places (the centre that each group was placed at, before legalization) and
the unit that each was placed for, from ``build/conc/reports/6_spares.rpt``
of the same run (the table is generated from it by
``scripts/spare_table.py``):

==========  ==========  ========  ========  ==========  ==========  ========  ========  ==========  ==========  ========  ========
Group       Serves      x (um)    y (um)    Group       Serves      x (um)    y (um)    Group       Serves      x (um)    y (um)
==========  ==========  ========  ========  ==========  ==========  ========  ========  ==========  ==========  ========  ========
spare_00    receivers   860.4     1172.9    spare_19    groups      1108.4    755.5     spare_38    reach       1563.4    711.0
spare_01    receivers   730.8     282.2     spare_20    groups      1105.7    1100.8    spare_39    reach       492.3     843.0
spare_02    ports       826.2     1039.2    spare_21    final       1424.1    1497.3    spare_40    reach       433.9     460.1
spare_03    ports       278.9     686.9     spare_22    final       1560.0    1620.6    spare_41    reach       134.7     825.0
spare_04    ports       424.9     1377.5    spare_23    final       1420.5    1623.6    spare_42    reach       534.9     1181.6
spare_05    ports       682.1     603.2     spare_24    final       1546.3    1483.7    spare_43    reach       147.3     503.5
spare_06    finders     1001.5    1529.8    spare_25    pipeline    1364.4    1204.9    spare_44    reach       1387.6    605.6
spare_07    finders     992.6     470.6     spare_26    align       1029.1    947.4     spare_45    reach       567.5     1529.6
spare_08    finders     1000.8    987.2     spare_27    align       1366.7    893.7     spare_46    reach       1090.0    1676.9
spare_09    finders     1001.8    1186.9    spare_28    decoder     1534.0    1107.2    spare_47    reach       468.9     288.9
spare_10    finders     1002.9    659.9     spare_29    control     1515.8    950.2     spare_48    reach       1245.8    1006.9
spare_11    finders     1001.7    838.3     spare_30    mouth 0     834.6     499.0     spare_49    reach       936.3     289.1
spare_12    finders     1000.2    1357.2    spare_31    mouth 1     834.6     842.9     spare_50    reach       1166.0    1256.0
spare_13    finders     1001.7    1038.8    spare_32    mouth 2     834.6     1186.9    spare_51    reach       346.8     1201.7
spare_14    finders     1005.8    522.5     spare_33    mouth 3     834.6     1530.9    spare_52    reach       1494.5    1286.6
spare_15    filter      936.0     1408.6    spare_34    reach       163.6     1175.0    spare_53    reach       304.7     873.8
spare_16    filter      892.5     518.3     spare_35    reach       175.6     303.0     spare_54    reach       1269.4    705.6
spare_17    groups      1105.8    1445.4    spare_36    reach       222.4     1530.9    spare_55    reach       661.5     825.4
spare_18    groups      1105.9    496.8     spare_37    reach       878.5     115.2
==========  ==========  ========  ========  ==========  ==========  ========  ========  ==========  ==========  ========  ========

The groups stand over the logic regions
in proportion to each unit's cells, denser at the receivers, the final
selector and frame registers and the downlink decoder, one outside each
channel mouth, and no register is farther than about 220 um from a full group
(``scripts/placement_report.tcl`` on the placed layout).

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
  edges, within 2.6 ns (base) or 3.6 ns (ECO) of the clock.
* The frame bus from the east edge (base) or the north edge's east half
  (ECO), within 2.9 or 3.6 ns.
* TopMetal2 straps over the block joined to every TopMetal1 supply strap,
  with its own drop kept within the rest of the 2.5% per rail.
* ``clk`` and ``bx_clk`` balanced to the insertion delays above, and
  ``scan_en`` and ``test_mode`` held low in functional mode.
* Metal fill and the density rules over the block's area: the block is
  delivered without metal fill, and its density was not checked.
