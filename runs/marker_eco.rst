Marker-set ECO on the released partition
========================================

The fix of rows F6 and F7 was taken into the routed partition of release 1.0 as a
second ECO. The start is the routed ``spi4rx_port_eco`` database as the release
builds it (``build/spi4rx_port_eco/eco.odb``, byte for byte the database of the
release run of cf3f1c5 in the working build). The patches apply on top of the
starved-window patches (``make eco2-src``).

Benches first
-------------

The bench patch was committed before the RTL patch (63e9fcd). On the 1.0 RTL with the
new benches (``make eco2-bench-old``) the two fault cases fail as they must::

    FAIL  spi4rx_tb +test=false_marker_early seed 1
    port 1 ERRORS 00000001 after a kept training with a false marker on lane 13, expected no slip or DIP-4 error
    port 1 slipped at the training after its receive reset, ERRORS 00000002
    FAIL  spi4rx_tb +test=clock_stop_train seed 1
    port 2 ERRORS 00000002 after the training after the clock restart, expected no slip or DIP-4 error

``false_marker_late`` and ``starved_drift`` pass on both trees. On the 1.1 tree
(``make eco2-bench``) all 16 runs pass: the 12 of the sign-off bench list and the four
new ones. After the release run, ``train_repeat`` (two trainings back to back) joined
them and the last run of the sign-off list; it fails on the 1.0 RTL with
``port 1 ERRORS 00000003 after two trainings back to back`` and on the mutant
``set_done`` stuck at 0, which the release run's mutant check had left surviving, and
passes on 1.1 (``runs/release_1_1.rst``, Mutants). ``make eco2-unit`` runs the 38 unit runs on the 1.1 tree at seed 1 (all
pass, latency 12 edges).

A first rule, rejected
----------------------

The first proposal blocked marker confirmation in the cycle of the decision, from the
full fresh and spread compare of all 17 ages. Its delta copied that compare (297
gates from a synthesis of the compare alone) next to ``align_load`` and gated every
lane's confirmation with it. A trial on the released database missed setup through
the new cells by far, and the repair round, which may touch only new cells, made it
no better::

    Worst max slack through the new cells: -6.192016      (before repair)
    Worst max slack through the new cells: -7.137312      (after repair)

The path runs from a lane's age register through 22 levels of the compare and the
lane's own confirmation logic into its ``armed`` register, 13.4 ns at the slow corner
against 7.2 ns. The rule of release 1.1 uses only the armed flags: their AND blocks
confirmation, and its registered copy withdraws and drops the markers.

Delta and equivalence
---------------------

``scripts/eco_markers_delta.py`` writes 51 cells into the released ECO netlist and
diverts the readers of 34 nets. Two points needed care and were found by the
equivalence check:

* The marker keys (``after_long``, ``after_ten``) have an enable, which synthesis
  builds as a hold path through the register's own input cone. Moving every reader
  of the key to the gate put the gate into the hold path, and the check found 17
  differing points, one a lane, with the suspect named at the key's data input. The
  own cone now keeps reading the register.
* On six lanes (5, 6, 8, 9, 10 and 16) the confirmation reads the key only through an
  inverter of that hold path. There an OR gate with ``set_full`` takes the inverter's
  outside readers.

The delta of the synthesized netlist is proved equal to the 1.1 RTL, and so is the
routed ECO netlist (``make eco2-equiv``, ``EQUIV PASS: spi4rx_port``).

Layout
------

``eco/marker_set.tcl`` on the released database, 4 threads, about one minute for the
layout and two for the views::

    51 new cells, set_done on clknet_leaf_973_rx_clk, ahead of u_lanes.u_align.align_load$_DFF_P_ in its chain
    Worst max slack through the new cells: 0.438731
    Worst min slack through the new cells: 0.34503

No repair round ran, and the router left no violation. A first layout with the drop
gate at the end of ``armed``'s input (``D && !set_done``) gave +0.05 ns, since that path
was already the lane's longest; withdrawing the marker at the register's output
(``marked``) keeps the gate off it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 ECO (start)
     - 1.1 ECO
   * - standard cells, fillers and SRAMs aside
     - 75,924
     - 75,975 (51 added, 0 removed, 0 resized)
   * - cells moved
     - n/a
     - 0 (0.000 %, goal at most 1,518)
   * - nets touched, rerouted, rerouted though untouched
     - n/a
     - 91, 77, 37
   * - pins, pin order, macros, outline
     - n/a
     - unchanged (``make eco2-compare``)
   * - scan chains flushed
     - 6
     - 6 (``make eco2-scan-flush``, ``set_done`` included)

Not run here: the gate-level simulation of the new cases on the ECO netlist outside
sign-off's own ``gatesim`` check.
