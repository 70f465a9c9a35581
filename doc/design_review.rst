=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the budgets. Rows S1 and
S2 come from a second reading of the corrected plan. Rows M1 to M8 are counterexamples from the protocol models. Rows F1 to F5 are faults that
the testbenches found in the RTL, now fixed in the RTL and the plan; rows F6 to F10 are
the faults that the seed sweep of release 1.0 found (``make seed-sweep``). Rows L1 to L5
come from the routed layouts and changed the floorplan, the clocking or a pipeline
stage. Rows A1 to A5 come from a review of the area changes of the partition, and
rows E1 to E10 from a review of the plan of the starved-window ECO, before its
scripts were written. Rows T1 to T10 come from a review of the marker rule of release
1.1 before its RTL was committed, worked through a cycle model of the aligner (4 bits a
cycle, single 3- or 5-bit cycles for phase wraps, cycle 0 the first of each case); the
model was not the RTL, and the unit tests that the rows propose (``lane_front_tb``
runs ``marker_wander``, ``marker_ahead`` and ``marker_reset``) are not written. A first
proposal, which blocked confirmation in the cycle of the decision from the full
fresh and spread compare, was dropped because that path from all 17 lanes' ages back
into every lane missed the receive clock by 7.1 ns in a trial of the ECO; its
findings are carried into T2 to T6. Row T11 comes from the system runs of the 1.7
tree. Rows C1 to C11 come from a review of the compact
outline and its bus plan for release 1.2, worked on the placed and routed compact
layouts of both levels.

