Thrapston-CONC interface
========================

The concentrator ``conc`` takes the words of eight readout chips, lines them up
by bunch crossing, adds the stubs that cross a chip edge, removes duplicates and
sends at most four stubs per bunch in a 64-bit frame. This document gives
everything that can be seen at the ports and registers. A testbench written
from it alone must be able to predict every output bit in every cycle, except
where it says that an order or a value is free.

Ports
-----

========================  =====  ==========  ==========================================
Port                      Dir    Clock       Function
========================  =====  ==========  ==========================================
``clk``                   in                 Core clock, 137.5 MHz (7.2727 ns)
``rst_n``                 in     async       Core reset, active low
``streamN_valid``         in     ``clk``     Beat valid of chip N (N = 0 to 7)
``streamN_data[31:0]``    in     ``clk``     Beat of chip N
``bx_clk``                in                 Bunch clock, 40 MHz (25 ns)
``bx_rst_n``              in     async       Bunch-domain reset, active low
``downlink_data[7:0]``    in     ``bx_clk``  Downlink byte, one per bunch crossing
``frame_valid``           out    ``clk``     A frame is on ``frame_data``
``frame_data[63:0]``      out    ``clk``     Stub frame or reply frame, zero when not valid
``scan_en``               in                 Scan shift enable, 0 in functional mode
``test_mode``             in                 Scan test mode, 0 in functional mode
``scan_in[8:0]``          in                 Scan chain inputs
``scan_out[8:0]``         out                Scan chain outputs
========================  =====  ==========  ==========================================

All inputs are sampled on the rising edge of their clock and all outputs
change after the rising edge of ``clk``. ``frame_valid`` and ``frame_data``
come straight from flip-flops. The two clocks are asynchronous to each other.

Chip geometry
-------------

A readout chip has 127 strips in each of its two layers, numbered 0 to 126.
Strip 126 of chip k lies next to strip 0 of chip k+1. Positions along the
module are given in half-strips: a cluster of strips ``first`` to ``last`` has
its centre at half-strip ``first + last``, so single strips have even
addresses and two-strip clusters odd ones. A chip address therefore runs from
0 to 252. Address 253 is the centre of a two-strip cluster on strips 126 of
chip k and 0 of chip k+1, which only a boundary finder produces. Addresses 254
and 255 mark an empty stub slot.

A stub pairs a cluster in the seed layer with a cluster in the correlation
layer. Its bend is the correlation centre minus the seed centre minus the
offset in use, in half-strips, as a 4-bit two's complement number (-8 to +7).

Chip word
---------

Each chip sends one 64-bit word per bunch crossing.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[11:0]     Stub 0: bend [11:8], address [7:0]
[23:12]    Stub 1, same layout
[35:24]    Stub 2, same layout
[41:36]    Seed layer, strips 0 to 5 (bit 36 is strip 0)
[47:42]    Seed layer, strips 121 to 126 (bit 42 is strip 121, bit 47 is strip 126)
[53:48]    Correlation layer, strips 0 to 5
[59:54]    Correlation layer, strips 121 to 126
[63:60]    Bunch tag, the low four bits of the bunch number
=========  ==========================================================

The chips report stubs only for seed clusters of one to three strips. A chip
sees nothing beyond its own strips 0 and 126.

Stream protocol
---------------

A word is sent as two beats with ``streamN_valid`` high in two consecutive
cycles: bits [31:0] first, then bits [63:32]. At least one cycle with
``streamN_valid`` low separates two words. A word starts on the first valid
beat after a cycle with valid low. There is no back-pressure.

A run of valid beats that is not exactly two long is an error. A single beat
is discarded. In a run of three or more beats the first two form the word and
the rest are ignored. Each such run increments the chip's error counter once.

Bunch alignment
---------------

The block keeps a 12-bit bunch count for every chip. Each accepted word is
placed at a count, and stored at SRAM address ``count mod 256`` of its chip.
The SRAM keeps the word with bits [63:60] replaced by bits [11:8] of the
count, so that a stale word from an earlier pass through the address is never
taken for a new one.

