R31: five functional repairs and a full keep-out, laid out again
================================================================

Releases 1.0 to 2.0 shared five faults that show at the chip's ports with legal input, and a
keep-out that was 1.51 um short of a fifth of the core. This run repaired the RTL, added a bench
test for each fault, gave the keep-out 95 rows and laid release 2.1 out with release 2.0's flow
(``make r2-layout`` on 8 threads). Release 1.1's patches were folded into ``rtl/`` and ``tb/``
first (195fdea), so the layout now starts from the RTL in the tree.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Fault
     - Cause and repair
     - Commit
   * - Ring word 3 gains *N* whole cycles at each set-up of a peer whose carrier frequency *F* is
       below zero (0x07FFF9D7 where 0xFFFFF9D7 was due).
     - The set-up multiplied the elapsed samples by *F* taken as unsigned. The high partial
       product now takes *F*'s top half sign-extended. The low partial product is now read
       unsigned, because ``>>> 16`` of the held product also lost its top bit once the elapsed
       count reached 2^21 (a random check of 20,000 products found 12,423 wrong before and none
       after).
     - f2b289b
   * - Own slot 0 after a frame that ``FRAME_ADJ`` (-121, +21) or the filter adjusted sends no
       burst or part of it, and sets ``tx_underrun``.
     - The transmit lead wrapped index + 8 at ``slot_len`` for every slot. The time base now
       marks each sample with the lead's wrap and index from the slot's real length, and the
       receive FIFO (37 to 41 bits) carries them to the transmit NCO.
     - 0b37ec7
   * - A PPS restart detected during slot 0's update tracks the restarted slot 0 with the old
       set-up and writes its record and loop state.
     - ``slot_tracked`` and the bank took ``slot_active`` and ``code_number`` at the first
       sample, and they held the previous set-up's values until the next set-up began.
       ``slot_active`` now falls in the cycle after every first sample.
     - 2515ad8
   * - ``RING_DATA3`` after a snapshot that the writer overwrote skips entry X + 1.
     - The writer moved the read pointer on every ``ring_advance``. It now keeps the snapshot's
       pointer and moves the read pointer only while it still equals it.
     - dbcdbfc
   * - Enable and a PPS alignment in the same sample leave ``pps_align`` pending, and the next
       PPS edge restarts the time base again.
     - The alignment was taken only while the time base ran. A PPS edge in the start's cycle now
       counts as the alignment.
     - d4dd1d7
   * - The keep-out is 94 rows (355.32 um) against a fifth of 356.83 um. The old placed layout
       had rows, 9 cells and 95 Metal1 rails in the missing strip, the routed one 103 cells and
       108 wire shapes.
     - ``keepout_side`` rounds the fifth up to 95 rows (359.10 um). The floorplan check measures
       the blockages and the largest free square on the layout from the core width alone.
     - 3586417

Bench tests
-----------

