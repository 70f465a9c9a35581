========================
Skimmia-SPI4RX interface
========================

This note states what is seen at every port and register of ``spi4rx`` and of the
partition ``spi4rx_port``. Where two requests can meet on one address or resource,
it gives the outcome or says that the order is free. The rules behind it (word
format, alignment, packet errors, handshake) are in the design plan.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``rxN_clk`` (N = 0 to 3)
     - in
     -
     - receive clock of port N, from its forwarded clock
   * - ``rxN_rst_n``
     - in
     - async
     - receive reset of port N, active low, pin on the west edge
   * - ``rxN_sample[543:0]``
     - in
     - ``rxN_clk``
     - 8-phase samples of 17 lanes, order below
   * - ``rxN_stat[7:0]``
     - out
     - ``rxN_clk``
     - status channel, four 2-bit slots per cycle, slot 0 in [1:0] first
   * - ``seg_valid``
     - out
     - ``sys_clk``
     - a segment is presented
   * - ``seg_ready``
     - in
     - ``sys_clk``
     - the consumer takes the segment
   * - ``seg_data[511:0]``
     - out
     - ``sys_clk``
     - byte i of the segment at ``[511-8i -: 8]``, line j at ``[511-128j -: 128]``
   * - ``seg_port[1:0]``
     - out
     - ``sys_clk``
     - port of the segment
   * - ``seg_channel[7:0]``
     - out
     - ``sys_clk``
     - SPI-4.2 channel (the region's channel)
   * - ``seg_sop``, ``seg_eop``
     - out
     - ``sys_clk``
     - first and last segment of a packet
   * - ``seg_bytes[6:0]``
     - out
     - ``sys_clk``
     - valid bytes, 1 to 64, or 0 for a terminator
   * - ``seg_err``
     - out
     - ``sys_clk``
     - packet error, on the eop segment only
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - in/out
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data, no AxPROT
   * - ``sys_clk``, ``axi_clk``
     - in
     -
     - system clock, AXI clock at half its rate with aligned rising edges
   * - ``sys_rst_n``, ``axi_rst_n``
     - in
     - async
     - resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - both 0 in func, both 1 in shift
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in/out
     -
     - 32 scan chains, ``scan_out`` is 0 while ``scan_en`` is 0

Samples
-------

``rxN_sample[32*L + 8*k + p]`` is lane L, bit time k, phase p. Lanes 0 to 15 are
RDAT[0] to RDAT[15] and lane 16 is RCTL. Sample (k, p) lies (8k + p)/8 bit times
after the cycle start, so a data bit covers 8 consecutive samples of a lane.

Training
--------

The transmitter starts every training sequence with at least 11 idle control words,
and the lanes may be skewed by up to 16 bit times. After a receive reset, the first
words that count toward the 11 are those at the sample pins in the receive cycle
that starts at the first ``rxN_clk`` edge after ``rxN_rst_n`` rises. Each port
aligns on the first training after it goes offline, and every later training either
keeps its pointers or, if the lanes have moved, loads them again. Each training's
set of markers is used once, and payload never realigns a port. A training whose set
fails the 26-bit spread check is dropped, and the port aligns at the next one. A
port that goes offline loses its alignment, and STATUS[1] stays 0 until a training
aligns it. The words of a training are not decoded, and the burst right behind a
training that realigns the port is delivered.

Segment bus
-----------

``seg_valid`` stays high with every ``seg_`` output stable until a cycle with
``seg_ready`` high takes the segment. ``seg_ready`` is registered inside, so the
consumer may drop it at any time. Only the first ``seg_bytes`` bytes of
``seg_data`` are defined, except that a terminator carries data 0.

A segment holds 1 to 4 lines of one packet from one region. Every line but the
packet's last is 16 bytes, so ``seg_bytes`` is 16 x (lines - 1) plus the bytes of
the last line. A segment whose last line is a terminating line has eop and err and
counts 0 bytes for that line. A terminator segment issued when a port goes offline
has ``seg_sop`` 0, ``seg_eop`` 1, ``seg_err`` 1, ``seg_bytes`` 0 and data 0, with
the port and channel of the open packet.

Output order:

* The segments of one port and region leave in the order they were committed.
* Ports with a complete staged segment take the output round robin.
* Any interleave of different regions of one port, and of different ports, is
  allowed within these two rules.
* After a port's ``sts_online`` falls, no segment that the top had not yet taken for
  output is issued. The port's terminators come before any later segment of that
  port, lowest region first, and the port is read again only once it is online with
  no open packet left.

With four ports backlogged and ``seg_ready`` high, the bus carries one segment per
``sys_clk`` cycle.

A system reset clears the open-packet records without terminators, so the consumer
of ``seg_`` must be reset by ``sys_rst_n`` together with the design. It abandons
every packet that it has open when the pin falls and ignores segments taken while
the pin is low, because a segment can still be taken for about two cycles after
the pin falls, before the synchronized reset takes effect.

Status channel
--------------

The frame format and the entry rule are given in the design plan. The entries of a
region can change from frame to frame while its fill stays the same, because each
entry counts the blocks that the region's entries of the four frames before allowed
and the lines that the burst being received may still start. An empty default region
at the reset thresholds sends STARVING three times, HUNGRY and SATISFIED, and
repeats.

No burst is dropped for lack of room while the transmitter keeps these rules:

* MaxBurst1 is at most 4 blocks and MaxBurst2 at most 2 blocks.
* Each frame with a good DIP-2 replaces the region's credit, and a burst spends one
  block for every 16 bytes it starts.
* A frame's credit replaces the previous one at most 7 slots (1.75 receive cycles)
  after the end of the receive cycle whose ``rxN_stat`` carries the frame's DIP-2
  slot, counted to the control word on the earliest lane at the sample pins.

AXI4-Lite
---------

The address is ``[11:10]`` port and ``[9:2]`` word offset in that port's registers.
``axi_front`` serves one transaction at a time. A write needs AW and W, which may
come in either order or together. ``axi_wstrb`` applies per byte, and an address
with ``[1:0]`` not 0 is served at its word address. BRESP and RRESP are 10 (SLVERR)
when the port refuses the access and 00 otherwise. No AXI ready is high at an
``axi_clk`` edge at which ``axi_clk`` logic or a port's register bank is in reset.
The top's own ``sys_clk`` logic enters reset three ``sys_clk`` edges ahead of the
register banks, and a ready raised before it can still be high at the first
``axi_clk`` edge at which it is in effect. A transfer taken at that edge, and every
transaction whose response is not yet presented when the top's system reset takes
effect, ends with SLVERR (read data 0). A response already presented is kept until
its handshake.

Partition ports
===============

All ``reg_``, ``rd_`` and ``sts_`` ports are on ``sys_clk`` and leave or enter a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``rx_clk``, ``rx_rst_n``, ``rx_sample[543:0]``
     - in
     - as the top's ``rxN_`` ports
   * - ``rx_stat[7:0]``
     - out
     - as ``rxN_stat``
   * - ``sys_clk``, ``sys_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[5:0]``
     - in
     -
   * - ``scan_out[5:0]``
     - out
     - 0 while ``scan_en`` is 0
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_strb[3:0]``
     - in
     - register access (``reg_req`` per port, the rest shared by all ports)
   * - ``reg_ack``, ``reg_slverr``, ``reg_rdata[31:0]``
     - out
     - access done, refused, read data
   * - ``rd_req``, ``rd_region[3:0]``
     - in
     - segment read request
   * - ``rd_ready``
     - out
     - a request may be given in this cycle
   * - ``rd_valid``, ``rd_data[127:0]``, ``rd_first``, ``rd_last``,
       ``rd_bytes[4:0]``, ``rd_sop``, ``rd_eop``, ``rd_err``, ``rd_channel[7:0]``
     - out
     - one line per cycle
   * - ``sts_online``
     - out
     - the read side is online
   * - ``sts_seg_ready[15:0]``
     - out
     - region r has a committed segment not yet requested (its committed count is
       strictly ahead of the requested lines)
   * - ``sts_lock``
     - out
     - the port is aligned and every lane is phase-locked
   * - ``sts_alarm``
     - out
     - some bit of ERRORS is set

Register bus
------------

The bus is four-phase. The top raises ``reg_req`` only while ``reg_ack`` is low,
with address, write, data and strobes stable, and holds it. The port performs the
access once, on the rising edge of ``reg_req``, then raises ``reg_ack`` with
``reg_slverr`` and ``reg_rdata`` valid. The top drops ``reg_req`` after it sees
``reg_ack``, and the port drops ``reg_ack`` after it sees ``reg_req`` low. The
top drives one shared address and data bus and a ``reg_req`` per port. A carve write
that must wait (see the register rules) holds its own copy of address, data and
strobes. It is performed when its wait ends even if ``reg_req`` has fallen, and it is
then not answered, so that a request raised in the meantime gets its own
``reg_ack``.

Read port
---------

The top may pulse ``rd_req`` for one cycle with ``rd_region`` when ``rd_ready`` is
high and ``sts_seg_ready[rd_region]`` is 1. The port returns the lines of the oldest
committed segment of that region that was not yet requested, in order, one per
cycle with ``rd_valid``. The first ``rd_valid`` rises 3 cycles after the edge that
accepts the request.

.. list-table::
   :header-rows: 1

   * - output
     - value per line
   * - ``rd_data``
     - the line, byte i at ``[127-8i -: 8]`` (the start macro is undone)
   * - ``rd_first``, ``rd_last``
     - first and last line of the segment
   * - ``rd_bytes``
     - 16, 1 to 16 on an eop line, 0 on a terminating line
   * - ``rd_sop``
     - first line of a packet
   * - ``rd_eop``, ``rd_err``
     - last line of a packet, and its error
   * - ``rd_channel``
     - the region's channel

The lines of successive requests follow in request order. A request accepted
while the previous segment is still being returned continues without a gap, so
back-to-back 4-line segments give one line per cycle. After a request is accepted,
``rd_ready`` stays low until ``sts_seg_ready`` reflects it. When the read side
leaves online, ``sts_online`` and any further ``rd_valid`` fall in the same cycle
and a request in progress is abandoned. ``rd_valid`` is never high while
``sts_online`` is low.

Registers
=========

All registers are in each port's ``port_regs``. Offsets are byte offsets (the
``reg_addr`` bus carries offset / 4).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CONTROL
     - [0] ENABLE
     - RW
     - 0
     - port enabled, the read side may go online
   * - 0x04
     - STATUS
     - [0] online, [1] aligned, [2] rx clock running, [3] all lanes locked
     - RO
     - 0
     -
   * - 0x08
     - LANE_LOCK
     - [16:0]
     - RO
     - 0
     - phase lock per lane. A lane that sees only idles or long unscrambled runs
       after a receive reset stays unlocked, because windows of fewer than 32
       transitions are withheld.
   * - 0x0C
     - ERRORS
     - [0] DIP-4, [1] slip, [2] overflow, [3] abort, [4] dropped burst
     - RW1C
     - 0
     - sticky events of the port
   * - 0x10
     - THRESH
     - [7:0] STARVE_THR, [15:8] HUNGRY_THR
     - RW
     - 13, 11
     - status thresholds in lines, compared with SIZE_M1 less the committed lines
       not yet read
   * - 0x40 + 4r
     - REGION_r (r = 0 to 15)
     - [7:0] BASE, [15:8] SIZE_M1, [23:16] CHANNEL, [31] EN
     - RW
     - 16r, 15, r, 1
     - region carve and channel map
   * - 0x80 + 4L
     - PHASE_L (L = 0 to 16)
     - [2:0] FORCED_PHASE, [3] FORCE, [10:8] point, [12] pending
     - RW, RW, RO, RO
     - 0, 0, 4, 1
     - forced sample point of lane L

