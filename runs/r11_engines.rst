ENGINES trial syntheses
=======================

The lane front end (capture, engines, phase tracking, deskew and alignment) was
synthesized alone at four values of ``ENGINES``, with everything else equal:
slow corner, 6.43 ns on ``rx_clk``, ideal clock, wires estimated by fan-out, two
threads. The rest of the partition does not depend on ``ENGINES``.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - registers
     - area (um2)
     - estimated worst slack (ns)
   * - 17
     - 28,139
     - 3,936
     - 416,854
     - -0.97
   * - 8
     - 19,669
     - 3,020
     - 303,161
     - -0.74
   * - 6
     - 17,789
     - 2,690
     - 270,700
     - -0.82
   * - 4
     - 15,750
     - 2,360
     - 238,566
     - -0.75

Every value below 17 is smaller, so the registered sample select of a shared
engine costs less than the engines that it saves.
The whole partition synthesized to 93,647 cells at 17 engines, far above the
27,000 of the estimate, so the smallest value, ``ENGINES = 4``, is taken. Each lane
is then re-evaluated every 256 x 5 = 1,280 receive cycles.

The worst path in every build runs from the bin counters through the chained
comparisons of the peak search to the half-peak registers. It is the same path at
every value, so it does not bear on the choice. The figures are from the synthesis
estimate only; nothing was placed.
