Starved-window ECO on the routed partition
==========================================

We took the starved-window rule (a window of fewer than 32 transitions is withheld)
into the routed partition as an ECO. The start is the frozen database as the flow
builds it from 3ea0e56 (``build/spi4rx_port/eco.odb``, routed at 17:10), which has
not had a whole sign-off run of its own. ``signoff/pending`` lists no open item of
``spi4rx_port``, so none was carried into the ECO's configuration.

Benches
-------

The patched benches were run on the frozen RTL first (``make eco-bench-frozen``).
Both fail as they must::

    edge_vote_tb: BENCH FAIL with 670 errors
    counts '{'h0, 'h11, 'h0, 'h0, 'h0, 'h0, 'h0, 'h0} point 6: a window of fewer than 32 transitions was decided, which must be withheld (window 2)
    spi4rx_tb +test=voting: BENCH FAIL (56 errors)
    port 0 LANE_LOCK after starved windows from the receive reset: read 0001ffff, expected 00000000 under mask 0001ffff
    port 0 lane 0: point 4, lock 1 after starved windows of 31 at phase 0, expected point 4 unlocked
    port 0 lane 4 point through a starved run: read 00000600, expected 00000500 under mask 00000700

On the frozen RTL every lane locks on empty windows after the reset, the lanes with
31 transitions step or lock, and lanes 4 to 11 follow their moved edges with a few
transitions a window during the zero-payload run. On the patched RTL
(``make eco-bench``) every run passes: ``edge_vote_tb`` (1,542 windows, 670 withheld,
872 decided, 37 totals of exactly 31 and 50 of exactly 32), both
``spi4rx_port_tb`` tests, the five ``lane_front_tb`` tests and the 12 runs of
``spi4rx_tb`` in the simulator. The voting run grew from 9,711 to 22,977 system
cycles. The model's tests pass (117, of which 7 are new).

Netlist delta and equivalence
-----------------------------

Synthesis of ``vote_total`` alone gives 121 cells (1,360 um2, 2.02 ns to spare on
the estimate). With ``window_starved``, its load multiplexer, its tie cell and the
three request gates that is 127 new cells per engine and 508 in all. The same delta
written into the frozen synthesized netlist was proved equal to the patched RTL, and
the frozen netlist was not (no answer within its 728 s budget, which the check counts
as a failure). The routed ECO netlist is proved equal to the patched RTL
(``make eco-equiv``, ``EQUIV PASS: spi4rx_port``).

Layout
------

The first tries stopped on their own checks. Names of the database keep the
brackets of bus bits escaped, so the engine's flops were not found by prefix, and
with boxes of 120 x 120 um 155 new cells were legalized up to 99 um away, outside
the boxes, because the free sites near the request flops are gaps of one or two
fillers. Boxes of 200 x 200 um hold 32,507 um2 of free sites against 6,144 um2 of
new cells. A repair of the new nets on placement estimates added 332 buffers to
233 nets, since the estimates route round closed layers in this area, so the repair
now runs only on extracted wires and only where a check misses. On the extraction
no path through the new cells missed, so no repair round ran::

    Worst max slack through the new cells: 0.567861
    Worst min slack through the new cells: 0.25181
    Slew, capacitance and fanout faults: 0

Of the bin nets, 26 had no room for the new sinks and took a buffer. ``make eco``
runs end to end in under 2 minutes (layout, GDS and the three views), the router
left no violation, and a second run wrote the same DEF and netlist byte for byte.
The repair round, which this run did not need, was forced once on a copy of the
script: it ran, kept every cell in the boxes and left 0.392 ns of setup and 0.253 ns
of hold through the new cells. Its first try stopped because the supply nets were
under dont_touch when the fillers in the boxes were removed, which is mended.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - standard cells, fillers and SRAMs aside
     - 86,792
     - 87,326 (534 added, 0 removed, 0 resized)
   * - design area (um2)
     - 1,745,513
     - 1,751,656
   * - moved cells (``eco_compare.py``)
     - n/a
     - 0 of 86,792 (0.00 %)
   * - pins, macros, outline
     - n/a
     - 824 pins, 4 macros, die and 630 rows unchanged
   * - nets touched, rerouted, rerouted untouched
     - n/a
     - 907, 639, 266
   * - flow WNS, TNS, hold (ns)
     - -0.01, -0.01, +0.11
     - -0.01, -0.01, +0.11
   * - sign-off setup slack, slow corner (ns)
     - +0.141
     - +0.141
   * - sign-off hold slack, fast corner (ns)
     - +0.079
     - +0.080
   * - router violations
     - 0
     - 0
   * - scan flops on chains
     - 10,098
     - 10,102

The sign-off run ``--only lock,design,frozen,slack,electrical`` on
``signoff/spi4rx_port_eco.toml`` gave::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 306 s
    PASS  slack        30 of 30 items passed, 306 s

Its frozen figures are 534 cells added, 0 removed, 0 resized, 0 moved and 1,173 nets
rerouted (its count of changed wiring is wider than the comparison script's). The
frozen column of slack comes from ``--only slack,electrical`` on the partition's own
configuration at the same commit. The scan flush of the ECO netlist passes on all 6
chains (``make eco-scan-flush``), and ``make test-eco-compare`` fails every bad
case on its own line and passes the good one.

Not run or open
---------------

* The whole sign-off of the ECO configuration was not run. Coverage, mutants,
  gatesim, equiv, rtl, crossings, DRC, LVS, IR drop, goals and record are unchecked.
  The lock check could not compare from this checkout.
* Sign-off's bench check (``--only lock,design,bench``) passes all 12 runs, but they
  took 65.7 s in all against the 40 s that the design sets, of which the voting run
  took 17.4 s for 22,977 cycles. Other jobs kept the machine at a load of about 7
  during the run, and the check only notes the time. If an idle run is still over
  40 s, the live part of the voting cases should be cut (a shorter zero-payload run).
* The stops of the layout script on the free area and on slack through the new cells
  have not been seen to fire. The stop on cells outside the boxes fired in the first
  tries.
* The goal on ``cells_moved`` stands in the ECO configuration, and belongs in the
  locked limits.
* ``runs/signoff.csv`` has no rows for ``spi4rx_port_eco`` until its first whole
  run with ``--record``.
* The top's views, its sign-off, flat timing and the top's scan flush still use the
  frozen partition.
