Release 1.6: area and routability recovery
==========================================

This record covers the sign-off of commit eb4b793. The RTL, the bench and
the limits are release 1.5's. The build folder was emptied (``make clean``),
the base revision and the grade were laid out side by side (4 threads each),
and then ``make signoff-base``, ``make signoff-eco`` and
``make LEVEL=conc_150 signoff-base`` ran side by side with
``SIGNOFF_FLAGS=--record`` and ``SIGNOFF_JOBS=5``: the steps of
``make signoff`` with the levels in parallel. The three release runs
(``signoff run --release``, own output folders) ran side by side on the same
builds afterwards. The layouts repeat exactly: the recorded base and grade
layouts have the same DEF as the preview layouts ``cts-recover`` and
``grade-slew-100``.

Verdicts
--------

======================  =====================================================================
Run                     Verdict line
======================  =====================================================================
``signoff-base-1.6``    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
``signoff-eco-1.6``     SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
``signoff-150-1.6``     SIGNOFF PASS conc_150: 30 passed; not applicable: rebuilt, levels, faults, record
``release-base-1.6``    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults
``release-eco-1.6``     SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults
``release-150-1.6``     SIGNOFF PASS conc_150: 31 passed; not applicable: rebuilt, levels, faults
======================  =====================================================================

Every own check of ``make signoff-base`` and ``make signoff-eco`` passed on
the same builds, and each check with a damaged input failed on it as it
must. The power goals stay open in ``tb/pending`` with their 'tool:'
reasons (Not checked, below). Each of the six runs notes that nothing fails
under the power row of ``tb/pending``, since sign-off's own pricing meets
the goal. The command did not refuse the rows.

Where the cells come from
-------------------------

Each layout step now writes a snapshot of its instances, and
``make cell-causes`` charges every added, removed or resized cell to its
step. The full tables are ``runs/cells_1_4.txt`` (release 1.4 rebuilt at
6485cdc with the snapshots, run ``rebuild-1.4-cells``),
``runs/cells_1_5.txt`` (release 1.5 rebuilt at d3402ea with the snapshots,
run ``rebuild-1.5``, the same layouts as the recorded ones) and
``runs/cells_1_6.txt`` (this release). The specification's section Cells
added by the layout has the summary by step for both releases.

The reading of release 1.5 (base revision, um2 of cells):

* Repair at global placement: +39,162 against +17,629 in release 1.4. The
  placer's repair buffers long nets to the data transition limit of
  1.0 ns, 2,044 more buffers, 727 of them on the receivers' pin and word
  registers' nets and 374 on the SRAM ports' nets.
* Setup repair on global routes: +7,818 against -103. 13 endpoints read
  under the margin of 0.52 ns (worst +0.388 ns), and the tool resized 1,949
  cells and added 821 buffers, since before detailed routing it sizes every
  cell together once a path fails (``RSZ-9969`` in the route log). This is
  where the 0.41 ns of setup past the aim came from: the worst path went to
  +0.778 ns on global routes and +0.905 ns at sign-off.
* Setup repair after the tree: -5,853 against -1,778, by the same
  behaviour, here recovering area because the worst path read above about
  0.1 ns. On preview layouts that differed only in their spare cells it
  upsized instead, by up to +3,551 um2 (run ``reach-150``).
* Hold repair, the clock tree, tie cells, spares and port buffers: within
  1,000 um2 of release 1.4 each.

Fixes and their measure
-----------------------

=====================================================  ===============  ============================
Change (run)                                           Base cell area   Overflow last / final
=====================================================  ===============  ============================
Release 1.5 rebuilt (``rebuild-1.5``)                  666,485          1,274 / 1,567
Failing paths only on global routes, with design
repair there (``route-design-repair``)                 661,164          1,274 / 1,496
Clock leaves keep the latest register
(``leaf-latest``)                                      661,107          1,694 / 1,514
Mouth registers at double drive, centred spares
(``double-drive``)                                     659,449          1,584 / 1,333
Failing paths only after the tree, reach between
cell centres (``cts-failing-paths``)                   666,215          1,595 / 1,304
Slack beyond the aim back to area after the tree
(``cts-recover``, commit eb4b793)                      662,372          1,432 / 1,345
Without the data transition limit (``no-slew-limit``)  645,255          1,385 / 1,113
=====================================================  ===============  ============================

