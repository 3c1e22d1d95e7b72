R29: release 2.0's clock slew and insertion mended on the routed layout
=======================================================================

R28 left two clock items of release 2.0 open. Sign-off's clocks check found one DAC launch
register's clock pin at 181.66 ps at the typical corner against 150 ps, and the project's clock
report found the latest ``clk_core`` register 3.050 ns after the core root against 3.0 ns. This
run mended both in the ECO stage on the routed database (``flow/r2/eco.tcl``), judged six trials
on the routed layout and laid release 2.0 out again with the flow of commit c0cad1a
(``make r2-layout`` on 8 threads). The tree stage's DEF is R27's, byte for byte.

Causes
------

The DAC launch register ``launch_q[7]`` shared a ``buf_16`` leaf with its scan neighbour 1.4 mm
away. The lean trees keep a group of three or fewer registers together, and this pair was the
remainder of its tap's grouping. The leaf stood between them and drove 720 um of wire to each.

::

    net sample_tap_east_clk_l0_13_clk
      sample_tap_east_clk_l0_13 sg13g2_buf_16 X 1628.16 1224.72
      u_core.u_filter.u_dac_launch.launch_q[7]$_DFF_PN0_ CLK 1961.76 839.16
      u_core.u_frontend.u_time_base.slot_start_count[9]$_DFFE_PN0P_ CLK 1292.64 1617.84

The branches of ``clk_core`` are evened by the mean latency of their registers, but a lean tree
spreads its registers over up to 0.1 ns. The latest registers were on two wide taps
(``core_tree01110``, 2.919 to 3.022 ns on the flow's views, and ``core_tree01010``). In shift
and capture the sample domain's FIFO trees ended at 3.054 ns because the ECO padded the sample
feed by one buffer toward the core's mean.

The project's slew check had passed R27 at 0.295 ns, but the pin was marginal. An SRAM clock
buffer 540 um from its ``buf_16`` driver read 0.307 ns in the first trial, on the same wire, and
failed the constraints' 0.3 ns.

Fixes
-----

The ECO stage now does the following before its repairs, each printed in its log:

- It moves a register farther than 250 um from its leaf's driver onto a leaf of the same tree and
  level within 100 um that drives fewer than eight pins. A leaf left without a load is taken out
  with the buffers above it.
- It sizes the sample domain's feed repeaters with the other clock buffers, and repeats the far
  loads of a ``buf_16`` whose loads still see more than 0.25 ns, if those loads lie together.
- It takes one pad off each branch whose latest register ends later than a ceiling of 2.92 ns
  after the core root, if the branch's first register then stays within 0.2 ns of the ceiling.
- It pads the test feeds toward the core's mean only as far as the same ceiling.

The first pass of the branch evening rounds down, and the evening stopped when that pass padded
nothing, so its two later passes did not run. It now stops only after a later pass pads nothing.
The tree stage never met that case, so its output is unchanged.

Trials
------

Each trial ran from R27's routed database in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - far registers moved (3 moved, 2 leaves taken out)
     - sign-off clocks passes, core insertion 3.050 ns, but the project's slew check fails at
       0.307 ns on an SRAM clock buffer
   * - B
     - A, a pad off branches over 2.95 ns unless their first register would come before the
       core's earliest, test feeds capped
     - 2 pads off, core insertion 3.027 ns, skew 0.226 ns, sample domain under test 2.948 ns
   * - C
     - B, with the first register held within 0.25 ns of the ceiling
     - 5 pads off, core insertion 3.008 ns, still over
   * - D
     - C, ceiling 2.92 ns within 0.2 ns, feed repeaters sized, far loads repeated
     - the repeated SRAM buffers made the latest branch earlier, so the evening's first pass
       padded nothing and stopped, and hold was -0.236 ns after the ECO's repair. Stopped.
   * - E
     - D, with the evening mended (tree stage rebuilt, same DEF)
     - core insertion 2.982 ns, but one ``buf_8`` between two far loads on opposite sides
       left one at 0.543 ns, and the sample domain under test ended at 3.516 ns
   * - F
     - E, far loads repeated only when they lie together
     - the insertion, skew and slew targets met, below

Result
------

The layout of commit c0cad1a repeats trial F exactly (GDS checksum 093564f3...). The sign-off
figures come from the sign-off command's checks with ``--record`` on that layout, which renewed
``runs/signoff.csv``. The clock, hold and slew figures come from ``make r2-clock-report`` and
``make check-clock-slew`` on it.

::

    PASS  slack        75 of 75 items passed
    PASS  clocks       23 of 23 items passed
    PASS  power        5 of 5 items passed
    OPEN  electrical   29 of 37 items passed
    OPEN  goals        5 of 6 items passed
            fail power_mw: 37.902 (at most 35.1)
    SIGNOFF PARTIAL helmsman_r2 (not signed off): 13 passed; open: electrical, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - R29
   * - Power at the workload, typical (sign-off)
     - 37.94 mW
     - 37.90 mW
   * - Clock tree's own power (``scripts/power_groups.py``)
     - 10.42 mW
     - 10.38 mW
   * - Standard cell area (sign-off)
     - 1,206,940 um2
     - 1,209,394 um2
   * - Hold cells
     - 905
     - 1,209
   * - ``clk_core`` insertion from the core root, slow, max and mean
     - 3.050 and 2.898 ns
     - 2.986 and 2.860 ns
   * - The same from the pad, max
     - 3.508 ns
     - 3.444 ns
   * - ``clk_core`` global skew, slow
     - 0.249 ns
     - 0.237 ns
   * - Sample domain under test, latest register from the core root
     - 3.054 ns
     - 2.948 ns
   * - Skew over every domain under test, slow
     - 0.914 ns
     - 0.951 ns
   * - Worst clock pin, slow and fast (project's check)
     - 0.295 and 0.202 ns
     - 0.289 and 0.185 ns
   * - Clock slew at the typical corner (sign-off)
     - 181.66 ps at one pin
     - every pin within 150 ps
   * - Setup and hold (sign-off)
     - +0.408 and +0.094 ns
     - +0.385 and +0.087 ns

Most of the 304 added hold cells sit at SRAM inputs (541 to 779) and on sample-to-core
crossings (163 to 228). The trimmed branches and the ECO's fewer pads brought the core registers 0.04 ns earlier
on average, while the SRAM clock pins stay on their taps, and the sample domain under test now
stands 0.147 ns before the core's mean instead of 0.079 ns.

Open
----

- Power stays at 37.90 mW against 35.1 mW, for the reasons in R27.
- The worst clock pin, ``sample_tap_east_clk_l1_3/A``, is at 0.289 ns at the slow corner. Its
  ``buf_16`` drives two far loads on opposite sides, which the repeater rule leaves alone.
- Insertion has 0.014 ns of margin. The ceiling was set from the trials, and the flow's own
  timing reads the latest register 0.03 ns earlier than the clock report's kit views.
- This run did not run the whole sign-off command, the project's checks or the bench. The
  closing run does.
