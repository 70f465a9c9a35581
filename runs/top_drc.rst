Extra DRC rules on the whole top
================================

``make top-drc`` (``signoff run signoff/spi4rx_drc.toml --only drc -j 8``) ran in the
release clone of cf3f1c5 after ``make signoff``, alone on the machine, on the frozen
top's GDS (the GDS of ``spi4rx``; the ECO'd top was not run). The command ran the
well, front-end and back-end tables and the extra rules in six groups side by side,
each at 1 to 3 GB.

The run gave no verdict. When the records were written, the well, front-end and
back-end tables and four of the six extra groups had ended, and two groups were still
running after 2 hours 5 minutes. The tables and groups that ended reported one marker
between them, of rule M4.d, and nothing else; the two open groups are not known.

The marker
----------

Rule M4.d (minimum Metal4 area, 0.144 um2) marked a polygon of 0.133 um2 at
(1888.49, 1656.38) to (1888.69, 1657.045), inside ``u_port1`` 2.4 um below its north
edge. In the command's copy of the GDS (``drc/checked.gds``) the partitions keep only
part of their shapes (Via4 and Metal5 hold no shape at that place, and the whole
copy holds 186,458 Metal4 shapes against 726,185 in the streamed GDS), and the Metal4 wire there has lost the
Via4 that it ends on, with that via's Metal4 enclosure. In the streamed GDS of both
tops and of the partition the merged polygon holds the enclosure and has 0.1449 um2,
which meets the rule; the partition's own run of the extra rules passed on the whole
partition (``runs/signoff_final.rst``).

The item stands in ``signoff/pending`` with a reason that starts with ``tool:``, and
``make check-area-markers`` stands in for it: it holds every M4.d marker of the run
against the merged Metal4 of the streamed GDS of ``spi4rx`` and ``spi4rx_eco`` and
passes on both (0.1449 um2). ``make test-area-markers`` feeds it the command's copy,
where it fails (0.133 um2).

Runs in release 1.1
-------------------

Three more runs were made, each from the same configuration with a patience of 24,
8 jobs, and each with its own output folder.

.. list-table::
   :header-rows: 1

   * - GDS
     - beside it
     - result
   * - release 1.0 top (the layout of cf3f1c5), repeat
     - nothing large at first, then the 1.1 layout trials and bench runs
     - well, front-end and back-end tables and four extra groups ended within 34
       minutes, with the one M4.d marker below; extra groups 0 (181 rules, among them
       the latch-up rules) and 4 (LU.c, LU.c1) were still running after 1 hour 11
       minutes, at 2.9 and 1.9 GB, when the run was stopped to start the 1.1 run.
       The machine's used memory peaked at 17.8 GB during the run.
   * - release 1.1 top (``build/spi4rx_eco2/final.gds``), ``make top-drc-eco2``
       by hand into its own folder
     - two sign-off runs of the 1.1 configurations and the release run's layout
     - the four first extra groups grew to 14.0, 10.3, 5.3 and 6.3 GB within 11
       minutes, the machine ran out of memory, and a watchdog stopped the DRC run
       after 892 s (exit 143) so that the release run survived. No group had ended.

   * - release 1.1 top, ``make top-drc-eco2`` by hand into its own folder, after the
       release run
     - nothing large
     - started at 19:38; the command's copy of the GDS was written at 19:43, and the
       well, front-end and back-end tables and extra groups 1, 2, 3 and 5 ended by
       20:15 with the same single M4.d marker and nothing else. Extra groups 0 and 4
       were still running after 35 minutes, at 1.9 and 2.8 GB, when this record was
       written; the run ends with the session. The machine's used memory peaked at
       12.9 GB, 9.9 GB of it in the DRC processes.

The 1.1 top differs from the 1.0 top only inside the partitions (51 cells and their
wires each), and every group that ended on it agrees with the 1.0 runs. Groups 0 (181
rules, the latch-up rules among them) and 4 (LU.c, LU.c1) have not ended in any run,
after 71 minutes at the longest; a verdict needs the machine alone for well over two
hours. The extra rules on the whole top therefore stay without a verdict, and the
pending row stays open. The attempt beside the release run had a copy of 265.6 MB
where this one has 169.0 MB, as the 1.0 runs do; the larger copy and its memory were
not looked into. On the 1.1 run's marker ``make check-area-markers-eco2`` gives
0.1449 um2 on the streamed 1.1 GDS (pass) and the stand-in gives 0.1330 um2 on the
command's copy (fail).


Where the marker lies
---------------------

The repeat run on the 1.0 top gives the same single M4.d marker, (1888.49, 1656.38) to
(1888.69, 1657.045), 0.133 um2, in ``u_port1`` 2.375 um below its north edge
(y = 1659.42), and no other marker in the groups that ended.

