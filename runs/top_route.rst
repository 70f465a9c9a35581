Top routing
===========

The top was taken from placement to detailed routing on the partitions' routed
views. The first routes failed, each for a reason that the next floorplan removed.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - cause
     - change
   * - A: band of 193 um
     - global route failed (GRT-0116)
     - 8,000 of the top's cells in the channels and in the margins beside the
       partitions; 5,780 nets had to cross a line where 542 tracks run, down
       20 um channels past partitions that block every layer
     - placement blockages over channels and margins, band of 294 um (die
       4,250.40 x 2,751.84 um), scan ports beside the band, no top buffer on the
       south ports
   * - B
     - stopped at the boundary diodes (ODB-0373)
     - a diode cannot join a net held with dont_touch, and the held scan nets ran
       unbuffered across the die
     - the diode step lifts the hold for its own connection; only the south ports
       are held
   * - C
     - global route failed (GRT-0232), 1,420 nets across the south strip
     - the placer filled the strip with cells of the band
     - a soft blockage over the strip, which the legalizer still uses for diodes
   * - D
     - repair on global routes inserted 45,750 buffers in 40,306 nets and could
       not legalize
     - slew repair on the band's global routes
     - only timing is repaired on global routes
   * - E
     - global route clean, detailed route left 16,482 violations
     - all in the band's centre (x 1,500 to 2,250 um), on the merge's staging
       registers and the schedulers' read buses
     - routability-driven placement
   * - F
     - detailed route left 50,587 violations after its first start, same place
     - the placer spreads each merge slice's registers over the whole band (the
       middle 80 % of one slice's staging spans x 950 to 4,000 um), so every
       output bit's sources cross the centre
     - fences for the registers of each merge slice under its 128 north pins
   * - G: fences
     - global route failed (GRT-0116)
     - fenced to the upper 180 um of the band, slice 0 held its registers at 84 %,
       and the free logic was squeezed into the 114 um below
     - fences taken out again
   * - H: band of 400 um (commit ddbae3a)
     - routed, no router violation, no antenna violation
     - (none)
     - (none)

The placer spreads the merge with the band at 400 um too, but the lower density
leaves the router room: the first start ended with 14,345 violations and the
fifth with none.

.. list-table::
   :header-rows: 1

   * - figure (run H)
     - value
   * - setup WNS, slow corner, extracted
     - +0.34 ns
   * - clock stage WNS
     - +0.21 ns
   * - AXI clock latency against the system clock
     - 2 delay cells, 0.09 ns below it
   * - hold buffers inserted
     - 1,191 (the flow's estimate, slow corner)
   * - boundary diodes
     - 3,456, one for each partition input and each top gate that a partition drives

Hold at the fast corner and the whole sign-off are in the sign-off runs.


Compact outline (release 1.2)
-----------------------------

The 1.2 top was laid out on the compact partitions (1,221.12 x 1,632.96 um) with the
segment pins spread over the whole north edge and each merge slice fenced under its
pins. Each run is one layout of the top in ``build/compact`` or in a scratch build
of the same flow with one setting changed; the placed band was measured with
``scripts/band_cuts.py`` at the three channel cuts (x = 1,246.56, 2,487.84 and
3,729.12 um). The counts are nets with pins on both sides of the cut and one pin in
the band.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - cause
     - change
   * - C1: band 249.48 um, margins of 15.36 um with rows
     - floorplan stopped (PDN-0179)
     - the rows in the 10.56 um between the core edge and the outer partitions left
       the grid a channel that it could not join
     - the core ends at the partitions' outer edges
   * - C2: slice fences at 62 %
     - global route failed (GRT-0116): 2,990 nets across the two cuts of port 1,
       1,336 tracks
     - 1,698 nets at cut 1, of which 958 buffer nets: the fanout repair split each read
       bus bit (12 loads) into branches that crossed each cut two or three times;
       the fences left the merge control no room at the centre
     - a tap buffer per slice on each outside net with several loads
   * - C3: taps
     - 1,799 nets at cut 1
     - timing repair removed 3,017 buffers, the taps among them, and rebuffered
     - taps held with dont_touch
   * - C4: taps held
     - 1,878 nets at cut 1
     - 542 nets from the channel lookup of the merge control, placed at x 1,200 um:
       the header registers had been fenced with slice 0 and drew their cone west
     - a 300 um column at the centre kept clear of the fences of slices 1 and 2
   * - C5: centre column
     - 1,721 nets at cut 1
     - the same lookup, still drawn west by the header registers
     - the header registers and the slot tags out of slice 0
   * - C6: header out of slice 0
     - 1,087, 972 and 1,083 nets at the cuts; global route failed, 2,166 nets across
       two cuts, 1,365 tracks
     - the crossings need about 1,000 tracks a cut, 84 % of the raw tracks of a
       249.48 um band
     - trials of the band height and of the adjustments
   * - t250: 249.48 um, Metal3 less 30 %, Metal5 less 5 %
     - global route failed: 2,166 nets, 1,708 tracks
     -
     -
   * - t280: 279.72 um, the same adjustments
     - global route failed: 2,300 nets, 1,912 tracks
     -
     -
   * - t280b: 279.72 um, Metal3 less 20 %, Metal5 free
     - global route failed: 2,300 nets, 2,085 tracks
     -
     -
   * - t295: 294.84 um, Metal3 less 30 %, Metal5 less 5 %
     - routed clean, first detailed pass 73,672 violations, setup -0.58 ns at the
       route stage
     - detours around the crowded cuts
     -
   * - t310: 309.96 um, the same adjustments
     - routed clean, first pass 16,104 violations, setup +0.04 ns and hold +0.01 ns
       at the route stage; cuts at 70 %, 66 % and 63 % of 1,476 raw tracks
     - (none)
     - taken for the compact top
   * - t310b: 309.96 um, the 1.1 adjustments
     - routed clean, first pass 16,415, setup -0.32 ns
     - Metal3 held back by half pushed the crossings into detours
     -
   * - t340: 340.20 um, Metal3 less 30 %, Metal5 less 5 %
     - routed clean, first pass 14,902, setup +0.08 ns
     - (none)
     -

The crossings, not the cells, set the band: at 309.96 um the top's cells fill about
48 % of the band and strip rows at the start of placement.

Segment output margin (release 1.3 trial)
-----------------------------------------

Flat timing of release 1.2 missed setup by 0.136 ns on the segment outputs at the
west end, where the budget counts from the partitions' mean clock arrival, 0.5 ns
ahead of the merge's registers. A trial on the 1.1 RTL (build/trial, both levels from
synthesis, 6 threads) timed the segment outputs 0.6 ns tighter in the top's flow only,
to make the repair shorten the select's paths. It could not:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (flow's extraction, segment outputs 0.6 ns tighter)
   * - place, clock
     - +0.10 ns, +0.04 ns
   * - route
     - -1.09 ns
   * - eco
     - -0.21 ns (``seg_data[2]``, ``[115]``, ``[108]``)

The worst path starts at ``u_merge.ready_q`` (clock at 2.488 ns) and crosses the band
through eleven repair inverters and buffers to the output multiplexer, 2.41 ns from
the clock pin to the pin. Without the margin that is +0.39 ns, about what the 1.2 flat
miss implies for the top's own timing of these outputs (-0.136 ns plus the 0.52 ns
spread), so the margin bought nothing and was not kept.
The miss needs a copy of the select near each slice, which is an RTL change outside
release 1.3.
