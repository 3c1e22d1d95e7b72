=============================
Helmsman-TWTT Specification
=============================

Design
======

Helmsman-TWTT is the baseband of a pseudolite ground transmitter. A group of up to 64 nodes
shares one radio channel in a TDMA frame, and every node keeps its clock aligned to its peers by
two-way time transfer. Each node transmits a spread-spectrum burst in its own slot and, in every
other slot, receives one peer. For that peer it correlates the slot against 32 code delays,
updates the peer's code and carrier loops, records a code and a carrier pseudorange, and decodes
one bit of the peer's message. The message carries the range that the peer measured to a chosen
node. When a peer reports its range to your node, the chip subtracts it from your own range to
that peer, which gives twice the clock offset between the two nodes. A two-state Kalman filter
turns these differences into an offset and a drift estimate and steers the node's own transmit
code and carrier, and with them the receive replicas.

The chip is implemented flat in IHP SG13G2. It contains 43,386 standard cells after synthesis,
eight SRAM macros and 56 pads, and its core runs at 137 MHz. The host programs it and reads its
measurements over an SPI port, whose protocol and registers are given with the ports and resets
in the *Interface* document.

The figures of synthesis and layout in this document are those of release 1.0 (R16), and the
README gives those of the current layout.

Signal and frame format
=======================

Signal
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Sample rate
     - 40 MS/s from ``adc_clk``, 6-bit two's complement I and Q, double data rate
   * - Chip rate
     - 10.23 Mchip/s nominal (``CODE_FREQ`` = 0.25575 chip a sample), one chip is 97.75 ns or 29.31 m
   * - Code
     - 1023-chip Gold code, one code number per node
   * - Slot
     - ``SLOT.slot_len`` samples (256 to 16,383), of which the first ``SLOT.int_len`` are integrated
       and the rest is guard. In operation 10,000 samples (250 us) with 9,216 integrated (230.4 us)
   * - Frame
     - ``FRAME.frame_slots`` slots (4 to 128). In operation 80 slots (20 ms)
   * - Message
     - one differentially encoded bit per transmitted slot, which is one bit a frame from each peer
   * - Lags
     - ``LAG_COUNT`` = 32 at half-chip spacing, a search window of 16 chips (1.56 us)
   * - Transmit
     - 10-bit I and Q at 40 MS/s, double data rate on the forwarded ``dac_clk``

Short slots and frames exist so that the testbench reaches every function in seconds. The
datapath widths are sized for the longest slot.

Gold codes
----------

Each code is the modulo-2 sum of two maximal-length sequences from 10-stage Fibonacci registers with the
polynomials G1 = 1 + x^3 + x^10 and G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10. Stage 1 is bit 0
of the register state. At each chip the new stage-1 bit is the XOR of the feedback stages, and the
output chip is G1 stage 10 XOR G2 stage 10. G1 starts at all ones. G2 starts at
``10'h3FF ^ {code_number[5:0], 4'b0000}``. A chip value of 0 means +1 and 1 means -1.

Peer p transmits code number p, and your node transmits ``NODE.own_code``. Every node restarts its
code at chip 0 at the start of its own slot, offset by the fraction of a sample that its clock
filter has steered (see `Two-way time transfer`_), so a peer's burst arrives at a delay D (in chips)
after the start of the receiving node's slot. D is the clock offset between the two nodes plus the
propagation delay.

Slots and frames
----------------

The time base runs in ``clk_sample`` and counts every sample. It contains four counters.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Counter
     - Width
     - Behaviour
   * - ``sample_index``
     - 14 bits
     - 0 to ``slot_len`` - 1 within the slot
   * - ``slot_index``
     - 7 bits
     - 0 to ``frame_slots`` - 1 within the frame
   * - ``frame_index``
     - 16 bits
     - counts frames, 0 to 61,439, and wraps to 0 (a multiple of 80 and of 1,024, so the message period and the frame tags run on across the wrap)
   * - ``sample_count``
     - 48 bits
     - counts every sample since the sample-domain reset and is never adjusted