A chip is *placed* once a word has been given a count after a reset, a resync
command or a loss. Its *placed count* is the count of its latest word. The
*leader* is the largest placed count among the enabled chips that are placed
and not lost.

* A word that arrives when no enabled chip is placed and not lost (after a
  reset, a resync, or once every enabled chip is lost or disabled) opens the
  count again. This first word takes the
  smallest count at or above the read pointer whose low four bits equal its
  tag. A reset clears the read pointer, so after a reset this count equals the
  tag. Counts therefore never run backwards except at a reset. When several
  chips complete their first word in the same cycle, the lowest-numbered one
  is placed in that cycle and the others one cycle later, against the new
  leader.
* Any other first word of a chip, and any word whose tag differs from the low
  four bits of the chip's placed count plus one, is placed at the count nearest
  to the leader, within 8 behind to 7 ahead (``leader - 8`` to ``leader + 7``),
  whose low four bits equal the tag. A tag that differs from the expected one
  increments the chip's error counter. A first word is never a tag error.
* Any other word takes the chip's placed count plus one.

The streams' latencies must therefore differ by at most 7 bunch crossings
(the spread limit). The leader that placement and the read condition use, and
the test whether any enabled chip is placed and not lost, which decides
whether a word opens the count, are formed from the placements and lost flags
of one cycle earlier, under the ``chip_enable`` value of the current cycle.
So a word that arrives one cycle after every enabled chip was made lost is
placed against that leader instead of opening the count.

Counts compare modulo 4096: a is at or above b when (a - b) mod 4096 is below
2048. Once ``r`` has reached a chip's latest placement from the unplaced
state, that placement counts as at or below ``r`` until the chip is placed
from the unplaced state again. A chip that lags the earliest by
``read_depth`` bunches or more can be lost at every read, so ``read_depth``
must exceed the spread. The default of 16 covers the spread limit of 7.

