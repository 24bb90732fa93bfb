Release 1.5: setup repaired on sign-off's capacitance, a data transition limit, and the grade past its setup floor
===================================================================================================================

This record covers the sign-off of commit be03235. The build folder was
emptied (``make clean``) and the three levels were built with
``make signoff-base`` (base), ``make signoff-eco`` (ECO) and
``make LEVEL=conc_150 signoff-base`` (grade), each with
``SIGNOFF_FLAGS=--record``: the same steps as ``make signoff``, but the base
and the grade were laid out side by side, and the three sign-off runs then
ran side by side (5 cores each), to fit the session. The layouts use 4
threads each and repeat exactly: the recorded figures equal, to the last
digit, those of an earlier build of the same configuration (commit
bf2a9f8), whose folder was lost with its machine. The three release runs
(``signoff run --release``, own output folders) ran side by side on the same
builds after the records. The RTL, the bench and the limits are release
1.4's; ``tb/pending`` adds one row for each level's power goal (below).

Verdicts
--------

======================  =====================================================================
Run                     Verdict line
======================  =====================================================================
``signoff-base-1.5``    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
``signoff-eco-1.5``     SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
``signoff-150-1.5``     SIGNOFF PASS conc_150: 30 passed; not applicable: rebuilt, levels, faults, record
``release-base-1.5``    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults
``release-eco-1.5``     SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults
``release-150-1.5``     SIGNOFF PASS conc_150: 31 passed; not applicable: rebuilt, levels, faults
======================  =====================================================================

Each of the six runs notes that nothing fails under the power row of
``tb/pending`` (Power, below). The command did not refuse the rows.

The gap between the repairs and sign-off
-----------------------------------------

``make setup-gap`` puts each of sign-off's 50 worst setup endpoints at the
slow corner beside our routed figure (nominal extraction and times 1.12),
with the setup times and the worst-slew net of sign-off's path, and splits
the gap into the 1.12 capacitance, setup grown with slew, and the rest.
Release 1.4's layouts were rebuilt at 6485cdc in a folder of their own (run
``rebuild-1.4``: the recorded 1.4 slacks came out again, +0.4935 and
+0.1742 ns) and timed by the sign-off command's slack check alone. Full
tables: ``runs/setup_gap_1_4.txt`` and ``runs/setup_gap_1_5.txt``.

=========  ===========  ==========  ============  ===============  ===========
Level      Release      Gap mean    Gap max       1.12 cap / slew  Rest
=========  ===========  ==========  ============  ===============  ===========
conc       1.4          0.250 ns    0.373 ns      0.274 / 0.011    -0.036 ns
conc_eco   1.4          0.245 ns    0.373 ns      0.269 / 0.011    -0.035 ns
conc_150   1.4          0.206 ns    0.337 ns      0.230 / 0.011    -0.034 ns
conc       1.5          -0.007 ns   0.012 ns      -0.014 / 0.004   0.003 ns
conc_eco   1.5          0.007 ns    0.109 ns      0.001 / 0.004    0.002 ns
conc_150   1.5          -0.012 ns   0.088 ns      -0.014 / 0.002   0.000 ns
=========  ===========  ==========  ============  ===============  ===========

In release 1.5 the routed repair's own figure is taken on the scaled
extraction, so the "nominal" column is already near sign-off's; the largest
gaps left (0.109 and 0.088 ns) are at the stream pin clock gates' enables,
which the ECO leaves as the base revision's routed repair left them (ECO)
and where the gate's own clock arrives from a separate tap (grade).

Data slews
----------

``make data-slews`` on the hand-off views' slow SPEF (the constraints'
limit of 1.0 ns on the clocks' data paths):