The command's copy of the GDS is one flat top cell with every top-level shape and all
412,451 top-level standard cells. Of the four partitions it keeps only TopMetal1 (the
grid) and some whole, unclipped routing shapes within about 2.5 um of a north or
south partition edge: 369 Metal1, 6,408 Metal2, 729 Metal3, 73 Metal4 and 90 Metal5
shapes in all, and no via, cell, macro, boundary or pin shape. The selection is not a
fixed ring (the partition has 161 Metal4 shapes within 2.44 um of its north edge, the
copy keeps 4 to 31 a partition, different in each of the four identical partitions)
and not the tile grid. The tiled deck, which covers only the front-end and back-end
tables, uses 200 x 200 um tiles with a 12 um border; its nearest tile lines lie 91.6
um (x = 1980.32) and 73.0 um (y = 1730.05) from the marker. The extra-rule decks that
hold M4.d run flat, with no tiles and no clip. The rule by which the command selects
the kept shapes was not found, and its source was not read.

.. list-table:: Window (1885.5, 1653.5) to (1891.5, 1661.5)
   :header-rows: 1

   * - shape
     - streamed GDS
     - command's copy
   * - Metal4 wire (1888.49, 1656.38) to (1888.69, 1657.0)
     - present
     - present
   * - Via3 at (1888.59, 1656.9) with its Metal3 and Metal4 pads
     - present
     - pads present, cut missing
   * - Via4 at (1888.59, 1656.48) with its Metal4 pad (1888.485, 1656.335) to
       (1888.695, 1656.625)
     - present
     - cut and both pads missing
   * - Metal5 wires across the window
     - 9 shapes
     - none
   * - lower vias, cell shapes, partition boundary
     - present
     - missing

The merged Metal4 polygon there is 0.1449 um2 in the streamed GDS and 0.133 um2 in the
copy; the difference is the Via4's Metal4 enclosure, which the copy drops. Of the 36
merged Metal4 polygons of the copy that touch a partition, 27 lost a via pad in the
same way (0.009 to 0.018 um2 less), all 0.70 to 2.38 um below a north edge; only the
marker falls below 0.144 um2, the next smallest being 0.153 um2 (0.162 um2 streamed)
in ``u_port0``. ``scripts/check_area_markers.py`` on the repeat run's report gives
0.1449 um2 on the streamed GDS (pass) and 0.1330 um2 on the copy (fail).

Release 1.2
-----------

The extra-rule run of the compact top (``make top-drc-compact``,
``signoff/spi4rx_compact_drc.toml``, patience 24) was not started: the session that
laid the compact block out had no two hours left with the machine alone. It stays
without a verdict, and the M4.d row was not tried again on the new GDS. The compact
partition passed the extra rules on its own (``runs/release_1_2.rst``).

Release 1.3
-----------

The extra-rule run of the compact top was not started for release 1.3 either: the
session's machine was busy with the layouts and both sign-off runs until its last
hours, and the run needs it alone for over two hours. The whole top stays without a
verdict on the extra rules, and the M4.d row of the 1.0 top was not tried again (its
layout was not built in this session). The 1.3 partition passed the extra rules
within its own sign-off run (``runs/release_1_3.rst``).

Retry with signoff 1.6d
-----------------------

``signoff run signoff/spi4rx_compact_drc.toml --only drc`` ran on the top of release
1.4 (working build, the same routed DEF as the release run) until it had written its
copy of the GDS, and was then stopped, beside the release run. A count of the shapes
in the copy and in the streamed GDS, flattened, gives the same numbers:

.. list-table::
   :header-rows: 1

   * - layer
     - ``drc/checked.gds``
     - ``final.gds``
   * - Metal4
     - 884,182
     - 884,182
   * - Via3
     - 1,142,289
     - 1,142,289
   * - Via4
     - 586,490
     - 586,490
   * - Metal5
     - 384,262
     - 384,262

The copy now keeps the partitions whole, so the cause of the M4.d marker appears to
be gone. The extra rules on a whole top were not run to a verdict: groups 0 and 4 had
not ended after 71 minutes in earlier runs, and the machine was busy with the release
run. The pending row stays open without the ``tool:`` reason.

Stricter antenna rules at the partitions' edges
-----------------------------------------------

The sign-off command reads each partition through its abstract, which carries no
antenna values, and the kit's antenna deck passes a net whose driver only a higher
metal joins. A scratch copy of the kit's antenna deck that counts no gate as
protected by such a driver ran on the top's GDS of release 1.4 (the release run's
``final.gds``, same checksum), with KLayout in batch mode on one core, beside the
release run: 81.2 million polygons, 78 minutes, 6.4 GB at most, and no marker in any
of its rules (Ant.a to Ant.i). The flow puts an antenna diode beside each partition
input and each gate that a partition drives. The copy of the deck is not kept in the
project and the run is not part of ``make``; it had no bad input to fail on.
