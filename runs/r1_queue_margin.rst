Deskew margin against the latency bound
=======================================

The deskew queue places the latest lane at a fill of 8 bits when it aligns, so a
lane 16 bits earlier sits at 24 and its words leave the queue 7 edges after
capture, which meets the bound of 12 edges for a line. Each backward phase wrap
deepens a lane by one bit, so in service the earliest lane can reach 28 before
the queue slips, and a line can then take 14 edges.

A trial held the bound in service by aligning the latest lane at 6 bits,
slipping any lane deeper than 24 bits, and narrowing the accepted marker spread
from 26 to 18 bits. The lane unit bench passed every run (latency 6 to 7 edges at
alignment, recovery, alignment at 0 to 16 bits of skew, drift across the wrap,
forced phases, seeds 1 to 4). The top-level bench did not:

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - result with the tighter queue
     - result without it
   * - latency
     - 2
     - ``port 3 channel 1: packet 1 ends with seg_err 1, expected 0``
     - pass
   * - resets
     - 1
     - ``port 1 channel 6: sop while packet 45 is still open (no terminator)``
     - pass
   * - the other 16 runs
     - 1, 2
     - pass
     - pass

With phase offsets and jitter the markers of lanes 16 bits apart can land 17 bits
apart, and a wrap then takes the earliest lane past 24 bits, so the port slips in
traffic that the specification allows. Two bits of wander margin are not enough
once the skew is quantized, and four bits put the earliest lane one edge past the
queue's six. The change was reverted. The bound in service needs one more edge
outside the queue, and joining word assembly (edge 8) with the pair register
(edge 9) is the place to find it. R1 stays open until then.

The resets failure also shows a weakness that the change only uncovered: after a
slip in mid-traffic, port 1 delivered a new SOP on a channel whose packet was
still open, with no terminator before it. The design as it stands passes the same
run, so the case is not reproduced; it stays listed until a directed run covers a
slip during a reset sweep.
