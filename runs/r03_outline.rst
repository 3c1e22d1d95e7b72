R03: outline for 32 lags, capture mode and crossings
====================================================

With ``LAG_COUNT`` at 32 the placed design with scan flops and clock gates holds 1.058 mm2 of
cells beside 0.581 mm2 of macros. A square core at 52% needs 3.152 mm2, a side of 1,775 um. The
outline moves in steps of 30.24 um (site width times row height), so the core is 59 steps, 1,784.16
um, at 51.4%. The die is 2,509.92 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core 1,663.2 um
     - Core 1,784.16 um
   * - Utilization
     - 59.2%
     - 51.4%
   * - func and bist WNS (ns)
     - +0.545
     - +0.604
   * - shift WNS (ns)
     - +9.620
     - +9.583
   * - Scan chains
     - 4 x 2,581
     - 4 x 2,581

A capture mode was added, with ``test_mode`` high, ``scan_en`` low and every domain on
``clk_core`` at 25 MHz. Its placed setup slack is +15.55 ns. The locked limits give ``clk_core``
its 40 ns period only in ``shift``, so the early sign-off run fails the period of the capture
mode against the 7.299 ns target. That row stands in ``signoff/pending``.

The sign-off crossing check on the placed netlist first found ``rst_n`` reaching 7,867 datapath
reset pins through the datapath reset flop, and the SPI read word taken with no synchronized
select. The first came from synthesis merging the test bypass of the reset synchronizers; the
bypass now sits in one kit cell behind the ``reset_mux`` wrapper (commit 6be7ca7). The second is
timed by the SPI protocol and is listed as such. With every crossing listed, structure passes
(7 of 7) and crossings pass (20 of 20), with five entries taken on their reasons alone.
