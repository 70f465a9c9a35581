Outline at 2.6:1
================

The die was 4,250.40 x 2,857.68 um (1.49:1), because the partitions had grown in
height to hold the design as built, while the requirements ask for about 2.6:1. Both
levels were derived again from the netlist (plan, floorplan section), keeping the
height of the band, which the read buses need.

.. list-table::
   :header-rows: 1

   * - item
     - before (layout of 546d354)
     - after (layout of ce358dd)
   * - partition
     - 1,030.08 x 2,426.76 um
     - 1,402.56 x 1,791.72 um
   * - die
     - 4,250.40 x 2,857.68 um, 12.15 mm2, 1.49:1
     - 5,740.80 x 2,218.86 um, 12.74 mm2, 2.59:1
   * - partition utilization at the start of placement
     - 62.4 %
     - 61.9 %
   * - top utilization at the start of placement (band and strip rows)
     - 43.3 %
     - 32.4 %
   * - partition, flow's routed check (setup, hold)
     - not recorded
     - +0.12 ns, +0.11 ns
   * - partition, sign-off ``slack`` (setup, hold)
     - +0.056 ns, +0.110 ns
     - +0.158 ns, +0.111 ns
   * - top, sign-off ``slack`` (setup, hold)
     - +0.137 ns, +0.074 ns
     - +0.101 ns, +0.088 ns
   * - flat timing, setup slow and hold fast (func)
     - -0.98 ns, +0.068 ns
     - +0.085 ns, +0.086 ns
   * - router violations, partition and top
     - 0, 0
     - 0, 0
   * - wire length, partition and top
     - 5.54 m, not recorded
     - 5.23 m, 5.02 m

The partition keeps its SRAM stack at the centre of the north edge and its 17 lane
slices at 60 um in the south. The wider outline gives strips of 345 um beside the
stack instead of 160 um. The top's placement no longer misses setup on the south
inputs (-0.77 ns before, +0.09 ns now), because those ports count from the
``rxN_clk`` pin at both levels. Flat timing passes for the same reason.

The sign-off figures after are from ``signoff run --only slack,electrical`` at each
level (``port_quick``, ``top_quick``) and flat timing on those extractions. They are
not whole runs.

Metal5 in the partition grid
----------------------------

The partition's core grid had Metal1 rails and TopMetal1 straps, with Metal5 only
over the SRAMs. Metal5 straps at the pitch of the TopMetal1 straps, centred on a
rail, stopped the grid generator (PDN-0179, unable to repair channels): a strap
over a rail of the other net blocks that rail's via stack up to TopMetal1. Centred
halfway between two rails, the straps pass and the grid builds without a warning.

Port buffers
------------

Two register-bus inputs lost their port buffers in the routed stage. At placement
the setup repair had already replaced both with rebuffering cells, and the repair
on global routes then removed those. Holding the buffers alone was not enough: hold
repair then put delay cells between 13 south pins and their buffers. The buffers
and the short nets from the pins to them are now held against every repair, and
sign-off's ``electrical`` check passes at the partition (its pending row is gone).

After the area changes
----------------------

The frozen RTL (69f437d) places 1.069 mm2 of partition cells at the start of
placement, so the outline was derived again: partitions of 1,307.52 x 1,632.96 um
(62.0 %) and a die of 5,360.64 x 2,060.10 um (11.04 mm2, 2.60:1). Layout of 191619d,
the flow's own figures on extracted wires:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - router violations
     - wire length
   * - partition
     - +0.14 ns
     - +0.09 ns
     - 0
     - 4.22 m
   * - top
     - -0.17 ns
     - +0.10 ns
     - 0
     - 4.92 m

The first partition run missed setup by 0.35 ns on the read requests
(``rd_region`` to ``u_read.issue_addr``), whose decode grew with the read side's own
sop flags. The routed top left at least 0.52 ns on the same paths, which leave the
schedulers' registers right above the partitions, so their budget outside the
partition went from 30 % to 25 % of the period.

The top misses setup in two places. The partitions' ``scan_out`` ports cross up to
4.6 mm to the west scan pins in functional mode with 20 % of the period outside
(-0.17 ns), and a few ``seg_data`` outputs miss by 0.09 ns behind
``u_merge.ready_q``, the one register that selects all 533 north outputs, whose
branch of the tree arrives 0.2 ns after the mean. Both are listed in
``signoff/pending``.

A try that fixed each north output's registers and select gates in rows under its
pin before placement (533 outputs in 6 rows) met the outputs at placement (+0.25 ns
against -0.19 ns), but the top's global route then failed (GRT-0116): 204 nets had
to cross 186 tracks along the south strip under ``u_port2`` and ``u_port3``, and the
router gave up its non-default rules on 1,001 nets. The change was taken back; the
cause of the overflow in the strip was not found.
