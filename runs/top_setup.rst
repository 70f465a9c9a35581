Top setup on the frozen layout
==============================

The routed top of 191619d missed setup by 0.168 ns at the slow corner in the flow's
routed check (``build/spi4rx/routed.func.log``), on two classes of path. Commit
87a85df fixes both at their cause, and the top's routed check passes.

Partitions' scan outputs in functional mode
-------------------------------------------

The worst paths ran from each partition's ``scan_out`` pins to the top's ``scan_out``
pins on the west edge, up to 4.6 mm away::

    u_port3/scan_out[4] (spi4rx_port)      3.42    3.46 ^
    ...
    scan_out[22] (out)                             5.12 ^
    output external delay                 -1.29    4.95
    slack (VIOLATED)                              -0.17

Inside the partition the last flop of each chain reaches ``scan_out`` through an AND
with ``scan_en``, so these pins are 0 in functional mode. The partition's timing view
has no function for that gate and times an arc from ``rx_clk`` to ``scan_out``
regardless. The top's functional constraints now set the partitions' ``scan_out``
pins to 0, with the reason beside the command. Shift mode times these paths at the
40 ns shift period, as before. Flat timing sees the AND itself.

Segment outputs behind the merge's ready register
-------------------------------------------------

With the scan paths held, six ``seg_data`` outputs still missed by up to 0.09 ns, all
launched by ``u_merge.ready_q``, which selects every segment output. The north pins
were spread over the whole edge (40 to 5,320 um), while the merge sits over the two
middle partitions (about 1.1 to 4.4 mm, see the placement picture). The outer pins
at both ends lay up to 1.2 mm beyond the merge, and their paths carried 1.6 ns of
repeaters after the output multiplexer::

    u_merge.ready_q$_DFF_P_/CLK            2.88
    _15207_/X (sg13g2_a21o_1)              4.30
    seg_data[485] (out)                    5.95
    data required time                     5.85
    slack (VIOLATED)                      -0.09

The ready register's clock arrives at 2.88 ns on a branch of six single-sink
buffers, about at the mean of the late arrivals, so moving it on the tree would have
taken it out of the port-path skew window for little gain. The north pins now span
the two middle partitions (1,362.72 to 3,997.92 um, a pitch of 4.75 um on Metal2).

Result
------

.. list-table::
   :header-rows: 1

   * - figure (flow's routed check, slow corner unless noted)
     - 191619d
     - 87a85df
   * - setup slack, func (ns)
     - -0.168
     - +0.088
   * - total negative setup slack (ns)
     - -0.96
     - 0
   * - worst segment output (ns)
     - -0.09
     - +0.17
   * - hold slack, func, fast corner (ns)
     - +0.100
     - +0.093
   * - setup and hold, shift (ns)
     - +24.69, +0.100
     - +22.72, +0.093
   * - router violations
     - 0
     - 0
   * - top design area (um2, with partitions)
     - 9,460,144
     - 9,440,211

The top layout from floorplan to the routed database took 2 min 18 s on 8 threads.
The worst setup path is now inside the merge (``move_valid`` to ``stay_line``,
+0.09 ns).

Electrical, after the first fix
-------------------------------

The whole sign-off run of the 87a85df layout passed slack but failed electrical::

    fail capacitance/shift/slow_1p08V_125C: 6 pins over; worst u_port3/scan_out[3] 379.7 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew26876/A 2.596 ns (at most 2.507)
    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The flow read the same functional constraints, so the partitions' ``scan_out`` nets
were constant to it: the port buffers skipped them and repair left their load and
slew alone, although shift mode drives them. From 775a79a the top's flow frees
these pins and drops only their setup checks in functional mode, and the sign-off
constraints keep the constant. A timing session on the relaid top in shift mode
found no slew, capacitance or fanout violator, and every ``scan_out`` port is driven
by a buffer. The flow's routed check gives setup +0.083 ns and hold +0.077 ns (fast
corner). The whole sign-off runs of this layout are in ``runs/signoff_final.rst``.
