Repair margin and power recovery
================================

Release 1.3 takes the recovery stage out of the flow: on release 1.2 it
saved 3 uW by our timer, gave up 0.062 ns of setup and added 95 cells
(``runs/release_1_3.rst``). Its scripts, ``flow/power_recovery.tcl`` and
``scripts/recovery_power.tcl``, are in the history at commit 416fcbf, and
the make targets named below are gone. The repair margins described here
stay.

This record covers the setup margin of the repair stages and the new power
recovery stage (``flow/power_recovery.tcl``, ``make recover``), built on the
netlist of release 1.1 in a build folder that held release 1.1's stages.
Every layout was rebuilt from the floorplan with ``make gds`` (about two
minutes for the layout stages, of which the recovery takes 20 s). Sign-off
ran only as ``signoff run signoff/conc.toml --only slack,power,electrical``
(about three minutes), so the other checks were not run on these layouts.
Power figures of our own come from ``make recovery-power`` on the workload
activity of run ``signoff-base-1.1``. They read about 6 mW under sign-off's
on the same layout (``tools/README.rst``), so only their differences are
used.

Setup margin
------------

Our routed setup slack at the slow corner read above sign-off's in both
releases: 1.000 against 0.828 ns in 1.0 and 0.850 against 0.698 ns in 1.1.
Sign-off times that corner with the extracted capacitance 12% up. The route
stage and the routed repair rounds now aim 0.17 ns past zero
(``SIGNOFF_SETUP_GAP``), where the routed rounds aimed 0.1 ns past.

The same margin in the repair after the tree was tried first (run
``gap-at-tree``). Its placement estimate reads about 0.5 ns under the routed
figure (0.31 against 0.85 ns in 1.1), so the margin sent the repair after
paths that routed timing already passed. It removed 1,044 buffers and resized
1,874 cells, 1,478 of them up, and the routed layout ended at 1.006 ns with
52.98 mW against 52.72 mW. That repair therefore keeps no margin. With the
gap on global routes and on the routed layout alone, neither stage met a path
under it, and the routed layout is that of release 1.1 to the last cell.

Power recovery
--------------

The stage reads ``9_eco.odb``, runs ``repair_timing -recover_power 100``
towards a setup target, repairs hold at the routed margin of 0.05 ns and
routes the touched nets incrementally. Clock trees, spare cells, the drivers
of the SRAM inputs and the cells on the stream and frame port paths are held
dont_touch, and the stage fails if any of them changed. Its report is
``build/conc/reports/10_recover.rpt``.

The first version timed on the nominal extraction and aimed at 0.52 ns, the
0.35 ns that sign-off must keep plus the gap (run ``recover-nominal``). Our
figure came out at 0.568 ns, but sign-off read 0.193 ns::

    Endpoint: g_chip[0].u_port.port_address[6]$_DFF_PP0_
         1  237.8255    1.4904    1.1720    7.8450 ^ rebuffer4095/Y (sg13g2_inv_1)
                                        0.1934   slack (MET)

The recovery had taken ``rebuffer4095`` down to ``sg13g2_inv_1`` on a
238 fF net. On such a path the extra 12% of capacitance costs far more than
the release layouts' gap, so the margin did not hold. The stage now times
each corner on the nominal SPEF with its unit scaled by 1.12 at slow and
0.88 at fast, as the hand-off views do, and aims at 0.40 ns. On release 1.1's
layout our slow corner then reads 0.650 ns against sign-off's 0.698.

Buffer removal was tried on release 1.1's layout before the downsizing was
settled, taking out rebuffer cells whose driver kept setup slack well past
the target and whose loads stayed within the fanout limit of 8:

========================================  ========  ===========  =========
Trial                                     Buffers   Power (mW)   Our setup
========================================  ========  ===========  =========
none (release 1.1)                        0         52.720       0.850
removal, design rules repaired after      1,299     52.822       0.617
removal alone                             1,299     52.498       0.622
downsizing alone                          0         52.670       0.557
========================================  ========  ===========  =========

Removal alone left 950 new slew and capacitance violations (4.30 ns of slew
against 2.51 ns at the worst pin), and the design-rule repair that mended
them added 151 larger buffers and cost more than it saved. In sign-off's
figures of release 1.1 the 1,299 buffers took 1.091 mW, of which only
0.090 mW was their own internal power. The rest is the switching of the wires
that they drive, which stays once they are gone. The stage therefore only
resizes.

Results
-------

Sign-off on the rebuilt layout (run ``recover-corner-rc``) against release
1.1 (run ``signoff-base-1.1``):

==============================  ==============  ================
Figure                          Release 1.1     With recovery
==============================  ==============  ================
Setup, slow (ns)                +0.698          +0.484
Hold, slow / typ / fast (ns)    +0.28 / +0.18   +0.282 / +0.181
                                / +0.089        / +0.089
Power, typical (mW)             58.787          58.781
Repair buffers (cells, mW)      9,946, 2.388    10,005, 2.388
Hold cells (cells, mW)          1,304, 0.529    1,304, 0.529
Electrical check                pass            pass
==============================  ==============  ================

The cell counts and powers by kind come from ``scripts/power_budget.py`` on
both runs. The stage resized 312 cells (210 buffers and 45 inverters down,
23 flip-flops from ``sg13g2_sdfrbpq_2`` to ``_1``, 4 the other way) and added
59 ``sg13g2_buf_1``, 54 of them in the hold repair. In sign-off's figures
the resized cells went from 0.387 to 0.369 mW and the added ones took
0.013 mW, so the block saved 6 uW.

The recovery therefore gives almost nothing on this block. The power of the
cells off the critical paths is mostly the switching of their wires, and
the cells that carry it are already the smallest of their kind. For 6 uW the
stage spends 0.21 ns of sign-off setup slack and changes 371 cells. The ECO
revision was rebuilt from this layout (``make eco-layout``) and kept its
disturbance and clock tree checks; its port slack at slow stayed at 2.23 ns
(streams) and 2.21 ns (frame).

On the gated netlist of release 1.2
------------------------------------

The first record rebuild of the gated RTL (run ``record-1``) failed
sign-off's ``electrical`` check on one read register,
``g_chip[5].u_port.read_word[9]``, whose net read 308 fF at the slow corner
against the 300 fF of ``sg13g2_sdfrbpq_1``: the recovery had taken 79
registers from ``sg13g2_sdfrbpq_2`` to ``_1``. The stage now holds the
registers at their size, repairs slew and capacitance after the downsizing
on the extraction with sign-off's capacitance factors (the SRAMs' data
outputs aside), and stops if it adds a violation; electrical passed on the
same placement (run ``recover-rules``). The outcome is judged against the
0.35 ns floor itself, since rerouting the touched nets takes back a few
tens of ps of what the downsizing left.

In the recorded build of release 1.2 (run ``signoff-base-1.2``,
``build/conc/reports/10_recover.rpt``) the stage resized 502 cells and added
95 in its repairs; our setup at the slow corner went from 0.457 to
0.395 ns, and ``make recovery-power`` on that run's activity read 47.082
against 47.079 mW, a saving of 3 uW. Sign-off reads +0.425 ns.

What was not checked
--------------------

No full sign-off ran on the release 1.1 layouts above: DRC, LVS, antennas, the power grid,
IR drop, equivalence, the gate-level simulations and the ECO revision's
sign-off are open. The activity is that of release 1.1's layout, whose
rebuffer and hold cell names match these layouts except for the 59 new
cells.
