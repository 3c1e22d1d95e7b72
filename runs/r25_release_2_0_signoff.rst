R25: release 2.0's first whole sign-off
========================================

This run was ``make signoff`` on a clean checkout of commit 45bdaa8 on 8 threads. It laid out
release 2.0 to the merged GDS, wrote the hand-off views and ran the whole sign-off command on
``signoff/helmsman_r2.toml`` (57 minutes for the command). The command ended in SIGNOFF FAIL on
its record check alone, so make stopped before the project's checks, which were then run with
``make -k`` on the same checkout and layout (listed below).

Sign-off
--------

::

    PASS  rebuilt      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        75 of 75 items passed
    OPEN  electrical   29 of 37 items passed
    PASS  clocks       23 of 23 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        5 of 6 items passed
            fail power_mw: 44.062 (at most 35.1)
    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 43421, recorded as 43423 (within 0.02)
    SIGNOFF FAIL helmsman_r2 (not signed off): 27 passed; failed: record; open: electrical, goals

The committed hand-off files equal those rebuilt from the clean checkout (rebuilt, 5 of 5), so
the layout repeats exactly. The recorded figures came from R23's first layout, and the clock
fixes after it took two endpoints out of the exceptions. The exceptions check was run again on
this layout with ``--record`` (commit 08cadfd), and every other figure lay within 2%.

The electrical check's open items are the bond pads' slew rows, as in release 1.1. At the slow
corner in shift, bist and capture they count 19 pins where the typical corner counts 18: the
19th is the clock gate ``u_core.u_mbist.u_capture_gate.u_cell_open_01`` with 0.431 ns of slew
against the constraints' 0.3 ns, which the bond pads' row covers. It stands in
``signoff/pending`` under a key of its own (``r2_clock_slew``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19)
     - Release 2.0 (R25)
   * - Power at the workload, typical
     - 39.05 mW
     - 44.06 mW
   * - Clock power (sign-off's group)
     - 11.74 mW
     - 16.79 mW
   * - Standard cell area
     - 1,266,560 um2
     - 1,215,086 um2
   * - Placed instances
     - 68,430
     - 67,304
   * - Setup, worst, slow
     - +0.543 ns
     - +0.491 ns
   * - Hold, worst, fast
     - +0.099 ns
     - +0.088 ns
   * - Static IR drop
     - 0.22%
     - 0.29%
   * - Wire length
     - 4.17 m
     - 4.43 m

Power by group
--------------

``scripts/power_groups.py`` on the sign-off power table:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (R22)
     - Release 2.0 (R25)
   * - Clock tree cells and nets
     - 11.400 mW, 2,153 cells, 76,241 um2
     - 16.445 mW, 3,139 cells, 56,945 um2
   * - Clock gates
     - 0.330 mW
     - 0.339 mW
   * - Registers
     - 19.409 mW
     - 19.449 mW
   * - Combinational and repair buffers
     - 1.440 mW
     - 1.417 mW
   * - Hold cells
     - 0.108 mW
     - 0.059 mW
   * - SRAMs
     - 2.076 mW
     - 2.076 mW
   * - Pads
     - 4.210 mW
     - 4.208 mW

Of release 2.0's tree, the 667 pad buffers that balance taps and clock gates take 4.0 mW and the
tree builder's cells below the taps and gates 9.7 mW. Release 2.0's tree holds fewer and smaller
cells, but more of them stand ahead of the clock gates and toggle every cycle.

Project checks
--------------

Run with ``make -k`` on the same checkout after the sign-off command stopped make (70 minutes on
4 threads), in the order that ``r2-signoff`` runs them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan shift through every chain of the routed netlist
     - passed: chains of 2,583, 2,583, 2,583 and 2,582 flops
   * - No unknown control output after reset, RTL and netlist
     - passed
   * - Spares and decap
     - passed: 1.64%, 80 groups, every square; decap 93.7%
   * - TopMetal2 spacing, the stricter antenna deck, floorplan on the routed layout
     - passed
   * - Clock and data slew at every pin, every mode, both corners
     - **failed** at the slow corner: 9 clock pins over 0.3 ns (worst 0.431 ns at
       ``u_core.u_mbist.u_capture_gate.u_cell_open_01/CLK``), one data pin at 0.790 ns
       (``remap17812/A``); passed at the fast corner
   * - Failure cases of every check (``r2-test-checks``)
     - passed: every check refused its bad case
   * - Proof of the patched RTL's synthesis against the RTL
     - passed
   * - Proof of the routed netlist straight against the RTL
     - **undecided** (eqcheck exit 2: no relation found for the three lockup latches and the
       clock gate copies), as release 1.0's was
   * - IR drop at 1.25 times the workload's power, and its failure case
     - passed: 0.362% on VDD, 55.08 mW
   * - BIST on the routed netlist with slow-corner delays, and its failure case
     - passed: BENCH PASS, 143 s
   * - Timing with the fill in the parasitics, every mode, both corners
     - passed: worst +0.065 ns (fast hold at an SRAM input); func setup at the slow corner
       falls 0.165 ns to +0.158 ns with the fill, capacitance +9.4%
   * - Clock targets and hold classes
     - as R24: 3.018 ns at most from the root, 0.187 ns of skew, 879 hold cells
   * - Flow's slack against sign-off's, 100 worst paths, every mode, both corners
     - 0.0000 ns for setup and hold in every mode at both corners
   * - Seeded regression, both releases, and its failure cases
     - passed: 240 of 240 runs each
   * - Window run, both releases, and its failure case
     - passed: 9.1 s each

The correlation shows the flow's own extraction and Liberty equal to sign-off's on the final
layout, as R22 showed on release 1.1's. The slew misses stand in ``signoff/pending``
(``r2_clock_slew``, ``r2_data_slew``): the gate copies that the channel split makes, and two SRAM
clock buffers of one node, stand far from the taps that drive them.
