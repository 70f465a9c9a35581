Clock latency in the release sign-off
=====================================

Each ``spi4rx_port`` builds its own ``rx_clk`` and ``sys_clk`` trees from its pins,
and the top builds ``sys_clk`` to the band's registers and to the four partition
pins. The flat timing of the release run (release 1.0, commit cf3f1c5, ECO'd
block, func mode, slow corner) printed these clock measures::

    MEASURE func slow rx0_clk partitions: 6183 register clock pins, latency 1.369 to 2.390 ns, spread 1.021 ns
    MEASURE func slow rx3_clk partitions: 6183 register clock pins, latency 1.368 to 2.400 ns, spread 1.031 ns
    MEASURE func slow sys_clk top: 9071 register clock pins, latency 2.366 to 2.823 ns, spread 0.458 ns
    MEASURE func slow sys_clk partitions: 8952 register clock pins, latency 1.456 to 2.477 ns, spread 1.021 ns

The frozen block's flat run in the same release run gives the same lines with
6,179 pins and 1.367 ns at the low end of ``rx0_clk``. The partitions' own sign-off
runs read a clock skew of 0.177 ns and a port skew of 0.086 ns, so the 1.02 ns
spreads do not describe the partition trees.

The earlier figure of 1.43 to 1.63 ns in ``runs/capture_clock.rst`` belongs to the
trial layout with a separate capture tree, which was taken out again. The release
layout has one receive tree, and its leaves lie 1.377 to 1.536 ns from the
``rx0_clk`` port (1st to 99th percentile, slow, late derate included).

The SRAM pins in the measure
----------------------------

The measure lists every clock pin of every cell that ``all_registers`` returns for
a clock and reads the pin's latest arrival. Each partition holds four
``RM_IHPSG13_2P_256x32_c2_bm_bist``, written on ``rx_clk`` through ``A_CLK`` and
read on ``sys_clk`` through ``B_CLK``. Both clocks return the macro, so both of its
pins appear under both clocks, and each pin carries the arrival of its own clock.
The measure is meant to skip macros, but it asks for the timer's ``is_macro``
property, which comes from the Liberty cell, and the SRAM's Liberty does not mark
the cell as a macro. The counts bear this out. Of the 6,183 pins, 6,175 belong
to the receive registers of one partition and 8 to its SRAMs, and of the 8,952,
8,920 belong to the ``sys_clk`` registers of the four partitions and 32 to the
SRAMs.

The top of every receive spread is therefore the read clock of
``u_buffer.g_macro[2]`` on ``sys_clk``, and the bottom of the partitions'
``sys_clk`` spread is the write clock of ``u_buffer.g_macro[3]`` on ``rx0_clk``.
Without the SRAM pins the receive tree of a partition spans 1.369 to 1.554 ns
(0.186 ns) and ``sys_clk`` in the four partitions 2.230 to 2.477 ns (0.247 ns).
The top's own figure is unchanged.

Late and early registers
------------------------

Flat arrivals at the slow corner in func mode, with the late derate, on the
release run's netlists and extractions. The four partitions give the same
receive registers to within 2 ps.

.. list-table::
   :header-rows: 1

   * - clock, level
     - register (clock pin)
     - latency (ns)
     - reason
   * - ``rx0_clk``, listed top
     - ``u_port0/u_buffer.g_macro[2].u_store.u_macro/B_CLK``
     - 2.389
     - SRAM read clock, on ``sys_clk``, counted under the receive clock
   * - ``rx3_clk``, listed top
     - ``u_port3/u_buffer.g_macro[2].u_store.u_macro/B_CLK``
     - 2.399
     - the same
   * - ``rx0_clk``, late
     - ``u_port0/u_pack.next_q[124]``, ``next_q[123]``, ``next_q[91]``
     - 1.554
     - tree, leaf ``clkbuf_leaf_306_rx_clk`` behind 10 stages
   * - ``rx0_clk``, late
     - ``u_port0/u_status.region_status_q[6]``, ``[14]``, ``[15]``
     - 1.551
     - tree
   * - ``rx0_clk``, early
     - ``u_port0/u_lanes.g_lane[3].u_deskew.write_ptr[1]``, ``after_long``
     - 1.369
     - tree, leaf ``clkbuf_leaf_1066_rx_clk`` behind 10 stages
   * - ``rx0_clk``, early
     - ``u_port0/u_lanes.g_lane[0].u_deskew.queue[16]``, ``ahead_bits[3]``
     - 1.372
     - tree
   * - ``sys_clk``, partitions, listed bottom
     - ``u_port0/u_buffer.g_macro[3].u_store.u_macro/A_CLK``
     - 1.456
     - SRAM write clock, on ``rx0_clk``, counted under ``sys_clk``
   * - ``sys_clk``, partitions, late
     - ``u_port3/u_buffer.g_macro[2].u_store.rd_data[25]``, ``[23]``, ``[24]``
     - 2.477
     - SRAM read channel, end of the tree in ``u_port3``, whose pin the top feeds latest
   * - ``sys_clk``, partitions, early
     - ``u_port2/u_link.sys_rd_binary[19]``, ``sys_rd_gray[18]``, ``[26]``
     - 2.230
     - tree in ``u_port2``, whose pin the top feeds earliest
   * - ``sys_clk``, top, late
     - ``u_merge.g_port[0].g_slice[1].g_tail[1].line[88]``, ``line[23]``, ``line[7]``
     - 2.823, 2.808, 2.808
     - gated branch behind ``g_tail[1].u_line_gate``
   * - ``sys_clk``, top, early
     - ``u_merge.open[19]``
     - 2.365
     - tree, not gated
   * - ``sys_clk``, top, early
     - ``u_sched3.upper_mask[13]``, ``[12]``, ``u_sched3.line_data[117]``
     - 2.376
     - tree, not gated

