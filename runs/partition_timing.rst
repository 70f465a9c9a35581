Partition timing at placement
=============================

Placed on its trial outline at the slow corner, with scan flops, clock gates, 5 %
OCV, 0.19 ns uncertainty and ideal clocks, the partition missed 6.43 ns by 0.91 ns
(commit f1ef028)::

    u_regs.region_size_m1[89]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    5.87    6.78   -0.91 (VIOLATED)
    u_pack.line_wr_addr[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.86    6.37   -0.51 (VIOLATED)

The register bank decoded the register bus straight from the partition's inputs,
which keep 60 % of the period outside, so the decode and the 16 region tables sat
in 2.6 ns. Burst packing worked each region's next line address and fill check
from the synchronized read count in the same cycle as the line start. The
engines' peak search chained three 11-bit comparisons.

The fixes (commit f762581): the register bus is registered at the partition edge,
the peak search runs in three register stages, the link keeps binary copies of its
Gray counters, and burst packing works its next addresses and fill limits from
registered state.

.. list-table::
   :header-rows: 1

   * - group
     - before (ns)
     - after (ns)
   * - rx_clk worst slack
     - -0.51
     - +0.15
   * - sys_clk worst slack
     - -0.91
     - -0.16
   * - total negative slack
     - -569.12
     - -0.62

Area rose from 1,586,373 to 1,688,666 um2 and registers from 9,294 to 10,005. The
synthesis estimate still shows -0.93 ns on ``u_pack.room_q`` through the read
count's Gray decode, which placement repairs. The SRAM read registers were placed
up to 1 mm from their macros, which placement alone does not prevent.
