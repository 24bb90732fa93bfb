Clock trunk up the column's flank, against the builder's own tree
=================================================================

The floorplan asks for a core clock tree that runs a trunk up the SRAM
column's east flank, with a branch into each channel, and covers the logic
region as a balanced tree. Until now the tree builder chose the topology
itself (``runs/clock_tree.rst``). We built the trunk and compared the two
trees on two placements: the column placement of the earlier runs, and the
data-flow placement (``runs/placement_dataflow.rst``). On the column
placement the two came out about even. On the data-flow placement the
builder's tree misses the plan's skew aim of 0.4 ns and the trunk keeps it,
with fewer hold cells, for 0.05 ns more insertion delay and 0.4 mW more
clock power. The flow now builds the trunk.

The trunk
---------

``flow/clock_trunk.tcl`` finds everything by query: the SRAMs, the channels
(an MX macro under an R0 macro), the clock port and the loads of its net.
Every channel and the stream gap under the column get a branch height, and
the logic region east of the lane is cut into bands halfway between those
heights. The sinks of each side, band and kind (SRAM clock pins, clock gates,
registers) share a tap. A root buffer stands at the pin, a feed buffer
halfway along, and a centre buffer in the lane at the middle of the branch
heights. The library allows a fanout of 8, so the centre drives segment
drivers, each carrying up to eight taps in the lane at their branch heights.
The tree builder then builds the leaf levels below the taps, with the
trunk's nets dont_touch. ``flow/clock_balance.tcl`` matches the taps
afterwards with ``sg13g2_buf_2`` pads at their inputs. Register and gate taps
aim the middle of their late arrivals at the latest tap's, and SRAM taps aim
at the earliest register.

The matching is needed because the builder balances only below one tap. A
tap of two SRAM clock pins ended 1.0 ns before a tap with gated branches,
and below one tap the gated branches ended up to 0.27 ns after the free
ones, which is why the kinds have taps of their own. Two other ways failed
first. With the tap nets and the 55 gated nets given to the builder as its
list of nets, each net got a tree of its own and the skew was 1.70 ns at the
slow corner. The builder's own evening of standing trees took that only to
1.63 ns. The taps are ``sg13g2_buf_16``: with ``sg13g2_buf_8`` the first net
below a tap 800 um from its registers reached 0.28 ns of slew at the slow
corner.

Results
-------

Insertion delay and skew are the mean arrivals of ``scripts/clock_report.tcl``
over the 4,828 sinks of ``clk``, on placement estimates at the clock tree
stage and on extraction after ``flow/route.tcl``. Clock power is the Clock
group of ``report_power`` at the typical corner with default activity, not
the workload that sign-off uses. Both trees of a placement were built from
the same placed design, with 4 threads.

Data-flow placement (22 taps on three segments, 93 pads):

=====================================  ======================  ======================
Figure                                 Builder's tree          Trunk
=====================================  ======================  ======================
Insertion, slow / typ / fast, placed   2.018 / 1.346 / 0.948   1.976 / 1.317 / 0.950
Skew, slow / typ / fast, placed        0.428 / 0.276 / 0.190   0.308 / 0.212 / 0.160
Insertion, slow / typ / fast, routed   1.895 / 1.231 / 0.840   1.948 / 1.251 / 0.837
Skew, slow / typ / fast, routed        0.405 / 0.267 / 0.191   0.379 / 0.247 / 0.146
Cells from pin to deepest sink         10                      14
Buffers on ``clk``                     929                     965 (28 trunk, 93 pads)
Clock power, placed / routed           7.06 / 6.97 mW          7.53 / 7.40 mW
Setup / hold WNS after the stage       +0.37 / +0.10 ns        +0.70 / +0.10 ns
Hold cells added by the stage          1,461                   1,344
Setup / hold WNS after routing         +0.90 / +0.04 ns        +0.88 / -0.02 ns
=====================================  ======================  ======================

Column placement (16 taps on two segments, 83 pads):

=====================================  ======================  ======================
Figure                                 Builder's tree          Trunk
=====================================  ======================  ======================
Insertion, slow / typ / fast, placed   2.020 / 1.335 / 0.964   2.028 / 1.335 / 0.962
Skew, slow / typ / fast, placed        0.218 / 0.139 / 0.118   0.229 / 0.142 / 0.130
Insertion, slow / typ / fast, routed   2.014 / 1.302 / 0.875   2.053 / 1.314 / 0.884
Skew, slow / typ / fast, routed        0.352 / 0.240 / 0.161   0.367 / 0.232 / 0.150
Cells from pin to deepest sink         10                      16
Buffers on ``clk``                     1,001                   1,027 (21 trunk, 83 pads)
Clock power, placed / routed           7.47 / 7.35 mW          7.78 / 7.63 mW
Setup / hold WNS after the stage       +0.93 / +0.10 ns        +0.87 / +0.10 ns
Hold cells added by the stage          1,354                   1,483
Setup / hold WNS after routing         +0.96 / -0.00 ns        +0.91 / +0.03 ns
=====================================  ======================  ======================

The worst setup path of the builder's tree on the data-flow placement ends
at the enable of the configuration's clock gate, which that tree clocks
early. The routing stage's repair closes the difference. At the slow corner
the stage's slew report lists ten pins of the builder's tree over the 0.20 ns
aim (up to 0.29 ns) and two pins of the trunk's just at it, both at the
output of the final selector's transit gate. Routed, the worst register clock
pin at the typical corner has 109 ps in the builder's tree and 106 ps in the
trunk's (sign-off allows 150).

What the trunk costs
--------------------

The trunk's four fixed levels (root, feed, centre and segment driver) take
0.65 ns at the slow corner before the first tap. On the data-flow placement
the latest sink of the trunk, ``g_chip[7].u_receiver.low_half[15]``, sits
behind its receiver's clock gate. In the builder's tree the gate's output
switches at 1.17 ns (routed, slow, late), after five buffers. The trunk
reaches it through its fixed levels, one pad, the tap and one leaf, at
1.34 ns. Below the gate the trunk's tree is 0.06 ns faster, which leaves
0.11 ns more at that register. The segment level alone costs 0.15 to
0.17 ns. On the column placement a first trunk with all taps on one driver
(a fanout of 16) routed 0.09 ns faster than the builder's tree. The extra
clock power comes from the pads and the stronger taps and drivers.

On the column placement the trunk took 129 more hold cells, 84 of them in
the final selector. Registers side by side share a subtree in the builder's
tree, while the trunk puts them under different taps, whose pads leave
offsets of up to half a pad's delay and are matched at the slow corner. For
example, ``u_stub_pipe.u_last_group.pick_address[31]`` (channel 2 gate tap)
feeds ``u_stub_pipe.u_final.entry_address[127]`` (channel 1 gate tap)
directly. At the fast corner the capture clock comes 0.047 ns after the
launch clock (mean arrivals), where the builder's tree has them 4 ps apart.
On the data-flow placement the builder's own skew of 0.43 ns outweighs that,
and the trunk took 117 fewer hold cells.

Not run
-------

Neither tree was taken through the routing repair, the views or the
sign-off command, and both still had 264 router markers, which the routing
repair cleared in the earlier runs. ``flow/clock_trunk.tcl`` stops when it finds no SRAM, or no
channel, and was seen to fail on a bad input: with every SRAM turned to R0
it stopped with "no channel found in the SRAM column".
