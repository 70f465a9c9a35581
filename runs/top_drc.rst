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
