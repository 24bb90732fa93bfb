Design review
=============

The plan was reviewed before design work by readers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
concrete failing case, and the plan was changed for each. A second reading
of the plan added the cases C1 to C6. The table keeps the failing case, its
severity, the fix, and the bench run (``+test=NAME``) or layout run that
covers it. Row P1 is a change after RTL freeze whose reason is the power
report of release 1.1, not a review finding. Rows H1 to H5 are faults of
release 1.2's layout and reports whose cause lay in the design rather than
in the flow's settings; release 1.3 fixes each. Rows G1 to G5 are the
points that the 150 MHz grade's plan (specification, The 150 MHz grade) had
to answer, each with the run or check that covers it. Rows J1 to J5 are
the faults that release 1.4's sign-off runs showed in the repairs' view of
timing, which release 1.5 answers. Rows K1 to K5 are the causes of release
1.5's growth in cell area, overflow and clock arrival, and of its unmeasured
spare reach, which release 1.6 answers or lists. Rows L1 to L3 are faults of
release 1.6's RTL against the requirements and the interface specification,
which release 1.7 repairs with a new RTL freeze. L1 replaces the edge rule
of R3. Row M1 is a fault of release 1.7's RTL against the interface
specification, which release 1.8 repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chip 2 runs two bunches behind chip 1 and the core reset ends in
       mid-traffic. Words placed by count pair bunches two apart in every
       aligned read.
     - high
     - Each word is placed by its tag against the leader, within 8 behind to
       7 ahead, and the specification limits the spread of the streams to 7.
     - ``reset_core`` (release at several phases with staggered latencies),
       ``random``
   * - R2
     - The core reset ends in the cycle of a high beat, and the receiver
       takes it as a low half, mis-pairing every later word.
     - high
     - A word starts on the first valid beat after an idle cycle, and after
       a reset no beat is taken until valid has been low for a cycle.
     - ``reset_core`` (first beat at E260, a beat at E259 refused),
       ``tags`` (lost and extra beats)
   * - R3
     - A three-strip seed cluster spans chips 2 and 3. Each chip reports its
       part, the finder reports the whole, and an address rule keeps all
       three.
     - high
     - The duplicate rule is stated on clusters: a chip stub is dropped when
       its seed cluster touches the chip edge or a finder emitted the same
       stub, and a centre on the boundary goes to the lower chip.
     - ``boundary`` (one to three strips at every position across each
       boundary, wider clusters, windows reaching across)
   * - R4
     - Chip 5 stops while reads continue. After 256 reads its old words
       count as valid again for half of every 512 bunches.
     - high
     - A sticky lost flag empties the chip's words until it is placed again,
       counts are 12 bits, and the SRAM keeps count bits [11:8] with each
       word.
     - ``lost`` (a chip stopped for over 600 bunches, a chip late beyond
       ``read_depth``)
   * - R5
     - A gated output register sends a frame three times or leaves
       ``frame_data`` non-zero with ``frame_valid`` low, and replies cannot
       load.
     - high
     - Valid flags and the 65 output flip-flops are never gated, and the
       output register loads a stub frame, a reply or zero every cycle.
     - every run checks ``frame_data`` in every cycle; ``packets`` (replies
       between stub frames); ``make port-cells`` and ``make eco-port-cells``
       (no delay cell drives a frame pin)
   * - R6
     - With stubs labelled by centre chip, group {2,3} can receive 15
       inputs at ``BOUNDARY_STUBS`` = 3 against a stage sized for 14.
     - medium
     - Each finder feeds one fixed group, so a group sees at most
       6 + 2 x ``BOUNDARY_STUBS``, and the total order keeps the result flat.
     - ``boundary``, ``random`` (every frame against the model's flat
       selection); group-stage slack in the placement record
   * - R7
     - ``bx_rst_n`` falls 0.1 ns before the edge that writes ``read_depth``,
       and the register takes a mix of old and new bits.
     - medium
     - The core sees the bunch reset only through a synchronizer and clears
       the decoder synchronously.
     - ``reset_bunch`` (bunch reset at each byte position of a write)
   * - R8
     - A core reset alone cuts a packet, and the idle decoder takes its
       address or data byte as a header.
     - medium
     - Markers are the only bytes with bit 7 set, and the decoder discards
       bytes after either reset until the next marker.
     - ``reset_core``, ``reset_bunch``, ``packets`` (cut packets, no
       register changed)
   * - R9
     - A flop and four delay cells on every SRAM input fill each channel to
       62% and put about 290 nets across each mouth.
     - medium
     - ``A_BM`` is tied high and two delay cells per pin are planned, about
       1,200 cells in the channels.
     - placement record (channel density and mouth demand)
   * - R10
     - The stage budget leaves out skew and the derate on the unshared
       clock path.
     - medium
     - Synthesis and the stage plan use 5.4 ns of logic and wire.
     - placement record (slack per stage at the slow corner with OCV)
   * - R11
     - Eight SRAMs at one bunch per three cycles take about 41 mW, more
       than the whole block's 40 mW estimate.
     - medium
     - Power restated at about 70 mW and the straps over the column sized
       for the SRAMs' share.
     - sign-off power and IR drop on the ``workload`` run
   * - C1
     - Chip A runs 5 bunches ahead of chip B, the reset ends in mid-traffic
       and B's word (bunch 95, tag 15) comes first. Placing A at or behind
       the reference puts it 16 bunches off with every tag matching.
     - high
     - Placement takes the nearest count, 8 behind to 7 ahead, and reads
       wait until every enabled chip is placed or ``read_depth`` runs out.
     - ``reset_core`` (case C1)
   * - C2
     - Chip 3 loses its word of bunch 301. Address 45 still holds bunch
       45, whose tag equals bunch 301's, so its old stubs join the frame.
     - high
     - The SRAM keeps count bits [11:8] in place of the tag, a read with
       other bits is empty, and the SRAMs are cleared after a core reset.
     - ``lost`` (case C2)
   * - C3
     - Three owned clusters at one boundary with two finder slots: the
       filter drops all three chip stubs and the third stub is lost.
     - medium
     - A chip stub is dropped only for an edge-touching cluster or when the
       finder emitted the same stub, so a cluster without a slot keeps the
       chip's stub.
     - ``boundary`` (case C3)
   * - C4
     - The asynchronous bunch-reset copy clears the read pointer inside the
       setup window while a ``read_depth`` write completes.
     - medium
     - The core's copy asserts and releases in step with ``clk``, and the
       write-pointer synchronizer has a third stage so the clear arrives
       first.
     - ``reset_bunch`` (case C4)
   * - C5
     - Frames carry no bunch number, so after a reset the receiver cannot
       tell which bunch the first frame belongs to.
     - medium
     - Every read sends a frame, empty ones too, and the header marks
       bunches whose count ends in four zero bits.
     - ``reset_core`` (case C5)
   * - C6
     - A correlation cluster on strips 6 to 8 from the boundary shows as a
       one-strip cluster on the sixth strip, and the finder emits a false
       stub or replaces a correct one.
     - medium
     - A run that touches the outer position of the finder's view is never
       a cluster there, and the chip's stub stands when the finder has no
       match.
     - ``boundary`` (case C6)
   * - T1
     - Found while the bench looked for a test to kill a surviving mutant
       of the SRAM port, not by the review. With ``test_mode`` high, a
       ``rst_n`` pulse between two clock edges leaves the port's write
       register with its last word, and the first clear write puts that
       word into address 0. A frame read there 256 bunches later carries a
       stale stub.
     - low
     - No RTL change: the case lies outside functional mode, where the
       reset synchronizer holds the core in reset for at least two edges.
       The interface specification (Resets) now says that address 0 is not
       defined after such a reset. The mutant that only rewrites the write
       register's word stays alive for that reason.
     - ``+test=pulse_clear`` shows the behaviour and fails against the
       earlier statement; it is not among the sign-off bench runs
   * - P1
     - Change after RTL freeze, for power. Release 1.1 takes 58.8 mW on the
       sustained workload (run ``signoff-base-1.1``). Its per-instance power
       shows 1,250 flip-flops clocked at every edge at about 7.4 uW each
       (9.2 mW), most of them registers that load on an enable through a
       multiplexer, and the 256 pin registers loading the idle noise of the
       stream inputs at 12.7 uW each.
     - medium
     - Registers that load on an enable sit behind ``conc_clock_gate``
       cells, one for each enable (align counts per chip, read position and
       results, each port's address and written count, the configuration
       counters and reply register, the clear counter), 117 gates in all.
       The gates stay closed during reset, where the registers' reset pins
       act (H1). The frame output register stays on the free clock (R5,
       H3). Each receiver's pin register is split into a low and a high
       half, each loaded by its own beat, and the low-half register behind
       them goes.
       Port behaviour, latency and throughput stay. (Specification, Power.)
     - equivalence of the netlist to the RTL (sign-off ``equiv``), every
       sign-off bench run on the RTL and on both netlists, mutants (two
       survivors listed in ``tb/pending``), the receiver's assertion that a
       word's two halves are the pins two edges and one edge before it
       loads, sign-off ``power`` (51.45 mW, run ``signoff-base-1.3``)
   * - H1
     - Release 1.2 opened the gates of the alignment, configuration, frame
       output and SRAM port units during reset (``|| !rst_n`` in their
       enables), because its bench held the reset low from time zero and the
       simulator saw no falling edge. Sign-off's worst setup path at slow,
       in both revisions, ran from ``u_core_reset.stage2`` through a
       multiplexer and 27 buffers (5.2 ns) into the enable of
       ``g_chip[0].u_port.u_address_gate``, at +0.425 ns, and the reset pins
       at the end of that chain kept +0.563 ns of recovery, against
       +2.25 ns in release 1.1. Mutant 5 (a written count's reset pin
       removed) survived, because the open gate loaded the reset value too.
     - medium
     - Every gate loses its reset term: each register behind a gate has a
       reset pin, which acts on its level with the clock stopped. The
       bench's power-up holds both reset ports high until the synchronizers
       have released and then lowers them, so that every reset pin sees a
       falling edge in the simulator too, a two-state one included; with
       the old power-on, 10 of the 11 bench runs fail on this RTL.
     - every sign-off bench run on the RTL and on both netlists
       (``bench``, ``gatesim``), ``make xcheck`` (no control output unknown
       after reset, with the gates closed), sign-off ``equiv``, mutants
       (5 and the new survivor 98 killed by ``+test=cut_restart``), sign-off
       ``slack`` (no reset path among the worst setup paths of ``clk``)
   * - H2
     - Each reset net was whatever design-rule and timing repair built. For
       the core reset's 944 loads that was a chain (H1), and nothing bounded
       its depth, its slew or its recovery slack.
     - medium
     - The layout builds a tree from each synchronizer's output, a buffer
       at the centroid of every 8 loads, ceil(log8 N) levels (4 for the
       core reset, 1 for the bunch reset), held out of timing repair
       (specification, Clocks, resets and modes).
     - ``make reset-report`` and ``make eco-reset-report`` (levels, buffers,
       insertion, slew, recovery at slow of at least 2.25 ns, removal at
       fast), and the report's failures on damaged inputs (``make
       reset-report-bad-inputs``); sign-off ``slack`` and ``electrical``
   * - H3
     - Release 1.2 put the frame output register and ``frame_valid``
       behind ``u_output_gate``, so row R5 no longer described the design.
       Its gated branch was the tree's earliest (2.007 ns against a mean of
       2.245 ns at slow), hold repair made 47 of the 65 frame pin drivers
       delay cells, the clock-to-output arc grew by 0.7 ns, and through the
       views, counted from the clock port, the ECO revision's frame outputs
       missed 3.6 ns by 0.055 ns.
     - medium
     - The 65 output flip-flops are on the free clock again (R5), on a tap
       of their own that aims at the registers' mean clock arrival, since
       the frame budgets count from that mean.
     - ``make port-cells`` and ``make eco-port-cells`` (fail on a delay cell
       at a frame pin, and on a damaged copy), ``make view-arcs`` and
       ``make eco-view-arcs``
   * - H4
     - The split pin registers (P1) doubled the global router's overflow,
       from 1,511 tracks at the last iteration and 1,328 after the final
       pass in release 1.1 to 3,030 and 2,885. The worst edges lay at
       x = 763 um in the stream gap under the column and listed the
       ``pin_low`` and ``pin_high`` nets. Detailed routing closed, but the
       router's model had no room left where a metal-only fix would run.
     - medium
     - The pin registers of all chips stand in the strip along the notch's
       east edge, so the gap carries the 132 stream wires alone, and the
       core's Metal5 straps stop at the column where they would cross a
       channel. The overflow left lies inside the four channel mouths, where
       about 280 data, address and control wires must cross (open in the
       README).
     - route log (overflow of the last iteration and of the final pass),
       ``make congestion-picture``; release record (three attempts)
   * - H5
     - The power recovery stage of release 1.2 saved 3 uW by our timer,
       gave up 0.062 ns of setup and added 95 cells.
     - low
     - The stage is taken out of the flow; the routed repair writes the
       final database.
     - sign-off ``power`` and ``slack`` of runs ``signoff-base-1.3`` and
       ``signoff-eco-1.3``
   * - G1
     - At 6.6667 ns the SRAM read leaves about 0.6 ns for the wire, and the
       trial read +0.285 ns by our extraction, about +0.14 ns at sign-off,
       under the 0.35 ns floor.
     - high
     - The SRAM taps aim 0.4 ns ahead of the latest register, inside the
       skew limit, instead of at the earliest register.
     - ``make sram-margins`` (read slack and clock lead of each macro, and
       its failure on an unreachable read minimum); sign-off ``slack`` and
       the five worst paths of run ``signoff-150-1.4``
   * - G2
     - A macro clocked earlier loses setup at its inputs; one clocked later
       loses hold there, which was +0.037 ns at the fast corner in release
       1.3.
     - medium
     - The lead is bounded by the skew limit, and the inputs' setup and
       hold are reported by pin group at both corners.
     - ``make sram-margins`` at the slow (setup) and fast (hold) corners, in
       each level; sign-off ``slack``
   * - G3
     - A fresh layout can place the ECO revision's pins off by a track, or
       in another order, and the top then sees another block.
     - high
     - The floorplan places the frame pins by the ECO script's rule, and
       sign-off compares ports, pins, pin order and outline with the ECO
       revision's final layout.
     - sign-off ``frozen`` on ``signoff/conc_150.toml``; ``make LEVEL=conc_150
       check-floorplan`` (in CI)
   * - G4
     - The read pointer's increment and compare, into ``placed``, ``lost``
       and the position gate, was among the worst logic at 137.5 MHz and
       would lose 0.606 ns at 150 MHz.
     - medium
     - The trial at 150 MHz read it at +0.451 ns by our extraction, inside
       the stage budget, so its structure stays as in release 1.3 and the
       RTL is unchanged. Release 1.4's sign-off read the class at +0.174 ns;
       with the repairs on sign-off's capacitance (row J1) none of the
       grade's 50 worst setup endpoints lies in the finders, and the worst
       is +0.468 ns, so the structure still stands.
     - trial run ``trial-150``; sign-off ``slack`` of run
       ``signoff-150-1.5``; ``make LEVEL=conc_150 setup-gap``
   * - G5
     - The stream pin tap, fed from the root, parts from every other tap at
       the root, so the 5% derates act on almost its whole clock path and on
       theirs.
     - medium
     - Paths between the pin registers and the receivers keep their hold
       margin at the fast corner with the derates, and the port registers
       stay within 0.3 ns of the mean.
     - ``make port-cells`` (hold from the pin registers into the
       receivers); sign-off ``clocks`` (registers on port paths) and
       ``slack``
   * - J1
     - The repairs timed the nominal extraction, while sign-off times the
       slow corner with the capacitance times 1.12 and the fast one times
       0.88. On a weak gate driving a long wire the gap reached 0.37 ns,
       past the fixed 0.17 ns margin, and the setup of both the grade and
       the 137.5 MHz revisions stayed under its aim.
     - high
     - The repairs on global routes and on the routed layout time each
       corner with sign-off's capacitance, and aim at the level's target
       plus 0.02 ns (specification, Repair margins).
     - ``make setup-gap`` and ``make eco-setup-gap`` (the 50 worst
       endpoints, and their failures on a SPEF without a path's net and on
       a figure off report.json); sign-off ``slack``
   * - J2
     - No limit kept data slews short: 2,095 pins of the base revision and
       2,406 of the grade had over 1.0 ns at sign-off's slow corner, up to
       1.8 ns.
     - high
     - The functional constraints hold data slews to 1.0 ns, derived from
       the flip-flop's setup and the small drivers' delay at one eighth of
       the period, and the design repair keeps a margin under it.
     - ``make data-slews`` (worst slew and nets over the limit, and its
       failures on a lower limit and on a SPEF without a net); sign-off
       ``electrical``
   * - J3
     - Setup repair split the grade's bunch reset after its synchronizer
       with an inverter pair for a scan load, and the reset tree had two
       root nets.
     - medium
     - The nets and buffers from each synchronizer to its tree's root are
       dont_touch once the tree is built.
     - ``make reset-report`` in each level, with its damaged-input runs
   * - J4
     - Timed as sign-off times the fast corner, the frame ports met hold by
       0.03 ns in shift mode, which had no port margin, and the routed
       repair padded them with delay cells at 20 frame pins.
     - medium
     - The shift constraints take the functional mode's port margin, and
       the port cells are held while the routed hold repair runs.
     - ``make port-cells`` (and its failures on a frame pin's delay cell
       and on a stream pin's); sign-off ``slack``
   * - J5
     - With the repairs' new view, the stream pin registers of the grade
       clocked at the mean at the fast corner, and 40 stream pins took a
       delay cell.
     - medium
     - The grade's stream pin tap aims 0.175 ns before the mean (was
       0.125 ns). The 137.5 MHz revisions keep 0.125 ns, since 0.175 ns
       took their skew to 0.606 ns.
     - ``make port-cells``; ``make clock-report`` (skew); sign-off
       ``clocks`` (registers on port paths)
   * - K1
     - Once one path read under its margin, setup repair before detailed
       routing sized every cell together: 1,949 resized and 821 buffers
       (7,818 um2) on global routes for 13 endpoints, 0.41 ns of setup past
       the aim, and placed area swinging by up to 10,000 um2 between
       layouts.
     - medium
     - Setup repair after the tree and on global routes changes only the
       failing paths. Slews are repaired on global routes at sign-off's
       capacitance, and after the tree the slack beyond the level's aim goes
       back to area.
     - ``make cell-causes`` (setup repair rows); runs ``signoff-base-1.6``,
       ``signoff-150-1.6`` (sign-off ``slack``, ``electrical``)
   * - K2
     - The data transition limit of 1.0 ns had the repair at global
       placement buffer long nets, 17,000 um2 more than release 1.4, with
       buffers in the channel mouths on the read and receiver word nets.
     - medium
     - The registers of those nets take the double-drive flip-flop. The
       limit stays, and its cost is measured and listed.
     - ``make cell-causes`` (mouth and channel columns); runs
       ``no-slew-limit`` and ``double-drive``; ``make data-slews``
   * - K3
     - Leaves sized down above the configuration's late-count registers
       made them the latest, and every tap was padded up to them: mean
       arrival 2.230 ns and 66 delay cells at 137.5 MHz.
     - medium
     - A leaf is sized down only while its registers stay no later than the
       latest register as built.
     - ``make clock-report`` (mean arrival, delay cells); sign-off
       ``clocks``
   * - K4
     - Spare cells laid eastward from the group's centre left a register
       190.4 um from its nearest ``a22oi_1``, and the reach was measured on
       no recorded build.
     - low
     - Groups are centred on their centres, reach is measured between cell
       centres, and the routed DEF of every level is checked.
     - ``make spare-reach`` (and its failure on a DEF without the
       ``a22oi_1`` spares), ``make eco-spare-reach``
   * - K5
     - The grade's derivation of the data transition limit with the worst
       small driver gives 0.95 ns, where its constraints hold 1.0 ns.
     - low
     - At 1.0 ns the worst driver's cost is 1 ps over one eighth of the
       grade's period. The grade keeps 1.0 ns, which the specification
       shows with the cost of 0.95 ns.
     - runs ``grade-slew-095`` and ``grade-slew-100``;
       ``scripts/slew_limit.py --drivers worst``
   * - L1
     - Window 5, seed on strips 2 and 3 of chip 3, correlation on strip 126
       of chip 2 and strips 0 and 1 of chip 3. Chip 3 sees the correlation
       cut and reports bend -4, the finder does not own the seed, and -4
       leaves instead of -5. In other scenes a chip stub whose seed touches
       the edge without crossing it is dropped, or a finder's farther match
       replaces the chip's nearer one.
     - high
     - A finder owns every seed whose window reaches the other chip or, with
       a correlation run across the edge, the part of it that the seed's
       chip sees (centres 8 to 14). A chip stub is dropped
       only when its seed continues on the other chip or its partner is its
       chip's part of a run across the edge. Where a finder stub and a chip
       stub describe one seed, the nearer partner stays. The cases that the
       edge strips cannot decide are named in the interface specification.
     - ``edge_stubs`` (the seven scenes of the finding, each against the
       whole-module search), ``edge_random`` (random scenes at the edges,
       every difference from the whole-module search in a named case),
       ``edge_offsets`` (cut chip stubs, full finder slots and ownership at
       every boundary and offset), ``boundary``
   * - L2
     - ``read_depth`` 3, chips 1 to 3 three bunches ahead of chip 0, and a
       write of ``chip_enable`` 0x31 just after chip 0 rejoins at r. The
       read sampled at W+3 is forced by the leader of the disabled chips,
       and chip 0's word of r is lost.
     - high
     - The leader register loads at W with the enables that hold after W.
     - ``enable_read`` (40 write timings, of which 11 to 15 place chip 0 again
       at r just before the write at either clock period)
   * - L3
     - Eight chips with latencies 0 to 7 bunches and a resync. The read
       pointer jumps to the first word's count, no frame is sent for the
       bunches in between, and a receiver that numbers frames from the
       marked header puts every later frame up to 15 bunches early.
     - medium
     - Only reads move the read pointer. The counts up to an opening count
       are read with every chip ready; a chip placed at such a count adds
       the words that have reached its SRAM.
     - ``frame_numbers`` (four resyncs and four reopenings, frames numbered
       from each marked frame)
   * - M1
     - ``read_depth`` 1, ``chip_enable`` 0xFB, chips 1 and 6 leading and
       chips 0 and 5 two bunches behind, lost at every read and placed
       again at r. A write of 0x35 at W, with chips 0 and 5 lost after W-1
       and placed at W, chip 2 unplaced and chip 4 lost. The read sampled
       at W+3 is forced by the leader formed before the write, and the
       words of chips 0 and 5 of r are lost.
     - high
     - A read is forced only while the leader register holds a leader,
       that is, while some chip enabled after the edge that loaded it was
       placed and not lost before that edge.
     - ``enable_lost`` (80 write timings, of which 6 to 11 had a leader of
       r + 1 under the old value at W-1, at either clock period)

