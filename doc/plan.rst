==========================
Skimmia-SPI4RX design plan
==========================

Skimmia-SPI4RX is a four-port SPI-4.2 receiver in IHP SG13G2. Each port takes 16
data lanes (RDAT) and one control lane (RCTL) from an LVDS front end that samples
every lane on eight clock phases and delivers 32 samples per lane per 155.52 MHz
receive cycle. The port recovers one bit stream per lane, aligns the lanes, decodes
four SPI-4.2 words per cycle and writes the payload into its own 4 KB two-port
buffer. The top reads the four buffers on the system clock and issues 64-byte
segments on a 512-bit valid/ready bus. An AXI4-Lite slave sets the configuration
and reads the lock and error status.

The receive logic is the partition ``spi4rx_port``, placed four times (``u_port0``
at the west to ``u_port3``) under the top ``spi4rx``. Sizes shared by both levels
are constants of the package ``spi4rx_pkg`` and are never overridden on an
instance.

The signals and registers are specified in the interface document. This plan
gives the rules behind them and derives the sizes, latencies and margins.

The RTL is frozen at commit 69f437d, after the last changes for area (configuration
read in place, 7-bit line tags, packing in frames), for the latency bound in service
(the read-ahead queue) and for status headroom. Later changes to the design come as
ECOs on the frozen database.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - relation
   * - ``sys_clk``
     - 6.43 ns (155.52 MHz)
     - 40 ns
     - reference for the read side and the top
   * - ``axi_clk``
     - 12.86 ns (77.76 MHz)
     - 40 ns
     - half of ``sys_clk``, rising edges aligned, timed as one domain with it
   * - ``rx0_clk`` to ``rx3_clk`` (``rx_clk`` in the partition)
     - 6.43 ns
     - 40 ns
     - asynchronous to each other and to ``sys_clk``

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - use
   * - func
     - 0
     - 0
     - normal operation, the main mode
   * - shift
     - 1
     - 1
     - scan shift, every clock at 40 ns

Clock trees
-----------

Each partition builds its own trees for ``rx_clk`` and ``sys_clk`` from its pins,
with leaf clusters of at most eight sinks (the kit's fanout limit). The receive tree
reaches about 7,800 registers over the whole partition and is about 1.5 ns deep.
The top has no register on a receive clock, so the south ports are timed from the
clock at the partition pin. Hold delay on the sample inputs pays for the depth of
the receive tree inside the partition. A short tree of its own for the 561 capture registers saved 38 % of the
partition's delay cells, but put those registers 0.87 ns before the tree's mean
arrival, while sign-off holds registers on port paths to 0.5 ns of it
(``runs/capture_clock.rst``), so the capture registers stay on the main tree.

At the top the ``sys_clk`` tree is balanced against the partitions' own latency
(their timing views give it), so the band's registers see about 2.4 ns, as the
partitions' registers do. ``axi_clk`` serves only ``axi_front`` at the west end, and
its own tree is done in 0.7 ns. Because the two clocks are timed as one domain,
delay cells between the ``axi_clk`` port and its tree bring the AXI registers to
the system clock's latency.

Word format
===========

The block uses SPI-4.2 as defined by the OIF System Packet Interface Level 4 Phase 2
implementation agreement, with the field rules below. A word is 16 data bits,
with bit i on lane i, plus the control bit on lane 16. A word with the control bit
set is a control word, otherwise it is a data word.

.. list-table:: Control word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [15]
     - type
     - 1 payload control word, 0 idle or training control word
   * - [14:13]
     - EOPS
     - status of the burst before this word: 00 no EOP, 01 EOP abort, 2 bytes
       valid in the last data word, 10 EOP
       with 2 bytes valid in the last data word, 11 EOP with 1 byte valid
   * - [12]
     - SOP
     - a packet starts with the burst after this word (type 1 only)
   * - [11:4]
     - ADR
     - channel of the burst after this word (type 1 only)
   * - [3:0]
     - DIP-4
     - check code, see below

The idle control word is ``0x000F``. Training uses the control word ``0x0FFF`` and
the data word ``0xF000``. A training pattern is 10 training control words followed
by 10 training data words. A training sequence is a run of at least 11 type-0
control words with ADR 0, the first of which may carry the EOPS of the burst
before, followed by one or more patterns. The idle run is a rule of this
design, because alignment keys on it.

Data words are payload only when the last control word was a payload control word.
In a data word, bits [15:8] are the first byte and bits [7:0] the second. A burst
that does not end a packet is a multiple of 16 bytes (8 words), so each 128-bit
line holds bytes of exactly one burst, a packet starts at a line start, and only a
packet's last line can be partial (1 to 16 bytes). A burst that breaks this rule is
outside the protocol and its result is not specified.

DIP-4
-----

A 16-bit accumulator ``acc`` is 0 after every control word. Each payload data word
``w`` since the previous control word is taken in order, then the control word
itself with its DIP-4 field set to 1111, each as ``acc = rotl1(acc) ^ w`` with
``rotl1(acc) = {acc[14:0], acc[15]}``. The code is ``DIP4[i] = acc[i] ^ acc[i+4] ^
acc[i+8] ^ acc[i+12]`` for i = 0 to 3. A control word whose field differs has a
DIP-4 error. An idle control word is checked like any control word, so one that ends
a burst covers the burst's data words. Training words are not checked and restart
the accumulator.

Worked values: the idle word gives 1111 (``0x000F``). A payload control word with
SOP for channel 5 after idle words is ``0x9053``. After the data words ``0x0102``
and ``0x0304``, the control word that ends the packet (EOPS 10) and opens
channel 6 with SOP is ``0xD066``.

Lane bit recovery
=================

``rx_sample[32*L + 8*k + p]`` is lane L, bit time k (0 first), phase p (0
earliest). Lanes 0 to 15 are RDAT[0] to RDAT[15], and lane 16 is RCTL. Sample
(k, p) is taken (8k + p)/8 bit times after the start of the cycle, so a data bit
covers 8 phases.

``phase_track`` holds the lane's sample point c (0 to 7, reset 4) and returns bit k
as sample (k, c). The point moves by at most one phase per cycle, either on a
request from edge voting or toward the forced phase. Crossing the wrap changes the
number of bits of that cycle, so that no bit is lost or repeated.

.. list-table::
   :header-rows: 1

   * - step in this cycle
     - bits delivered, first bit in ``bits[0]``
     - ``nbits``
   * - none, or any step that does not cross the wrap
     - (0, c), (1, c), (2, c), (3, c)
     - 4
   * - forward, 7 to 0
     - (1, 0), (2, 0), (3, 0)
     - 3
   * - backward, 0 to 7
     - previous cycle's sample 31, then (0, 7), (1, 7), (2, 7), (3, 7)
     - 5

A forward wrap happens when the data arrive later, so sample (0, 0) sees the bit
that the previous cycle already delivered at (3, 7). A backward wrap is the
mirror case, and the bit that would be missed is the previous cycle's sample 31.

Edge voting
-----------

An engine counts transitions per phase over a window of 256 receive cycles. A
transition at (k, p) is a sample that differs from the sample before it in time,
where the sample before (0, 0) is the previous cycle's sample 31. Bin p counts the
transitions at phase p (8 bins of 11 bits, which never saturate). At the end of each
window the engine takes the following steps, then clears all bins:

#. T is the window total, the sum of the eight bins. A window with T below 32 is
   starved and its update is withheld: the engine requests nothing and leaves the
   lane's point and lock as they were.
#. e is the bin with the highest count (the lowest index among equals).
#. c is the lane's current point and o = (c + 4) mod 8 is the bin where the edge
   should be.
#. If ``count[e] > count[o] + (count[o] >> 3) + 1``, the engine requests one step
   toward t = (e + 4) mod 8: forward (+1) when (t - c) mod 8 is 1 to 4, backward
   (-1) when it is 5 to 7. Otherwise it requests nothing.

The margin of one eighth plus one is the hysteresis. An edge spread evenly over two
bins never moves the point back and forth. The compare and the step request sit in
``vote_decide``. The window total needs the bins themselves, so it is formed in
``edge_vote`` (``vote_total``) and reaches ``vote_decide`` as one bit.

A lane is phase-locked after a decided window that requested no step. A decided
window that requests a step, a reset and a forced phase clear the lock, and a
withheld window leaves it as it was. After a receive reset a lane therefore locks at
its first decided window that requests no step, however many starved windows come
before it. The starved-window rule came as a late change to the signed-off
partition, and the section Starved-window ECO gives its reasons and its
implementation.

With ``ENGINES`` below 17, engine j serves lanes j, j + ENGINES and so on, one lane
per window. Its sample select is a register that changes once per window, and a
window counts only samples of the lane it belongs to. Each lane is then evaluated
every 256 x ceil(17 / ENGINES) cycles.

``ENGINES = 4`` in ``spi4rx_pkg`` is set from trial syntheses of the lane front end
alone (capture, engines, phase tracking, deskew and alignment). It took 28,139 cells
at 17 engines and 15,750 at 4, so each lane is evaluated every 1,280 receive cycles.

Training alignment and deskew
=============================

Each lane writes its 3 to 5 bits per cycle into its own bit queue in
``lane_deskew``, and all queues are read 4 bits per cycle. ``lane_align`` sets each
queue's read position from the training markers, so that the bits of one word
leave all 17 queues in the same cycle and slot.

A lane marker is the first bit of a run of the lane's training level that lasts at
least 10 bits and follows a long run of the other level. Payload never moves the
pointers (below). The idle run sets up the markers as follows.

.. list-table::
   :header-rows: 1

   * - lanes
     - level in idle words
     - marker
   * - 0 to 3
     - 1
     - falls to 0 after a run of 20 or more ones
   * - 4 to 11
     - 0
     - falls to 0 at the end of a run of exactly 10 ones (the training control
       words) that follows a run of 11 or more zeros
   * - 12 to 15
     - 0
     - rises to 1 after a run of 20 or more zeros
   * - 16 (RCTL)
     - 1
     - falls to 0 after a run of 20 or more ones

The 20 bits are the idle words and the training control words of a sequence with
11 idle words, less the first idle word, which may carry EOPS.

Every lane therefore marks the first training data word. A lane arms when the run
after its marker reaches 2 bits, which is 2 to 6 bits after the marker. It drops
the marker if that run ends before 10 bits, and 32 bits after the marker unless the
set is held (below). When the last lane arms, ``lane_align`` compares the 17 marker
positions. A set that is incomplete, or whose markers lie more than 26 bits apart,
is ignored. For a complete set the read pointers move so that the markers leave
together, and the port is aligned. A marker run of the set that ends short in the cycle of the
decision or in the three cycles after it takes the alignment back, and the port
aligns at the next training sequence. A marker that payload forms on an early lane
in those cycles is not one of the set, so it drops itself when its run ends short
and leaves the alignment alone. A port that leaves online loses its alignment.

Every later training sequence is checked the same way, and each complete set is
used once (Marker-set ECO). When the port is aligned and every marker lies the
same distance ahead of its own read pointer, the pointers are kept. Moving them for
a consistent set would shift the read position by one bit whenever a lane had
crossed the phase wrap, and repeat or drop the word after the pattern. An aligned
port moves them only for an inconsistent set that shows training words on its own
lane bits. A training word is a type 0 control word with any of bits [12:4] set, a
data word after a type 0 control word, a control word right after a type 1 control
word, or a type 0 control word with bits [12:4] clear other than 0x000F after a type
0 control word. Payload has none of them, because a type 1 control word is always
followed by data, and an idle after an idle or a training carries no EOP status and
a DIP-4 of its own word alone.

The lane bits lag each marker by the lane's queue fill, 8 to 24 bits, so the
decoder often meets a training's words only after its set. Training words
therefore count in two ways: decoded in the last 8 receive cycles, or formed by the
set itself. Each marker fixes its lane's level for the 20 bits before it (10 bits
of ones on lanes 4 to 11) and the 10 bits from it, and its gap (marker position
minus read pointer) places those bits on the lane bits of the present pointers.
The set forms a training word if lane 15's marker lies 0 to 19 bits after RCTL's or
2 to 29 bits before it, or if the runs of RCTL, lane 15 and one of lanes 4 to 12
overlap.

