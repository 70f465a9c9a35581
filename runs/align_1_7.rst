Far lane moves and payload markers ahead of a training
======================================================

Two faults of the 1.6 aligner lie in its choice between moving and keeping the
pointers of an aligned port. A lane of 0 to 3 or 13 to 15 that moved 17 to 20 bits
earlier, to 2 to 4 bits before the other lanes, was not realigned: the training was
ignored and the packets after it came out garbled. A lane of 0 to 3 that moved 14 to
17 bits later, with a burst ahead of the training that left a marker shape on it 31
bits before its training marker, was loaded on that payload marker and read 31 bits
off.

Cause
-----

The 1.6 start condition lets an aligned port move a lane more than 15 bits against
RCTL only where the training shows mixed words, decoded in the last 8 cycles or
formed by the set. A lane of 0 to 3 or 13 to 15 that moved earlier lies before RCTL,
so no set shape covers it, and its mixed words reach the decoder only after the set.
The rule stood against the marker that a burst leaves on a late lane, yet such a
marker always lies far before the newest of the set, while this lane's lies within
a few bits.

The payload marker of the second fault lies 21 to 23 bits before the other lanes'
markers and 14 to 16 bits early against the lane's old pointer. The set filled when
the other lanes armed, before the lane's own marker came, and the move passed the
15-bit rule. Refusing the set would not serve, since the lane had moved.

Change
------

``eco/align_far_rtl.patch`` on the 1.6 tree (plan, Training alignment and deskew):

* Recent markers. A payload marker lies at least 30 bits before its lane's own
  marker (21 on lanes 4 to 11), so within the skew at least 13 bits (4) before the
  newest of the set. A lane whose marker lies within 11 bits of the newest (2 on
  lanes 4 to 11), with RCTL's there too, may move any distance.
* Held sets. A set with a marker more than 17 bits before the newest that has also
  moved 5 or more bits early against RCTL is held for 6 cycles. Only those lanes
  confirm, each with a marker at least 21 bits newer, and no marker ages out. A set
  that then has no such marker is decided at once; one that still has is decided at
  the end as it stood when it filled.

The partition grows by about 2,000 cells (66,018 synthesized against 64,050).

Trials
------

Each trial ran the system list of ``make align-bench`` at seed 1 on a copy of the
tree.

1. Every set spread beyond 16 bits held, and at the end loaded on the training words
   alone. ``workload``, ``latency+wander`` and ``phases+marker_wrap+train_repeat``
   failed: at 16 bits of skew the markers' ages spread by 17 where a phase wrap falls
   between them (``workload``, port 2: ages 3 to 20, every gap equal), and the loads
   at the end moved consistent sets. The limit became 17 bits, a held lane must
   also have moved early, and the end keeps the decision of the cycle the set
   filled.
2. Held also within 17 bits, for lanes 0 to 3, 12 to 15 and RCTL at 12 bits or more
   before the newest that moved 5 bits early against the newest lane. The payload
   case with the lane 14 to 16 bits late failed in 18 of 18 rounds (seeds 1 to 3):
   once the lane's own marker replaced the payload one, the other lanes lay 13 to 16
   bits before it and early against it, so the set stayed held and its first
   decision loaded the payload marker. A lane moving 7 to 11 bits earlier to 13 to
   16 bits before the others lost packets in 9 of 18 rounds, its set decided after
   the burst behind the training. Dropped.
3. A hold limit of 16 bits in place of 17, on the final rules (seeds 1 to 6): the
   payload case with the lane 14 to 16 bits late failed in 14 of 36 rounds against
   27 of 36, but a lane moving 8 to 12 bits earlier to 0 or 1 bits, 16 or 17 before
   the others, lost packets in 8 of 36 rounds against none. The limit stays at 17
   (``far_lane_edge`` guards it).

Cases
-----

