Release 1.5
===========

The release commit is aa007bd. ``make signoff SIGNOFF_ARGS=--record`` started at
09:04 on a clone of aa007bd with an empty ``build/``, and every step ran at that
commit. Later commits add records, documents, the pending rows' figures and the case
``short_marker_lanes``, and change nothing that either level builds.

Both levels were laid out from synthesis on the compact outline, from the 1.5 tree
(``make align-src``). The partition's layout equals that of the trial with the
carve's multicycle path in ``runs/align_1_5.rst`` (+0.05 ns setup and +0.09 ns hold
after the ECO stage). Both routed netlists were proved equivalent to the RTL. ``make
handoff THREADS=4`` ran in the same clone after ``make signoff``.

Verdicts
--------

The command's printed summary of each run is kept in ``runs/release_1_5/``, and the
project's checks in ``project_checks.log`` there::

    SIGNOFF PASS spi4rx_port_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN spi4rx_compact (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record
    PASS  flat setup slack 0.075 ns in func mode at the slow corner
    PASS  flat hold slack 0.084 ns in func mode at the fast corner
    PASS  static IR drop of both levels 0.36 %, limit 3.0 %

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - partition: verdict, setup, hold, power
     - PASS, +0.088 ns, +0.095 ns, 90.9 mW
     - PASS, +0.179 ns, +0.084 ns, 93.3 mW
   * - partition: synthesized cells, registers, cell area
     - 63,128, 8,518, 1,204,174 um2
     - 64,014, 8,537, 1,246,966 um2
   * - partition: mutants (all, control), coverage (lines, branches)
     - 90 %, 90 %
     - 86.7 %, 85 %; 99.63 %, 99.07 %
   * - top: verdict
     - OPEN on mutants and die area (both pending rows)
     - OPEN on mutants and die area (both pending rows)
   * - top: setup, hold
     - +0.058 ns, +0.095 ns
     - +0.076 ns, +0.081 ns
   * - top: power, cell area of its own cells, registers
     - 418.8 mW, 903,524 um2, 9,172
     - 427.8 mW, 909,091 um2, 9,172
   * - flat setup (func, slow)
     - +0.060 ns
     - +0.075 ns
   * - flat hold (slow, fast)
     - +0.203 ns, +0.095 ns
     - +0.142 ns, +0.084 ns
   * - flat shift setup
     - +23.967 ns
     - +24.346 ns
   * - static IR drop, both levels
     - 0.31 % (0.149 % partition, 0.161 % top)
     - 0.36 % (0.18 % partition, 0.18 % top)
   * - top's mutants (all, control)
     - 80 %, 85 %
     - 76.7 %, 80 %
   * - top's coverage (lines, branches)
     - 99.21 %, 98.13 %
     - 99.24 %, 98.21 %

The scan flush passed on the partition's 6 chains and the top's 32 chains, the unit
runs of the 1.0 RTL and of the 1.5 tree passed with the latency at 12 edges, and the
four-state checks of both passed. The sign-off bench measured 4.0 words per receive
cycle and 1.0 segment per system cycle at both levels.

Open
----

* The top's mutants: 76.7 % of 30 against 85 %. Six survivors are those of release
  1.4; the seventh, lane 4's short-run report in ``lane_deskew``, fails the new case
  ``short_marker_lanes`` in a hand-made copy, which the sign-off bench does not
  compile (``runs/align_1_5.rst``).
* Die area 9.80 mm2 against 7 mm2, and the starting utilizations (72.2 % partition,
  48.0 % top).
* The run used ``--record``, which does not combine with the release bars, so
  ``--release`` was not applied. The top's configuration leaves the kit's extra DRC
  rules out; they ran on the partition within its ``drc`` check.

Time
----

On 15 cores, beside a bench run at 3 simulator threads: the layouts and equivalences
in 14 minutes, ``spi4rx_port_compact`` in 87 minutes with 10 jobs,
``spi4rx_compact`` in 79 minutes with 10 jobs, and flat timing, measures, scan flush
and unit benches in 6 minutes.
