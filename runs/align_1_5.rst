Lane aligner after legal lane moves
===================================

Release 1.3 let an aligned port move its read pointers only for a set of markers
that followed training words on its own lane bits within the last 8 receive cycles,
and a move of more than 15 bits against RCTL also needed a mixed training word there.
Two faults of the 1.3 tree came from that rule and from the run check after a load.

* The lane bits lag each marker by the lane's queue fill. When the latest lane moves
  earlier inside an idle run, every other lane sits 12 to 16 bits deeper than a
  fresh alignment would put it, so the set completes while every read pointer is
  still in the idle words. No training word has been decoded, and the set is
  ignored. When RCTL alone moves later by 16 or 17 bits, the data lanes show exact
  training words and the training data words come with RCTL high, as type 1 control
  words, which the 1.3 test did not call mixed. In both cases the port kept its old
  pointers and lost or garbled every later packet.
* ``lane_deskew`` raised ``run_short`` for the run after the lane's newest marker,
  whichever it was. A payload marker that formed right after a realigning training
  and ended short while the aligner watched the set's runs took the alignment back
  (``far_move_repeat`` at seed 23, a listed miss of release 1.4).

Change
------

* ``lane_align`` also counts the training words that the set forms. Each marker fixes
  its lane's level for the 20 bits before it (10 bits of ones on lanes 4 to 11) and
  the 10 bits from it, and its gap places those bits on the lane bits of the present
  pointers. The set forms a training word if lane 15's marker lies 0 to 19 bits after
  RCTL's (a data word after a type 0 control word) or 2 to 29 bits before it (a
  control word after a type 1 control word), or if the runs of RCTL, lane 15 and one
  of lanes 4 to 12 overlap (a type 0 control word with bits [12:4] set). Payload has
  none of these. Mixed words are formed the same way.
* ``lane_front`` counts a control word right after a type 1 control word as a
  training word, and a type 1 control word right after a training control word as a
  mixed one.
* ``lane_deskew`` keeps a flag per lane for a marker that belongs to the last
  complete set, and reports a short run only for it.
* ``word_decode`` passes on only the type 0 control words of the group decoded in the
  cycle before a load, because lanes that moved mix the training there into payload
  control and data words.

Cases
-----

Four system cases repeat their scenario with random draws in one run. Each fails on
the 1.3 RTL (``make align-bench-old``) and passes on the 1.5 tree at seed 1 (``make
align-bench``). Lines from the 1.3 RTL at seed 1::

    latest_lane_early: port 0 round 0, lane 0 moved from 13 to 0 bits in an online idle run
        (...), training of 16 idles and 2 patterns, packets garbled or lost (6 checks failed)
    rctl_move_late: ... RCTL moved 17 bits later in an online idle run ..., packets garbled or lost
    rctl_far_slip: ... RCTL moved from 2 to 35 bits (25 after the data lanes) ..., no slip in ERRORS 00000000
    realign_payload_marker: ... STATUS[1] read 0 at sys cycle 8521, after the training loaded the set

.. list-table::
   :header-rows: 1

   * - case (rounds per run)
     - 1.3 RTL, seeds 1 to 3
     - 1.5 tree, seeds 1 to 30
   * - ``latest_lane_early`` (6)
     - fails at all three
     - passes at 28 of 30; fails at seeds 6 and 17
   * - ``rctl_move_late`` (6)
     - fails at all three
     - passes at 30 of 30
   * - ``rctl_far_slip`` (4)
     - fails at all three
     - passes at 30 of 30
   * - ``realign_payload_marker`` (24)
     - fails at all three
     - passes at 30 of 30
   * - ``far_move_repeat``
     - fails at seed 23
     - passes at seeds 1 to 30

A seed sweep of the 1.5 tree (75 runs a seed at seeds 1 to 24, ``runs/seed_sweep.rst``)
passed 1,798 of 1,800 runs; the two failures are ``latest_lane_early`` at seeds 6 and
17, below.

Before the load mask in ``word_decode``, ``latest_lane_early`` failed at seeds 2, 6,
13, 17 and 20 with ``ERRORS 11``: the packets arrived, but the rounds that move lane
15 earlier also set dropped burst. A trace of seed 2 showed the cause. Lane 15 carries
the type bit, so on the old pointers the training control words arrive as type 1
control words (``800f``, ``8fff``), and the group decoded in the decision cycle held
two of them::

    cycle 2558 set full, markers 19 bits ahead of the read pointers (lane 15 6)
    cycle 2559 load, decode register 000f 000f 800f 800f, DIP-4 on slots 0 and 1
    cycle 2560 dropped-burst event

