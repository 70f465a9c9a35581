Seed sweep of the benches
=========================

Sign-off's bench check and ``make unit`` run every bench at seed 1, and the patched
benches of the ECO ran at seed 1 only. ``make seed-sweep`` (89a60db, outside CI and
``make signoff``) runs each of the 38 unit runs and the 14 system-bench runs (the 12
of the sign-off bench check, and ``phases`` and ``marker_wrap`` alone) at each seed
of ``SWEEP_SEEDS``, on the frozen tree or, with ``SWEEP_SRC=build/eco/src``, on the
patched one. Each run is judged by its bench's verdict line. The sweeps ran on the
RTL of the freeze (69f437d) and its ECO patches, one simulator thread a run.

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - frozen, 1 to 12
     - 624
     - 606
     - 18
   * - patched, 1 to 12
     - 624
     - 606
     - 18, the same runs and seeds
   * - frozen, 13 to 24
     - 624
     - 597
     - 27
   * - patched, 13 to 24
     - 624
     - 595
     - 29: the frozen tree's 27, and ``voting`` at seeds 14 and 18

Every unit run passes at every seed, the patched ``edge_vote_tb`` and
``spi4rx_port_tb`` with the starved-window cases included. The system bench's
``voting`` run, which carries the ECO's cases on the patched tree, passes at seeds 1
to 12 and fails at 14 and 18. The failures are all in the system bench:

.. list-table::
   :header-rows: 1

   * - run
     - failing seeds of 1 to 24
     - review row
   * - ``marker_wrap``
     - 2, 3, 5, 8, 10, 11, 13, 15, 16, 17, 19, 20, 22, 23
     - F6
   * - ``phases``
     - 2, 6, 9, 15, 17, 18, 20
     - F6
   * - ``phases+marker_wrap`` (the sign-off run)
     - 2, 3, 5, 6, 8, 9, 10, 11, 13, 15, 16, 17, 18, 19, 20, 22, 23
     - F6
   * - ``rxclk_stop``
     - 9, 21
     - F7
   * - ``voting``, patched tree only
     - 14, 18
     - F7
   * - ``latency+wander``
     - 13, 14
     - F8
   * - ``offline+open_offline``
     - 14, 19
     - F9
   * - ``workload``
     - 14
     - F10

Probes on a scratch copy of the bench (not committed) printed each port's alignment
loads, slips and error events. In the failing ``rxclk_stop`` runs, in
``offline+open_offline`` at seed 14 and in the patched ``voting`` runs at seeds 14 and
18 (after port 3's receive reset among the starved-window cases), a port aligned
with a delta of 11 bits where every other alignment of the run took 10, and slipped; F6's false marker is the likely cause and
has not been shown. For F8, F9 at seed 19 and F10 the alignments were ordinary and
the cause was not found. The RTL is frozen, so the faults stand as listed misses;
``make seed-sweep`` fails while they do.

Sign-off's own bench runs (seed 1) pass at both levels, in the release run too.

Release 1.1
-----------

``make seed-sweep-eco2`` runs the same unit runs and system runs, and the four new
system runs (``false_marker_early``, ``false_marker_late``, ``clock_stop_train``,
``starved_drift``), at seeds 1 to 24 on the 1.1 tree (both patch sets, 3c843ab), three
simulator processes of one thread each:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.1, 1 to 24
     - 1,344
     - 1,344
     - 0

Every run that failed on the 1.0 tree passes: ``marker_wrap``, ``phases``,
``rxclk_stop`` and the patched ``voting`` through the marker rule (F6, F7), and
``latency+wander``, ``offline+open_offline`` and ``workload`` through the bench fixes
(F8 to F10). ``workload`` measures 4.000 words per receive cycle at every seed, now
over the slots in which the transmitter offers payload. The latency run's phase wrap
now comes from a stretch of short packets that every window of lane 16 decides; on the
1.0 RTL it had come from the timing of F6's realignments.

With ``train_repeat``
~~~~~~~~~~~~~~~~~~~~~

The bench case ``train_repeat`` (fc5c53d) joined the sign-off run list and the new
system runs after the sweep above. ``make seed-sweep-eco2 SWEEP_JOBS=5`` ran again at
2d2d4a1 on the same 1.1 tree, now 57 runs a seed (38 unit runs, the 12 runs of the
sign-off list with ``phases+marker_wrap+train_repeat`` as the last, ``phases`` and
``marker_wrap`` alone and the five new system runs), one simulator thread each, in
6 minutes:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.1, 1 to 24
     - 1,368
     - 1,368
     - 0

``train_repeat`` passes at every seed, alone and in the sign-off run. An earlier start
of the same sweep, at 21:46, failed 345 runs because another make rebuilt the patched
tree under it; it is not counted.