Held sets. The training markers of all lanes lie within the specified skew of
16 bits, which the markers' ages show as 17 where a phase wrap fell between them. A
marker more than 17 bits before the newest of its set that has also moved 5 or more
bits early against RCTL is one that payload left on a late lane ahead of the
training, and the lane's own marker is still to come within the skew (RCTL counts
so where any lane moved). Such a set is held for 6 receive cycles: no lane confirms
a new marker except those lanes, which may replace theirs with one at least 21 bits
newer (the next pattern of a training lies 20 bits on), and no marker is dropped for
its age. A set that then holds no such marker is decided at once, as below. One that
still does at the end is decided as it stood when it filled, so a set beyond the
skew is loaded and slips as before. The training words of the decoder hold the
training until the load, and the burst behind it is read on the new pointers.

A set that moves a lane more than 15 bits against RCTL also needs the training
mixed, or every such lane's marker within 11 bits of the newest (2 bits on lanes 4
to 11) with RCTL's there too. A payload marker lies at least 30 bits before its
lane's training marker (21 on lanes 4 to 11, whose marker needs a run of 11 zeros
and 10 ones), so within the skew at least 14 bits (5) before the newest, or 13 (4)
by the ages where a phase wrap falls between them, and such a lane has truly moved.
A mixed word is a training word other than 0x0FFF or 0xF000, except a type 0 control
word with bits [12:4] clear right after a type 1 control word. A type 1 control word
right after a training control word is how the training data words show where RCTL
moved later. A data lane that moved into the training data words turns the idles and
training control words before them into type 1 control words after another (lane 15)
or into idles other than 0x000F (lanes 0 to 3, 13 and 14), and a lane that moved
further shows mixed in the training itself. Again the decoded words of the last 8
cycles count, and so do mixed words that the set forms: lane 15 0 to 19 bits after
RCTL with another lane after RCTL, or lane 15 1 to 19 bits before RCTL with its
marker right behind the ones of one of lanes 4 to 12. The set's own control word
after a type 1 control word (lane 15 2 to 29 bits before RCTL) does not count as
mixed, because a marker that a burst left on lane 15 forms it too. A marker that a
burst left on a late lane ahead of the training lies at least 30 bits before the
lane's own training marker. Where it lies more than 17 bits before the newest, the
set is held until the lane's own marker replaces it. Where it lies within 17 bits,
the lane's own marker lies 13 to 16 bits after the newest, and the set moves the
lane more than 16 bits early, which this rule allows only where the training shows
mixed, unless the lane had also moved 14 bits or more later (Release 1.7). Any other
set is ignored, so payload never moves the pointers.

The pattern alone cannot do this. Its transitions come every 10 bit times, so
matching a lane to the nearest transition of another lane is ambiguous beyond
5 bit times, and 16 bits of skew need the single marker after the idle run.

Queue depth
-----------

Each queue holds 32 bits. Its fill counts the bits it holds before the
cycle's read, and the read needs 4 of them. All five write positions are written
every cycle, so the fill must stay at 31 or below. A fill outside 4 to 31 gives a
slip error (a fill of 32 to 35 wraps into 0 to 3 of the 5-bit difference, so one
test covers both ends). The port then loses alignment, goes offline, and aligns
again at the next training sequence.

Alignment loads each read pointer from its marker plus the age of the latest
marker, which puts the latest lane at a fill of 8 (7 to 9 when a phase wrap falls
in the two cycles of the load). A lane that arrives s bits earlier sits s bits
higher, so at the specified skew of 16 bits the earliest lane is at 24. This leaves
4 bits of late wander for every lane and 7 bits of early wander for the earliest
one. The 26-bit marker window is wider than the queue: a set spread by more than 23
bits is loaded, fails the fill test in the next cycle and counts as a slip.

Word decode
-----------

``word_decode`` sits at the partition centre. Word k of a cycle (slot k, slot 0
first) is ``{lane 15 bit k, ..., lane 0 bit k}`` with the control bit from lane 16
bit k. Per slot it decodes the word kind (payload data, control, idle, training),
the control fields and the DIP-4 check, and registers the result for
``burst_pack``. Nothing is decoded while the port is not aligned.

A training is not decoded either. The hold runs from its first training word to
the first other control word after its data words, which is decoded. A training
whose words are not exactly 0x0FFF and 0xF000 is held until the pointers load, or
until an idle word once it has lasted 32 cycles. After a load the decoder holds
until the first control word that is not a training control word. The words decoded
in the cycle before a load came from the old pointers, where lanes that moved can
mix the training into payload control and data words, so the decoder passes on
only their type 0 control words, which can carry the EOPS of the burst before.

Receive latency
===============

The bound is counted in receive edges from the capture of a line's first sample
word (edge 0) to the SRAM write of the line's last pair, with the earliest lane at
the deepest fill that service allows, 31 after early wander.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - capture at the pins (``lane_capture``)
   * - 1
     - phase select, gearbox and queue write
   * - 2 to 6
     - queue wait, 5 cycles for a bit with 32 to 34 bits ahead of it
   * - 7
     - read-ahead register, the group that the read after next needs
   * - 8
     - word assembly, control decode and the channel's region lookup at the
       partition centre, into the decode register
   * - 9
     - pair register in the SRAM channel
   * - 10
     - SRAM write (the A port samples the pair)

No register lies between the deskew queue and the decode register. Instead, each
lane's read-ahead register takes at every edge the group that the read after next
needs, from the queue as it stands after that edge, and the decode register takes
the group at the following edge. At a fill of 4 to 7 the last bits of the group
are written only at that following edge, so they come from the gearbox instead.
The pointers, the fill and the slip test are those of Queue depth, so both wander
margins hold.

A bit written at edge 1 with A bits ahead of it (the fill before the read plus its
place in the cycle's group) is therefore decoded at edge floor(A / 4). A cycle of 5
bits at a fill of 31 slips, so A is at most 34 and every word is decoded by
edge 8. The lane front-end bench measures the edge after which a word is on the
decoder input, one edge earlier: 5 at the full depth of 24 after alignment and 7 at
31 after 7 bits of early wander, with the latest lane at 4 after 4 bits of late
wander (``lane_front_tb +test=latency``, FIGURE ``lane_latency_edges`` 7). A line's
8 words span at most three cycles, and its last pair is written at most 5 edges
after its first word reaches the decoder input (``rx_back_tb``, latency report).
The last pair is thus written by edge 12 at the deepest fill and by edge 10 at
full depth, which meets the bound of 12 receive cycles of the requirements over the
whole range of the queue.

The phase select, the wire from the lane slice to the centre and the decode share
one cycle, which is the longest path that this adds. In synthesis it stays
shorter than the longest receive paths, which end in burst packing and the status
channel.

A load of the read pointers reaches the read-ahead register one edge late, so the
group read in the cycle of a load is not decoded. The pointers load 2 edges after
the latest lane arms. The first word decoded with them lies 6 to 10 words after the
marker, at or before the word that follows a one-pattern training. The decoder
holds the words of the training, so a realignment loses no word outside it.

Buffer writes
=============

Each port buffer has four macros of 256 x 32 bits. A line is 128 bits at one
address in all four macros, as four 32-bit pairs. Pair p holds words 2p and
2p + 1 (word 2p in bits [31:16]) and goes to macro (s + p) mod 4, where s is the
line's start macro. The address is the region base plus the line index in the
region, modulo 256. A partial last pair is written whole, and its second half is
undefined.

Pairs are written as soon as they are complete, so no word waits for the rest of
its line. This matters because two lines can close in one cycle. In a cycle D C D C
the first data word ends burst A, the control word opens channel B, the second data
word is B's whole burst and the last control word ends it. A single 128-bit write
port would have to write two lines in that cycle.

s is 0 or 2. It is chosen when the line's first pair is written, as the lower of the
two that no earlier pair of that cycle uses, and one bit of the line's tag keeps it.
An even macro is always free:

* Two lines that write their first pair in one cycle belong to different bursts, so
  a control word lies between them. Four slots leave room for two such lines at
  most (D C D C is one such cycle), and no pair of an older line is written in that
  cycle, since it would need a fifth slot. They take 0 and 2.
* A single line that writes its first pair follows at most one pair of an older
  line in that cycle, which takes one macro.
* The later pairs of a line go to consecutive macros, and a walk of every slot
  pattern from every reachable line state finds no cycle that writes a macro twice.
  The same walk with s fixed at 0 fails at once on D C D C.

The rule depends on four words per cycle. A terminating line writes no pair, and its
start bit is 0.

Lines, tags and segments
========================

The ADR of each control word is compared with the channels of the enabled regions
in the decode stage, and the lowest-numbered match serves the burst; ``burst_pack``
gets the match with the word one cycle later. The region is
latched for the burst. A burst whose channel no region serves is dropped and
counted. ``burst_pack`` works on at most three regions per cycle, since only the
pattern C D C D opens two bursts with data in one cycle.

A line closes when the word after its last byte position is decoded, which is
either the next data word of its burst or the control word that ends the burst.
The line's tag is then final, so a packet whose last burst ends on a line boundary
gets eop and its byte count in that last line (16, or 15 for EOPS 11), and a
64-byte packet is one segment. A full fourth line closes its segment on the same
rule, once the next word shows whether the packet goes on.

The EOPS field of a control word counts only when the burst it ends has at least
one data word. An EOP or abort status on an empty burst is ignored, and the packet
stays open.

A region's lines form segments of up to 4 lines. A segment closes at its fourth
line or at the packet's last line. When it closes, its length goes into the tag of
its first line and the region's committed count ``commit_count[r]`` (9 bits,
modulo 512) advances by the length. An open segment can wait for the next burst
of its packet. The read side reads committed lines only.

