Release 1.7
===========

The release run is of commit 2eb3210, whose RTL and sign-off bench are those of the
release; the later commits add the bench case ``stale_marker_kept`` (compiled only
where the project's cases are switched on, not in the sign-off bench), one make
function for the patched trees (the trees are the same file for file), the records
and the documents. Two runs made the release:

* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` started at 21:46 on a clone
  of 2eb3210 whose build held the compact layouts of both levels made at d81c013 from
  synthesis, from the same RTL (the stages rerun on a change of their inputs'
  content, and none ran again). It proved both routed netlists equivalent to the RTL,
  ran the whole sign-off command on the partition and then on the top, flat timing,
  the measures, the scan flush, the unit benches of the 1.0 RTL and of the 1.7 tree
  and both four-state checks, and ended at 00:57 with exit status 0. A start of the
  same command at d81c013 was stopped during the partition's sign-off, when the bench
  cases at the skew's edge were added.
* ``make handoff THREADS=4`` in the same clone, which wrote 36 files and the MANIFEST
  (1.4 GB) and whose check passed at both levels.

Verdicts
--------

The command's printed summary of each level is kept in ``runs/release_1_7/``, and the
project's checks in ``project_checks.log`` there::

    SIGNOFF PASS spi4rx_port_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN spi4rx_compact (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record
    PASS  flat setup slack 0.135 ns in func mode at the slow corner
    PASS  flat hold slack 0.083 ns in func mode at the fast corner
    PASS  static IR drop of both levels 0.39 %, limit 3.0 %

The top's ``levels`` check read the partition's report of the same run, which says
PASS. The top is open on its two pending rows, the die area and its mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - partition: verdict, setup, hold, power
     - PASS (a71f58b), +0.150 ns, +0.106 ns, 91.7 mW
     - PASS, +0.133 ns, +0.097 ns, 92.4 mW
   * - partition: synthesized cells, registers, cell area
     - 64,050, 8,537, 1,234,988 um2
     - 66,018, 8,577, 1,256,067 um2
   * - partition: mutants (all, control), coverage (lines, branches)
     - 86.7 %, 85 %; 99.63 %, 99.07 %
     - 90 %, 80 %; 99.64 %, 99.09 %
   * - top: verdict
     - FAIL on levels, OPEN on mutants and die area (both pending rows)
     - OPEN on mutants and die area (both pending rows)
   * - top: setup, hold
     - +0.098 ns, +0.092 ns
     - +0.248 ns, +0.080 ns
   * - top: power, cell area of its own cells, registers
     - 421.1 mW, 895,796 um2, 9,172
     - 425.0 mW, 917,357 um2, 9,172
   * - flat setup (func, slow)
     - +0.095 ns
     - +0.135 ns
   * - flat hold (slow, fast)
     - +0.184 ns, +0.097 ns
     - +0.236 ns, +0.083 ns
   * - flat shift setup
     - +24.293 ns
     - +24.394 ns
   * - static IR drop, both levels
     - 0.37 % (0.17 % partition, 0.20 % top)
     - 0.39 % (0.20 % partition, 0.19 % top)
   * - top's mutants (all, control)
     - 76.7 %, 80 %
     - 76.7 %, 80 % (seven and four survivors, two and one of them new)
   * - top's coverage (lines, branches)
     - 99.24 %, 98.21 %
     - 99.25 %, 98.24 %

The scan flush passed on the partition's 6 chains and the top's 32 chains, the unit
runs of the 1.0 RTL and of the 1.7 tree passed with the latency at 12 edges, and the
four-state checks of both passed. The sign-off bench measured 4.0 words per receive
cycle and 1.0 segment per system cycle at both levels. The partition starts placement
at 73.2 % and the top at 48.0 % (``make compact-check`` on the same layout).

Layout
------

Both levels were laid out from synthesis at d81c013 (66,018 cells in the partition).
Worst slacks by stage, in ns (stage reports); the routes end with no violation:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - route
     - ECO stage (setup, hold)
   * - partition, 1.6
     - +0.11
     - -0.28
     - +0.08, +0.11
   * - partition, 1.7
     - +0.16
     - +0.08
     - +0.08, +0.10
   * - top, 1.7
     - +0.38
     - -0.10
     - +0.07, +0.09

Open
----

* The top is not signed off: the die area and its mutants (pending rows). The
  survivors of both draws and the cases that catch them are in
  ``runs/align_1_7.rst``.
