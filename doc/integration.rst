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

Both come from one ``make signoff``. This note gives what the top needs to
place, feed, clock and time either revision. Figures name the run they come
from; ``signoff-base`` and ``signoff-eco`` are the recorded sign-off runs of
``runs/signoff.rst``.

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
with every TopMetal1 strap taken as an ideal source, is 0.25% on VDD
(3.03 mV) and 0.13% on VSS (1.57 mV) on the sustained workload (run
``signoff-base``; the SRAMs' power rests on their typical Liberty, so these
are estimates), against the specification's 2.5% per rail. The top's own
drop down to the straps must therefore stay within the rest of that share.
The block holds 886 pF of decoupling cells at its clock leaves and in the
SRAM channels (specification, Decoupling), and draws about 58.7 mW at 1.2 V
on the workload.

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
Base, ECO     ``clk``     1.91    1.21     0.81
Base, ECO     ``bx_clk``  0.66    0.43     0.30
============  ==========  ======  =======  ======

The ECO changes no clock cell, and its arrivals equal the base's
(run ``signoff-eco``: the same mean arrivals at every corner). The latest ``clk`` register arrives at
1.98 ns and the skew is 0.42 ns at the slow corner (``make clock-report``,
within the specification's 2.7 and 0.6 ns; sign-off's own skew figure, with
derates, is 0.39 ns). Both resets may be asserted at any time and need no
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
``signoff-base`` and ``make eco-port-slack`` on run ``signoff-eco``, both on
the sign-off runs' layouts and parasitics):

===================  ==================  ==================  ==================  ==================
Ports                Base setup, slow    Base hold, fast     ECO setup, slow     ECO hold, fast
===================  ==================  ==================  ==================  ==================
Stream inputs        3.166 ns            0.099 ns            2.166 ns            0.099 ns
Frame outputs        3.436 ns            0.144 ns            2.475 ns            0.195 ns
Downlink inputs      13.331 ns           0.099 ns            13.331 ns            0.099 ns
===================  ==================  ==================  ==================  ==================

Stream inputs and frame outputs are registered next to their pins in the
base revision. Every output leaves through a buffer after its register, and
in the ECO revision through a second buffer under its new pin. Each stream
input reaches its register through the hold delay cells that serve as its
buffer. In functional mode ``scan_en`` and ``test_mode`` must be tied low.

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
