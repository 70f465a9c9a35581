=================
Integration notes
=================

``spi4rx`` goes to the chip top as one hard block of 4,975.68 x 1,969.38 um
(``flow/spi4rx/compact.tcl``, COMPACT OUTLINE). Four copies of the partition
``spi4rx_port`` (1,221.12 x 1,632.96 um each) stand in a row along the south edge,
port 0 at the west, and the top band of 309.96 um under the north edge merges their
buffers onto the segment bus. The hand-off of release 1.8 is the compact layout of the
1.8 tree, with its seven RTL patch sets in the partition from synthesis on. The block
of release 1.7 is written by ``make handoff`` at commit 2aea66d, that of release 1.6
at commit a71f58b, that of release 1.5
at commit aa007bd, that of release 1.4
at commit 1e742da, that of release 1.3 at commit 2f813e7, and that of release 1.2
(the compact layout of the 1.1 RTL) at commit 7efa2f1. ``make handoff
HANDOFF_RELEASE=1.1`` writes the block of release 1.1
(5,360.64 x 2,060.10 um, the routed top of release 1.0 with the partitions of both
ECOs), and ``HANDOFF_RELEASE=1.0`` that of release 1.0. Every release keeps each pin's edge, order
and layer; the compact block spreads the pins over its edges as the table gives.

Pins
====

Every signal pin lies on the die edge. The counts and layers below are read from
the abstract of the hand-off (``block/spi4rx.lef``), the order from
``flow/spi4rx/floorplan.tcl`` (SOUTH PINS, NORTH PINS, WEST PINS).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - south (2,212 pins)
     - ``rxN_sample[543:0]``, ``rxN_stat[7:0]`` and ``rxN_clk`` for N = 0 to 3
     - Metal2
     - each pin straight under the partition pin that it feeds, so port N's pins lie
       under ``u_portN`` in lane order 0 to 7, 16, 8 to 15 from west to east, with
       ``rxN_stat`` and ``rxN_clk`` in the middle of lane 16
   * - north (534 pins)
     - ``seg_data[511:0]``, ``seg_valid``, ``seg_ready``, ``seg_port``,
       ``seg_channel``, ``seg_sop``, ``seg_eop``, ``seg_bytes``, ``seg_err``
     - Metal2
     - evenly from x = 15.36 to 4,960.32 um over the whole edge, lines 0 and 1 of
       ``seg_data`` (bits 511 to 256) at the west, then the segment control, then
       lines 2 and 3 (release 1.1: from x = 1,362.72 to 3,997.92 um)
   * - west (180 pins)
     - ``sys_clk``, ``axi_clk``, ``sys_rst_n``, ``axi_rst_n``, ``rx0_rst_n`` to
       ``rx3_rst_n``, every ``axi_`` port, ``scan_en``, ``scan_mode``,
       ``scan_in[31:0]``, ``scan_out[31:0]``
     - Metal3
     - evenly from y = 1,663.20 to 1,963.38 um beside the top band, in that order
       from south to north (release 1.1: to 2,054.10 um)
   * - east
     - none
     -
     -

The abstract blocks every layer from Metal1 to TopMetal2 over the whole block, so
the chip top routes nothing across it. Its signal pins carry antenna areas.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - relation
     - uncertainty, setup / hold
   * - ``sys_clk``
     - 6.43 ns (155.52 MHz)
     - 40 ns
     - reference of the read side and the top band
     - 0.19 / 0.05 ns
   * - ``axi_clk``
     - 12.86 ns (77.76 MHz)
     - 40 ns
     - half the rate of ``sys_clk`` from the same source, rising edges aligned,
       timed with it as one domain
     - 0.39 / 0.05 ns
   * - ``rx0_clk`` to ``rx3_clk``
     - 6.43 ns
     - 40 ns
     - forwarded with port N's data, asynchronous to each other and to ``sys_clk``
     - 0.19 / 0.05 ns

Periods and relations are those of the plan (Clocks and modes), uncertainties and
the derates of 0.95 early and 1.05 late on cells and wires come from
``constraints/spi4rx.common.sdc`` (CLOCKS, OCV). Crossings between a receive clock
and ``sys_clk`` are two-flop synchronizers or data held still behind one, and stay
inside the partitions. The top has no register on a receive clock.

Port budgets
============

Block
-----

The budgets below are the external share of the period at the block's pins
(``constraints/spi4rx.func.sdc``, PORT BUDGETS). Every input is driven as by
``sg13g2_buf_4`` and every output sees 20 fF (``constraints/spi4rx.common.sdc``,
PORT DRIVERS AND LOADS). All minimum delays are 0 ns, so an input may change at the
clock edge itself.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget outside
     - share of period
     - counted from
   * - ``rxN_sample`` in, ``rxN_stat`` out
     - ``rxN_clk``
     - 2.25 ns
     - 35.0 %
     - the edge at the ``rxN_clk`` pin
   * - ``seg_ready`` in, every ``seg_`` output
     - ``sys_clk``
     - 3.2 ns
     - 49.8 %
     - the mean clock arrival at the block's registers
   * - ``axi_`` inputs and outputs
     - ``axi_clk``
     - 5.8 ns
     - 45.1 %
     - the mean clock arrival
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 1.286 ns (2.572 ns on ``axi_clk``)
     - 20 %
     - the mean clock arrival

