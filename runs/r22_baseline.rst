R22: where release 1.1 spends its power, area and hold cells
=============================================================

This run measured release 1.1's final layout, as R19 built and signed it off from commit 10ff56e,
to give release 2.0 its baseline. Nothing was built or extracted again. Three new scripts read
R19's results: ``scripts/power_groups.py`` splits the sign-off command's per-instance power table
(typical corner, workload activity, 39.05 mW) by group and by unit, and traces the clock trees
through the final DEF. ``scripts/hold_classes.tcl`` sorts every hold cell by the endpoint that its
chain ends at, at the fast corner. ``scripts/clock_targets.tcl`` measures ``clk_core``'s insertion
delay, skew, head and slew, and the test domains' latency under test, one corner and mode a run.
Both Tcl scripts time the ECO layout with the flow's own extraction, the slow and fast SPEF beside
the flow's database, whose rules the project's clock report also uses.

Each script takes its inputs from the environment and stops with an error on a missing input, an
empty result or a line that it cannot read. The runs took 5 s for the power split and under 2 s
for each timing session on 4 threads.

Power by group
--------------

Source: R19's sign-off power table of release 1.1 (``helmsman_eco1``), split by
``scripts/power_groups.py``. Area is from the cells' LEF outlines.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
     - Area (um2)
   * - Clock tree
     - 2,153
     - 5.851
     - 5.546
     - 11.400
     - 29.2%
     - 76,241
   * - Clock gates
     - 148
     - 0.313
     - 0.017
     - 0.330
     - 0.8%
     - 4,565
   * - Registers and latches
     - 10,332
     - 19.261
     - 0.141
     - 19.409
     - 49.7%
     - 657,415
   * - Combinational logic
     - 35,866
     - 0.363
     - 0.603
     - 0.970
     - 2.5%
     - 350,999
   * - Repair buffers
     - 11,716
     - 0.095
     - 0.373
     - 0.470
     - 1.2%
     - 94,378
   * - Hold cells
     - 3,552
     - 0.092
     - 0.015
     - 0.108
     - 0.3%
     - 40,770
   * - SRAMs
     - 8
     - 2.075
     - 0.000
     - 2.076
     - 5.3%
     - 580,851
   * - Pads, bond pads, corners, pad fill
     - 275
     - 1.009
     - 3.201
     - 4.210
     - 10.8%
     - 1,749,680
   * - Fill and decap
     - 115,650
     - 0.000
     - 0.000
     - 0.066
     - 0.2%
     - 1,143,431
   * - Antenna diodes
     - 3,133
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - 17,054
   * - Spares
     - 1,530
     - 0.006
     - 0.000
     - 0.006
     - 0.0%
     - 25,139
   * - Total
     - 184,363
     - 29.066
     - 9.897
     - 39.047
     -
     -

The clock tree is every buffer, inverter, delay cell and clock mux found by tracing the clocks
from ``clk_core``, ``adc_clk`` and ``spi_sclk`` through their pads, and it includes the trunks,
taps, test feeds, pad buffers and the DAC clock and selects. Repair buffers are the router's
``rebuffer``, ``fanout``, ``load_slew`` and ``max_cap`` cells. Hold cells are the 3,546 ``hold*``
cells and the 6 ``scan_in_delay*`` cells of the hold step. The 170 spare flops count as spares.
Leakage is 0.084 mW in all.

The groups agree with the sign-off report's own split. The total equals its 39.05 mW. The tree and
the gates give 11.730 mW against its 11.74 mW of clock, and the 0.009 mW between them is the ten
DAC output muxes, whose select is the forwarded clock and which this split counts as logic. The
registers with the spare flops give its 19.42 mW of sequential power, the SRAMs and pads its 2.08
and 4.21 mW, and the rest its 1.61 mW of combinational power. The standard cells without fill and
decap cover 1,266,561 um2, the report's cell area of 1,266,560 um2.