The preview layouts differ by one change each, in the order of the table,
except ``no-slew-limit``, which is commit eb4b793 with the limit taken out
of the constraints. Two further attempts were not kept: the limit lifted at
global placement alone (``gpl-no-slew-limit``, 661,352 um2, final overflow
1,637) and power recovery on global routes (``route-recover``, 661,124 um2,
no gain). Placement of this block is sensitive: a change of the spare
groups alone moved the cell area by up to 11,500 um2 through the setup
repair after the tree (``reach-150``), which is why that repair now changes
only failing paths and gives slack back explicitly.

The grade keeps the data transition limit of 1.0 ns. The specification
(Budgets, Data transition limit) shows why: with the worst small driver a
1.0 ns edge costs 0.834 ns, 1 ps over one eighth of the period, and 0.95 ns
cost 4,286 um2 on the grade's preview (``grade-slew-095``: 669,055 um2,
setup +0.46 ns ours; ``grade-slew-100``: 664,769 um2, sign-off +0.370 ns).

Cell area is still over release 1.4's at every level: the limit alone
holds it there. Without it the base revision reaches 645,255 um2 and the
grade 645,524 um2, but the grade's routed setup then reads +0.06 ns against
its floor of +0.35 ns (``no-slew-limit``).

Congestion
----------

The global router's overflow after the repairs on global routes, from
``make congestion-picture`` (yellow is one track short, red six or more):

=================================  =================================
Release 1.5, base                  Release 1.6, base
=================================  =================================
.. image:: congestion_1_5.png      .. image:: congestion_1_6.png
=================================  =================================

=================================  =================================
Release 1.5, grade                 Release 1.6, grade
=================================  =================================
.. image:: congestion_1_5_150.png  .. image:: congestion_1_6_150.png
=================================  =================================

The overflow stays inside the channels near their mouths, in channels 1
and 2 above all. Of the buffers and delay cells there, about 1,040 are the
hold delay cells at the SRAMs' write inputs, as in every release. The
buffers on the read and word nets that release 1.5 added across the mouths
are gone with the double-drive registers (mouth cells 666 to 547, channel
cells 2,462 to 2,239, base). The final pass still misses release 1.4's
figures, and without the data transition limit it comes within 12 tracks
of them (run ``no-slew-limit``: 1,385 and 1,113).

Clock
-----

In release 1.5 the three leaves above the configuration's late-count
registers were sized down to the leaf slew aim, those registers became the
clock's latest (2.477 ns at the placement estimate, against 2.333 ns in
release 1.4), and every tap was padded up to them. The leaves are now sized
down only while their registers stay no later than the latest register as
built. From ``make clock-report`` and sign-off's ``clock_latency_ns``:

=========================================  ============  ============  ============  ============
Figure                                     Base 1.5      Base 1.6      Grade 1.5     Grade 1.6
=========================================  ============  ============  ============  ============
Mean arrival, slow, sign-off (ns)          2.230         2.091         2.203         1.969
Mean arrival, slow, our report (ns)        2.244         2.105         \-            1.980
Insertion / skew, slow, every sink (ns)    2.49 / 0.48   2.39 / 0.56   2.48 / 0.56   2.27 / 0.55
Delay cells in the clock network           66            69            60            46
Clock gate pads (layout log)               5             22            \-            \-
=========================================  ============  ============  ============  ============