The counters run while ``CTRL.enable`` is set. When you set it, frame 0, slot 0, index 0 starts
with the next sample. Every sample is tagged at capture with its slot and index, and the core
takes its time from these tags.

Two controls align the frames of different nodes. ``CTRL.pps_align`` restarts the time base at
frame 0, slot 0, index 0 on the next rising edge of ``pps_in``. Nodes that share a PPS then start
their frames together. ``FRAME_ADJ`` then lengthens or shortens the last slot of the next frame by
a signed number of samples (-128 to +127), once. While the clock filter is enabled it makes such
adjustments of one sample itself, which keep the frames of nodes with different sample clocks
aligned. A ``FRAME_ADJ`` write is refused while an adjustment of either kind is pending, and
the refusal is recorded in ``STATUS.frame_adj_dropped``. A write wins over a filter request
made in the cycle of its strobe or one cycle earlier, in which the write is decoded. Neither control touches ``sample_count``. Ranges and the carrier phase
carried from one of a peer's slots to the next are computed from ``sample_count``, and a frame
adjustment does not appear in a measurement.

Each rising edge of ``pps_in`` passes a two-flop synchronizer into ``clk_sample`` and stores
``sample_count`` in the ``PPS`` register.

Message format and timing
-------------------------

A node sends one message bit in each of its slots by inverting the whole burst. The bits are
differentially encoded, s(n) = s(n-1) XOR m(n) with s starting at 0, and every chip is XORed with
s(n). The receiver recovers m(n) as the sign of the prompt lag's I in this slot XOR its sign in the
peer's previous slot. A carrier loop that has locked at 180 degrees therefore decodes the same
bits.

A message entry is 80 bits sent most significant bit first: the sync word ``8'hB5``, 64 data bits
and a CRC-8 (polynomial 0x07, initial value 0x00, over the 64 data bits, most significant bit
first). The receiver writes an entry to the report memory only when both the sync word and the
CRC match, and only if at least 80 bits have passed since its last match.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Data bits
     - Contents
   * - 63:58
     - Addressee, the peer number of the node to which the range was measured
   * - 57:48
     - Frame tag, ``frame_index`` mod 1024 of the frame in which the range was measured
   * - 47:33
     - Zero
   * - 32
     - Range valid
   * - 31:0
     - Code pseudorange to the addressee, unsigned 16.16 chips

A node starts a new entry at every frame whose ``frame_index`` mod 80 is 0. At 20 ms frames an
entry takes 1.6 s. In the frame before, where ``frame_index`` mod 80 is 79, every node holds its
own code pseudorange to each peer. The entry that starts next addresses the next enabled peer in
turn and carries the range held for it, tagged with that frame. When ``CTRL.host_msg`` is set the
next entry carries the contents of ``TX_MSG`` instead.

Because the tag names the frame, the two ranges of a pair always come from the same frame. The
receiving node keeps its own held ranges from that frame until the entry has been decoded, and
the last bit of an entry arrives in the same frame (mod 80 equal to 79) in which the next ranges
are held. The measurement record of that slot carries the range held before the slot's update, so
the entry is differenced against the range of the frame that its tag names. A node whose own slot
is 0 sends each bit one frame later, so its entries would complete in the next period and never
match. You must give every node that takes part in two-way exchanges an own slot other than 0.
Note that the frame tags of two nodes match only when their frame indices agree, so every node
must have been aligned with ``CTRL.pps_align`` to the same PPS.

Two-way time transfer
---------------------

Each node's own time is its time base plus S, the code steering that its clock filter has
applied, signed, in chips. The filter moves whole samples of S into the frame length, one sample
at a time, and keeps the rest (less than a sample in normal operation, at most 3/4 chip) in the
code: every burst starts with its code at position S, that is S chips early, and every measured
delay D is reported as D + S, with S taken at the slot's start. Steering therefore moves the
node's transmit time and its measurements together, as the filter's loop model assumes.