Registers on free-running clocks carry most of the power: 3,511 registers take 17.638 mW, while
the 6,821 behind the 148 clock gates take 1.772 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers behind gates
     - Their power (mW)
     - Free-running registers
     - Their power (mW)
   * - ``u_core.u_filter``
     - 786
     - 0.124
     - 1,183
     - 6.508
   * - ``u_core.u_track``
     - 1,051
     - 0.405
     - 711
     - 3.857
   * - ``u_core.u_frontend``
     - 592
     - 0.243
     - 739
     - 3.021
   * - ``u_core.u_bank``
     - 2,923
     - 0.996
     - 347
     - 1.870
   * - ``u_core.u_mbist``
     - 512
     - 0.001
     - 181
     - 1.063
   * - ``u_core.u_meas``
     - 480
     - 0.002
     - 107
     - 0.585
   * - ``u_core.u_spi``
     - 477
     - 0.001
     - 203
     - 0.519

Power by unit
-------------

Source: as above. A unit is the second level of an instance's name. Synthesized logic, trees and
repairs have no hierarchy in their names, so the first column puts them under ``top``. The second
column apportions each such cell among the units in proportion to the named registers and macros
that it drives, through any number of unnamed cells, and leaves pads, fill, antennas and spares
under ``top``.

.. list-table::
   :header-rows: 1

   * - Unit
     - By name (mW)
     - Apportioned (mW)
     - Of which clock tree (mW)
   * - ``u_core.u_filter``
     - 6.681
     - 9.913
     - 3.054
   * - ``u_core.u_track``
     - 4.288
     - 6.705
     - 2.372
   * - ``u_core.u_bank``
     - 3.043
     - 6.475
     - 2.495
   * - ``u_core.u_frontend``
     - 3.279
     - 5.227
     - 1.576
   * - ``u_core.u_mbist``
     - 1.076
     - 1.671
     - 0.595
   * - ``u_core.u_spi``
     - 0.559
     - 1.093
     - 0.527
   * - ``u_core.u_meas``
     - 0.610
     - 1.038
     - 0.426
   * - The four ``u_core.u_loop_ram*``
     - 1.669
     - 1.793
     - 0.124
   * - ``u_core.u_report_ram*``, ``u_core.u_ring_ram*``
     - 0.584
     - 0.720
     - 0.136
   * - Synchronizers, reset muxes, clock muxes
     - 0.039
     - 0.065
     - 0.031
   * - ``top``
     - 17.222
     - 4.348
     - 0.065

In the apportioned column ``top`` keeps the pads (4.210 mW), fill, spares and the DAC clock's cells,
which drive pads. The clock muxes' power goes to the units behind them.

The clock tree's own power
--------------------------

Source: as above. Internal power is the tree cells' own. Switching power is the load of the nets
that they drive, wire and sink pins together.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Area (um2)
   * - ``clk_core`` tree, with the test feeds
     - 1,849
     - 5.274
     - 5.223
     - 10.499
     - 65,921
   * - ``adc_clk`` (sample) tree, with the DAC clock
     - 277
     - 0.540
     - 0.296
     - 0.837
     - 9,578
   * - ``spi_sclk`` tree
     - 27
     - 0.037
     - 0.027
     - 0.064
     - 742
   * - Trunks, taps, test feeds, pad buffers
     - 87
     - 0.808
     - 0.307
     - 1.116
     - 2,598
   * - DAC clock and selects, clock muxes, inverters
     - 9
     - 0.010
     - 0.015
     - 0.025
     - 136
   * - Tree builder's buffers
     - 2,057
     - 5.033
     - 5.224
     - 10.259
     - 73,507

By master and place in the tree, where a leaf drives register or macro clock pins and a gated cell
stands behind a clock gate:

.. list-table::
   :header-rows: 1

   * - Master
     - Inner
     - Leaf
     - Inner, gated
     - Leaf, gated
     - Total (mW)
     - Area (um2)
   * - ``sg13g2_buf_16``
     - 90
     - 7
     - 276
     - 1,036
     - 3.357
     - 63,912
   * - ``sg13g2_buf_8``
     - 84
     - 85
     - 0
     - 0
     - 1.946
     - 3,986
   * - ``sg13g2_buf_4``
     - 181
     - 388
     - 0
     - 0
     - 6.084
     - 8,259
   * - delay cells, inverters, clock muxes
     - 6
     - 0
     - 0
     - 0
     - 0.011
     - 84

Every tree cell behind a clock gate is a ``buf_16``: 1,312 cells in the trees of the 148 gates
(550 in ``u_core.u_bank``, 185 in ``u_track``, 154 in ``u_filter``, 121 in ``u_frontend``, 104
in ``u_spi``, 99 each in ``u_mbist`` and ``u_meas``). They cover 59,512 um2, 78% of the tree's
area, but take only 1.223 mW, because the gated clocks toggle little. The free-running ``buf_16``
are the trunks, taps and sample test feed (43 cells) and 54 of the builder's upper cells. The
power sits in the free-running part, above all in its 388 ``buf_4`` leaves, 4.681 mW of which
2.723 mW is their nets' load. Tree cells stand 1 to 30 deep from the pads. The trees drive 10,334
register clock pins and 20 macro clock pins.

Area by group
-------------

Source: as above.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Share of the 1,266,561 um2 of standard cells
   * - Clock tree
     - 2,153
     - 76,241
     - 6.0%
   * - Clock gates
     - 148
     - 4,565
     - 0.4%
   * - Hold cells
     - 3,552
     - 40,770
     - 3.2%
   * - Repair buffers
     - 11,716
     - 94,378
     - 7.5%
   * - Spares
     - 1,530
     - 25,139
     - 2.0%

The 3,546 ``hold*`` cells alone cover 40,672 um2, the figure in the README.

Hold cells by class
-------------------

Source: ``scripts/hold_classes.tcl`` in ``capture``, fast corner, the flow's fast SPEF. Each hold
cell is followed forward through hold cells and buffers to the pin that its chain ends at, and a
cell that serves endpoints of two classes goes with the endpoint of least hold slack (154 cells).
The launch is traced back through hold cells and buffers, or else taken from the shortest timed
path. Skew is the capture clock pin's late arrival less the launch clock pin's, over each distinct
pair of clock pins, so a positive skew costs hold.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Pairs
     - Mean skew (ns)
     - Worst skew (ns)
   * - Scan hop within a leaf
     - 0
     - 0
     - 0
     - n/a
     - n/a
   * - Scan hop across leaves
     - 1,628
     - 13,931
     - 799
     - +0.009
     - +0.078
   * - Scan input from a port (``scan_in[1..3]``)
     - 31
     - 488
     - n/a
     - n/a
     - n/a
   * - Functional data, same clock
     - 161
     - 1,216
     - 148
     - +0.014
     - +0.048
   * - Capture crossing
     - 162
     - 2,439
     - 154
     - +0.027
     - +0.049
   * - SRAM input
     - 1,433
     - 20,755
     - 680
     - -0.038
     - -0.000
   * - Data from a port (``adc_data[0..5]``)
     - 94
     - 1,522
     - n/a
     - n/a
     - n/a
   * - Other (logic gate inputs)
     - 43
     - 419
     - n/a
     - n/a
     - n/a
   * - Total
     - 3,552
     - 40,770
     -
     -
     -

The SRAM inputs take 40% of the cells and half of the area, and their skew never costs hold: every
macro clock pin is as early as or earlier than its launching register. What they pay for is the
macros' own hold time, up to 0.41 ns at the data inputs in the kit's fast view, with the flow's
0.15 ns hold uncertainty at the macros. The scan cells sit only on hops between leaves: of the
10,499 scan hops, 3,379 stay within a leaf and need none, while 799 of the 6,948 that cross leaves
carry 1,628 cells. The crossing cells serve 135 pairs from the sample domain into ``clk_core`` and
19 the other way. Their hold is timed only under test, where one clock runs every domain, since
``func`` drops hold between the asynchronous clocks. The 94 cells behind ``adc_data`` hold the
ports' zero minimum input delay against the sample tree's latency.

