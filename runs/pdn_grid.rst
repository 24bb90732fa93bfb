Power grid: Metal5 straps over the rails
========================================

The grid has Metal1 rails on the rows, Metal5 straps across the core and
TopMetal1 straps running north to south, which are the block's supply pins.
Over each SRAM a macro grid of Metal5 straps crosses the SRAM's upright Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The rails join TopMetal1
by stacked vias at every crossing, because Metal1 and Metal5 both run east to
west and never cross.

Cause and fix
-------------

The first grid put the Metal5 core straps at 10 um from the core edge, on the
row grid's phase. ``flow/pdn.tcl`` then stopped in pdngen (run
``grid-row-phase``, 44 such channels)::

    [WARNING PDN-0178] Remaining channel (10.0800, 279.5000) - (1631.5200, 295.0600) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (819.3600, 241.7000) - (1631.5200, 257.2600) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A rail that lies under a Metal5 strap cannot take a stacked via up to
TopMetal1 through that strap, so pdngen found those rails unconnected and had
no layer to repair them on. The same happened with the straps moved onto rails
of their own net. We now put the straps mid-row, 2.5 rows above a row
boundary (offset 9.45 um), where no rail runs under them. Without the Metal5
core straps the grid was clean too, which confirmed the cause.

========================  ==========================  ===================================
Grid                      pdngen                      check_power_grid
========================  ==========================  ===================================
Metal5 on the row phase   PDN-0179, no database       not run
Metal5 mid-row            built, 0.13 s               all shapes on VDD and VSS connected
========================  ==========================  ===================================

Sizes
-----

At the plan's 70 mW and 1.2 V the block draws about 58 mA, 34 mA of it in
the SRAMs, so about 4.3 mA a macro. The macro grid has 3 um Metal5 straps on
an 18 um pitch. In either orientation two VDD straps cross the ``VDD!`` band
(the 38.8 um next to the pin edge) and four cross ``VDDARRAY!``, and each
crosses 64 supply pins of its net. A strap then carries under 1 mA, against
6 mA that Metal5 allows for 3 um. Between two TopMetal1 straps of one net
(100.8 um apart) a Metal5 strap has about 3.5 ohm, so its evenly spread load
drops well under 0.1 mV.

The core straps are 2 um wide on a 75.6 um pitch (one pair every 20 rows), and
the TopMetal1 straps 4 um wide on a 100.8 um pitch, 17 VSS and 16 VDD, the
outer two 4.32 um inside the core.

Static drop estimate
--------------------

On the placed design of the deciding placement run (``placed`` in
``runs.csv``) the layout tool's power-grid analysis gave, at the slow corner
with 20% input activity and ideal clocks, 87 mW (45 mW in the SRAMs)::

    Net              : VDD
    Worstcase IR drop: 1.24e-03 V
    Percentage drop  : 0.11 %
    Net              : VSS
    Worstcase IR drop: 7.10e-04 V
    Percentage drop  : 0.07 %

That is far inside the specification's 2.5% per rail. The supply was taken
as fed along the full TopMetal1 straps, as the sign-off check feeds a block.
The activity is a guess, not the workload's, the clock tree is not built and
the top's own feed points are not known, so this figure is an estimate and
the sign-off IR check on the workload decides.
