R23: release 2.0's first layout and its trial sign-off
========================================================

This run laid out release 2.0 with the flow of commit e4eae85 (``make r2-layout`` on 8 threads,
10 minutes to GDS) and ran the sign-off command on ``signoff/helmsman_r2.toml`` with the checks
that give the recorded figures and the timing and electrical checks (``--only bench, size,
placement, routing, power, slack, exceptions, constrained, electrical, clocks, goals, equiv,
corners, parasitics, sdc --record``). The 15 figures went to ``runs/signoff.csv`` for the closing
run's record check. DRC, LVS, antennas, IR drop, gate-level simulation, mutants and coverage
were not run here.

How the tree came to be
-----------------------

The clock distribution was tried in six forms at the clock-tree stage, each judged on the
registers' mean latency from the port at the slow corner, on the cells it took, and for some on
a power estimate of the tree at the slow corner with a default activity, before any was routed.
Release 1.1's tree reads 12.8 mW in that estimate.

.. list-table::
   :header-rows: 1

   * - Form
     - Latency, mean
     - Builder cells
     - Pad buffers
     - Finding
   * - Gates on taps of their own at the leaves
     - 3.89 ns
     - not counted
     - 489
     - the gated branches came up to 0.6 ns after the taps, which were padded up to them
   * - As above, gates split to 40 registers, eight to a tap
     - 3.66 ns
     - not counted
     - 1,271
     - more gates gave more roots and more padding
   * - As above, gate taps two levels above the leaves
     - 3.52 ns
     - 2,830
     - 1,105
     - tree estimate 19.0 mW
   * - Tree builder on each tap with its gates, gates split to 40
     - 3.92 ns
     - 3,864 (1,966 ``buf_16``)
     - 133
     - the builder put the gates at the bottom of each tap's tree and delayed every other
       register to meet them
   * - Gates split to 8 registers and used as leaves
     - 4.14 ns
     - 1,531, and 1,171 gates
     - not counted
     - every level above the gates toggles every cycle: tree estimate 21.0 mW
   * - Gate taps two levels above the leaves, gates as synthesized, sign-off's wire values
     - 3.43 ns
     - 3,028
     - 487
     - the form laid out here; tree estimate 15.5 mW with release 1.0's wire values

Sign-off figures
----------------

::

    PASS  slack        75 of 75 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       23 of 23 items passed
    FAIL  electrical   17 of 37 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst core_tree010_1/X 9 (at most 8)
            fail slew/bist/slow_1p08V_125C: 18 pins over; worst IO_BOND_u_pad_dac_data9/pad 1.563 ns
    FAIL  goals        5 of 6 items passed
            fail power_mw: 43.548 (at most 35.1)
    SIGNOFF FAIL helmsman_r2 (not signed off): 13 passed; failed: electrical, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19)
     - Release 2.0 (R23)
   * - Power at the workload, typical
     - 39.05 mW
     - 43.55 mW
   * - Clock tree cells and nets
     - 11.40 mW, 76,241 um2
     - 15.92 mW, 55,769 um2
   * - Standard cell area
     - 1,266,560 um2
     - 1,212,329 um2
   * - Hold cells
     - 3,546, 40,672 um2
     - 708, 7,419 um2
   * - Setup, worst, slow
     - +0.543 ns
     - +0.465 ns
   * - Hold, worst, fast
     - +0.099 ns
     - +0.083 ns (shift, capture)
   * - Wire length
     - 4.17 m
     - 4.39 m

Diagnosis
---------

The area and the hold cells came back as planned. The SRAMs' clock pins now hang two levels
above the registers' leaves, so the macros take their clock about 0.4 ns before the registers
that feed them, and the hold cells at SRAM inputs fell from 1,433 to a few hundred. The chains
stitched in tree order left 33 hold cells on scan paths, against 1,659.

The power went the wrong way. ``scripts/power_groups.py`` on the sign-off power table shows the
clock tree at 15.9 mW: 594 pad buffers that balance taps and clock gates take 3.5 mW, and 651
inner ``buf_4`` of the tree builder, which balance the registers of a tap against its slowest
leaves, take 3.8 mW. All of them stand ahead of the clock gates and toggle every cycle, where
release 1.1's cells behind its gates toggle only when enabled. Balancing by padding costs more
power here than the smaller cells save, so the power goal stays open in ``signoff/pending``
with this figure. The tree is to be balanced by where the gates hang instead.

Fixes that followed
-------------------

- The first trial stopped on sign-off's own parasitics file: pad buffers in front of a clock
  gate took the gate's bracketed name into their net name, which the file could not carry. Pad
  buffers now take a name of letters, digits and underscores (``pad_branch``).
- One bisection node drove nine loads, over the kit's fanout limit of 8. A node with more than
  48 gated pins now feeds their taps through a buffer of its own.
- The final layout's clock report showed 0.541 ns of slew at an SRAM clock pin at the slow
  corner, over the constraints' 0.3 ns, because one tap drove the clock pins of several macros
  along their 784 um edges. Each macro now gets a buffer beside its clock pins.