Let node A's own time read t + x_A at true time t, and node B's t + x_B, and let tau be the
propagation delay between them. B's burst for its slot leaves when B's own time reads T, at true
time T - x_B, and arrives at T - x_B + tau. A's own time reads T at true time T - x_A, so A reports
the pseudorange

.. math::

   D_{AB} = \tau + x_A - x_B

and B, in the same frame, measures D_BA = tau + x_B - x_A. Half the sum of the two pseudoranges is
the range, and half the difference is the clock offset:

.. math::

   \tau = \frac{D_{AB} + D_{BA}}{2}, \qquad x_A - x_B = \frac{D_{AB} - D_{BA}}{2}

When B's entry addressed to A arrives with a matching tag, A forms
``diff = held_range[B] - reported_range`` = D_AB - D_BA (signed 16.16 chips), writes it to the ring
as a two-way entry, and passes it to the clock filter. The filter takes y = -diff / 2, the peer's
clock minus your own, as its measurement. The fixed transmit and receive delays of the chip appear
in both pseudoranges, so they cancel in the difference and add to the sum. Subtract them as a
calibration constant when you use the range.

When every node enables all the others, each node receives about one entry addressed to it every
1.6 s, since each peer's entry addresses one node in turn. A given pair exchanges ranges once every
N x 1.6 s, where N is the number of enabled peers (102.4 s at 64 peers).

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 20 10 46 12 12

   * - Unit (instance)
     - Clock
     - Contents
     - First plan
     - Synthesized
   * - Sample front end (``u_frontend``)
     - sample, core
     - DDR capture at the west pads, time base, sample tags, PPS stamp, receive FIFO, carrier NCO,
       wipe-off
     - 1,800
     - 3,821
   * - Correlator bank (``u_bank``)
     - core
     - code NCO, Gold generator, half-chip delay line, ``LAG_COUNT`` lags of two 22-bit
       accumulators, shadow registers, readout
     - 14,500
     - 12,782
   * - Tracking update (``u_track``)
     - core
     - peak search, code, carrier and frequency discriminators, loop filters on one shared
       multiplier, bit decode, loop-state and report sequencing
     - 4,000
     - 12,021
   * - Measurement unit (``u_meas``)
     - core
     - slot timestamps, pseudoranges, held ranges, two-way difference, ring writer, message loader
     - 2,500
     - 1,581
   * - Clock filter (``u_filter``)
     - core
     - Kalman filter, steering, message buffer, transmit NCOs, transmit FIFO, DDR launch at the
       east pads
     - 5,000
     - 9,448
   * - SPI register port (``u_spi``)
     - SPI, core
     - SPI slave, word handshake, register file, ring snapshot
     - 2,200
     - 1,951
   * - Memory BIST (``u_mbist``)
     - core
     - March C- on every SRAM, fail flags
     - 1,000
     - 1,475
   * - Top (``helmsman_chip``)
     - all
     - clock muxes, reset synchronizers, wrappers
     - 0
     - 129
   * - Total
     -
     -
     - 31,000
     - 43,208

Cells are counted on the synthesized netlist without buffers, ties, pads and macros. The first
plan was an estimate at 48 lags. The planned size is now the synthesized figure of the frozen RTL
at ``LAG_COUNT`` 32: 43,386 cells in the flat netlist that the flow lays out. The column
*Synthesized* comes from ``make unit-sizes``, a synthesis that keeps the seven units apart so that
each can be counted; it gives 43,208, since logic is not shared across the units' borders there.
Layout adds about 1,500 cells (hold cells, spare groups, ties, clock trees and lockup latches).
``helmsman_chip`` is the top and contains the pads, clock muxes, reset synchronizers and
``helmsman_core``, which contains the units.

Three units carry the overshoot, and each for the same reason: state that the plan counted as a
few words is held in flip-flops, together with the logic that loads each of them.

