Capture clock along the south edge
==================================

The 544 ``rx_sample`` inputs are timed from the ``rx_clk`` pin, with 2.5 ns outside
and a minimum delay of 0. Their capture flops in ``u_lanes.u_capture`` (544 sample
flops and the 17 ``cap_prev`` flops) sat on the main receive tree, whose leaves are
about 1.35 ns from the pin at the slow corner. Hold repair therefore padded every
input to the depth of the tree. In the routed partition 483 of the inputs carried
four delay cells and 60 carried three, 2,117 cells of 34,506 um2 in all, out of
2,344 delay cells in the partition.

The capture flops were given a tree of their own in the clock stage. The flops are
found by name and checked by connectivity (every ``rx_sample`` pin must reach
exactly one of them through buffers alone). Their clock pins are taken off
``rx_clk`` while the tree builder runs, so the main tree is built as before on the
other 7,256 sinks. After it, two ``sg13g2_buf_16`` at the pin drive ten and then 71
``sg13g2_buf_8`` along the south edge, each at the middle of its group and never
more than eight loads a net. The pin's net, the 83 new buffers and their nets are
held with dont_touch, so the later repairs leave them alone::

    Capture clock: 561 flops on 83 nets

A first form built the same capture tree before the main one, put the main tree
behind a buffer of its own at the pin, and named the capture nets on the tree
builder's skip list. That saved more delay cells (1,274 left in the partition) but
built a looser main tree, and the partition's worst setup fell from 0.12 to 0.05 ns
on burst packing. Building the capture tree after the main one avoids both.

Results
-------

Routed partition after the ECO stage, extracted wires. Slow figures are late
arrivals at the slow corner and fast figures are early arrivals at the fast corner,
both with their derates. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - delay cells on the ``rx_sample`` paths
     - 2,117
     - 854 (234 inputs with one, 310 with two)
   * - their area (um2)
     - 34,506
     - 13,637
   * - delay cells between capture flops and lane logic
     - 0
     - 288 (4,641 um2)
   * - delay cells in the partition
     - 2,344 (38,142 um2)
     - 1,462 (23,351 um2)
   * - capture clock latency, slow (ns)
     - 1.31 to 1.41
     - 0.59 to 0.63
   * - capture clock latency, fast (ns)
     - 0.54 to 0.58
     - 0.22 to 0.25
   * - worst input hold, slow / fast
     - 1.148 / 0.396
     - 0.426 / 0.140
   * - worst input setup, slow
     - 1.157
     - 2.148
   * - worst capture to lane hold, slow / fast
     - 0.545 / 0.188
     - 0.730 / 0.211
   * - worst capture to lane setup, slow
     - 0.543
     - 1.270
   * - partition worst setup / hold
     - 0.12 / 0.11
     - 0.16 / 0.10
   * - cell area (um2)
     - 1,766,135
     - 1,754,385
   * - router violations
     - 0
     - 0

The hold delay between the capture flops and the lane logic lies in front of the
engines' ``vote_sample`` registers and the deskew queues (``u_deskew.queue``,
``age``, ``run_length``), which sit on the main tree and now see the capture flops
launch about 0.9 ns earlier. The same paths gain 0.73 ns of setup at the worst. The
routed checks pass in both modes, with hold at the fast corner 0.096 ns in func
and shift mode (0.112 ns before), and the routed netlist is equivalent to the RTL.

The main tree comes out later and less even than before. Its leaves lie 1.43 to
1.63 ns from the pin (1st to 99th percentile, slow) against 1.29 to 1.42 ns. About
0.05 ns of that is the slower edge at the pin, whose net now carries the two capture
buffers (0.053 pF of input capacitance against 0.021 pF). The rest comes from the
new tree itself. Once routed, its north end came out about 0.1 ns later than its
south end, where the old tree came out even. Of the ports timed from the pin,
``rx_stat`` loses 0.25 ns of setup (0.698 ns left), and the scan inputs on
``rx_clk`` fall from 0.893 to 0.269 ns, which has not been traced.

Not checked
-----------

* The timing views, the top and the flat timing were not rerun. The partition pin
  now asks for about 0.75 ns less hold (slow corner) and gives about 1 ns more
  setup on every ``rx_sample`` input, and ``rx_clk`` has 0.032 pF more load at the
  pin.
* No sign-off run was made, so sign-off's extraction, crosstalk and electrical
  checks on the new clock nets are open. The capture nets get no non-default rule.
* Each form was routed once. The spread of the main tree, and the 0.04 ns of
  partition setup gained, may move from one run to the next.

The trial removed 38 % of the partition's delay cells (about 3,500 over the four
ports) and 0.7 % of its cell area, and added a nanosecond of setup on the south
inputs, while hold was still met and the router left no violation. It was adopted
in commit b0744ae and ran the whole sign-off on that layout.

Sign-off
--------

The whole partition run on the layout of b0744ae passed every check but
``clocks``. Sign-off holds registers on port paths to 0.5 ns (3 % of the period
with macros, or 500 ps) of the mean clock arrival at the registers, and the capture
registers now arrive far earlier than the rest of the tree::

    fail port_skew/func/slow_1p08V_125C/rx_clk: 0.86753 ns (at most 0.5),
         u_lanes.u_capture.cap_sample[265]$_DFF_P_/CLK at 0.5791, mean 1.447;
         544 of 557 port registers over
    fail port_skew/func/typ_1p20V_25C/rx_clk: 0.56858 ns (at most 0.5), ...

The limit is the specification's, so the short tree is taken out again (the
flow is back to one receive tree) and the inputs keep their hold delay. A capture
tree delayed to within 0.5 ns of the mean would keep only about half of the saving
at the slow corner, and was not tried.
