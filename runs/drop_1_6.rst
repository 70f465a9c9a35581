Dropped burst beside DIP-4 after a far lane-15 move
===================================================

Release 1.5 left one part of the lane-move fault open: ``latest_lane_early`` failed
at seeds 6 and 17 of 24 with ``ERRORS 11``. The packets arrived and the port
realigned, but besides the DIP-4 flag that a word straddling the moved lane may
raise, the port set dropped burst.

Cause
-----

Lane 15 carries the type bit. Where it moved 10 or more bits earlier, the training
control words (``0fff``) and the idles before them (``000f``) take lane 15 from
training data words on the old pointers and read as type 1 control words (``8fff``,
``800f``): payload control words without SOP, for channel 255 or 0. The load mask of
release 1.5 keeps them out in the cycle before a load only; at seeds 6 and 17 the
first of them reaches the decoder earlier, while nothing yet marks the set. A payload
control word without SOP for a region with no open packet, or for a channel that no
region serves, set dropped burst.

Each such word fails DIP-4. In a training, every word that the moved lane mixes
follows a training word, an idle or another control word, so its accumulator holds
the control word alone, and flipping bit 15 of a word whose code is right changes
bit 3 of the code. A payload control word that fails DIP-4 is also not to be trusted
for its channel, in any traffic.

Change
------

``burst_pack`` raises the dropped-burst event for a burst without SOP and no open
packet, and for a channel that no region serves, only where the payload control
word passes DIP-4. The burst's data is discarded as before, and the DIP-4 event
reports the word. ``eco/align_drop_rtl.patch`` holds the change; the unit bench's
model of the back end (``eco/align_drop_bench.patch``), the reference model and the
plan and interface take the same rule. The model's
``test_payload_control_word_with_dip4_error_raises_dip4_alone`` fails on the old
model (``['dip4_err', 'drop'] == ['dip4_err']``), and ``rx_back_tb +test=offline``
fails on the 1.5 RTL with the new model (``events at edge 355: expected 1001, saw
1000``).

Cases
-----

``make align-bench-before`` runs ``latest_lane_early`` at seeds 6 and 17 on the 1.5
tree, where both fail on their line alone::

    latest_lane_early: port 0 round 3, lane 15 moved from 13 to 1 bits in an online
        idle run (...), training of 15 idles and 3 patterns, ERRORS 11
    latest_lane_early: port 0 round 2, lane 15 moved from 14 to 1 bits in an online
        idle run (...), training of 13 idles and 3 patterns, ERRORS 11

``make align-bench`` runs both seeds on the 1.6 tree, where they pass, with every
system run of the earlier trees; ``latest_lane_early`` passes at seeds 1 to 24.

Layout
------

Both levels were laid out again from synthesis in the release run's clone (64,054
cells synthesized in the partition, 8,537 registers). Worst slacks by stage, in ns
(stage reports):

.. list-table::
   :header-rows: 1

   * - level
     - place
     - route
     - ECO stage (setup, hold)
   * - partition, 1.5 (release run)
     - +0.21
     - -0.13
     - +0.05, +0.09
   * - partition, 1.6
     - +0.11
     - -0.28
     - +0.08, +0.11
   * - top, 1.6
     - +0.51
     - -0.39
     - +0.06, +0.09

The top's placed setup check, which on the 1.5 layout stood at -0.017 ns before the
clock tree on each ``rx_sample[245]`` (a pending row), passes on the 1.6 layout, and
its row is gone.

Mutants
-------

The first sign-off run of the 1.6 tree (the release commit eed52ae) ended the
partition SIGNOFF FAIL on ``mutants``: 83.3 % of 30 against 85 % in the draw of all
modules, five survivors, one of them the new line (``drop[slot] =
!dec_dip_err[slot]`` stuck at 0). No sign-off run sent a burst without SOP, with a
good DIP-4, for a channel with no open packet; the channel-bit flips of the errors
test had done so only with a DIP-4 error. The errors test now checks both sides of
the rule: the DIP-4 flag alone after those flips, and dropped burst alone after a
burst without SOP for channel 14. It fails on the mutant (``dropped burst flag alone
after a burst without SOP: read 00000000, expected 00000010``) and on the 1.5 RTL
(``DIP-4 error flag alone after continuation control words with a bit error: read
00000011``), and passes at seeds 1 to 24. The run was stopped during the top's
sign-off and made again at 740abd9.

That second run ended the partition SIGNOFF FAIL on the same five survivors
(83.3 %): with the mutant on, the errors run passed. The command mutates one bit, and
the drop line stands four times in the packer's loop, once for each slot of a
receive cycle; the drawn copy is not the one that the single burst's control word
reached (the hand-made copy above held all four at 0). The errors test now sends the
burst four times, after 1 to 4 idle words, so that its control word takes each slot
in turn, and checks dropped burst alone after each (a71f58b). Copies with one slot's
line held at 0 fail on their own round, for example::

    port 0 dropped burst flag alone after a burst without SOP (3 idles): read 00000000,
        expected 00000010 under mask 0000001f

and the test passes at seeds 1 to 24.

At a71f58b, ``signoff run --only design,bench,coverage,mutants`` on the partition
caught the drop line's mutant with ``test=errors`` and passed ``mutants`` at 86.7 %
of 30 and 85 % of 20. The other four survivors of the draw of all modules, and the
three of the control draw (two terms of ``lane_align``'s ``shapes_mixed`` and
``word_decode``'s ``fresh_q`` inverted), are those of release 1.5's draw. The four
were tried in hand-made copies against every system run of ``make align-bench`` and
every unit run of ``make align-unit``:

* ``lane_align`` line 108, bit 6 of lane 10's move inverted in the test of
  ``moves_ok``: ``latest_lane_early`` fails at seed 1.
* ``set_done`` held at 0: six unit runs fail (``lane_front_tb`` recover, align,
  drift and force, ``spi4rx_port_tb`` and its config_edges).
* ``vote_decide``'s ``threshold[11]`` held at 0: equivalent. A window is 256 cycles
  of at most four hits per bin, so the opposite count is at most 1,028 with the hits
  of the last reset cycle, and the threshold (count + count / 8 + 1) at most 1,157,
  below 2,048.
* Bit 0 of ``mixed_recent - 1`` held at 0, which shortens the decoder's mixed window
  from 7 cycles to 4: no run fails. No case holds a realignment whose only mixed
  evidence reaches the decoder 5 to 7 cycles before the set.

The sign-off bench does not compile the project's cases, so the first two count as
survivors there.