ECO plan
--------

The ECO plan (specification, ECO) was read in a review of its own, which
saw only the requirements and the plan. Its findings and the
changes that followed:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Fill is removed and placed again under new names, thousands of
       instances against a limit of about 790, and nothing says whether
       fill, antenna diodes or decoupling cells count.
     - high
     - The count compares every instance by name, master, place and
       orientation, diodes and decoupling cells included, leaves fill out,
       and takes the limit on the base's instances without fill and
       decoupling cells.
     - ``make eco-disturbance``, and its failure on a copy with 3% of the
       cells moved (``make eco-bad-inputs``)
   * - E2
     - Repair with the routed repair's margins (0.17 ns setup, 0.05 ns hold)
       also buffers and resizes base paths that passed the base sign-off
       with less slack than that.
     - high
     - The ECO repairs only negative slack, which only its own changes can
       cause.
     - ``make eco-disturbance`` (added, moved and resized cells listed);
       sign-off ``frozen`` on ``signoff/conc_eco.toml``
   * - E3
     - The 65 new buffers may not fit in the two rows under the pins once
       the base has filled them.
     - medium
     - The base revision keeps decoupling cells out of those rows, and the
       ECO's log reports how far legalization moved the new buffers.
     - ECO layout log (at most 4.5 um in run ``signoff-eco``)
   * - E4
     - The plan names no equivalence proof of the ECO's netlist.
     - medium
     - The ECO's sign-off compares its netlist with the frozen synthesis
       netlist.
     - sign-off ``equiv`` on ``signoff/conc_eco.toml``
   * - E5
     - The pin order rests on the bus arriving from the east, but the
       serializer moved; with its bit 0 at the east end every data wire
       pair would cross.
     - medium
     - The order is stated as a proposal to the top, and another order
       changes only the pin list in the ECO script.
     - pin table in the integration notes
   * - E6
     - The new wire runs from the old port buffer on the east edge, not from
       the register, and can be near 290 um, more than the 250 um stated.
     - low
     - The length is measured on the layout, and the frame slack is taken
       from the ECO's extraction.
     - placement report (register to pin, both pin sets); ECO run record
   * - E7
     - The minimum port delays are not stated, so output hold is undefined.
     - low
     - The minimum delays stay at 0 ns in both revisions, and hold is
       reported on the stream and frame ports at both corners.
     - ECO layout log (port slack table); sign-off ``slack``
   * - E8
     - The clock tree comparison is undefined, and rerouted clock wires can
       change insertion delay and skew though no clock cell changes.
     - low
     - Every clock cell's master, place and orientation and every clock
       net's driver and sinks are compared, and insertion delay and skew are
       measured again on the ECO's layout.
     - ``make eco-clock-tree`` (and its failure on a moved clock buffer),
       ``make eco-clock-report``
   * - E9
     - Own checks may repeat what the sign-off command already judges.
     - low
     - The frozen items are judged by the sign-off command's ``[frozen]``
       table; the two own checks give the count and comparison that the
       specification asks to be reported from the databases.
     - ``signoff/conc_eco.toml``; ECO run record