``shift`` gives the same table. In ``func`` the crossing cells fall among the functional ones (45
against 162), because the false hold paths leave the timer another launch, and the scan skew reads
up to +0.886 ns on hops between the sample and core domains, whose clocks are then unrelated.
Classes are therefore taken from ``capture``.

Clock targets
-------------

Source: ``scripts/clock_targets.tcl``, the flow's SPEF of each corner. Insertion delay is the late
arrival of the source's rising edge at the 9,243 ``clk_core`` register and macro clock pins that
are not behind a clock mux, from the ``clk_core`` pad's core-side pin (the core root) and from the
port. Skew is over the 9,223 register clock pins. The head runs from the core root to the first
net where the tree splits the core registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, ``func``
     - Slow, ``shift``
     - Slow, ``capture``
     - Fast, every mode
   * - Insertion from the core root, mean (min to max)
     - 4.156 ns (4.023 to 4.300)
     - 4.156 ns (4.023 to 4.300)
     - 4.156 ns (4.023 to 4.300)
     - 1.782 ns (1.728 to 1.861)
   * - Insertion from the port, mean (min to max)
     - 6.769 ns (6.637 to 6.913)
     - 6.769 ns (6.637 to 6.913)
     - 6.769 ns (6.637 to 6.913)
     - 2.677 ns (2.622 to 2.755)
   * - Global skew, core registers
     - 0.276 ns
     - 0.276 ns
     - 0.276 ns
     - 0.131 ns
   * - Head, to ``core_trunk_3/X``
     - 1.644 ns
     - 1.644 ns
     - 1.644 ns
     - 0.702 ns
   * - Of which the head's 8 pad buffers
     - 1.151 ns
     - 1.151 ns
     - 1.151 ns
     - 0.474 ns
   * - Worst clock slew, pads' core side included
     - 0.272 ns
     - 0.272 ns
     - 0.272 ns
     - 0.114 ns
   * - Worst clock slew, tree cells only
     - 0.260 ns
     - 0.260 ns
     - 0.260 ns
     - 0.104 ns