=========  ====================================  =====================================
Level      Release 1.4 (pins over 1.0 ns)        Release 1.5 (pins over 1.0 ns)
=========  ====================================  =====================================
conc       1.80 ns (2,095)                       0.841 ns (0), an ``sg13g2_or2_1`` into ``g_chip[3].u_port.buffer_data[24]``
conc_eco   1.80 ns                               0.841 ns (0), the same net
conc_150   1.75 ns (2,406)                       0.767 ns (0), at ``rebuffer15420/A``
=========  ====================================  =====================================

Sign-off's ``electrical`` check holds the same limit from the SDC and passed
in all six runs.

The five worst setup endpoints
-------------------------------

From sign-off's timing at the slow corner, mode func (the first five rows of
each table in ``runs/setup_gap_1_5.txt``; slack in ns, the worst-slew
driver of the path and its load):

* Base and ECO: ``g_chip[2].u_port.read_word[33]`` +0.904
  (``sg13g2_buf_1``, 51 fF), ``read_word[12]`` +0.923, ``read_word[0]``
  +0.943, ``g_chip[3].u_port.read_word[0]`` +0.958 and ``read_word[5]``
  +0.967 (base); in the ECO the fourth is the stream pin clock gate of
  ``g_chip[3]`` at +0.953. All are SRAM reads into the port's read
  register, no longer finder paths.
* Grade: ``g_chip[0].u_port.read_word[4]`` +0.468 (``sg13g2_buf_1``,
  25 fF), the stream pin clock gate of ``g_chip[1]`` +0.473, ``g_chip[0]``
  ``read_word[12]`` +0.487 and ``read_word[8]`` +0.520, the clock gate of
  ``g_chip[6]`` +0.534.

The grade's floor of +0.35 ns is met with no RTL change, so item 4's
register copies of ``read_count`` were not made; review row G4 is answered
by run ``signoff-150-1.5``: none of its 50 worst setup endpoints lies in
the finders that ``read_count`` feeds. No multicycle path was added.

Release 1.4 against 1.5
-----------------------

========================================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                                    Base 1.4         Base 1.5         ECO 1.4          ECO 1.5          Grade 1.4        Grade 1.5
========================================  ===============  ===============  ===============  ===============  ===============  ===============
Setup, slow (ns)                          +0.494           +0.905           +0.494           +0.905           +0.174           +0.468
Hold, slow / fast (ns)                    0.191 / 0.037    0.135 / 0.049    0.191 / 0.037    0.135 / 0.049    0.225 / 0.082    0.188 / 0.068
Core reset recovery / removal (ns)        4.270 / 0.443    4.078 / 0.498    4.270 / 0.443    4.078 / 0.498    3.629 / 0.493    3.415 / 0.466
Bunch reset root nets                     1                1                1                1                2 (failed)       1
Stream in, setup / hold (ns)              1.937 / 0.086    1.953 / 0.098    0.937 / 0.086    0.953 / 0.098    0.350 / 0.090    0.472 / 0.072
Frame out, setup / hold (ns)              3.174 / 0.190    3.382 / 0.132    2.160 / 0.244    2.348 / 0.184    1.645 / 0.186    1.946 / 0.169
Downlink, setup / hold (ns)               13.228 / 0.126   13.031 / 0.109   the same         the same         13.180 / 0.082   12.841 / 0.121
Frame through slow view (ns)              +1.099           +1.119           +0.085           +0.084           -0.640           -0.291
Stream / frame pins with a delay cell     0 / 0            0 / 0            0 / 0            0 / 0            3 / 25           1 / 0
Clock mean arrival, slow (ns)             2.055            2.230            2.055            2.230            2.251            2.203
Insertion / skew, slow (ns)               2.33 / 0.52      2.49 / 0.48      2.33 / 0.52      2.49 / 0.48      2.55 / 0.57      2.48 / 0.56
Delay cells in the clock network          54               66               54               66               77               60
Worst data slew, slow (ns)                1.80             0.841            1.80             0.841            1.75             0.767
Power, sign-off (mW)                      51.25            51.47            51.28            51.50            55.88            56.20
Static IR drop                            0.17%            0.11%            0.17%            0.11%            0.14%            0.17%
Overflow, last iteration / final pass     1,360 / 1,101    1,274 / 1,567    unchanged        unchanged        1,172 / 1,287    1,734 / 1,470
Cell area (um2)                           640,162          666,485          640,752          667,075          645,698          665,204
========================================  ===============  ===============  ===============  ===============  ===============  ===============

