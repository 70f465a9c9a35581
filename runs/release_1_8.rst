Release 1.8
===========

The release run is of commit f125404, whose RTL and bench are those of the release;
the later commits add the word model of the training-word test, the records and the
documents. Three runs made the release:

* ``make compact-gds compact-views compact-equiv THREADS=8`` at f125404's RTL (the
  tree of 1.8 before its bench patch was committed, the same RTL file for file) laid
  both levels out from synthesis and proved both routed netlists equivalent to the
  RTL.
* ``make signoff SIGNOFF_ARGS=--record`` on a clone of f125404 whose build held those
  layouts (the stages rerun on a change of their inputs' content, and none ran
  again). It proved both routed netlists equivalent to the RTL, ran the whole
  sign-off command on the partition and then on the top, flat timing, the measures,
  the scan flush, the unit benches of the 1.0 RTL and of the 1.8 tree and both
  four-state checks, and ended with exit status 0.
* ``make handoff THREADS=4`` on another clone of f125404 with the same layouts, which
  wrote 38 files and the MANIFEST (1.3 GB) and whose check passed at both levels.

Verdicts
--------

The command's printed summary of each level is kept in ``runs/release_1_8/``, and the
project's checks in ``project_checks.log`` there::

    SIGNOFF PASS spi4rx_port_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN spi4rx_compact (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record
    PASS  flat setup slack 0.084 ns in func mode at the slow corner
    PASS  flat hold slack 0.080 ns in func mode at the fast corner
    PASS  static IR drop of both levels 0.37 %, limit 3.0 %

The top's ``levels`` check read the partition's report of the same run, which says
PASS. The top is open on its two pending rows, the die area and its mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - partition: verdict, setup, hold, power
     - PASS, +0.133 ns, +0.097 ns, 92.4 mW
     - PASS, +0.089 ns, +0.080 ns, 92.0 mW
   * - partition: synthesized cells, registers, cell area
     - 66,018, 8,577, 1,256,067 um2
     - 65,610, 8,577, 1,245,934 um2
   * - partition: mutants (all, control), coverage (lines, branches)
     - 90 %, 80 %; 99.64 %, 99.09 %
     - 90 %, 80 %; 99.64 %, 99.09 %
   * - top: verdict
     - OPEN on mutants and die area (both pending rows)
     - OPEN on mutants and die area (both pending rows)
   * - top: setup, hold
     - +0.248 ns, +0.080 ns
     - +0.096 ns, +0.086 ns
   * - top: power, cell area of its own cells, registers
     - 425.0 mW, 917,357 um2, 9,172
     - 421.9 mW, 901,508 um2, 9,172
   * - flat setup (func, slow)
     - +0.135 ns
     - +0.084 ns
   * - flat hold (slow, fast)
     - +0.236 ns, +0.083 ns
     - +0.235 ns, +0.080 ns
   * - flat shift setup
     - +24.394 ns
     - +24.717 ns
   * - static IR drop, both levels
     - 0.39 % (0.20 % partition, 0.19 % top)
     - 0.37 % (0.17 % partition, 0.20 % top)
   * - top's mutants (all, control)
     - 76.7 %, 80 %
     - 76.7 %, 85 % (seven and three survivors, all of release 1.7)
   * - top's coverage (lines, branches)
     - 99.25 %, 98.24 %
     - 99.25 %, 98.24 %

The scan flush passed on the partition's 6 chains and the top's 32 chains, the unit
runs of the 1.0 RTL and of the 1.8 tree passed with the latency at 12 edges, and the
four-state checks of both passed. The sign-off bench measured 4.0 words per receive
cycle and 1.0 segment per system cycle at both levels. The partition starts placement
at 72.8 % and the top at 48.0 % (``make compact-check`` on the same layout).

Layout
------

Both levels were laid out from synthesis (65,614 cells in the partition's synthesis
log, 65,610 in sign-off's size figures). Worst slacks by stage, in ns (stage
reports); the routes end with no violation:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - route
     - ECO stage (setup, hold)
   * - partition, 1.7
     - +0.16
     - +0.08
     - +0.08, +0.10
   * - partition, 1.8
     - -0.13
     - -0.02
     - +0.03, +0.08
   * - top, 1.8
     - +0.46
     - -0.14
     - +0.07, +0.09

The partition's setup margin at sign-off fell from +0.133 to +0.089 ns with no change
of constraints or flow. Sign-off's worst setup path is the read request from the
``sys_clk`` input ``rd_region[2]`` to ``u_read.issue_addr[7]``, logic that the mend
does not touch, so the loss comes from the placement of the changed netlist.

The first CI run of main at 2a4b90c stopped in the project's placed check of the
partition (``make compact-check-placed``), which this release run does not include,
on the same path before the clock tree::

    FAIL  setup slack -0.128 ns in func mode at the slow corner (spi4rx_port/placed/slack/setup/func/slow_1p08V_125C)

    Startpoint: rd_region[2] (input port clocked by sys_clk)
    Endpoint: u_read.issue_addr[7]$_DFFE_PP_
                            1.608    1.608 ^ input external delay
                                     6.037   data arrival time
                                     5.909   data required time
                                    -0.128   slack (VIOLATED)

With ideal clocks the input budget counts from the clock edge at the pin, and behind
the clock tree from the tree's mean arrival. The routed database gives +0.03 ns on
this path in the flow's own extraction and sign-off +0.089 ns. The check reran on the
release run's layout in a clone of 2a4b90c with the same result, and its item is now a
row of ``signoff/pending``, so the check reports it open. On the same layout
the top's placed check passed in both modes, and the later CI steps passed too: the
routed checks of both levels with their bad cases, the scan flush of both levels with
its bad cases and the equivalence of both routed netlists. The CI draw of mutants was
not run again there, and the release run's mutant figures stand.

Open
----

* The top is not signed off: the die area and its mutants (pending rows). The
  survivors of both draws and the cases that catch them are in
  ``runs/align_1_8.rst``.
* The kit's extra DRC rules on the whole top were not run (as in release 1.7).