Each line has a 7-bit tag. Only a packet's last line has a byte count other than
16 or an error, and the read side always knows whether a line opens a segment,
because it starts every segment at its first line. So bits [1:0] hold the segment
length on a segment's first line and part of the byte count on a packet's last
line.

.. list-table:: Line tag
   :header-rows: 1

   * - bits
     - line that does not end its packet
     - last line of a packet with data
     - terminating line
   * - [6]
     - s / 2
     - s / 2
     - 0
   * - [5]
     - 0
     - 1
     - 0
   * - [4]
     - 0
     - err
     - 1
   * - [3:2]
     - 0
     - bytes - 1, bits [3:2]
     - 0
   * - [1:0]
     - lines in the segment minus 1 on a segment's first line, else 0
     - bytes - 1, bits [1:0]
     - 0

The read side decodes eop = [5] or [4], err = [4], and bytes = [3:0] + 1 when [5]
is set, 0 when only [4] is set and 16 otherwise. A segment whose first line has [5]
or [4] set has one line, and otherwise [1:0] + 1 lines. A multi-line segment's
first line does not end its packet, so the two never meet. A packet whose last
burst ends on a line boundary has its last line in the middle column with 16 bytes
(15 for EOPS 11). A burst that ends inside a line without EOP breaks the protocol,
and its line reads as 16 bytes.

