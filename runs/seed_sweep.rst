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

Release 1.4 tree
~~~~~~~~~~~~~~~~

``make seed-sweep-mends SWEEP_JOBS=4`` ran at f4de1ce on the 1.3 tree with the top's
reset change of release 1.4, 72 runs a seed (the unit runs, the sign-off list, the
1.1 system runs and every 1.3 case but ``axi_reset``), one simulator thread each, in
25 minutes:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.4, 1 to 24
     - 1,728
     - 1,727
     - 1 (``far_move_repeat`` at seed 23)

``far_move_repeat`` (added after the 1.3 sweep) fails at seed 23 on the 1.4 tree and
on the 1.3 RTL alike, and at seeds 47 and 53 of a scratch run at seeds 25 to 60 (3 of
60 seeds)::

    BENCH FAIL at 4284952: port 1 status channel: framing slot repeated
    BENCH FAIL at 14171720: port 1 channel 7: packet 4 of 81 bytes never delivered
    BENCH FAIL at 14171720: 3 packets still owed after 1500 cycles

The second training realigns port 1 (a 17-bit move of RCTL and lanes 0 to 3) at
receive cycle 662, and the aligner then watches the runs after the set's markers for
three cycles. The payload right behind the training's 16 idles keeps lane 13 low for
21 bits and then high for 3, the marker shape of lanes 12 to 15, so ``lane_deskew``
confirms a new marker on lane 13 at cycle 663. Its ``run_short`` covers the run after
the lane's newest marker, whichever it is, and this 3-bit run ends at 664, so
``lane_align`` (``run_failed``) takes the alignment back. The port stays online and
not aligned with no training to follow, and nothing more is decoded. This breaks the
plan's rule that only a marker run of the decided set that ends short takes the
alignment back. Lanes 13 and 14 can be hit here, whenever the first payload words
behind a realigning training hold the lane low and the next run ends within the
watch.

A scratch change to ``lane_deskew`` (a flop per lane that marks the age as counted
from the last complete set's marker, set by ``set_full`` and cleared by ``confirm``,
and ``run_short`` reported only then) passed the case at seeds 1 to 60, the 38 system
runs at seed 1 as before, 15 alignment cases at seeds 2 to 8 and the lane units. It
changes the partition, which was not laid out or signed off again in this session, so
the run stays a listed miss: ``make mends-bench`` requires it to fail at seed 23 on
these lines alone. No case covers the change's term for the decision cycle, and its
synthesis and timing were not tried.

Release 1.5 tree
~~~~~~~~~~~~~~~~

``make seed-sweep SWEEP_JOBS=4`` ran on a copy of the 1.5 tree as of d5ab094, with
``SWEEP_EXTRA`` holding the 1.1 runs, every 1.3 case but ``axi_reset`` and
``errors_noclk``, and the four new cases, 75 runs a seed, one simulator thread each:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.5, 1 to 24
     - 1,800
     - 1,798
     - 2 (``latest_lane_early`` at seeds 6 and 17)

``far_move_repeat`` passes at every seed. Both failures are rounds that move lane 15
13 or 14 bits earlier, where the packets arrive but the port sets dropped burst beside
the DIP-4 flag (``runs/align_1_5.rst``); seed 6 is a listed miss of ``make
align-bench``. The later commits change a comment of ``lane_align`` and add a line to
the partition bench's configuration check, so the three runs of that bench were
repeated at seeds 1 to 24 with it: 72 of 72 pass.

Release 1.6 tree
~~~~~~~~~~~~~~~~

``make seed-sweep-align SWEEP_JOBS=4`` ran on the 1.6 tree as of eed52ae (the release
commit), with the 1.1 runs, the 1.3 cases as before and the five cases of release 1.5
(``short_marker_lanes`` among them), 77 runs a seed (39 of the system bench), one
simulator thread each:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.6, 1 to 24
     - 1,848
     - 1,848
     - 0

``latest_lane_early`` passes at every seed, 6 and 17 among them (``runs/drop_1_6.rst``).

Release 1.7 tree
~~~~~~~~~~~~~~~~

``make seed-sweep-align SWEEP_JOBS=3`` ran on the 1.7 tree as of 2eb3210, with the
runs of the 1.6 sweep and the three passing cases of release 1.7
(``far_lane_early``, ``stale_marker_late``, ``far_lane_edge``), 80 runs a seed (42 of
the system bench), one simulator thread each:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.7, 1 to 24
     - 1,920
     - 1,920
     - 0

The listed miss ``stale_marker_edge`` is not in the sweep (``runs/align_1_7.rst``).

Release 1.8 tree
~~~~~~~~~~~~~~~~

``make seed-sweep-align SWEEP_JOBS=6`` ran on the 1.8 tree as of f125404, with the
runs of the 1.7 sweep, ``stale_marker_kept`` and the two cases of release 1.8
(``lane15_far_early``, ``far_lane_mixed``), 83 runs a seed, one simulator thread
each:

.. list-table::
   :header-rows: 1

   * - tree, seeds
     - runs
     - passed
     - failed
   * - 1.8, 1 to 24
     - 1,992
     - 1,992
     - 0

The listed miss ``stale_marker_edge`` is not in the sweep (``runs/align_1_7.rst``).