The grade meets both aims. The base revision's mean arrival fell by
0.139 ns but misses 2.055 ns by 0.036 ns, and its delay cells rose to 69
against the aim of 54. The layout log names the cause: the tap of channel
2's gates, with 1,286 sinks, was built the latest (middle arrival 2.100 ns,
against 1.87 to 2.06 ns for the other gate taps and 1.10 to 1.70 ns for the
register taps), the other taps were padded up to it, and the gated branches
that then fell more than 0.35 ns behind the latest register took 22 pads
after their gates (5 in release 1.5). The preview layout ``double-drive`` had 54 delay cells
and a mean of 2.007 ns (our report); the difference lies in the placement
around that tap, not in a setting.

Spare reach
-----------

``make spare-reach`` on each level's routed DEF (distance between cell
centres to the nearest spare of each kind, limit 181 um):

==========  ======================================================================
Level       Farthest register
==========  ======================================================================
conc        169.7 um, ``u_stub_pipe.final_marker`` (pipeline) to a ``nand2_1``
conc_eco    169.7 um, the same (the ECO keeps the base's spares)
conc_150    163.2 um, ``u_control.u_config.packet_errors[2]`` (control) to a ``nand2_1``
==========  ======================================================================

Release 1.5's base revision read 190.4 um on the same measure. The check
failed as it must on a copy of the base DEF without its 68 ``a22oi_1``
spares.

The five worst setup endpoints
-------------------------------

From ``make setup-gap`` (sign-off's timing at the slow corner, mode func;
slack in ns, the worst-slew driver of the path and its load):

* Base: ``g_chip[0].u_port.read_word[19]`` +0.822 (``sg13g2_buf_1``,
  22 fF), ``read_word[4]`` +0.834, ``read_word[8]`` +0.841,
  ``read_word[17]`` +0.887 and ``read_word[7]`` +0.901, all SRAM reads into
  the port's read register.
* ECO: the same four, then the stream pin clock gate of ``g_chip[5]`` at
  +0.899.
* Grade: the stream pin clock gate of ``g_chip[2]`` +0.370
  (``sg13g2_nand4_1``, 11 fF), ``g_chip[7].u_port.read_word[21]`` +0.412,
  and the gates of ``g_chip[4]`` +0.414, ``g_chip[1]`` +0.420 and
  ``g_chip[0]`` +0.422.

Setup of the 137.5 MHz revisions still reads 0.33 ns past the aim. The
routed figure on global routes was +0.63 ns after the repair there and
+0.82 ns at sign-off, so the global-route estimate reads about 0.2 ns
below sign-off on these paths. The repairs keep their margins, since the
grade needed its repair on global routes (worst path -0.44 ns there before
it) and a routed round to reach its floor.

Release 1.5 against 1.6
-----------------------

========================================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                                    Base 1.5         Base 1.6         ECO 1.5          ECO 1.6          Grade 1.5        Grade 1.6
========================================  ===============  ===============  ===============  ===============  ===============  ===============
Cell area (um2)                           666,485          662,372          667,075          662,962          665,204          664,769
Setup, slow (ns)                          +0.905           +0.822           +0.905           +0.822           +0.468           +0.370
Hold, slow / fast (ns)                    0.135 / 0.049    0.144 / 0.069    0.135 / 0.049    0.145 / 0.069    0.188 / 0.068    0.250 / 0.062
Core reset recovery / removal (ns)        4.078 / 0.498    4.270 / 0.445    4.078 / 0.498    4.270 / 0.445    3.415 / 0.466    3.678 / 0.506
Stream in, setup / hold (ns)              1.953 / 0.098    1.899 / 0.069    0.953 / 0.098    0.899 / 0.069    0.472 / 0.072    0.370 / 0.111
Frame out, setup / hold (ns)              3.382 / 0.132    3.272 / 0.143    2.348 / 0.184    2.271 / 0.191    1.946 / 0.169    1.805 / 0.181
Downlink, setup / hold (ns)               13.031 / 0.109   13.176 / 0.110   the same         the same         12.841 / 0.121   13.212 / 0.090
Frame through slow view (ns)              +1.119           +1.161           +0.084           +0.166           -0.291           -0.181
Stream / frame pins with a delay cell     0 / 0            0 / 0            0 / 0            0 / 0            1 / 0            0 / 0
Clock mean arrival, slow (ns)             2.230            2.091            2.230            2.091            2.203            1.969
Delay cells in the clock network          66               69               66               69               60               46
Worst data slew, slow (ns)                0.841            0.778            0.841            0.778            0.767            0.743
Power, sign-off (mW)                      51.47            51.51            51.50            51.54            56.20            56.07
Power, access-pattern count (mW)          58.98            59.02            \-               \-               64.52            64.38
Static IR drop                            0.11%            0.17%            0.11%            0.17%            0.17%            0.09%
Overflow, last iteration / final pass     1,274 / 1,567    1,432 / 1,345    unchanged        unchanged        1,734 / 1,470    1,295 / 1,335
Spare reach (um)                          190.4            169.7            190.4            169.7            168.1            163.2
ECO cells added or moved                  \-               \-               65 (0.15%)       65 (0.15%)       \-               \-
========================================  ===============  ===============  ===============  ===============  ===============  ===============

Sources: sign-off's report.json (area, setup, hold, mean arrival, power,
IR), ``make port-slack``, ``make view-arcs``, ``make reset-report``,
``make port-cells``, ``make clock-report``, ``make data-slews``,
``make power-budget``, ``make spare-reach``, ``make eco-disturbance`` and
the route log. Release 1.5's spare reach is the same script run on the
rebuilt release 1.5 layouts. Latency (8 cycles) and throughput (3.0 cycles
a bunch) are unchanged, from the bench in every run. The ECO's clock tree is
unchanged (``make eco-clock-tree``).

