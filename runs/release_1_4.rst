Release 1.4: the 150 MHz grade, and the clock tree's port and SRAM taps in all three levels
===========================================================================================

This record covers ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder at commit 513af89, which built and recorded the base and ECO
revisions (runs ``signoff-base-1.4`` and ``signoff-eco-1.4``), the grade's
sign-off recorded afterwards at commit 4d9ce66 (run ``signoff-150-1.4``),
and the release runs that followed on the same builds. Release 1.3 (commit
8139ffe, runs ``signoff-base-1.3`` and ``signoff-eco-1.3``,
``runs/release_1_3.rst``) is the reference; its layout was also rebuilt
from 8139ffe through the hand-off views in a folder of its own (run
``rebuild-1.3``), so that the new reports could read it.

In the ``make signoff`` run the grade's sign-off failed one check:
``electrical``, with ``_26178_`` (an ``sg13g2_nand3_1`` by the downlink pins
driving about 1,300 um of wire) at 2.532 ns of slew against 2.507 ns at the
slow corner. Our routed repair read slews on the nominal extraction, where
sign-off adds 12% of capacitance at that corner. Commit 341a667 makes each
routed repair round check the slew at sign-off's capacitance and buffer
every net over the limit. The base revision's routed database then came out
byte for byte the same (no net over), so its and the ECO's records stand;
the grade took one buffer in its last layout stage. A partial sign-off of the
grade then failed ``sdc`` on the bunch chain's scan ports, whose functional
budgets of 2.6 and 2.9 ns were below a configuration entry of 3.6 ns;
commit 4d9ce66 gives that entry the base budgets, as in the other levels.
The grade's sign-off was then recorded with ``make LEVEL=conc_150
signoff-base SIGNOFF_FLAGS=--record``, which also ran our own checks on its
build.

The limits of the 137.5 MHz revisions are release 1.3's. The grade's are
``signoff/conc_150.limits.toml``; the bench (``tb/``) is locked as at
8139ffe, and ``tb/pending`` keeps its two rows. The RTL is release 1.3's.

The trial at 150 MHz
--------------------

Release 1.3's RTL and flow, with the core clock at 6.6667 ns in the
synthesis and layout constraints and the base revision's pins, were laid out
to the routed repair in a folder of their own (run ``trial-150``, 4 threads).
Our extraction after the routed repair read these classes of setup
endpoints under 0.95 ns at the slow corner (``scripts/path_classes.tcl`` on
that layout and its routed SPEF, with the 3.6 ns budgets; the placement
estimate after the tree read the same order, with 554 endpoints under
0.6 ns). On the grade's record build the same script reads the SRAM read at
+0.412 ns, the finders at +0.487 ns and the alignment unit at +0.492 ns.

=====================================  =========  ======================================  ==============
Class                                  Endpoints  Worst path                              Worst (ns)
=====================================  =========  ======================================  ==============
SRAM read into ``read_word``           488        chip 0 ``A_DOUT[29]`` to                +0.285
                                                  ``read_word[29]``
``u_align``                            52         ``g_chip[4].u_receiver.word[61]`` to    +0.451
                                                  ``u_align.lost[4]``
Finder stage 2                         92         ``corr_aligned[17]`` to                 +0.470
                                                  ``stub_bend[1]`` (finder 2)
Configuration into the finders         38         ``u_config.window[2]`` to               +0.568
                                                  ``side_hit[7]`` (finder 6)
Stream valid into ``u_pin_high_gate``  9          ``stream2_valid`` to the gate's enable  +0.637
Final selection                        23         ``entry_key[1]`` to ``stub[41]``        +0.711
=====================================  =========  ======================================  ==============

Every class met, and only the SRAM read fell under the specification's
0.35 ns floor once sign-off's usual 0.15 ns below our figure is allowed for.
Its cause is the macro's 5.2 ns to ``A_DOUT`` with the derate and a macro
clock that release 1.3 aimed at the earliest register; the logic classes
keep 4.3 ns or less of the 4.8 ns a stage has at 150 MHz. So the RTL is
unchanged in all three levels (specification, The 150 MHz grade), and the
change is in the clock tree.

Clock tree in all three levels
------------------------------

Release 1.3 aimed every register and gate tap on the trunk at the latest of
them, with delay-cell pads, the SRAM taps at the earliest register, and put
the stream pin registers' gates on the gated taps of channel 3. The pin
registers clocked 0.17 ns after the mean, and 233 stream pins took a hold
delay cell. This release (commit c469d63, specification, The 150 MHz
grade):