- The tracking update holds a peer's whole loop state twice, as the 256-bit word read from the
  four loop SRAMs (``captured``) and as the 256-bit word that it updates and writes back
  (``state``), with 64 write-mask bits. These and the multiplier's pipeline are 1,762 flip-flops,
  and every field of ``state`` has a load path from the multiplier, the loop filters and the
  discriminators.
- The clock filter's transmit FIFO holds 16 entries of 30 bits in flip-flops (480), the message
  buffer two 64-bit words, and the Kalman filter its 40-bit states, 44-bit operands and a 56-bit
  divider, 1,969 flip-flops in all.
- The front end's receive FIFO holds 16 entries of 41 bits (656 flip-flops) and the time base
  five 48-bit counters and stamps.

The bank, at 32 lags where the plan assumed 48, is below its estimate. Nothing was added to reach a
size, and no function was taken out to meet the plan.

Receive path
------------

I is captured at the rising edge and Q at the falling edge of ``adc_clk``. Sample n is the I
captured at rising edge n with the Q captured at the falling edge before it. Each sample
is tagged with its slot, its index, two flags (first sample, last integrated sample) and the
place of its transmit lead, and is written to a 16-entry asynchronous FIFO with Gray pointers.

In the core the sample is popped, its carrier is removed, and it is broadcast to the bank. The
carrier NCO loads the peer's phase and frequency at the slot's first sample and then adds the
frequency and the carrier steering step at every sample. The top three phase bits select a
3-bit sine and cosine pair, and the wipe-off gives 8-bit I and Q in two pipeline stages. Four
replicated broadcast registers feed the four quarters of the bank, and every lag accumulates the
sample in the next cycle. Because the bank takes a sample in any core cycle, it does not throttle
the 40 MS/s stream.

The code NCO advances by the peer's code frequency and the code steering step at every sample,
and the Gold generator advances one chip at each integer crossing. The chip enters a half-chip
delay line of ``LAG_COUNT`` taps, and lag k correlates against tap k, a delay of
D - ``LAG_COUNT``/4 + k/2 chips. The centre lag (``LAG_COUNT``/2) is the prompt.

At the slot's last integrated sample every accumulator is copied into its shadow register and
cleared in the same cycle, so the next slot integrates at once. The centre lag is also latched at
the middle of the integration, which gives the two half-slot sums for the frequency
discriminator.

Tracking and measurement
------------------------

The tracking update reads the shadow registers two lags a cycle, finds the peak, and runs the
code discriminator (early-late power), the Costas carrier discriminator and the frequency
discriminator. The last compares the two half-slot sums of the prompt and pulls the carrier in
before and alongside Costas tracking. A Costas loop that sees a peer once a frame can otherwise
lock at multiples of half the frame rate (25 Hz at 20 ms), while the half-slot discriminator is
unambiguous to 1/(2 x 115.2 us), about 4.3 kHz at 9,216 integrated samples. Two second-order loop
filters then update the code and carrier, the message bit is decoded, and the peer's state is
written back to its loop-state memory. The next peer's state is read during the guard interval
and loaded into the NCOs at that slot's first sample.

When the write is done the tracking update raises a done strobe. Only then does the measurement
unit read that peer's report on port B of the report memory. The measurement unit writes one
ring entry a received slot (code and carrier pseudorange) and a second entry when it forms a
two-way difference.

Clock filter and transmit path
------------------------------

The clock filter predicts once a frame and updates on each two-way difference. Its offset and
drift set the code steering step, a drift correction plus a spread-out phase correction, clamped
to 1/8 chip a sample. The carrier step is the code step times the steering ratio. The same steps
reach the transmit NCOs and the receive code and carrier NCOs.

The transmit path builds the burst of your node's slot during samples 0 to ``int_len`` - 1 of
slot ``NODE.own_slot``, when ``CTRL.tx_enable`` is set. The Gold generator and code NCO restart at
the burst with the code position at S, the message buffer supplies the bit, and a free-running carrier NCO with a 10-bit
sine and cosine table gives I and Q. Samples are computed eight samples ahead, tagged with their
slot and index, and passed through a 16-entry asynchronous FIFO. The sample side releases each at
its index. The transmit-to-receive delay is therefore the same number of sample periods after
every reset. A sample that arrives late is dropped and sets ``STATUS.tx_underrun``.

