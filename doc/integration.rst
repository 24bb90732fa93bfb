Integration notes
=================

``conc`` is delivered as a hardened block with its GDS, an abstract LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF at
each corner and the SDC of each mode (``make views``, in
``build/conc/views/``). This note gives what the top needs to place, feed,
clock and time it.

Outline and pins
----------------

The block is an L: a bounding box of 1641.60 x 1708.56 um with a notch of
809.28 x 260.82 um at its south-west corner, where the deserializer sits.
Pins lie on the edges by interface:

====================================  ==============================================  ========
Pins                                  Edge                                            Layer
====================================  ==============================================  ========
``stream0`` to ``stream3`` (132)      Notch's north inner edge, west to east, each     Metal2
                                      chip as ``valid`` then ``data[31]`` to ``[0]``
``stream4`` to ``stream7`` (132)      Notch's east inner edge, north to south          Metal3
``frame_valid``, ``frame_data`` (65)  East edge, north end, ``frame_valid`` first      Metal3
                                      then ``frame_data[63]`` down to ``[0]``
``bx_clk``, ``bx_rst_n``,             North edge, at the east end of its west half     Metal2
``downlink_data`` (10)
``clk``, ``rst_n``                    South edge, x = 1225.44 um                       Metal2
``scan_en``, ``test_mode``,           South edge, east of ``clk``                      Metal2
``scan_in``, ``scan_out`` (20)
====================================  ==============================================  ========

The east half of the north edge carries no pin. The revision after the ECO
moves the 65 frame pins there, continuing the east-edge order round the
corner, so that the top can route the frame without crossings.

Supply
------

The supply pins are the block's TopMetal1 straps, 16 for VDD and 17 for VSS,
4 um wide at a pitch of 100.8 um. The top connects them from its own
TopMetal2 grid, which the block leaves free. The block uses the whole static
IR-drop share of 2.5% per rail measured from its TopMetal1 pins, so the top's
own drop must be budgeted on top of that.

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``bx_clk`` (40 MHz) are asynchronous. The top should
balance its tree to the block's mean insertion delays, which the Liberty
views carry. The block keeps the ``clk`` insertion delay within 2.7 ns and its
skew within 0.6 ns. Measured on the routed layout (run ``signoff-final``):

=========  ======  =======  ======
Clock      Slow    Typical  Fast
=========  ======  =======  ======
``clk``    1.91    1.20     0.80
``bx_clk`` 0.58    0.37     0.26
=========  ======  =======  ======

The figures are mean arrivals in ns at the registers, the SRAM clock pins
included for ``clk``.
Both resets may be asserted at any time and need no relation to either clock.
After ``rst_n`` rises the block clears its SRAMs and takes no stream beat for
259 cycles (see Resets in the interface specification).

Timing budgets
--------------

===================  ===========  =============================
Ports                Clock        Budget outside the block
===================  ===========  =============================
``stream*``          ``clk``      2.6 ns input delay
``frame_*``          ``clk``      2.9 ns output delay
``downlink_data``    ``bx_clk``   10 ns input delay
``scan_*``           shift, 40 ns 10 ns
===================  ===========  =============================

Budgets count from the mean clock arrival at the block's port registers.
Stream inputs and frame outputs are registered next to their pins. Every
output leaves through a buffer after its register, and each stream input
reaches its register through the hold delay cells that serve as its buffer. In
functional mode ``scan_en`` and ``test_mode`` must be tied low.