Inside a partition every receive register sits behind 10 tree stages and every
``sys_clk`` register behind 9, so the spread comes from the stage delays alone. The
1,792 receive registers behind the partition's clock gates lie at 1.388 to
1.537 ns, inside the range of the 4,383 others. Across the four partitions the
``sys_clk`` means differ by up to 0.11 ns (2.267 ns in ``u_port2``, 2.381 ns in
``u_port3``), which is the top's tree up to the partition pins.

At the top, 7,496 of the 9,071 ``sys_clk`` registers sit behind the merge's line,
tag, move and stay gates and arrive at 2.413 to 2.823 ns, while the 1,575 others arrive at
2.365 to 2.539 ns. The gate of the latest group takes its clock from a leaf at
1.550 ns and drives six more inverter stages of its own::

    1.550 ^ clkbuf_leaf_20_sys_clk/X (sg13g2_buf_16)
    1.715 ^ u_merge.g_port[0].g_slice[1].g_tail[1].u_line_gate.u_cell/GCLK (sg13g2_slgcp_1)
    2.195 v clkbuf_3_0_0__00862_/Y (sg13g2_inv_8)
    2.653 v clkbuf_5_4__f__00862_/Y (sg13g2_inv_4)
    2.823 ^ u_merge.g_port[0].g_slice[1].g_tail[1].line[88]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

Cost
----

Hold. The ECO'd partition netlist holds 2,901 cells named by hold repair (2,202
delay cells and 699 buffers). Of these, 2,545 sit between the ``rx_sample`` inputs
and the capture flops, which pays for the depth of the receive tree (about 1.37 ns
at the capture flops) because the inputs are timed from the pin with a minimum
delay of 0. This is the known price recorded in ``runs/capture_clock.rst``, where a short
capture tree saved 38 % of the partition's delay cells but failed the port skew
limit. Another 269 sit in front of the SRAM write port (``A_DIN``, ``A_ADDR``). They pay for the macro's own hold
time (0.947 ns at the slow corner) with ``A_CLK`` about 0.1 ns behind the
``u_pack.wr_data`` flops that launch the data, so they come from the macro and not
from the spread. The top holds 4,971 such cells (1,291 delay cells, 3,680 buffers),
about 4,300 of them on the scan inputs of the merge and scheduler registers. Of
those, about 1,150 lie on paths whose capture clock is not later than the launch
clock, so the short scan path needs them anyway. About 740 lie on paths where the
capture clock is more than 0.1 ns later, and on 684 of them both registers sit
behind gates, the capture register on a branch that comes out later. Only these
can be put down to the spread, and hold is repaired at the fast corner, where the
top's spread is about half the slow one (0.223 ns).

Setup. The worst paths do not involve the extreme registers. The worst slack on
any path from or to one of the registers in the table is 0.417 ns for setup
(into ``u_port3/u_buffer.g_macro[2].u_store.rd_data[25]``) and 0.460 ns for hold
(into ``line[88]``), both at the slow corner. The release run's worst flat setup
path launches from a gated register, later than the tree's mean, and still
passes::

    u_merge.g_out[0].move_line[60]$_DFF_P_ -> seg_data[444], launch clock 2.574 ns, slack 0.079 ns

The partition's worst setup (0.199 ns, ``u_pack.burst_region_q[3]`` to
``u_pack.wr_data[102]``) launches at 1.395 ns and captures at 1.392 ns, so no skew
is involved.

No report shows a cost from the measured spreads, so no layout fix is proposed.
The measure itself overstated the receive and partition ``sys_clk`` spreads by
about 0.84 ns. The flat timing script now leaves the SRAMs out by name. Run again on
the release run's netlists and extractions (func, slow), it reads::

    MEASURE func slow rx0_clk partitions: 6171 register clock pins, latency 1.367 to 1.555 ns, spread 0.188 ns
    MEASURE func slow sys_clk partitions: 8920 register clock pins, latency 2.231 to 2.477 ns, spread 0.247 ns
    MEASURE func slow sys_clk: across both levels, latency 2.231 to 2.823 ns, spread 0.593 ns

What was run
------------

All sessions were read-only and one thread each, at the slow corner in func mode,
on the release run's sign-off netlists and extractions:

* the ECO'd partition alone from its sign-off database with its own constraints
  (worst setup 0.199 ns and hold 0.182 ns, as sign-off)
* the flat design, read as the flat timing reads it, for the arrival at every
  register clock pin and for the paths from and to the registers in the table
* a walk of the partition and top netlists for the hold cells, the source and
  sink of each chain, and the clock gate above each register

The flat session reads the worst hold as 0.182 ns, as the release run does, and
the worst setup as 0.101 ns (``sys_clk`` to ``axi_clk``) against the release run's
0.079 ns. The difference is the ``seg_data`` budget, which this timer reads from
the late arrival of its reference pin (0.250 ns on ``seg_data[444]``) where the
release run used the early one.

Not checked
-----------

* The typical and fast corners and shift mode were not traced pin by pin. The
  release run's shift lines equal the func lines, and its fast lines carry the same
  SRAM pin counts.
* The frozen block was not traced. Its latencies differ from the ECO'd block's
  by at most 2 ps.
* The count of top hold cells per skew class joins chains to clock pins by name
  and uses slow-corner arrivals, so it is an estimate, not the repair's own
  account.
* The corrected measure was run at the slow corner in func mode only.
