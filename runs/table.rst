Runs
====

Slack is setup slack at the slow corner in ns; "est." marks the synthesis estimate
with ideal clocks and wires by fan-out. Routed figures are the flow's own, on
extracted wires at the slow corner; the sign-off runs' figures are in the README.
Area is the placer's design area: cell area without SRAMs up to placement, and with
the SRAMs or partitions from routing on. Overflow is global routing's, DRC the
detailed router's violation count.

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
   * - first partition route
     - 1028192
     - spi4rx_port
     - detailed routing
     - -0.17
     - -3.73
     - not read
     - 150 tracks
     - 0
     - 1,738,798
     - partition_route
   * - read requests at 30 %
     - 213fdcd
     - spi4rx_port
     - detailed routing
     - -0.06
     - -0.23
     - not read
     - about 90 tracks
     - 0
     - 1,756,766
     - partition_route
   * - receive ports timed from the pin
     - b7021df
     - spi4rx_port
     - detailed routing
     - -0.10
     - -0.24
     - met at slow
     - about 90 tracks
     - 0
     - 1,786,253
     - partition_route
   * - top routes A to G
     - 1028192 to ddbae3a
     - spi4rx
     - global or detailed routing failed
     - n/a
     - n/a
     - n/a
     - up to 2.2 million tracks
     - up to 50,587
     - n/a
     - top_route
   * - top route H, band of 400 um
     - ddbae3a
     - spi4rx
     - detailed routing
     - +0.34
     - 0
     - not read
     - none over free tracks
     - 0
     - 10,865,719
     - top_route
   * - scan outputs and south ports buffered
     - 641d09b
     - spi4rx_port
     - detailed routing
     - -0.16
     - -0.68
     - met at slow
     - about 90 tracks
     - 0
     - 1,798,228
     - partition_route
   * - scan outputs and south ports buffered
     - 641d09b
     - spi4rx
     - detailed routing
     - +0.20
     - 0
     - met at slow
     - none over free tracks
     - 0
     - 10,892,796
     - top_route
   * - bench at twelve runs
     - b27c929
     - both
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants
   * - partition sign-off, recorded
     - 641d09b layout, 564b99e configuration
     - spi4rx_port
     - whole sign-off, SIGNOFF OPEN
     - -0.078
     - -0.105
     - +0.017 at the fast corner
     - n/a
     - 0 (router, DRC)
     - 1,413,162 cells
     - signoff_first
   * - flat timing
     - 641d09b
     - both
     - flat STA on the sign-off extractions
     - -0.356
     - not read
     - -0.135 at the fast corner
     - n/a
     - n/a
     - n/a
     - signoff_first
   * - top sign-off, recorded
     - 641d09b layout, bdaec5d configuration
     - spi4rx
     - whole sign-off, SIGNOFF OPEN
     - -0.009
     - -0.009
     - -0.085 at the fast corner
     - n/a
     - 0 (router, main DRC rules)
     - 893,768 cells of the top
     - signoff_first
   * - library and wires matched to sign-off
     - 440ca66 (flow uncommitted)
     - spi4rx_port
     - detailed route
     - -0.36
     - -64.4
     - not read
     - 0
     - 0
     - 1,811,221
     - timing_correlation
   * - channel lookup in the decode stage
     - d2a2903
     - spi4rx_port
     - detailed route
     - -0.47
     - -1.8
     - +0.05
     - 0
     - 0
     - n/a
     - timing_correlation
   * - ECO on extracted wires
     - 546d354
     - spi4rx_port
     - ECO
     - +0.05
     - 0
     - +0.11
     - 0
     - 0
     - n/a
     - timing_correlation
   * - ECO on extracted wires
     - 546d354
     - spi4rx
     - ECO
     - +0.05
     - 0
     - +0.07
     - 0
     - 0
     - n/a
     - timing_correlation
   * - partition sign-off, recorded
     - 546d354 layout, 13144cd configuration
     - spi4rx_port
     - whole sign-off, SIGNOFF OPEN
     - +0.056
     - 0
     - +0.110 at the fast corner
     - n/a
     - 0 (router, DRC)
     - 1,396,600 cells
     - timing_correlation
   * - flat timing
     - 546d354 layout
     - both
     - flat STA on the sign-off extractions
     - -0.985
     - not read
     - +0.068 at the fast corner
     - n/a
     - n/a
     - n/a
     - timing_correlation
   * - top sign-off, recorded
     - 546d354 layout, 5b5894c configuration
     - spi4rx
     - whole sign-off, SIGNOFF OPEN
     - +0.137
     - 0
     - +0.074
     - n/a
     - 0 (router, main DRC rules)
     - 902,970 cells of the top
     - timing_correlation
   * - partition, outline 2.6:1
     - ce358dd
     - spi4rx_port
     - ECO stage; sign-off slack and electrical
     - +0.12 (flow), +0.158 (sign-off)
     - 0
     - +0.11 (flow), +0.111 (sign-off)
     - 0 after repair
     - 0
     - 1,766,135 with SRAMs
     - outline_aspect
   * - top, outline 2.6:1
     - ce358dd
     - spi4rx
     - ECO stage; sign-off slack and electrical
     - +0.11 (flow), +0.101 (sign-off)
     - 0
     - +0.09 (flow), +0.088 (sign-off)
     - 0 after repair
     - 0
     - 10,965,673 with partitions
     - outline_aspect
   * - flat timing, outline 2.6:1
     - ce358dd layout
     - both
     - flat STA on the sign-off extractions
     - +0.085
     - 0
     - +0.086 at the fast corner
     - n/a
     - n/a
     - n/a
     - outline_aspect
   * - partition, capture clock trial
     - b0744ae (flow change before commit)
     - spi4rx_port
     - ECO stage
     - +0.16 (flow)
     - 0
     - +0.10 (flow)
     - n/a
     - 0
     - 1,754,385 with SRAMs
     - capture_clock
   * - partition, read-ahead and capture clock
     - b0744ae
     - spi4rx_port
     - ECO stage
     - -0.01 (flow)
     - -0.01 (flow)
     - +0.11 (flow)
     - 0 after repair
     - 0
     - 1,745,513 with SRAMs
     - outline_aspect
   * - top, north pins over the merge
     - 87a85df
     - spi4rx
     - whole sign-off, stopped after electrical failed on scan_out nets
     - +0.088 (flow)
     - 0
     - +0.093 (flow)
     - 0 after repair
     - 0
     - 9,440,211 with partitions
     - top_setup
   * - final partition, make signoff on a fresh clone
     - 850d8f3
     - spi4rx_port
     - whole sign-off, SIGNOFF PASS
     - +0.199
     - 0
     - +0.083
     - n/a
     - 0
     - 1,166,104 of cells
     - signoff_final
   * - starved-window ECO, make signoff on a fresh clone
     - 850d8f3 and the patches in eco/
     - spi4rx_port_eco
     - whole sign-off, SIGNOFF PASS
     - +0.199
     - 0
     - +0.083
     - n/a
     - 0
     - 1,172,456 of cells
     - late_change_eco, signoff_final
   * - final top, whole sign-off after make signoff's partitions
     - 775a79a
     - spi4rx, spi4rx_eco
     - whole sign-off, OPEN (spi4rx) and FAIL (spi4rx_eco) on die area alone
     - +0.096
     - 0
     - +0.074
     - n/a
     - 0
     - 901,830 of top cells
     - signoff_final
   * - flat timing of the final block
     - 775a79a
     - both, frozen and ECO'd
     - flat STA on the sign-off extractions
     - +0.079
     - 0
     - +0.056 at the fast corner
     - n/a
     - n/a
     - n/a
     - signoff_final
   * - seed sweep of the benches, frozen and patched trees, seeds 1 to 24
     - 89a60db
     - RTL, both levels' benches
     - simulation; 2,496 runs, 2,404 passed (review rows F6 to F10)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - seed_sweep
   * - release: make signoff with the release bars on a clean clone
     - cf3f1c5
     - both, frozen and ECO'd
     - whole sign-off; partitions PASS, tops FAIL on die area alone
     - +0.096 (top), +0.199 (partition)
     - 0
     - +0.074 (top), +0.083 (partition)
     - n/a
     - 0
     - 901,833 of top cells, 1,166,104 a partition
     - release
   * - extra DRC rules on the whole top
     - cf3f1c5
     - spi4rx
     - DRC, no verdict: two of six rule groups unfinished after 2 h 5 min; one M4.d marker from the command's copy of the GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 marker (M4.d), pending with tool: reason
     - n/a
     - top_drc
   * - first marker rule as a trial ECO (full fresh and spread compare in every lane)
     - a3705ec
     - spi4rx_port
     - ECO on the released database, stopped on its slack check
     - -7.137 through the new cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - marker_eco
   * - marker-set ECO on the released ECO database
     - 3c843ab
     - spi4rx_port
     - route; 51 cells added, 0 moved
     - +0.439 through the new cells
     - 0
     - +0.345 through the new cells
     - n/a
     - 0
     - 1,172,981
     - marker_eco
   * - clock latency of the release, flat measure without the SRAMs
     - 2a6a8f5
     - both
     - analysis of the release run's extractions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_latency
   * - seed sweep of the 1.1 tree, seeds 1 to 24
     - 96547f8
     - RTL, both levels' benches
     - simulation; 1,344 runs, 1,344 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - seed_sweep
   * - extra DRC rules on the whole top, 1.0 repeat and 1.1
     - a06d614
     - spi4rx, spi4rx_eco2
     - DRC, no verdict: 1.0 two groups open after 71 min; 1.1 out of memory after 892 s beside the release run, then alone two groups open after 35 min
     - n/a
     - n/a
     - n/a
     - n/a
     - the same M4.d marker (1.0 repeat)
     - n/a
     - top_drc
   * - release 1.1: make signoff with the release bars on a clean clone
     - cbdcbb0
     - frozen partition, 1.1 partition and top
     - whole sign-off; partitions PASS, top FAIL on die area alone
     - +0.096 (top), +0.183 (1.1 partition)
     - 0
     - +0.074 (top), +0.083 (partition)
     - n/a
     - 0
     - 901,833 of top cells, 1,172,981 a partition
     - release_1_1
   * - seed sweep of the 1.1 tree with train_repeat, seeds 1 to 24
     - 2d2d4a1
     - unit benches, system bench
     - simulation; 1,368 runs, 1,368 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - seed_sweep
   * - compact partition, 68.3 % at the start of placement
     - 56998d9
     - spi4rx_port (compact)
     - routed, ECO stage
     - +0.19
     - 0
     - +0.09
     - 1,962 edges over the adjusted capacity, 18 over the free tracks
     - 0
     - 1,555,549 with the SRAMs
     - partition_route
   * - compact top, band trials of 249.48 to 340.20 um
     - 56998d9
     - spi4rx (compact)
     - global route failed below 294.84 um; routed at 294.84, 309.96 and 340.20 um
     - -0.58 (294.84 um), +0.04 (309.96 um), +0.08 (340.20 um), route stage
     - n/a
     - +0.01 (309.96 um)
     - failed at 249.48 and 279.72 um
     - 0 where routed
     - n/a
     - top_route
   * - compact top, band of 309.96 um
     - 56998d9
     - spi4rx (compact)
     - routed, ECO stage
     - +0.08
     - 0
     - +0.08
     - 9,034 edges over the adjusted capacity, none short of free tracks
     - 0
     - 8,890,025 with the partitions
     - top_route
   * - release 1.2: make signoff with the release bars on a fresh clone
     - 4fe7efb
     - compact partition and top
     - whole sign-off; partition PASS, top FAIL on die area alone; flat setup FAIL
     - +0.129 (top), +0.229 (partition); flat -0.136
     - 0
     - +0.079 (top), +0.086 (partition); flat +0.081
     - n/a
     - 0
     - 913,864 of top cells, 1,170,482 a partition
     - release_1_2
   * - trial: segment outputs 0.6 ns tighter in the top's flow, 1.1 RTL
     - 7fd7272 (working tree)
     - compact partition and top
     - routed, ECO stage
     - -0.21 (top, with the margin)
     - -16.03
     - +0.09
     - n/a
     - 0
     - n/a
     - top_route
   * - release 1.3 layout of the 1.3 tree, before the load repair
     - 9b37ece
     - compact partition and top
     - routed, ECO stage
     - +0.06 (partition), +0.01 (top)
     - 0
     - +0.10 (partition), +0.09 (top)
     - n/a
     - 0
     - 1,589,240 (partition)
     - mends_1_3
   * - release 1.3: make signoff with --record on a fresh clone
     - 9b37ece, 7e78e0f (top)
     - compact partition and top
     - whole sign-off; partition PASS, top FAIL on mutants (80 %) and open on die area; flat setup FAIL
     - +0.088 (partition), +0.019 (top); flat -0.509
     - 0
     - +0.095 (partition), +0.088 (top); flat +0.090
     - n/a
     - 0
     - 1,204,174 a partition, 894,267 of top cells
     - release_1_3
   * - top with the partitions' reset from its synchronizer (working build)
     - 4228251
     - compact top
     - routed, ECO stage; sign-off slack, electrical, crossings; flat timing
     - +0.07 (top); flat +0.060
     - 0
     - flat +0.095
     - n/a
     - 0
     - n/a
     - reset_1_4
   * - release 1.4: make signoff with --record on a fresh clone
     - f4de1ce (partition), 8fbcfd5 (top)
     - compact partition and top
     - whole sign-off; partition PASS, top OPEN on mutants (80 %) and die area; flat timing passes
     - +0.088 (partition), +0.058 (top); flat +0.060
     - 0
     - +0.095 (partition), +0.095 (top); flat +0.095
     - n/a
     - 0
     - 1,204,174 a partition, 903,524 of top cells
     - release_1_4
   * - 1.5 tree, first layout (release clone, stopped at the top's routing)
     - 4c7333a
     - compact partition
     - ECO stage
     - -0.76 (``rd_region`` to ``u_read.issue_addr``)
     - -3.08
     - +0.10
     - n/a
     - 0
     - 1,624,623
     - align_1_5
   * - the same, setup repair at placement closing the ends within reach (trial)
     - 4c7333a and a hook
     - compact partition
     - ECO stage
     - -1.14
     - -6.01
     - +0.10
     - n/a
     - 0
     - 1,615,451
     - align_1_5
   * - the same, with more repair rounds (trial)
     - 4c7333a and a hook
     - compact partition
     - ECO stage
     - -0.60
     - -2.52
     - +0.11
     - n/a
     - 0
     - 1,610,104
     - align_1_5
   * - the same flow with the carve's multicycle path into the read side (trial)
     - 4c7333a and the constraint of aa007bd
     - compact partition
     - ECO stage
     - +0.05
     - 0
     - +0.09
     - n/a
     - 0
     - 1,632,033
     - align_1_5
   * - release 1.5: make signoff with --record on a fresh clone
     - aa007bd
     - compact partition and top
     - whole sign-off; partition PASS, top OPEN on mutants (76.7 %) and die area; flat timing passes
     - +0.179 (partition), +0.076 (top); flat +0.075
     - 0
     - +0.084 (partition), +0.081 (top); flat +0.084
     - n/a
     - 0
     - 1,246,966 a partition, 909,091 of top cells
     - release_1_5
   * - 1.6 tree: layout from synthesis in the release clone (make signoff, stopped during the top's sign-off)
     - eed52ae
     - compact partition and top
     - ECO stage at both levels; partition sign-off FAIL on mutants (83.3 %)
     - +0.08 (partition), +0.06 (top)
     - 0
     - +0.11 (partition), +0.09 (top)
     - n/a
     - 0
     - 1,620,054 (partition), 8,871,957 (top)
     - drop_1_6
   * - release 1.6: make signoff with --record on the same clone
     - 740abd9
     - compact partition and top
     - whole sign-off; partition FAIL on mutants (83.3 %), top FAIL on levels, OPEN on mutants and die area; flat timing passes
     - +0.150 (partition), +0.098 (top); flat +0.095
     - 0
     - +0.106 (partition), +0.092 (top); flat +0.097
     - n/a
     - 0
     - 1,234,988 a partition, 895,796 of top cells
     - release_1_6
   * - release 1.6: partition sign-off with --record on the release layout
     - a71f58b
     - compact partition
     - whole sign-off; PASS (a71f58b)
     - +0.150
     - 0
     - +0.106
     - n/a
     - 0
     - 1,234,988
     - release_1_6
   * - 1.7 tree: system runs of the first rule (sets beyond 16 bits held, loaded at the end)
     - draft, not committed
     - system bench
     - workload, latency+wander and phases+marker_wrap+train_repeat failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - align_1_7
   * - 1.7 tree: layout from synthesis
     - d81c013
     - compact partition and top
     - ECO stage at both levels
     - +0.08 (partition), +0.07 (top)
     - 0
     - +0.10 (partition), +0.09 (top)
     - n/a
     - 0
     - 1,641,134 (partition), 8,893,517 (top)
     - release_1_7
   * - release 1.7: make signoff with --record on that layout
     - 2eb3210
     - compact partition and top
     - whole sign-off; partition PASS, top OPEN on mutants and die area; flat timing passes
     - +0.133 (partition), +0.248 (top); flat +0.135
     - 0
     - +0.097 (partition), +0.080 (top); flat +0.083
     - n/a
     - 0
     - 1,256,067 a partition, 917,357 of top cells
     - release_1_7
   * - 1.8 tree: layout from synthesis
     - f125404
     - compact partition and top
     - ECO stage at both levels
     - +0.03 (partition), +0.07 (top)
     - 0
     - +0.08 (partition), +0.09 (top)
     - n/a
     - 0
     - 1,631,000 (partition), 8,877,669 (top)
     - align_1_8
   * - release 1.8: make signoff with --record on that layout
     - f125404
     - compact partition and top
     - whole sign-off; partition PASS, top OPEN on mutants and die area; flat timing passes
     - +0.089 (partition), +0.096 (top); flat +0.084
     - 0
     - +0.080 (partition), +0.086 (top); flat +0.080
     - n/a
     - 0
     - 1,245,934 a partition, 901,508 of top cells
     - release_1_8