A line's tag is written when the line closes, as the line write above. A
multi-line segment's length is written into bits [1:0] of its first line when the
segment closes, and it wins over a line write of the same entry in the same cycle
(a first line that closes two slots before its segment's end). Both writes land at
the edge at which the published commit count takes its first step. A line is never
rewritten after its commit.

The tag holds no sop. Every packet's first written line opens a segment, every
packet's last written line is an eop or terminating line, and the read side takes
every line of a region once and in order. So a segment's first line opens a packet
exactly when the last line that the read side took from the region ended one, or
when it took none since going online. A packet dropped whole at SOP writes no line.

A terminating line carries eop, the packet's sticky error and 0 bytes. It is
written when a packet whose rest was dropped on overflow ends, because no line of
the packet is left open to carry the end.

Packet errors
-------------

Each region has a sticky error bit for its open packet, set by the rules below and
written into the packet's last line.

* A DIP-4 error sets the sticky error of every region with an open packet. This
  includes the packet that the erroneous control word ends and the packet that it
  opens, whatever its channel field names.
* EOPS 01 (abort) ends the packet with err.
* SOP for a region whose packet is open continues that packet with its sticky
  error set. No new sop is marked.
* Payload for a region with no open packet (no SOP seen) is dropped and counted.

Overflow
--------

The fill of a region is the lines started minus the lines consumed by the read
side (from the synchronized read count). A line of a packet starts only while the
fill is below size - 1, and the last line is kept for a terminating line. The room
flags are registered, so a start sees the read count one cycle late. This can only
delay a start, never overfill a region. When a
line cannot start, the rest of the packet is dropped, its sticky error is set and
a terminating line is written at the packet's end. A packet whose SOP line cannot
start is dropped whole and counted as a dropped burst, and so is each later burst
of it. A SOP burst for that region starts a new packet. A burst without SOP for a
region with no open packet, or for a channel that no region serves, is discarded
and counted as a dropped burst unless its payload control word fails DIP-4: such a
word is not trusted for its channel, and the DIP-4 event alone reports it. Where a
lane moved far, training words straddling it can read as payload control words on
the old pointers before the training realigns the port; they fail DIP-4 and raise
nothing else.

While the port is offline nothing is written, and every region's state and counts
clear to 0.

Pointer crossings
=================

Two counts per region cross between the clocks: ``commit_count`` (receive to read
side) and the read count ``rd_count`` (read side to receive side). Each side
publishes a 9-bit Gray counter that steps by at most one count per source cycle and
chases the internal value, because a segment commit moves the internal value by up
to 4 and a Gray jump of several bits can be sampled as a value never held. The
destination samples through two-flop synchronizers and converts back to binary.
The read side knows a segment's length from the tag of its first line before it
reads, so it never starts a segment that is still filling.

A published counter steps only while its side is online, and the destination
synchronizers are held clear while their own side is not online. The clears wait
for the handshake:

* The receive side clears its counters once R has held low for its 8 cycles. By
  then the read side has seen R low and holds its synchronizers clear.
* The read side clears its counters 2 cycles after A falls, and only once it sees R
  low. A stopped ``rx_clk`` freezes the receive side with R high, so the frozen side
  still counts as online and its pointers must not change under it.

Read side and top
=================

``port_read`` serves the segment read port one line per cycle from committed
segments, and may queue one request ahead. The first ``rd_valid`` of a request
rises 3 cycles after the edge that accepts it. A region is ready when its committed
count is strictly ahead of the lines already requested, that is when the 9-bit
difference is non-zero with its MSB 0. A count that is still stepping towards a
commit can lag the requests, and the MSB keeps such a region from reading as
ready. The read count of a region advances when a line's data sit in the read
registers.

``port_read`` decodes the line tags and keeps one flag per region for sop. The flag
is set while the read side is not online and takes the eop of every line that the
read side takes from the region, in the tag stage, so back-to-back segments of one
region keep one line per cycle. A segment's first line has sop while the flag is
set. A later change that reads a segment from its middle, or discards lines on the
read side while online, must set the flags itself.

``read_sched`` in the top picks the port's regions round robin among those with
``sts_seg_ready`` set, while its staging credit lasts. ``seg_merge`` has four
128-bit slices. Slice j stages line j of the segments in 3 slots per port, in every
slice. Ports with a complete staged segment take the output round robin.

The merge plans each grant one cycle ahead from the state the staging will hold. A
planned grant is cancelled, and the cycle sends nothing, when its port has left
online in between or when it was a terminator and the port's last open packet has
just closed. ``seg_ready`` drives a single flop at the north edge, and the merge
decides from that registered copy. A taken segment is copied into one of two
segment registers, one shown if the last segment was not taken and one if it was,
selected by the registered ``seg_ready``, so the bus keeps the valid/ready rule
with one cycle of lag inside. The staging slots return their credit at the take.

Throughput
----------

Four backlogged ports deliver four lines per ``sys_clk`` cycle, which is one 4-line
segment per cycle. A port then needs one segment every 4 cycles. A staged segment
holds its credit from its request to the cycle its slots are released. This loop
measures T = 11 cycles in simulation of the top units. The credits per port must
be C >= T / 4 = 2.75, so C = 3 segments per port.

One port alone on 65-byte packets receives 33 data words and one control word per
packet, 8.5 receive cycles. Each packet makes a 4-line and a 1-line segment, so the
port reads 5 lines and issues 2 segments per 8.5 cycles. Three credits allow
3 segments per 11 cycles, 2.3 per 8.5 cycles, which keeps up. The full testbench
measures one segment per cycle with four ports backlogged (``spi4rx_tb
+test=workload``, FIGURE ``seg_per_cycle`` 1.000).

Open packets and terminators
----------------------------

The top records, per port and region, whether a packet is open and its channel. A
packet counts as open from the cycle its sop segment enters the output register
(a segment taken for output is never discarded) until its eop segment does. When a
port's ``sts_online`` falls, the top discards that port's staged segments, returns
their credit, and then issues one terminator segment for each open packet
(``seg_eop`` 1, ``seg_err`` 1, ``seg_sop`` 0, ``seg_bytes`` 0, data 0), lowest
region first. A segment already presented on ``seg_valid`` is completed first. The
port's reads resume when it is online again and has no open packet left.

Online handshake
================

A port is online only when its receive side and its read side are both ready.
Each side drives one level through a ``sync_bit`` to the other: ``rx_ready_req``
(R) from the receive side and ``sys_ready_ack`` (A) from the read side. Both sides
clear their pointers while offline, and a side drops its level before it touches a
pointer.

The rules are:

* R, once changed, holds for 8 receive cycles. A holds for 4 system cycles after it
  rises and for 20 after it falls (the monitor's 16-cycle window plus 4), so the
  other side's two-flop synchronizer always sees it, even when ``rx_clk`` stops for
  less than the monitor window right after a slip. R holds longer so that even a
  receive reset shorter than the minimum outlasts the round trip of R low to A low,
  and a stale A high from before the reset is never taken as the answer.
* The read side drops A on ``sys_rst_n``, when ENABLE is 0, when ``rx_clk`` is seen
  stopped, and when R falls while the read side is online. An online read side
  drops A at once. It raises A only while it sees R low, with ENABLE set and
  ``rx_clk`` running, and not in the first 2 cycles after its reset, while its
  synchronizer still holds the reset value.
* The receive side drops R on its reset, on a slip error, and when A falls while R
  is high. It raises R only when it sees A high and has seen A low since R fell. A
  receive reset counts as having seen A low. A slip takes the receive side offline
  at once, and R falls when its hold ends.
* The read side is online while A is high and it sees R high. The receive side is
  online while R is high, it sees A high and no slip is pending. A level that is low
  while the own level is rising (the read side waiting for R) is not a loss.
* The receive side keeps no copy of the configuration (see Configuration and forced
  phases).

So each side raises its level again only after the other has shown it low. The
read side waits for R low, which the receive side holds until it sees A high. The
receive side waits for A low, which the read side holds for at least 20 cycles.
Neither wait depends on how long a reset lasts.

.. list-table:: Read-side reset alone
   :header-rows: 1

   * - step
     - read side
     - receive side
   * - 1
     - reset: A falls, pointers clear, ENABLE clears
     - online
   * - 2
     - in reset or waiting for ENABLE
     - sees A low: R falls, pointers clear
   * - 3
     - out of reset, sees R low, ENABLE written: A rises
     - waits for A high
   * - 4
     - sees R high: online
     - sees A high: R rises, online

.. list-table:: Receive reset alone
   :header-rows: 1

   * - step
     - read side
     - receive side
   * - 1
     - online
     - reset: R falls, pointers clear
   * - 2
     - sees R low: A falls for at least 20 cycles, pointers clear, the top issues
       terminators
     - in reset, or out of reset and waiting for A
   * - 3
     - sees R low: A rises
     - counts its reset as A seen low
   * - 4
     - sees R high: online
     - sees A high: R rises, online, and alignment waits for the next training
       sequence

.. list-table:: Receive clock stopped
   :header-rows: 1

   * - step
     - read side
     - receive side
   * - 1
     - no toggle from ``rx_clk`` for 16 cycles: A falls, lock status clears,
       terminators, pointers kept
     - frozen with R high
   * - 2
     - waits for R low
     - clock restarts (reset held at least 8 ``rx_clk`` cycles, or not reset)
   * - 3
     - sees R low: pointers clear, and with the clock running A rises
     - reset, or sees A low: R low
   * - 4
     - sees R high: online
     - sees A high: R rises, online, and alignment waits for the next training
       sequence

A slip error is the receive reset case without the reset. The receive side must
then see A low before it raises R again, which the read side's 20-cycle hold
guarantees.

The clock monitor toggles a flop on every second ``rx_clk`` edge, because a toggle
on every edge sampled at the same rate can look frozen, and it ignores its first 3
samples after a system reset, so that a flop frozen at 1 does not read as a change.
The flop stops in the receive reset, so
a receive reset longer than 16 system cycles also reads as a stopped clock
(STATUS[2] reads 0) until the reset ends.

Error events cross as one four-phase request per event class (DIP-4, slip,
overflow, abort, dropped burst). Events of one class that arrive while its request
is in flight fold into the next request, which is enough for the sticky ERRORS
bits. After a system reset the read side takes a request level that it finds high
as answered, and while ``rx_clk`` reads as stopped it neither answers nor reports a
request, so a receive side without a running clock sets no ERRORS bit. An event
still on its way when a system reset ends is lost.

Configuration and forced phases
===============================

The region carve, channel map, region enables and thresholds live in
``port_regs`` on ``sys_clk``. The receive side keeps no copy of them. Its three
readers take the register bank's outputs directly.

.. list-table::
   :header-rows: 1

   * - register and fields
     - bits
     - receive-side reader
     - use
   * - REGION_r BASE, SIZE_M1
     - 16 x 16
     - ``burst_pack``
     - line addresses, wrap, segment start, room flags
   * - REGION_r CHANNEL, EN
     - 16 x 9
     - ``word_decode``
     - channel lookup in the decode stage
   * - REGION_r SIZE_M1, EN, and THRESH
     - 16 x 9 and 16
     - ``status_gen``
     - free lines and calendar entries

The receive side relies on these buses only within a receive session, which runs
from the receive edge at which R rises to the receive edge at which ``rx_online``
falls, both included. A register that loads a value derived from them at an edge
outside a session is loaded again before it is used. ``burst_pack`` is held in its
offline state while ``rx_online`` is 0 and reloads its next line and room flags from
BASE and SIZE_M1 at every such edge, the last of them being the edge at which R
rises. ``word_decode`` registers its lookup at every edge, and only ``burst_pack``
reads it. ``status_gen`` drives ``rx_stat`` to all ones while the port is not online
and aligned.

The system side keeps the buses still with these rules:

#. REGION_r and THRESH writes are refused with SLVERR, with no effect, while ENABLE
   is 1.
#. A REGION_r or THRESH write while ENABLE is 0 waits until A has been low for 20
   system cycles, the low hold after which A may rise again, and is then performed.
   A falls at most 5 system cycles after the CONTROL write that clears ENABLE (4
   cycles of rise hold in RAISED and one edge), so the write is performed at most 26
   system cycles after that write, and 20 cycles after a system reset. ENABLE cannot
   change while a write waits, because the register bus serves one access at a time.
   A waiting write keeps its address, data and strobes, and it is performed even
   when its request is withdrawn by an AXI reset, without an acknowledge.
#. A rises only at an edge after the one that set ENABLE, and the receive side
   raises R at the third or fourth receive edge after that. The first edge of a
   session therefore comes at least one system period and two receive periods
   (19.29 ns) after the last change of any bus.
#. The receive side sees A low at the second or third receive edge after A falls,
   and ``rx_online`` falls with it. The last edge of a session thus comes within
   19.29 ns of A falling, well before the 128.6 ns of the write wait.
#. A system reset returns the registers to their reset values at the same edge as
   A falls.

Within these rules a bus changes during a session in three cases only, and in each
the session ends within three receive edges:

* A system reset (the last rule).
* ``rx_clk`` stops while A falls and a write is performed while it is stopped. The
  two synchronizer flops still hold A high, so after the restart the session runs
  for up to three edges on the new values.
* A receive clock between about 19 and 23 MHz, which the monitor still counts as
  running, stretches the tail past the write wait.

Whatever the receive side builds in such a tail is discarded. The read side is
offline, holds its pointer synchronizers clear and clears its own counts, and it goes
online again only after it has seen R low, which means that the receive side has
cleared its state. The status channel can carry entries computed from the new values,
or a frame with a DIP-2 error, for up to three cycles before it turns to all ones. A
receive reset alone leaves the registers as they are, so the next session reads the
same carve.

The paths from the REGION and THRESH registers to the receive registers run through
the channel lookup, the line placement and the status arithmetic, from the register
bank across the partition. They are bounded to two receive periods (12.86 ns) with
clock latency ignored and hold not checked, in the partition's constraints and in
the flat constraints. The buses have been still for one system and two receive
periods before the first receive edge that keeps them, and do not change while the
receive side keeps them, so the bound only limits their settling. If the paths do
not fit, the bank's outputs need a placement region near the centre rather than a
looser bound.

The read side takes the carve into its issue registers and the channel of each
line, through a selection by the requested region. These registers are held clear
while the read side is not online, and the carve changes only with A low, which
keeps them clear in the cycle after the change as well. The paths from the REGION
registers into ``u_read`` therefore have two system periods (a multicycle path of
2, hold at the launch edge), in the partition's constraints and in the flat
constraints. Timed at one period, the path from ``rd_region`` through the selection
of a base that lies in the bank at the south of the partition missed setup by
0.76 ns in the first layout of release 1.5.

The partition's unit testbench checks both sides (``config_hold_check`` in
``spi4rx_port_tb``). At every system edge out of reset each bus keeps its value
unless A was low at each of the 20 edges before or the system reset was asserted.
Each bus keeps its value from the first edge of a session to its last, unless a
system reset came in between or more than 16 system periods passed between two
receive edges, and the session must then end within three receive edges. At every
change the read side's clear must be high in the following cycle. The top-level
testbench cannot see inside the design, so the check is not part of it.

A forced phase (17 x {FORCE, FORCED_PHASE}) crosses by request and acknowledge. A
write toggles the request with the data held, the receive side samples the data
and toggles the acknowledge. A write while a request is in flight re-requests after
the acknowledge with the latest value. The request is also repeated while R is
seen low, because a receive reset clears the receive side's copy. One pending flag
(PHASE_L[12]) covers all lanes. While FORCE is set, the lane's point steps once per
cycle toward FORCED_PHASE by the engine's direction rule (forward for a distance
(FORCED_PHASE - point) mod 8 of 1 to 4, backward for 5 to 7), edge voting requests
are ignored and the lane's lock is clear.

Resets
======

Each domain has its own ``reset_sync``. It asserts at the second edge that samples
the pin low and releases two edges after the pin rises. The clock gates OR the
domain reset into their enable, so gated flops see the reset on the same edge as
the others. In ``scan_mode`` the pin drives the reset directly.

The system domain spans both levels, and only the top's ``reset_sync`` samples
``sys_rst_n``. Each partition takes its output through one flop in the top, which
the placer puts toward the partition's pin, and then through the partition's own
``reset_sync``. The partitions' registers therefore enter and leave reset three
edges after the top's, at the fifth edge that samples the pin, and the wire across
the band is a timed path of one period. A three-flop chain in the top marks the same
span (``bank_rst``). ``axi_front`` raises a ready only while both resets are low,
and the ready falls at the next ``axi_clk`` edge, at least one ``sys_clk`` cycle
before any register bank can enter reset. The top's own reset can rise on the
``sys_clk`` edge half an AXI period before the next ``axi_clk`` edge, and a ready
raised at the edge before is then still high. Gating the readies with it on their
way out misses the 5.8 ns AXI output budget, and a later system reset in the top
would let ``seg_valid`` outlast the reset's third cycle, so that case ends with
SLVERR. The delays move both edges of a reset alike and leave its length unchanged.

The minimum length counts one cycle because the pin is asynchronous and may miss
an edge, two edges through ``reset_sync``, and one edge at the flops (the clock-gate
latch is open in the low phase before it). That is 4 cycles. The handshake adds
nothing, since each side waits for the other's level and not for time. The plan
specifies 8 cycles of the domain's own clock for every reset. A receive reset of 8 cycles
also outlasts the round trip of R low to A low (about 6 edges), so the receive side
leaves reset with A already low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``sys_rst_n``
     - 8 ``sys_clk`` cycles
     - registers return to their reset values (ENABLE 0), every port goes
       offline, staging, open-packet records and ``seg_valid`` clear. AXI
       readies are low from the second ``axi_clk`` edge of the reset on and at
       every edge at which a register bank is in reset, and an AXI transaction
       not yet answered when the reset takes effect ends with SLVERR.
       Packets open on ``seg_`` are left without eop, so the consumer of ``seg_``
       must be reset with it.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - ``axi_front`` returns to idle with all readies low. A register access that
       the port has already seen completes in the port, and a carve write that
       waits for A's low hold is still performed, without an acknowledge.
   * - ``rxN_rst_n``
     - 8 ``rxN_clk`` cycles while ``rxN_clk`` runs
     - port N loses lock and alignment, its receive state clears, it goes offline
       and the top issues terminators. The registers keep their values, and the
       port returns online by the handshake and aligns at the next training
       sequence.

