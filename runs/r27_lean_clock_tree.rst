R27: release 2.0's clock tree rebuilt for power
===============================================

Release 2.0's first layout (R25, R26) drew 44.06 mW at the workload, more than release 1.1's
39.05 mW, because its clock tree took 16.45 mW. This run found where that power went, rebuilt the
tree below the taps and the padding that balances it, and laid release 2.0 out again with the
flow of commit 9594d29 (``make r2-layout`` on 8 threads). On that layout it ran the project's
clock, hold, slew and power reports and the sign-off command's checks that give the recorded
figures (``--only bench, size, placement, routing, power, slack, exceptions, constrained,
electrical, clocks, goals, equiv, corners, parasitics, sdc --record``).

Where the tree's power went
---------------------------

R26's sign-off power table, with each tree cell placed by tracing the clocks from their pads. A
cell is gated when it stands behind a clock gate and free when it does not, and a leaf drives
register clock pins.

.. list-table::
   :header-rows: 1

   * - Part of R26's tree
     - Cells
     - Power (mW)
   * - Free leaves (3,512 registers)
     - 542
     - 5.27
   * - Pad buffers (``buf_4``) in front of taps and gates
     - 667
     - 4.01
   * - The tree builder's inner ``buf_8`` below the free taps
     - 235
     - 3.58
   * - Trunk and bisection repeaters, taps, gates' taps, SRAM buffers, test feeds
     - 178
     - 2.95
   * - Everything behind the clock gates (6,822 registers)
     - 1,513
     - 0.63
   * - Clock gates
     - 153
     - 0.34

Everything behind the gates toggles about 4% of the cycles and costs little. Almost all the rest
toggles every cycle. The pad buffers and the builder's balancing cells, 7.6 mW together, were the
parts that a different tree could take out.

The estimate
------------

``scripts/power_estimate.tcl`` (``make r2-power-estimate``) prices a stage's database at the
typical corner with the workload activity of a sign-off run, matched by name. Cells that a layout
makes take the activity that propagates to them, so tree forms can be compared before routing.
The router's power report counts half of a register's clock-pin power that sign-off counts, so
the script adds the registers' power again times 0.828, the share that gives R26's routed layout
its sign-off figure of 44.06 mW. The script stops with an error on a missing input or on an
activity file that it cannot read. All estimates below use R26's activity.

Tree forms at the tree stage
----------------------------

Each form was laid out to the tree stage on release 2.0's placement (17 to 20 s), priced with the
estimate on the placement's wires and judged on the latest branch before padding, which sets the
insertion delay. R26's form reads 15.36 mW of tree and 42.90 mW in all at this stage.

.. list-table::
   :header-rows: 1

   * - Form
     - Tree (mW)
     - Chip (mW)
     - Finding
   * - R26's form
     - 15.36
     - 42.90
     -
   * - Pad ``buf_1`` in front of taps and inverters, ``buf_4`` behind gates
     - 13.42
     - 40.96
     - a pad behind a gate toggles only while the gate is open
   * - As above, own trees of ``buf_4`` below the free taps
     - 11.81
     - 39.36
     - the builder's balancing cells gone; two taps in the macro column come last
   * - As above, inner levels ``buf_8``
     - 12.47
     - 40.04
     - those two taps no longer last, for 0.66 mW more
   * - As above, ``buf_2`` leaves
     - 10.49
     - 37.88
     - leaves of eight registers at 0.13 ns of slew
   * - As above, ``buf_2`` levels above the leaves as well
     - 10.50
     - 37.89
     - latest branch 0.45 ns later
   * - ``buf_2`` leaves, sized to load, leaves within 100 um of wire
     - 10.94
     - 38.36
     - a tap in the macro column drove 185 fF through ``buf_4``
   * - As above, grouped by floorplan region
     - 10.74
     - 38.18
     - the column's channels open only to the west; latest register 0.27 ns earlier
   * - As above, leaves within 150 um
     - 10.40
     - 37.81
     - kept
   * - As above, trunk ``buf_8`` for ``buf_16``
     - 10.29
     - 37.71
     - taps 0.25 ns later, not kept
   * - As above, taps ``buf_4`` for ``buf_8``
     - 10.59
     - 38.01
     - taps 0.26 ns later, not kept

Limiting the tree builder to ``buf_4`` under the free taps gave 2,500 cells and no saving, and its
skew limit did not change the cells that it made, so the free taps got trees of their own.

Routed trials
-------------

