Starved-window ECO on the routed partition
==========================================

The starved-window rule (a window of fewer than 32 transitions is withheld) was
taken into the routed partition as an ECO. The start is the frozen routed partition as the
flow builds it from the RTL of the freeze (69f437d), the layout of 87a85df
(``build/spi4rx_port/eco.odb``), whose whole sign-off run is in
``runs/signoff_final.rst``. Both patches were cut against the frozen RTL and the
benches of that commit, and ``eco/frozen.sha256`` keeps the patched copies from being
made from other sources (``make eco-src`` stopped on a copy of ``vote_decide.sv``
with one added line).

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
(``make eco-bench``) all 20 runs pass: ``edge_vote_tb`` (1,542 windows, 670 withheld,
872 decided, 37 totals of exactly 31 and 50 of exactly 32), both
``spi4rx_port_tb`` tests, the five ``lane_front_tb`` tests and the 12 runs of
``spi4rx_tb`` in the simulator. The voting run takes 22,993 system cycles. The bench
patch was cut again against the benches of the freeze, where the data generator had
gained a striped payload; the zero payload of the voting run now also zeroes the pad
byte of odd lengths.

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

The first tries, on an earlier layout, stopped on their own checks. Names of the
database keep the brackets of bus bits escaped, so the engine's flops were not found
by prefix, and with boxes of 120 x 120 um 155 new cells were legalized up to 99 um
away, outside the boxes, because the free sites near the request flops are gaps of
one or two fillers. On the frozen layout, boxes of 200 x 200 um hold 38,754 um2 of
free sites against 6,352 um2 of new cells (11,223 fillers removed). A repair of the new nets on placement estimates added 332 buffers to
233 nets, since the estimates route round closed layers in this area, so the repair
now runs only on extracted wires and only where a check misses. On the extraction
no path through the new cells missed, so no repair round ran::

    Worst max slack through the new cells: 0.595581
    Worst min slack through the new cells: 0.253155
    Slew, capacitance and fanout faults: 0

Of the nets that gain sinks, 49 had no room for them and took a buffer. ``make eco``
runs end to end in 73 s on 4 threads (layout, GDS and the three views), the router
left no violation. On the earlier layout a second run wrote the same DEF and netlist
byte for byte, and the repair round, which neither run needed, was forced once on a
copy of the script: it kept every cell in the boxes and left 0.392 ns of setup and
0.253 ns of hold through the new cells.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - standard cells, fillers and SRAMs aside
     - 75,367
     - 75,924 (557 added, 0 removed, 0 resized)
   * - design area in the flow's report (um2)
     - 1,551,170
     - 1,557,523
   * - moved cells (``eco_compare.py``)
     - n/a
     - 0 of 75,367 (0.00 %), limit 2 %
   * - pins, macros, outline
     - n/a
     - 824 pins, 4 macros, die and 588 rows unchanged
   * - nets touched, rerouted, rerouted untouched
     - n/a
     - 934, 665, 288
   * - flow setup and hold slack (ns)
     - +0.14, +0.09
     - +0.14, +0.09
   * - router violations
     - 0
     - 0

The routed ECO netlist is proved equal to the patched RTL (``make eco-equiv``), and
its six chains flush (``make eco-scan-flush``, 11,230 cycles). ``make
test-eco-compare`` fails every bad case on its own line and passes the good one.
The sign-off figures of both the frozen and the ECO'd partition, and of the top on
each, are in ``runs/signoff_final.rst``.

Not run or open
---------------

* The stops of the layout script on the free area and on slack through the new cells
  have not been seen to fire. The stop on cells outside the boxes fired in the first
  tries.
* The goal on ``cells_moved`` stands in the ECO's configuration, since the locked
  limits of the ECO equal the partition's and hold no such goal.
* Review row E6 (a drift of half a bit or more during a starved run) has no bench
  case.
* The patched benches ran at seed 1 in the ECO's flow and sign-off. ``make seed-sweep``
  later ran them at seeds 1 to 24 (``runs/seed_sweep.rst``): every unit run passes,
  and the system bench fails as the frozen one does, plus ``voting`` at seeds 14 and
  18, where port 3 aligns one bit off after its receive reset (review row F7).