With the mask these words are not passed on. At seeds 6 and 17 the first of them
reaches the decoder in the cycle before the decision, when nothing yet marks the set,
and the port still sets dropped burst beside the DIP-4 flag. ``latest_lane_early`` at
seed 6 is a listed miss of ``make align-bench`` and must fail on that line alone.

Layout
------

The first layout of the 1.5 tree missed setup in the partition, on a path that the
change does not touch: from the ``rd_region`` pins on the north edge through the
selection of the requested region's base, whose REGION registers lie in the bank at
the south of the partition, and the offset add into ``u_read.issue_addr``. Release 1.4
met it by 0.07 ns. Here the placer left it 1.72 ns short, and the ECO stage 0.76 ns::

    Startpoint: rd_region[0] (input port clocked by sys_clk)
    Endpoint: u_read.issue_addr[2]$_DFFE_PP_
    ...                                7.92   data arrival time
                                       7.16   data required time
                                      -0.76   slack (VIOLATED)

The placement repair had stopped early, judging the worst end out of reach. Two
trials let it go on for the ends within reach, and then with more rounds, and ended
the ECO stage at -1.14 and -0.60 ns. The read side's issue and channel registers are
held clear while it is not online, and the carve changes only with A low, so these
paths have two system periods. With a multicycle path of 2 from the REGION registers
into ``u_read`` (partition and flat constraints), the same flow placed the partition
at +0.21 ns and ended the ECO stage at +0.05 ns setup and +0.09 ns hold. The partition
bench's configuration check now requires the read side's clear high in the cycle
after each carve change, and ``make test-read-clear`` shows it failing when the clear
is bound low.

.. list-table::
   :header-rows: 1

   * - partition layout
     - place
     - route
     - ECO stage (setup, hold)
   * - 1.4 (release run)
     - +0.08
     - -0.30
     - +0.06, +0.10
   * - 1.5 tree
     - -1.72
     - -0.92
     - -0.76, +0.10
   * - 1.5 tree, repair on to the ends within reach
     - -1.66
     - -1.23
     - -1.14, +0.10
   * - the same, more rounds
     - -1.46
     - -0.70
     - -0.60, +0.11
   * - 1.5 tree, carve multicycle into ``u_read``
     - +0.21
     - -0.13
     - +0.05, +0.09

Mutants
-------

The top's sign-off run of release 1.5 left seven survivors in the draw of all
modules (76.7 % of 30, one more proved equivalent). Six are the mutations of
release 1.4 in the same instances; the seventh is a line of this change, ``run_end_short`` of
``u_port1``'s lane 4 held at 0, so that the lane never reports a short marker run.
The sign-off bench's ``deskew`` ends a marker run after 9 bits on lanes 13, 3, 10
and 6 only. A new case, ``short_marker_lanes``, does it at a first alignment on every
lane of every port in turn and expects the alignment not to stand. On a copy of the
1.5 tree with lane 4's ``run_end_short`` held at 0 in every port it fails three times::

    BENCH FAIL at 2932280: port 1 aligned after a 9-bit marker run on lane 4: read 00000007, ...

and it passes on the 1.5 tree at seeds 1 to 3 and on the 1.3 RTL, since the rule is
older than this change. It runs in ``make align-bench``; like every project case it
is not in the sign-off bench, so the figure stays.

The control draw (80 % of 20, bar 70 %) kept release 1.4's three survivors
(``port_regs``' ``access`` twice, ``lane_align``'s ``age`` bound), which have no
case, and a fourth: lane 15's bit of slot 0 inverted in ``lane_front``'s training-word
test. On a copy with that bit inverted in every port, ``payload_marker`` and
``stale_rctl`` fail.

Unchecked and open
------------------

* Lane 15 moved 10 or more bits earlier: dropped burst when the first mixed control
  word precedes the set (above). Mending it needs the packer to judge a type 1
  control word by the word that follows it.
* The mixed words that only the decoder can show still count only within 8 cycles
  before the set. A move of more than 15 bits that the set's own runs do not show
  mixed, with the decoder's mix arriving after the set, is ignored.
* A set that takes a stale marker on a late lane is still loaded where it moves that
  lane 15 or 16 bits, as in release 1.3.
* The reference model under ``model/`` keeps the alignment rule of release 1.1.
