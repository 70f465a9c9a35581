Release 1.0
===========

The release commit is cf3f1c5. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean
clone of it, with an empty ``build/``, so that every figure below was made from
committed files in that one run: both levels laid out from the RTL, the
starved-window ECO taken into the routed partition, the four sign-off configurations
run whole under the release bars (``--release``, which compares the main figures
with ``runs/signoff.csv`` and allows nothing open), then flat timing, the measures,
the scan flush and the unit benches. ``make handoff`` followed in the same clone
(``doc/integration.rst``, section Runs). The target took 132 minutes on 15 cores:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and layout of both levels, GDS, views, the ECO with its equivalence
       and comparison, the top's GDS with the ECO'd partitions
     - 11 min
   * - ``spi4rx_port`` and ``spi4rx_port_eco`` side by side, ``-j 7`` each
     - 54 min
   * - ``spi4rx`` and ``spi4rx_eco`` side by side, ``-j 7`` each
     - 62 min
   * - flat timing of both blocks, measures, scan flush, unit benches, four-state
       check, latency
     - 5 min

The target ended with make's error, because the two tops fail the release bars on
the die-area goal. Every other step passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - release verdict
     - checks
   * - ``spi4rx_port``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``spi4rx_port_eco``
     - SIGNOFF PASS
     - 31 passed; not applicable: rebuilt, levels, faults
   * - ``spi4rx``
     - SIGNOFF FAIL
     - 30 passed; failed: goals (die area 11.04 mm2 against at most 7 mm2, a pending
       row, which the release bars do not allow); not applicable: frozen, rebuilt, faults
   * - ``spi4rx_eco``
     - SIGNOFF FAIL
     - the same as ``spi4rx``

The command's printed summary of each run is kept in ``runs/release/`` (the log
folder in its first line given relative to the clone). ``record`` passed 18 of 18 items in each of the four runs: the figures equal those of
the ``--record`` runs in ``runs/signoff.csv``. Under the release bars the sign-off
command leaves the kit's extra DRC rules out for designs of over 10,000 cells, so
``drc`` here is the main rules at both levels. The partition's extra rules passed in
its plain run of the same layout (``runs/signoff_final.rst``).

Plain runs of the tops
----------------------

Since the release bars allow no open item, ``spi4rx`` and ``spi4rx_eco`` were also run
whole without them, in the same clone after the target (``-j 6`` each, own ``--out``;
summaries ``runs/release/plain_spi4rx.log`` and ``plain_spi4rx_eco.log``). Both ended
SIGNOFF OPEN: 30 checks passed and the die-area goal is open under its pending row.
Every figure equals the release run's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spi4rx_port``
     - ``spi4rx_port_eco``
     - ``spi4rx``
     - ``spi4rx_eco``
   * - setup slack, slow corner (ns)
     - +0.199
     - +0.199
     - +0.096
     - +0.096
   * - hold slack, fast corner (ns)
     - +0.083
     - +0.083
     - +0.074
     - +0.074
   * - clock skew, port skew (ns)
     - 0.178, 0.091
     - 0.177, 0.086
     - 0.437, 0.134
     - 0.437, 0.134
   * - clock slew at the typical corner (ps)
     - 60
     - 103
     - 72
     - 72
   * - static IR drop
     - 0.149 %
     - 0.149 %
     - 0.108 %
     - 0.108 %
   * - die area (mm2)
     - 2.135
     - 2.135
     - 11.04
     - 11.04
   * - placed cells, cell area (um2)
     - 75,367, 1,166,104
     - 75,924, 1,172,456
     - 46,731, 901,833 (top cells)
     - 46,731, 901,833
   * - synthesized cells, registers
     - 58,515, 8,401
     - 59,023, 8,405
     - 22,684 (top)
     - 22,684
   * - mutants caught (all, control)
     - 96.7 %, 95 %
     - 96.7 %, 95 %
     - 93.3 %, 85 %
     - 90 %, 85 %
   * - line and branch coverage
     - 99.55 %, 99.16 %
     - 99.55 %, 99.16 %
     - 99.12 %, 98.14 %
     - 99.12 %, 98.14 %
   * - power at the workload (mW)
     - 89.9
     - 90.1
     - 406.2
     - 406.9
   * - DRC (main rules), router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - n/a
     - 557, 0, 0, 0; 1,222
     - n/a
     - n/a

The ECO's comparison (``make eco-compare``) measured 0 of 75,367 cells moved
(share 0.000 %), 557 added, pins, macros and outline unchanged: ECO COMPARE PASS.
Its equivalence with the patched RTL passed.

Flat timing and measures, frozen and ECO'd block alike::

    PASS  flat setup slack 0.079 ns in func mode at the slow corner
    PASS  flat hold slack 0.182 ns in func mode at the slow corner
    PASS  flat hold slack 0.056 ns in func mode at the fast corner
    PASS  flat setup slack 24.251 ns in shift mode at the slow corner
    MEASURE func slow sys_clk: across both levels, latency 1.456 to 2.823 ns, spread 1.367 ns
    PASS  static IR drop of both levels 0.26 %, limit 3.0 %

The scan flush passed on the partition's 6 chains, the top's 32 and the ECO
netlist's 6; the 38 unit runs passed, the four-state check passed and ``make latency``
gave 12 edges within 12.

Not run
-------

The kit's extra DRC rules on the whole top are not part of the release bars. A run
made afterwards in the same clone (``make top-drc``) gave no verdict by the time of
this record; its one marker so far is answered in ``runs/top_drc.rst``. The benches'
seeds beyond 1 are recorded in ``runs/seed_sweep.rst``, outside the release run.
