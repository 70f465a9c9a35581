Second clean CI build
=====================

Three changes since the first clean build: the SRAM read registers are fixed next to
their read data pins before placement, both outlines are sized to the cells after
the scan swap at 62 % and 68 %, and ``seg_ready`` reaches a single flop at the north
edge. ``make ci`` on a fresh clone of commit 11144ec passed every step in 9 min 40 s.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - first build (f8372fe)
     - second build (11144ec)
   * - spi4rx_port
     - setup WNS / TNS (ns)
     - -0.16 / -0.62
     - -0.03 / -0.03
   * - spi4rx_port
     - worst read data path from B_DOUT (ns)
     - 0.00 to -0.44, registers up to 1 mm away
     - +0.38, registers within 12 um
   * - spi4rx_port
     - utilization (floorplan check)
     - 66.6 %
     - 62.5 %
   * - spi4rx
     - setup WNS (ns)
     - -1.27, from ``seg_ready``
     - -0.34, at the merge's output registers
   * - spi4rx
     - utilization (floorplan check)
     - 70.9 %
     - 72.2 %

The partition's last failing path is ``rd_region[2]`` to ``u_read.issue_addr[7]``,
an input with 40 % of the period outside. The top's are the ``seg_data`` outputs
and ``u_merge.g_out[*].stay_line``. Fixing the registers that feed the SRAM write
ports as well was tried and dropped: at the pins they missed hold by about 0.67 ns,
since the SRAM needs about 1 ns of hold at the slow corner, and the partition's WNS
fell to -0.36 ns. The top's utilization rose with the two segment registers that
registering ``seg_ready`` needs, and is above 68 %. Hold before the clock tree is
-0.63 ns at an SRAM write data pin; the tree's hold repair has not run in CI.
