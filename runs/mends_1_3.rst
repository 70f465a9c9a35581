Mends of release 1.3
====================

Release 1.3 mends six functional faults of the 1.1 RTL and restores two eased checks.
The 1.3 tree is the 1.1 tree with a third pair of patches, ``eco/mends_rtl.patch``
and ``eco/mends_bench.patch`` (``make mends-src``, copies under
``build/mends/src``), and it is laid out again from synthesis on the compact outline
of release 1.2 (``runs/release_1_3.rst``). The figures here come from the working
build of a925b83 to b4b285e, before the release run.

Benches first
-------------

Each fault has a case of its own in the system bench. The new cases are compiled
where ``tb/spi4rx_tb_cases.sv`` switches them on, which the project's runs do and the
sign-off command's build of the bench does not: with them the tb module's C++ file
grew from 11 MB to 15 MB, and the bench build alone already takes most of the 23
minutes of that check. On the 1.1 RTL with the new bench (``make mends-bench-old``)
every case fails with its own line::

    axi_order         write to 880 answered before the read of 444, which arrived 7 axi_clk cycles earlier, read held behind a waiting THRESH write
    axi_reset         AXI ready high at an axi_clk edge with the system reset synchronizer asserted (awready 1 wready 1 arready 0)
    offline_realign   port 0 STATUS 00000006 with ENABLE 0: still aligned, with no training since it went offline
    errors_noclk      port 0 ERRORS 000000Xx after the power-up reset, with no event of the port since
    train_realign     port 2 round 0, lane 6 moved 3 bits earlier in an online idle run (...), training of 11 idles and 1 pattern, SOP burst on channel 1, packets garbled or lost
    payload_marker    port 2 channel 5: packet 2 of 70 bytes never delivered
    credit_deadlock   region 0 of 12 lines at STARVE_THR 13 HUNGRY_THR 11 hangs at packet 1 of 6, ..., region 0 reports SATISFIED and nothing moves for 1500 cycles
    credit_overgrant  port 1 ERRORS 04, a burst was dropped for lack of room with every burst inside its credit (117 of them late 4-block bursts)

The cases sweep the inputs of each fault rather than one sequence: AXI arrivals with
AW and W together and apart (1,493 responses judged), resets at 24 offsets against a
write and a read, disable and clock stops on four ports, lane moves of 1 to 15 bits,
trainings of 11 to 16 idles and 1 to 3 patterns, crafted packets for k = 1 to 12,
regions of 8 to 16 lines at several thresholds, and a transmitter that spends its
grants on 4-block bursts in the last 1 to 3 words of a frame. The unit bench of
``status_gen`` checks the 1.3 entry rule against its own model of the plan's text
and fails on copies that ignore R or compare the thresholds with the free lines.

Causes and mends
----------------

* AXI order. ``axi_front`` looked at AW and W before AR in IDLE, a fixed write
  priority. A flop now marks a read that waited while the last write was taken, or
  that arrived while no write had, and a write arrives with the first of AW and W.
* Readies in reset. The readies and the IDLE, TAKE and ACCESS decisions used
  ``sys_up``, a copy of the system reset one ``axi_clk`` edge late. IDLE and ACCESS
  now take the synchronized reset. A ready raised at the edge before can still be
  high at the first edge after the reset takes effect: gating the readies on their
  way out misses the 5.8 ns AXI output budget by 0.92 ns in synthesis, because the
  reset changes on the ``sys_clk`` edge half an AXI period ahead. ``axi_reset``
  therefore stays a listed miss, and ``make mends-bench`` requires it to fail on
  that line alone (SLVERR and data 0 for what was accepted before now pass).
* ERRORS without a receive clock. ``rx_event_req`` has only a synchronous receive
  reset, so without ``rx_clk`` it kept its power-up value, and after a system reset
  the acknowledge at 0 made it an event. The acknowledge now takes the levels found
  after a system reset as answered and holds while the clock reads as stopped.