* gives the stream pin gates a tap of their own, fed from the root beside
  their strip and matched with buffers to 0.125 ns before the mean, the
  gates first matched among themselves to within 0.1 ns;
* stands each stream pin's input buffer among its registers;
* aims the SRAM taps 0.4 ns ahead of the latest register;
* aims the frame tap 0.1 ns after the mean, with buffer pads;
* keeps 0.02 ns of hold margin at the stream and frame ports in the
  layout's repairs.

Figures of each level's record build (``make clock-report`` on the hand-off
views' SPEF; the mean is over the 4,820 register clock pins; sign-off's
``clocks`` figures from the recorded runs), against release 1.3 rebuilt at
8139ffe (run ``rebuild-1.3``, the same flow at the same thread count):

=========================================  ============  ============  ============
Figure                                     Release 1.3   137.5 MHz     150 MHz
=========================================  ============  ============  ============
Delay cells in the clock network           106           54            77
Mean arrival, slow (ours / sign-off)       2.229/2.214   2.068/2.055   2.263/2.251
Mean arrival, typical / fast (ours)        1.393/0.920   1.294/0.856   1.412/0.929
Insertion delay, slow (latest sink)        2.420 ns      2.329 ns      2.545 ns
Skew, slow, every sink (ours / sign-off)   0.385/0.369   0.519/0.478   0.566/0.566
SRAM clock pins, slow                      2.130-2.222   1.810-1.836   2.033-2.080
Port skew, slow (sign-off)                 \-            0.219 ns      0.281 ns
Stream pins through a delay cell           233           0             3
=========================================  ============  ============  ============

The 137.5 MHz column holds for the base and ECO revisions alike: the ECO
changes no clock cell, and its reports give the same figures. Sign-off's
port skew is the largest distance of a register on a port path from the
mean, within its limit of 0.3 ns in both.

The taps on the trunk still take delay-cell pads up to the latest tap: 54
delay cells in the 137.5 MHz revisions and 77 in the grade, against
106 in release 1.3. The pin tap's and the frame tap's pads are buffers. By
the tree stage's log, the latest register at the placement estimate came at
2.49 ns in release 1.3 and at 2.35 ns now, and the gate matching added 44
pads then and 5 now: the pin registers, at the far end of channel 3's gated
tap in their strip, no longer set the arrival that the other taps are
matched to, and the mean follows. A tap on a later trunk point, or a longer
tap wire, in place of the remaining delay-cell pads was not tried.

Ports
-----

``make port-cells`` on each level's fast view (the SPEF that sign-off's
fast corner reads):

===================================  ============  ============  ============  ============
Figure                               1.3 base      Base 1.4      ECO 1.4       150 MHz
===================================  ============  ============  ============  ============
Stream pins through a delay cell     233           0             0             3
Worst stream hold, fast              +0.112        +0.080        +0.080        +0.136
Same without the delay cells         -0.074        +0.080        +0.080        +0.088
Hold from the pin registers, fast    \-            +0.096        +0.096        +0.116
Frame pins driven by a delay cell    0             0             0             25
===================================  ============  ============  ============  ============

The stream pin registers clock about 0.1 ns before the mean at fast (port
skew in sign-off's ``clocks``: 0.219 ns at slow in the 137.5 MHz revisions,
0.281 ns in the grade, the largest of any register on a port path). Each
pin's buffer stands in the strip with its registers; the mouth of the
stream gap, where each pin's wire used to split into two, is clear in the
congestion pictures. The ECO revision's stream setup, the tightest of the
137.5 MHz stream paths, is +0.937 ns (release 1.3: +0.616 ns), and the
grade's +0.350 ns, on ``stream*_valid`` into the pin gates' enables.

The frame registers aim 0.1 ns after the mean. In the 137.5 MHz revisions
no frame pin has a delay cell, and the ECO revision's frame outputs keep
+0.085 ns through the slow view from the clock port (release 1.3:
+0.030 ns). In the grade 25 frame pins took a hold delay cell, which stays
open (What was tried).

Release 1.3 against 1.4
-----------------------

Sign-off figures are the recorded runs'; ours are named. The 1.3 columns are
``runs/release_1_3.rst``'s; the clock network's delay cells and mean by our
report, the SRAM read and the SRAM write-data hold of release 1.3 are from
run ``rebuild-1.3``.

