Timing correlation between the flow and sign-off
================================================

The first whole sign-off runs (``signoff_first``) left three timing questions open:
flat timing read the partitions 0.28 ns worse than their own sign-off run, the
flow's routed check read the partition 0.08 ns worse than sign-off, and hold at
the fast corner failed at the top although the flow had met it. All three came
from the flow timing something other than what sign-off times.

Library
-------

Sign-off times the standard cells with the flow platform's Liberty (revision
0.1.3). Synthesis, the layout and flat timing read the kit's own Liberty (revision
0.1.4). Timing the partition's sign-off netlist and SPEF alone, in one session with
each file, settled it::

    kit Liberty 0.1.4        u_decode.dec_word[5] -> u_pack.wr_data[110]   -0.356 ns
    platform Liberty 0.1.3   u_decode.dec_word[8] -> u_pack.wr_data[110]   -0.078 ns

Synthesis, layout and flat timing now read the platform's Liberty. Flat timing on
the same sign-off extractions of 641d09b then reads -0.078 ns, as the partition's
own run does (the 0.28 ns gap is gone).

Wires
-----

Sign-off's SPEF files declare their capacitance unit as 1.12 pF at the slow corner,
1 pF at the typical and 0.88 pF at the fast corner, and its extraction keeps the
technology LEF's cut resistance (20 ohm from Via1 to Via4), where the platform's RC
script sets 2 ohm. The flow now scales its estimates and its own extraction the
same way, and leaves the cut resistance to the LEF. On the 641d09b partition the
flow's extraction read +0.108 ns before and -0.115 ns after, against sign-off's
-0.078 ns.

Corners
-------

The layout is timed and repaired at the slow and fast corners together, so hold
is repaired where it is tightest. The partition's timing views stay one corner a
session.

scan_mode at the top
--------------------

The first try freed ``scan_mode`` from its case analysis around the top's port
buffering and electrical repair. The repair then worked on the whole cone behind
it, and the top's global route overflowed (GRT-0116: 4,049 gcells of horizontal
congestion in the south strip and the band, 272 nets against 191 tracks across the
strip under ``u_port2``). An option of the electrical repair buffers the nets of held ports alone
(a layout hook), and the top routed clean with it.

Burst packing
-------------

With the matched library and capacitance, the partition routed at -0.36 ns, and a
second route whose repairs could spend more area on timing at -0.50 ns. The
paths ran from the decoded words through the channel lookup (four 8-bit compares
against 16 regions) and the region select into the region state, with minimum
cells driving 0.1 pF. The lookup moved into the decode stage, whose paths from the
lane slices had 2.9 ns to spare (review row L5). Synthesis then estimated rx_clk
met (it had missed by 0.92 ns), and burst packing left the list of failing paths.

ECO on the routed database
--------------------------

Repair on global routes reads the long wires of the tag store's read mux and the
merge differently from the extraction after the detailed route. A stage after
routing now repairs on extracted wires: rounds of repair, each routed and
extracted again, and then one round timed on the flow's scaled extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - partition setup / hold (ns)
     - top setup / hold (ns)
     - note
   * - 641d09b, sign-off
     - -0.078 / +0.017
     - -0.009 / -0.085
     - flat -0.356 setup, -0.135 hold
   * - new library and wires, flow extraction
     - -0.36 / n/a
     - global route overflow
     - scan_mode freed around the repair
   * - lookup in the decode stage, before the ECO
     - -0.47 / +0.05
     - -0.46 / 0.00
     - tag store read and merge outputs
   * - 546d354 after the ECO, flow extraction
     - +0.05 / +0.11
     - +0.05 / +0.07
     - no router or antenna violation
   * - 546d354 layout, sign-off
     - +0.056 / +0.110
     - +0.137 / +0.074
     - both SIGNOFF OPEN (partition: electrical; top: levels, area goal)

Two things failed along the way. Putting back the two port buffers that the routed
stage's repair takes out of the partition's register-bus inputs changed its views
enough that the top's placement fell apart (-6.4 ns after the clock tree on the
status outputs, and a global route overflow in the south strip), so the two ports
stay listed. Flat timing on the new extractions finds the south inputs -0.98 ns
short: the partition's hold repair at the fast corner puts up to 3.9 ns of delay
cells (slow corner) between ``rx_sample`` and the capture flops, which the
partition's own run accepts because it times these inputs from its ``rx_clk`` pin,
while flat timing counts the 2.25 ns budget from the mean arrival of the receive
tree. Flat hold passes at the fast corner (+0.068 ns).