Eleven layouts were routed (about 10 minutes each), and each showed a fault that the
tree stage's estimate had hidden. Insertion and skew are the clock report's at the slow corner,
and slew is the project's slew check's worst clock pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion, root, max
     - Core skew
     - Clock pins over 0.3 ns
     - Finding
   * - Lean trees and cheap padding
     - 3.018 ns
     - 0.243 ns
     - 31, worst 0.456 ns
     - gates' taps at the node drive far gate copies
   * - Gates' taps among their gates, fed over repeaters
     - 3.132 ns
     - 0.215 ns
     - 17, worst 0.526 ns
     - the sample domain's east tap drives registers up to 1.6 mm away
   * - Clock buffers sized up on the routed wires
     - not run
     - not run
     - 4, worst 0.541 ns
     - the east tap's far branches need repeaters
   * - Far branches of every tap fed over repeaters
     - 3.221 ns
     - 0.345 ns
     - 1, 0.354 ns
     - a core tap's branch into a macro channel came 0.34 ns late
   * - Open-core branches alone fed over repeaters, levels ``buf_4`` at least
     - 3.280 ns
     - 0.252 ns
     - 5, worst 0.469 ns, and a data pin at 0.810 ns
     - the gates' repeaters set the chip's latest branch
   * - Gates' taps back at the node, grouped by place, sized to load; sample taps alone feed
       over repeaters
     - 3.067 ns
     - 0.264 ns
     - 2, worst 0.378 ns
     - two drivers already ``buf_16``
   * - Sizing limit on the routed wires 0.2 ns for 0.25 ns
     - 3.072 ns
     - 0.268 ns
     - 2, worst 0.378 ns
     - sign-off: DAC launch registers 1.23 ns after the port registers' mean in shift, over
       1.2 ns; 37.96 mW
   * - A few inverters and gates kept on the tap net
     - 3.050 ns
     - 0.249 ns
     - none
     - sign-off: one DAC launch register at 182 ps of slew at the typical corner, over 150 ps
   * - Three or fewer registers share a leaf only within twice its wire
     - 3.042 ns
     - 0.225 ns
     - 2, worst 0.441 ns
     - two SRAM clock buffers far from their gates' tap
   * - As above, a buf_16 still over the limit hands its slow loads to a buf_8 among them
     - 3.400 ns
     - 0.538 ns
     - 7, worst 0.402 ns
     - the split buffers delayed a clock gate's tree
   * - As above, sizing limit on the routed wires 0.15 ns
     - 3.400 ns
     - 0.284 ns
     - 15, worst 0.429 ns
     - not converging; the flow went back to the form before these three

The gates' taps stay at the node because taps among far gates, fed over repeaters, came 0.11 ns
later and set the chip's latest branch. Core taps feed no branch over repeaters, since one that
reached into a macro channel over repeaters standing on the straight line across the macros came
0.34 ns after the rest of its tap. The inverted sample clock's inverter, hung two levels down a
lean tree, delayed the DAC launch registers behind it, so a few inverters and gates on a tap now
stay on the tap net. That layout (commit 9594d29) is the one kept: the three changes after it each
moved slow edges to other clock pins, the last two by over 0.35 ns of insertion, and the flow
went back to it in commit 23f48e1, which rebuilds the same layout.

Result
------