Bits not listed read 0 and ignore writes. An unmapped offset reads 0 with SLVERR,
and a write there is ignored with SLVERR. A write to STATUS or LANE_LOCK is
ignored with OKAY.

Register rules:

* STATUS, LANE_LOCK and the point field are synchronized from ``rx_clk`` and show a
  value held within the last few receive cycles. While ``rx_clk`` is stopped,
  STATUS[1], STATUS[2], STATUS[3] and LANE_LOCK read 0. A receive reset longer than
  16 ``sys_clk`` cycles reads the same way until it ends.
* An ERRORS bit is set by an event of the port (dip4_err, slip, overflow, abort,
  drop) and cleared by writing 1. An overflow inside a packet sets overflow, and a
  packet dropped whole at SOP, payload for a region without an open packet, and a
  channel that no region serves set dropped burst, except that a payload control
  word that fails DIP-4 sets DIP-4 alone (its data is discarded all the same). An
  event reaches the register at most 20 ``sys_clk`` cycles after the receive edge
  at which the port flags it, counting a request that waits for the one in flight
  (5 cycles when none is in flight). Events of one class close together may arrive as one, and an event still
  on its way when a system reset ends is lost.
* REGION_r and THRESH writes are refused with SLVERR, and have no effect, while
  ENABLE is 1. A REGION_r write whose resulting SIZE_M1 is below 7 is refused the
  same way. Enabled regions must not overlap and are not checked for it. Several
  enabled regions with one channel are allowed, and the lowest-numbered one serves
  it. Only the serving region's entries give credit for the channel, so a
  transmitter's calendar must not map the slot of another region with that channel
  to the channel.
