Slice size and OPEN_PARTIALS
============================

The requirements plan about 26,000 cells for each slice and accept 32 to
96 open partials. We synthesized the slice with the project's synthesis
script at three tracker sizes, from the same RTL (LANE_DEPTH of 6, the
commit that set OPEN_PARTIALS), and kept the one nearest 26,000 cells.

.. list-table::
   :header-rows: 1

   * - OPEN_PARTIALS
     - cells
     - registers
     - area (um2)
     - synthesis slack estimate (ps)
   * - 64
     - 22,439
     - 5,509
     - 4,458
     - -15.8
   * - 80
     - 26,055
     - 6,071
     - 4,918
     - -17.6
   * - 96
     - 29,812
     - 6,631
     - 5,388
     - +7.1

Each slot costs about 226 cells. We set OPEN_PARTIALS to 80. The slack
figures are synthesis's own estimates with ideal clocks and wires by
fan-out, before any repair, and the worst path at 64 and 80 is the same
one: a lane FIFO head through the slot lookup into a slot's age counter.
At 96 the worst path moved to a slice output, which says that synthesis
restructured the lookup differently, not that 96 is faster.

The top, synthesized with the slices as hardened cells just before its
second reset synchronizer was added (two flops), has 20,476 cells and
6,615 registers. All levels together hold
4 x 26,055 + 20,476 = 124,696 cells at synthesis.
