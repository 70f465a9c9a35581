Release 1.2
===========

The release commit is 4fe7efb. ``make signoff SIGNOFF_ARGS=--release`` ran once on a
fresh clone of it with an empty ``build/``, and the clone was not changed while it
ran: both levels laid out on the compact outline from the 1.1 RTL, both routed
netlists proven equivalent to it, the whole sign-off command under the release bars
on ``spi4rx_port_compact`` and then on ``spi4rx_compact``, then flat timing of the
compact block, its measures, the scan flush of both levels and the unit benches of
both trees. ``make handoff`` followed in the same clone. The run started at 00:18 and
ended at 02:36; make's exit status was 2, from the top's SIGNOFF FAIL on the die-area goal and from flat timing, whose setup check at the slow corner failed by 0.136 ns (below).

A first attempt
---------------

A first clone of af84f33 ran the same command from 22:30. Its layouts equal those of
the release run byte for byte, and both equivalences passed. The partition's run
ended SIGNOFF FAIL on ``record`` alone, 29 checks passed
(``runs/release_1_2/attempt1_spi4rx_port_compact.log``): ``runs/signoff.csv`` had no
row for the compact configurations, since ``--record`` and ``--release`` do not go
together. The attempt was stopped during the top's run. The partition's rows were
then written from that whole run's report, and the top's from a run of its recorded
checks on the same layout and from the bench run of the compact top
(``scripts/record_rows.py``; e11c199, 4fe7efb), and the release run started again on
a new clone.

Verdicts
--------

The command's printed summary of each run is kept in ``runs/release_1_2/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - release verdict
     - checks
   * - ``spi4rx_port_compact``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``spi4rx_compact``
     - SIGNOFF FAIL
     - 30 passed; failed: goals (die area 9.80 mm2 against at most 7 mm2, a pending row, which the release bars do not allow); not applicable: frozen, rebuilt, faults

Under the release bars the kit's extra DRC rules are left out above 10,000 cells, so
``drc`` is the main rules at both levels. The extra rules passed on the compact
partition in a run of ``drc`` alone outside the release bars on the same GDS (1,496 s,
``runs/release_1_2/extra_drc_spi4rx_port_compact.log``). They were not run on the whole
compact top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spi4rx_port_compact``
     - ``spi4rx_compact``
     - release 1.1 (partition, top)
   * - setup slack, slow corner (ns)
     - +0.229
     - +0.129
     - +0.183, +0.096
   * - hold slack, fast corner (ns)
     - +0.086
     - +0.079
     - +0.083, +0.074
   * - clock skew, port skew (ns)
     - 0.209, 0.114
     - 0.267, 0.094
     - 0.175, 0.085; 0.437, 0.134
   * - clock slew at the typical corner (ps)
     - 63
     - 63
     - 103, 72
   * - static IR drop
     - 0.148 %
     - 0.166 %
     - 0.149 %, 0.108 %
   * - die area (mm2)
     - 1.994
     - 9.799
     - 2.135, 11.04
   * - placed cells, cell area (um2)
     - 75,189, 1,170,482
     - 44,196, 913,864 (top cells)
     - 75,975, 1,172,981; 46,731, 901,833
   * - synthesized cells
     - 59,324
     - 22,684 (top)
     - 59,074, 22,684
   * - mutants caught (all, control)
     - 96.7 %, 95 %
     - 90 %, 80 %
     - 93.3 %, 95 %; 90 %, 80 %
   * - line and branch coverage
     - 99.56 %, 99.16 %
     - 99.12 %, 98.14 %
     - 99.56 %, 99.16 %; 99.12 %, 98.14 %
   * - power at the workload (mW)
     - 89.6
     - 413.4
     - 90.2, 407.0

Project checks
--------------

The project's own checks ran on the sign-off extractions of both levels
(``runs/release_1_2/project_checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func mode, slow corner
     - **FAIL**: setup -0.136 ns, hold +0.207 ns
   * - flat timing, func mode, fast corner
     - hold +0.081 ns
   * - flat timing, shift mode
     - setup +24.710 ns, hold +0.207 ns (slow) and +0.081 ns (fast)
   * - measures
     - IR drop of both levels 0.31 % (0.15 % partition, 0.17 % top) against 3 %; system
       clock across both levels 2.532 to 3.032 ns at the slow corner
   * - scan flush
     - 6 partition chains and 32 top chains, 11,230 cycles each
   * - unit benches
     - 38 unit runs on each tree pass, ``latency_edges`` 12 within 12
   * - ``make handoff`` in the same clone
     - 28 files and the MANIFEST, 1.2 GB, the check passes at both levels, 53 s

The flat setup miss is on the segment outputs at the west end of the north edge::

    seg_data[493] (output)                  5.57    5.70   -0.14 (VIOLATED)
    seg_data[275] (output)                  5.57    5.70   -0.13 (VIOLATED)
    seg_data[503] (output)                  5.57    5.65   -0.08 (VIOLATED)

Each starts at ``u_merge.ready_q``, the skid's select at the centre of the band, which
reaches the output multiplexers of line 0 up to 2.4 mm away through a chain of
buffers (2.74 ns from its clock pin to the pin). The output budget of 3.2 ns is taken
against a partition register's clock arrival, 2.438 ns at the slow corner, while the
merge's register is clocked at 2.960 ns, so flat timing sees the 0.5 ns spread of
``sys_clk`` across both levels that the top's run, with the partitions by their views,
does not. Review row C3 named these paths. The fix is left for the next change: a
copy of ``ready_q`` in each slice, or the output multiplexers held under their pins.

Time
----

From 00:18 to 02:36 on 15 cores, 2 hours 18 minutes: the layouts of both levels
and both equivalences in 8 minutes, ``spi4rx_port_compact`` in 65 minutes with 10
jobs, ``spi4rx_compact`` in 65 minutes with 10 jobs, and flat timing, measures, scan
flush and unit benches in 2 minutes. The first attempt's partition run, beside a CI
rehearsal, took 62 minutes.