* A REGION_r or THRESH write while ENABLE is 0 is performed, and answered, only once
  the read side has kept its online level low for 20 ``sys_clk`` cycles. The port
  performs it at most 26 ``sys_clk`` cycles after the edge at which it performed the
  CONTROL write that cleared ENABLE, at most 21 cycles after the edge at which its
  system reset ends (the fifth ``sys_clk`` edge after ``sys_rst_n`` rises), and at
  once when the port has been disabled for longer. Other accesses are not delayed,
  but the register bus serves one access at a time, so an access that follows a
  waiting write waits with it.
* The port performs an access that does not wait at the second ``axi_clk`` edge
  after the edge that accepts it. BVALID or RVALID rises at the first ``axi_clk``
  edge after the port performs an access, so with BREADY or RREADY high the response
  is taken at the second, and an access that does not wait at the fourth
  ``axi_clk`` edge after its acceptance.
* CONTROL and PHASE_L writes are always accepted. Clearing ENABLE takes the port
  offline and the top then issues its terminators. The receive side uses the
  carve and thresholds that were in the registers when the port last went online.
* A PHASE_L write starts a transfer to the receive side, and pending reads 1 until
  the latest written value has been acknowledged. Pending is one flag for all lanes
  and reads the same in every PHASE_L, and it also reads 1 while the receive side
  is offline, because the values are sent again after a receive reset. While FORCE
  is 1 the point steps once per receive cycle toward FORCED_PHASE, forward when
  (FORCED_PHASE - point) mod 8 is 1 to 4 and backward when it is 5 to 7, and the
  lane is not locked.