Fixed latencies
===============

The tracking update must write a peer's state within 200 core cycles of the edge at which the
slot's last integrated sample is captured at the ADC pads. The peak search reads two lags a cycle
and needs four more cycles to drain, which gives ``LAG_COUNT``/2 + 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Step
     - ``LAG_COUNT`` 48
     - ``LAG_COUNT`` 64
   * - Capture to shadow registers (FIFO crossing and bank pipeline)
     - 13
     - 13
   * - Peak search
     - 28
     - 36
   * - Discriminators
     - 60
     - 60
   * - Loop filters
     - 40
     - 40
   * - Loop-state write
     - 10
     - 10
   * - Total
     - 151
     - 159
   * - Margin to 200
     - 49
     - 41

The frequency discriminator shares the multiplier with the other discriminators and must fit in
their 60 cycles or in the margin. ``TRACK_MAX`` reports the longest latency seen, and the
testbench prints it as ``FIGURE track_latency_cycles``.

The guard interval must hold the read of the next peer's state. It is 784 samples (2,685 core
cycles) in operation and 64 samples (219 core cycles) at its shortest.

Every code and carrier phase accumulator adds its frequency word and the registered steering step
in one core cycle (a three-input 32-bit sum). With steps bounded to 1/8 chip, the code phase
advances at most 0.25575 + 0.125 = 0.38075 chip a sample and at least 0.13075. The delay line
therefore shifts at most once a sample, and the code phase does not borrow.

A steering word reaches the transmit NCO frequency words two core cycles after the filter's
output register, through one transport register placed beside the NCOs. The filter's loop model
allows five.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 22 16

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Ports
   * - ``u_loop_ram0..3``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - loop state, 256 bits a peer over the four macros
     - A: tracking update
   * - ``u_ring_ram0..1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - measurement ring, 256 entries of 128 bits (words 0 and 1 in ``u_ring_ram0``)
     - A: ring writer, SPI snapshot
   * - ``u_report_ram0..1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - decoded reports, one 256 x 64 memory written in one cycle, four entries a peer
     - A: tracking update, B: measurement unit and filter

Read data (5.15 to 5.43 ns from the clock at the slow corner) goes straight into a register beside
the macro, which leaves about 1.5 ns of the 7.299 ns period for the wire and the flop. Bit masks
are tied to ones and ``A_DLY`` and ``B_DLY`` to one. Each wrapper holds ``A_MEN`` and
``A_BIST_MEN`` low for one cycle on each side of a change of ``A_BIST_EN``. The two-port macro has
no collision logic, so port B reads a peer's entry only after the tracking update's done strobe
for that peer. The ring writer has priority over SPI reads.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 20 20

   * - Clock
     - Source
     - ``func``, ``bist``
     - ``shift``, ``capture``
     - Notes
   * - ``clk_core``
     - pad ``clk_core``, south
     - 7.299 ns (137 MHz)
     - 40 ns (25 MHz)
     - datapath, filter, BIST
   * - ``clk_sample``
     - pad ``adc_clk``, west
     - 25 ns
     - from ``clk_core``
     - capture, time base, DAC launch
   * - ``clk_spi``
     - pad ``spi_sclk``, north
     - 50 ns (20 MHz at most)
     - from ``clk_core``
     - SPI shift logic
   * - ``clk_dac``
     - generated on ``dac_clk`` from ``clk_sample``
     - 25 ns
     - none
     - forwarded DAC clock

The three sources are asynchronous to each other. Every crossing goes through a synchronizer: the
two asynchronous FIFOs (Gray pointers), the SPI word handshake (a toggle that only ``rst_n``
clears, raised on the 32nd data bit), and two-flop synchronizers on ``pps_in``, ``bist_mode`` and
the reset releases. In ``test_mode`` the sample and SPI domains take ``clk_core`` through
``clock_mux``. Because the kit's scan flops are rising-edge only, the falling-edge capture of Q
uses rising-edge flops on an inverted clock.