The south ports count from the clock pin because the receive clock arrives with the
data and no register of the top runs on it. The scan ports carry no data in func,
and the 20 % leaves the rest of the period to the wire, since the partitions'
chains start up to 3.3 mm from the west edge. In shift every port has 10.0 ns
outside at 40 ns (``constraints/spi4rx.shift.sdc``). The written constraint files
of the hand-off name the register whose clock arrival stands for the mean
(``-reference_pin``), as measured on this layout's slow extraction.

Partition
---------

One constraint set serves all four placements of the partition
(``constraints/spi4rx_port.func.sdc``, PORT BUDGETS). The south ports are the only
ones that the block shares with the outside. There the partition's outside is the
block's outside plus the top's wire across the south strip. Every other partition
port meets a register of the top band, so its period is split between the band's
side and the partition's by the distance that each side covers.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget outside
     - share of period
     - reason
   * - ``rx_sample`` in, ``rx_stat`` out
     - ``rx_clk``
     - 2.50 ns
     - 38.9 %
     - the block's 2.25 ns and 0.25 ns for the top's wire from the edge to the
       partition, which stands 26.46 um above it (``flow/spi4rx/setup.tcl``,
       PARTITIONS), counted from the ``rx_clk`` pin so that hold delay on the inputs
       pays for the partition's own clock latency
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_strb`` in,
       ``reg_ack``, ``reg_slverr``, ``reg_rdata`` out
     - ``sys_clk``
     - 3.858 ns
     - 60 %
     - flop to flop with ``axi_front`` at the west end of the band, about 4 mm from
       ``u_port3`` (x = 4,018.08 um, ``flow/spi4rx/setup.tcl``, PARTITIONS)
   * - ``rd_ready``, ``rd_valid``, ``rd_data``, ``rd_first``, ``rd_last``,
       ``rd_bytes``, ``rd_sop``, ``rd_eop``, ``rd_err``, ``rd_channel`` and every
       ``sts_`` output
     - ``sys_clk``
     - 2.572 ns
     - 40 %
     - flop to flop with the read scheduler and the boundary registers just above
       the partition
   * - ``rd_req``, ``rd_region`` in
     - ``sys_clk``
     - 1.608 ns
     - 25 %
     - launched by the scheduler's own registers just above, and decoded inside
       before the issue register. At 30 % the routed top left 0.52 ns on these
       paths and the partition missed by 0.35 ns
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``rx_clk``
     - 3.858 ns
     - 60 %
     - the top's wire from the west edge, on the chain's own clock
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``sys_clk``
     - 3.858 ns
     - 60 %
     - as for the other chains

In shift every partition port has 10.0 ns outside at 40 ns
(``constraints/spi4rx_port.shift.sdc``). The partition bounds its crossings between
``rx_clk`` and ``sys_clk`` to one period of the destination, without a hold check.

Resets
======

Every reset pin is asynchronous, active low and feeds only the first stage of a
reset synchronizer: ``sys_rst_n`` and ``axi_rst_n`` in the top, ``rx0_rst_n`` to
``rx3_rst_n`` inside their partitions. The partitions take the system reset from the
top's synchronizer through one flop each, three ``sys_clk`` edges after the top's
own logic. The constraints bound the
wire to one period of the domain and check no hold
(``constraints/spi4rx.common.sdc``, RESETS).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - bound on the wire
   * - ``sys_rst_n``
     - 8 ``sys_clk`` cycles
     - 6.43 ns
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - 12.86 ns
   * - ``rx0_rst_n`` to ``rx3_rst_n``
     - 8 cycles of ``rxN_clk`` while it runs
     - 6.43 ns

The plan counts 4 cycles for a reset to take effect and specifies 8 for every reset
(Resets). A receive reset has no effect while its clock is stopped. A system reset
leaves packets open on the segment bus without a terminator, so the consumer of
``seg_`` must be reset by ``sys_rst_n`` together with the block. An AXI ready raised
before a system reset takes effect can still be high at the first ``axi_clk`` edge at
which it is in effect, and a transfer taken there ends with SLVERR (interface,
AXI4-Lite), so the AXI master should hold its requests while it drives
``sys_rst_n`` low.

Scan
====

