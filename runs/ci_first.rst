First clean CI build
====================

``make ci`` ran on a clean build folder from a copy of the tree at commit f8372fe and
passed every step in 9 min 35 s: model tests, the sign-off lock, design and bench
checks at both levels, synthesis, floorplan, placement and views, the early
sign-off runs (SIGNOFF PARTIAL at both levels, with lock, sdc, constrained and
exceptions passing), the floorplan and placed-design checks with their bad cases,
and equivalence of both netlists with the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - utilization
   * - spi4rx_port
     - -0.16
     - -0.62
     - 66.6 %
   * - spi4rx
     - -1.27
     - -49.2
     - 70.9 %

The partition's trial outline was sized for an earlier netlist, so it now reads
66.6 % against 62 %. The top's worst paths start at ``seg_ready``, which fans out
unregistered across the 4.2 mm band to the read schedulers' credit counters after
3.2 ns of the period is spent outside::

    seg_ready -> u_sched*.credit_tail   -1.18 to -1.27

A trial of the clock tree (not part of CI) built the partition's trees with 114 ps of
skew on rx_clk and 44 ps on sys_clk and 462 hold buffers (WNS -1.21 ns after the
tree, before repair). The top's sys_clk tree came out with 4.0 ns of skew over 54
levels, because the partition's views were written from the placement without a
tree, so the top balanced against the wrong latency. Views from the partition's
clock stage are needed before the top's tree is judged.