Sources: sign-off's report.json (setup, hold, mean, skew, power, IR, area),
``make port-slack``, ``make view-arcs``, ``make reset-report``, ``make
port-cells``, ``make clock-report`` (insertion, skew over every sink, delay
cells), ``make data-slews`` and the route log. The grade's sign-off skew
(registers only) is 0.547 ns; the base revision's 0.485 ns.

Figures that moved the wrong way
--------------------------------

* Clock mean arrival (base 2.055 to 2.230 ns) and the clock network's delay
  cells (54 to 66). The repairs now see 12% more capacitance on every clock
  wire and buffer the leaf nets harder; the trunk taps are padded up to the
  later latest tap. The insertion rose from 2.33 to 2.49 ns, still within
  2.7 ns.
* Hold at slow fell (0.191 to 0.135 ns) and core reset recovery fell (4.270
  to 4.078 ns): both follow the later mean; both stay well inside their
  limits. Base frame hold 0.190 to 0.132 ns and downlink hold, likewise.
* Global-route overflow of the final pass: base 1,101 to 1,567, grade 1,287
  to 1,470 (the grade's last iteration 1,172 to 1,734). The repairs at
  global route now add more and larger buffers (cell area +4%), most of them
  on the finders' and the SRAM ports' nets beside the channel mouths, where
  the overflow was already. Detailed routing still ends clean (sign-off
  ``routing``, ``drc``).
* Power by sign-off rose 0.2 mW in the base revision (51.25 to 51.47 mW)
  and 0.3 mW in the grade, with the added repair buffers.
* The spare cells' reach was not measured on this build; on the earlier
  build of the same configuration (bf2a9f8) the farthest register lay
  197 um from a spare of one kind (``a22oi_1``, among the ports), against
  181 um in release 1.4: missed, since placement moved with the new repairs.

Power
-----

Sign-off prices the SRAMs as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were
independent: 31.32 mW for the eight at 137.5 MHz (34.04 mW in the grade).
``make power-budget`` counts them from the access pattern, 8 x 35.3 pJ a
period: 38.83 mW (grade 42.36 mW), so that the block draws 58.98 mW at
137.5 MHz (goal 52.9 mW) and 64.52 mW in the grade (goal 57.7 mW). The goal
is met on sign-off's pricing and missed on the count. Each level's power
goal is open in ``tb/pending`` with a reason that starts with 'tool:'; the
command gave SIGNOFF PASS with a note that nothing fails under the row.

The bunch reset
---------------

``make reset-report`` passes in all three levels: the bunch reset
synchronizer reaches its tree by one net (root ``_24756_`` in the 137.5 MHz
revisions, ``_24896_`` in the grade), since its output net and the tree are
dont_touch once the tree is built. The damaged-input runs of the reset
report and the port cells report ran and were caught in all three levels.

The clock attempt
-----------------

Run ``clock-lanes`` (``runs/clock_pads.rst``) hung the early taps from a
chain of buffers along the trunk's lane in place of delay-cell pads. The
clock network's delay cells fell from 54 to 9 (grade 77 to 18), but the base
revision's mean arrival did not fall (2.068 to 2.069 ns), so it was not
kept. The grade's frame pins with a delay cell went from 25 to 0 in this
release through the shift-mode port margin and the held port cells
(specification, Clocking), not through the clock attempt.

Pictures
--------

``runs/layout.png`` (base, run ``signoff-base-1.5``) and
``runs/layout_150.png`` (grade, run ``signoff-150-1.5``) are new, made with
``scripts/layout_picture.tcl`` from each final DEF.