=====================================  ============  ============  ============  ============  ============
Figure                                 Base 1.3      Base 1.4      ECO 1.3       ECO 1.4       150 MHz 1.4
=====================================  ============  ============  ============  ============  ============
Setup, slow (sign-off)                 +0.495        +0.494        +0.495        +0.494        +0.174
Hold, slow / fast (sign-off)           0.202/0.037   0.191/0.037   0.202/0.037   0.191/0.037   0.225/0.082
Core reset recovery, slow (ours)       +4.210        +4.270        +4.210        +4.270        +3.629
Core reset removal, fast (ours)        +0.457        +0.443        +0.457        +0.443        +0.493
Stream inputs, setup / hold            1.616/0.071   1.937/0.086   0.616/0.071   0.937/0.086   0.350/0.090
Frame outputs, setup / hold            3.291/0.156   3.174/0.190   2.267/0.209   2.160/0.244   1.645/0.186
Downlink inputs, setup / hold          13.169/0.125  13.228/0.126  13.169/0.125  13.228/0.126  13.180/0.082
Frame view slack, slow (clock port)    1.050         1.099         0.030         0.085         -0.640
Frame arc, slow, port / mean           3.103/0.889   3.054/0.999   3.423/1.209   3.368/1.313   3.487/1.236
Delay cells at frame / stream pins     0 / 233       0 / 0         0 / 233       0 / 0         25 / 3
SRAM read, worst, slow (views)         +0.802        +0.876        \-            \-            +0.425
SRAM write data hold, fast (views)     +0.031        +0.030        \-            \-            +0.113
SRAM clock lead on the mean, slow      0.01-0.10     0.24-0.27     \-            \-            0.19-0.24
Clock latency, slow, mean (sign-off)   2.214 ns      2.055 ns      2.214 ns      2.055 ns      2.251 ns
Clock skew, slow (sign-off)            0.369 ns      0.478 ns      0.369 ns      0.478 ns      0.566 ns
Port skew, slow (sign-off)             \-            0.219 ns      \-            0.219 ns      0.281 ns
Clock insertion / skew, slow (ours)    2.420/0.385   2.329/0.519   2.420/0.385   2.329/0.519   2.545/0.566
Delay cells in the clock network       106           54            106           54            77
Power, workload                        51.45 mW      51.25 mW      51.49 mW      51.28 mW      55.88 mW
Clock power                            5.29 mW       5.24 mW       5.29 mW       5.24 mW       5.77 mW
Leakage power                          47 uW         47 uW         47 uW         47 uW         47 uW
Static drop, VDD / VSS                 0.17/0.08%    0.17/0.08%    0.17/0.08%    0.17/0.08%    0.09/0.14%
Global-route overflow, last / final    1,290/1,157   1,360/1,101   unchanged     unchanged     1,172/1,287
Decap cells placed                     1,682.8 pF    1,689.5 pF    unchanged     unchanged     1,673.7 pF
Supply capacitance counted             2,304.3 pF    2,303.4 pF    unchanged     unchanged     2,290.8 pF
Cell area (sign-off)                   644,742 um2   640,162 um2   645,331 um2   640,752 um2   645,698 um2
Wire length                            3.775 m       3.767 m       3.784 m       3.776 m       3.852 m
Spare cells (groups)                   1,330 (70)    1,330 (70)    1,330 (70)    1,330 (70)    1,292 (68)
Spare reach, farthest register         181 um        181 um        181 um        181 um        183 um
Flip-flops                             4,865         4,865         4,865         4,865         4,865
Clock gates                            117           117           117           117           117
Buffers                                4,938         5,043         5,003         5,108         5,368
Inverters                              5,037         5,049         5,037         5,049         5,111
Delay cells                            1,553         1,147         1,553         1,147         1,280
Tie cells                              2,261         2,261         2,261         2,261         2,254
Antenna diodes                         87            35            87            35            57
Other logic                            20,215        20,215        20,215        20,215        20,401
Decap cells                            49,479        49,682        49,479        49,682        49,273
Filler cells                           55,658        55,692        55,723        55,757        56,596
ECO: cells added, moved or removed     \-            \-            65 of 40,411  65 of 40,070  \-
ECO: clock cells / nets unchanged      \-            \-            1,196/1,198   1,164/1,166   \-
=====================================  ============  ============  ============  ============  ============

What moved, 137.5 MHz revisions, by more than the noise of a rebuilt layout
(about 0.05 ns of setup and 0.15 mW of clock power):

* Setup at slow held at +0.494 ns (1.3: +0.495), 0.0015 ns short of the
  target to hold release 1.3's: the same class of finder path, whose small
  driver reads 0.35 ns better in our extraction than at sign-off. Missed.