Each test was run on the RTL of 195fdea (release 2.0's function) and on the repaired RTL, in the
four-state simulator with seed 1 (``tools/bench_sim.sh``).

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Test
     - First failure on release 2.0's RTL
     - Repaired RTL
   * - ``carrier_sign``
     - peer 0 word 3 moved 2048.0824 cycles from frame 6 to 7 (00000099 to 080015b4), expected
       F x N = 0.0128 cycles with F signed
     - passes, 11.3 s
   * - ``lead_adjust``
     - FRAME_ADJ = -121: no burst starts at bench sample 5108 in own slot 0 of frame 3,
       sts_tx_en stayed low
     - passes, 2.5 s
   * - ``pps_update``
     - restarted slot 0 at bench sample 9945 was tracked with the set-up of the old slot 0
     - passes, 4.2 s
   * - ``snap_overrun``
     - RING_PTR 00000405 after RING_DATA3, read pointer at 5, expected 4
     - passes, 8.4 s
   * - ``enable_align``
     - CTRL after an enable and a PPS alignment in the same sample reads 00000007, expected
       00000003
     - passes, 1.5 s

The other 12 tests pass on the repaired RTL, so the bench passes 17 of 17. The floorplan check's
failure case shrinks the placed keep-out by one row and fails the placement blockage, the routing
blockages and the free square, and nothing else.

First layout
------------

The first layout of the repaired RTL (flow of 3586417) missed three clock targets on the routed
layout (``make r2-clock-report``, slow corner):

::

    core insertion from root 9264 pins mean 2.912 min 1.928 max 3.095 ns
    core skew 9244 registers 0.287 ns
    clock slew max 0.353 ns at core_tree011_macro_4/A, 17145 pins

The gate tap ``core_tree011_gates_1``, a ``buf_16`` at the middle of the core, drove two gates
beside it and, 550 to 915 um east, a gate copy and three SRAM clock buffers spread over 580 um of
the macro column, at 0.352 ns. The ECO stage's repeater rule leaves far loads on opposite sides
alone, so the copy's branch stayed 0.12 ns later than any other, and the evening of branches
padded the rest of the tree up to it.

Trials
------

Each trial ran the ECO stage and the rest of the flow from the first layout's routed database.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Trial
     - Change in the ECO stage
     - Result
   * - A
     - far loads split into groups within half the reach, a ``buf_8`` repeater for each group,
       a lone load's halfway
     - the repeated gate's branch became later (3.625 ns), stopped after the ECO
   * - B
     - groups within half the reach, a copy of the ``buf_16`` beside it for each group
     - 2.988 ns, skew 0.224 ns, but an SRAM clock buffer at 0.305 ns (ECO stage)
   * - C
     - B with the copies halfway to their groups
     - every branch of the copies' parent 0.04 ns later, stopped after the ECO
   * - D
     - B with groups within a quarter of the reach (062a5cd)
     - 2.996 ns, skew 0.227 ns, slew 0.260 ns, 997 hold cells, but the parent drove nine
       inputs and the sign-off command's fanout limit of eight failed
   * - E
     - D with the nearest groups merged to fit the parent's fanout
     - the targets met, below
   * - F
     - E with the trunk's wide rule on the copies' nets
     - hold -0.005 ns after the ECO's repair, dropped

Result
------

The layout of commit effcedb is trial E. Its sign-off figures come from the sign-off command's
checks with ``--record`` on that layout, which renewed ``runs/signoff.csv``, and the clock, hold
and slew figures from ``make r2-clock-report`` on it.

::

    PASS  slack        75 of 75 items passed
    PASS  clocks       23 of 23 items passed
    PASS  power        5 of 5 items passed
    OPEN  electrical   29 of 37 items passed
            fail slew/func/slow_1p08V_125C: 18 pins over; worst IO_BOND_u_pad_dac_data8/pad 1.563 ns (at most 0.75)
    OPEN  goals        5 of 6 items passed
            fail power_mw: 38.346 (at most 35.1)
    SIGNOFF PARTIAL helmsman_r2 (not signed off): 13 passed; open: electrical, goals

The electrical check still judges the 18 output bond pads' board-side pins, the ``tool:`` row.
Trial D's layout had also failed the fanout of eight at one clock buffer, which trial E mends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R29)
     - First layout
     - Release 2.1 (trial E)
   * - Power at the workload, typical (sign-off)
     - 37.90 mW
     - not measured
     - 38.35 mW
   * - Clock tree's own power (``scripts/power_groups.py``)
     - 10.38 mW
     - not measured
     - 10.52 mW
   * - Standard cell area (sign-off)
     - 1,209,394 um2
     - not measured
     - 1,209,260 um2
   * - Setup and hold slack (sign-off)
     - +0.385 and +0.087 ns
     - not measured
     - +0.795 and +0.087 ns
   * - Hold cells
     - 1,209
     - 1,085
     - 989
   * - ``clk_core`` insertion from the core root, slow, max and mean
     - 2.986 and 2.860 ns
     - 3.095 and 2.912 ns
     - 2.990 and 2.880 ns
   * - The same from the pad, max
     - 3.444 ns
     - 3.553 ns
     - 3.448 ns
   * - ``clk_core`` global skew, slow
     - 0.237 ns
     - 0.287 ns
     - 0.224 ns
   * - Worst clock pin, slow and fast (``make r2-clock-report``)
     - 0.289 and 0.185 ns
     - 0.353 ns slow
     - 0.272 and 0.177 ns
   * - Sample domain under test, latest register from the core root
     - 2.948 ns
     - 3.061 ns
     - 3.079 ns

Power rose by 0.45 mW. The registers take 19.5 mW against 19.3, the repairs added 85 of them,
and the clock tree takes 0.14 mW more. The power goal stays open for the causes that R27 gives.

Not done or not checked here
----------------------------

- The insertion target holds by 0.010 ns. The sample domain under test now ends at 3.079 ns in
  shift and capture. This is not a target, and capture hold passes.
- The proof's failure case changes the first AND gate of the synthesized netlist. On release 1.1's
  netlist (the fold commit) that change made the proof end undecided (exit 2) instead of finding
  the difference, so CI failed there. On the repaired RTL's netlist the same change is found
  (exit 1). Which gate the case changes follows synthesis.
- Trial F's hold figure was read after the ECO's repair only. It was not taken further.
- The whole sign-off command, the project's checks and the proofs were not run on this layout
  here. They run in the closing run, R32.