The block has 32 scan chains, and no chain mixes clocks
(``constraints/spi4rx.common.sdc``, SCAN CHAINS).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - where
   * - 6N to 6N + 4
     - ``rxN_clk``
     - partition N
   * - 6N + 5
     - ``sys_clk``
     - partition N
   * - 24 to 30
     - ``sys_clk``
     - top band
   * - 31
     - ``axi_clk``
     - top band

In shift ``scan_en`` and ``scan_mode`` are high and every clock runs at 40 ns. In
func both are low, and every ``scan_out`` reads 0, because the last flop of each
chain reaches its pin through an AND with ``scan_en``.

Power
=====

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its models are
written at the corners of ``flow/common.tcl``: slow at 1.08 V and 125 C, typical at
1.20 V and 25 C, fast at 1.32 V and -40 C (the SRAMs' fast view at -55 C).

The top's grid (``flow/spi4rx/floorplan.tcl``, POWER GRID, with the widths of
``flow/spi4rx/setup.tcl``, POWER) has Metal1 rails of 0.44 um along the rows,
TopMetal1 straps of 2.2 um from south to north and TopMetal2 straps of 5.0 um from
west to east, both at a pitch of 75.6 um. The TopMetal2 straps run to the block's
edge and are its supply pins. The abstract has 28 straps of each net across the
whole width. Signals use Metal2 to TopMetal1, and TopMetal2 carries power only.

Each partition's supply pins are its TopMetal1 straps (2.2 um at 75.6 um), which the
top's TopMetal2 straps join where they cross them. Inside, Metal1 rails meet the
TopMetal1 straps, Metal5 straps run across them halfway between two rails, and a
finer set of Metal5 straps (2.2 um at 20 um) crosses each SRAM to reach its Metal4
supply pins (``flow/spi4rx_port/floorplan.tcl``, POWER GRID). The partition routes
signals on Metal1 to Metal5.

The static IR-drop limit of 3 % is shared as 2.0 % in the partition and 1.0 % in the
top, because the drops add (plan, Floorplan, Top), so the 3 % holds from the
block's supply pins to every cell. For the measured drops see the README's status
table.

What the chip top provides
==========================

* ``sys_clk`` and ``axi_clk`` from one source, ``axi_clk`` at half the rate with
  rising edges aligned at the pins. The block times them as one domain, so their skew
  at the pins must stay inside the block's hold uncertainty (Clocks).
* Each ``rxN_clk`` with its port's samples, held to the south budgets above.
* Input drivers no weaker and output loads no heavier than the budgets assume.
* Every external path within the budgets above, in both modes.
* Resets of at least the lengths above, and the segment consumer reset by
  ``sys_rst_n``.
* ``scan_en`` and ``scan_mode`` low in normal operation.
* ``VDD`` and ``VSS`` on the TopMetal2 straps at the west and east edges, with a
  grid whose own drop comes on top of the block's limit. Nothing is routed over the
  block.

Hand-off files
==============

``make handoff`` copies every file into ``build/handoff`` and writes ``MANIFEST``,
one line per file with its sha256 and size in bytes. It stops with an error, before
anything is copied, when a source is missing or empty, and ends with
``make check-handoff``. The check takes the ports from the routed netlist and fails
when a port is missing from the abstract or the slow model, when a corner's model
is missing, or when a constraint file sources another file. ``make test-handoff``
shows it failing on a copy of the top's views with ``seg_data[100]`` taken out of
the slow model, ``scan_in[7]`` out of the abstract, no fast model and a constraint
file that sources the original.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``block/spi4rx.gds``
     - the routed top merged with the ECO'd partition's GDS
     - ``make eco-top``
   * - ``block/spi4rx.lef``
     - the block's abstract
     - ``make handoff-views``
   * - ``block/spi4rx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the block's timing model at each corner
     - ``make handoff-views``
   * - ``block/spi4rx_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the top's own nets at each corner
     - ``make handoff-views``
   * - ``block/spi4rx.func.sdc``, ``block/spi4rx.shift.sdc``
     - the block's constraints in each mode
     - ``make handoff-views``
   * - ``block/spi4rx.v``
     - the routed top netlist, partitions as cells
     - ``make route``
   * - ``partition/spi4rx_port.gds``
     - the ECO'd partition
     - ``make eco``
   * - ``partition/spi4rx_port.lef``, ``_slow.lib``, ``_typ.lib``, ``_fast.lib``,
       ``_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the ECO'd partition's abstract, models and parasitics
     - ``make eco``
   * - ``partition/spi4rx_port.v``
     - the ECO'd partition's netlist
     - ``make eco-layout``
   * - ``partition/spi4rx_port.func.sdc``, ``partition/spi4rx_port.shift.sdc``
     - the partition's constraints in each mode
     - ``make handoff-views``
   * - ``eco/eco.odb``, ``eco/eco.def``
     - the ECO database of the 1.1 partition
     - ``make eco2-layout``
   * - ``eco/starved_rtl.patch``, ``eco/starved_bench.patch``, ``eco/markers_rtl.patch``,
       ``eco/markers_bench.patch``
     - the RTL and bench patches of both ECOs
     - committed in ``eco/``