* Stream inputs: +0.32 ns of setup and +0.015 ns of hold, no delay cell
  (the pin tap, Clock tree).
* Frame outputs: -0.12 ns of setup counted from the mean, +0.05 ns through
  the slow view from the clock port (the mean fell 0.16 ns, the frame
  registers aim 0.1 ns after it).
* Clock: the mean fell from 2.214 to 2.055 ns, and sign-off's skew rose
  from 0.369 to 0.478 ns, the stream pin registers now clocking 0.22 ns
  before the mean.
* Delay cells fell from 1,553 to 1,147: the stream pins' 233, 52 in the
  clock network and about 120 on other hold paths. Antenna diodes fell from
  87 to 35; that was not traced.
* Power 51.25 mW (-0.20 mW; clock power -0.05 mW).
* Global route: 1,360 tracks at the last iteration (+70, missed) and 1,101
  after the final pass (-56), both inside the channel mouths.

The grade
---------

Level ``conc_150`` has its own synthesis (30,479 cells, 4,865 registers)
and layout, with the ECO revision's pins (sign-off ``frozen``: ports, pins,
pin order and outline against ``build/conc_eco/final.def``), the base
revision's flow and settings, and the floorplan's frame pins on the north
edge. The final selector and the frame registers stand in the north-east
corner region, below the frame pins:

.. image:: layout_150.png
   :alt: The routed 150 MHz grade: the SRAM column on the west above the
         notch, the finders, group selectors and filter at the channel
         mouths, the final selection and frame registers in the north-east
         corner under the frame pins on the north edge's east half

Sign-off's five worst setup paths of ``clk`` at slow (run
``signoff-150-1.4``, ``timing/func/slow_1p08V_125C/setup.rpt``):

=====  ===================================  ===========================================  ========
Rank   Start                                End                                          Slack
=====  ===================================  ===========================================  ========
1      ``u_align.read_count[8]``            ``g_finder[6].u_finder.side_hit[5]``         +0.174
2      ``u_align.read_count[10]``           ``g_finder[1].u_finder.side_hit[2]``         +0.191
3      ``g_chip[3].u_receiver.word[60]``    ``u_align.lost[3]``                          +0.280
4      ``u_align.read_count[8]``            ``g_finder[6].u_finder.side_hit[8]``         +0.289
5      ``u_control.u_config.offsets[0]``    ``g_finder[0].u_finder.side_hit[5]``         +0.306
=====  ===================================  ===========================================  ========

The worst is +0.174 ns: at or above zero, as the grade asks, and 0.176 ns
under the specification's 0.35 ns floor. Its path crosses from the
alignment unit to finder 6 with two weak gates on long nets: an
``sg13g2_nand4_1`` into 55 fF and an ``sg13g2_nor3_1`` into 62 fF, each
about 1.0 ns with 1.1 to 1.2 ns of slew at sign-off's capacitance, and the
end register's setup grows to 0.58 ns with that slew. Our routed extraction
read this class at +0.487 ns, so the routed repair did not work on it
(specification, Repair margins: the gap grows on a path whose driver is
small for its wire). Sizing those gates, or a copy of ``read_count``
registered beside the finders, would take it past the floor; neither is in
this release.

Other figures of the grade, from the same run and our checks on its build:
hold +0.225 ns at slow and +0.082 ns at fast; power 55.88 mW on the
workload against 57.7 mW (5.77 mW of clock, 34.04 mW of SRAMs); static drop
0.09% on VDD and 0.14% on VSS; 3.00 cycles a bunch; latency 8 cycles;
routing, DRC, LVS and antennas clean; scan shift through the nine chains,
the four-state reset check and equivalence pass; coverage and mutants as
in the other levels (the same RTL and bench: 29 of 30 mutants).
Two of our checks fail on the grade's build: ``make port-cells`` (25 frame
pins with a delay cell) and ``make reset-report`` (the bunch reset's
synchronizer reaches its tree by two nets, since the setup repair put an
inverter pair after its second stage; sign-off's recovery and removal pass,
and the core reset's tree has 4 levels, +3.629 ns of recovery and +0.493 ns
of removal). The port slack and view arcs are in the integration notes
(Timing budgets): the frame outputs keep -0.640 ns through the slow view
counted from the clock port, +1.645 ns counted from the mean.

The grade's global route ends at 1,172 tracks of overflow at the last
iteration and 1,287 after the final pass (release 1.3's base: 1,290 and
1,157), in the same channel mouths as the base revision's
(``runs/congestion_1_4_150.png``).