Resets
======

``rst_n`` resets the core and sample domains through one ``reset_sync`` each. The SPI shift logic
has no free-running clock and is reset asynchronously while ``spi_cs_n`` is high or ``rst_n`` is
low, and released by the falling edge of ``spi_cs_n``. Two soft resets in ``CTRL`` hold the sample
path or the core datapath while the register file keeps its contents. Each asynchronous FIFO is
reset as a unit, both ends leave reset only after both have seen it, ``STATUS.time_lost`` is set
and the interrupted slot is marked invalid. In ``test_mode`` every reset comes straight from
``rst_n`` and ``spi_cs_n`` resets nothing. The minimum lengths and what each reset clears are
given in the *Interface* document, section Resets.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 30 34

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Purpose
   * - ``func``
     - 0
     - 0
     - all, asynchronous to each other
     - operation
   * - ``bist``
     - 0
     - 0
     - all, ``clk_core`` at 137 MHz
     - memory BIST at speed, started by ``bist_mode`` or ``CTRL.bist_start``
   * - ``shift``
     - 1
     - 1
     - every domain on ``clk_core`` at 25 MHz
     - scan shift through four balanced chains
   * - ``capture``
     - 1
     - 0
     - every domain on ``clk_core`` at 25 MHz, no asynchronous clock groups
     - scan capture cycle

``test_mode`` and ``scan_en`` are test pins and are not synchronized. ``test_mode`` is a static
strap, set before any clock starts. In ``capture`` every register is clocked from ``clk_core``, so
paths that cross domains in operation are timed for setup and hold like any other path, at both
corners. The falling-edge capture flops head their chains, and a chain that passes from one clock
tree to another does so through a lockup latch.

Full scan turns the test of the sequential core into a test of its combinational logic. Without
it, a test would need an input sequence that brings the design to a known state whatever its
start state, and a test generator that observes outputs over several cycles (*Modeling and
Testing*, chapter 7, definition 7.7 and section 7.3.1). The same property is asked of reset: after
``rst_n`` no control output may be unknown, which a four-state simulation from an unknown start
shows.

In ``bist`` the BIST controller holds the core datapath in reset and runs March C- on port A of all
eight SRAMs in parallel, with a read pass on port B of the two-port macros. In this mode
``sts_irq`` shows done and ``sts_tx_en`` shows fail. Afterwards every memory holds zeros, so every
peer restarts acquisition and the ring is empty.

Pads
====

Every signal pad is a 3.3 V I/O cell (``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for
outputs), and the core runs at 1.2 V.

.. list-table::
   :header-rows: 1
   :widths: 10 50 28 12

   * - Side
     - Signal pads
     - Supply pads
     - Pads
   * - West
     - ``adc_clk``, ``adc_data[5:0]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 13
   * - East
     - ``dac_clk``, ``dac_data[9:0]``
     - VDD, VSS, IOVDD, IOVSS
     - 15
   * - North
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``pps_in``, ``sts_irq``,
       ``sts_tx_en``
     - VDD, VSS, IOVDD, IOVSS
     - 11
   * - South
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``bist_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - VDD, VSS, IOVDD, IOVSS
     - 17

That is 38 signal pads, five core supply pairs and four I/O supply pairs. The ``clk_core`` pad is
the westmost pad on the south side, beside the keep-out. An I/O filler separates supply pads that
would otherwise abut.

Every output drives a 5 pF board load. That is above the output pad's Liberty limits (2.1 pF,
1.2 ns) but within its characterized tables (to 15 pF), and the pad then takes 3.3 to 3.7 ns at
the slow corner. ``spi_miso`` is therefore launched on the rising edge of ``spi_sclk`` and
captured by the host at the next rising edge, which leaves 27.5 ns for the chip at 20 MHz. A
falling-edge launch would leave 2.5 ns.

