Release 1.4
===========

The release commit is 8fbcfd5. ``make signoff SIGNOFF_ARGS=--record`` started at
00:52 on a clone of f4de1ce with an empty ``build/``. The partition's sign-off ran at
that commit. The clone then moved to 8fbcfd5 before the top's run began: the commits
between take the extra bench out of the top's configuration (``runs/reset_1_4.rst``)
and change documents, the pending list and the hand-off's release label, and nothing
that either level builds. Later commits add records, documents and a listed miss of
``make mends-bench``.

Both levels were laid out from synthesis on the compact outline. The partition's
synthesized netlist, routed DEF and GDS came out equal byte for byte to those of
release 1.3, since its RTL did not change, and the top's routed DEF equals the working
build's of ``runs/reset_1_4.rst``. Both routed netlists were proved equivalent to the
RTL. ``make handoff THREADS=4`` ran in the same clone after ``make signoff``.

Verdicts
--------

The command's printed summary of each run is kept in ``runs/release_1_4/``, and the
project's checks in ``project_checks.log`` there::

    SIGNOFF PASS spi4rx_port_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN spi4rx_compact (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record
    PASS  flat setup slack 0.060 ns in func mode at the slow corner
    PASS  flat hold slack 0.095 ns in func mode at the fast corner
    PASS  static IR drop of both levels 0.31 %, limit 3.0 %

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition: verdict, setup, hold, power
     - PASS, +0.088 ns, +0.095 ns, 90.9 mW
     - PASS, +0.088 ns, +0.095 ns, 90.9 mW
   * - top: verdict
     - FAIL (mutants before their pending row), open on die area
     - OPEN on mutants and die area (both pending rows)
   * - top: setup, hold
     - +0.019 ns, +0.088 ns
     - +0.058 ns, +0.095 ns
   * - top: power, cell area of its own cells, registers
     - 419.2 mW, 894,267 um2
     - 418.8 mW, 903,524 um2, 9,172
   * - flat setup (func, slow)
     - -0.509 ns (``sys_rst_n`` to ``u_port3``)
     - +0.060 ns (``u_axi.axi_rdata[15]``)
   * - flat hold (slow, fast)
     - +0.203 ns, +0.090 ns
     - +0.203 ns, +0.095 ns
   * - flat shift setup
     - +23.772 ns
     - +23.967 ns
   * - static IR drop, both levels
     - 0.35 %
     - 0.31 % (0.149 % partition, 0.161 % top)
   * - top's mutants (all, control)
     - 80 %, 85 %
     - 80 %, 85 %, the same six survivors in the draw of all modules
   * - top's coverage (lines, branches)
     - (in its run's report)
     - 99.21 %, 98.13 %
   * - hand-off
     - 30 files and the MANIFEST, 1.3 GB
     - 30 files and the MANIFEST, 1.3 GB, check passes at both levels

The scan flush passed on the partition's 6 chains and the top's 32 chains, the unit
runs of the 1.0 RTL and of the 1.3 tree passed with the latency at 12 edges, and the
four-state checks of both passed.

Open
----

* The top's mutants: the same six survivors as in release 1.3. Five cases of ``make
  mends-bench`` catch five of them by hand-made mutant copies, and the sixth changes
  no output, but the sign-off bench does not compile the cases (``runs/reset_1_4.rst``).
* Die area 9.80 mm2 against 7 mm2, and the starting utilizations, as in release 1.3.
* The run used ``--record``, which does not combine with the release bars, so
  ``--release`` was not applied. The top's configuration leaves the kit's extra DRC
  rules out; they ran on the partition within its ``drc`` check.

Time
----

On 15 cores, beside other work (a mutant trial at 6 jobs until 01:51, a stricter
antenna run on one core and a seed sweep at 4 jobs): the layouts and equivalences in
16 minutes, ``spi4rx_port_compact`` in 110 minutes with 10 jobs, ``spi4rx_compact``
in 82 minutes with 10 jobs, flat timing, measures, scan flush and unit benches in 5
minutes, and the hand-off in about 2.