The maximum from the core root, 4.300 ns, equals the sign-off command's ``clk_core`` latency, and the
skew of 0.276 ns and mean of 6.769 ns from the port match the project's clock report of R19
(0.275 ns and 6.764 ns over 9,241 pins, on the flow's own extraction of the stage). Two fifths of the
core's insertion delay, 1.644 ns, lie in the head: the 8 pad buffers that the clock step put at
the head of the trunk to meet the sample domain under test, and the first four trunk stages. The
worst clock slew is the ``clk_core`` pad's output. Inside the trees it is
``clkbuf_0__00793_/A``, the ``buf_16`` root behind the clock gate
``u_core.u_frontend.u_rx_fifo.g_entry[10].u_gate``.

Under test the sample and SPI domains take ``clk_core`` through their muxes:

.. list-table::
   :header-rows: 1

   * - Domain under test (``shift`` and ``capture``)
     - Pins
     - Slow, from the core root
     - Slow, offset from the core mean
     - Fast, from the core root
     - Fast, offset
   * - Sample, behind ``u_sample_clock_mux.u_cell``
     - 985
     - 4.032 ns (3.929 to 4.073)
     - -0.124 ns
     - 1.726 ns (1.697 to 1.750)
     - -0.057 ns
   * - SPI, behind ``u_spi_clock_mux.u_cell``
     - 126
     - 4.106 ns (4.091 to 4.112)
     - -0.049 ns
     - 1.783 ns (1.774 to 1.786)
     - +0.001 ns

Over every register that ``clk_core`` clocks under test, 10,334 pins, the skew is 0.371 ns slow
and 0.163 ns fast.

Running the scripts
-------------------

Run them from the repository's top, with the layout, parasitics and output named in the
environment. ``R19`` stands for R19's build folder, and ``PNR_RUN`` for the router's command line
of the tools' make include, with ``FLOW_THREADS`` at 4:

::

    POWER_TABLE=$R19/signoff/helmsman_eco1/power/instances.tsv POWER_DEF=$R19/eco1/final/helmsman_chip.def \
        POWER_OUTPUT=build/baseline/power_groups.txt python3 scripts/power_groups.py
    HOLD_LAYOUT=$R19/eco1/layout/helmsman_chip.odb HOLD_SPEF=$R19/eco1/layout/helmsman_chip.fast.spef \
        HOLD_MODE=capture HOLD_OUTPUT=build/baseline/hold_classes_capture.txt $PNR_RUN scripts/hold_classes.tcl
    CLOCK_LAYOUT=$R19/eco1/layout/helmsman_chip.odb CLOCK_SPEF=$R19/eco1/layout/helmsman_chip.slow.spef \
        CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_OUTPUT=build/baseline/clock_targets_slow_func.txt \
        $PNR_RUN scripts/clock_targets.tcl

Both Tcl scripts also read the final DEF in place of the database and gave the same figures from
it (hold classes in ``capture``, clock targets at the slow corner in ``capture``). Each refused a
bad input with exit status 1: the power split a power table cut in the middle of a line
(``5 fields, not 6``) and one cut after 100,000 rows (84,364 layout instances not in the table),
the hold classes a missing SPEF, and the clock targets a SPEF cut short (``syntax error at the end
of the file``) and the mode ``bist``.

Not checked
-----------

The power is the sign-off command's at the typical corner with the workload's activity, so the
split follows that workload and leaves glitch power out, as the sign-off report notes. The split of
the tree's switching power into wire and pin load was not made. The clock targets and hold classes
use the flow's extraction, not the sign-off command's, and ``bist`` was not measured. Release 1.0's
layout, whose cells equal release 1.1's, was not measured separately.

Flow against sign-off slack
---------------------------

Source: ``scripts/correlation.tcl`` on release 1.1's final layout, each mode at each corner in a
session of its own, timing the same layout with the flow's SPEF and with sign-off's and comparing
the 100 worst endpoints of either. The figure is the worst and mean difference in ns; bist equals
func.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, worst / mean
     - Hold, worst / mean
   * - func, bist
     - slow
     - 0.541 / 0.048
     - 0.011 / 0.003
   * - func, bist
     - fast
     - 0.277 / 0.036
     - 0.090 / 0.009
   * - shift, capture
     - slow
     - 4.087 / 1.358
     - 0.011 / 0.003
   * - shift, capture
     - fast
     - 1.444 / 0.419
     - 0.006 / 0.002

The router's extraction reads 691.8 pF on the 64,741 routed nets where sign-off reads 661.5 pF
(+4.6%). It puts 60% more in coupling and 25% less to ground, and short nets are hit hardest
(+16% under 2 fF, +1.5% over 100 fF). It also gives each of the 38 board-side pad nets 1.64 pF
that sign-off leaves out, and those nets make the very large figures of shift and capture, whose
worst paths start at the ``clk_core`` pad. Resistance agrees within 0.5%. With the pad nets taken
out, the core nets' extra capacitance still costs 0.142 ns of setup in func at the slow corner.

The flow also reads the kit's standard-cell Liberty, a later revision than the flow platform's
that sign-off reads. On the same SPEF that moves func setup by up to 0.18 ns and hold by up to
0.044 ns. Release 2.0 therefore extracts with sign-off's own extraction and reads sign-off's
Liberty (``flow/r2/parasitics.tcl``, ``flow/r2/setup.tcl``). On release 1.1's layout the slow and
fast files of that extraction equal sign-off's but for their date, and the difference above falls
to 0.000 ns in every mode at both corners. With sign-off's SPEF and Liberty loaded, the router's
own timer still differs from sign-off's by up to 0.016 ns of setup in func at the slow corner,
from the SRAMs' output slew, and by up to 0.058 ns on half-cycle paths of shift and capture that
have 18 ns of slack.
