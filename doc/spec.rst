Thrapston-CONC block specification
==================================

Thrapston-CONC (level and top module ``conc``) is the boundary stub
concentrator of the strip-module concentrator chip, in IHP SG13G2 at
137.5 MHz. It serves the eight readout chips on one side of a two-layer
stacked strip module. Each chip finds the stubs inside its own strips, a
seed-layer cluster paired with a correlation-layer cluster inside a
programmable window, but cannot see past its own edge. The concentrator lines
the eight chip streams up by bunch crossing, finds the stubs that cross a
chip edge, keeps every stub once and sends at most four stubs per bunch in a
64-bit frame. Configuration comes in band on an 8-bit downlink in the 40 MHz
bunch clock domain, and replies leave in the frame.

The stacked-layer coincidence window follows *A hybrid module architecture
for a prompt momentum discriminating tracker* (section on the trigger logic)
and *Prototyping stacked modules for the L1 track trigger* (sections on the
pT modules and on clustering). Everything seen at the ports and registers is
in the interface specification (``interface.rst``), which is the one source
for verification. This document gives the structure, the clocking, the
floorplan and the budgets.

Units
-----

================================  =====  ================================================
Unit                              Count  Function
================================  =====  ================================================
Stream receiver                   8      Registers both beats at the pins, frames words,
                                         places each word by its tag
Alignment and read scheduler      1      Placement counts, leader, lost flags, read pointer
                                         and the decision to read
SRAM port and read registers      8      Two-word write buffer, port schedule, the macro,
                                         64 read registers beside its pins
Boundary finder                   7      Clusters across one chip boundary and the window
                                         search with the boundary's offset
Duplicate filter                  1      Drops chip stubs that a chip saw cut at an edge,
                                         keeps the nearer of a chip and a finder stub
Group selector                    4      Best four of chips 2g and 2g+1 and finders 2g
                                         and 2g+1
Final selector and frame output   1      Best four of sixteen, frame assembly, reply merge
Downlink and configuration        1      Byte capture, 4-entry asynchronous FIFO, packet
                                         decoder, registers, counters, replies
================================  =====  ================================================

``BOUNDARY_STUBS`` sets the stubs a finder can emit per bunch (1 to 3). A
group selector sees at most ``6 + 2 x BOUNDARY_STUBS`` stubs, because each
finder feeds one fixed group. The priority order (bend class, chip label,
slot) is total, so the best four of each group and then the best four of the
sixteen equal the best four of all surviving stubs, whatever group a stub
sits in.

Size
----

The first synthesis of the whole RTL at the slow corner (``make synth``,
``build/conc/reports/1_synth_units.txt``) gives 31,350 cells, the eight SRAMs
included, and 1.229 mm2 of area, of which the SRAMs take 0.745 mm2. Logic
cells that no named register owns are counted with the first register they
feed.

=================================  =======  ==========  ================
Unit                               Cells    Area (um2)  Plan's estimate
=================================  =======  ==========  ================
Stream receivers (8)               1,202    53,893      4,000 (with alignment)
SRAM ports and read registers (8)  2,464    818,443     2,500
Alignment and read scheduler       3,795    52,658      300
Stub pipeline                      22,237   277,732     20,400
Downlink and configuration         1,641    26,290      2,500
Core reset synchronizer            2        98
Total                              31,350   1,229,179   about 29,700
=================================  =======  ==========  ================

A trial synthesis of the stub pipeline alone, with registered ports, splits
it as follows for each allowed ``BOUNDARY_STUBS``:

======================  ======  ======  ======
Part                    1       2       3
======================  ======  ======  ======
Boundary finders (7)    11,386  12,114  12,731
Duplicate filter        1,567   2,375   2,997
Group selectors (4)     3,098   4,252   5,596
Final selector          2,072   2,054   2,132
Frame output and rest   599     769     866
Total                   18,722  21,564  24,322
======================  ======  ======  ======

With one candidate per boundary the block comes to about 28,500 cells and
with three to about 34,100, so ``BOUNDARY_STUBS`` is 2, which comes nearest
the planned 31,000. The alignment unit is far above the plan's 300 cells,
because placement against the leader takes 28 pairwise count comparisons
and every chip forms its own nearest count. The receivers came out smaller
than planned, so the block as a whole stays near its estimate.

Release 1.7's RTL adds the edge rules of the duplicate filter, which finds
the chip stubs seen cut and compares a chip's partner with a finder's, and
the finders' wider ownership (interface specification, Boundary finders and
Duplicate filter). Release 1.8's RTL gates the forced read with the flag
that says the leader register holds a leader (interface specification, Bunch
alignment). Synthesis of the same flow on each RTL gives:

=======================  ==============  ==============  ==============
Part                     Release 1.6     Release 1.7     Release 1.8
=======================  ==============  ==============  ==============
Stub pipeline            22,293 cells    24,621 cells    24,608 cells
Alignment                3,075           3,116           3,128
Whole block              30,377 cells    32,755 cells    32,761 cells
Whole block area (um2)   1,223,352       1,246,085       1,246,106
=======================  ==============  ==============  ==============


Pipeline
--------

Edges of ``clk`` are counted from the edge at which the SRAMs sample the read
address (edge 0).

=====  =================================================  ==========================
Edge   Stage                                              Place
=====  =================================================  ==========================
1      Read registers capture ``A_DOUT``                  Channel, beside the pins
2      Finder stage 1 (clusters), chip stub decode,       Channel mouth
       stored-count check
3      Finder stage 2 (window search with offset)         Channel mouth
4      Duplicate filter                                   Channel mouths
5      Group selection, four of up to 10                  Channel mouth
6      Transit register toward the final selector         Between mouth and corner
7      Final selection, four of 16                        North-east corner
8      Frame output register                              North-east corner
=====  =================================================  ==========================

The latency is 8 cycles against the specification's limit of 9. The spare
cycle is held for closure and no unit plans on it. Every stage is a full
cycle, so there is no multicycle path.

Memories and port schedule
--------------------------