``eco/align_far_bench.patch`` adds five system cases on port 0 and binds the held
flag into the set check of the unit runs. Rounds failed, seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - case
     - 1.6 tree
     - 1.7 tree
   * - ``far_lane_early``: a lane of 0 to 3 or 13 to 15 moved 17 to 20 bits earlier
     - 18 of 18
     - 0 of 18, and passes at seeds 1 to 24
   * - ``stale_marker_late``: a lane of 0 to 3 moved 14 to 17 bits later, to 9 or
       10 behind, payload marker 31 bits ahead
     - 18 of 18
     - 0 of 18, and passes at seeds 1 to 24
   * - ``far_lane_edge``: a lane moved 8 to 12 bits earlier to the skew's limit
     - 0 of 18
     - 0 of 18, and passes at seeds 1 to 24
   * - ``stale_marker_kept``: as ``stale_marker_late`` with the lane staying 14 to
       16 behind, 12 rounds, seeds 1 and 2
     - 0 of 24
     - 0 of 24, and passes at seeds 1 to 24
   * - ``stale_marker_edge``: as ``stale_marker_late`` with the lane 15 or 16
       behind
     - 12 of 12
     - 12 of 12 (listed miss)

``make align-bench-prior`` runs the first two on the 1.6 tree, where both fail with
``packets garbled or lost``. ``make align-bench`` runs all 44 system runs of the
earlier trees and the new cases on the 1.7 tree, which pass, and
``stale_marker_edge`` and ``axi_reset``, which fail on their listed lines. ``make
align-unit`` passes its 38 runs with the set check bound (latency 12 edges), and ``make
seed-sweep-align`` passes 1,920 of 1,920 runs at seeds 1 to 24 (``runs/seed_sweep.rst``).

Mutants
-------

The sign-off draws of the 1.7 RTL (``runs/release_1_7.rst``) were tried in hand-made
copies of the 1.7 tree against every system run of ``make align-bench`` and every
unit run of ``make align-unit``:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - caught by
   * - partition: ``training_recent != 0`` inverted in the start rule
     - ``rctl_far_slip``, ``lane_front_tb +test=align``
   * - partition: ``word_decode``'s ``fresh_q`` inverted
     - ``flawed_training`` and 13 ``rx_back_tb`` runs
   * - top: ``held`` inverted as the enable of the held lanes' mask
     - ``stale_marker_late``
   * - top: ``recent_ok``'s clear held at 1
     - ``stale_marker_kept`` (24 of 24 rounds at seeds 1 and 2)
   * - top: ``newest_age[2]`` held at 1 in the recent compare
     - ``stale_marker_kept`` (1 round at seed 1, 2 at seed 2), which was written
       for these two
   * - partition: bit 6 of lane 10's move inverted in the test of ``moves_ok``
     - none
   * - partition: bit 0 of ``mixed_recent - 1`` held at 0
     - none, as in release 1.6
   * - partition: the two terms of ``shapes_mixed`` (tried on every lane of 4 to 11
       at once)
     - none, as in release 1.6

The ``moves_ok`` mutant failed ``latest_lane_early`` in release 1.6. In the 1.7 rule
a move within 15 bits also passes the recent-marker term wherever RCTL's marker lies
within 11 bits of the newest, and where it lies further back a move earlier shows
mixed training control words before the set and a move later forms the mixed set
shape, so no case reaches the term alone. A case with RCTL 13 to 15 bits early and a
lane moving 5 to 10 bits earlier passed on the mutant, with mixed words decoded
before every set, and was not kept. This is reasoning, not a proof.

Not mended
----------

A payload marker within 17 bits of the newest, where the lane's own marker lies 13
to 16 bits after the newest (4 to 16 on lanes 4 to 11), is still loaded where the
lane moved 14 bits or more later. Up to the set and for the 16 bits after it, such a
set shows the same markers and lane bits as a lane that moved early into that place
and whose own payload marks 30 bits later, which must keep its alignment
(``far_lane_edge`` and ``realign_payload_marker``).

The mirror case: a lane that moves more than 15 bits earlier to 12 to 16 bits before
the newest is not recent and needs mixed words. A probe of ``far_lane_early`` on a
copy of the 1.7 tree, with the other lanes at 16 or 17 bits and the lane moved 16 to
18 bits earlier to 0 to 2 bits, failed 2 of 72 rounds at seeds 1 to 12, both lane 15
moved from 18 to 1 bits, where no mixed word reached the decoder before the set. The
probe is not a case of the tree. The reference model keeps the
alignment rule of release 1.1 and was not changed.