A receive reset has no effect while ``rx_clk`` is stopped. After it, the first
words that count toward a training's 11 idle words are those at the sample pins in
the receive cycle that starts at the first ``rx_clk`` edge after ``rxN_rst_n``
rises: the capture flops take them at the second edge, and the run counters start
from them at the third, the first edge out of reset. A register request that
is still held when ``sys_rst_n`` ends is served once after it, because
``reg_ack`` leaves reset low.

Data-path flops have no reset: the capture flops, the deskew queues and
``lane_bits``, the decoded words, the pair data, the tag store, the read registers
at the macros, the staging lines and the segment output data. Control flops and
valid bits are reset, and every data-path value is qualified by one of them. Two
registers on the data path keep a reset: the ``rd_`` output register of
``port_read``, and the segment header in ``seg_merge``, whose flags are read while
``seg_valid`` is low.

Status channel
==============

``status_gen`` reports each region on ``rx_stat`` as one 2-bit calendar entry.
The free lines of a region are size - 1 - fill, where the fill counts every line
started and not yet read, the open segment's included. The space of a region is
size - 1 less the committed lines that the read side has not yet read. The granted
lines G of a region are the blocks that its own entries allowed in the four frames
before the one being built, 4 for each STARVING and 2 for each HUNGRY (MaxBurst1
and MaxBurst2). R is the number of lines that the burst being received may still
start, 4 less the lines it has started. R counts only for the burst's own region,
and only while one of that region's two entries before those four frames granted.
A port that is not online and aligned forgets its grants, so G starts at 0.

.. list-table::
   :header-rows: 1

   * - condition
     - entry
   * - space >= STARVE_THR and free - G - R >= 4
     - 00 STARVING
   * - otherwise (space >= HUNGRY_THR or no committed line is unread) and
       free - G - R >= 2
     - 01 HUNGRY
   * - otherwise, or region disabled
     - 10 SATISFIED

The space tests are registered, so they use the counts of the cycle before, and
the room tests use the current counts. A region whose committed lines have all
been read passes the HUNGRY test whatever HUNGRY_THR is, so a threshold above
SIZE_M1 cannot hold a packet open.

An empty default region at the reset thresholds therefore repeats STARVING three
times, HUNGRY and SATISFIED, 14 lines in every 5 frames.

A frame is 18 slots: framing 11, the entries of regions 0 to 15, then DIP-2. The
DIP-2 accumulator starts at 00, and each entry e in order makes
``acc = {acc[0], acc[1]} ^ e``. The DIP-2 slot carries ``acc``. Four slots go out
per receive cycle, slot 0 in ``rx_stat[1:0]`` first, and frames follow each other
without a gap. While the port is offline or not aligned every slot is 11. The
first cycle that is online and aligned starts a frame with framing in
``rx_stat[1:0]``. The reset value of ``rx_stat`` is all ones.

Status headroom
---------------

A region must have room for every line that the transmitter can still send when
its entry is built. The transmitter is taken as SPI-4.2 defines it. A frame with a
good DIP-2 replaces the region's credit with MaxBurst1, MaxBurst2 or 0 blocks, and a
burst spends one block for every 16 bytes it starts. A line never costs less than
a block, but a 1-byte packet fills a line with two words on the wire, so over the
loop the wire allows far more lines than any region holds. Only the credit bounds
them, and a headroom counted in bytes at the port rate does not.

The count follows the last control word that a grant of region 0 can pay for, in
receive edges after the edge that loads its entry into ``rx_stat``. Region 0 is the
worst case, since its entry comes first in the frame.

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - the frame's DIP-2 slot reaches ``rx_stat``
     - 4
   * - the transmitter's own delay d, from the end of that cycle to the wire cycle
       that carries the control word (earliest lane)
     - 1 + d
   * - the credit lasts until the next frame replaces it
     - 4.5
   * - capture of the control word
     - 1
   * - decode at the queue limit (edge 8 at full depth) and the burst register of
       ``status_gen``
     - 9
   * - status register and ``rx_stat``
     - 2
   * - total
     - 21.5 + d

Entries of one region are 4.5 cycles apart, so the fifth entry after the grant
(22.5 cycles) is the first one that sees every control word that the grant paid
for. Counted slot by slot, this holds while d is at most 7 slots, that is below 2
receive cycles. An entry therefore has up to four earlier grants whose control
words may still be on their way, plus its own, and ``status_gen`` subtracts those
four (G above).

A burst's lines start after its control word, the last one 24 words (6 receive
cycles) later for a burst of 4 blocks, so the lines of a grant can still start when
the sixth entry after it is built. ``status_gen`` follows the words that
``burst_pack`` takes and counts the lines that the burst being received may still
start (R above). A grant within the four frames of G already covers its own burst,
so R counts only while one of the region's two entries before those frames granted
(32 flops). The fill seen, G, R and the new grant together never exceed size - 1.
This holds for every packet length and every threshold setting, and lines counted
twice only make the rule cautious. The testbench's transmitter sends at the
earliest one cycle after the DIP-2 cycle (d = 4 slots).

Each further 4.5 cycles of d puts one more grant in flight and needs one more frame
in G (32 flops). The window keeps four frames. A slower transmitter is not covered
by the thresholds or by a larger region, and it needs a longer window.

The thresholds do not carry the loop. They set how many committed lines a region
may hold for the read side and still ask for data. The open segment is left out,
because it waits for the blocks that the entry grants. The reset values
STARVE_THR = 13 and HUNGRY_THR = 11 let a default region of 15 usable lines report
STARVING with up to 2 committed lines unread and HUNGRY with up to 4. A region whose
thresholds both exceed its SIZE_M1 reports HUNGRY only once the read side has taken
every committed line. The transmitter must use MaxBurst1 = 4 (one segment) and
MaxBurst2 = 2, or less.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - port buffer
     - 4 KB
     - 4 macros x 256 words x 32 bits, 256 lines of 16 bytes
   * - regions
     - 16 per port, 16 lines (256 bytes) each by default
     - BASE = 16r and SIZE_M1 = 15 by default. The smallest size is 8 lines, so
       that one segment can fill while another is read
   * - tag store
     - 256 x 7 bits = 1,792 flops per port
     - one tag per line, as in the line tag table
   * - deskew queue
     - 32 bits per lane
     - fill 8 for the latest lane, 16 bits of skew, 7 bits of early wander
   * - vote bins
     - 8 x 11 bits per engine
     - at most 4 transitions per bin per cycle, 1,024 per window
   * - staging
     - 3 segments per port in each slice
     - credit loop of 11 cycles at one segment per 4 cycles

The flops of one port are estimated from the units.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``lane_capture`` (544 samples, 17 previous samples)
     - 561
   * - ``edge_vote`` x 17 (bins, decision, select)
     - 1,700
   * - ``phase_track`` and ``lane_deskew`` x 17 (queue, pointers, markers)
     - 1,150
   * - ``lane_align`` and ``word_decode``
     - 210
   * - ``burst_pack`` (pair registers, 16 region states)
     - 810
   * - tag store
     - 1,792
   * - ``port_link`` (Gray counters and synchronizers 860, status and phase
       crossings 150)
     - 1,010
   * - ``port_regs``, ``port_read`` and read registers, ``status_gen``
     - 1,290
   * - total
     - about 8,500

At 63.5 um2 per scan flop the flops alone take about 541,000 um2. The tag store is
the largest group. The receive side keeps no copy of the configuration (416 flops)
and ``burst_pack`` no registered last line per region (128 flops), and the 7-bit
tags save 1,280 flops against 12 bits.

The synthesis of the design as built gives the cell area below, at the slow corner
and before the scan swap, with the SRAMs left out. Each gate is counted with the
registers whose inputs it feeds, and a gate that feeds several units is shared out
evenly. These are synthesis estimates, and nothing of them has been placed. The mends of
release 1.3 add 112 registers to the partition, 37 in the lane alignment and the
decoder and 75 in ``status_gen``, and its synthesis counts 8,518 registers in 63,132
cells.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - area (um2)
   * - lane front end
     - 2,682
     - 260,000
   * - tag store and SRAM read registers
     - 1,920
     - 182,000
   * - burst packing
     - 690
     - 138,000
   * - link
     - 1,553
     - 118,000
   * - reader
     - 708
     - 82,000
   * - register bank
     - 568
     - 47,000
   * - status
     - 175
     - 42,000
   * - decode
     - 101
     - 25,000
   * - total
     - 8,401
     - about 878,000

After the scan swap and tie insertion the floorplan check counts 1.069 mm2 of
standard cells in the partition (1.301 mm2 before the configuration was read in
place, the tags shrank to 7 bits and burst packing placed lines per frame) and
0.778 mm2 in the top (floorplans of commit 69f437d). Sign-off's cell area leaves the
SRAMs and the partitions out, so its figure for a routed partition is the standard
cells alone, with the clock trees and the repair buffers.

Floorplan
=========

The outline is derived from the netlist as built, not from the estimates above.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - die
     - 5,360.64 x 2,060.10 um (11.04 mm2, 2.60:1)
     -
   * - south strip
     - 22.68 um of rows along the south edge
     - the top's buffers for the south pins and the antenna diodes at the partitions'
       south pins
   * - partitions
     - 1,307.52 x 1,632.96 um each, in a row on the south edge, 20.16 um channels and
       35.04 um margins, port 0 at the west
     - receive path, buffer, registers
   * - top band
     - 400.68 um along the north edge
     - ``axi_front`` at the west end, ``read_sched`` above each partition, the four
       merge slices under the north pins

Partition
---------

