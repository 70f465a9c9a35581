Area of the partition: configuration in place, 7-bit tags, placement per frame
===============================================================================

The partition's 1.301 mm2 of cells after the scan swap made a die of 12.74 mm2
against the limit of 7 mm2. Three structural changes remove parts that no function
needs: the receive side's copy of the configuration and the registered last line of
each region (544 flops), 5 of the 12 bits of every line tag (1,280 flops), and the
line placement that burst packing worked out for all 16 regions where at most three
take a line per cycle. The rules behind them are in the plan (configuration and
forced phases, lines, tags and segments, buffer writes) and the cases in the design
review (rows A2 to A5).

Both syntheses below are whole-partition runs of ``make synth-spi4rx_port`` at
commit b4d738e and on the changed RTL, with ``status_gen`` as at b4d738e, so that
the figures hold this change alone. Each gate is counted with the registers whose
inputs it feeds, and a gate that feeds several units is shared out evenly. The
buffer row holds the four SRAMs (385,067 um2) and their read registers.

.. list-table::
   :header-rows: 1

   * - unit
     - registers before
     - registers after
     - area before (um2)
     - area after (um2)
   * - lane front end
     - 2,682
     - 2,682
     - 261,617
     - 261,122
   * - word decode
     - 101
     - 101
     - 24,889
     - 25,301
   * - burst packing
     - 831
     - 690
     - 201,066
     - 133,109
   * - status
     - 47
     - 47
     - 18,252
     - 17,787
   * - tag store
     - 3,072
     - 1,792
     - 257,175
     - 175,050
   * - buffer (SRAMs and read registers)
     - 128
     - 128
     - 391,345
     - 391,345
   * - link
     - 1,969
     - 1,553
     - 149,210
     - 118,257
   * - register bank
     - 566
     - 568
     - 45,751
     - 47,362
   * - reader
     - 698
     - 708
     - 96,161
     - 82,384
   * - resets and ties
     - 4
     - 4
     - 255
     - 253
   * - total
     - 10,098
     - 8,273
     - 1,445,720
     - 1,251,971

From the synthesis reports::

    b4d738e    cells 70539   registers 10098   area 1445719.713   worst slack -1.0527
    changed    cells 57259   registers 8273    area 1251970.598   worst slack -1.0331

The partition loses 193,749 um2 and 1,825 registers (13,280 cells) in synthesis.
With 14.5 um2 more per register in the scan swap that is about 220,000 um2, so the
partition's standard cells come to about 1.08 mm2 against 1.301 mm2, and the plan's
outline steps give about 1,305 x 1,631 um and a die of 11.0 mm2. The register
counts match the plan: 416 configuration flops in the link, 128 last-line flops,
2 flops of the old macro counter and 11 of tag ports and line state in burst
packing, 1,280 in the tag store, 10 more in the reader (16 sop flags less 6 tag and
start bits) and 2 more in the register bank (the waiting carve write).

Receive timing
--------------

The synthesis estimate of the layout with ideal clocks missed 6.43 ns by 0.75 ns
at b4d738e, on a path from a read count synchronizer to ``u_status.region_status_q``.
On the changed RTL it misses by 1.01 ns, from a read count synchronizer to
``u_pack.room_q``. With the clock trees the same estimate gives 0.02 ns and 0.01 ns
of slack. The timing of the netlist with ideal clocks and fan-out wires puts
``room_q`` worst in both, at -1.053 ns before and -1.033 ns after. Four forms of the
room flags were synthesized on the changed RTL to see where the larger estimated
miss comes from:

.. list-table::
   :header-rows: 1

   * - room flags
     - area (um2)
     - estimated miss (ns)
   * - six compares of the fill against limits, as at b4d738e
     - 1,262,626
     - 1.10
   * - size minus fill, compared with constants
     - 1,245,670
     - 1.18
   * - size minus count plus read count in 10 bits, with a compare for the wrap
     - 1,265,743
     - 1.02
   * - the same sum in 9 bits, its bit 8 as the sign (kept)
     - 1,251,971
     - 1.01