Each row gives the failing case, its severity, the fix and the runs that cover it.
Runs of the top-level testbench (``tb/spi4rx_tb.sv``) are named by their
``+test=`` argument alone. Unit benches under ``tests/unit/`` are named with their
bench. The status gives the result of the latest runs of the top-level testbench
and of the unit benches at seed 1, and of ``make seed-sweep`` at seeds 1 to 12 where
the row names it. A row is open when part of its check has
not been run or does not pass.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A line's 8 words span up to three receive cycles, so with a wire register,
       a separate line write register or the wander margin outside the queue
       stage a line took 13 or 14 edges against the bound of 12.
     - Serious
     - Words are written as pairs straight into their macro, no wire register.
       The deskew queue has no output register of its own: the register that fed
       the decoder reads ahead from the queue as it stands after the edge, and at
       a fill of 4 to 7 the last bits come straight from the gearbox. The last pair
       is written by edge 10 at full depth and by edge 12 at a fill of 31, the
       deepest before a slip.
     - ``+test=latency``, ``lane_front_tb +test=latency`` (earliest lane walked
       from 24 to 31, FIGURE ``lane_latency_edges`` 7), ``rx_back_tb`` latency
       report, ``spi4rx_port_tb +test=latency_wander``
     - fixed in the RTL
   * - R2
     - In a cycle D C D C two lines close, and a single 128-bit write port loses
       one or queues it past the bound.
     - Serious
     - Pair writes, each line starting at macro 0 or 2, the lower that no earlier
       pair of the cycle uses when its first pair is written, kept in one tag bit.
     - ``rx_back_tb +test=dcdc``, ``rx_back_tb +test=short``, ``rx_back_tb
       +test=starts``, model test of the start walk, ``+test=workload``
     - covered and passing
   * - R3
     - A committed pointer that jumps by a whole segment changes several Gray
       bits at once, and the read side can sample a count never written.
     - Serious
     - Every Gray counter steps by at most one per source cycle and chases its
       internal value. The read side takes a segment's length from its first
       tag.
     - ``port_link_tb`` (Gray step check on both buses), ``port_read_tb``,
       ``+test=workload``
     - covered and passing
   * - R4
     - With one staged segment per port and a read loop of about 7 cycles, four
       backlogged ports gave about half a segment per cycle.
     - Serious
     - Read-ahead staging with credits, 3 segment slots per port in every slice,
       for a measured loop of 11 cycles.
     - ``+test=workload`` (FIGURE ``seg_per_cycle`` 1.000), ``top_units_tb
       +test=throughput``, ``top_units_tb +test=short``
     - covered and passing
   * - R5
     - Configuration wires from a central register bank needed about 2,000
       horizontal wires at the worst cut of the top band against 1,308 tracks.
     - Serious
     - Each port keeps its own registers behind one shared register bus, and the
       segment read port replaces the pointer buses.
     - net count across the cuts at x of about 1,050 and 2,100 um, global route
       of the top at zero overflow
     - open: neither the net count nor the global route has been run
   * - R6
     - A reset of one side alone cleared a Gray pointer from 11011 to 00000, and
       the other side could sample a fill above the region size.
     - Serious
     - The four-phase online handshake takes the port offline before any pointer
       changes, and each side clears only after the other has shown its level
       low.
     - ``+test=resets``, ``+test=reset_min``, ``port_link_tb`` (resets at each
       offset of a pointer step), model tests of the handshake
     - covered and passing
   * - R7
     - With a receive clock stopped, a receive reset changed nothing, the read
       side cleared its pointers, and old lines were read again on restart.
     - Serious
     - A monitor of ``rx_clk`` on ``sys_clk`` takes the port offline and clears the
       lock status. The read side clears its pointers only once R is seen low.
     - ``+test=rxclk_stop``, ``port_link_tb``
     - covered and passing
   * - R8
     - A receive reset restored default configuration while the read side kept
       the written one, and a carve written under traffic was used at different
       times by the two sides.
     - Serious
     - One register bank in the port, which the receive side reads in place and
       only within a receive session, carve writes refused while enabled and held
       until A has been low for 20 cycles, forced phases by request and
       acknowledge, the region latched per burst.
     - ``+test=config``, ``+test=resets``, ``port_link_tb``, ``port_regs_tb``,
       ``spi4rx_port_tb +test=config_edges``, ``lane_front_tb +test=force``
     - covered and passing
   * - R9
     - A register behind a clock gate enabled by its data path kept a random
       start value, because reset cleared the enable first.
     - Serious
     - The clock-gate wrapper ORs the domain reset into the enable, and the
       minimum reset length covers the latch.
     - four-state simulation from all-X with each reset at its minimum length
       (``tests/fourstate``), ``+test=reset_min``
     - covered and passing
   * - R10
     - The flops named in the plan at scan-flop area took 66 to 69% of the
       partition against a target of 62%.
     - Serious
     - Partitions of about 1,030 x 1,375 um in a 4,250 x 1,640 um die, the tag
       store's form set from the first area count, ENGINES set from trial
       syntheses.
     - synthesis area per unit, utilization at placement against 62% and 68%
     - open: the partition as built takes 1.268 mm2 of cells after the scan swap,
       which needs a 1,030 x 2,427 um outline at 62 % and an 11.25 mm2 die
       against the limit of 7 mm2
   * - R11
     - A shared engine needs a registered 17:1 select, so ENGINES between about 9
       and 16 makes a port larger than at 17.
     - Minor
     - ENGINES is chosen by comparing trial syntheses.
     - trial syntheses of the lane front end at 17, 8, 6 and 4 engines (run
       record ENGINES trial syntheses)
     - done: 15,750 cells at 4 against 28,139 at 17, ``ENGINES = 4``
   * - R12
     - Four macros and two channels are 668 um tall, with no room left for north
       pins above a stack that blocks Metal1 to Metal4.
     - Minor
     - A pin band of at least 30 um above the stack, halos stated.
     - floorplan check of macro positions, halos and pin sides, pin placement with
       no unplaced pin
     - open: checked only on the trial outline of R10
   * - R13
     - A DIP-4 error arrives after earlier segments of the packet left with err
       low, and an overflow could drop a packet's eop line.
     - Minor
     - Sticky error per region written into the packet's last line, err defined
       on the eop segment, one line kept for a terminating line.
     - ``+test=errors``, ``rx_back_tb +test=dip``, ``rx_back_tb +test=overflow``
     - covered and passing
   * - R14
     - A DIP-4 taken over the data words alone fails on good traffic.
     - Minor
     - DIP-4 covers the data words since the previous control word and the
       control word itself.
     - model tests against idle runs and one-word bursts, ``rx_back_tb
       +test=dip``, ``+test=errors``
     - covered and passing
   * - S1
     - A control word corrupted into a wrong channel ends the packet of that
       channel, whose short remainder then looks good.
     - Serious
     - A DIP-4 error marks every open packet of the port, including those the
       word ends or opens.
     - ``+test=errors``, ``rx_back_tb +test=dip``, model test
     - covered and passing
   * - S2
     - A port going offline leaves packets already delivered in part without an
       eop.
     - Serious
     - The top tracks open packets per port and region and issues a terminator
       segment for each when the port goes offline.
     - ``+test=offline``, ``+test=resets``, ``+test=rxclk_stop``, ``top_units_tb
       +test=offline``
     - covered and passing
   * - F1
     - After a reset of one side alone, both sides waited for the other and the
       port never came back online.
     - Serious
     - R holds 8 receive cycles, the receive side raises R only after A was seen
       low since R fell or after its reset, and R low while A waits is not a
       loss.
     - ``+test=resets``, ``+test=reset_min``, ``port_link_tb``, model tests of the
       handshake
     - covered and passing
   * - F2
     - Realignment after a phase wrap moved the read position one bit and
       repeated or dropped the word after the training pattern.
     - Serious
     - An aligned port keeps its read pointers when every marker lies the same
       distance ahead of its read pointer.
     - ``lane_front_tb +test=drift``, ``lane_front_tb +test=align``, model test of
       realignment after a wrap
     - covered and passing
   * - F3
     - A region counted ready while its commit count still stepped towards a
       commit, so a segment was requested before all its lines were committed.
     - Serious
     - A region is ready only when its 9-bit committed-minus-requested difference
       is non-zero with its MSB 0.
     - ``port_read_tb``, ``+test=workload``
     - covered and passing
   * - F4
     - EOPS 11 after a burst that ended on a line boundary counted 16 bytes, and
       the packet was delivered one byte too long.
     - Serious
     - The last line of such a burst counts 15 bytes.
     - ``rx_back_tb +test=lengths``, ``+test=workload``, ``+test=errors``
     - covered and passing
   * - F5
     - THRESH reset to 8 and 4 instead of 13 and 11.
     - Minor
     - Reset values of the register and of the receive side's copy set to 13
       and 11.
     - ``+test=config``, ``+test=reset_min``, ``port_regs_tb``
     - covered and passing
   * - F6
     - A packet sent right after a training sequence can carry, on one lane, a run of
       11 or more bits of one level and then exactly 10 of the other about 21 bits past
       the lane's real marker. The lane takes it for a second marker and its age
       restarts. Two ways break the port. In the keep case the port is aligned and the
       set consistent, so nothing is loaded and every lane stays armed; the false
       marker completes a fresh set whose gaps differ, and the port loads its pointers
       with that lane 21 bits off (shifted words and DIP-4 errors, or a slip). In the
       race at 16 bits of skew the false marker is confirmed in the cycle in which the
       set completes, and the load in the next cycle reads the false age
       (``+test=phases+marker_wrap``, seed 2, port 2, lane 13).
     - Moderate
     - Release 1.1 (``eco/markers_rtl.patch``): while every lane holds a marker no
       lane confirms a new one, and in the cycle after a complete set every marker is
       withdrawn and dropped, whether the set was loaded, kept or ignored. The plan's
       section on the marker-set ECO gives the rule and its limits (rows T1 to T10).
     - ``+test=false_marker_early`` (keep case and race, lane 13 at 0 bits of skew,
       lane 5 at 16), which fails on the 1.0 RTL (``make eco2-bench-old``);
       ``+test=false_marker_late`` (the same on the latest lane, which cannot fail at
       16 bits of skew); ``+test=marker_wrap`` and ``+test=phases``, which failed at 14
       and 7 of seeds 1 to 24 on the 1.0 tree; ``make seed-sweep-eco2``
     - fixed: the new runs fail on the 1.0 RTL and pass on the 1.1 tree, and every run
       passes at seeds 1 to 24 on the 1.1 tree
   * - F7
     - After port 2's receive clock stops and restarts, the training that follows
       aligns with a delta of 11 and one lane stands 21 to 25 bits off (a slip at
       seed 9, DIP-4 errors until the next training at seed 21). The cause is F6's
       keep case: the receive reset pulses while ``rx_clk`` is stopped, so it has no
       effect (both synchronizer stages run on ``rx_clk``), the port stays aligned,
       and the training after the restart is kept, with 12 to 14 idle words and a
       burst of 11 or more data words behind it. The control lane and lanes 0 to 3 see
       11 or more ones and then 10 or more zeros, a false marker. Delta 11 is the false
       marker's age in the cycle of the load. The patched ``voting`` failures at seeds
       14 and 18 are the same keep case at ordinary trainings, not after port 3's
       receive reset.
     - Moderate
     - The fix of F6.
     - ``+test=clock_stop_train``: the control lane earliest, lane 7 at 16 bits, a
       training after the restart with 14 idle words and a 12-word burst behind it;
       fails on the 1.0 RTL (``make eco2-bench-old``). ``+test=rxclk_stop`` failed at
       seeds 9 and 21, the patched ``voting`` at 14 and 18; ``make seed-sweep-eco2``
     - fixed: the new run fails on the 1.0 RTL and passes on the 1.1 tree, and
       ``rxclk_stop`` and ``voting`` pass at seeds 1 to 24 on the 1.1 tree
   * - F8
     - ``+test=latency+wander`` at seeds 13 and 14: a packet on a port other than the
       wandering one ends with seg_err 1 where the bench expects 0. The fault is in
       ``latency``, which moves the lanes by 16 bits while the ports are aligned and
       online and only then asks for a training. Until the load the port decodes
       garbled words, as the plan allows, and at these seeds some are payload control
       words with SOP and a DIP-4 error (``0x903E`` on port 1 at seed 13, SOP for
       channel 3). Each opens a stray packet with its error set, the realignment keeps
       the port online, and the next real packet on that region continues it with
       seg_err 1, as the plan's open-packet rule states. The bench's model never saw
       the garbled words.
     - Moderate
     - Bench fault, fixed in the bench: ``garble()`` marks every region of a port whose
       lanes move under an aligned port, and the next packet that the model opens there
       may end with seg_err 1. Its data, length and ends are still checked. The marks
       clear when the port goes offline. A garbled SOP followed by garbled data words
       would also write stray lines ahead of a real packet, which the bench would
       report as a data mismatch; that was not seen at seeds 1 to 24.
     - ``+test=latency+wander`` at seeds 13 and 14; ``make seed-sweep-eco2``
     - fixed in the bench: passes at seeds 1 to 24 on the 1.1 tree
   * - F9
     - ``+test=offline+open_offline`` at seed 19: port 2's packets 85 to 90 on channel 4
       are lost, as allowed, over a receive reset, and stay at the head of the bench's
       queue because the test does not drain between rounds. The later one-byte packet
       116 starts with ``8C``, the first byte of lost packet 90, and the matcher, which
       compared only the shorter length, took packet 116's segment for packet 90 cut
       short; every later packet of the channel then failed. Port 2 aligned normally
       (every load with delta 10, no slip). The failure at seed 14 is F7.
     - Moderate
     - Bench fault, fixed in the bench: a segment that ends without seg_err must hold
       the whole packet, because a cut always ends with seg_err. This only makes the
       matching stricter. A short segment that ends with seg_err can still match a
       lost packet by chance.
     - ``+test=offline+open_offline`` at seeds 14 and 19; ``make seed-sweep-eco2``
     - fixed in the bench: passes at seeds 1 to 24 on the 1.1 tree
   * - F10
     - ``+test=workload`` at seed 14 measured 3.977 words per receive cycle on the worst
       port where the target is 4.0. Port 3 sent 12 idle words (cycles 2,353 to 2,355)
       because none of its six open packets had credit, which followed the status rule
       of release 1.1 (region 10, for example, had a fill of 2 lines and 12 lines
       granted in its last four frames, so it reported SATISFIED).
     - Moderate
     - The figure counts the words that the port accepts per receive cycle over a
       window of the workload. Training words, and idle words sent while no packet
       waits, stay out of the window. Every idle word that the transmitter sends
       because none of its open packets has credit counts as a word not accepted, so
       a port that its own flow control slows down reads below 4.0. The status rule
       of release 1.3 counts the committed lines for the thresholds and reserves the
       lines of the burst being received, and the figure is 4.000 at seeds 1 to 24 on
       the 1.3 tree. Beyond the sweep, a run of the workload alone at seeds 25 to 96
       on the 1.3 tree read 3.998 at seeds 66 and 92 (one idle word for lack of
       credit on one port), where the bench's own check of the figure fails.
     - ``+test=workload`` at seeds 1 to 24 and 25 to 96; the sign-off ``bench``
       figure at seed 1; ``make seed-sweep-mends``
     - open: 4.000 at seeds 1 to 24 on the 1.3 tree (1,536 of 1,536 sweep runs
       pass), 3.998 at seeds 66 and 92
   * - M1
     - A published pointer cleared on entering offline jumps while the other side still samples it.
     - Serious
     - A published count clears only when its side, being offline, sees the other side's level low; the pointer synchronizers are held clear while their side is not online.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``port_link_tb +test=resets``, ``+test=slips``
     - covered: the RTL failed it and was fixed (pointers clear once R has held low 8 cycles); passing
   * - M2
     - A level synchronizer reset with its own domain reads the far side low at once, which counts as the sighting that re-raising needs.
     - Serious
     - The two level synchronizers are not reset by the receiving domain.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``port_link_tb +test=resets``
     - covered: holds by an equivalent rule (a receive reset counts as A seen low, R's hold outlasts the round trip); passing
   * - M3
     - A side waiting with its level raised can wait for ever when the other side left its own raise (ENABLE toggled or the monitor fired).
     - Serious
     - A raised level that still sees the far level low after its hold drops back to offline, keeping its sighting.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``port_link_tb +test=raise``, ``+test=slips``
     - covered: holds; passing
   * - M4
     - A low sample taken while raising can be stale, so a side went online on a stale high while the other side was about to drop.
     - Serious
     - On entering offline a low counts at once only if the side was online; in offline every low sample counts.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``port_link_tb +test=raise``
     - covered: holds; passing
   * - M5
     - A one-cycle low pulse is missed and the far side reads the new session's lines with its old count.
     - Serious
     - The receive level stays low at least 3 receive cycles; the read-side level stays low at least the monitor window plus 4 cycles while the receive clock is seen running.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``port_link_tb +test=stops`` and the width checks in every test
     - covered: the RTL failed it and was fixed (A stays low 20 cycles); passing
   * - M6
     - The receive-clock monitor that toggles on every edge can look frozen at equal rates, and one that leaves reset reporting running lets the read side raise its level on a stopped clock.
     - Serious
     - The monitor samples the receive clock divided by 4 or more and leaves reset reporting stopped until its first toggle.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``port_link_tb +test=monitor``
     - covered: the RTL failed both parts and was fixed (toggle every second edge, first samples after reset ignored); passing
   * - M7
     - A segment closed on a partial fourth line commits it before its EOP arrives.
     - Serious
     - A segment closes at its fourth full line or at the control word that ends the packet.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``rx_back_tb +test=segments``
     - covered: holds; passing
   * - M8
     - A line that follows a payload control word in the same cycle lands in the previous region unless the region latch is forwarded within the cycle.
     - Serious
     - Words of a cycle are handled in slot order against the tables.
     - ``make model`` (``model/murphi/link.m`` for M1 to M6, ``pack.m`` for M7 and M8): the model with the rule passes and a variant without it fails; ``rx_back_tb +test=slots``
     - covered: holds; passing
   * - L1
     - The top's own cells (0.75 mm2) did not fit the 193 um band, spread into the 20 um channels and the margins beside the partitions, and 5,780 nets had to run down channels where 542 tracks pass (global route failed).
     - Serious
     - Placement blockages over the channels and margins, a soft one over the south strip, no top buffer on the south ports, scan pins beside the band, and a band of 400 um (die 4,250.40 x 2,857.68 um).
     - top route runs A to H (``runs/top_route.rst``); ``make check`` holds the band and die
     - fixed: the top routes with no violation; the die stays above the 7 mm2 limit (open under area)
   * - L2
     - The top has no register on a receive clock, so its south budgets count from the clock at the pin, while the partition counted them from its registers' mean arrival 1.5 ns later: the sample inputs met hold in the partition and missed it by 1.48 ns at the top.
     - Serious
     - The partition times its south ports from the ``rx_clk`` pin too, and hold repair pays for its receive tree with delay cells on the inputs (1,828 cells).
     - routed check of both levels (``make check-routed``); sign-off ``slack`` at both levels; flat timing
     - fixed in the flow and the constraints; judged by the sign-off runs
   * - L3
     - ``axi_clk`` and ``sys_clk`` are timed as one domain, but the AXI tree reached its registers at 0.7 ns and the system tree at 2.4 ns, so the partitions' register-bus answers missed setup at the AXI registers by 0.25 ns.
     - Serious
     - Delay cells between the ``axi_clk`` port and its tree bring the AXI registers to the system clock's latency.
     - top clock stage (``flow/spi4rx/clock.tcl``); sign-off ``slack`` at the top; flat timing
     - fixed: the top meets setup on extracted wires
   * - L4
     - The read requests had 60 % of the period inside the partition for about fifteen levels of logic to the issue register, and missed setup by 0.24 ns after the clock tree.
     - Moderate
     - The requests leave the read scheduler's own registers right above the partition, so their budget outside is 30 % of the period.
     - partition clock and route stages (``runs/partition_route.rst``); sign-off ``slack``
     - fixed in the constraints; the requests' paths meet timing
   * - L5
     - Timed with the Liberty and wire capacitance that sign-off uses, burst packing missed setup by 0.36 ns after routing: the channel lookup (four 8-bit compares against 16 regions) and the region select shared one cycle.
     - Moderate
     - The lookup moves into the decode stage (edge 8), whose path from the lane slices had 2.9 ns to spare, and is registered with the word. No edge is added and the latency stays at 12.
     - unit benches, ``make latency``, sign-off ``bench``, ``equiv`` and ``slack`` (``runs/timing_correlation.rst``)
     - fixed in the RTL; see the record for the slack

   * - L6
     - The outline was 4,250.40 x 2,857.68 um (1.49:1) against about 2.6:1, because the partitions had grown in height to hold the design as built.
     - Moderate
     - Each partition is widened and lowered, and after the area changes it is 1,307.52 x 1,632.96 um, which gives a die of 5,360.64 x 2,060.10 um (2.60:1). The derivation is in the plan's floorplan section.
     - ``make check`` holds the aspect ratio to 2.45 to 2.75 and the die; the top's bad floorplan case fails at 1.49:1
     - fixed
   * - L7
     - The band was sized by trial routes. Every partition's read bus feeds all four merge slices, so about 700 wires cross each vertical cut of the band, and at 68 % of the top's cells the band would be about 195 um with 626 horizontal tracks.
     - Moderate
     - The band height comes from the track count (crossing at 55 % of the horizontal tracks, 400.68 um). The top's own cells then fill 35 % of the rows at the start of placement, which stands in ``signoff/pending`` against the 68 % of the requirements.
     - ``make check`` (top band 380 to 420 um, utilization listed as open)
     - open: utilization of the top
   * - A1
     - With the reset thresholds (13 and 11), MaxBurst1 4, MaxBurst2 2 and nothing read, a transmitter that obeys the status and sends 1-byte packets to one region overfilled a default region of 15 usable lines. Each packet takes a line for two words, up to five grants were in flight when the fill was sampled, and 3 to 7 packets were dropped at SOP. The headroom of 9 lines had been counted in bytes at the port rate, which short packets exceed.
     - Serious
     - ``status_gen`` counts the blocks that a region's own entries allowed in the four frames before, and sends STARVING or HUNGRY only while the free lines less those blocks still hold MaxBurst1 or MaxBurst2, besides the thresholds. This covers every packet length for a transmitter that acts within 7 slots of the DIP-2 cycle. The derivation is in the plan's status headroom section.
     - ``+test=status`` (1-byte packets to one channel with ``seg_ready`` low and no dropped-burst event, and every frame of a region with a known fill checked against the rule), ``status_gen_tb``, ``model/tests/test_status.py``, ``+test=workload``
     - fixed: seeds 1 to 3 pass, with 4.000 words and 1.000 segment per cycle in the workload, and the previous RTL sets the dropped-burst bit in ``+test=status``
   * - A2
     - Flat timing bounded every path from ``sys_clk`` to a receive clock at 6.43 ns, so the paths from each port's REGION and THRESH registers through the channel lookup, the line placement and the status compares were timed at half of the 12.86 ns that the partition's constraints give them once the receive side reads the configuration in place.
     - Moderate
     - ``constraints/spi4rx.flat.sdc`` bounds the REGION and THRESH registers of each ``u_portN/u_regs`` to ``rxN_clk`` at two receive periods with clock latency ignored and hold not checked, as the partition's constraints do.
     - timing session on the flat netlists of the last layout, whose register bank has the same names: the path from ``u_port0/u_regs.region_base[0]`` has a required time of 12.86 ns with the new constraints and 6.43 ns with the old; flat timing of a layout of this RTL
     - fixed: flat timing of the final layout passes with these bounds (setup +0.079 ns, hold +0.056 ns, ``runs/signoff_final.rst``)
   * - A3
     - A REGION write issued right after the CONTROL write that clears ENABLE waits for A's 20-cycle low hold. An ``axi_rst_n`` in that wait withdraws ``reg_req``, and a bank that only held back the start of the access lost the write, against the rule that an access the port has seen completes in the port.
     - Minor
     - ``port_regs`` keeps a waiting carve write with its own address, data and strobes and performs it when the hold ends, whether ``reg_req`` is still high or not. A withdrawn write gets no ``reg_ack``, so that a request raised after the AXI reset gets its own answer.
     - ``port_regs_tb`` (a withdrawn write alone and with a THRESH read raised behind it), ``spi4rx_port_tb +test=config_edges`` (a REGION write withdrawn after 4 cycles and read back after 30), model test of the write wait
     - covered and passing; a bank that only holds back the start fails ``port_regs_tb``
   * - A4
     - The area figures behind the configuration, tag and burst packing changes started from 1.268 mm2 of placed cells, an outline of about 1.4 mm2 and a lane front end of 263,000 um2, while the plan gave 1.301 mm2 after the scan swap, 2.098 mm2 of rows and 239,000 um2. Their unit figures came from syntheses of each unit alone, which put burst packing at 195,000 um2 against 142,000 in the partition.
     - Minor
     - The saving is taken from a synthesis of the whole partition against the same run of the previous RTL: 193,700 um2 and 1,825 registers less, about 220,000 um2 after the scan swap. The plan restates the partition at about 1.08 mm2 of cells and derives the outline and die that follow (1,305 x 1,631 um, 11.0 mm2).
     - ``make synth-spi4rx_port`` on both RTL versions (``runs/area_structural.rst``); floorplan check of a new outline
     - open: the outline was derived again and the layout rebuilt (1,307.52 x 1,632.96 um partitions), and the die stays at 11.04 mm2, above 7 mm2
   * - A5
     - The partition's 1.301 mm2 of cells needed a 2.51 mm2 core at 62 %, which made a die of 12.74 mm2 against the limit of 7 mm2. A receive-side copy of the configuration (416 flops), a registered last line per region (128 flops), line tags of 12 bits (3,072 flops) and line placement for all 16 regions in burst packing were the largest parts that no function needed.
     - Serious
     - The receive side reads REGION and THRESH in place and only within a receive session, and carve writes wait until A has been low for 20 cycles. Line tags are 7 bits: an even start macro in one bit, a 6-bit code for eop, err, bytes and the segment length, and sop derived on the read side with one flag per region. Burst packing computes line placement for the three frames of a cycle, takes each region's last line from base and size, and its room flags from one sum per region.
     - ``spi4rx_port_tb +test=config_edges`` with ``config_hold_check`` (fails on a bank without the write wait), ``port_regs_tb``, ``port_link_tb``, ``port_read_tb``, ``rx_back_tb +test=starts`` and the other ``rx_back_tb`` runs, model tests of the tag code, the derived sop, the start walk and the write wait, ``+test=config``, ``+test=resets``, ``+test=workload``, the four-state run, ``make latency``, partition synthesis
     - open on area only: the partition of this RTL is routed and its whole sign-off run passes (``runs/signoff_final.rst``, equivalence, mutants and timing included); the die stays at 11.04 mm2, above 7 mm2
   * - E1
     - Two whole syntheses of the partition, frozen and patched, differ in about 42,000
       gates and in the input cones of 9,162 of 10,035 registers (tag store, link, lane
       front and burst packing, not only the engines), so a change found by comparing
       them never stays within the engines.
     - Serious
     - The change is built as a delta from the RTL difference. Synthesis builds the new
       window total (``vote_total``) alone, and ``scripts/eco_delta.py`` ties its inputs
       to the ``bin_count`` registers found by name, adds ``window_starved`` with its
       load multiplexer and gates the D pins of ``step_valid``, ``step_fwd`` and
       ``step_back``. Nothing is removed.
     - ``make eco-equiv`` (the routed ECO netlist against the patched RTL), sign-off
       ``equiv`` and ``rtl`` of ``signoff/spi4rx_port_eco.toml``
     - fixed: the equivalence check passes on the ECO of the frozen layout
   * - E2
     - Two bin nets already had 8 sinks and 667 of the 2,050 ``scan_en`` branches held
       8, so joining the new cone and flops to the nearest net broke the fanout limit
       of 8, which a setup and hold repair does not mend.
     - Moderate
     - A new sink joins a net or branch only while it keeps 8 sinks or fewer. Otherwise
       a buffer takes the new sinks, and one old sink as well if the net has no room.
       The repair round keeps every held cell in place.
     - the ECO script's count of slew, capacitance and fanout faults on the
       extraction, sign-off ``electrical`` of the ECO configuration
     - fixed: 0 faults after the ECO, 49 buffers on full nets
   * - E3
     - The comparison left every start cell with a rewired pin out of the moved count,
       so a request flop with its D pin rewired and moved by one site still gave 0 %.
     - Moderate
     - Every kept start cell counts a move when its place or orientation changes,
       rewired or not. The set of changed cells only decides which additions are
       allowed.
     - ``make test-eco-compare`` (case ``rewired_moved`` must fail)
     - fixed
   * - E4
     - The frozen basis moved under the plan: the RTL, the benches that the bench patch
       edits and a layout script changed after the partition that the plan measured, so
       the bench patch no longer applied and ``make`` would rebuild a frozen database
       that was never signed off.
     - Moderate
     - Both patches are cut against the RTL of the freeze (69f437d) and the benches of
       the frozen layout. ``eco/frozen.sha256`` holds their sums, and the patched copies
       are not made when a file differs.
     - ``make eco-src``, which stopped on a copy of ``vote_decide.sv`` with one added
       line
     - fixed
   * - E5
     - The ECO was to start only from a frozen database that had passed sign-off, and
       no whole run of the partition had passed.
     - Moderate
     - The ECO starts from the frozen routed partition of the layout of the freeze,
       whose whole sign-off run is recorded, and its configuration adds no pending row.
     - whole sign-off runs of ``spi4rx_port`` and ``spi4rx_port_eco``
     - see the README's status table
   * - E6
     - A drift of half a bit or more during a starved run moves the edge past the point
       while updates are withheld. A bit is then sampled twice or missed without a wrap,
       and the first decided window steps toward the wrong side of the eye. Words carry
       DIP-4 errors until the next training sequence realigns the lanes.
     - Moderate
     - The limit and its outcome are stated in the plan's section on the ECO. The rule
       itself comes from the late change and is not altered.
     - ``+test=starved_drift``: port 3's lane 9 holds 0 through a zero-payload run, its
       edges move 5 phases later during it, random payload on an unmapped channel then
       gives DIP-4 errors (ERRORS 0x11 before the training), the next training moves
       lane 9 alone (fill 16 to 15) and packets afterwards are clean. It passes on the
       1.0 and the 1.1 RTL, at seeds 1 to 24 on the 1.1 tree
     - covered
   * - E7
     - Two waits of ``+test=voting`` were shorter than the window schedule: an edge
       that starts late in a lane's window is decided after one revisit and a window,
       and three decided windows can take more than three revisits.
     - Minor
     - The checks after the starved windows wait a revisit, a window and 100 cycles.
     - ``+test=voting`` on the patched RTL
     - covered and passing at seed 1; other seeds not run
   * - E8
     - The bench time of sign-off's 12 runs was close to the design's 40 s before the
       longer voting run.
     - Minor
     - The patched bench is measured by sign-off's bench check of the ECO
       configuration.
     - sign-off ``bench`` of ``signoff/spi4rx_port_eco.toml``
     - see ``runs/late_change_eco.rst``
   * - E9
     - With role edges at phases 0, 2 and 3 only, a mutant that left bin 5 out of the
       total, or bin 6 out of the high-count OR, passed every sign-off run.
     - Minor
     - Lane L of port p takes role (L + L / 4 + p) mod 4 at phase (p + 2 (L / 4)) mod 8,
       so the four ports together cover all eight bins in both the sum and the OR.
     - ``+test=voting``, ``edge_vote_tb``
     - covered and passing at seed 1
   * - E10
     - The goal on moved cells counted 2 % of every placed cell, fillers included
       (5,731 against about 1,800).
     - Minor
     - The goal is 2 % of the 75,367 standard cells of the start database, fillers and
       SRAMs aside (1,507). It stands in the ECO's own configuration, since the locked
       limits hold no goal on moved cells.
     - sign-off ``goals`` of the ECO configuration, ``make eco-compare``
     - fixed
   * - T1
     - In the RTL as first written ``set_done`` is ``set_full`` of the previous cycle. ``set_full``
       is high in the decision cycle and in the next one, so ``set_done`` is high for
       two cycles, not one. A marker confirmed in the second of them (set_full low) is
       cleared at its end, so confirmation is lost in three cycles, not the two the
       rule states. Take trainings back to back at an aligned port, lane 0 earliest by
       16 bits, and F6 payload after the second. The first set is kept in cycle 20, and
       ``set_done`` is high in cycles 21 and 22. Lane 0 confirms the second
       training's marker (word 82) in cycle 22, and it is cleared. Lanes 1 to 16 arm
       on word 82 in cycle 26, and lane 0 arms on the false marker (word 103) in
       cycle 28. The load in cycle 30 puts lane 0 21 bits late with fills of 8 to 13.
       Release 1.0 fails every back-to-back case.
     - Moderate
     - Make ``set_done`` a one-cycle strobe. The 1.1 RTL withdraws every lane's
       marker from the aligner in the strobe cycle (``marked = armed && !set_done``),
       so ``set_full`` falls and ``set_done`` lasts one cycle, and a lane may confirm
       again in that cycle. The second set is then kept in cycle 27. The plan states
       the strobe's length.
     - Model, back to back at an aligned port, lane 0 earlier by 0 to 26 bits, idle
       or F6 payload after (448 cases). Release 1.0 fails 400. The draft fails 4 of 16
       at 16 bits and 12 of 16 at 18. With the strobe it fails 0 at 16 and 4 at 18.
       Every case from 20 bits fails either way (T2). In the random runs the strobe
       changes nothing within 16 bits and adds 7 failures of 742 at spreads of 17 to
       23 bits when the port is not aligned, which is beyond the specified skew.
       Reference model: ``test_back_to_back_trainings_are_kept``. System bench:
       ``+test=train_repeat`` (lane 13 leading the others by 10 to 16 bits, two
       trainings with their markers 36 bits apart, then F6's payload), which fails on
       the 1.0 RTL and on the mutant ``set_done`` stuck at 0 and passes on 1.1; it
       joins the last run of the sign-off bench list, since the release run's
       mutant check found that mutant surviving
     - fixed in the 1.1 RTL; passing in the model and the bench
   * - T2
     - Wander beyond 16 bits. Take an aligned port whose earliest lane has
       wandered so the set is spread by s bits, with F6 payload on that lane. Its
       false marker is confirmed in the same cycle as the latest lane's real marker.
       ``set_full`` is still low in that cycle, so newest wins and the load moves the
       lane 21 bits. The block starts only in the cycle after the set fills.
       Release 1.0 fails the same cases, so this is not a regression. The same
       happens on lane 16 with 10 idle words and a burst after the training.
     - Moderate
     - None with the armed flags. Blocking the race needs the other lanes' confirms
       or ages in the same cycle. Letting an armed lane ignore new markers needs 43
       idle words (T3). A keep decision that also accepts the gap of the marker a
       lane replaced (5 flags per lane, compared in ``lane_align`` and registered
       like ``start``) would turn the aligned cases into keeps, but it has not been
       modelled.
     - Model, F6 payload on lane 0 (16 cases per spread). Revised rule: 0 fail at
       16 and 17 bits, 4 at 18, 8 at 19, 12 at 20, and all 16 from 21 to 27.
       Release 1.0 fails all 16 at every spread. Lane 16 earliest with a 16-word
       burst: 4, 12 and 16 of 16 at 18, 20 and 22 or more, and release 1.0 fails from
       12 bits. ``lane_front_tb +test=marker_wander``.
     - open
   * - T3
     - Stale marker ahead of the training. A false marker in the payload before a training,
       on a lane that lags by L bits, is armed when the set fills and lies within the
       spread, so it is loaded. With 11 idle words the stale marker on lanes 4 to 11
       lies 21 bits ahead of the real one. On lanes 0 and 16 it lies N + 21 bits
       ahead, where N is the number of payload words after it.
     - Moderate
     - None that keeps 11 idle words. A spread check cannot tell a stale marker 21
       bits old from an early lane at the aligned limit of 27. Release 1.7 holds a
       set whose marker lies more than 17 bits before the newest and moved 5 or more
       bits early, for 6 cycles in which that lane may replace it with a marker at
       least 21 bits newer (plan, Training alignment and deskew). Within 17 bits the
       set is decided at once, because it shows the same markers and lane bits as a
       lane that moved early into that place.
     - Model, stale marker on lane 8, 0 or 16, L of 0 to 16, 20 payload lengths, 4
       seeds, aligned and not (2,720 cases per lane). Lane 8: release 1.0 fails every
       case from L = 5, and the revised rule also fails from L = 1 (T4). Lanes 0 and
       16: wrong loads and slips are the same under both rules (360 and 264).
       ``lane_front_tb +test=marker_ahead``. ``+test=stale_marker_late`` (one of
       lanes 0 to 3 moved to 9 or 10 bits behind the others, a burst's marker on it
       31 bits ahead of its own) fails on the 1.6 tree and passes on the 1.7 tree.
     - open: passes in the 1.7 and 1.8 trees where the stale marker lies more than 17 bits
       before the newest; within 17 bits (the lane's own marker 13 to 16 bits after
       the newest, 4 to 16 on lanes 4 to 11) the set is still loaded, and the model
       and the unit test were not written
   * - T4
     - Regression. Lane 8 lags by 1 to 4 bits and its payload ends with 11 zeros and
       exactly 10 ones. Take a lag of 2 bits. Lane 8 confirms its stale marker (word 60,
       the first idle word) in cycle 17, and the other lanes confirm the real one (word
       81) in cycle 22. The set is decided in cycle 23 with lane 8 at age 30, and lane
       8 confirms word 81 in the same cycle. Release 1.0 takes it, and the load in
       cycle 24 uses it (fills 6 to 8). ``set_full`` blocks it, and the load puts lane
       8 on word 60, 21 bits early (fills 8 to 27, no slip). A real marker confirmed
       in the cycle after the decision is lost under both rules.
     - Moderate
     - None within timing. Release 1.0 is right here only because its load reads the
       age after a confirmation in the decision cycle. In F6's race the same
       mechanism loads the false marker. Telling the two apart in that cycle needs
       every lane's age.
     - Model, stale sweep on lane 8. The revised rule fails 18, 39, 63 and 90 of 160
       at L = 1 to 4, where release 1.0 fails none. Over L = 1 to 13 there are 290
       regressions: 180 wrong loads or slips and 110 lost trainings (T5).
       ``lane_front_tb +test=marker_ahead`` with lane 8 late by 1 to 4 bits passes
       on the released RTL and must pass again.
     - open
   * - T5
     - Regression, the known consequence of the rule. A set fills with a stale marker
       that fails the spread check (age above the newest plus 26 and at most 40). The
       set is ignored and every flag cleared, and the stale lane's real marker is
       blocked or arrives alone. At a port that is not aligned the training is lost.
       Release 1.0 keeps the other lanes armed and loads correctly once the real
       marker replaces the stale one. At an aligned port the ignored set leaves the
       pointers as they were, so nothing is lost. The same arises after a receive
       reset inside the first of two trainings: lane 8 is late by 4 bits and the
       release falls 14 to 16 bits before the first marker (word 53). The set fills in
       cycle 24 with lane 8 at 39, one bit beyond the spread, and is dropped. Release
       1.0 loads word 84 in cycle 26.
     - Minor
     - None in full. Dropping only the lanes beyond the spread, with a blocked
       confirmation held in the lane, closes most of the sweep cases (see the
       summary) but none of the reset cases or the random runs, because the set it
       rebuilds is 2 cycles older and fails the fresh check. The loss is one training
       at a port that is not yet aligned, so the rule can stand as it is if the plan
       says so.
     - Model, stale sweeps: 140 of 2,720 lost on lane 0 and on lane 16 (1, 3, 6 and
       10 at L = 1 to 4, then 10 per lag), and 110 on lane 8. Reset sweep of T6: 3 of
       225. Random runs within 16 bits: 2 of 544 lost at ports that are not aligned.
       ``lane_front_tb +test=marker_ahead`` with the stale marker 27 to 30 bits ahead
       must load at the next training.
     - open
   * - T6
     - A receive reset released inside the first of two
       trainings. Lane 8 arms on the first training's marker and the other lanes on
       the second, 31 bits later, which lies within the spread. The load places lane 8
       31 bits off. The outcome matches release 1.0 apart from the 3 cases of T5.
     - Moderate
     - None that keeps 11 idle words, for the reason of T3.
     - Model, lane 8 late by 0 to 16 bits, release 16 bits before to 8 bits after the
       first marker (225 cases). Release 1.0 fails 54 and the revised rule fails 57
       (51 wrong loads, 3 slips, 3 lost), all from L = 4. ``lane_front_tb
       +test=marker_reset``.
     - open
   * - T7
     - A receive reset released around a single training followed by F6 payload.
       With lane 0 earliest by 16 bits and the release 2 to 10 bits before its
       marker, lane 0 loses the idle run and arms on the false marker 21 bits later,
       which is then loaded. Release 1.0 fails the same 8 cases and 16 more (slips).
       Resets asserted in the decision or ``set_done`` cycle are safe, because
       ``set_done`` and the flags are reset.
     - Minor
     - None of its own. It is T3 with the reset in place of the payload.
     - Model, spreads 0, 8 and 16, release from 40 bits before to 28 bits after the
       marker (210 cases). The revised rule fails 8, all at 16 bits, and release 1.0
       fails 24.
     - open
   * - T8
     - F6 in both forms, payload at once after the training, the lane at the 16-bit
       deskew limit and the phase wrap. F6 payload on lane 0, lane 0 earlier by 14 to
       20 bits, with no wrap or with one 3- or 5-bit cycle on lane 0 or lane 1 in any
       of cycles 16 to 25, aligned and not. At up to 16 bits the false marker is always
       confirmed after the set fills, so ``set_full`` or ``set_done`` stops it and the
       set is kept or loaded correctly. At 17 bits and above see T2.
     - Moderate
     - None needed within 16 bits.
     - Model, 656 cases per spread. The revised rule fails 0 at 14, 15 and 16 bits,
       54 at 17, 95 at 18, 177 at 19 and 259 at 20. Release 1.0 fails 421, 503, 585,
       641, 328, 328 and 328. ``+test=marker_wrap`` and ``+test=phases`` with ``make
       seed-sweep``.
     - passes in the model within 16 bits
   * - T9
     - Forced phases and a starved voting window during training, modelled as a
       one-bit slip of lane 5 (a bit dropped or repeated) 30 bits before to 13 bits
       after its marker, at an aligned port with F6 payload after. A slip before the
       marker must give a load with lane 5 moved one bit, and a later slip must leave
       the pointers. In 80 cases the slip falls inside the 11-word idle run or the
       10-bit run and no marker is confirmed. The pointers then stay one bit off until
       the next training, under both rules.
     - Minor
     - None for the rule. The 80 lost markers come from the 11-word idle run, which
       has no bit to spare.
     - Model, spread 0 and 16 (352 cases). Release 1.0 fails 212 (112 wrong loads
       from the F6 keep case) and the revised rule fails 80, with no regression.
       ``+test=phases`` and the patched ``+test=voting``.
     - passes in the model where release 1.0 passes
   * - T10
     - Random trainings: per-lane skew up to 16, 20 or 24 bits, unscrambled payload
       (runs of 6 to 24 bits) before and, 4 times in 5, after, one or two trainings
       back to back, a wrap in half the runs, aligned and not (3,000 runs, seed 1).
       The few regressions within 16 bits are the cases of T4 and T5.
     - Moderate
     - As T1 to T5.
     - Model. Within 16 bits: release 1.0 fails 105 of 1,065 and the revised rule
       fails 10 (8 regressions, 103 fixed). At 17 to 23 bits: 247 and 56 of 1,474
       (11 regressions). At 24 to 26 bits: 277 and 226 of 461, mostly slips that the
       plan expects (1 regression).
     - open
   * - T11
     - Lane moved into the training data words. At an aligned port lane 15 moves 16
       to 18 bits earlier, or one of lanes 0 to 3, 13 and 14 moves 20 to 27 bits
       earlier ahead of a training of 2 or 3 patterns, each to 12 to 16 bits before
       the others. The set needs mixed words, but on the old pointer the lane reads
       the training data words, so the idles and training control words decode as
       type 1 control words (0x800F, 0x8FFF) or as idles with a DIP-4 bit cleared or
       an EOP status, which the 1.7 test did not count as mixed. The training is
       ignored and the burst behind it is lost.
     - Moderate
     - Release 1.8 counts a type 1 control word right after a type 1 control word and
       an idle other than 0x000F after a type 0 control word as mixed. Traffic has
       neither (plan, Training alignment and deskew).
     - ``make mixed-words``: no single-lane move of 16 to 32 bits and none of 248
       random sets that need mixed words is left without one under the 1.8 rule,
       against 180 single-lane moves under the 1.7 rule. ``+test=lane15_far_early``
       and ``+test=far_lane_mixed`` fail 73 and 144 of 144 rounds on the 1.7 tree at
       seeds 1 to 12 and pass on the 1.8 tree, also in ``make seed-sweep-align`` at
       seeds 1 to 24 (``runs/align_1_8.rst``).
     - fixed in the 1.8 tree; passing in the word model and the bench
   * - C1
     - The bus plan's table counts 781, 779 and 687 wires at cuts 1 to 3, and
       ``scripts/band_cuts.py`` counts 1,026, 968 and 932 nets on the placed band of
       309.96 um. Following each crossing net through its gates to the registers at
       both ends, the line data match the table (530, 545 and 539 against 524), but
       the merge control's selects, enables and header cross 124, 118 and 113 times
       against 16, 32 and 16. Two groups are missing from the table: slice data
       between staging and output registers of one slice (61, 36 and 42) and the
       output multiplexers' wires to the north pins (55, 28 and 68, see C3). The
       register bus crosses about 119, 51 and 80 times against 150, 115 and 80.
     - Moderate
     - The table gets a placed count per group at each cut, and the band is sized
       from the placed count at the worst cut (C2), not from the logical one.
     - ``python3 scripts/band_cuts.py --def build/compact/spi4rx/place.def
       --band-from 1659.42 --cut 1246.56 --cut 2487.84 --cut 3729.12``, and the same
       DEF grouped by the registers at both ends of each crossing net
     - open
   * - C2
     - The channel cuts are not the worst. A sweep at 10 um steps, with each partition
       pin at its position in the partition's abstract, finds at most 1,116 nets at
       x = 1,880 um, over port 1 at the west end of its status pins. With the
       compact adjustments (Metal3 less 30 %, Metal5 less 5 %) the band offers 1,218
       tracks, so that cut takes 92 % and cut 1 84 % of them, where the plan quotes
       70 % of the 1,476 raw tracks and release 1.1 kept 55 %. The global route
       exceeds the adjusted capacity on 9,034 gcell edges by 13,003 tracks, up to
       131 % near (1,915.2, 1,641.6) um among those pins, and the first detailed pass
       leaves 16,104 violations. One step lower (294.84 um, trial t295) lost 0.58 ns.
       ``band_cuts.py`` cannot find this cut, because it puts every partition pin at
       its instance's lower left corner: a sweep with it reads 1,209 nets at 1,880 um
       and 1,266 at 2,690 um, where the pin positions give 1,053. It is right at the
       three channel cuts only because they lie outside the partitions.
     - Moderate
     - The plan gives the crossing against the adjusted tracks at the worst cut of a
       sweep, with a stated limit. ``band_cuts.py`` reads the partition pins from the
       partition's LEF and takes a sweep step. The same sweep decides whether the
       300 um control column (2,337.84 to 2,637.84 um) stays over port 1's read pins
       (``rd_`` at 1,944 to 2,471 um).
     - ``route.log`` of the compact top (GRT-9010, GRT-9012), trials t295, t310 and
       t340 under ``build/trials``, the sweep above
     - open: the band routes with 0 violations and +0.08 ns setup in the compact
       top's ``eco.log`` and ``eco.rpt``
   * - C3
     - The fences keep each slice under its 128 pins, but not each bit under its pin,
       and the output select ``ready_q ? move : stay`` lies outside the fences.
       ``seg_data[511]`` (x = 20.16 um) is driven by its multiplexer at x = 1,185.1 um,
       an a21o_2 that drives 0.24 pF to the port buffer at the pin, its move and stay
       registers lie about 1.06 mm away and ``ready_q`` sits at x = 2,404 um. Over the
       512 data pins the multiplexer lies a median 263 um and at most 1,202 um from
       its pin, and ``seg_data[4]`` in the north-east corner (x = 4,918.56 um) is
       driven from x = 3,779.5 um. In a timing session on the compact top's ECO database
       (flow extraction, slow corner) the worst outputs are ``seg_data[493]`` at
       +0.19 ns, ``seg_data[511]`` at +0.24 ns and ``seg_data[0]`` at +0.39 ns against
       the 3.2 ns budget. Release 1.1 missed by 0.09 ns with its outer pins 1.2 mm
       beyond the merge (``runs/top_setup.rst``) and fixed it by narrowing the pins,
       which the compact outline undoes.
     - Moderate
     - Each output's multiplexer and its move and stay registers are fixed in rows
       under its pin before global placement, as commit 66948e9 did, at least for the
       outer pins of slices 0 and 3. Each slice gets its own ``ready_q`` register
       inside its fence. A check of the placed DEF limits the distance from each
       ``seg_`` output's driver to its pin.
     - sign-off ``timing`` of ``spi4rx_compact`` (``seg_*`` budget), flat timing of
       the compact block (``make flat-timing-compact``), ``report_checks -to`` the
       ``seg_data`` ports on ``build/compact/spi4rx/eco.odb``
     - fails: the top's sign-off timing passes (+0.129 ns), but flat timing of the
       release run misses setup by 0.136 ns on ``seg_data[493]`` from
       ``u_merge.ready_q`` (``runs/release_1_2.rst``); the fix is not made
   * - C4
     - The plan gives 539 segment pins with 27 control pins at 9.2 um. The floorplan
       places 534, 512 data and 22 control (``seg_valid``, ``seg_ready``, ``seg_port``
       2, ``seg_channel`` 8, ``seg_sop``, ``seg_eop``, ``seg_bytes`` 7, ``seg_err``),
       from x = 20.16 to 4,955.52 um. In the north-west corner the 180 west pins sit
       1.26 to 1.68 um apart on Metal3 from y = 1,664.04 um (4.6 um above partition 0)
       to 1,962.66 um (6.7 um below the die's top edge), beside ``seg_data[511]``,
       slice 0's fence and ``axi_front``. The compact top's congestion report has no
       entry west of x = 500 um or east of x = 4,300 um.
     - Minor
     - The plan states 534 pins with 22 for control at about 9.26 um. At the corners
       none is needed.
     - pin list of ``build/compact/spi4rx/place.def``, ``congestion.rpt`` of the
       compact top
     - open for the plan text. Neither corner is congested in the compact top's
       global route.
   * - C5
     - Following each of the 24 partition ``scan_in`` wires from its west pin through
       its buffers gives exactly one crossing of each cut that it must pass (18, 12
       and 6 wires at cuts 1 to 3, and the same for ``scan_out``). The top's 8 chains
       add 13, 8 and 4 nets for their ends at the west pins and 11 to 13 stitch nets
       a cut, and the ``scan_en`` tree 14 to 20. Hold on these paths takes 1,179 of
       the top's 1,946 hold cells, and the worst hold before the top's ECO stage was
       ``u_port1/scan_in[0]`` at +0.043 ns. The top's functional constraints still say
       that the partitions' chains start up to 3.3 mm from the west edge. Port 3's
       scan pins lie at x = 3,747 to 3,816 um, and its chains meet setup in
       functional mode by +2.36 ns (``rx3_clk``) and +1.03 ns (chain 23 on
       ``sys_clk``).
     - Minor
     - None needed for the routes or timing. The comment in the top's functional
       constraints and the plan's scan paragraph give the compact distance.
     - ``make compact-scan-flush``, sign-off ``timing`` of ``spi4rx_compact`` in shift
       and func
     - open
   * - C6
     - ``axi_front`` is not at the west end as placed. Its write registers lie at
       x = 226 to 369 um, but its 32 read data registers were drawn to x = 1,449 to
       1,530 um, and the ports' read data are combined in the band at about 1,880 to
       2,490 um. The write to port 3 is the bus's longest path:
       ``u_axi.reg_wdata[4]`` to ``u_port3/reg_wdata[4]`` takes 3.17 ns through four
       repeaters over about 3.7 mm and meets setup by +0.40 ns (slow corner, flow
       extraction), against +2.76, +1.82 and +0.70 ns for ports 0 to 2. The read back
       from port 3 meets by +0.49 ns at ``axi_rdata[14]``, and ``axi_rdata[23]`` leaves
       its register about 1.5 mm from its pin with +3.52 ns. Hold into and out of the
       ports is +0.40 ns or more at the fast corner.
     - Minor
     - None needed for timing. The plan says where ``axi_front``'s registers lie and
       names the write to port 3 as the bus's tightest path.
     - sign-off ``timing`` of ``spi4rx_compact``, flat timing of the compact block,
       ``report_checks -to u_port3/reg_*`` on the compact top's ECO database
     - open
   * - C7
     - No wire has to go down a channel or a margin. The rx resets, ``sys_clk``, the
       register bus and the scan chains reach each partition's north edge from the
       band, and each ``rx_clk``, sample and status pin lies straight under its
       partition pin. The hard placement blockages cover the three 20.16 um channels
       from the strip to the band, the 15.36 um margins lie outside the core and have
       no rows, and the strip's soft blockage lets only the 2,208 port buffers and
       2,208 diodes in, none of whose nets spans more than 4.3 um. The blockages stop
       cells only, so the router could still use a channel.
     - Minor
     - None needed.
     - a count over the routed compact top (``build/compact/spi4rx/eco.def``), which
       finds no signal wire segment and no cell inside a channel or margin between
       y = 26.46 and 1,659.42 um
     - passes in the compact top's ``eco.def``
   * - C8
     - The partitions' ``rd_`` outputs have no hold budget outside (minimum output
       delay 0 at the mean clock arrival), and the schedulers now sit right above
       them. Hold repair put 297 hold cells on paths into the schedulers' registers
       (105, 99, 81 and 12 for schedulers 0 to 3). After it, at the fast corner with
       the flow's extraction, ``u_portN/rd_data`` to ``u_schedN.line_data`` meets hold
       by +0.20 to +0.21 ns on every port (0.73 ns from the partition's clock pin to
       its output), and scheduler 0 to the nearest slice by +0.17 ns through its tap.
       The top's worst functional hold is +0.08 ns at ``u_axi.reg_strb[0]``. The
       margins of release 1.1 (0.1 ns at the route stage, 0.05 ns in the ECO stage)
       are unchanged.
     - Minor
     - None needed.
     - sign-off ``timing`` (hold, fast corner) of ``spi4rx_compact``, ``make
       flat-timing-compact``
     - passes in the release run of 4fe7efb: hold +0.079 ns (top), +0.086 ns
       (partition), flat +0.081 ns at the fast corner
   * - C9
     - Release 1.1 measured 0.149 % static IR drop in the partition (share 2.0 %) and
       0.108 % in the top (share 1.0 %). The compact partition's core is 7.1 % narrower
       for the same cells, which fill 79 % of it after the ECO stage against 74 %,
       and 70.3 % of the region south of the stack at placement against 63.3 %. Its
       TopMetal1 and Metal5 straps keep the 75.6 um pitch (16 across the core instead
       of 17), so the rail drop grows by about 8 %, to about 0.16 %. The top's cells
       fill 47.9 % of the band and strip rows at the start of placement against
       34.7 %, on the same Metal1 rails with a TopMetal1 strap every 75.6 um and
       TopMetal2 straps at 75.6 um, which gives about 0.15 % at most.
     - Minor
     - None needed: both estimates stay below a fifth of their shares.
     - sign-off ``ir`` of ``spi4rx_port_compact`` and ``spi4rx_compact``. The grid
       check of the partition's sign-off run finds every VDD and VSS shape
       connected.
     - passes in the release run of 4fe7efb: 0.148 % (partition), 0.166 % (top),
       0.31 % together
   * - C10
     - The compact partition starts placement at 68.3 % (floorplan check) and 68.7 %
       (placer), against 62 % for partitions in the requirements, section 8. The
       compact variant of the floorplan check moves the partition's target to 68 %
       within 2 points, so ``make compact-check`` passes, and ``signoff/pending`` lists
       the compact top's die area and band utilization but nothing for the
       partition. The same variant moves the top's target from 68 % to 65 % within 5
       points.
     - Major
     - The compact variant keeps the requirement's targets (62 % and 68 %, 2 points).
       ``signoff/pending`` gets ``spi4rx_port_compact/floorplan/utilization`` with
       68.3 % and its reason (the partition was narrowed to 1,221.12 um for die area),
       and the plan's compact section states the miss.
     - ``make compact-check``, whose partition line reads 68.3 % against a target of
       68 %
     - open
   * - C11
     - The narrower strips are not where the partition crowds. Its global route
       exceeds the adjusted capacity on 1,962 gcell edges by 5,874 tracks (4 edges
       short of free tracks, 18 after repair), tightest near (849.6, 1,080.0) um in
       the lower pair channel, against 1,527 edges, 4,291 tracks and 11 short edges
       in the 1.1 layout. By region, the lower channel stays about as it was (1,963
       tracks over against 2,170), the upper channel triples (986 against 306) and the
       20 um gap between the pairs goes from 17 to 412, where the reader now places
       cells (27 % of the gap's area against 20 %). The strips show 64 and 13 tracks
       over. The first detailed pass leaves 40,764 violations against 38,263, and the
       route then ends clean. At the fast corner the SRAM data pins meet hold by
       +0.089 ns (``A_DIN[20]`` of macro 0, two delay cells).
     - Minor
     - None needed for release 1.2. A later change that adds logic beside the stack
       gets a placement blockage over the 20 um gap between the pairs.
     - ``route.log`` and ``congestion.rpt`` of the compact partition, the hold report
       of the sign-off ``timing`` check of ``spi4rx_port_compact``
     - open: the compact partition's sign-off run has not finished