Floorplan and clocking
======================

The figures below are derived from the SIZE lines of the kit's LEF views (``sg13g2_sram`` macros,
``sg13g2_io`` pads and the ``CoreSite`` of the standard cells) and from the placed cell area of
run R03. Core coordinates start at the core's southwest corner.

Core
----

The eight macros cover 4 x 784.48 x 64.36 + 2 x 784.48 x 118.78 + 2 x 702.83 x 136.97 um2,
0.581 mm2 in all. The placed design with scan flops and clock gates holds 1.059 mm2 of standard
cells at ``LAG_COUNT`` 32. At 52% utilization (cells and macros over the whole core, keep-out
included) that needs 3.152 mm2, a square of 1,775 um. The side moves in steps of 30.24 um (the
least common multiple of the 0.48 um site and the 3.78 um row), so that rows and sites fill it
without a remainder. 59 steps give 1,784.16 um and 51.5%, and 58 steps would give 53.3%. The RTL
is frozen at commit 13485ea, and this outline, derived from its placed design, is fixed with it.

Keep-out
--------

The keep-out is a square at the core's southwest corner whose side is one fifth of the core side
(356.83 um) rounded up to whole rows: 359.10 um (95 rows) in x and in y. It holds no rows and no
cells, and placement and routing blockages cover Metal1 to Metal5. No Metal1 to Metal5 supply
shape or fill enters it. TopMetal1 and TopMetal2 straps pass over it. The process monitor and trim
fuses are placed in it at assembly. The floorplan check measures the blockages and the free
square on the layout and fails if either falls short of one fifth of the core.

SRAM column
-----------

The macros form one column against the east edge of the core, from the north edge down, in
back-to-back pairs so that every pin edge faces a channel. Their pins are on the bottom edge in
R0. R0 macros therefore face down and MX macros face up. The positions are those of the placed
layout.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Instance
     - Orient
     - y (um)
     - x (um)
   * - ``u_ring_ram0``
     - R0
     - 1,663.20 to 1,781.98
     - 999.36 to 1,783.84
   * - channel
     -
     - 1,540.06 to 1,663.20
     -
   * - ``u_ring_ram1``
     - MX
     - 1,421.28 to 1,540.06
     - 999.36 to 1,783.84
   * - ``u_report_ram0``
     - R0
     - 1,281.42 to 1,418.39
     - 1,080.96 to 1,783.79
   * - channel
     -
     - 1,161.35 to 1,281.42
     -
   * - ``u_report_ram1``
     - MX
     - 1,024.38 to 1,161.35
     - 1,080.96 to 1,783.79
   * - ``u_loop_ram0``
     - R0
     - 956.34 to 1,020.70
     - 999.36 to 1,783.84
   * - channel
     -
     - 835.48 to 956.34
     -
   * - ``u_loop_ram1``
     - MX
     - 771.12 to 835.48
     - 999.36 to 1,783.84
   * - ``u_loop_ram2``
     - R0
     - 703.08 to 767.44
     - 999.36 to 1,783.84
   * - channel
     -
     - 582.22 to 703.08
     -
   * - ``u_loop_ram3``
     - MX
     - 517.86 to 582.22
     - 999.36 to 1,783.84

Each channel holds the read registers and hold cells of the two macros that face it, and its nets
leave through its west opening on Metal3 and Metal5, the two horizontal layers at a 0.42 um pitch
(4.76 tracks a micrometre over both). About 280 nets leave each channel. An 80 um channel gives
381 tracks (74% use). Keeping use under 55% needs 107 um. The channels are 120 um, with 571
tracks (49%) and room for the hold cells. The column runs from 517.86 to 1,781.98 um, and the
room below it holds the transmit path.

Logic placement
---------------

Logic follows the data. The front end is at the west pads above the keep-out, and the bank fills
the west and centre. The tracking update sits against the loop-state channels, the measurement
unit and filter beside the ring and report channels, and the SPI port under the north pads. The
transmit NCOs, the transmit FIFO and the DAC launch sit in the southeast below the SRAM column, at
the east pads.

