Release 1.1
===========

The release commit is cbdcbb0. ``make signoff SIGNOFF_ARGS=--release`` ran on a
clean clone with an empty ``build/``, so that every figure below was made from
committed files in one clone: both levels laid out from the RTL, the starved-window
ECO and the marker-set ECO taken into the routed partition, the frozen partition and
both 1.1 configurations run whole under the release bars, then flat timing of the 1.1
block, its measures, the scan flush and the unit benches of both trees. ``make
handoff`` followed in the same clone.

How the run went
----------------

The clone was made at 032800b. Its layout stage (``make gds views eco eco2
eco2-equiv eco2-compare eco2-top``) ran first, in 11 minutes; the two ECO databases it
wrote equal those of the working build byte for byte (the 1.0 ECO's DEF also equals
the one of the 1.0 release run). ``make signoff SIGNOFF_ARGS=--release`` then started
at 16:57. While it ran the clone was fast-forwarded twice, to a3f55be and to
cbdcbb0, commits that add the recorded figures of the 1.1 configurations to
``runs/signoff.csv`` and change documents only; the recorded figures came from runs of
the recorded checks in the working build on the same layout (``--record --only``),
since ``--record`` and ``--release`` do not go together. No flow input changed between
032800b and cbdcbb0.

The sign-off run of the frozen partition stopped at its start: its output folder held
files written by the sign-off command of an earlier attempt in this clone, which had
been stopped when a clean build showed that ``eco2-equiv`` did not make the 1.1 source
copies (fixed in 032800b). It was run again with the same command
(``signoff run signoff/spi4rx_port.toml -j 6 --release``) into the same folder after
the stale one was moved aside, beside the top's run. The target therefore ends with
make's error for that run, whatever the rest gives.

The whole took from 16:40 to 19:36 on 15 cores, a little under three hours:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and layout of both levels, GDS, views, both ECOs, the 1.1 ECO's
       equivalence and comparison, the top's GDS with the 1.1 partitions
     - 11 min, and 6 min for the equivalence again in ``make signoff``
   * - ``spi4rx_port_eco2``, ``-j 7``
     - 76 min
   * - ``spi4rx_port``, ``-j 6``, run again beside the top
     - 47 min
   * - ``spi4rx_eco2``, ``-j 7``
     - 79 min
   * - flat timing of the 1.1 block, measures, scan flush, unit benches of both
       trees, four-state check, latency
     - 3 min

The sign-off runs of the 1.1 configurations took longer than release 1.0's (54 and
62 minutes) mainly in compiling the patched testbench, whose new cases make one
generated C++ file of the bench about a quarter larger. ``make handoff`` ran in the
same clone (1 minute).

Verdicts
--------

The command's printed summary of each run is kept in ``runs/release_1_1/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - release verdict
     - checks
   * - ``spi4rx_port``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``spi4rx_port_eco2``
     - SIGNOFF PASS
     - 31 passed; not applicable: rebuilt, levels, faults
   * - ``spi4rx_eco2``
     - SIGNOFF FAIL
     - 30 passed; failed: goals (die area 11.04 mm2 against at most 7 mm2, a pending
       row, which the release bars do not allow); not applicable: frozen, rebuilt,
       faults

``record`` passed 18 of 18 items in each run. Under the release bars the kit's extra DRC
rules are left out above 10,000 cells, so ``drc`` is the main rules at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spi4rx_port``
     - ``spi4rx_port_eco2``
     - ``spi4rx_eco2``
   * - setup slack, slow corner (ns)
     - +0.199
     - +0.183
     - +0.096
   * - hold slack, fast corner (ns)
     - +0.083
     - +0.083
     - +0.074
   * - clock skew, port skew (ns)
     - 0.178, 0.091
     - 0.175, 0.085
     - 0.437, 0.134
   * - clock slew at the typical corner (ps)
     - 60
     - 103
     - 72
   * - static IR drop
     - 0.149 %
     - 0.149 %
     - 0.108 %
   * - placed cells, cell area (um2)
     - 75,367, 1,166,104
     - 75,975, 1,172,981
     - 46,731, 901,833 (top cells)
   * - synthesized cells
     - 58,515
     - 59,074
     - 22,684 (top)
   * - mutants caught (all, control)
     - 96.7 %, 95 %
     - 93.3 %, 95 %
     - 90 %, 80 %
   * - line and branch coverage
     - 99.55 %, 99.16 %
     - 99.56 %, 99.16 %
     - 99.12 %, 98.14 %
   * - power at the workload (mW)
     - 89.9
     - 90.2
     - 407.0
   * - frozen: ports, pins, pin order, outline; cells moved
     - n/a
     - unchanged; 0 of 75,924 (goal 1,518)
     - n/a

The 1.1 partition's worst setup path now runs from the receive reset's second
synchronizer stage (``u_rx_reset.stage2_q``) to an engine's request register: the new
``set_done`` logic reads that stage, and its added load costs the path 0.015 ns.

Flat timing of the 1.1 block::

    PASS  flat setup slack 0.079 ns in func mode at the slow corner
    PASS  flat hold slack 0.182 ns in func mode at the slow corner
    PASS  flat hold slack 0.056 ns in func mode at the fast corner
    PASS  flat setup slack 24.261 ns in shift mode at the slow corner
    MEASURE func slow rx0_clk partitions: 6176 register clock pins, latency 1.371 to 1.555 ns, spread 0.184 ns
    MEASURE func slow sys_clk: across both levels, latency 2.231 to 2.823 ns, spread 0.593 ns
    PASS  static IR drop of both levels 0.26 %, limit 3.0 %

The scan flush passed on the frozen partition's 6 chains, the top's 32 and the 1.1
partition's 6; the 38 unit runs passed on both trees, the four-state check passed and
the latency was 12 edges on both trees. ``make handoff`` wrote 28 files (1.3 GB), the
1.1 top and partition with both patch sets, and its check passed (2,926 block ports,
822 partition ports).

Mutants
-------

Two mutants of the 1.1 logic survived the sign-off bench list:

* ``set_done`` stuck at 0 in the partition. No run of the list had trainings back to
  back, the case that the withdrawal covers. The bench case ``train_repeat`` (fc5c53d)
  fails on this mutant and on the 1.0 RTL and passes on 1.1, and it joins the last run
  of the list. A run of ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
  of ``spi4rx_port_eco2`` in the working build then caught 29 of 30 and 19 of 20, the
  survivors being the two that release 1.0 also left (an engine threshold bit and a
  register-bus wait).
* ``fresh`` stuck at 1 in ``lane_align`` at the top. Under the 1.1 rule every lane's
  marker is 10 to 14 bits old in the cycle it arms, a set is complete only from the
  cycle in which its last lane arms, and it is withdrawn in the next, so a complete
  set is always fresh and the mutant cannot change what the port does. The sign-off
  command did not prove it equivalent, and it stays a survivor.

Not run
-------

The kit's extra DRC rules on the whole top are not part of the release bars; their
runs are in ``runs/top_drc.rst``. The benches' seeds beyond 1 are in
``runs/seed_sweep.rst``.