Each view is written in a session of its own with one corner's libraries loaded,
because with several loaded the fast model takes the slow clock-to-output and hides
hold misses at the chip top. The top's models time the partitions by the ECO's
views. They are written from a copy of the func constraints without
``set_driving_cell``, since the chip top drives the pins through its own cells,
and with ``scan_en`` and the partitions' ``scan_out`` pins left free, so that the
models keep the arcs of the scan ports. The constraint files are written by the
timer from the constraints as read in each mode, with every variable and procedure
resolved, and source nothing. The SPEF files hold the flow's extraction with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
(``flow/common.tcl``, WIRES), so their ``*C_UNIT`` line carries the scale.

Runs
====

Release 1.8: ``make handoff THREADS=4`` ran in a clone of f125404 with the layouts of
the release run of f125404 (``runs/release_1_8.rst``), built from the same commit. It
wrote 38 files and the MANIFEST (1.3 GB), the compact block of 1.8 and the partition
with its routed database and the seven patch sets, and its check passed at both
levels.

Release 1.7: ``make handoff THREADS=4`` ran in the clone of the release run of
2eb3210 (``runs/release_1_7.rst``) after ``make signoff``. It wrote 36 files and the
MANIFEST (1.4 GB), the compact block of 1.7 and the partition with its routed
database and the six patch sets, and its check passed at both levels.

Release 1.6: ``make handoff THREADS=4`` ran in a clone of a71f58b with the build folders
of the release run of 740abd9 (``runs/release_1_6.rst``). It wrote 34 files and the
MANIFEST (1.3 GB), the compact block of 1.6 and the partition with its routed
database and the five patch sets, and its check passed at both levels.

Release 1.5: ``make handoff THREADS=4`` ran in the fresh clone of the release run of
aa007bd (``runs/release_1_5.rst``) after ``make signoff``. It wrote 32 files and the
MANIFEST (1.3 GB), the compact block of 1.5 and the partition with its routed
database and the four patch sets, and its check passed at both levels.

Release 1.4: ``make handoff THREADS=4`` ran in the fresh clone of the release run of
8fbcfd5 (``runs/release_1_4.rst``) after ``make signoff``. It wrote 30 files and the
MANIFEST (1.3 GB), the compact block with the top of 1.4 and the partition with its
routed database and the three patch sets, and its check passed at both levels.

Release 1.2: ``make handoff THREADS=4`` ran in the fresh clone of the release run of
4fe7efb (``runs/release_1_2.rst``) after ``make signoff`` had built and signed the
compact layouts there. It wrote 28 files and the MANIFEST (1.2 GB), the compact block
and the partition with its routed database and all four patches, and its check passed
at both levels, in 53 s.

Release 1.1: ``make handoff THREADS=4`` ran in the clean clone of the release run of
cbdcbb0 (``runs/release_1_1.rst``), beside its sign-off runs, after the 1.1 layouts
had been built there. It wrote 28 files and the MANIFEST (1.3 GB), the block with the
1.1 partitions and both patch sets, and its check passed at both levels (2,926 ports
of the block, 822 of the partition), in 53 s.

Release 1.0: the hand-off was built with ``make handoff THREADS=4`` in the clean clone of the
release commit cf3f1c5, right after ``make signoff`` had built and signed the layouts
there (``runs/release.rst``), so no layout step ran again.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make handoff``
     - 26 files and the MANIFEST, 1.31 GB, the check passes at both levels (2,926
       ports of the block, 822 of the partition)
     - 54 s
   * - in it, the top's views at slow, typical and fast, one corner a session
     - models of 10.1 to 10.2 MB, SPEF of 104.0 MB each, abstract of 1.4 MB
     - under a minute together
   * - the GDS merge, in ``make signoff`` before it
     - ``block/spi4rx.gds`` of 190.0 MB, 320 cells
     - about 20 s
   * - ``make test-handoff``
     - the check fails with each of its four lines on the bad copy
     - 3 s

The clock-to-output of ``seg_valid`` in the three models reads 3.75, 2.41 and 1.65 ns
at the smallest slew and load (the first entry of each rise table), and the logs
show one corner's Liberty in each session.

Not run for this hand-off: DRC and LVS of ``block/spi4rx.gds`` as a file of its own,
and an equivalence check of the top netlist with the ECO'd partition. The same
layouts passed the sign-off command's DRC (main rules) and LVS in the release run of
``spi4rx_eco``, on the GDS that ``block/spi4rx.gds`` copies; the kit's extra DRC
rules did not run on the whole top (README, open items). For the sign-off figures
see the README's status table.
