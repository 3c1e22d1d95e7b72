Design Review
=============

The plan was reviewed before design work by working concrete cases through it. Rows DR-01 to
DR-15 come from that review. Rows SR-1 to SR-5 come from a second review of the refined design,
which changed some of the earlier fixes (SR-4 tightens DR-10). Rows IR-1 to IR-7 form the group
found during implementation. IR-1 and IR-2 came up when the steering and the message timing were
worked through the units' specifications, and IR-3 to IR-7 in the runs of the top-level testbench.
Rows ECO-1 to ECO-5, in a section of their own, come from the review of release 1.1's change, and
rows R2-1 to R2-5, in the last section, from the review of release 2.0's layout plan.
Each row gives the case that fails without the fix, the fix that was adopted, and the testbench run
(``+test=NAME``) or flow step that must show it. The status is updated when that run or step
passes.

.. Testbench runs, kept here so that a renamed run is changed in one place

.. |smoke| replace:: ``+test=smoke``
.. |workload| replace:: ``+test=workload``
.. |bist| replace:: ``+test=bist``
.. |track| replace:: ``+test=track``
.. |twoway| replace:: ``+test=twoway``
.. |resets| replace:: ``+test=resets``
.. |ring| replace:: ``+test=ring``
.. |frame| replace:: ``+test=frame``
.. |steer| replace:: ``+test=steer``
.. |search| replace:: ``+test=search``
.. |unheld| replace:: ``+test=unheld``
.. |pullin| replace:: ``+test=pullin``

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A Costas loop settles at 0 or 180 degrees with equal chance. Bits read from the prompt's
       sign are then all inverted after a 180-degree lock (0x00003A7C reads as 0xFFFFC583), and
       nothing marks where a word begins.
     - high
     - Differential encoding against the peer's previous prompt sign, and entries framed by a
       sync word and a CRC-8. An entry is stored only when both match.
     - |track|, peer locked at 180 degrees with a phase slip inside an entry
     - shown
   * - DR-02
     - The transmitter had no source for its message, so the peer never learns the range that
       your node measured and no two-way difference can be formed.
     - high
     - A double-buffered message buffer in the transmit path, loaded with the next peer's range
       in turn or from the host over SPI.
     - |twoway|, two nodes exchanging entries end to end
     - shown
   * - DR-03
     - Receive time counted after the receive FIFO and transmit time counted at the transmit
       FIFO write can slip one sample against each other at each reset, which moves the measured
       offset by 12.5 ns.
     - high
     - One time base in ``clk_sample``, samples tagged at capture, transmit samples released at
       their own index, PPS stamped in ``clk_sample``.
     - |resets|, transmit-to-receive delay equal after every kind of reset
     - shown
   * - DR-04
     - The measurement unit had no path to the reported range. The report write and read of one
       peer could meet in one cycle, and a 64-bit entry written in two halves could be read torn.
     - medium
     - Both report macros written in one cycle as one 256 x 64 memory. Port B reads a peer only
       after the tracking update's done strobe for it.
     - assertion in every run that the two ports never address one entry in a cycle, torn-entry
       case in |twoway|
     - shown
   * - DR-05
     - A two-flop reset synchronizer on the SPI clock eats the first two clocks of the first
       transfer after reset, which then writes the wrong register. A handshake toggle cleared by
       ``spi_cs_n`` sends a second word.
     - high
     - SPI shift logic reset asynchronously by ``spi_cs_n`` high or ``rst_n`` low and released by
       the falling edge of ``spi_cs_n`` with a minimum lead. The toggle is cleared by ``rst_n``
       only.
     - |resets|, a write in the first transfer after each reset, and recovery and removal timing
       in ``func``
     - shown
   * - DR-06
     - A soft reset of one side of an asynchronous FIFO in mid-traffic leaves the other pointer,
       so the core pops 23 stale entries and the time base gains 575 ns without a flag.
     - high
     - Each FIFO reset as a unit and released when both sides have seen the reset, with a sticky
       time-lost flag and the interrupted slot marked invalid.
     - |resets|, each soft reset alone in every cycle of a FIFO transfer
     - shown (four phases a sample period)
   * - DR-07
     - A BIST start over SPI can fall in the cycle the ring writer uses its SRAM, breaking the
       macro's rule of no access one cycle either side of a BIST-enable change. After BIST the
       units find memories they did not write.
     - medium
     - The wrappers fence every BIST-enable change, the BIST controller holds the datapath in
       reset while it runs, and the specification states what is lost.
     - |bist|, entered and left in mid-traffic, with an assertion on the fence
     - shown
   * - DR-08
     - At the shortest slot with 64 peers an entry arrives every 6.5 us and reading one takes
       6.4 us, so the writer overtakes the host without notice and can change an entry between its
       SPI words.
     - medium
     - Writer priority, a sticky overrun flag, and reads of a whole entry through a snapshot.
     - |ring|
     - shown
   * - DR-09
     - Scan shift fails. A synchronized ``scan_en`` takes chain data, reset synchronizers and
       soft-reset flops clear their domains as the chain passes ones through them, ``spi_cs_n``
       holds the SPI flops in reset, and the kit has no falling-edge scan flop.
     - high
     - ``scan_en`` and ``test_mode`` as unsynchronized test pins, every reset straight from
       ``rst_n`` in ``test_mode``, falling-edge capture on inverted clocks at the chain heads, and
       lockup latches between clock trees.
     - scan shift simulation of all four chains on the final netlist
     - shown on the routed netlist
   * - DR-10
     - A code step of 80 ns at a phase above 0.926 chip needs two carries in one sample, and a
       step of -30 ns borrows. The Gold generator can follow neither.
     - medium
     - Steps bounded to a quarter chip a sample, larger corrections spread over later samples.
       Tightened to an eighth of a chip by SR-4.
     - |steer| at the positive limit and a full step below a half-chip boundary, |twoway| at the negative limit
     - shown
   * - DR-11
     - A 5 pF board load is above the output pads' Liberty limits (2.095 pF, 1.2 ns transition),
       so every output fails the electrical check, and the budgets used the 1 pF delay.
     - high
     - Output pads' outside pins listed under ``[[timing.macro_pin]]`` and held to the
       characterized range (to 15 pF). Budgets recomputed at 3.3 to 3.7 ns pad delay.
     - sign-off electrical and slack in ``func``
     - shown
   * - DR-12
     - An 80 um SRAM channel offers about 380 tracks on Metal3 and Metal5 for some 280 nets (74%),
       beside about 520 hold cells on SRAM inputs.
     - medium
     - Channels of 120 um and a column of about 1,250 um.
     - global route without overflow in the channels, congestion map in the run record
     - shown
   * - DR-13
     - A 1,610 um core gives 53.3% utilization at 0.8 mm2 of cells.
     - low
     - Core side given as 1,630 to 1,690 um.
     - utilization script on the placed design
     - shown
   * - DR-14
     - The unit total left no room for the cells that layout adds (hold cells, spares, ties,
       clock trees), about 1,500.
     - low
     - Cells counted on the synthesized netlist, layout additions listed apart.
     - cell count at first synthesis in the run table
     - shown
   * - DR-15
     - The tracking budget started at the FIFO output, while the requirement counts from the
       slot's last sample.
     - low
     - Budget counted from the capture of the last integrated sample, 159 of 200 cycles at 64
       lags.
     - |workload| and |track|, ``FIGURE track_latency_cycles``
     - shown (95 cycles)
   * - SR-1
     - The two-way difference could subtract a range to one peer from a range reported for
       another peer, or from another frame.
     - high
     - The message carries the addressee and the range held in the frame before the entry
       starts, with a frame tag. The receiver holds its own range to each peer from that frame
       and forms the difference only when addressee and tag match.
     - |twoway|
     - shown
   * - SR-2
     - Nothing aligned the TDMA frames of different nodes, so slots and frame tags did not
       correspond.
     - high
     - ``CTRL.pps_align`` restarts the time base at the next PPS, and ``FRAME_ADJ`` lengthens or
       shortens the last slot of the next frame by whole samples. A continuous 48-bit sample
       count serves ranges and phase propagation.
     - |frame|
     - shown
   * - SR-3
     - A carrier loop that sees its peer once a frame can lock falsely at multiples of half the
       frame rate (25 Hz at 20 ms).
     - high
     - A frequency discriminator on the prompt's two half-slot sums pulls the carrier in before
       and alongside Costas tracking.
     - |track| at frames of 1,280 samples, and |pullin| at 20 ms frames with offsets of +28.75 Hz,
       -57.5 Hz and +57.5 Hz, beyond the first and second false locks
     - shown (|pullin| is a long run, ``make bench-long``)
   * - SR-4
     - A quarter-chip step added to the nominal 0.25575 chip advances 0.50575 chip in one sample
       and can cross two half-chip boundaries.
     - medium
     - Steps bounded to an eighth of a chip a sample, an advance of at most 0.38075 chip.
     - |steer| at the positive limit and a full step below a half-chip boundary, |twoway| at the negative limit
     - shown
   * - SR-5
     - No sign-off mode timed the scan capture cycle.
     - medium
     - A ``capture`` mode with ``test_mode`` = 1, ``scan_en`` = 0 and every domain on
       ``clk_core`` at 25 MHz, without asynchronous clock groups, timed for setup and hold at
       both corners.
     - sign-off timing in ``capture`` at the 40 ns period of the specification
     - shown
   * - IR-1
     - The clock filter steered the transmit code only within a burst, and the code restarted at
       chip 0 at every burst. After N frames of drift correction the transmit time had not
       moved, so the two-way difference stayed, while the filter's loop model counted the
       steering as moved own time. The two-way loop could not close.
     - high
     - The filter keeps S, the code steering applied so far. Each burst starts with its code at
       S, each reported range is D + S, and whole samples of S go to the frame as one-sample
       adjustments through the frame-adjust path. A hold stops steering that would take S past
       3/8 chip.
     - |twoway| and |steer|
     - shown
   * - IR-2
     - The measurement record carried the held range after the slot's update. In frame
       80k + 79 a peer's completed entry, tagged 80k - 1, met the range just held with tag
       80k + 79, so no difference was ever formed. A node with own slot 0 sends each bit one
       frame late, so its entries complete in frame 80k + 80.
     - high
     - The record carries the held range and tag from before the update. Nodes in two-way
       exchanges must not use own slot 0.
     - |twoway|
     - shown
   * - IR-3
     - In the four-state simulation the runs |bist|, |resets| and |ring| end with a failed
       assertion at the end of each datapath reset or BIST run (one to three a run), although no
       sample is lost. The assertion that the receive FIFO never overflows was disabled by the
       write side's ready flag, read after the edge at which it rises, while the full flag was
       sampled before that edge and still showed the unit reset.
     - low
     - The ready flag is sampled with the full flag and moved into the property, which is
       disabled by the sample path reset alone. The FIFO itself was right. The assertion still
       fires when the core stops popping.
     - |bist|, |resets| and |ring|, in both simulators
     - shown
   * - IR-4
     - After a datapath reset the held tag and range of every peer are 0. A report tagged 0 and
       addressed to this node was differenced against a held range of 0, which puts the
       reported range itself, negated, into the clock filter as a two-way difference.
     - medium
     - A held-valid flag in the loop state, set with the held range and cleared with the state.
       The two-way difference is formed only when it is set. The flag takes bit 0 of the stored
       tag, which is always 1, because held frames are 79 mod 80 and the frame index wraps at a
       multiple of 1024.
     - |unheld|, reports tagged 0 and 1 to this node before any range is held
     - shown
   * - IR-5
     - Every search started at delay 0, which gives a code start of lag 0 a quarter window
       inside the code, outside the correlator bank's range. The bank then placed every lag
       floor(p) chips late. In |track| peer 0 at 10.3 chips locked at 2.3 chips, climbed for
       five frames with the peak three lags off the centre, and kept a 0.36-chip code error
       from the wound-up code rate. A peer at 7.9 chips tracked 8 chips off. The same happens to
       every peer tracked below a quarter window.
     - high
     - The bank takes a code start of up to a quarter window: the generator loads the state of
       the chip in which lag 0 starts, and the taps up to lag 0's half-chip index are filled
       with the first chips of the code. Every delay from 0 up is then received at the lag that
       the tracking update assumes.
     - |track|, peer 0 (code error 0.006 chip), and a peer below a quarter window
     - shown
   * - IR-6
     - A peer found at lag 0 or lag ``LAG_COUNT`` - 1 locked without an early-late correction, up to half a
       chip off, and the code rate took up the error: a peer at 23.9 chips kept an error of
       0.04 chip for four frames. A tracked peak two or more lags from the centre went through
       the loop gains, which wound up the code rate, while the frequency discriminator worked
       on the centre lag beside the peak and pulled the carrier off.
     - medium
     - An unlocked peak at the window's edge centres the window and locks in the next strong
       slot. A tracked peak more than one lag from the centre moves the delay onto it at once
       and leaves the code rate and the carrier alone in that slot.
     - |track|, peers at the window's edge (code error 0.002 chip)
     - shown
   * - IR-7
     - The search wrapped to a quarter window, while it started at 0, so the first pass and
       every later one visited different windows. With ``search_steps`` = 1 the window centred
       at 16 chips never came back after the first wrap, and the delays covered depended on
       when a peer lost lock.
     - low
     - The search wraps to 0, so every pass visits the windows centred at j x ``LAG_COUNT``/2
       chips for j = 0 to ``search_steps``. The window at 0 covers delays from 0 since IR-5.
     - |workload| (64 steps) and |search| (one step)
     - shown

