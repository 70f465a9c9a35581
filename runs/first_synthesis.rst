First synthesis of the partition
================================

The first synthesis of ``spi4rx_port`` at full size, with ``ENGINES = 17`` and the
first burst packing (commit 5c9a327), gave 93,647 cells and 11,056 registers, with
1,716,718 um2 of area of which the four SRAMs take 385,067 um2. The estimated
worst slack was -1.655 ns at the slow corner, on ``u_link.rx_commit_gray``.
Placement on the planned outline of 1,030 x 1,375 um stopped at once::

    [INFO GPL-0019] Utilization:                   159.607 %
    [ERROR GPL-0301] Utilization 159.607 % exceeds 100% in region top-level.

The estimate of 27,000 cells a partition was off by a factor of 3.5. The plan's
5,900 flops became 11,056: the tag store alone holds 3,200, the lane front end
3,945, the link 1,674.

Three changes followed, each recorded in its own commit:

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - area (um2, without SRAMs)
   * - first synthesis (ENGINES 17)
     - 93,647
     - 1,331,651
   * - ENGINES 4 (see the ENGINES trial record)
     - about 81,200
     - about 1,153,000
   * - burst packing in frames (c9a2f7b)
     - 63,655
     - 976,187

The remaining 0.98 mm2 still needs about 1.9 mm2 of rows at 62 %, against about
1.0 mm2 in the planned outline, so the flow places on a taller trial outline and
the die exceeds 7 mm2. The tag store (278,000 um2 with its read mux) and the link
(133,000 um2) are the next candidates. The middle row is an estimate from the lane
front end's trial syntheses added to the first total; the others were synthesized
whole.