Each chip has one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` holding its words at
address ``count mod 256``. A bunch needs one write and one read per SRAM. A
three-phase slot counter gives phase 0 to the aligned read and phases 1 and 2
to writes, so a write and a read never meet. At the sustained rate of one
bunch per three cycles two of every three port cycles are used. The word is
stored with bits [11:8] of its count in place of the tag, which the address
already implies, so that a word left from an earlier pass through the
address is recognized at the read (see Bunch alignment in the interface
specification). ``A_BM`` is tied high because every write is a whole word,
``A_DLY`` is tied to 1 and the BIST port is tied inactive inside the SRAM
wrapper.

Clocks, resets and modes
------------------------

========  ===========================  ============================  ===========  =============
Mode      ``clk``                      ``bx_clk``                    ``scan_en``  ``test_mode``
========  ===========================  ============================  ===========  =============
func      7.2727 ns, 0.22 / 0.05 ns    25 ns, 0.75 / 0.05 ns         0            0
shift     40 ns                        40 ns                         1            1
========  ===========================  ============================  ===========  =============

Uncertainties are given as setup / hold. The two functional clocks are
asynchronous. The only crossings are the downlink FIFO (Gray pointers through
synchronizers, data words read only where the synchronized pointer allows)
and the reset synchronizers. They are bounded by ``set_max_delay
-ignore_clock_latency`` within the specification's 6.0 ns, with
``set_false_path -hold``.

Each reset is asserted asynchronously in its own domain and released through
a two-flop synchronizer. The core sees ``bx_rst_n`` only through a level
synchronizer that asserts and releases in step with ``clk``, and clears the
FIFO read side and the decoder synchronously from it. The write-pointer
synchronizer has three stages against the reset copy's two, so the clear
always arrives before a pointer that the reset changed. The FIFO write side
is held in reset by a copy of ``rst_n`` synchronized to ``bx_clk``.

Clock gates (``conc_clock_gate``, the kit's ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``) gate the data banks of every pipeline stage, with the
incoming valid flag as the enable, and the read registers. Every register
that loads on a condition sits behind a gate of its own that opens on that
condition: the alignment unit's counts (two gates a chip), read position,
read results and clear counter, each port's address and written count, and
the configuration counters and reply register. Most registers behind a gate
have a reset pin, which acts on its level with the clock stopped, and their
gates stay closed during reset, so no reset path reaches those gate enables.
The exceptions are the pin registers ``pin_low`` and ``pin_high``, each port's
``buffer_data`` and the read registers ``read_word``, which have no reset pin,
and the SRAM clear counter, whose gate opens on ``clear_write``, which the
reset sets. The registers without a reset pin are each loaded again before
they are used, and the clear counter is held in reset until the core leaves
it. (A simulator
sees a reset pin act only on its falling edge, so the testbench's power-up
holds both reset ports high until the synchronizers have released and then
lowers them.) Each receiver keeps a word's two halves in two pin registers
(``pin_low`` and ``pin_high``), each loaded only by its own beat, so that
each changes once a word and no low-half register is needed behind them.
Valid flags, control state and the 65 frame output flip-flops see every edge
(design review, R5). There are 117 gates in all (Power).

The two reset synchronizers drive their loads through buffer trees that the
layout builds from the synchronizer's output (``flow/reset_tree.tcl``). Each
buffer stands at the centroid of the loads that it drives, and drives at
most 8 of them, the kit's fanout limit, so a reset of N loads takes
ceil(log8 N) levels: 4 levels for the core reset's 944 loads (8^3 = 512 is
too few) and 1 for the bunch reset's 4. The trees stay out of timing repair.
``make reset-report`` gives each tree's levels, buffers, insertion delay and
slew, with the recovery slack at the slow corner and the removal slack at the
fast one.

Full scan uses eight chains in ``clk`` and one in ``bx_clk``. No chain
crosses a domain and none ends on a synchronizer's first stage. In test mode
the reset synchronizers are bypassed by the reset ports.

Floorplan
---------

The RTL and the outline are frozen, but for the change for power of release
1.2 (design review, P1). The die is an L with a bounding box of
1641.60 x 1708.56 um and a notch of 809.28 x 260.82 um at the south-west
corner, derived in ``flow/settings.tcl`` so that the synthesized cells (every
flip-flop counted as its scan twin) and the eight SRAMs fill 52% of the
L-shaped core. The floorplan stage measures 51.5% and the globally placed
design 52.2% (run ``signoff-base``); with the gated netlist of release 1.2,
which has 1,031 fewer cells, 51.2% and 52.0% (run ``signoff-base-1.2``).

The outline is an L. The deserializer neighbour fills a notch at the
south-west corner. The eight SRAMs stand in one column on the west side,
above the notch and flush with the west core edge, chip 0 at the top. The
macros block Metal1 to Metal4 and Metal5 runs horizontally, so no signal can
cross the column north to south. The column therefore forms four facing
pairs: in each pair the upper macro is R0 and the lower one MX, so both rows
of pins face a 90 um channel between them, and back-to-back pairs stand 15 um
apart under a placement blockage. Each channel holds its two SRAM ports,
the 128 read registers and the write path, and opens to the east.

Stream pins sit on the notch's two inner edges (chips 0 to 3 on the north
inner edge, 4 to 7 on the east inner edge), and the registers that take the
streams stand in a 200 um strip along the notch's east edge. The stream gap
under the column carries only the 132 stream wires of chips 0 to 3 east to
that strip: with those chips' two pin registers a bit in the gap, twice as
many wires ran east out of it and overflowed its east end. The receivers stand in regions at their
pair's channel mouth rather than at the notch's inner corner: at the corner,
eight receivers' write paths crossed the column's east flank and the first
placement's global-route overflow rose from 2,240 to 20,365 (see the
placement record in runs/).

The rest of the logic follows the pipeline west to east (``flow/floorplan.tcl``,
record ``runs/placement_dataflow.rst``). Each finder's registers have a small
region at the channel mouth of its boundary, in boundary order from the top:
finder k faces channel k/2 for even k and lies half way between two channels
for odd k. The group selectors' registers have regions east of their two
finders, and the final selector and the frame registers a 260 x 260 um region
in the north-east corner, next to the frame pins of both revisions. The
regions hold only named registers, each at about a third of its area; the
combinational cells of the flat netlist follow their registers, and every
cell that the tools add inside a unit joins its region. The duplicate filter
and the alignment and control logic are left free. A placement blockage over
the middle six rows of each channel keeps other logic out of the channels,
and after global placement every read register that the placer drew out of
its channel goes back beside its SRAM's data-out pin. The downlink pins sit
on the north edge at the east end of its west half. The north edge's east
half carries no pin, because the ECO moves the frame there, and the two rows
under that pin row stay free for the ECO's pin buffers.

The power grid has Metal5 horizontal straps, also across the SRAMs, where they
meet the macros' Metal4 supply pins, and TopMetal1 vertical straps, which are
the block's supply pins. The core's Metal5 straps stop at the column's east
edge where they would cross a channel, whose Metal5 tracks carry the write
and read data out of its mouth, and the channel's rails reach TopMetal1
through their own stacked vias. TopMetal2 belongs to the top. Signals route on
Metal1 to Metal5. Decoupling cells stand around the clock leaves and in the
channels (Budgets, Decoupling).

The core clock enters on the south edge, east of the notch, and runs as a
trunk (``flow/clock_trunk.tcl``, record ``runs/clock_trunk.rst``): a root
buffer at the pin, a feed buffer, a centre buffer in the 25 um lane along the
column's east flank and segment drivers in the lane, each driving up to eight
taps at the heights of the four channels and the stream gap. Each branch has
taps for its SRAM clock pins, its clock gates and its registers, on the
column side and on the logic side, where the logic region is cut into one
band per branch. The frame output registers have a tap of their own. The
tree builder builds the leaf levels below the taps, and small buffers ahead
of the early taps match their arrivals; the SRAM taps aim at the earliest
register, and the frame tap at the registers' mean arrival, because the
frame budgets count from that mean with a minimum of zero: an earlier frame
register needs hold delay cells at the pins, and a later one lengthens the
clock-to-output arc that the top sees. The aim is an insertion delay under 2.2 ns and
a skew under 0.4 ns at the slow corner, inside the specification's 2.7 and
0.6 ns. Since release 1.2 the tree is also planned for power: each tap is
sized down to the smallest buffer that keeps its slew and its target, the
early taps are padded with delay cells first, every clock gate stands at the
centroid of its registers, the leaves are sized down to 0.17 ns of slew at
their loads, and a gated branch that arrives early is padded after its gate.
A leaf is sized down only while its registers stay no later than the latest
register as built, because the taps are padded up to that register. In
release 1.5 the three leaves above the configuration's late-count registers
were sized down, those registers became the latest at 2.477 ns (placement
estimate, 2.333 ns in release 1.4), and the mean arrival rose from 2.055 to
2.230 ns with 66 delay cells in the clock network.
With most registers behind a gate, the routed tree reaches 2.42 ns of
insertion and 0.39 ns of skew (our clock report, run ``signoff-base-1.3``;
release 1.2: 2.46 and 0.45 ns), past that aim and inside the specification's
limits.
The measured figures are in the integration notes.

Budgets
-------

Stage budget. At the slow corner with the 5% derate a stage of 7.27 ns loses
the 0.22 ns setup uncertainty, about 1.05 ns of derated clock-to-output and
setup, the 0.4 ns skew aim and about 0.19 ns of derate on 1.9 ns of unshared
clock path. About 5.4 ns of nominal logic and wire remain, and synthesis and
the stage plan use 5.4 ns.

SRAM read. The slow Liberty of the macro gives 5.15 to 5.39 ns from clock to
``A_DOUT`` over its load and slew range. With the derate, the uncertainty and
the read register's setup about 1.2 ns is left for the wire from the macro
pin to the read register, so no logic stands in that path and the read
registers sit in the channel beside the pins. Hold at the macro's inputs is
about 0.9 to 1.05 ns at the slow corner and about 0.4 ns at the fast one,
which takes delay cells on every driven input (about 75 a macro with the mask
tied), about 1,200 cells in all, placed in the channels.

Ports. Stream inputs and frame outputs are registered right at their pins, so
the ECO's tighter budgets (3.6 ns in and out, against 2.6 and 2.9 ns) cost
only the wire to the moved pins.

Repair margins. Sign-off times the slow corner with the extracted
capacitance times 1.12 and the fast corner times 0.88, resistance unchanged.
Until release 1.4 our repairs timed the nominal extraction and aimed a fixed
0.17 ns past the floor for the difference. Over the 50 worst setup endpoints
of each level in the release 1.4 sign-off runs (``make setup-gap``) our
routed figure read 0.25 ns (base and ECO) and 0.21 ns (grade) above
sign-off's on average, and up to 0.37 ns. The 1.12 capacitance gave
0.27 / 0.27 / 0.23 ns of that, setup grown with slew 0.011 ns, and the rest
(sign-off's own extraction against ours times 1.12) -0.035 ns, in sign-off's
favour. The worst paths all had a weak gate (``sg13g2_nand4_1``,
``sg13g2_nor3_1``, ``sg13g2_o21ai_1``) on 40 to 90 fF with 1.0 to 1.6 ns of
slew, where the fixed margin was no bound.

The repairs on global routes and on the routed layout, and the ECO's, now
time each corner with sign-off's capacitance: the estimates take the layer
values times the corner's factor, and the routed rounds read a scaled copy
of the extraction for each corner. They aim at the level's setup target as
sign-off reads it, +0.5 ns in the 137.5 MHz revisions (release 1.3's
+0.495 ns) and the floor of +0.35 ns in the grade, plus a margin
(``SIGNOFF_SETUP_AIM`` and ``SIGNOFF_SETUP_GAP`` in ``flow/settings.tcl``).
On the preview layouts of this change sign-off read the worst setup slack
0.016 ns (base, +0.786 against +0.77) and 0.002 ns (grade, +0.462 against
+0.46) above the routed repair's last timing, so the margin is 0.02 ns, for
single paths.

Setup repair and cell area. In release 1.5 the worst routed setup slack of
the 137.5 MHz revisions came out 0.41 ns past the aim. The cause lies in the
layout tool's setup repair before detailed routing: once one path reads
under its margin, the tool sizes every cell together, most of them on paths
that met. On global routes 13 endpoints read under the 0.52 ns margin (the
worst at +0.388 ns), and the repair resized 1,949 cells and added 821
buffers (7,818 um2), which put the worst path at +0.778 ns on global routes
and +0.905 ns at sign-off. After the tree, where the margin is zero, the
same behaviour either upsized or recovered 3,000 to 6,000 um2 depending on
whether the worst path read under about 0.1 ns, and preview layouts that
differed only in their spare cells came out up to 10,000 um2 apart. Since
release 1.6 both repairs change only the failing paths, slews are repaired
at sign-off's capacitance on global routes before the setup repair, and
after the tree the slack beyond the level's aim on the placement estimate,
which reads lower than sign-off, goes back to area (``repair_timing
-recover_power``). The routed repair's margins are unchanged.

Data transition limit. A slow data edge costs its stage in the capturing
register's setup and in the driver's own delay. At the slow corner the
setup of ``sg13g2_sdfrbpq_1`` at pin D grows by 0.19 ns from a 0.2 ns edge
(the clock tree's target) to a 1.0 ns one, at a clock slew of 0.2 ns. The
small gates that drive long nets (``sg13g2_nand2_1``, ``nor2_1``,
``inv_1``, ``nand4_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``) take on
average 0.63 ns more to drive the load that gives a 1.0 ns edge than the
one that gives 0.2 ns. A 1.0 ns data slew thus costs its stage about
0.82 ns, one eighth of the grade's period (``scripts/slew_limit.py``, which gives
1.05 ns at 137.5 MHz). With the worst of those gates in place of their
mean, a 1.0 ns slew costs 0.834 ns, 1 ps over one eighth of the grade's
period (0.833 ns), and the script's steps of 0.05 ns then give 0.95 ns. The
grade keeps 1.0 ns. The 1 ps is well inside the accuracy of the tables and
of the setup margins, and on a preview layout of the grade that differed
only in this limit, 0.95 ns cost 4,286 um2 of cells (669,055 against
664,769 um2, runs ``grade-slew-095`` and ``grade-slew-100``). Every level's
functional constraints hold data slews to 1.0 ns
(``set_max_transition -data_path`` on the clocks), so the design repair
keeps them under 0.8 ns at placement (its 20% margin) and under 0.95 ns on
the routed layout at sign-off's capacitance (5%), and sign-off's electrical
check holds the limit. The test controls are constants in both modes and
keep the Liberty's limits. ``make data-slews`` reports the worst data slew
at the slow corner from the hand-off views. In release 1.4 it was 1.80 ns
(base and ECO) and 1.75 ns (grade), with 2,095 and 2,406 pins over 1.0 ns.

The limit holds the cell area above release 1.4's. With release 1.6's flow
and the limit left out of the constraints, the base revision's layout has
645,255 um2 of cells against 662,372 um2 with it (run ``no-slew-limit``),
and its global route ends with 1,385 and 1,113 tracks of overflow against
1,432 and 1,345. The grade without the limit has 645,524 um2, under
release 1.4's 645,698 um2, but its routed setup reads +0.06 ns against the
floor of +0.35 ns. Most of the difference is buffers that the repair at global
placement puts on long nets (6,879 cells and 35,736 um2, against 5,268
cells and 17,629 um2 in release 1.4). Three attempts to buy the limit with
fewer cells were measured on preview layouts of the base revision:

* the limit lifted at global placement alone, so that the buffers go in on
  the spread placement (run ``gpl-no-slew-limit``): 661,352 um2 against
  661,107 um2, and 1,637 tracks of final overflow against 1,514, so it was
  not kept;
* the slack left on global routes given back to area
  (``repair_timing -recover_power`` after the setup repair, run
  ``route-recover``): 661,124 um2, no gain, not kept;
* the registers whose nets cross the channel mouths at double drive instead
  of buffers there (run ``double-drive``): 659,449 um2, and 1,333 tracks of
  final overflow against 1,826 on the same flow without it. This one is
  kept (Cells added by the layout).

The best of the three, with the rest of release 1.6's changes, gives
662,372 um2 at sign-off (run ``signoff-base-1.6``), 22,210 um2 over release
1.4's figure.

Layout constraints. The stream valid inputs now reach clock-gate enables
through logic, where before they only met registers at their pins. The
layout stages (placement, the tree and the repairs) therefore
read the ECO's functional constraints, whose 3.6 ns stream and frame budgets
hold the base's 2.6 and 2.9 ns, so that the paths from the moved pins close
in the base layout that the ECO starts from. With the base constraints the
ECO's stream setup on the base layout read +0.16 ns at the slow corner (run
``recover-rules``); with the ECO's it reads +0.75 ns (run ``eco-budgets``),
both from ``make port-slack`` with the ECO's constraints.
Sign-off and the hand-off views keep each revision's own constraints.

Power. The macro's typical Liberty gives 63.4 pJ a write and 49.6 pJ a read,
so at one bunch per three cycles the eight SRAMs take about 41 mW. With clock
and logic the block takes about 70 mW at 1.2 V, about 60 mA. There is one
level, so the whole static IR-drop limit of 2.5% per rail (30 mV) belongs to
it, and the Metal5 straps over the column are sized for the SRAMs' share.
The sign-off run ``signoff-base-1.3`` measured 51.5 mW on the sustained
workload and a static drop of 0.17% on VDD and 0.08% on VSS (release 1.2,
run ``signoff-base-1.2``: 51.4 mW, 0.10% and 0.05%; release 1.1,
run ``signoff-base-1.1``: 58.8 mW, 0.12% and 0.13%; release 1.0, run
``signoff-base``: 58.7 mW, 0.25% and 0.13%), all estimates on the SRAM's
typical Liberty (see Power below).

Power
~~~~~

Sign-off measures power on the sustained workload (the bench's
``+test=workload``, 1,746 cycles at 137.5 MHz) at the typical corner, with
the activity of every pin from a simulation of the routed netlist and the
extracted parasitics. ``scripts/power_budget.py`` (``make power-budget``)
splits its per-instance report by unit and by kind of cell: SRAMs,
flip-flops behind a clock gate or at every edge, clock gates, clock buffers
(every buffer, inverter and delay cell on a clock path), repair buffers
(the other buffers and inverters), hold delay cells and other logic. Release
1.1 (run ``signoff-base-1.1``), release 1.2 (run ``signoff-base-1.2``) and
this release (run ``signoff-base-1.3``):

=========================  =======  ========  =======  ========  =======  ========
Kind                       Cells    1.1 (mW)  Cells    1.2 (mW)  Cells    1.3 (mW)
=========================  =======  ========  =======  ========  =======  ========
SRAMs                      8        31.24     8        31.22     8        31.32
Flip-flops, gated          3,615    8.07      4,605    10.12     4,540    9.85
Flip-flops, every edge     1,250    9.24      260      1.75      325      2.17
Clock gates                55       0.30      118      0.54      117      0.54
Clock buffers              993      6.07      1,087    4.71      1,079    4.75
Repair buffers             9,946    2.39      9,127    1.42      9,002    1.25
Hold cells                 1,304    0.53      1,513    0.62      1,447    0.57
Other logic                20,795   0.91      20,186   0.96      20,215   0.97
Decap, fill, tie, spares   110,212  0.04      108,900  0.04      108,815  0.04
Block                               58.79              51.39              51.45
=========================  =======  ========  =======  ========  =======  ========

Release 1.3 puts the 65 frame flip-flops back on the free clock (design
review, R5 and H3), which costs about 0.4 mW, and takes the reset out of the
gates' enables and the power recovery stage out of the flow.

The SRAMs set the floor. Every word is written once and every chip's SRAM
is read once a bunch, and after each core reset the clear writes all 256
addresses of every macro. In the workload the macros are enabled in 61% of
the cycles and write in 36% of them (the clear is 10.5% of the cycles), and
nothing in this release changes that. Note that sign-off's 31.2 mW is what
the Liberty's conditional energies give when the states of ``A_MEN``,
``A_WEN`` and ``A_REN`` are taken as independent of each other, about
27.6 pJ a cycle a macro at the clock pin. In the design ``A_REN`` is the
inverse of ``A_WEN``, and ``A_WEN`` is high only with ``A_MEN``, so the same
duties count 35.3 pJ a cycle (63.4 pJ a write, 49.6 pJ a read, 0.31 pJ an
idle cycle), 38.9 mW for the eight macros. The block's power on this
workload is therefore likely near 8 mW above the signed-off figure. We keep
the macro pins as they are: tying ``A_REN`` low in idle cycles would save
about 0.13 mW by the same count, but would move the sign-off estimate by
several milliwatts, which is no saving.

The rest of the power goes into registers and the clock. Each change of
this release, with the saving that we expected from release 1.1's
per-instance power and the one measured by sign-off's power check (partial
runs with ``--only power,slack``, some with ``clocks`` or ``electrical``
too, each on a
layout rebuilt from synthesis, so that placement noise of about 0.15 mW in
the clock buffers comes with each step):

============================================  ========  ==========  ==================
Change                                        Expected  Measured    Run
============================================  ========  ==========  ==================
Enable registers behind their own gates,      4.2 mW    4.17 mW     ``power-gating``
pin registers held through idle cycles
Frame output register and clear counter       0.23 mW   0.27 mW     ``power-frame``
behind gates
Power recovery on the routed layout           0.3 mW    0.01 mW     ``power-recovery``
Pin registers load on valid alone             0.3 mW    -0.10 mW    ``pin-valid``
Clock tree plan: taps sized down, delay-cell  0.7 mW    0.98 mW     ``clock-plan``
pads, gates at their registers, leaves sized
Gated branches matched after their gates      \-        -0.06 mW    ``gate-matching``
(skew 0.62 to 0.43 ns)
Pin registers split by half word, low-half    1.35 mW   2.20 mW     ``pin-halves``
register removed
Repair design rules after the recovery        \-        -0.01 mW    ``recover-rules``
Layout to the ECO's port budgets, repair      \-        -0.06 mW    ``eco-budgets``
past the 0.35 ns floor
============================================  ========  ==========  ==================

The enable registers (the alignment counts, each port's address and written
count, the configuration counters) drew 5 to 8 uW a flip-flop at every edge
in release 1.1 and now draw 0.3 to 2 uW behind gates that open in 0.4 to 61%
of the cycles. The pin registers changed at every beat (0.93 of their bits a
beat), and their long wires from the stream region to the receivers took
7.3 uW a flip-flop. Each half now loads once a word, about half its bits
change, and the low-half register behind them is gone. The recovery found
almost nothing: the cells off the critical paths are at minimum size
already, and most of a repair buffer's power is its wire's
(``runs/power_recovery.rst``); release 1.3 dropped it. Rejected trials are
in ``runs/release_1_2.rst``.

The recorded run ``signoff-base-1.2`` measured 51.39 mW, 7.40 mW (12.6%)
below release 1.1, and run ``signoff-base-1.3`` measures 51.45 mW, 1.45 mW
under the goal of 52.9 mW; the ECO revision (run ``signoff-eco-1.3``)
measures 51.49 mW. Of what is left beside the SRAMs, the gated
flip-flops take 9.8 mW, most of it in the SRAM ports' write and read
registers (3.0 mW) and the receivers' pin and word registers (3.3 mW), which
load data that is used, and the clock network 5.3 mW for its sinks behind
117 gates.

Decoupling
~~~~~~~~~~

The routing stage places the kit's decap cells (``sg13g2_decap_8``, and
``sg13g2_decap_4`` in smaller gaps) around the clock leaves, in the SRAM
channels and in the whitespace, after antenna repair and before detailed routing
(``flow/decap.tcl``). Placed then, they are clean, because the router keeps
its Metal1 clear of them. Added after routing as fill, they break rule
M1.b, so the fill stays filler cells alone.

We size the decoupling from the charge drawn at a clock edge. A power P over
one core cycle at 1.2 V is a charge of P x 7.2727 ns / 1.2 V per cycle. The
powers are those of the workload run at the typical corner in the sign-off
run of the earlier column placement (57.9 mW in all; 58.7 mW in run
``signoff-base``).

=============================================  ==========  ===========
Drawn at the clock edge                        Power (mW)  Charge (pC)
=============================================  ==========  ===========
Clock network (buffers, gates, clock wires)    5.92        35.9
Flip-flops, clock alone                        6.42        38.9
Near the clock leaves                          12.34       74.8
One SRAM                                       3.90        23.7
Two SRAMs facing one channel                   7.81        47.4
=============================================  ==========  ===========

The flip-flops' row holds only the internal energy that a clock cycle costs a
flip-flop whose data does not change, about 0.021 pJ (17.8 fC) for
``sg13g2_sdfrbpq_1`` in the typical Liberty, at each flip-flop's clock rate
in the workload. 1,205 of the 4,865 flip-flops see every edge, and the
rest sit behind clock gates. The rest of the sequential power (11.1 mW,
67 pC) follows the data and is not counted. The SRAM rows rest on the
macro's Liberty, so they are estimates. They are also averages over all
cycles. A single write takes 63.4 pJ (52.8 pC), and an edge at which both
SRAMs of a channel write draws 106 pC.

The specification bounds only the static drop, at 2.5% per rail. We choose
to allow a droop of 5% of the supply (60 mV between VDD and VSS) at a clock
edge. With the static limit on both rails this adds up to 10% below the
1.20 V at the block's supply pins, which is the 1.08 V of the slow corner at
which setup is closed. The capacitance that holds a charge Q to this droop is
Q / 60 mV.

======================  ===========  ================  ==================
Area                    Charge (pC)  Capacitance (pF)  ``sg13g2_decap_8``
======================  ===========  ================  ==================
Clock leaves, all       74.8         1,247             35,100
One channel             47.4         790               22,300
Block                   264          4,400             123,900
======================  ===========  ================  ==================

Cells hold supply capacitance of their own, in their gates, junctions and
wells. ``scripts/supply_capacitance.py`` measures it for every cell of the
kit and for the SRAM macro in the circuit simulator (the kit's typical
models, 1.2 V, AC of 1 V at 1 MHz on VDD, outputs open, the inputs all low
and all high), and writes ``flow/supply_capacitance.csv``. Some figures, as
the mean of the two input states:

========================  ===========
Cell                      Supply (fF)
========================  ===========
``sg13g2_inv_1``          2.3
``sg13g2_nand2_1``        4.4
``sg13g2_buf_2``          6.1
``sg13g2_a22oi_1``        8.0
``sg13g2_sdfrbpq_1``      30.7
``sg13g2_decap_4``        17.9
``sg13g2_decap_8``        35.5
SRAM, bit cells only      32,587
========================  ===========

The kit gives no such figure in its views, so these are our own
measurements. The SRAM's is a lower bound: the simulator found no settled
operating point for the macro's whole transistor netlist within 20 minutes,
so we measure one bit cell in a defined state (1.99 fF, bit lines precharged
and word lines low) and count its 16,384 bit cells, without the periphery.
The N-well junctions under the cells and the wiring are in no figure.

The routing stage counts what the layout already holds before it places
any decap cell: every cell but the clock network's, whose capacitance is
the load that switches at every edge rather than a reserve, and the eight
SRAMs. The workload switches about 2% of the logic outputs and 6% of the
flip-flop outputs in a cycle (transition densities of run ``signoff-base``
of release 1.0), so we count the logic in full. Then the decap cells go
around the clock leaves and into the channels as before, and the shortfall
against the block's target goes into the whitespace: the 50 um bins whose
cells fill less than a quarter of their rows, from the south edge up. Most
of them are in the south-east quarter and east of the final selector.

A clock leaf is a buffer that drives flip-flop clock pins. Its area is the
box around the buffer and its flip-flops, grown by 10 um, and its target is
the clock share in proportion to its flip-flops (2.05 pF for eight). The
leaves are served first, in four passes that each add a quarter of every
target, so that overlapping areas share their room. A channel's area is the
whole channel between its two pin edges, and its target is the share of its
two SRAMs. It takes the room that the channel's leaves left, which is mostly
the middle rows under the channel blockage. The blockage is made soft at this
point, because the legality check fails any cell under a hard one, and no
global placement follows. Every row gap keeps 4.8 um free for the hold cells
and buffers that the routed repair adds (``sg13g2_dlygate4sd3_1`` is 4.32 um
wide). The decap cells are locked, because the routed repair removes every
unlocked spacer cell before it places new cells.

On the routed layouts of runs ``signoff-base-1.3``, ``signoff-base-1.2``,
``signoff-base-1.1`` and release 1.0's ``signoff-base``:

==========================  ===========  ===========  ===========  ===========  ===========
Capacitance (pF)            Release 1.0  Release 1.1  Release 1.2  Release 1.3  Target
==========================  ===========  ===========  ===========  ===========  ===========
Cells' own                  not counted  353.9        357.7        360.8        \-
SRAMs' own (lower bound)    not counted  260.7        260.7        260.7        \-
Decap at the clock leaves   709.8        683.4        771.2        707.8        1,246.7
Decap in the channels       176.8        169.6        161.5        155.8        3,160.0
Decap in the whitespace     \-           833.5        774.5        819.2        \-
Block                       886.5        2,301.2      2,325.7      2,304.3      4,400.0
==========================  ===========  ===========  ===========  ===========  ===========

In release 1.1 the 49,565 decap cells (45,421 of ``sg13g2_decap_8`` and
4,144 of ``sg13g2_decap_4``, against 26,268 before) covered 0.69 mm2, 25% of
the core, and the whitespace took 24,271 of them in 142 bins. The block then
held at least 2.30 nF, 52% of its target, and the derivation gave a droop of
at most 264 pC / 2.30 nF = 115 mV (9.6% of the supply) at the average edge,
against the 60 mV that we chose. The rest does not fit: the whitespace
bins are full, and filling the bins where the logic stands would take the
room that the routed repair and a later fix need. A droop at the
average edge comes on top of the static drop; whether it holds at the
slow corner depends on the grid and the package, which the top analyses.
The channels' local figures mean little on their own, because their charge
is drawn inside the SRAMs, which carry at least 65 pF per channel, and through the
Metal5 straps across them.

Release 1.2 derives the charge again from its own powers (run
``signoff-base-1.2``, ``make power-budget``, which prints this table):

=============================================  =====================  =====================
Drawn at the clock edge                        Targets (mW, pC)       Release 1.2 (mW, pC)
=============================================  =====================  =====================
Clock network (buffers, gates, clock wires)    5.92, 35.9             5.26, 31.9
Flip-flops, clock alone                        6.42, 38.9             4.17, 25.3
Near the clock leaves                          12.34, 74.8            9.43, 57.1
One SRAM                                       3.90, 23.7             3.90, 23.6
Two SRAMs facing one channel                   7.81, 47.4             7.80, 47.3
Block (leaves and SRAMs)                       43.6, 264              40.65, 246.3
=============================================  =====================  =====================

The first column is the derivation above, which set the targets of both
releases. The clock gates take 4,605 of the 4,865 flip-flops off
most edges, so the charge near the leaves falls by a quarter, and the SRAMs'
charge, which is most of the block's, stays. The decap is placed as in
release 1.1, with the same targets: the block's would fall from 4.4 to
4.1 nF, but the whitespace bins are full at either target, and the leaves'
target, which would fall to 0.95 nF, is the one that the leaf areas do not
reach now either (771 pF), so lower targets would place the same cells. The
tree's new leaf buffers gave the leaves 88 pF more and the whitespace 59 pF
less than in release 1.1. The 50,210 decap cells hold 1,707.3 pF, and the
block at least 2.33 nF, so the derivation gives a droop of at most
246 pC / 2.33 nF = 106 mV (8.8% of the supply) at the average edge, against
release 1.1's 115 mV and the 60 mV that we chose. In release 1.3 (run
``signoff-base-1.3``) the 49,479 decap cells hold 1,682.8 pF and the block at
least 2.30 nF, and the charge at an edge is 247.7 pC (``make power-budget``),
so the droop is at most 108 mV.

The decap cells leak 0.79 nW each (``sg13g2_decap_8``, typical Liberty),
2.9 nW at the fast corner. Release 1.1's extra 23,297 cells added about
18 uW at typical and 68 uW at fast, against the block's 58.8 mW; release
1.2's 50,210 take about 40 uW at typical, against 51.4 mW.

Cells added by the layout
-------------------------

Synthesis gives about 30,370 cells and 548,700 um2, and the routed layout
holds about 42,900 cells. Every layout step that adds, removes or resizes
cells writes a snapshot of the instances (``flow/snapshots.tcl``), and
``make cell-causes`` charges each change to its step
(``scripts/cell_causes.py``). The steps add up to sign-off's cell area to
the unit. Cells are counted as added, area as the net change in um2:

==================================  ==================  ==================  ==================  ==================
Step                                Base 1.5            Base 1.6            Grade 1.5           Grade 1.6
==================================  ==================  ==================  ==================  ==================
Synthesized netlist                 548,676             548,676             548,597             548,597
Registers at double drive           \-                  1,008 / +1,829      \-                  1,008 / +1,829
Design repair, global placement     7,312 / +39,162     6,879 / +35,736     7,283 / +39,942     6,716 / +35,384
Design repair, placement            860 / -17,738       793 / -18,329       803 / -18,086       829 / -17,915
Tie cells, reset trees, scan        5,742 / +41,388     5,742 / +41,299     5,742 / +41,383     5,742 / +41,359
Spare cells                         1,292 / +18,384     1,330 / +18,924     1,292 / +18,384     1,349 / +19,195
Clock tree and gates                1,059 / +12,053     1,071 / +12,443     1,084 / +12,369     1,035 / +12,142
Port buffers                        334 / +2,896        333 / +2,887        334 / +2,896        334 / +2,896
Setup repair, placement             756 / -5,853        1,088 / -3,578      602 / -1,236        1,283 / -2,575
Hold repair                         1,249 / +19,318     1,282 / +18,425     1,319 / +19,781     1,270 / +19,031
Setup repair, global routes         839 / +7,818        295 / +2,126        345 / +887          338 / +2,859
Antenna diodes                      70 / +381           63 / +343           53 / +289           51 / +277
Routed repair                       \-                  212 / +1,589        \-                  223 / +1,689
Cell area                           666,485             662,372             665,204             664,769
==================================  ==================  ==================  ==================  ==================

Double-drive registers are resized, not added. The ECO adds 65 cells
(+590 um2) on either base, so that the ECO revision has 667,075 um2 in
release 1.5 and 662,962 um2 in release 1.6. The design repair at placement
removes about 3,350 tie cells whose loads a neighbour serves, so its net
area is negative. Release 1.4's base revision, rebuilt with the snapshots,
has 5,268 cells and 17,629 um2 from the repair at global placement and
640,162 um2 in all. The difference to release 1.5 is that repair buffering
long nets to the data transition limit (Budgets), less setup recovery after
the tree, and the setup repair on global routes.

Of the buffers and delay cells added, these stand in the channel mouths
(100 um either side of the column's east edge, level with a channel), in
the channels, and elsewhere:

==========  ======  ========  ======
Layout      Mouths  Channels  Rest
==========  ======  ========  ======
Base 1.4    464     2,136     7,004
Base 1.5    666     2,462     9,622
Base 1.6    547     2,239     9,298
Grade 1.5   661     2,490     8,960
Grade 1.6   532     2,226     9,298
==========  ======  ========  ======

About 1,040 of the channels' cells in every layout are the hold delay cells
at the SRAMs' write inputs (Budgets, SRAM read). The rest of the rise since
release 1.4 came from the repair at global placement, on the read
registers' nets out of the channels and on the receivers' word nets into
them, which crossed the mouths at single drive. Those registers now take
the double-drive flip-flop (``double_drive_registers`` in
``flow/settings.tcl``). The full tables are in the release 1.6 record.

Spare cells
-----------

Spare cells let a logic fix be made in the metal layers alone after the base
layers have been made. They are placed in groups, each with the same mix:

=======================  =====  ==========================================
Cell                     Count  Use in a fix
=======================  =====  ==========================================
``sg13g2_nand2_1``       2      any two-input function with the inverters
``sg13g2_nor2_1``        2      any two-input function with the inverters
``sg13g2_inv_2``         2      polarity, or a small buffer
``sg13g2_buf_2``         1      a split or a longer wire
``sg13g2_mux2_1``        1      a select, or a hold in front of a register
``sg13g2_a21oi_1``       1      an and-or term
``sg13g2_o21ai_1``       1      an or-and term
``sg13g2_a22oi_1``       1      two-way select or and-or of two pairs
``sg13g2_sdfrbpq_1``     2      a new state bit, with reset, scan-ready
``sg13g2_tiehi``         1      a constant one
``sg13g2_tielo``         5      hold the group's 34 inputs low
=======================  =====  ==========================================

A group covers a typical late fix of a few gates and a register or two. It
takes 270 um2, about as much as four scan flip-flops. Every spare input is
tied low by one of the group's own tie cells (at most eight loads each, the
library's fanout limit), and every output is left open. The spare
flip-flops' clock, reset and scan pins are tied low too, so they hold zero,
stay off the clock tree and out of the scan chains. A fix cuts a tie
connection at a spare's pin and wires the spare in. The gates and tie cells
are marked dont_touch, so that repair neither sizes nor removes them. The
flip-flops are not, because the tree builder stops on a flip-flop that may
not be touched.

The groups are placed at detailed placement, before the clock tree and
timing repair, so that the tree, the repair and the router work around them
(``flow/spares.tcl``). Each unit gets groups in proportion to its cells, the
unnamed logic counting with the register that it feeds. The receivers, the
final selector with the frame output and the downlink decoder count double,
because late fixes in a receiver's framing, the frame format or the
command set are the likeliest. 32 groups are shared out this way, placed at
the centres of k-means clusters of each unit's registers. One more group
stands 40 um east of each channel mouth, beside the receivers and read
registers there. Finally, every register whose centre lies farther than
155 um (Manhattan) from a group's centre gets one. A group's cells stand in
two rows centred on its centre, up to about 20 um either side, so that
every register lies within 181 um of a spare of each kind: a fix's wire
stays under about 40 fF, four gate loads, and costs under 0.1 ns at the
slow corner. ``make spare-reach`` checks this on each level's routed DEF,
the ECO revision's included, and fails above 181 um or when it cannot
measure. Until release 1.5 the cells were laid eastward from the centre,
and the base revision's farthest register lay 190.4 um from an
``a22oi_1``. In the layout of run ``signoff-base-1.3`` the groups came to
30 by share, 4 at the mouths and 36 for reach: 70 groups of 1,330 cells
(980 spares and 350 tie cells that hold them). The integration notes give
the count by cell and the groups' places, and ``scripts/placement_report.tcl``
the reach of each unit (on the placed layout of the same build):

==========  =========  ======  ====================
Unit        Registers  Groups  Farthest register
==========  =========  ======  ====================
receivers   1,072      2       135 to 155 um
ports       1,272      4       137 to 161 um
finders     609        9       93 to 119 um
filter      374        2       154 to 181 um
groups      336        4       84 to 95 um
final       470        4       125 to 151 um
pipeline    12         1       108 to 138 um
align       428        2       132 to 150 um
decoder     13         1       68 to 93 um
control     279        1       137 to 159 um
==========  =========  ======  ====================

The farthest register is the largest distance from a register of the unit
to the nearest spare of a kind, over the eleven kinds. The groups column
counts the unit's share; the mouth and reach groups serve every unit near
them. The spares take 2.5% to 4.3% of the free row area within 100 um of
each channel mouth (1.8% to 3.6% in release 1.2). On the routed layouts of
release 1.6 the farthest register lies 169.7 um (base and ECO) and
163.2 um (grade) from its nearest spare of a kind (``make spare-reach``,
runs ``signoff-base-1.6`` and ``signoff-150-1.6``).

ECO
---

The ECO moves the 65 frame pins to the east half of the north edge and
tightens the stream and frame budgets to 3.6 ns in functional mode, with the
RTL unchanged and the clock tree, SRAM placement, grid, outline and other pins
frozen, and at most 2% of instances added or moved. It is a script
(``eco/eco.tcl``) on the base revision's final routed database and builds in
its own folder, so ``make`` still rebuilds the base revision unchanged.

Pin order. On the east edge ``frame_valid`` lies nearest the north-east corner
and ``frame_data[63]`` down to ``[0]`` follow southward. On the north edge the
order continues round the corner: ``frame_valid`` nearest the corner, 20.16 um
from it, and ``frame_data[63]`` down to ``[0]`` westward at 1.92 um (four
Metal2 tracks), from x = 1621.44 to 1498.56 um. A bus that ran to the east
pins then turns the corner without any two wires crossing. The order is a
proposal: the serializer's new place and bit order are the top's, and if the
top asks for another order, only the list of pins in the ECO script changes.
The pin table is in the integration notes.

Cells. No base cell moves. Each frame port gets a new port buffer
(``sg13g2_buf_2``) under its new pin, in the two rows along the north core
edge, which the base revision keeps free of decoupling cells for them. The
base revision's port buffer stays in place and drives the wire to it. The
frame registers stand in the north-east corner region, so the wire from the
old buffer to the new pin is measured on the layout rather than assumed
(``scripts/placement_report.tcl`` gives the register-to-pin distance for both
pin sets). Moving the old buffers instead would touch cells whose names the
base revision's repair chooses, which the frozen placement would then have to
name one by one. Every clock net and clock cell is marked dont_touch and
every base cell is locked, so that only new cells are placed. Timing is then
repaired on the extracted layout only where a slack is negative: the base
revision passed its sign-off, so such a path can only come from the ECO's
changes, and repair with a margin would also touch base paths that passed.
The touched nets are routed incrementally, fill is placed again and the GDS
and hand-off views are written with the ECO's constraints
(``eco/conc_func.sdc``, ``eco/conc_shift.sdc``). The minimum port delays stay
at 0 ns, as in the base revision.

Path allowance. At the slow corner a stream input path has 7.27 ns less the
3.6 ns budget, the 0.22 ns uncertainty, the register's setup (0.3 to 0.6 ns
with scan flip-flops) and the 5% early derate on the capture clock (about
0.1 ns against the mean arrival to which the budget refers): about 3.0 ns for
the pin, the hold delay cells and the register. A frame output has 7.27 less
3.6 and 0.22, about 3.45 ns for the launch clock's late derate, clock to
output, the two port buffers and the wire. In the base revision's last
recorded sign-off run the stream inputs kept 3.20 ns and the frame outputs
2.94 ns of setup at the slow corner, so the ECO leaves them about 2.2 ns, less
the new wire and buffer on the frame outputs (estimated 0.1 to 0.3 ns). Hold
on the frame outputs can only improve, since the wire and buffer add delay,
and the stream paths do not change. The downlink (10 ns) and scan (10 ns in
shift mode) budgets stay. On the data-flow layout that was finally signed
off, the base revision kept 3.17 and 3.44 ns (run ``signoff-base``), and the
ECO left the stream and frame ports 2.17 and 2.48 ns of setup at the slow
corner and 0.10 and 0.20 ns of hold at the fast one (run ``signoff-eco``);
the moved pins cost the frame outputs 0.26 ns against the base layout timed
with the ECO's constraints. Release 1.1, rebuilt with spare cells, gives
3.01 and 3.41 ns in the base revision (run ``signoff-base-1.1``) and 2.01
and 2.39 ns of setup and 0.10 and 0.20 ns of hold in the ECO revision (run
``signoff-eco-1.1``). Release 1.2, whose stream valid inputs reach clock-gate
enables, gives 1.75 and 3.12 ns in the base revision (run
``signoff-base-1.2``) and 0.75 and 2.22 ns of setup and 0.10 and 0.18 ns of
hold in the ECO revision (run ``signoff-eco-1.2``). Release 1.3 gives 1.62
and 3.29 ns in the base revision (run ``signoff-base-1.3``) and 0.62 and
2.27 ns of setup and 0.07 and 0.21 ns of hold in the ECO revision (run
``signoff-eco-1.3``).

Disturbance. The ECO adds the 65 buffers and moves nothing (in run
``signoff-eco``: 65 of 40,253 instances, 0.16%, and no repair round; in
run ``signoff-eco-1.1``, with the spare cells in its base, 65 of 41,312; in
run ``signoff-eco-1.2``, 65 of 40,243; in run ``signoff-eco-1.3``, 65 of
40,411). The count
compares every instance of the two final databases by name, master, place
and orientation: an instance counts as added, removed or moved if any of
these differ, antenna diodes and decoupling cells included. Fill cells carry
no logic and are placed again over the whole block, so they are left out.
The limit is 2% of the base revision's instances other than fill and
decoupling cells (about 39,500, so about 790), and the 65 buffers are 0.17%.
The count and the clock tree comparison (every clock buffer, inverter and
gate with the same master, place and orientation, and every clock net with
the same driver and sinks) are read from the two final databases by our own
checks (``make eco-checks``), each seen to fail on a damaged copy. The clock
insertion delay and skew are measured again on the ECO's layout, since the
router may also move clock wires. The equivalence of the ECO's netlist with
the frozen synthesis netlist, and the frozen placement, clock tree, pins and
outline, are judged by the sign-off command on ``signoff/conc_eco.toml``.

The 150 MHz grade
-----------------

Level ``conc_150`` is a speed grade of the same RTL at 150 MHz (6.6667 ns),
in the ECO revision's interface: the same outline, ports and pins, with the
frame pins on the north edge's east half, and stream and frame budgets of
3.6 ns in functional mode. It is laid out afresh from its own synthesis
(``make LEVEL=conc_150``), not by ECO, and keeps the 8-cycle latency and the
pipeline above. Its constraints are ``constraints/conc_150_func.sdc`` and
``constraints/conc_150_shift.sdc``, its design file ``design_150.json`` (the
RTL of ``design.json`` with the core clock at 6.6667 ns, so that the bench
runs at that period) and its sign-off configuration ``signoff/conc_150.toml``,
whose ``[frozen]`` table holds the ports, pins, pin order and outline to the
ECO revision's final layout.

Trial. Release 1.3's RTL and flow were laid out at 6.6667 ns to the routed
repair (run ``trial-150``, pins as in the base revision). Our extraction then
read these setup endpoints under 0.95 ns at the slow corner, by class:

=====================================  =========  ======  ==========================================
Class                                  Endpoints  Worst   Cause
=====================================  =========  ======  ==========================================
SRAM read into ``read_word``           488        +0.285  5.2 ns clock to ``A_DOUT`` in the slow
                                                          Liberty, 5% derate; the macro clocked with
                                                          the earliest register, not before it
``u_align`` (read pointer, leader,     52         +0.451  read pointer increment and compare into
``lost``)                                                 ``placed``, ``lost`` and the position gate
Finder stage 2 (``side_hit``,          92         +0.470  window search from ``read_word`` and the
``stub_bend``)                                            stage-1 registers
Configuration into the finders         38         +0.568  ``window`` and ``offsets`` registers in the
                                                          control unit, wired to seven finders
Stream valid into ``u_pin_high_gate``  9          +0.637  port to the gate's enable at 3.6 ns, the
                                                          gate clocked ahead of its registers
Final selection (``u_final``)          23         +0.711  four of 16 in the north-east corner
=====================================  =========  ======  ==========================================

Every class met at 150 MHz on the first trial. Sign-off reads about 0.15 ns
under our figure (Repair margins above), which leaves the SRAM read at about
+0.14 ns and the logic classes at about +0.3 to +0.55 ns.

Budget at 6.6667 ns, slow corner, 5% derate. A stage loses the 0.22 ns
uncertainty, about 1.05 ns of derated clock to output and setup, the 0.4 ns
skew aim and about 0.19 ns of derate on the unshared clock path: about
4.8 ns of nominal logic and wire remain (5.4 ns at 137.5 MHz). The trial's
logic classes use at most about 4.3 ns of it, so no stage moves and no
logic is restructured: the finder, the read pointer and the configuration
fan-out keep their stages, and the RTL of release 1.3 serves all three
levels unchanged. No path inside ``clk`` is multicycle.

* SRAM read. Clock to ``A_DOUT`` is 5.15 to 5.39 ns, 5.41 to 5.66 ns with
  the derate, so 6.6667 ns less 0.22 ns of uncertainty and the read
  register's setup leaves about 0.6 ns for the wire, plus the time by which
  the macro's clock leads the read registers'. The SRAM taps now aim 0.4 ns
  ahead of the latest register (``CTS_SRAM_SPREAD``), inside the 0.6 ns
  skew limit, where release 1.3 aimed them at the earliest register. By
  our extraction the grade's worst read went from +0.285 ns in the trial to
  +0.412 ns in its record build (run ``signoff-150-1.4``); hold at the
  macro's inputs keeps at least 0.11 ns at the fast corner and setup there
  more than 2.8 ns at the slow one (``make sram-margins``). An earlier
  lead would pass the skew limit: with
  the SRAMs 0.8 ns before the mean the read kept +1.07 ns, but the spread
  with them was 1.08 ns (run ``sram-lead-150``).
* Stream valid into the pin gates. 6.6667 ns less the 3.6 ns budget and
  the uncertainty leaves 2.85 ns from the registers' mean arrival to the
  gate's clock pin, less its setup. The pin registers now clock about
  0.175 ns before the mean (below), and the gate leads its registers by its
  own delay and subtree, about 0.3 ns, so about 2.3 ns remain for the pin,
  its buffer and the enable logic.
* Frame outputs. 6.6667 ns less 3.6 ns and the uncertainty leaves 2.85 ns
  from the mean for the derated clock to output, the port buffer and the
  wire; the trial's frame registers had more than 2 ns to spare.
* Mean arrival. Release 1.3 signed off with a mean of 2.214 ns at the slow
  corner. The plan below moves only the port registers' and the SRAMs'
  taps and adds no level to the gated branches that set the mean. The
  record builds have 2.055 ns (137.5 MHz) and 2.251 ns (grade), by
  sign-off's ``clocks``.

Result. Sign-off's worst setup slack of the grade is +0.174 ns at the slow
corner (run ``signoff-150-1.4``): at or above zero, and 0.176 ns under the
0.35 ns floor. The five worst paths run from ``u_align.read_count`` and the
configuration registers into the finders and from a receiver's word into
``u_align.lost``, the classes that the trial read at +0.45 to +0.57 ns by
our extraction: on their long nets two weak gates read about 0.3 ns worse
at sign-off than in our extraction (Repair margins above). A copy of the
read count registered beside the finders, or sizing those gates, would take
them past the floor; neither is in this release (release record).

Clock tree, in all three levels. Release 1.3's stream pin registers clocked
0.17 ns after the mean, behind the pads that match the gated branches, and
233 of the 264 stream pins needed a hold delay cell, since their budget has
a minimum of zero. Now:

* The gates of the stream pin registers have a tap of their own, fed from
  the root beside their strip and placed at their middle
  (``flow/clock_trunk.tcl``), so that it arrives before the trunk's taps. It
  is matched with buffers, not delay cells, to ``CTS_PIN_ADVANCE``
  before the mean (0.125 ns, and 0.175 ns in the grade since release 1.5),
  its gates first matched among themselves to
  within ``CTS_PIN_SPREAD`` (0.1 ns): sign-off holds registers on port
  paths within 0.3 ns of the mean at every corner, and the earliest pin
  register sets the grade's skew. The free ``pin_idle``
  registers stay on the registers' taps.
* Each stream pin's buffer stands among its registers in the strip. Left
  by its pin, it drove the low and high half registers with two wires
  through the mouth of the stream gap.
* The frame registers' tap aims ``CTS_FRAME_DELAY`` (0.1 ns) after the
  mean, with buffer pads. An output's hold counts from the reference
  register's late arrival, which at the fast corner stood 0.1 to 0.16 ns
  after the frame registers' early one. With only clock to output and one
  buffer in the path, the grade's frame registers at the mean took a delay
  cell at 38 of the 65 pins (preview run ``clock-ports-150``), and 0.1 ns
  after it 9 to 25, as the pin tap's settings moved (runs
  ``clock-ports-150-b`` and ``clock-ports-150-d``). A later frame tap
  would lengthen the ECO revision's frame arc, which keeps the base
  revision's tree and only 0.085 ns through the slow view (run
  ``signoff-eco-1.4``); 0.17 ns
  for the grade alone, a setting that would follow the pin edge and not the
  period, still left 4 (``clock-ports-150-c``) and was not kept. This stays
  open.
* The layout's hold repairs keep 0.02 ns at the stream and frame ports
  (``PORT_HOLD_MARGIN``) and their full margins elsewhere, in both modes.
* Release 1.5's routed repair times the fast corner with sign-off's
  capacitance (Repair margins). With the pin tap 0.125 ns before the mean
  the grade's pin registers then clocked at the mean at the fast corner,
  and 40 stream pins took a delay cell (preview run ``repair-rc-150-b``);
  0.175 ns left 0 to 1 (runs ``pin-advance-150`` and ``preview-150-1.5``).
  In the base revision 0.175 ns made the earliest pin register the clock's
  earliest sink, 0.606 ns before the latest register at the slow corner, past
  the 0.6 ns skew limit (run ``port-cells-held-base`` and the first, stopped
  ``make signoff`` of release 1.5), so the base keeps 0.125 ns, where 2
  stream pins took a delay cell (run ``repair-rc-base-b``). The base revision's frame
  pins then took delay cells at 20 pins, also with the frame tap 0.125 ns
  after the mean (run ``frame-delay-base``): they met hold by 0.03 ns in
  shift mode, which had no port margin, and the routed repair pads every
  endpoint that meets hold narrowly. The shift constraints now take the
  same port margin, and the port cells are held while the routed hold
  repair runs (run ``port-cells-held-base``: no frame or stream pin with a
  delay cell).
* The register and gate taps on the trunk still take delay-cell pads up to
  the latest tap. One attempt in release 1.5 hung them from a shared chain
  of buffers along the lane instead (run ``clock-lanes``,
  ``runs/clock_pads.rst``): the clock network's delay cells fell from 54 to
  9 (grade 77 to 18), but the base revision's mean arrival did not fall
  (2.068 to 2.069 ns), so the change was not kept.

Settings of the grade's own: the setup aim of the repairs (``SETUP_AIM``,
0.35 ns against the base revision's 0.5 ns, Repair margins) and the pin
tap's lead (``PIN_ADVANCE``, 0.175 ns against 0.125 ns). Otherwise the
grade differs from the base revision only in its constraints (period and
budgets) and the frame pins' edge (``FRAME_PIN_EDGE``).