A chip whose placement moves its count forward by more than one leaves a gap.
The words of the gap are not rewritten. A read of a gap bunch finds the word
of an earlier pass through that address, whose stored count bits differ from
the read count, so it counts as empty. The one exception is a word exactly a
multiple of 4096 bunches old, which is taken as valid. After a core reset the
block writes the empty word (every stub address 255, no edge strips, stored
count bits zero, that is ``64'h0000_0000_FF0F_F0FF``) to all 256 addresses of
every SRAM before it takes a beat, so a gap never reads a word from before the
reset.

Aligned read
------------

A slot counter cycles through three phases after reset. Phase 0 belongs to the
aligned read and phases 1 and 2 to writes. After a core reset the SRAMs
sample read addresses only at edges E3 + 3n. Each receiver holds up to two
words and writes the oldest in the next write phase. A word that completes at
edge C is placed at C+2 and is written at the first write edge at or after
C+4. A chip's *written count* is the count of the last word placed since the
chip's latest placement from the unplaced state that has reached its SRAM.
Before that first write it has none.

A core reset clears the read pointer ``r``, and after that only reads move
it, by one each. When a word opens the count (after a reset, a resync, or once
every enabled chip was lost or disabled), its count lies up to 15 above
``r``. The counts from ``r`` up to that *opening count* are then read, one
per phase-0 cycle, with every chip taken as ready, so that the frames stay
consecutive in bunch count. The word rule below applies to them: a chip placed
at such a count adds its words that have reached its SRAM, and the other words
of those counts are lost.

An enabled chip is *ready* for bunch ``r`` when ``r`` is below the latest
opening count, when it is lost, or when it is placed and either its written
count is at least ``r`` or its latest placement from the unplaced state was at
a count above ``r``. The read of bunch ``r`` is issued in a phase-0 cycle when
at least one enabled chip is placed and not lost and one of these holds, and
``r`` then advances by one:

* every enabled chip is ready;
* the leader is at least ``read_depth`` bunches ahead of ``r``.

Reads therefore stop while every chip is lost or disabled.

The read reads the same address ``r mod 256`` in all eight SRAMs. A chip's
word is used for bunch ``r`` only when the chip is enabled, placed and not
lost, its latest placement from the unplaced state was at a count at or below
``r``, its written count is at least ``r``, and the stored count bits [11:8]
equal those of ``r``. Otherwise the chip's word counts as empty: no stubs and
no edge strips.

At the read, an enabled chip that is not ready becomes lost. The lost flag is
sticky, and the late counter of a lost chip increments at every read,
including the one that set the flag. A lost chip counts as unplaced for
placement: its next word is placed against the leader as a first word, and
the lost flag clears when that count is at or above the read pointer.

A disabled chip is unplaced and not lost. Its words are discarded, it is
always ready, and its counters do not count. After it is enabled its next
word is a first word. A write of ``chip_enable`` meets words and reads in
flight as the table in `Where requests meet`_ gives.

Every read produces exactly one stub frame, also when it holds no stub.

Boundary finders
----------------

Finder b (b = 0 to 6) joins chips b and b+1. It sees twelve positions per
layer, 0 to 11: positions 0 to 5 are strips 121 to 126 of chip b and
positions 6 to 11 are strips 0 to 5 of chip b+1. An empty word gives zeros.
The rules below assume that finder b's offset equals the offset that chips b
and b+1 use. With another offset the finder still works as described, but it
misjudges which chip stubs were seen cut and which partner is nearer.

A *complete cluster* is a run of set positions from ``f`` to ``l`` with
``f >= 1``, ``l <= 10``, both neighbours ``f-1`` and ``l+1`` clear and a width
of at most three. Its centre is ``h = f + l`` (2 to 20). A run that touches
position 0 or 11 may continue beyond the view, so it is never a cluster here.
Two complete clusters have centres at least four apart.

A seed cluster *across the edge* covers positions 5 and 6. Its centre is 10,
11 or 12, and only the finder sees it whole. The finder *owns* a complete seed
cluster when

* it lies across the edge, or
* it lies on chip b (``l <= 5``) and ``h + offset + window >= 12``, or
* it lies on chip b+1 (``f >= 6``) and ``h + offset - window <= 10``, or
* a correlation run covers positions 5 and 6, and the seed lies on chip b
  with ``h + offset + window >= 8`` or on chip b+1 with ``h + offset -
  window <= 14``.

So it owns every seed whose window reaches the other chip, and, where a
correlation run crosses the edge, every seed whose window reaches the part of
that run that its own chip sees (centres 8 to 14). For each owned seed cluster
it looks for complete correlation clusters with ``|hc - h - offset| <=
window``. The one with the smallest ``|hc - h - offset|`` wins, and of two
equally near the lower ``hc``. The stub's bend is ``hc - h - offset``.
``window`` is the common window register and ``offset`` the finder's own
offset register.

The finder emits at most ``BOUNDARY_STUBS`` stubs: the matched seed cluster
across the edge first (there can be at most one), then the other matched
owned clusters in order of increasing ``h``. Its stub is labelled with the
chip that holds the cluster's centre: chip b with address ``h + 242`` when
``h <= 11``, else chip b+1 with address ``h - 12``. A centre exactly on the
boundary (``h = 11``, address 253) goes to the lower chip.

The finder also marks the chip stubs of chips b and b+1 that the chip saw cut
at this edge:

* a stub of chip b at address 250 to 252, or of chip b+1 at address 0 to 2,
  when a seed run covers positions 5 and 6, so its seed continues on the other
  chip;
* a stub whose partner, at address + bend + offset in its chip's half-strips,
  is the centre of the part on its own chip of a correlation run that covers
  positions 5 and 6. That part is strips ``p`` to 126 of chip b (centre
  ``p + 126``) or strips 0 to ``q`` of chip b+1 (centre ``q``), at most three
  strips wide.

Duplicate filter
----------------

A chip stub is a stub slot of a used word whose address is at most 253. It
is dropped when finder k-1 or finder k marked it as seen cut. A finder stub
and a chip stub that have the same chip and address describe the same seed,
and one of them is dropped. The chip's stub stays when its bend magnitude is
smaller, or equal and its bend is at most the finder's (its partner is the
same one or lower), and the finder's stub stays otherwise. Every other stub
is kept. A seed that its chip saw whole, with every candidate partner, keeps
its chip's stub. Where the chip's view was cut, the finder's stub replaces it.
Where each saw part, the nearer partner decides, so beside a chip stub that
was not seen cut, a finder stub stays only where its partner lies across the
edge or on the other chip.