Frame adjustment ECO
--------------------

Release 1.1 fixes a ``FRAME_ADJ`` write that release 1.0 can lose without trace when the clock
filter's request comes in the cycle in which the write is decoded. The change is made as a
metal-only ECO on release 1.0's routed layout. It was reviewed once before design work, against the
requirements and the released design, and rows ECO-1 to ECO-5 come from that review. The runs
named here are those of release 1.1's testbench and of the checks on the ECO netlist and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - If the decode of the write gated only ``filter_adj_taken``, the front end would still
       take the filter's step of -1 in the decode cycle while the filter, told that nothing was
       taken, would not record it. The node's time would move by 25 ns that the filter does not
       see, and the write would still be refused one cycle later. Gating only the request to the
       front end fails the other way, with a step recorded but not applied.
     - high
     - The filter's request is gated with the decode once, before it branches, and the one
       gated net drives both the front end's request and ``filter_adj_taken``.
     - |steer|, a write decoded in each cycle from two before to two after the filter's request,
       and every adjustment of the time base compared with the steps that the filter recorded
     - shown
   * - ECO-2
     - Holding a cut filter request until the front end is free would apply a step decided a
       frame earlier. Together with the written adjustment in the same frame, it could take the
       offset to 0.511 chip, past the hold's limit of 3/8 chip. In release 1.0 the request lasts
       one cycle a frame and is not held.
     - medium
     - No request is held. A cut request is dropped, and the filter decides again at its next
       frame. Its step is taken once the written adjustment has been applied.
     - |steer|, the written adjustment and the filter's step in one frame, with the frames'
       adjustments and the filter's steps compared
     - shown
   * - ECO-3
     - Both new flops in one scan chain give it 2,584 flops against 2,582, and the floorplan
       check allows chains to differ by one flop. Writing the new chain list over the committed
       scan chain list breaks the check in release 1.0's sign-off that compares the committed list
       with the rebuilt one.
     - medium
     - One flop goes into each of two chains of 2,582 flops. Release 1.1's chain list is a new
       file. Each flop takes its clock from the leaf net of its scan neighbours, because no spare
       group holds a hold buffer.
     - Scan shift simulation through every chain of the ECO netlist and the floorplan check on
       the ECO layout (``make eco-checks``), and release 1.0's rebuilt check in its own sign-off
     - shown
   * - ECO-4
     - Taking both flops from the nearest kind B group leaves its 200 um square without a spare
       flop, and with the enable bit clocked by ``clk_core``, which needs a mux, also without a
       mux. The spare check finds spares by name, so it then fails on the rewired cells.
     - medium
     - The flops come from two groups, and the enable bit is clocked by the ``IRQ_EN`` word's
       gated clock, so it needs no mux. Every group keeps a flop, a mux and a gate. The spare
       check of the ECO layout counts only cells whose inputs are still tied.
     - Spare report on the ECO layout (share, coverage, ties)
     - shown
   * - ECO-5
     - A refused write and a clear of ``STATUS`` bit 11 in one cycle cannot be made at the
       ports, because the clear is a second SPI transfer some 290 core cycles after the write.
       A mutant in which the clear wins therefore survives the top-level testbench.
     - low
     - A unit test of the register block drives its inputs directly and builds the case. A
       mutant that only this test catches is listed with that reason.
     - Register block unit test (``make eco-unit``)
     - shown