The partition's 1.069 mm2 of cells need 1.724 mm2 of free rows at 62 %. With the four
SRAMs (0.385 mm2) the core is 2.109 mm2. The width is chosen so that four partitions,
the channels and the top band give the die its aspect ratio of about 2.6, and the height
follows. A partition of w x h with h = 2.12 mm2 / w under a band of 400 um and a strip of
26 um gives (4w + 131) / (h + 427) = 2.6 at w = 1,308 um. The die is then 2,724 sites
wide and 432 rows high, and the floorplan check measures 62.0 % at the start of
placement.

For the netlist as now built (about 1.08 mm2 of cells, see Sizes and margins) the same
steps give 1.74 mm2 of rows, a core of 2.13 mm2 and w = 1,305 um, so a partition of
about 1,305 x 1,631 um and a die of about 5,351 x 2,058 um (11.0 mm2). That is still
above the limit of 7 mm2, and the lane front end (260,000 um2) is the next candidate.

The four SRAMs (702.83 x 136.97 um, pins on one long edge, obstruction on Metal1 to
Metal4) are stacked in two pairs at the centre of the north edge, below a pin band of
33 um. The lower macro of each pair is mirrored (MX), so both pin edges face one 60 um
channel that holds the pair registers and the read registers. The stack is 688 um tall
and leaves strips of 302 um on each side, which carry the read bus and ``reg_`` north.

The data flow sets the rest. The 17 lane slices sit along the south edge over their
pins, in pin order 0 to 7, 16, 8 to 15 from west to east, so that the control lane
and ``rx_clk`` are at the centre. The slices converge on ``word_decode`` and
``burst_pack`` at the centre, directly under the stack, and burst packing writes its
pairs into the channels between the macros. The tag store fills the east side beside
burst packing. The link and the reader lie in the west strip beside the register
bus pins, and the register bank sits between the link and the lane slices, whose
forced phases and configuration it drives. The read data cross the top of the stack
on Metal5 to the read port's pins in the east half of the north edge. Each SRAM read register is fixed in the channel row next to
its read data pin before placement, so nothing lies between the macro and it.

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails, TopMetal1
straps (the supply pins) and Metal5 straps across them, each halfway between two rails
so that the rails' via stacks pass. A finer set of Metal5 straps crosses each SRAM to
reach its Metal4 supply pins.

Top
---

The band's height is set by its horizontal tracks. Each partition's read bus (128
data bits and about 20 bits of control) feeds all four merge slices, which lie under
their lines' north pins across the whole width, so every bus crosses the whole band.
With the register bus from the west end (46 bits to all ports and 34 back from each)
and the status bits, about 700 wires cross every vertical cut of the band. The
horizontal layers give 3.21 tracks per um after the router's adjustments (Metal3 at
2.38 tracks per um less 50 %, Metal5 at 2.38 less 15 %). A band of 294 um on the
earlier outline left thousands of router violations at its centre, with the crossing
at 74 % of the tracks, and a band of 400 um routed clean at 55 %. The crossing is kept
at 55 %, which gives 700 / (0.55 x 3.21) = 396 um, and set the band to 400.68 um (106
rows).

The top's own cells then fill 35 % of the rows at the start of placement, against the
starting utilization of 68 %. At 68 % the band would be about 195 um with 626 tracks,
fewer than the wires that must cross it. The shortfall is listed in
``signoff/pending``.

The four partitions and three channels take 5,291 um of the 5,361 um width. The
channels and the margins beside the partitions are kept free of cells by placement
blockages, because cells there would need wires down 20 um channels past partitions
that block every layer, and a soft blockage keeps the band's cells out of the south
strip while the port buffers and diodes may still go there. Each south port lies
straight under the partition pin that it feeds. Each partition's read bus leaves its
north edge in the east half of the partition, goes north into that port's
``read_sched`` and then into the merge. The placer gathers the merge slices in the
middle 3.4 mm of the band, where the four read buses meet, and the output registers
drive the north pins from there. The north pins span the two middle partitions
(1,362.72 to 3,997.92 um), inside the merge. Spread over the whole edge, the outer
pins lay up to 1.2 mm beyond the merge and their paths missed setup by 0.09 ns
(``runs/top_setup.rst``).

The top routes signals up to TopMetal1, and TopMetal2 carries power only. The static
IR-drop limit of 3% is shared as 2.0% in the partition and 1.0% in the top, since
the drops add.

Starved-window ECO
==================

Long unscrambled payload runs from the framers leave some lanes with almost no
transitions. Without a floor, two transitions in a bin next to the point's expected
bin beat a threshold of 1 and step the point. From this change on, a window with a
total below 32 is withheld, as Edge voting states. The change is taken into the
routed partition as an ECO, so the frozen RTL, benches and layout scripts still
rebuild the frozen database, and ``make eco`` applies the patches in ``eco/`` to
copies under ``build/eco/src``.

Rule
----

* Transitions are counted exactly as the bins count them, over the engine's window
  of 256 cycles (259 for the first window after a receive reset).
* A bin holds at most 1,036 in the first window, so T is exact.
* Nothing carries over. The bins clear at the end of every window, starved or not,
  so two windows of 20 transitions never add up to a decision.
* A starved lane spends its turn. The round robin does not change, and the lane's
  next chance comes one revisit later (1,280 cycles with ``ENGINES = 4``).
* While FORCE is set the lane behaves as before. After FORCE clears, the lane stays
  unlocked until its first decided window that requests no step.
* A reset in any cycle restarts the bins and clears ``window_done`` and the request
  registers, so a window that is open when the reset asserts is never decided.

.. list-table:: Outcome of one window
   :header-rows: 1

   * - window
     - ``step_valid``
     - point and bit slip
     - lock
   * - T >= 32, no step requested
     - 1
     - kept
     - set
   * - T >= 32, step requested
     - 1
     - one step, with the wrap of Lane bit recovery
     - cleared
   * - T <= 31
     - 0
     - kept, 4 bits
     - kept
   * - any, FORCE set
     - ignored
     - steps toward FORCED_PHASE
     - cleared

A lane of random data has about 512 transitions in a window, so 32 withholds only
runs with fewer than one bit change in 32 bits.

The requirements give no drift rate, and the plan claims no bound on how far a lane drifts
during a starved run. A drift below half a bit (4 phases) is corrected afterwards at
one phase per revisit. A drift of half a bit or more moves the edge past the point
while the update is withheld. A bit is then sampled twice, or missed, without a wrap,
the lane runs one bit late or early, and the first decided window steps it toward
the wrong side of the eye. Words then carry DIP-4 errors until the next training
sequence realigns the lanes.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - signal
     - module
     - change
   * - ``starved``
     - ``vote_total`` (new)
     - no bin holds 32 or more (OR of bits [10:5] of every bin) and the sum of bits
       [4:0] of the eight bins is below 32
   * - ``window_starved``
     - ``edge_vote``
     - new register, loaded with ``starved`` when the window closes, like
       ``opposite_count``. It has no reset, because a reset clears ``window_done``,
       which it is read under.
   * - ``starved`` in, ``decided`` out
     - ``vote_decide``
     - ``decided = !starved``, and ``moved`` is gated by it
   * - ``step_valid``
     - ``edge_vote``
     - ``window_done[2] && decided``

``step_fwd`` and ``step_back`` keep their text and are 0 for a withheld window
through ``moved``. No port of ``edge_vote``, ``lane_front`` or ``spi4rx_port``
changes.

Netlist delta
-------------

Two whole syntheses of the partition differ in thousands of gates and most registers'
input cones, so the change is built as a delta. Synthesis with the frozen settings
builds ``vote_total`` alone (121 cells). ``scripts/eco_delta.py`` adds it to every
engine with its inputs on the ``bin_count`` registers found by name, adds
``window_starved`` with a load multiplexer on the window start register
(``u_lanes.g_vote.start_delay[1]``), and puts a gate ``!window_starved && D`` in
front of the D pin of ``step_valid``, ``step_fwd`` and ``step_back``. Nothing is
removed. The same delta is written into the frozen synthesized netlist, which the
ECO's sign-off proves the layout against, and as the list of new cells for the
layout.

Layout
------

``eco/starved_windows.tcl`` works on the frozen routed database
(``build/spi4rx_port/eco.odb``):

* Each engine's new cells go into free sites of a box of 200 x 200 um centred on its
  request registers. Only the fillers inside the boxes are removed, and every other
  cell is locked while the new cells are legalized. The script stops if the new cells
  need more than half of the free sites or one lands outside the boxes.