Clock trunks
------------

``clk_core`` enters the core at the keep-out's southeast corner (359.10, 0). A placed trunk of
buffers runs from there to the centre of the bank and then up the west side of the SRAM column
(x = 999.36), with a tap into each channel's west opening. The tree builder takes over from the
trunk's taps. ``clk_sample`` has two leaf groups, the ADC capture at the west pads and the DAC
launch at the east pads. They are joined by a trunk that passes round the keep-out and runs east
along the south edge below the SRAM column, out of the bank.

A clock gate whose registers lie in more than one SRAM channel, or in a channel and outside the
column, gets a copy for each region. A channel opens only to the west, so one gated net between
two channels would run out round the SRAMs and back in. Outside the column a gate's registers are
also shared out between the core taps' areas where they spread over more than 500 um. The trees
are built behind the gates first, then from the taps, and the taps are evened out with buffers in
front of the early ones, first on the placement's wires and again on the extracted wires after
routing. Under test, the sample and SPI domains are brought to the core registers' latency the
same way.

Transition limits
-----------------

Every pin is held to 0.75 ns, a tenth of the core period and under a third of the library's own
2.51 ns, so that no cell works far past the 0.64 ns step of its slow-corner tables. Clock pins are
held to 0.3 ns, twice what the tree's buffers reach at the slow corner. The pads' board-side pins
are left out, since the board's driver and its 5 pF load set their edges. Placement, the clock tree
step and the repair on the routed layout each repair to these limits.

Die and pad ring
----------------

From the die edge inward there are 70 um to the seal ring side of the bond pads, 70 um of bond
pad, 180 um of pad cell and the core ring, 362.88 um a side (twelve 30.24 um steps, so that the
core's corner lies on the site, row and track grids). The die is 1,784.16 + 2 x 362.88 =
2,509.92 um square. Between the 180 um corner cells each side has 1,789.92 um for pads of 80 um.
The south side, the fullest with 17 pads, keeps 429.92 um for fillers.

Power grid
----------

Metal1 rails run along the rows. TopMetal1 vertical and TopMetal2 horizontal straps cover the whole
core, and Metal5 straps cross each SRAM to reach its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). A core ring on TopMetal1 and TopMetal2 in the 30 um margin is fed only from the five
core supply pairs. The static drop limit is 2% at 1.25 times the workload's power, which is 1.6%
(19.2 mV at 1.2 V) at the workload's power.

Two TopMetal2 lines that run side by side for more than 50 um must be 5 um apart where either is
wider than 5 um. The kit's LEF spacing table holds the same rule. This applies to the ring's VDD
and VSS lines and to the straps, so a strap of 5 um or less may keep the 2 um minimum spacing and
every wider line keeps 5 um. A project script measures the rule on the final layout.

Signals use Metal1 to Metal5.

Metal fill
----------

The kit asks 35% of each metal over the chip and 25% to 75% in every 800 um window. The pad cells
carry about 78% of Metal3 to Metal5 but under 33% of Metal2, and the keep-out, which takes no fill
below TopMetal1, is 16% of the windows that hold it. Metal1 to Metal5 are therefore filled in the
merged GDS, where every gap can be measured against the drawn shapes. Open room takes squares on a
5 um pitch, 4.2 um on Metal2 and 3.6 um on the other layers, which lifts Metal2 over the chip and
keeps Metal3 to Metal5 under the 60% and 75% ceilings beside the pads. The gaps between wires in
the routed logic are cut into pieces of up to 5 um at the kit's own spacings. Pads, bond pads and
SRAMs keep their own metal. TopMetal1 and TopMetal2 are filled by the router.

.. include:: spec/frontend.rst

.. include:: spec/bank.rst

.. include:: spec/track.rst

.. include:: spec/meas.rst

.. include:: spec/filter.rst

.. include:: spec/spi.rst

.. include:: spec/mbist.rst

.. include:: spec/clocking.rst