Release 2.0
-----------

Release 2.0 lays out release 1.1's function again on the same outline, pads, keep-out, clocks,
modes and constraints, to take back power and area. The RTL does not change. The plan was reviewed
once before layout work, and rows R2-1 to R2-5 come from that review. Each fix is part of the
plan. The make targets named here are release 2.0's, and sign-off means the sign-off command's run
on release 2.0's configuration (``helmsman_r2``). A row stays open until the closing run shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - In ``shift`` and ``capture`` the sample domain runs on ``clk_core`` through its mux and is
       aligned with the core. In release 1.1 that path (the test feed round the keep-out, then the
       sample trunk along the south edge, 23 ``buf_16`` in all) takes about 4.2 ns at the slow
       corner. A core tree of 3.0 ns would be padded back up to it. Left unaligned, the paths
       from the core into the sample domain would miss hold in ``capture`` by about 0.47 ns at
       the fast corner.
     - high
     - The sample trunk and the test feeds are laid out with the core's distribution. The sample
       clock mux stands at the keep-out's northeast corner, on the shortest way from the core's
       root buffer to the DAC pads, and the sample trunk runs straight across to the DAC pads.
       The core's insertion delay meets its target in ``func``, ``shift`` and ``capture``. A
       test feed that comes early is padded, and the core's head is not.
     - Clock report (``make r2-clock-report``, ``scripts/clock_targets.tcl``) in ``func``,
       ``shift`` and ``capture``, with the pad buffers in the head counted, and sign-off hold in
       ``capture`` at the fast corner
     - shown (R29, R30): 2.986 ns at the latest register in ``func``, ``shift`` and ``capture`` with no pad buffer in the head; the sample domain under test ends at 2.948 ns, 0.147 ns before the core's mean, and capture hold passes at +0.087 ns
   * - R2-2
     - ``func`` holds ``scan_en`` low and drops hold on the crossings, so a hold cell on a scan
       hop or a capture crossing looks idle in that mode. Setup repair with buffer removal in
       ``func`` takes it out, and hold in ``shift`` then fails at the fast corner. Padding the
       taps after the last hold repair also lowers the hold slack of paths into those taps.
     - high
     - Setup repair keeps every hold cell (``dont_touch``) and removes no buffer, and the flow
       has no separate power recovery that could take one out. After routing and the taps' last padding, hold is repaired again at the fast
       corner in ``func``, which ``bist`` equals, and in ``shift`` and ``capture``. The cells
       added there count towards the total.
     - Sign-off hold in ``shift`` and ``capture`` at the fast corner, and the scan shift
       simulation of the final netlist (``make r2-checks``)
     - shown (R25: hold +0.088 ns in shift and capture at the fast corner, every chain shifts on the routed netlist)
   * - R2-3
     - Removing every hold cell on scan hops would still leave about 1,991 of release 1.1's 3,546.
       Leaves of at most eight pins also keep about 1,290 scan hops between leaves.
     - medium
     - The target is at most 2,000 hold cells, with the cells counted by class on release 1.1
       and on release 2.0.
     - Class table of R22 and of the closing run (``scripts/hold_classes.tcl``)
     - shown (1,209 hold cells in R29 and R30, 879 in R24)
   * - R2-4
     - A bound of 0.25 ns on clock pins at the slow corner fails sign-off's 150 ps at the typical
       corner, because edges are about 1.54 times slower at slow. Release 1.1's worst clock pin at
       the slow corner, 0.269 ns, is most likely on the ``clk_core`` pad's first net.
     - medium
     - The leaves are sized to the typical corner's limit with margin, about 0.14 ns at typical
       and 0.22 ns at slow. The pad drives one buffer at the keep-out's corner and nothing else,
       which keeps its first net under about 45 fF.
     - Sign-off's clocks check, and the project's slew check in every mode at the slow and fast
       corners (``scripts/check_clock_slew.tcl`` in ``make r2-checks``) with the clock report
       (``scripts/clock_targets.tcl``)
     - shown (R29, R30): sign-off's clocks check passes 23 of 23, and the project's slew check passes in every mode at both corners, worst 0.289 ns at the slow corner; R27 had one DAC launch register at 181.66 ps at the typical corner
   * - R2-5
     - A correlation bar of 2% of the period (0.146 ns in ``func``, 0.80 ns in ``shift`` and
       ``capture``) is wider than the 0.11 ns error that it is meant to remove. Downsizing to a
       margin of 0.05 ns on wires equal to sign-off's leaves the fill's load of 0.18 ns (R13)
       unpaid.
     - medium
     - The flow's slack stays within 0.02 ns of sign-off's for setup and 0.01 ns for hold, on the
       100 worst paths of each mode at both corners, on a routed trial and on the final layout:
       the flow extracts with sign-off's own extraction and reads sign-off's Liberty. The flow
       does no downsizing for power, so no repair gives back setup slack below its margin, and
       the timing with the fill in the parasitics is measured in every mode at both corners.
     - Correlation table (``scripts/correlation.tcl``, R22 for release 1.1 and the closing run for
       release 2.0) and ``make r2-fill-rc-report`` in every mode at both corners
     - shown (0.000 ns in every mode at both corners on release 2.0's final layout, and the fill's load leaves +0.071 ns, R30; +0.065 ns in R25)
