R01: first synthesis and the lag count
======================================

The first synthesis of the whole RTL was run at ``LAG_COUNT`` 32, 48 and 64, with every register
kept in its own polarity, at 7.299 ns on ``clk_core`` at the slow corner. The RTL was that of
commit 01ed8e3 with only the lag count changed. Cells are counted without buffers, ties, pads and
macros, as the specification counts them.

.. list-table::
   :header-rows: 1

   * - ``LAG_COUNT``
     - Cells
     - Registers
     - Buffers and ties
     - Worst slack, synthesis estimate (ns)
   * - 32
     - 41,600
     - 10,071
     - 2,602
     - -1.433
   * - 48
     - 47,354
     - 11,516
     - 2,836
     - -1.328
   * - 64
     - 53,173
     - 12,956
     - 2,837
     - -1.271

The plan sets the lag count after the first synthesis to come nearest 31,000 cells, which is
32 lags. The whole design is larger than planned at every lag count. By unit, at 48 lags, the
bank had 18,228 cells (plan 14,500), the tracking update 11,636 (4,000), the clock filter and
transmit path 9,041 (5,000), the front end 3,835 (1,800), the register port 1,988 (2,200), the
measurement unit 1,577 (2,500) and the BIST controller 1,514 (1,000). The tracking update holds
its loop state twice, because the memories' read data must go straight into a register, and its
multiplier alone is about 1,600 cells. The size limit (1.5 times the planned 62,000 ceiling)
is far away, but the core grows with the cells, so the overshoot stands as an open item.

The worst synthesis paths were the bank's 22-bit accumulate and the tracking update's divider
operands. Synthesis builds the adders in their small form where its own layout estimate says they
fit. Placement with timing repair met them (R02, R03).
