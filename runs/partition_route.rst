Partition routing
=================

The partition was taken through the clock tree, global routing with repair,
antenna repair, fill cells and detailed routing on Metal1 to Metal5, on its trial
outline (commits 1028192 to 213fdcd). Each run took about five minutes on eight
threads, two of them in the detailed route, and left no router violation and no
antenna violation. Global routing ends with about 150 tracks of overflow in the
strip west of the SRAM stack (near 158, 2390 um), which the detailed route clears.

The first report after routing read setup from the global-route estimates. The
extraction only reaches the timer through a SPEF, so the flow now writes and reads
one (``extract_for_timing`` in ``flow/common.tcl``), and the routed design read
0.06 ns worse than the report had said::

    u_read.tag_q[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.26    7.43   -0.17 (VIOLATED)
    u_pack.room_q[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.24    7.35   -0.11 (VIOLATED)

The repairs after the clock tree and on the global routes then aimed 0.15 ns past
zero. That alone did not help: the repair goes by the worst end, and the worst was
the read request path from ``rd_region`` to ``u_read.issue_addr``, which had 60 %
of the period inside the partition for about fifteen levels of logic::

    rd_region[3] (in)  ...  u_read.issue_addr[2]$_DFFE_PP_/D   -0.24 (VIOLATED, clock stage)

The requests leave the read scheduler's own registers right above the partition,
so their budget outside went from 40 % to 30 % of the period. The clock stage then
met timing and the repair worked on the rest.

.. list-table::
   :header-rows: 1

   * - run
     - clock stage WNS (ns)
     - routed WNS, extracted (ns)
     - routed TNS (ns)
     - router violations
   * - first route
     - -0.20
     - -0.17
     - -3.73
     - 0
   * - repair margin 0.15 ns
     - -0.24
     - -0.17
     - -6.90
     - 0
   * - read requests at 30 %
     - +0.11
     - -0.06
     - -0.23
     - 0

The last run's misses are in burst packing (``u_pack.next_q``) on ``rx_clk``. Hold
was read at the slow corner only in these runs; the fast corner is left to the
sign-off run.

Compact outline (release 1.2)
-----------------------------

The partition was laid out from the 1.1 RTL on the compact outline (1,221.12 x
1,632.96 um, ``flow/spi4rx_port/compact.tcl``) in one run, with the placer's density
at 0.74. The floorplan check measured 68.3 % at the start of placement. Global routing
ended with overflow that the detailed route cleared::

    [WARNING GRT-9016] 1962 gcell edges exceed the adjusted capacity by 5874 tracks,
    and 4 have more wires than free tracks; the tightest area is near (849.6, 1080.0) um.
    [WARNING GRT-9014] 18 gcell edges have more wires than free tracks.

The tightest area is the 60 um channel of the lower SRAM pair, which holds that pair's
registers. The placement picture (``make pictures-compact``) shows the units where
they were at 62 %, with the side strips narrower.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 outline (62 %)
     - compact outline (68.3 %)
   * - first detailed-route pass, violations
     - (not recorded)
     - 40,764
   * - router violations at the end
     - 0
     - 0
   * - setup WNS after the ECO stage, own extraction
     - (release run: +0.199 ns at sign-off)
     - +0.19 ns
   * - hold WNS after the ECO stage
     - (release run: +0.083 ns at sign-off)
     - +0.09 ns

Sign-off's figures of the compact partition are in the release record of 1.2.