In these cases the six edge strips cannot decide, and the stub that comes out
can differ from a search over the whole module:

* A chip stub seen cut is replaced by the finder's match, or by nothing when
  the finder has none, although a cluster that the finder does not see whole
  (a run touching position 0 or 11, or beyond it) may be the nearest partner.
* A chip stub seen cut whose seed is not a complete cluster in the view, or
  whose seed the finder does not own, is dropped with nothing in its place.
* A window that reaches past the view (``h + offset + window >= 20`` on chip
  b, ``h + offset - window <= 2`` on chip b+1) leaves out the clusters beyond
  position 11 or before position 0. With offset 0 no window reaches that far.
* A matched owned seed takes a finder output slot even where its chip's stub
  then wins. A seed without a free slot keeps its chip's stub, or has none
  when the chip's stub was seen cut.
* A seed that its chip did not report, because the chip's word was full, gets
  the finder's match where the finder owns it, and no stub otherwise.
* A run across the edge that is wider than three strips in total is no
  cluster, but each chip can see its part as one.
* A seed whose run touches position 0 or 11 is not owned, so where its
  nearest partner lies on the other chip, its chip's stub with a farther
  partner, or no stub, comes out. This needs ``h + offset + window >= 12``
  for a seed at positions 0 to 2 and ``h + offset - window <= 10`` for one at
  positions 9 to 11, so with offset 0 it never occurs.

Selection and frame
-------------------

Every surviving stub gets a key, lower first:

1. class: 0 when ``|bend| < bend_threshold``, else 1;
2. the chip label;
3. the slot: a chip stub its word slot (0 to 2), a stub of finder k-1
   labelled chip k ``3 + i``, a stub of finder k labelled chip k ``6 + i``,
   where i is the finder's output index.

The four stubs with the lowest keys go into the frame in key order. The
number of surviving stubs beyond four is added to the overflow counter at the
edge that loads the bunch's stub frame into the output register. A chip stub
with address 253 is kept like any other, and a bend of -8 counts as 8 for the
bend class.

Stub frame:

=========  ==========================================================
Bits       Field
=========  ==========================================================
[63:60]    Header: bit 63 is set when bits [3:0] of ``r`` are zero,
           bits [62:60] give the stub count (0 to 4)
[59:45]    Slot 3
[44:30]    Slot 2
[29:15]    Slot 1
[14:0]     Slot 0: chip [14:12], address [11:4], bend [3:0]
=========  ==========================================================

Unused slots are zero. The marked header lets the receiver of the frames
find bunch numbers: the frame after a marked one belongs to the next bunch.
After a core reset the first stub frame is that of count 0, which is marked,
and a receiver numbers the frames from there.

The stub frame of the bunch read with address sampled at clock edge 0 leaves
``frame_data`` after edge 8, so ``frame_valid`` is high in the cycle that
follows edge 8. The latency is 8 core cycles. It is counted from the edge at which the eight
macros sample the read address.

Reply frame:

=========  ==========================================================
Bits       Field
=========  ==========================================================
[63:60]    4'hF
[59:58]    Kind: 0 read data, 1 write done, 2 refused, 3 packet cut
[57:52]    Register address
[51:44]    Data: the value read, the value written, the value refused,
           or zero for a cut packet
[43:0]     Zero
=========  ==========================================================

A stub frame and a reply that are due in the same cycle meet at the output
register. The stub frame goes first and the reply follows in the next cycle,
which is always free because reads are at least three cycles apart. The
output register loads a stub frame, a reply or zero in every cycle.

Downlink packets
----------------

The downlink carries one byte per ``bx_clk`` cycle.

==================  ==================================================
Byte                Meaning
==================  ==================================================
``8'h00``           Idle
``1 w aaaaaa``      Marker: starts a packet. w = 1 write, 0 read; a = address
``0 1 00 dddd``     Payload nibble
anything else       Malformed
==================  ==================================================

A read packet is the marker alone. A write packet is the marker followed in
the next two bytes by the high nibble and then the low nibble of the value.
The decoder handles the bytes in order:

* Outside a packet, payload, idle and malformed bytes are discarded without
  a count. A marker starts a packet.
* A read is carried out at its marker. It replies with kind 0 and the value,
  or kind 2 and zero data for an address that does not exist or is write-only.
* In a write, an idle or malformed byte, or a marker, in place of a payload
  byte cuts the packet. A cut packet increments the packet error counter and
  replies with kind 3. A marker that cuts a packet then starts its own
  packet.
* A read marker that cuts a write gives two replies: first the cut (kind 3,
  with the cut packet's address), then the read.
* A complete write is refused (kind 2, the value in the data field) when the
  address is read-only or does not exist or the value is out of range. Else
  the register takes the value in the next cycle and the reply has kind 1.

Replies leave in packet order, within 24 core cycles of the ``bx_clk`` edge
that sampled the byte that completed the packet.

A write of 0x00 to ``control`` is accepted and does nothing. Offsets are
stored as four bits and read back sign-extended.

Each accepted write is carried out at one rising edge of ``clk``, which we
call its write edge W. The register holds the new value from W on, and a
resync or a counter clear acts at W. The reply is loaded into the output
register at W+1, or at W+2 when a stub frame is loaded at W+1. A read is
carried out at one edge R in the same way: it returns the value that the
register held before R, and its reply is loaded at R+1, or at R+2 when a stub
frame is loaded at R+1. A testbench therefore finds W or R from the edge that
loads the reply, except that it is uncertain by one cycle when the frame just
before the reply is a stub frame.

After either reset the decoder is outside a packet, so the rest of a packet
that a reset cut is discarded up to the next marker.

Registers
---------

==========  ==================  ====  =======  ==========================================
Address     Name                Type  Reset    Function
==========  ==================  ====  =======  ==========================================
0x00        ``identity``        RO    0xC5     Fixed value
0x01        ``control``         WO    0x00     Bit 0 resync, bit 1 clear counters; other bits must be 0
0x02        ``chip_enable``     RW    0xFF     Bit k enables chip k
0x03        ``read_depth``      RW    16       1 to 255
0x04        ``window``          RW    2        0 to 7 half-strips
0x05        ``bend_threshold``  RW    4        0 to 15
0x08-0x0E   ``offset0-6``       RW    0        Finder b's offset, -8 to +7 as a two's complement byte
0x10        ``overflow_count``  RO    0        Stubs beyond four per bunch, saturating at 255
0x11        ``lost_flags``      RO    0        Bit k: chip k is lost
0x12        ``packet_errors``   RO    0        Cut packets, saturating at 255
0x18-0x1F   ``error_count0-7``  RO    0        Tag mismatches and broken words of chip k, saturating
0x20-0x27   ``late_count0-7``   RO    0        Reads while chip k was lost, saturating
==========  ==================  ====  =======  ==========================================

A read of ``control`` is refused. A write of bit 0 of ``control`` unplaces
every chip, clears the lost flags and makes the next word a first word
after a resync. A write of bit 1 clears every counter.

A broken run counts at the third edge after the edge that samples valid low
after it, and a word with a wrong tag that completes at C counts at C+3. For
a read whose address is sampled at edge X, the lost flag of each enabled chip
that is not ready is set at X-2, and the late counts increment at X-1. A lost
flag clears at the placement of the word that clears it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SRAM write and aligned read
     - Never in one cycle: phase 0 is the read's alone
   * - Stub frame and reply due together
     - Stub frame first, reply in the next cycle
   * - Counter increment and clear in one cycle
     - The clear wins and the increment is lost
   * - Counter increment and read in one cycle
     - The read returns the value before the increment
   * - Write of ``window``, ``offset``, ``bend_threshold`` while bunches are
       in flight
     - Free: a bunch read within 8 cycles of the write may use the old or the
       new value in any stage
   * - Write of ``chip_enable`` or ``read_depth``
     - Words that complete before W follow the old value, those that complete
       at W or later the new one. Reads whose address is sampled at W+3 or
       later use the new value. A word that completes before W of a chip that
       the write disables is still taken: its tag is checked (a mismatch
       counts) and it is written to its SRAM. The leader and the opening test
       that place it already follow the new value, so it opens the count when
       no chip that the new value enables is placed and not lost, and its
       chip does not stay placed.
   * - Resync while words and reads are in flight
     - A word that completes before W is its chip's last word before the
       resync, and every word that completes at W or later is a first word.
       Reads whose address is sampled at W+3 or earlier are made before the
       resync and leave as frames.

W is the write edge defined in `Downlink packets`_, and a word completes at
the edge that samples its second beat. A broken run of beats counts under the
``chip_enable`` of the edge that samples valid low after it, so the same
boundary at W holds for its error count. Note that the read whose address is
sampled at W+3 already uses a new ``chip_enable`` or ``read_depth`` but is
still made before a resync, because the resync takes the chips out of
placement only at W+1. After a resync the next read waits for a first word,
which takes the smallest count with its tag at or above the read pointer as
it stands after the reads made before the resync.

For example, a resync whose reply is loaded at edge 100, after a cycle
without a stub frame, has W = 99. A word that completes at 98 is placed as
before the resync. A word that completes at 99 is a first word, placed in
the first cycle after the resync acts, and it opens the count again unless a
lower-numbered chip completes a word at the same edge. The read whose address
is sampled at 102 leaves its frame after edge 110. A write of ``chip_enable``
with the same reply drops a newly enabled chip's word that completes at 98,
places its word that completes at 101 as a first word, and leaves a newly
disabled chip out of the read sampled at 102.

Resets
------

The two resets are asserted asynchronously and released through
synchronizers. Each can be asserted alone.

Core reset (``rst_n`` low):

* the receivers ignore every beat, ``frame_valid`` and ``frame_data`` are zero;
* configuration returns to its reset values and counters and flags clear;
* the downlink FIFO is cleared on both sides, its write side through a copy of
  ``rst_n`` synchronized to ``bx_clk``, so no byte is taken.

Let E1 be the first rising edge of ``clk`` after ``rst_n`` rises. The core
leaves reset after E2. The SRAMs sample the writes of the empty word to
addresses 0 to 255 at edges E3 to E258. At E259 the receivers sample
``streamN_valid``, and the earliest beat that can be taken is sampled at
E260, and only if valid was low at E259. A run of beats under way at E259 is
ignored and is not counted as an error. Replies to the downlink are sent
during the SRAM clear. On the downlink side, let B1 be the
first rising edge of ``bx_clk`` after ``rst_n`` rises; the earliest byte that
is taken is sampled at B3.

Bunch reset (``bx_rst_n`` low):

* the core keeps reading and sending stub frames;
* the FIFO write side is cleared at once; the core side sees the reset through
  a synchronizer (fed from the bunch domain's own synchronized reset), which asserts and releases in step with ``clk``, and then
  clears the FIFO read pointer and the decoder in the same cycle; the
  write-pointer synchronizer has one stage more, so the clear always arrives
  first;
* a register write whose last byte was decoded before the clear completes;
  one that was not never starts, and gives no reply and no count. A write
  whose last byte was sampled 75 ns or more before ``bx_rst_n`` falls always
  completes, and one sampled less than 25 ns before it never does. The same
  holds for a read packet and for a byte that cuts a packet;
* configuration, counters and flags keep their values.

Let B1 be the first rising edge of ``bx_clk`` after ``bx_rst_n`` rises. The
earliest byte that is taken is sampled at B3.

No port takes a transfer while the logic behind it is in reset. In test mode
the reset ports act directly, so a ``rst_n`` pulse between two clock edges
clears the core and the bunch-side logic at once, and no frame or reply
follows it. The empty word is loaded into each SRAM port's write register only
at clock edges inside the core reset, so after such a pulse the first clear
write puts the word that the register last held into address 0. The SRAM
contents at address 0 are therefore not defined after a core reset in test
mode that spans no clock edge; in functional mode the reset synchronizer
holds the core in reset for at least two edges.

Scan
----

``scan_en`` and ``test_mode`` must be 0 in functional mode. In test mode
the reset synchronizers are bypassed by the reset ports. There are eight
chains in ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one in
``bx_clk`` (``scan_in[8]`` to ``scan_out[8]``), stitched in layout. In the RTL
``scan_out`` is zero.
