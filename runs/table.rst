Runs
====

Slack is setup slack at the slow corner in ns; "est." marks the synthesis estimate
with ideal clocks and wires by fan-out. Area is cell area without SRAMs. No run has
reached global routing yet, so overflow and DRC counts do not apply.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - 5c9a327
     - spi4rx_port
     - synthesis; placement stopped at 159.6 %
     - -1.655 est.
     - -1,872 est.
     - not run
     - n/a
     - n/a
     - 1,331,651
     - first_synthesis
   * - ENGINES trials
     - 1d1568c
     - lane front end
     - synthesis
     - -0.97 to -0.74 est.
     - not read
     - not run
     - n/a
     - n/a
     - 416,854 at 17, 238,566 at 4
     - r11_engines
   * - second synthesis
     - c9a2f7b
     - spi4rx_port
     - synthesis
     - -1.61 est.
     - -1,182 est.
     - not run
     - n/a
     - n/a
     - 976,187
     - first_synthesis
   * - trial outline
     - f1ef028
     - spi4rx_port
     - placement
     - -0.91
     - -569.12
     - -0.69 before the tree
     - n/a
     - n/a
     - 1,201,306
     - partition_timing
   * - long paths fixed
     - f762581
     - spi4rx_port
     - placement
     - -0.16
     - -0.62
     - not read
     - n/a
     - n/a
     - 1,303,599
     - partition_timing
   * - clean CI build
     - f8372fe
     - spi4rx_port
     - placement
     - -0.16
     - -0.62
     - not read
     - n/a
     - n/a
     - not read
     - ci_first
   * - clean CI build
     - f8372fe
     - spi4rx
     - placement
     - -1.27
     - -49.2
     - not read
     - n/a
     - n/a
     - not read
     - ci_first
   * - deskew margin trial
     - 8911cbd
     - spi4rx
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r1_queue_margin
   * - second clean CI build
     - 11144ec
     - spi4rx_port
     - placement
     - -0.03
     - -0.03
     - -0.63 before the tree
     - n/a
     - n/a
     - 1,302,672
     - ci_second
   * - second clean CI build
     - 11144ec
     - spi4rx
     - placement
     - -0.34
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - ci_second
   * - mutant draws
     - 766913f
     - both
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants
