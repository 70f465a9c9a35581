Lane moves into the training data words
=======================================

A data lane of an aligned port that moved far enough into the training data words to
need mixed words was not realigned by the 1.7 aligner. Lane 15 moved 16 to 18 bits
earlier, to 15 or 16 bits before the others, and lanes 0 to 3, 13 and 14 moved 20 to
27 bits earlier ahead of a training of 2 or 3 patterns, each to 12 to 16 bits before
the others. STATUS stayed 0x7, the set was ignored, the lane kept its old pointer, and
the burst behind the training and the packets after it came out garbled or were not
delivered.

Cause
-----

The lane's marker lies 12 to 16 bits before the newest, so the recent-marker rule
does not pass it, and its move of more than 15 bits against RCTL fails ``moves_ok``.
The set then needs mixed training words. On the old pointer the moved lane reads its
bit from the training data words. Lane 15 is 1 there, so the last idles decode as
0x800F and the training control words as 0x8FFF: type 1 control words after idles or
after each other. Lanes 0 to 3 are 0 there and lanes 13 and 14 are 1, so the idles
before the training decode with a DIP-4 bit cleared or with an EOP status, while the
training words line up with the next pattern and read clean. The 1.7 test counted
neither class as mixed, so ``mixed_recent`` stayed 0 and the set was ignored. The
first mixed word reached the decoder after the decision, if at all.

Change
------

``eco/align_mixed_rtl.patch`` on the 1.7 tree, in the training-word test of
``lane_front`` (plan, Training alignment and deskew):

* A type 1 control word right after a type 1 control word is mixed. It was already a
  training word, because payload follows a type 1 control word with data.
* A type 0 control word with bits [12:4] clear other than 0x000F after a type 0
  control word is a training word and mixed. An idle after an idle or a training
  carries no EOP status and the DIP-4 of its own word alone, so traffic never has it.

A clean training on unmoved pointers shows neither class, so the sets of payload
markers on unmoved lanes are kept as before.

Word model
----------

``scripts/mixed_words.py`` (``make mixed-words``, in CI) runs the training-word test
on the words that the old pointers read after a lane moved, over every lane and RCTL
at moves of 16 to 32 bits either way, 1 to 3 patterns and 3 burst seeds, and over
20,000 random moves of several data lanes (248 of which need mixed words). It
counts a set without a mixed word in the 8 cycles before it:

.. list-table::
   :header-rows: 1

   * - rule
     - single-lane moves without a mixed word
     - random sets without one
   * - release 1.7
     - 180: lane 15 at 16 to 32 bits early, lanes 0 to 3, 13 and 14 at 20 to 27
       (and some from 20 to 32 with one pattern)
     - 2 of 28 at its first 3,000 draws
   * - release 1.8
     - 0
     - 0 of 248

The model places the window by the newest lane alone and leaves out the set shapes,
so random sets where RCTL moves are not drawn.

Cases
-----

``eco/align_mixed_bench.patch`` adds two system cases on port 0. Failing rounds,
seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - case
     - 1.7 tree
     - 1.8 tree
   * - ``lane15_far_early``: lane 15 moved 16 to 18 bits earlier, from 1 or 2 bits
       after the others to 15 or 16 before, then back, 12 rounds
     - 73 of 144, every seed (44 at 17 bits, 29 at 18, none at 16)
     - 0 of 144
   * - ``far_lane_mixed``: one of lanes 0 to 3, 13 and 14 moved 20 to 27 bits
       earlier to 12 to 16 bits before the others, trainings of 2 or 3 patterns,
       12 rounds
     - 144 of 144
     - 0 of 144

On the 1.7 tree no round with a move of 16 bits failed, and 9 of the 73 failing
rounds had a training of one pattern. Why the others passed was not traced.
``make align-bench-last`` runs both cases on the 1.7 tree, where they fail with
``packets garbled or lost``. ``make align-bench`` passes its 46 system runs on the 1.8
tree, with ``stale_marker_edge`` and ``axi_reset`` failing on their listed lines, and
``align-bench-old``, ``-before``, ``-prior``, ``align-unit`` (38 runs, latency 12
edges), ``fourstate-align`` and ``test-read-clear`` pass. ``make seed-sweep-align``
passes 1,992 of 1,992 runs at seeds 1 to 24 (``runs/seed_sweep.rst``).

Mutants
-------

The partition's draws of the release run (``runs/release_1_8.rst``) keep the
survivors of release 1.7, none in the new terms. Each was tried in a hand-made copy
of the 1.8 tree against ``lane15_far_early``, ``far_lane_mixed``,
``latest_lane_early``, ``far_lane_early``, ``rctl_move_late``, ``stale_marker_kept``
and ``far_lane_edge`` at seed 1, or against the case named:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - caught by
   * - control: ``$signed(move[lane]) >= 7'sd1`` held at 1 in ``shapes_mixed``
       (every lane of 4 to 11 at once)
     - ``stale_marker_kept``
   * - control: ``training_recent != 0`` inverted in the start rule
     - ``rctl_far_slip``
   * - control: ``word_decode``'s ``fresh_q`` inverted
     - ``flawed_training``
   * - control: the ``control_next`` term of lanes 4 to 11 inverted
     - none, as in release 1.7
   * - all: bit 0 of ``mixed_recent - 1`` held at 0
     - none, as in release 1.7
   * - all: bit 6 of lane 10's move inverted in the test of ``moves_ok``
     - none, as in release 1.7
   * - all: ``vote_decide``'s ``threshold[11]`` held at 0
     - not tried, equivalent (no window reaches 2,048)

The top's draws keep seven survivors of 30, all of release 1.7, and three of the four
of 20 (``runs/align_1_7.rst``). Two were tried again in hand-made copies of the 1.8
tree, each changed in every port: RCTL's bit of slot 2 held at 1 as the control-word
test of ``lane_front``'s training words fails ``stale_rctl`` (``payload_marker`` passes on
it now), and ``held`` inverted as the enable of the held lanes' mask fails
``stale_marker_late``. The others were not tried again, since their RTL did not change.

Not mended
----------

A payload marker within 17 bits of the newest after its lane moved 14 bits or more
later is still loaded (release 1.7, ``stale_marker_edge``). That case on lane 15, from
the start position of ``lane15_far_early``, was not run. The reference model keeps the
alignment rule of release 1.1 and was not changed.
