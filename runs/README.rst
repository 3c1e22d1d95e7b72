Runs
====

Each row is a run that decided something. Slack is at the slow corner with 5% OCV and 0.22 ns
setup uncertainty, in ``func``, from the flow's own timer unless the row says sign-off. Hold is the
worst hold slack at that stage, with ideal clocks before the tree and built clocks after it. The record of each run gives the
paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - R01
     - 01ed8e3
     - synthesis
     - -1.433 (estimate)
     - -490
     - n/a
     - n/a
     - n/a
     - 41,600 at 32 lags
     - r01_lag_count.rst
   * - R02
     - 01ed8e3
     - placement, global route
     - +0.332
     - 0
     - -6.1 (DAC pads)
     - 0
     - n/a
     - 47,354, 63.7%
     - r02_first_placement.rst
   * - R03
     - 6be7ca7
     - placement
     - +0.604
     - 0
     - -6.1 (DAC pads)
     - not run
     - n/a
     - 41,600, 51.4%
     - r03_outline.rst
   * - R04
     - 078ed1b
     - sign-off, whole
     - +0.075
     - 0
     - +0.068 (fast)
     - 0
     - 3,179 fill spacing, 5 density
     - 45,468 synthesized, 1.234 mm2 placed
     - r04_first_signoff.rst
   * - R05
     - d5131d2
     - sign-off, whole
     - -0.014 (sign-off)
     - -0.014
     - +0.105 (fast)
     - 0
     - 3,179 fill spacing, 5 density
     - 45,468 synthesized, 1.244 mm2 placed
     - r05_second_signoff.rst
   * - R06
     - 40f5daf
     - sign-off, partial
     - +0.132 (sign-off)
     - 0
     - +0.105 (fast)
     - 0
     - 4 density items
     - 1.244 mm2 placed
     - r06_fixes.rst
   * - R07
     - ba26884
     - sign-off, timing checks
     - +0.224 (sign-off)
     - 0
     - +0.101 (fast)
     - 0
     - not run
     - 58.3% routed
     - r07_clock_and_limits.rst
   * - R08
     - 3aa2a75
     - bench, 20 ms pull-in
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL
     - r08_pullin.rst
   * - R09
     - 2c18a43
     - sign-off, DRC and timing checks
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0, density items closed
     - 58.0% routed
     - r09_fill.rst
   * - R10
     - 2d58a15
     - sign-off, whole
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 45,508 synthesized, 1.267 mm2 of cells, 58.0% routed
     - r10_closing.rst
   * - R11
     - 5a4a2fc
     - sign-off, function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - layout of R10
     - r11_survivors.rst
   * - R12
     - 4856f99
     - sign-off, whole
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 45,508 synthesized, 1.267 mm2 of cells, 58.0% routed
     - r12_final.rst
   * - R13
     - 9a24ee4
     - timing with the fill in the parasitics
     - +0.330 (fill grounded)
     - 0
     - +0.075 (fast)
     - n/a
     - n/a
     - layout of R12
     - r13_fill_parasitics.rst
   * - R14
     - 4856f99
     - sign-off DRC with the extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - layout of R12
     - r14_extra_rules.rst
   * - R15
     - e4cb7fd
     - sign-off, whole; failed on the dated hand-off SPEF
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - layout of R12
     - r15_dated_spef.rst
   * - R16
     - 1634e1f
     - sign-off, whole
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 45,508 synthesized, 1.267 mm2 of cells, 58.0% routed
     - r16_final.rst
   * - R17
     - 63414ca
     - ECO sign-off, whole, on R16's layout; record missing
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - release 1.1's ECO, 0 cells added or moved, 54 nets rerouted
     - r17_eco_first_signoff.rst
   * - R18
     - 5edb69d
     - ECO sign-off, figure checks with ``--record``
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - n/a
     - n/a
     - layout of R17
     - r17_eco_first_signoff.rst
   * - R19
     - 10ff56e
     - sign-off, whole, of releases 1.0 and 1.1
     - +0.543 (sign-off)
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - release 1.0's cells; 0 added or moved, 52 nets rerouted by the ECO
     - r19_release_1_1.rst
   * - R20
     - a4554c2
     - bench, seeded steer runs and their signal trace
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no design change; the bench's step check was at fault
     - r20_steer_seeds.rst
   * - R21
     - c26c817
     - sign-off function checks of both releases on R19's layouts, seeded regression, window run
     - +0.543 (R19)
     - 0
     - +0.099 (R19)
     - n/a
     - n/a
     - layouts of R19
     - r21_regression.rst
   * - R22
     - 86dc353
     - measurement of release 1.1's layout and sign-off results: power, hold cells, clocks, correlation
     - +0.543 (R19)
     - 0
     - +0.099 (R19)
     - n/a
     - n/a
     - layouts of R19
     - r22_baseline.rst
   * - R23
     - e4eae85
     - release 2.0 to GDS, sign-off timing, electrical, power, routing and bench
     - +0.465 (sign-off)
     - 0
     - +0.083 (sign-off, fast)
     - 0
     - 0 router violations
     - 66,585 placed, 1.212 mm2 of cells, 56.3%
     - r23_release_2_0_trial.rst
   * - R24
     - f3f62e2
     - release 2.0 to GDS after the clock fixes, own clock and hold-class reports
     - n/a
     - n/a
     - +0.073 (flow, fast)
     - 0
     - 0 router violations
     - 879 hold cells
     - r24_release_2_0_layout.rst
   * - R25
     - 45bdaa8
     - release 2.0, whole sign-off from a clean checkout, project checks with make -k
     - +0.491 (sign-off)
     - 0
     - +0.088 (sign-off, fast)
     - 0
     - 0
     - 67,304 placed, 1.215 mm2 of cells, 56.4%
     - r25_release_2_0_signoff.rst
   * - R26
     - 08cadfd
     - release 2.0, closing sign-off from a clean checkout: SIGNOFF OPEN
     - +0.491 (sign-off)
     - 0
     - +0.088 (sign-off, fast)
     - 0
     - 0
     - as R25
     - r26_closing.rst
   * - R27
     - 9594d29
     - release 2.0's tree rebuilt for power, to GDS, own reports, sign-off figure checks with ``--record``
     - +0.408 (sign-off)
     - 0
     - +0.094 (sign-off, fast)
     - 0
     - 0 router violations
     - 1.207 mm2 of cells, 37.94 mW
     - r27_lean_clock_tree.rst
   * - R28
     - 1eb545f
     - release 2.0, closing sign-off from a clean checkout: SIGNOFF OPEN (clocks, electrical, goals)
     - +0.408 (sign-off)
     - 0
     - +0.094 (sign-off, fast)
     - 0
     - 0
     - as R27, 37.94 mW, IR 0.24%
     - r28_closing.rst
   * - R29
     - c0cad1a
     - release 2.0's clock slew and insertion mended in the ECO stage, to GDS, own reports, sign-off figure checks with ``--record``
     - +0.385 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - 0
     - 0 router violations
     - 1.209 mm2 of cells, 37.90 mW
     - r29_clock_eco.rst
   * - R30
     - dc17345
     - release 2.0, closing sign-off from a clean checkout: SIGNOFF OPEN (electrical, goals)
     - +0.385 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - 0
     - 0
     - as R29, 37.90 mW, IR 0.24%
     - r30_closing.rst
   * - R31
     - effcedb
     - release 2.1: five functional repairs, keep-out of 95 rows, laid out again, clock ECO trials A to F, sign-off figure checks with ``--record``
     - +0.795 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - 0
     - 0 router violations
     - 1.209 mm2 of cells, 38.35 mW
     - r31_repairs.rst
   * - R32
     - 2e67c51
     - release 2.1, closing sign-off from a clean checkout: SIGNOFF OPEN (electrical, goals); the routed floorplan check stopped with an error (mended in eb18b24), every other step passed but the listed routed proof
     - +0.795 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - 0
     - 0
     - as R31, 38.35 mW, IR 0.21%
     - r32_closing.rst
