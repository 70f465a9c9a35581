First whole sign-off runs
=========================

Both levels were run through the whole sign-off command on their routed GDS, in
both modes, the partition first (commit 641d09b for the layout, b06f729 for the
configuration). The runs before it, on earlier layouts of the same flow, found
four faults that the flow or the configuration then fixed:

* The partition's crossings had no entries: the two reset synchronizers, the
  link's toggles and levels, the Gray pointers (with the link's clears under
  ``gated_by``) and, qualified by them, the tag store and the configuration copy.
* ``reg_wdata[30:24]`` are read by no register, and are listed as unread.
* ``scan_out`` met the chain's AND gate with no buffer between (electrical
  ``port_buffers``), at both levels; the top's south ports had lost theirs.
* One SRAM data pin was 0.02 ns short of hold at the fast corner, which the flow
  does not load; the hold margin went from 0.1 to 0.15 ns.

The record check needs a recorded row, so the partition's whole run was repeated
with ``--record`` and ``runs/signoff.csv`` committed.

Partition
---------

SIGNOFF OPEN (commit eb4e0d7 configuration, 641d09b layout): 28 checks pass,
among them DRC (0 violations), LVS, antennas, IR drop, power, gatesim, equivalence,
crossings, electrical and clocks. Only setup slack at the slow corner is open::

    fail setup/func/slow_1p08V_125C: -0.078334 ns (at least 0),
      u_decode.dec_word[8]$_DFF_P_/Q to u_pack.wr_data[110]$_DFF_P_/D; 4 of 20745 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - -0.078 ns
   * - hold slack, fast corner
     - +0.017 ns
   * - clock latency and skew (sign-off's measure)
     - 1.45 ns, 0.16 ns
   * - synthesized cells, registers
     - 71,745, 10,011
   * - placed cells, cell area, utilization
     - 93,431, 1.413 mm2, 72.8 % of the core with the SRAMs
   * - die
     - 1,030.08 x 2,426.76 um (2.50 mm2)
   * - power in the workload, static IR drop
     - 96.6 mW, 0.26 % (share 2.0 %)
   * - wire length, router violations, DRC violations
     - 5.54 m, 0, 0
   * - coverage, mutants
     - 99.6 % lines, 99.1 % branches; 29 of 30 and 18 of 20

Top
---

The top's first whole runs on this layout were stopped or raced: one read the
partition's report before the partition's run had ended (LVS then said nothing
showed the partition clean), and one ran the extra DRC rules for over an hour on
the whole top without an end, after every other check had finished. The extra
rules had by then found one marker, which the main rules do not check::

    M4.d  Min. Metal4 area (um2) = 0.144
          polygon (2876.67, 2451.86) to (2876.88, 2452.525), cell spi4rx

It is a small Metal4 landing in a via stack of the top's router at ``u_port2``'s
north pins, and it stays open. The top is now checked with the main rules, as at a
release (``[decks] extra_rules = false``).

The recorded whole run (commit bdaec5d, layout 641d09b) gives SIGNOFF OPEN: 26 checks pass, and slack, electrical, levels (the partition's run is OPEN) and goals (die area) are open. LVS,
the main DRC rules, antennas, IR drop, power, gatesim, equivalence and the rest
pass. Open, each listed in ``signoff/pending``::

    setup/func/slow_1p08V_125C: -0.008687 ns, u_merge.tail_select[2] to u_merge.g_out[1].stay_line[19]
    min_period/func/slow_1p08V_125C: -0.1593 ns, u_port0/rx_clk
    hold/func/fast_1p32V_m40C: -0.085167 ns, scan_in[3] to u_port0/scan_in[3]; 27 endpoints
    hold/func/typ_1p20V_25C: -0.002258 ns, scan_in[3] to u_port0/scan_in[3]
    slew/func/slow_1p08V_125C: u_port3/scan_mode 3.288 ns (at most 2.507)
    (the same hold and slew items in shift mode), goals die_area_um2

The minimum period is the partition view's own setup miss inside. The hold misses
are on scan inputs that run straight from the west pins to the partitions, at the
corners that the flow does not repair. ``scan_mode`` is held by case analysis in
the flow, so its repairs leave that long net unbuffered.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack (partitions by their views)
     - -0.009 ns, -0.085 ns
   * - clock latency and skew of the top's registers
     - 2.52 ns, 0.36 ns
   * - die, utilization with the partitions
     - 12.15 mm2, 90.1 %
   * - top's own cells: synthesized, placed, cell area
     - 22,875, 42,632, 0.894 mm2
   * - cells of all levels
     - 296,463
   * - power in the workload, static IR drop
     - 436 mW, 0.12 % (share 1.0 %; 0.38 % with the partition's 0.26 %)
   * - DRC markers (main rules), router violations
     - 0, 0

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and parasitics (commit
641d09b), one corner and mode per session.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
     - worst path
   * - func, slow
     - -0.356
     - +0.066
     - ``u_portN/u_decode.dec_word`` to ``u_portN/u_pack.wr_data[110]``, every partition alike
   * - func, fast
     - not judged
     - -0.135
     - scan inputs of ``u_merge.g_port[0].g_slice[1].g_tail[0].line``
   * - shift, slow
     - +25.577
     - +0.066
     -
   * - shift, fast
     - not judged
     - -0.135
     - as in func

Inside the partitions flat timing reads 0.28 ns worse than the partition's own run
on the same paths, and the cause is not found yet. The latency at the partitions'
registers spreads from 1.53 to 2.70 ns at the slow corner, behind the clock gates
too, while sign-off measures 0.16 ns of skew in the partition's own run. The top's
band sees 2.53 to 2.94 ns on ``sys_clk`` and the AXI registers 2.23 to 2.26 ns
after the delay cells.

Not run
-------

* The top's abstract and timing model for the chip (not written yet).