* A new sink joins a net, or the nearest branch of its buffer tree, only while that
  keeps 8 sinks or fewer (the kit's fanout limit). Otherwise a buffer takes the new
  sinks, and one old sink as well if the net has no room for it.
* ``window_starved`` is a scan flop on the clock leaf of its engine's ``step_valid``
  when that leaf has room, else on the nearest engine leaf with room, with SCE on an
  engine's ``scan_en`` branch with room. It goes into the chain in front of the
  engine flop nearest the box centre. No clock buffer is added.
* Only the touched nets are routed again. The router may shift other wires to make
  way, and these are counted as rerouted.
* The timing through the new cells and the slew, capacitance and fanout faults are
  judged on the extraction. A repair round with every held cell and untouched net
  under dont_touch runs only where a path through the new cells misses or a new
  fault appears.

Outline, pins and macros stay unchanged, and at most 2 % of the standard cells
outside the changed logic may move. ``scripts/eco_compare.py`` measures this on the
two DEFs: it matches cells by name, leaves fillers and SRAMs out, counts a move for
any kept start cell whose place or orientation changed (rewired cells included),
fails on a removed start cell and on a resized cell that has an untouched net, and
checks the outline, the macros, and every pin's shape, layer, edge and order.

Testbenches
-----------

The testbench patch ``eco/starved_bench.patch`` extends ``+test=voting`` and patches
the engine and port unit benches, with no check removed:

* After a receive reset with every lane quiet, no lane may lock (empty windows).
* Exact patterns of 31 and 32 transitions per 256 cycles, in one bin, in two bins
  (16 and 15, 31 and 1) and through the OR of the high bits, on every lane of every
  port. Lane L of port p takes role (L + L / 4 + p) mod 4 at phase
  (p + 2 (L / 4)) mod 8, so every engine meets withheld and decided windows and the
  four ports cover all eight bins. A lane of 31 must keep point 4 unlocked. A lane of
  32 must step from 4 toward the phase opposite its edge, or lock there.
* Under live traffic, zero payload on channel 0 leaves lanes 4 to 11 with a few
  transitions a window. Their edges then move two phases later, and points and locks
  must hold until random payload returns, when the lanes must step toward the new
  edges. Packets must arrive intact with no DIP-4 or slip error.
* ``edge_vote_tb`` expects ``step_valid`` only for totals of 32 or more, and adds
  windows of 31 and 32 in each bin, with a neighbour and over all bins.
* ``spi4rx_port_tb`` follows its traffic with training patterns for a revisit and a
  window, because idles alone leave some lanes starved.

``make eco-bench-frozen`` runs the patched benches on the frozen RTL, where the
engine bench and the voting run must fail.

Sign-off
--------

``signoff/spi4rx_port_eco.toml`` includes ``spi4rx_port_eco.limits.toml``, which
equals the partition's limits. It points at the patched copies
(``designs/spi4rx_port_eco.json``), the netlist with the delta, and the ECO's DEF
and GDS. Its [frozen] table keeps ports, pins, pin order and outline against the
frozen DEF, and its goal bounds ``cells_moved`` at 1,735, 2 % of the 86,792
standard cells of the start database, fillers and SRAMs aside. Placement, netlist,
logic and the clock tree change by design.

The top's views, its sign-off, flat timing and the top's scan flush are still built
on the frozen partition. Pins are unchanged, so the top's floorplan holds.

Marker-set ECO
==============

The seed sweep of release 1.0 found that payload right after a training can carry a
second, false marker on one lane about 21 bits past the real one (review rows F6 and
F7). Release 1.1 takes the fix into the routed partition of the starved-window ECO as
a second ECO. ``make eco2`` applies ``eco/markers_rtl.patch`` and
``eco/markers_bench.patch`` on top of the first patches, in copies under
``build/eco2/src``, and lays out from the released ECO database.

Rule
----

Between sets a lane still takes its newest marker, and an armed marker is dropped 32
bits after it (40 in release 1.1). A set that is complete, at most 6 bits fresh (14
in release 1.1) and within 26 bits is loaded or kept as in Training alignment and
deskew. From release 1.1 a complete set is used once:

* While every lane holds a marker (``set_full``), no lane confirms a new one. A run
  of payload that ends in the cycle of the decision therefore cannot replace the
  marker that the load in the next cycle reads.
* ``set_done`` is the decision registered, one cycle after ``set_full`` rises unless
  the set is held (from release 1.7, Training alignment and deskew), when only the
  held lanes may confirm. In its cycle every lane's marker is withdrawn from the
  aligner, so nothing is decided again, and the armed flags clear
  at the edge that ends it, whether the set was loaded, kept or ignored. A lane whose
  run completes in that cycle arms alone and is ignored.

.. list-table:: Outcome by case
   :header-rows: 1

   * - case
     - release 1.0
     - release 1.1
   * - false marker after a kept training (F6, F7)
     - lanes stay armed, and the false marker completes a new set that moves one
       lane 21 bits
     - markers dropped after the keep, the false one arms alone
   * - false marker confirmed in the cycle the set completes, 16 bits of skew
     - the load reads the false age
     - the confirmation is blocked
   * - trainings back to back at an aligned port
     - the second training's early lanes join the first's late lanes
     - each set kept on its own
   * - set completed by a stale marker more than 26 bits old
     - kept armed until the stale lane's real marker replaces it, then loaded
     - dropped, the port aligns at the next training

The fix holds while the markers of a set lie within 16 bits, the specified skew, and
rests on the 11 idle words ahead of every training. Rows T1 to T10 of the design
review give the cases beyond it. A lane that wanders more than 16 bits from the
earliest can still take a false marker before its set completes (T2). A marker that
a burst leaves on a late lane ahead of the training can still complete a set, which
an aligned port ignores from release 1.3 (T3, T6). On lanes 4 to 11 late by 1 to 4
bits, a real marker confirmed in the cycle of the decision is now blocked, so such a
stale marker is loaded where release 1.0 loaded the real one (T4). A stale set that
release 1.0 recovered within the same training now waits for the next one (T5).
Telling a stale marker from a false one in the cycle of the decision needs every
lane's age back in every lane within the cycle, which does not meet the receive
clock.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - signal
     - module
     - change
   * - ``set_full``
     - ``lane_align``
     - new output, AND of the 17 ``armed`` inputs
   * - ``set_done``
     - ``lane_align``
     - new register, ``set_full`` of the cycle before, cleared by the receive reset
   * - ``marked``
     - ``lane_deskew``
     - new output that replaces ``armed`` towards ``lane_align``,
       ``armed && !set_done``
   * - ``confirm``
     - ``lane_deskew``
     - gated by ``!set_full``
   * - ``armed``
     - ``lane_deskew``
     - now an internal register, whose next state reads ``marked``

No port of ``lane_front`` or ``spi4rx_port`` changes.

Netlist delta
-------------

``scripts/eco_markers_delta.py`` writes the delta by hand into the released ECO
netlist, with registers found by name. Each lane gets a gate ``armed && !set_done``
that takes every reader of its ``armed`` register, and a gate ``!set_full`` on the
key of its marker confirmation (``after_long`` on lanes 0 to 3 and 12 to 16,
``after_ten`` on lanes 4 to 11), which takes every reader of that register. The port
gets the AND of the 17 withdrawn flags (four NAND4, a NOR4 and an AND2),
``set_done`` with the receive reset of ``reset_sync`` rebuilt in front of it, and a
buffer and an inverter for each group of lanes. That is 51 cells, and nothing is
removed. A scan chain keeps reading the registers themselves, and so does a marker
key's own input cone, through which its enable holds it. On lanes 5, 6, 8, 9, 10 and 16
the confirmation reads the key only through an inverter of that cone, so an OR gate
with ``set_full`` takes the inverter's other readers instead.

Layout
------

``eco/marker_set.tcl`` works on the released ECO database
(``build/spi4rx_port_eco/eco.odb``) as the first ECO's script does, with boxes of 120 x
120 um centred on the register that each new cell serves. ``set_done`` is a scan flop
on a clock leaf of the alignment registers, and goes into the chain ahead of the
alignment flop nearest ``align_load``. The marker is withdrawn at the register's
output rather than at its input, because the input ends the lane's longest path. The
script judges the slack through the new cells at the slow corner and repairs only
where it misses; the release layout needed no repair (+0.439 ns setup, +0.345 ns hold
through the new cells).

Testbenches
-----------

``eco/markers_bench.patch`` adds four system-bench runs with fixed stimulus, and
fixes three bench faults (rows F8 to F10) and the latency run's phase wrap:

* ``false_marker_early``: lane 13 at 0 bits of skew, lane 5 at 16, the false marker
  21 words after the training on lane 13, once after a kept training and once at a
  first alignment in the race cycle.
* ``false_marker_late``: the same on the latest lane, which the spread check
  already rejects.
* ``clock_stop_train``: F7's case, a training after a stopped receive clock with 14
  idle words and a 12-word burst behind it.
* ``starved_drift``: E6's case, a lane whose edges move 5 phases during a starved
  run, with DIP-4 errors until the next training and clean packets after it.

``make eco2-bench`` runs them and the sign-off bench list on the 1.1 tree. ``make
eco2-bench-old`` runs them on the 1.0 RTL, where ``false_marker_early`` and
``clock_stop_train`` must fail.

Sign-off
--------

``signoff/spi4rx_port_eco2.toml`` includes the partition's limits. Its [frozen] table
keeps ports, pins, pin order and outline against the released ECO database, and its
goal bounds ``cells_moved`` at 1,518, 2 % of its 75,924 standard cells.
``signoff/spi4rx_eco2.toml`` is the frozen top with the 1.1 partitions.

Compact outline
===============

Release 1.2 laid the 1.1 RTL (both patch sets) out again at both levels on a smaller
outline, with the same pins by interface, the same partitions in a row and the same
testbench, and release 1.3 lays the 1.3 tree out on it from synthesis. ``make compact-route`` and the other ``compact-`` targets run every stage
of both levels in ``build/compact``, with the settings of ``flow/<level>/compact.tcl``
on top of each level's own. The sign-off configurations are ``spi4rx_port_compact``
and ``spi4rx_compact``. The die-area goal of 7 mm2 stays out of reach: after layout
the cells and macros alone take about 7.1 mm2.

Partition
---------

The partition keeps its height of 432 rows, the SRAM stack, the 17 lane slices in pin
order and its grid, and loses width. The placer counts 1.069 mm2 of cells at the
start, so 67.5 % needs 1.584 mm2 of rows beside the SRAMs and a core of 1.970 mm2,
which is 2,524 sites (1,211.52 um) by 432 rows. The partition is 1,221.12 x
1,632.96 um and the strips beside the stack are 259 um wide. The floorplan check measures 68.3 %.
This is above the 62 % that the budget gives a partition at placement: the area is
recovered there, and the density is judged at global route (review row C10,
``runs/partition_route.rst``).

Bus plan of the band
--------------------

Every read bus feeds all four merge slices, and the slices sit under their own 128
north pins over the whole width, so each bus runs the length of the band. The table
counts the wires that cross the three vertical cuts over the channels (cut 1 lies
between ports 0 and 1). The register bus comes from ``axi_front`` at the west end,
and its read data go back there. The merge control sits at the centre beside the
segment's control pins.

.. list-table::
   :header-rows: 1

   * - group
     - wires
     - cut 1
     - cut 2
     - cut 3
   * - line data, valid and index, to every slice
     - 131 a port
     - 524
     - 524
     - 524
   * - line tags and online, to the merge control
     - 25 a port
     - 25
     - 50
     - 25
   * - hold and pop, back to each scheduler
     - 4 a port
     - 4
     - 8
     - 4
   * - slot selects and strobes, control to each slice
     - about 16 a slice
     - 16
     - 32
     - 16
   * - register bus (45 out, 35 a port)
     - 45 + 35 a port
     - 150
     - 115
     - 80
   * - partition scan chains from the west pins
     - 12 a port
     - 36
     - 24
     - 12
   * - top scan chains, resets, scan enables, clock trunks
     - 
     - 26
     - 26
     - 26
   * - total
     -
     - 781
     - 779
     - 687

The horizontal layers in the band are Metal3 and Metal5, at 2.38 tracks per um each.
The band's grid uses Metal1, TopMetal1 and TopMetal2, so Metal5 is free for the
crossings, while Metal3 also carries the band cells' own short wires. With the
router's adjustments of release 1.1 (Metal3 less 50 %, Metal5 less 15 %) a band of h
um offers 3.21 h tracks. The band's own cells give the other bound: 0.772 mm2 at the
start of placement fills 60 % of the band and strip rows at a band of about 241 um.

The placed band carries more than the logical count. Cells of the schedulers and
the control lie across the cuts, and wires between them cross too, so that the
first placements with the slices under their pins counted about 1,000 nets at every
cut (``scripts/band_cuts.py`` on the placed DEF). Three fixes brought it there from
2,990 across two cuts:

* The segment's header registers and the slot tags belong to the control, whose pins
  are at the centre. Fenced with slice 0, they drew the channel lookup to the west
  end.
* A read bus bit has 12 loads, three slots in each slice, and the fanout repair
  split it into parallel branches that crossed each cut two or three times. Each
  slice now takes every outside net with several loads through a buffer of its own
  (a tap), held so that timing repair keeps it, and the bit runs as one wire with
  four taps.
* The fences of slices 1 and 2 stay clear of a 300 um column at the centre, where
  the control sits.

With about 1,000 nets a cut, the band was set by trial (``runs/top_route.rst``). At
249.48 um and 279.72 um global routing failed, short by 458 and 388 tracks across two
cuts even with Metal3 less 30 % and Metal5 less 5 %. At 294.84 um it routed, but the
first detailed pass left 73,672 violations and setup at the route stage was -0.58
ns. At 309.96 um (82 rows) the first pass left 16,104, the route ended clean with
+0.04 ns, and the placed cuts took 70 %, 66 % and 63 % of the 1,476 raw tracks. The
band is 309.96 um, with Metal3 less 30 % and Metal5 less 5 %. The channel cuts are not
the worst: a sweep of the placed band at 10 um steps found 1,116 nets at x = 1,880 um,
92 % of the 1,218 tracks left after the adjustments (review row C2).
``scripts/band_cuts.py`` takes a partition pin at the partition's origin, so its
counts hold at the channel cuts only. The top's cells then
fill about 48 % of its rows at the start of placement, against the plan's 60 % or
more, which stays open in ``signoff/pending``.

* North pins: the 534 segment pins are spread over the whole north edge at 9.26 um,
  line 0 over port 0 to line 3 over port 3, with the 22 control pins between lines 1
  and 2 at the die centre.
* Merge slices: each slice's staging and output registers, the gates between them
  and the slice's taps are fenced under the slice's pins, 10 um clear of its outer
  pins, in the upper part of the band, at a density of 72 %. The fences hold for
  global placement only, so that repair and hold buffers may go anywhere.
* Schedulers go above their partitions, in the lower part of the band, next to the
  partition's read port pins in the east half of its north edge.
* Channels, the margins beside the partitions and the south strip stay free of band
  cells, as in release 1.1.
* West pins: the AXI port, clocks, resets and scan ports beside the band on Metal3,
  at about 1.4 um.

Release 1.3
===========

Release 1.3 mends faults of the 1.1 RTL that the rules of this plan and of the
interface exclude: the AXI front's order and reset gating, alignment kept while a
port is offline, a realigning training decoded with the old pointers, marker sets
taken from payload, status credit that deadlocks or overgrants, and ERRORS bits set
without a receive clock. The rules stand in their own sections (Training alignment
and deskew, Word decode, Receive latency, Online handshake, Resets, Status channel,
Status headroom) and in the interface. ``make mends-src`` applies
``eco/mends_rtl.patch`` and ``eco/mends_bench.patch`` on top of the two earlier
pairs, in copies under ``build/mends/src``, and the compact outline takes its RTL
from there. The new system-bench cases are compiled where ``tb/spi4rx_tb_cases.sv``
switches them on, which the project's runs do and the sign-off command's bench does
not. The mends add about 3,800 cells to the partition, which starts placement at
71.1 % on the compact outline.

Release 1.4
===========

Release 1.4 changes the top alone. The partitions take the system reset from the
top's synchronizer through a flop in the top, and ``axi_front`` holds its readies
while the partitions' register banks may be in reset (Resets). The change sits in
the 1.3 patch pair, the partition's synthesized netlist is the one of release 1.3, and
the top is laid out again from synthesis on the compact outline.

Release 1.5
===========

Release 1.5 mends two faults of the aligner in the 1.3 tree. A training after a
legal lane move was ignored when its words reached the decoder only after the set,
or when RCTL alone had moved more than 15 bits, and a marker that payload formed
right after a realigning training took the alignment back. The rules are those of
Training alignment and deskew. ``make align-src`` applies ``eco/align_rtl.patch``
and ``eco/align_bench.patch`` on top of the 1.3 pair, in copies under
``build/align/src``, and both levels are laid out again from synthesis on the
compact outline. The mends add about 900 cells to the partition (64,018 synthesized),
which starts placement at 72.2 %. The carve's paths into the read side have two
system periods (Configuration and forced phases).

Release 1.6
===========

Release 1.6 changes one rule of ``burst_pack`` in the 1.5 tree: a payload control
word that fails DIP-4 raises the DIP-4 event alone, where its burst would otherwise
count as dropped (Buffer writes, Overflow). Where lane 15 moved 10 or more bits
earlier, the training's control words read as type 1 control words on the old
pointers until the set loads, and some reached the decoder before the set
completes; all of them fail DIP-4. ``eco/align_drop_rtl.patch`` and
``eco/align_drop_bench.patch`` apply after the 1.5 pair in ``build/align/src``, and
both levels are laid out again from synthesis on the compact outline, where the
partition starts placement at 71.7 %.

Release 1.7
===========

Release 1.7 mends two faults of the aligner in the 1.6 tree. A lane of 0 to 3 or 13
to 15 that moved 17 to 20 bits earlier showed no mixed training word before its set,
whose lanes then all lie within a few bits, and the training was ignored. A lane of
0 to 3 that moved 14 to 17 bits later took the marker that a burst had left on it
31 bits ahead of its own, since the set filled before the lane's training marker
came. The rules are those of Training alignment and deskew (held sets, recent
markers). ``eco/align_far_rtl.patch`` and ``eco/align_far_bench.patch`` apply after
the 1.6 pair in ``build/align/src``, and both levels are laid out again from
synthesis on the compact outline. The rules add about 2,000 cells to the partition
(66,018 synthesized), which starts placement at 73.2 %.

A stale marker within 17 bits of the newest remains possible where the lane's own
marker lies 13 to 16 bits after the newest (4 to 16 on lanes 4 to 11). Up to the
set and for the 16 bits after it, such a set shows the same markers and lane bits as
a lane that moved early into that place and whose own payload marks 30 bits later,
which must keep its alignment. Waiting for the lane's next marker would lose the
burst right behind a training of one pattern there, so such a set is decided at
once, by the rule of moves within 15 bits.

Release 1.8
===========

Release 1.8 mends one fault of the aligner in the 1.7 tree. A data lane that moved
far enough into the training data words to need mixed words (lane 15 16 to 18 bits
earlier, lanes 0 to 3, 13 and 14 20 to 27 bits earlier ahead of a training of 2 or 3
patterns, each to 12 to 16 bits before the others) showed them only as type 1
control words or as idles other than 0x000F, which the training-word test of
``lane_front`` did not count as mixed, and the training was ignored. The rule is that
of Training alignment and deskew (mixed words). ``eco/align_mixed_rtl.patch`` and
``eco/align_mixed_bench.patch`` apply after the 1.7 pair in ``build/align/src``, and
both levels are laid out again from synthesis on the compact outline, where the
partition (65,610 synthesized cells) starts placement at 72.8 %.

Test and scan
=============

The design has full scan with 32 chains: 6 in each partition (5 on ``rx_clk``, 1 on
``sys_clk``) and 8 in the top. No chain mixes clocks, so no lockup latch is needed.
In shift every clock runs at 40 ns with ``scan_en`` and ``scan_mode`` high. In func
both are low and ``scan_out`` is gated by ``scan_en``, so it reads 0. The RTL leaves
``scan_in`` unread and ties ``scan_out`` to 0, and the chains are stitched in the
layout flow. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en``.

Reference model
===============

The Python package ``spi4rx_model`` under ``model/`` is an executable form of this
plan: bit recovery with phase wraps, the voting decision, markers, alignment and
realignment, queue fill and latency, word decode, DIP-4 and DIP-2, the region
carve, lines, the 7-bit tags with the read side's sop, the start macro rule,
segments, packet errors and overflow, the online handshake with its level holds,
pointer clears and carve write wait, and the segment order rules. It also
generates transmit streams and 8-phase samples with skew, drift and jitter for
testbenches. It needs Python 3.11 and its standard library, and its tests run with
pytest::

    python3 -m pytest model/tests -q

Protocol models
===============

Two protocol models under ``model/murphi/`` explore every interleaving of a reduced
design, which the testbenches sample only at random. ``make model`` runs them. They
are not part of CI.

``link.m`` covers the online handshake and the pointer crossings of one port. It
models both levels with their two-flop synchronizers and holds, the clock monitor,
receive and system resets, ENABLE, slips, a stopped and restarted ``rx_clk``, and
the Gray counts of one region in both directions with their clears. It checks that
no line is ever writable by the receive side and readable by the read side at once,
that the read side never sees more committed lines than the region holds, and, in
a separate run, that both sides get back online once the disturbances stop. It
leaves out the configuration and its write wait, forced phases, error events and
the other regions. Its sizes are reduced (a region of 2 lines, counts modulo 4, a monitor
limit of 5 cycles and a bound of one edge between the clocks), so its holds and
limits are its own and not the figures above.

``pack.m`` covers burst packing for 2 regions of 3 lines, segments of up to 2 lines
and packets of up to 2 lines, against a reader that drains committed segments. Each
cycle takes one item (a full line, a partial line, or a control word with any EOPS,
SOP, channel and DIP-4 error), or two items in a run of its own. It checks that segments hold only written lines,
that no line is written twice or read before it is committed, that a line is always
left for the terminating line, that the reader sees whole packets with sop and eop,
and that err on the eop line matches what the link carried. It leaves out byte
counts and data, the pair writes and the start macro, the clock crossing of the
read count (the reader sees the counts at once) and empty bursts.