The old form is slower here too, so the larger miss does not come from the room
arithmetic, and the kept form is the fastest of the four. The worst receive path
by the estimate is still worse than at b4d738e, by 0.26 ns. The routed partition
closed at +0.056 ns only after an ECO, so this stays open until the layout of the
changed RTL has been timed.

The same run on the worktree with the status headroom fix of ``status_gen`` gives
1,263,303 um2, 8,401 registers and an estimated miss of 1.13 ns, again at
``room_q``.

Checks
------

* ``python3 -m pytest model/tests -q``: 149 passed.
* ``make unit``: 37 runs, 0 failed, with the new runs ``rx_back_tb +test=starts``
  and ``spi4rx_port_tb +test=config_edges``.
* ``make fourstate``: pass. ``make latency``: 12 edges, within the bound.
* Sign-off bench and coverage, partition: 12 runs pass, lines 99.55 %, branches
  99.16 %, ``bench_rx_words_per_cycle`` 4.0 and ``bench_seg_per_cycle`` 1.0. The
  runs took 51 s together, over the 40 s that keeps gate simulation and mutants
  quick.
* Sign-off bench and coverage, top: 12 runs pass, lines 99.12 %, branches
  98.14 %. The runs took 49 s together.
* Sign-off mutants, partition: 29 of 30 and 19 of 20 caught. The survivors are
  the voting threshold's bit 11, argued equivalent before, and the register bank's
  flag of a withdrawn carve write stuck at 0. The top-level testbench cannot reach
  the latter: an AXI reset lasts at least 8 ``axi_clk`` cycles, so the next request
  reaches the port only after the write wait has ended. ``port_regs_tb`` and
  ``spi4rx_port_tb +test=config_edges``, which raise a read behind the withdrawn
  write, fail on it.
* Sign-off mutants, top: 25 of 30 (2 more proved equivalent) and 16 of 20, which
  fails the bar of 26 of 30. The same check at b4d738e gives 25 of 30 and 16 of 20
  as well. Three of this draw's five survivors lie in ``lane_deskew`` (the read-ahead
  bypass at low fill, a backward phase wrap on lane 0 of port 0, the marker age on
  an odd bit count), one in ``seg_merge`` and one is the link's pointer synchronizer
  reset, argued equivalent before. Two control survivors are the register bank's
  answer flags taken in the other cycles of an access: ``axi_front`` samples the
  acknowledge only on ``axi_clk`` edges, where both forms agree, and both unit
  benches of the bank fail on them.
* The flat constraints on the last layout's netlists: the path from
  ``u_port0/u_regs.region_base[0]`` has a required time of 12.86 ns, and 6.43 ns
  with the constraints of b4d738e.

Each new check was seen to fail on a broken copy:

* ``config_hold_check`` in ``spi4rx_port_tb +test=config_edges``: with the carve
  write wait removed from ``port_regs`` it reports 8 writes with A low for fewer
  than 20 cycles, and with the wait and the ENABLE refusal both removed also 13
  changes inside a receive session. With the refusal alone removed the waiting
  write never ends and the watchdog fails the run.
* ``port_regs_tb``: a bank that only holds back the start of a carve write loses a
  withdrawn write, and one without the wait answers at once.
* ``port_link_tb``: ``sys_config_free`` raised as soon as A falls fails the
  20-cycle count and finds the receive side online.
* ``port_read_tb``: sop on every segment start fails on 181 lines.
* ``rx_back_tb +test=starts``: start macro 0 for every line fails the pair
  writes, and the bench's own rule with start 0 finds a macro written twice.
* Model tests: sop on every segment start, start macro 0 and a write without the
  low hold each fail.

Not run or still open
---------------------

* The layout of the changed RTL, so the equivalence check, flat timing, the
  crossing check and the floorplan check of a smaller outline have not run.
* ``config_hold_check`` runs in the partition's unit testbench only, because the
  top-level testbench may not look inside the design.
* The top-level testbench ran at its default seed only.
* The survivors of the top's mutant draw in ``lane_deskew`` and ``seg_merge`` have
  no test yet, so the top's mutant check fails as it did before the change.