Contention
==========

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI write and read of one register in the same cycle
     - the write is served first, and the read returns the written value
   * - AXI writes and reads, on one port or several
     - served one at a time in arrival order (a write arrives with the first of AW
       and W), write first in a tie
   * - ERRORS write of 1 in the cycle of a new event on that bit
     - the event wins, the bit stays 1
   * - REGION_r or THRESH write while ENABLE is 1
     - SLVERR, no effect
   * - carve write right after the CONTROL write that clears ENABLE
     - accepted, and performed and answered after the wait of the register rule
       (performed up to 26 ``sys_clk`` cycles after the port performs the CONTROL
       write)
   * - PHASE_L write while its request is pending
     - the register takes the new value at once, the receive side gets it with
       one more request after the acknowledge, and values written in between are
       skipped
   * - segment request and the port going offline
     - the request is abandoned, no line is delivered after ``sts_online`` falls,
       and the top issues terminators for the open packets
   * - two lines closing in one receive cycle
     - both are written, and the segments of each region keep their order
   * - segments of different ports or regions ready in one cycle
     - ports take turns in round robin, and the order between regions and ports
       is otherwise free
   * - ``rd_req`` while ``rd_ready`` is low
     - not allowed, the result is not specified
   * - reset of one domain during a register access
     - ``sys_rst_n``: SLVERR. ``axi_rst_n``: the access is dropped at the AXI side
       and completes in the port if the port saw ``reg_req`` rise. A carve write
       that is waiting is performed at the end of its wait, and the port raises no
       ``reg_ack`` for it
   * - ``reg_req`` still high when ``sys_rst_n`` ends
     - the port serves the request once more after the reset