* Alignment kept offline. ``lane_align`` cleared ``aligned`` only on a receive reset
  or a queue fault. The fall of ``rx_online`` now clears it.
* A realigning training decoded with the old pointers. A lane armed 10 bits into
  its data run, and the load came one edge after the latest lane armed. Lanes now
  arm at 2 bits, a run that ends short takes the alignment back, markers on lanes 0
  to 3, 12 to 15 and RCTL need 20 bits of the idle level, and ``word_decode`` holds
  the words of a training.
* Marker sets from payload. ``lane_deskew`` confirmed a marker from the lane's bits
  alone and ``lane_align`` loaded any inconsistent set. An aligned port now moves
  its pointers only for an inconsistent set that follows training words on its own
  lane bits within 8 cycles, and a move of more than 15 bits against RCTL needs a
  mixed training word as well.
* Status deadlock. The thresholds were compared with every line started, the open
  segment's included, so a region holding one could report SATISFIED for ever. They
  now compare the committed lines, and a region with none unread passes HUNGRY.
* Status overgrant. A 4-block burst starts its last line 6 receive cycles after its
  control word, after its grant has left the four frames of G. ``status_gen`` now
  follows the burst being received and reserves the lines it may still start.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - 1.1 tree
     - 1.3 tree
   * - the eight new cases, seed 1
     - 8 fail
     - 7 pass, ``axi_reset`` fails on its listed miss alone
   * - system runs of the sign-off list and the 1.1 tree, seed 1
     - 17 pass
     - 17 pass (``align_fresh`` and ``clock_stop_train`` with the 1.3 rules)
   * - unit runs, seed 1
     - 38 pass
     - 38 pass, latency 12 edges within 12
   * - four-state check
     - passes
     - passes (``make fourstate-mends``)
   * - ``make seed-sweep-mends``, seeds 1 to 24
     - (1,368 of 1,368 in release 1.2, without the new cases)
     - 1,536 of 1,536 pass
   * - ``rx_words_per_cycle``, workload, seeds 1 to 24
     - 3.977 at seed 14
     - 4.000 at every seed
   * - the same at seeds 25 to 96, a run of the workload alone
     - not run
     - 4.000 but for 3.998 at seeds 66 and 92
   * - synthesis of the compact partition
     - 59,328 cells, 8,406 registers
     - 63,132 cells, 8,518 registers

Three existing cases held the old behaviour and follow the 1.3 rules in the bench
patch: ``align_fresh`` takes the arming at the second bit of the marker run,
``clock_stop_train`` expects the port online and not aligned after the clock
restart, and ``spi4rx_port_tb`` ``config_edges`` trains the port after each
re-enable.

Weaknesses and checks not made
------------------------------

* ``axi_reset`` (above): a ready can be high at one ``axi_clk`` edge after the system
  reset takes effect, and each partition's own reset synchronizer may resolve one
  cycle apart from the top's.
* An event still on its way to ERRORS when a system reset ends is lost.
* In the alignment work's own trial runs, 2 of 640 realigning trainings with every
  lane moved raised the DIP-4 and dropped-burst flags on the training's first word
  (lane 15 leading RCTL and lanes 4 to 11 by 9 bits or more). No packet was
  corrupted there, but with a packet open on channel 0 it could be continued.
* An aligned port whose lane bits show no training word within 8 cycles of a set
  ignores the set and waits for the next training. A port that is not yet aligned
  still takes any complete set within 26 bits, so a stale marker can misplace a late
  lane until the next training. A move of more than 15 bits against RCTL rests on
  mixed words showing before the set, which the runs support and nothing proves.
* ``false_marker_early``, ``false_marker_late`` and ``train_repeat`` place their
  false markers by the 1.1 confirmation at the tenth bit. They pass on the 1.3
  tree, but the timing they describe is no longer that of the rule.
* The reserve of the burst being received costs throughput beyond the sweep: seeds
  66 and 92 of the workload read 3.998.
* The new cases ran in the project's simulator only. The sign-off command's bench,
  coverage and mutants do not include them, and their Verilator build was not
  finished.
