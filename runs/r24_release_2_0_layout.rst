R24: release 2.0's layout after the clock fixes, own reports
=============================================================

This run built release 2.0's layout from commit f3f62e2 (``make r2-layout`` on 8 threads, 10
minutes to GDS) and ran the project's clock and hold-class reports on it (``make
r2-clock-report``). It followed R23's fixes: the fanout of a bisection node, the names of pad
buffers and a buffer beside each SRAM's clock pins. No sign-off command ran on this layout. A
clean-checkout ``make signoff`` was started on the same commit and stopped before its sign-off
step, so the whole sign-off of release 2.0 has not run.

Clock report
------------

Slow corner, ``scripts/clock_targets.tcl`` on the flow's sign-off-equal extraction::

    clock_targets: core insertion from root 9243 pins mean 2.915 min 1.963 max 3.018 ns
    clock_targets: core insertion from port 9243 pins mean 3.373 min 2.421 max 3.476 ns
    clock_targets: core skew 9223 registers 0.187 ns
    clock_targets: test u_sample_clock_mux.u_cell 985 pins from root mean 2.933 ... offset +0.018 ns
    clock_targets: test u_spi_clock_mux.u_cell 126 pins from root mean 2.796 ... offset -0.120 ns
    clock_targets: clk_core skew 10334 registers 0.229 ns, every domain under test
    clock_targets: clock slew max 0.431 ns at u_core.u_mbist.u_capture_gate.u_cell_open_01/CLK

The figures are the same in func, shift and capture. The core's head holds no pad buffer, and
the sample domain under test meets the core's registers within 0.02 ns without one, since its
mux moved to the keep-out's corner. The clk_core pad's output now comes 0.458 ns after the port,
against 2.46 ns in release 1.1, because the pad drives one buffer and 355 um of wire.

Hold cells by class
-------------------

Capture mode, fast corner, ``scripts/hold_classes.tcl``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (R22)
     - Release 2.0 (R24)
   * - SRAM inputs
     - 1,433
     - 650
   * - Scan hops across leaves
     - 1,628
     - 1
   * - Scan inputs from ports
     - 31
     - 18
   * - Crossings
     - 162
     - 133
   * - Functional
     - 161
     - 9
   * - From ``adc_data`` ports
     - 94
     - 65
   * - Other
     - 43
     - 3
   * - Total
     - 3,552
     - 879

Of 10,501 scan hops, 8,636 stay within a leaf. The SRAMs take their clock 0.31 ns before the
registers that feed them on average, which leaves their own hold time to the hold cells at their
inputs.

Trials of a leaner tree
-----------------------

After R24 the tree below the taps was tried without the tree builder, to take out the inner
``buf_4`` chains that R23 found: each tap's registers, and each gate's, were bisected into groups
of at most eight, with a ``buf_4`` leaf at each group's centroid and ``buf_8`` levels above, so
that every register of a net hangs the same number of levels below it. These trials were judged
at the clock-tree stage on the same power estimate as R23's table (release 1.1's tree reads
12.8 mW there, and R24's form 14.5 mW) and were not routed:

.. list-table::
   :header-rows: 1

   * - Form
     - Tree cells below taps and gates
     - Pad buffers
     - Branches' latest
     - Tree estimate
   * - Own bisection trees, gates as synthesized
     - 1,868
     - 1,516
     - 4.52 ns
     - 18.3 mW
   * - As above, gates split to 48 registers
     - 1,820
     - 1,978
     - 4.50 ns
     - 20.4 mW
   * - As above, gates also split to 250 um
     - 1,739
     - 1,890
     - 3.74 ns
     - 21.5 mW
   * - As above, gates on the leaves' taps, SRAMs two levels up
     - 1,739
     - 2,211
     - 3.77 ns
     - 22.9 mW

The trees themselves came out lean, but the branches' latencies spread from 2.4 to 3.7 ns over
427 branches, with a gate behind every far group of registers coming late, and padding every
branch up to the latest took up to 2,200 pad buffers, which cost more than the tree saved. The
spread has to be taken out by the tree's shape, not by padding, before the power goal can be
met, so none of these forms was kept.

Open
----

- The insertion delay misses 3.0 ns by 0.018 ns at its latest register, while its mean is
  2.915 ns. The taps are padded to within 0.08 ns of the latest branch.
- One clock gate copy that the channel split makes stands far from its tap and sees 0.431 ns
  of slew at the slow corner, over the constraints' 0.3 ns. Grouping the gates' taps by place
  cured nothing there and raised the skew to 0.285 ns in a trial of this session, so that
  change was not kept.
- The power goal stays open with R23's figure.
- After R26, one more trial gave the gate copies and SRAM clock buffers that lie over 250 um from
  their node taps of their own among them, fed straight from the node (22 taps). The slew moved to
  those taps' inputs at the end of the same long wires (0.371 ns at the slow corner), the
  insertion rose to 3.193 ns and the hold cells to 1,139, so the change was not kept. The long
  wires need repeaters, and the far gates then come later still.