The last layout is commit 9594d29's, and commit 23f48e1 rebuilds it: the rebuilt GDS and DEF
have the checksums of the committed hand-off manifest. Its power and sign-off figures come from
the sign-off command's checks with ``--record`` on that layout, whose figures went to
``runs/signoff.csv``, and its clock, hold and slew figures from the project's reports on it
(``make r2-clock-report``, ``make check-clock-slew`` with release 2.0's layout). The clocks
check's one item stands in ``signoff/pending``.

::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    OPEN  electrical   29 of 37 items passed
    PASS  slack        75 of 75 items passed
    PASS  power        5 of 5 items passed
    FAIL  clocks       19 of 23 items passed
            fail slew/func/typ_1p20V_25C: 181.66 ps (at most 150), u_core.u_filter.u_dac_launch.launch_q[7]$_DFF_PN0_/CLK; 1 of 10334 pins over
    PASS  routing      6 of 6 items passed
    OPEN  goals        5 of 6 items passed
            fail power_mw: 37.943 (at most 35.1)
    SIGNOFF FAIL helmsman_r2 (not signed off): 12 passed; failed: clocks; open: electrical, goals; not applicable: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19, R22)
     - R26
     - R27
   * - Power at the workload, typical (sign-off)
     - 39.05 mW
     - 44.06 mW
     - 37.94 mW
   * - Clock tree's own power (sign-off's power table, ``scripts/power_groups.py``)
     - 11.40 mW
     - 16.45 mW
     - 10.42 mW
   * - Standard cell area (sign-off)
     - 1,266,560 um2
     - 1,215,086 um2
     - 1,206,940 um2
   * - Hold cells
     - 3,546
     - 879
     - 905
   * - ``clk_core`` insertion from the core root, slow, max and mean
     - 4.30 ns
     - 3.018 and 2.915 ns
     - 3.050 and 2.898 ns
   * - The same from the pad, max
     - 6.76 ns
     - 3.476 ns
     - 3.508 ns
   * - ``clk_core`` global skew, slow
     - 0.275 ns
     - 0.187 ns
     - 0.249 ns
   * - Worst clock pin slew, slow (project's check)
     - 0.272 ns
     - 0.431 ns
     - 0.295 ns (none over 0.3 ns)
   * - Setup and hold, sign-off
     - +0.543 and +0.099 ns
     - +0.491 and +0.088 ns
     - +0.408 and +0.094 ns

Hold cells by class, capture mode, fast corner (``scripts/hold_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (R22)
     - R24
     - R27
   * - SRAM inputs
     - 1,433
     - 650
     - 541
   * - Scan hops across leaves
     - 1,628
     - 1
     - 15
   * - Scan inputs from ports
     - 31
     - 18
     - 18
   * - Crossings
     - 162
     - 133
     - 163
   * - Functional
     - 161
     - 9
     - 90
   * - From ``adc_data`` ports
     - 94
     - 65
     - 76
   * - Other
     - 43
     - 3
     - 2
   * - Total
     - 3,552
     - 879
     - 905

Why the goal stays out of reach
-------------------------------

Of R26's 44.06 mW, 27.6 mW lie outside the clock tree and no layout sets them: the registers take
19.4 mW (their own clock pins and their data), the pads 4.2 mW (the 5 pF board loads, of which the
forwarded ``dac_clk`` alone takes 2.9 mW), the SRAMs 2.1 mW and the logic 1.4 mW. The goal of
35.1 mW therefore leaves the tree 7.5 mW. In the last layout, by the estimate, the lean trees
that clock the 4,622 free-running registers of the three clocks take 6.0 mW, the trees behind the
clock gates 0.7 mW and the gates 0.3 mW. The trunks, taps, gates' taps and pads would then have
to fit in 0.5 mW, where they take 3.8 mW. In that layout the rest of the chip takes 27.5 mW,
against 27.6 mW in R26.

The saving that remains is in the RTL, and it is listed here, not made. In release 1.1 (R22) the
3,511 free-running registers took 17.6 mW and the 6,821 behind clock gates 1.8 mW, about 5.0 and
0.26 uW a register. The clock filter alone has 1,183 free-running registers at 6.5 mW, and many
of them, such as the Kalman filter's residual, gains and variance, load only on its sequencer's
steps. Gating the registers that hold their value in most
cycles would save up to about 4.7 uW a register in the register itself and about 1.3 uW in its
leaf, so up to 7 mW for the filter's registers if all of them were gated; the true figure needs
each group's enable duty from the workload.


Open
----

- The power goal: 37.94 mW against 35.1 mW, in ``signoff/pending`` with the reason above.
- The insertion delay: 3.050 ns at the latest register against 3.0 ns. The latest branches
  are clock gates in the macro channels, whose trees along the channels take 0.6 to 0.7 ns.
- Sign-off's clocks check: one DAC launch register at 181.66 ps at the typical corner against
  150 ps, in ``signoff/pending``. Its ``buf_16`` leaf drives two registers 2 mm apart.
- The tool row of the bond pads' slew was tried again with signoff 1.6d on releases 1.0, 1.1
  and 2.0: the electrical check still judges the 18 output bond pads' board-side pins (1.563 ns
  slow, 1.026 ns typical), and a copy of the configuration that listed ``IO_BOND_u_pad_*/pad``
  under ``[[timing.macro_pin]]`` stopped with "matches no macro or pad pin". The rows stay.
- Not run on this layout: the whole sign-off command (DRC, LVS, antennas, IR, gate-level runs,
  mutants, coverage, the record and rebuilt checks), the project's checks but the slew check,
  BIST on the routed netlist, the fill timing, the correlation and the regression.
