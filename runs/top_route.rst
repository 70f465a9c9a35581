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