Targets missed
--------------

* Cell area: over release 1.4's 640,162 / 640,752 / 645,698 um2 at every
  level (Cells, above). The data transition limit holds it there.
* Overflow: base 1,432 / 1,345 against 1,360 / 1,101, grade 1,295 / 1,335
  against 1,172 / 1,287. Without the limit the base comes to 1,385 /
  1,113 and the grade to 1,275 / 1,058.
* Clock of the base revision: mean arrival 2.091 against 2.055 ns, and 69
  delay cells against 54 (Clock, above).

Figures that moved the wrong way
--------------------------------

* Setup at the ports: stream setup 1.953 to 1.899 ns (base), frame setup
  3.382 to 3.272 ns (base), the grade's stream 0.472 to 0.370 ns and frame
  1.946 to 1.805 ns. The repair after the tree now gives slack beyond the
  level's aim back to area, and the port paths, with their margins, lose
  some of theirs. The grade's stream setup is its worst path, at the floor
  plus 0.02 ns.
* Stream hold of the 137.5 MHz revisions 0.098 to 0.069 ns, the grade's
  fast hold 0.068 to 0.062 ns and downlink hold 0.121 to 0.090 ns, and the
  base's core reset removal 0.498 to 0.445 ns. They follow the earlier
  clock: the pin registers and the bunch-clock ports now stand closer to the
  mean. All stay above zero.
* Power by sign-off of the 137.5 MHz revisions, +0.04 mW, and their IR
  drop, 0.11% to 0.17% of the supply, both far inside their limits. We did
  not split the power change by cause. The 1,008 double-drive registers
  and the 22 gate pads are candidates.
* Delay cells in the base's clock network, 66 to 69 (Clock, above).

Not checked
-----------

The power goals stay open in ``tb/pending`` for every level: the count from
the access pattern gives 59.02 mW at 137.5 MHz (goal 52.9 mW) and 64.38 mW
in the grade (goal 57.7 mW), where sign-off's pricing meets them. Density
and fill, the inside of the SRAMs and glitch power are not checked, as in
earlier releases. The placement sensitivity above was seen on single
layouts. No study over placer seeds was run.