What was tried
--------------

Each preview is a whole layout to the routed repair in a folder of its own,
at 4 threads, on the base revision (``-base``) or the grade (``-150``); the
figures are our own reports on its hand-off views. The rows are in
``runs/runs.csv``.

* ``sram-lead-base``, ``sram-lead-150``: SRAM taps 0.4 ns ahead of the
  earliest register. The read gained about 0.8 ns (+1.07 ns by our
  extraction in the grade), but the SRAM clock pins stood 0.75 to 0.8 ns
  before the mean, and the spread with them was 1.02 and 1.08 ns against
  the 0.6 ns skew limit. Not kept: the SRAMs now aim 0.4 ns ahead of the
  latest register.
* ``pin-tap-root-150``: the stream pin tap fed from the root with
  ``pin_idle`` on it. 3 stream pins kept a delay cell, but ``pin_idle``,
  free of the gates, clocked 0.36 ns before the gated pin registers (skew
  0.73 ns), and the mouth of the stream gap rose to 140% of its tracks:
  each pin's new input buffer stood at its pin and drove the low and high
  half registers by two wires. Not kept: ``pin_idle`` stays on the
  registers' taps and the buffers stand among their registers.
* ``pin-buffer-strip-base``, ``pin-buffer-strip-150``: both of those fixes,
  the frame tap with delay-cell pads. The base revision kept no stream or
  frame delay cell; the grade's frame registers, at the mean by the slow
  estimate, arrived early enough at the fast corner that 33 frame pins took
  a hold delay cell.
* ``clock-ports-150``: buffer pads on the frame tap: 38 frame pins.
* ``clock-ports-150-b``: the frame tap 0.1 ns after the mean, the pin tap
  0.2 ns ahead of it and a hold margin of 0.04 ns at the ports: 9 frame
  pins, and skew 0.615 ns, which the earliest pin register set. With the
  pin tap 0.15 ns ahead and 0.02 ns at the ports the layout came out the
  same, the pin tap's pads landing on the same arrival.
* ``clock-ports-base-c``, ``clock-ports-150-c``: the pin tap 0.1 ns ahead
  of the mean, and for the grade the frame tap 0.17 ns after it, a setting
  that would follow the frame pins' edge rather than the period: 23 and 41
  stream pins took a delay cell, and the grade still had 4 frame pins with
  one. Not kept.
* ``clock-ports-base-d``, ``clock-ports-150-d``: the pin tap 0.125 ns ahead
  of the mean with its gates matched to within 0.1 ns, the frame tap 0.1 ns
  after the mean, a hold margin of 0.02 ns at the ports: the flow of this
  release (commit c469d63), whose builds the record repeats exactly.

Sign-off
--------

The recorded runs and the release runs, on the same builds (the release runs
with ``--out`` in a folder of their own, so that the recorded runs' reports
stayed for our own checks):

* ``SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
  (recorded run ``signoff-base-1.4``)
* ``SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record``
  (recorded run ``signoff-eco-1.4``)
* ``SIGNOFF PASS conc_150: 30 passed; not applicable: rebuilt, levels, faults, record``
  (recorded run ``signoff-150-1.4``)
* ``SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults``
  (``--release``, 23 minutes)
* ``SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults``
  (``--release``)
* ``SIGNOFF PASS conc_150: 31 passed; not applicable: rebuilt, levels, faults``
  (``--release``)

The release runs of the ECO revision and of the grade ran side by side,
while the base revision's was in its last checks, each with fewer jobs
(``-j 6``), so that all three finished within the session; they took 33
minutes each. The recorded runs took 43 to 48 minutes each, most of it in
DRC.

Our own checks on the same builds: on the base revision all passed (port
slack, view arcs, the power budget and its four damaged inputs, the clock
report, the reset reports and their two damaged inputs, the port cells and
their two damaged DEFs, the SRAM margins and their unreachable minimum, the
floorplan check, scan shift, the four-state check and the latency check, 8
cycles); on the ECO revision all passed (disturbance 65 added of 40,070,
0.16%; clock tree 1,164 cells and 1,166 nets unchanged; port budgets; each
ECO check failing on its damaged copy as it must); on the grade all passed
but the port cells (25 frame pins with a delay cell) and the reset report
(the bunch reset's two root nets), which fail as listed above, and after
which ``make`` ran neither check's damaged inputs for the grade.

The bench is release 1.3's (``git diff 8139ffe -- tb/`` is empty), and every
run of its list stands in both design files.
