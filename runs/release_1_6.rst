Release 1.6
===========

The release commit is a71f58b; its layout is that of 740abd9, which differs from it
in the sign-off bench's errors test alone. Two runs made the release:

* ``make signoff SIGNOFF_ARGS=--record`` started at 14:54 on a clone of 740abd9
  whose build had laid out both levels from synthesis on the compact outline at
  eed52ae, from the same RTL (the stages rerun on a change of their inputs'
  content, and none ran again). It proved both routed netlists equivalent to the
  RTL, ran the whole sign-off command on the partition and then on the top, flat
  timing, the measures, the scan flush, the unit benches of the 1.0 RTL and of the
  1.6 tree and both four-state checks. An earlier start of the same command at
  eed52ae was stopped during the top's sign-off (``runs/drop_1_6.rst``).
* ``signoff run signoff/spi4rx_port_compact.toml -j 6 --record`` on a clone of
  a71f58b, with the partition's build folder copied from the first clone, so on the
  same layout files. ``make handoff THREADS=4`` and ``make pictures-compact`` ran in
  that clone too, with the top's build folder copied as well.

Verdicts
--------

The command's printed summary of each run is kept in ``runs/release_1_6/``, and the
project's checks of the first run in ``project_checks.log`` there::

    SIGNOFF FAIL spi4rx_port_compact (not signed off): 28 passed; failed: mutants; ...   (740abd9)
    SIGNOFF PASS spi4rx_port_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (a71f58b)
    SIGNOFF FAIL spi4rx_compact (not signed off): 27 passed; failed: levels; open: mutants, goals; ...   (740abd9)
    PASS  flat setup slack 0.095 ns in func mode at the slow corner
    PASS  flat hold slack 0.097 ns in func mode at the fast corner
    PASS  static IR drop of both levels 0.37 %, limit 3.0 %

The top's ``levels`` check read the partition's report of 740abd9, which says FAIL.
At a71f58b, ``signoff run --only levels`` on the top read the partition's new report
and passed (``spi4rx_compact_levels.log``); the top's whole sign-off did not run
again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - partition: verdict, setup, hold, power
     - PASS, +0.179 ns, +0.084 ns, 93.3 mW
     - PASS (a71f58b), +0.150 ns, +0.106 ns, 91.7 mW
   * - partition: synthesized cells, registers, cell area
     - 64,014, 8,537, 1,246,966 um2
     - 64,050, 8,537, 1,234,988 um2
   * - partition: mutants (all, control), coverage (lines, branches)
     - 86.7 %, 85 %; 99.63 %, 99.07 %
     - 86.7 %, 85 %; 99.63 %, 99.07 % (a71f58b); 83.3 %, 85 % at 740abd9
   * - top: verdict
     - OPEN on mutants and die area (both pending rows)
     - FAIL on levels, OPEN on mutants and die area (both pending rows)
   * - top: setup, hold
     - +0.076 ns, +0.081 ns
     - +0.098 ns, +0.092 ns
   * - top: power, cell area of its own cells, registers
     - 427.8 mW, 909,091 um2, 9,172
     - 421.1 mW, 895,796 um2, 9,172
   * - flat setup (func, slow)
     - +0.075 ns
     - +0.095 ns
   * - flat hold (slow, fast)
     - +0.142 ns, +0.084 ns
     - +0.184 ns, +0.097 ns
   * - flat shift setup
     - +24.346 ns
     - +24.293 ns
   * - static IR drop, both levels
     - 0.36 % (0.18 % partition, 0.18 % top)
     - 0.37 % (0.17 % partition, 0.20 % top)
   * - top's mutants (all, control)
     - 76.7 %, 80 %
     - 76.7 %, 80 % (the same seven and four survivors)
   * - top's coverage (lines, branches)
     - 99.24 %, 98.21 %
     - 99.24 %, 98.21 %

The scan flush passed on the partition's 6 chains and the top's 32 chains, the unit
runs of the 1.0 RTL and of the 1.6 tree passed with the latency at 12 edges, and the
four-state checks of both passed. The sign-off bench measured 4.0 words per receive
cycle and 1.0 segment per system cycle at both levels. ``make handoff`` wrote 34
files and the MANIFEST (1.3 GB) and its check passed at both levels.

Open
----

* The top is not signed off: ``levels`` at 740abd9 (above), the top's mutants at
  76.7 % and the die area (pending rows). The top's whole sign-off did not run at
  a71f58b.
* The partition's survivors at a71f58b are listed in ``runs/drop_1_6.rst``.
