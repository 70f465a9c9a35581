Tag store form against the area limit
=====================================

The die is 12.15 mm2 against the limit of 7 mm2, because each partition holds about
1.0 mm2 of standard cells where the plan counted on 0.6 mm2. Two changes had already
cut the partition (``first_synthesis``): ENGINES at 4 and burst packing in frames.
The plan names the tag store as the place where its form is chosen from the area
count, so it and the other units were synthesized alone, mapped for area with no
clock, at commit b4a54bc.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - tag store (``tag_store``)
     - 14,728
     - 3,072
     - 272,964
   * - lane front end (``lane_front``)
     - 17,577
     - 2,604
     - 263,259
   * - burst packing (``burst_pack``)
     - 18,409
     - 831
     - 206,323
   * - link (``port_link``)
     - 7,635
     - 1,969
     - 149,553
   * - read port (``port_read``)
     - 4,143
     - 698
     - 65,548
   * - register bank (``port_regs``)
     - 2,371
     - 559
     - 44,587
   * - status (``status_gen``)
     - 1,610
     - 46
     - 19,427
   * - word decode (``word_decode``)
     - 261
     - 81
     - 6,051

Two forms of the tag store were tried:

* A shared one-hot decode of the four write addresses, in place of a compare in
  each of the 256 entries, gave exactly the same netlist size (272,964 um2):
  synthesis already shares the decode.
* Ten bits a line in place of twelve (end of packet, error and byte count in one
  code, since the count and the error matter only on the last line) gave
  245,765 um2, 27,000 um2 less. That is 2.6 % of the partition's cells and would
  not move the outline, so the RTL was not changed.

The tag store needs a tag for each of the 256 lines, because a region of 16 lines
can hold 16 one-line segments, and the sixteen SRAMs are all taken by the line
data. The estimate of 27,000 cells a partition was low by a factor of 2.7, and no
local change of one unit closes that. This is the third attempt at the area limit,
after ENGINES and the frames, and the limit stays open (``signoff/pending``) at
12.15 mm2.
