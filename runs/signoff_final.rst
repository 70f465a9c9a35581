Sign-off of the final layout
============================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 850d8f3, whose RTL is
the freeze (69f437d) and whose partition layout is the one recorded in
``runs/outline_aspect.rst``. It built both levels from nothing (16 minutes to the
ECO's views), took the starved-window ECO into the routed partition and ran the
whole sign-off command on the frozen and the ECO'd partition side by side (about
71 and 76 minutes). Both partitions are signed off. The two tops then failed
``electrical`` on the partitions' ``scan_out`` nets (``runs/top_setup.rst``). The
fix, 775a79a, changes only the top's flow, so the same clone was brought to it and
``make`` laid out the top again and nothing else. Both tops were then run whole with
``--record``, followed by flat timing, the measures, the scan flush and the unit
benches of the ``make signoff`` target (``build/signoff``, ``build/flat`` and
``build/flat_eco``).

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spi4rx_port`` (frozen)
     - ``spi4rx_port_eco``
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup slack, slow corner (ns)
     - +0.199
     - +0.199
   * - hold slack, fast corner (ns)
     - +0.083
     - +0.083
   * - clock skew, port skew (ns)
     - 0.178, 0.091
     - 0.177, 0.086
   * - clock slew at the typical corner (ps, limit 150)
     - 60
     - 103
   * - static IR drop (share 2.0 %)
     - 0.149 %
     - 0.149 %
   * - placed cells, cell area (um2)
     - 75,367, 1,166,104
     - 75,924, 1,172,456
   * - utilization of the core
     - 73.5 %
     - 73.8 %
   * - synthesized cells, registers
     - 58,515, 8,401
     - 59,023, 8,405
   * - mutants caught (all, control)
     - 96.7 %, 95 %
     - 96.7 %, 95 %
   * - line and branch coverage
     - 99.55 %, 99.16 %
     - 99.55 %, 99.16 %
   * - power at the workload (mW)
     - 89.9
     - 90.1
   * - DRC (main and extra rules), LVS, antenna
     - 0, clean, pass
     - 0, clean, pass
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - n/a
     - 557, 0, 0, 0; 1,222

The ECO's own goals (at most 1,507 moved cells, and the partition's) pass. Its clock
slew rose from 60 to 103 ps at the typical corner, where the new ``window_starved``
flops joined clock leaves, within the limit of 150 ps. Sign-off's bench check took
72 s (frozen) and 81 s (ECO) for its runs, over the 40 s that the check notes as
slow for gatesim and mutants, which it does not fail.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - ``spi4rx`` (frozen partitions)
     - ``spi4rx_eco`` (ECO'd partitions)
   * - verdict
     - SIGNOFF OPEN, 29 checks passed, open: goals (die area)
     - SIGNOFF FAIL, 29 checks passed, failed: goals (die area)
   * - setup slack, slow corner (ns)
     - +0.096
     - +0.096
   * - hold slack, fast corner (ns)
     - +0.074
     - +0.074
   * - clock skew, port skew (ns)
     - 0.437, 0.135
     - 0.437, 0.135
   * - static IR drop (share 1.0 %)
     - 0.108 %
     - 0.108 %
   * - die area (limit 7 mm2)
     - 11.04 mm2
     - 11.04 mm2
   * - mutants caught (all, control)
     - 93.3 %, 85 %
     - 90 %, 85 %
   * - power at the workload (mW)
     - 406.2
     - 406.9
   * - DRC (main rules), LVS, antenna, electrical
     - 0, clean, pass, pass
     - 0, clean, pass, pass
   * - levels (the partition's own run)
     - pass
     - pass

The ECO's top failed only on the die-area goal, which ``signoff/pending`` listed for
``spi4rx`` alone when the run was made. The same row for ``spi4rx_eco`` was added
afterwards; the run was not repeated. The top's mutants left two survivors, one in
the link's pointer reset (``rx_online`` stuck at 1) and one in the deskew queue's
next-slot sum; both are above the bar of 85 % and stand as they are.

Flat timing and measures
------------------------

Flat timing reads both levels' netlists and sign-off extractions, one corner and
mode a session. The frozen and the ECO'd block give the same figures::

    PASS  flat setup slack 0.079 ns in func mode at the slow corner
    PASS  flat hold slack 0.182 ns in func mode at the slow corner
    PASS  flat hold slack 0.056 ns in func mode at the fast corner
    PASS  flat setup slack 24.251 ns in shift mode at the slow corner
    MEASURE func slow sys_clk: across both levels, latency 1.456 to 2.823 ns, spread 1.367 ns
    PASS  static IR drop of both levels 0.26 %, limit 3.0 %

The scan flush passes on the partition's 6 chains, the top's 32 and the ECO
netlist's 6, the 38 unit runs pass, and ``make latency`` gives 12 edges within 12.

Release runs
------------

After the recorded runs, ``signoff run --release`` ran on both partitions in the same
clone and both ended SIGNOFF PASS, with the figures matching the record (``record``
18 of 18). Release runs of the two tops were not made in this clone; the
release run of cf3f1c5 (``runs/release.rst``) made them, and both failed the
release bars on the die-area goal alone.

Not run
-------

The kit's extra DRC rules on the whole top GDS (``signoff/spi4rx_drc.toml``, on the
GDS of the 87a85df layout, before the top was laid out again for the scan-out
buffers) finished the back-end and well rules and was killed twice by the kernel for memory,
at 17 and 20 GB, while four sign-off runs shared the machine. Its front-end and extra
rule results are not known.

