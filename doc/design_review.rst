=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the budgets. Each row
gives the failing case, its severity, the fix now in the plan and the test or run
that covers it. Bench runs are named by their ``+test=`` argument. Rows S1 and S2
come from a second reading of the corrected plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A line's 8 words span up to three receive cycles, so with a wire register,
       a separate line write register or the wander margin outside the queue
       stage a line took 13 or 14 edges against the bound of 12.
     - Serious
     - Words are written as pairs straight into their macro, the wander margin is
       counted in the queue stage, no wire register. The last pair is written by
       edge 12.
     - ``+test=latency`` (bursts starting in slots 0 to 3, earliest lane at full
       depth, a lane crossing the wrap with a 5-bit cycle), ``+test=deskew``
   * - R2
     - In a cycle D C D C two lines close, and a single 128-bit write port loses
       one or queues it past the bound.
     - Serious
     - Pair writes, each line starting at a macro chosen when its first pair is
       written and kept in its tag.
     - ``+test=short_packets`` (one- and two-word packets on interleaved
       channels, lengths 16k+1 and 16k+2), ``+test=latency``
   * - R3
     - A committed pointer that jumps by a whole segment changes several Gray
       bits at once, and the read side can sample a count never written.
     - Serious
     - Every Gray counter steps by at most one per source cycle and chases its
       internal value. The read side takes a segment's length from its first
       tag.
     - Gray-step assertion in every run, ``+test=short_packets``,
       ``+test=workload``
   * - R4
     - With one staged segment per port and a read loop of about 7 cycles, four
       backlogged ports gave about half a segment per cycle.
     - Serious
     - Read-ahead staging with credits (three segments per port), slice 0 deeper
       for one-line segments.
     - ``+test=workload`` (figure ``seg_per_cycle`` with four ports backlogged,
       one port alone on 65-byte packets)
   * - R5
     - Configuration wires from a central register bank needed about 2,000
       horizontal wires at the worst cut of the top band against 1,308 tracks.
     - Serious
     - Each port keeps its own registers behind one shared register bus, and the
       segment read port replaces the pointer buses.
     - net count across the cuts at x of about 1,050 and 2,100 um, global route
       of the top at zero overflow
   * - R6
     - A reset of one side alone cleared a Gray pointer from 11011 to 00000, and
       the other side could sample a fill above the region size.
     - Serious
     - The four-phase online handshake takes the port offline before any pointer
       changes, and both sides clear while offline.
     - ``+test=resets`` (each reset alone at each cycle offset of a pointer
       update), ``+test=reset_min``
   * - R7
     - With a receive clock stopped, a receive reset changed nothing, the read
       side cleared its pointers, and old lines were read again on restart.
     - Serious
     - A monitor of ``rx_clk`` on ``sys_clk`` takes the port offline and clears the
       lock status. The receive reset counts its length while ``rx_clk`` runs.
     - ``+test=rxclk_stop``
   * - R8
     - A receive reset restored default configuration while the read side kept
       the written one, and a carve written under traffic was used at different
       times by the two sides.
     - Serious
     - One register copy in the port, captured by the receive side only while
       offline, carve writes refused while enabled, forced phases by request and
       acknowledge, the region latched per burst.
     - ``+test=config``, ``+test=resets``
   * - R9
     - A register behind a clock gate enabled by its data path kept a random
       start value, because reset cleared the enable first.
     - Serious
     - The clock-gate wrapper ORs the domain reset into the enable, and the
       minimum reset length covers the latch.
     - four-state simulation from all-X with each reset at its minimum length,
       ``+test=reset_min``
   * - R10
     - The flops named in the plan at scan-flop area took 66 to 69% of the
       partition against a target of 62%.
     - Serious
     - Partitions of about 1,030 x 1,375 um in a 4,250 x 1,640 um die, the tag
       store's form set from the first area count, ENGINES set from trial
       syntheses.
     - first synthesis area per unit, utilization at placement against 62% and
       68%
   * - R11
     - A shared engine needs a registered 17:1 select, so ENGINES between about 9
       and 16 makes a port larger than at 17.
     - Minor
     - ENGINES is chosen by comparing trial syntheses.
     - cell and area counts at 17 and at the chosen value in the run records
   * - R12
     - Four macros and two channels are 668 um tall, with no room left for north
       pins above a stack that blocks Metal1 to Metal4.
     - Minor
     - A pin band of at least 30 um above the stack, halos stated.
     - floorplan check of macro positions, halos and pin sides, pin placement with
       no unplaced pin
   * - R13
     - A DIP-4 error arrives after earlier segments of the packet left with err
       low, and an overflow could drop a packet's eop line.
     - Minor
     - Sticky error per region written into the packet's last line, err defined
       on the eop segment, one line kept for a terminating line.
     - ``+test=errors`` (DIP-4 errors in 64-, 128- and 256-byte bursts, a region
       overflowed mid-packet)
   * - R14
     - A DIP-4 taken over the data words alone fails on good traffic.
     - Minor
     - DIP-4 covers the data words since the previous control word and the
       control word itself.
     - model unit tests against idle runs and one-word bursts, ``+test=errors``
   * - S1
     - A control word corrupted into a wrong channel ends the packet of that
       channel, whose short remainder then looks good.
     - Serious
     - A DIP-4 error marks every open packet of the port, including those the
       word ends or opens.
     - ``+test=errors`` (corrupted ADR with a bad DIP-4), model unit test
   * - S2
     - A port going offline leaves packets already delivered in part without an
       eop.
     - Serious
     - The top tracks open packets per port and region and issues a terminator
       segment for each when the port goes offline.
     - ``+test=offline``, ``+test=resets``, ``+test=rxclk_stop``
