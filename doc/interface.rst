Interface
=========

Helmsman-TWTT is seen from outside through its 38 signal pads and its register port. This
document gives every port and every register, with the rules that apply where two requests
meet on one address or resource. The units behind them are described in the specification.

The release notes give what changed at the ports and registers from one release to the next.

Ports
-----

All signal pads are 3.3 V I/O cells with a 1.2 V core. Inputs use the plain input pad and
outputs the 16 mA output pad. Every output is rated for a 5 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 72

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - own
     - Core clock, 137 MHz in operation, 25 MHz during scan shift.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Synchronized to each clock domain before release.
   * - ``adc_clk``
     - in
     - own
     - Forwarded ADC clock, 40 MHz (``clk_sample``).
   * - ``adc_data[5:0]``
     - in
     - ``adc_clk``
     - ADC sample, two's complement, double data rate: I is captured at the rising edge,
       Q at the falling edge. Valid from 5 ns after each edge until the next edge.
   * - ``dac_clk``
     - out
     - ``adc_clk``
     - Forwarded DAC clock (``clk_dac``), the sample clock.
   * - ``dac_data[9:0]``
     - out
     - ``dac_clk``
     - DAC sample, two's complement, double data rate: the DAC takes I at the rising edge
       and Q at the falling edge of ``dac_clk``. Stable from 5 ns before each edge to the edge.
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, 20 MHz at most (``clk_spi``). Low when idle (mode 0).
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in, sampled at the rising edge.
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, launched at the rising edge and sampled by the host at the next rising edge.
   * - ``pps_in``
     - in
     - async
     - Pulse per second. The rising edge is time-stamped in sample periods. High and low for
       at least two sample periods each.
   * - ``sts_irq``
     - out
     - ``clk_core``
     - Interrupt, active high, level, from the ``STATUS`` bits enabled in ``IRQ_EN`` (bits 11:0).
       While ``bist_mode`` is high: BIST done.
   * - ``sts_tx_en``
     - out
     - ``adc_clk``
     - Transmit burst active, aligned with ``dac_data``. While ``bist_mode`` is high: BIST failed.
   * - ``test_mode``
     - in
     - static
     - Test strap. Set before any clock starts and never changed in operation.
   * - ``scan_en``
     - in
     - ``clk_core``
     - Scan shift enable. Held low in operation.
   * - ``bist_mode``
     - in
     - async
     - Memory BIST request. A rising edge starts a BIST run.
   * - ``scan_in[3:0]``
     - in
     - ``clk_core``
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - ``clk_core``
     - Scan chain outputs. Low in operation.

Resets
------

A reset of one clock domain never leaves a port accepting a transfer while the logic behind it
is in reset. Samples that arrive at ``adc_data`` while the sample path is in reset are
discarded, ``dac_data`` is zero, and SPI transfers are ignored while ``rst_n`` is low. Hold
``spi_cs_n`` high and ``spi_sclk`` low while ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n`` low
     - 250 ns, with ``adc_clk`` and ``clk_core`` running
     - Everything: registers, time base, both FIFOs, datapath, SPI shift logic and handshake.
       Memories keep their contents, but every peer restarts acquisition because the loop
       state is only trusted after it has been written since reset.
   * - ``CTRL.rst_sample`` = 1
     - 400 ns (16 sample periods)
     - Time base, ADC capture, PPS stamp and both FIFOs, which are reset as a unit.
       ``sample_count`` restarts at zero when released. ``STATUS.time_lost`` is set.
   * - ``CTRL.rst_datapath`` = 1
     - 400 ns
     - Carrier wipe-off, correlator bank, tracking update, measurement unit, clock filter
       and both FIFOs. The register file and the memories are kept. ``STATUS.time_lost``
       is set, and the slot in progress is marked invalid.
   * - ``spi_cs_n`` high
     - 25 ns before the first ``spi_sclk`` rising edge
     - SPI shift logic of the current transfer (not the register file).
   * - BIST run
     - 3,360 core cycles (24.5 us at 137 MHz)
     - The datapath is held in reset while it runs. Every memory holds zeros afterwards, the
       ring is empty and every peer restarts acquisition.

SPI protocol
------------

The register port is an SPI slave in mode 0. The host drives ``spi_mosi`` before each rising
edge of ``spi_sclk``, and the chip samples it at that edge. Clocks are counted from 0 after
``spi_cs_n`` falls. Bit 0 selects the direction (1 reads) and bits 1 to 7 carry the word
address, most significant bit first.

A write takes 40 clocks. Clocks 8 to 39 carry the data, most significant bit first. The write
takes effect in the core about four core cycles after clock 39. A transfer that ends before
clock 39 writes nothing.

A read takes 48 clocks. Clocks 8 to 15 are turnaround, and the host should drive ``spi_mosi``
low during them. The chip launches data bit 31 - j on ``spi_miso`` at the rising edge of clock
15 + j, and the host samples it at the rising edge of clock 16 + j. The register value is taken
between clocks 8 and 15, so a read sees every write whose transfer ended before it began.

``spi_cs_n`` must be high for at least 100 ns between transfers and must fall at least 25 ns
before the first rising edge of ``spi_sclk``. ``spi_miso`` is low outside a read.

Registers
---------

Every register is 32 bits wide. Fields and addresses not listed read as zero and ignore writes. RW fields
read back what was written. W1C bits are cleared by writing 1. RO fields ignore writes.
Reset values apply after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Address
     - Name
     - Contents
   * - 0x00
     - ``ID``
     - RO, 0x484D0001.
   * - 0x01
     - ``CTRL``
     - RW, reset 0. Bit 0 ``enable``: the time base runs and slots are received.
       Bit 1 ``tx_enable``: the node transmits in its own slot. It is read as each burst sample
       is computed, with the received sample eight positions before it. Bit 2 ``pps_align``: the time
       base restarts at frame 0 on the next PPS rising edge; the bit clears itself when that
       has happened. Bit 3 ``rst_sample`` and bit 4 ``rst_datapath``: soft resets, held while
       set. Bit 5 ``bist_start``: writing 1 starts a BIST run; reads as 0. Bit 6
       ``filter_enable``: the clock filter steers the NCOs. Bit 7 ``host_msg``: the next
       transmitted message takes its data from ``TX_MSG``.
   * - 0x02
     - ``STATUS``
     - Reset 0. Bit 0 ``time_lost`` (W1C): a soft reset or BIST interrupted the sample stream.
       Bit 1 ``ring_overrun`` (W1C): the ring writer overwrote an unread entry.
       Bit 2 ``ring_ready`` (RO): the ring holds an unread entry. Bit 3 ``bist_running`` (RO).
       Bit 4 ``bist_done`` (RO). Bit 5 ``bist_fail`` (RO). Bit 6 ``tx_underrun`` (W1C): a
       transmit sample was late and dropped. Bit 7 ``twoway`` (W1C): a two-way entry was
       written. Bit 8 ``pps`` (W1C): a PPS edge was time-stamped. Bit 9 ``frame_adj_pending``
       (RO): a frame adjustment, written or made by the clock filter, is not yet applied.
       Bit 10 ``pps_align_pending`` (RO). Bit 11 ``frame_adj_dropped`` (W1C): a
       ``FRAME_ADJ`` write was refused because an adjustment was pending.
   * - 0x03
     - ``NODE``
     - RW, reset 0. Bits 5:0 ``node_id``, the peer number of this node. Bits 14:8
       ``own_slot``, the slot in which this node transmits, not 0 while the node takes part in
       two-way exchanges. Bits 21:16 ``own_code``, its Gold code number.
   * - 0x04
     - ``SLOT``
     - RW, reset 0x2400_2710 (integrated 9,216, slot 10,000). Bits 13:0 ``slot_len`` in
       samples, 256 to 16,383. Bits 29:16 ``int_len``, the integrated samples at the start
       of each slot, even, at most ``slot_len`` - 64. Change only while ``CTRL.enable`` is 0.
   * - 0x05
     - ``FRAME``
     - RW, reset 80. Bits 6:0 ``frame_slots``, the number of slots in a frame, 4 to 127, or 0 for 128. Change only while ``CTRL.enable`` is 0.
   * - 0x06
     - ``FRAME_ADJ``
     - RW, reset 0. Bits 7:0, signed samples. A write lengthens (positive) or shortens the last slot
       of the next frame by that many samples, once. ``STATUS.frame_adj_pending`` is set
       until it has been applied. A write while it is set is refused and sets
       ``STATUS.frame_adj_dropped``. The register reads back the last value written, which
       after a refused write is not the adjustment applied. The clock
       filter makes adjustments of one sample itself to follow its steering, and a write
       near one of them is resolved as given under `Where requests meet`_. A write moves
       the node's own time, which the filter then measures as offset. Keep
       ``slot_len`` + ``FRAME_ADJ`` - ``int_len`` at 64 or more, so that the adjusted slot
       keeps a guard interval.
   * - 0x07, 0x08
     - ``PEER_EN``
     - RW, reset 0. One bit a peer, peers 0 to 31 in 0x07 and 32 to 63 in 0x08. Peer p is
       received in slot p when its bit is set and p is not ``own_slot``.
   * - 0x09
     - ``CODE_FREQ``
     - RW, reset 0x4178_D4FE (0.25575 chip a sample, 10.23 Mchip/s at 40 MS/s). Nominal
       code advance in 2^-32 chip a sample, for transmit and as the start of each peer's
       code loop.
   * - 0x0A
     - ``CARR_FREQ``
     - RW, reset 0. Nominal carrier frequency word in 2^-32 cycle a sample, for transmit and
       as the start of each peer's carrier loop.
   * - 0x0B
     - ``LOOP_GAIN``
     - RW, reset 0. Gains of the code, carrier and frequency loops; fields in the tracking update
       section of the specification.
   * - 0x0C
     - ``ACQ``
     - RW, reset 0. Acquisition threshold, search range and loss-of-lock count; fields in the tracking
       update section of the specification.
   * - 0x0D, 0x0E
     - ``FILTER_Q``, ``FILTER_R``
     - RW, reset 0. Process and measurement noise of the clock filter; formats in the clock filter section.
   * - 0x0F
     - ``STEER_CTRL``
     - RW, reset 0. Carrier-to-code steering ratio and steering limits; format in the clock filter section.
   * - 0x10, 0x11
     - ``OFFSET``, ``DRIFT``
     - RO. The clock filter's offset (signed 16.16 chips) and drift estimates.
   * - 0x12, 0x13
     - ``STEER_CODE``, ``STEER_CARR``
     - RO. The steering steps now applied, in 2^-32 chip and 2^-32 cycle a sample.
   * - 0x14, 0x15
     - ``PPS``
     - RO. ``sample_count`` at the last PPS rising edge, bits 31:0 and 47:32.
   * - 0x16, 0x17
     - ``TIME``
     - RO. ``sample_count`` at the start of the current slot, bits 31:0 and 47:32. Reading
       0x16 latches bits 47:32 for the next read of 0x17.
   * - 0x18, 0x19
     - ``TX_MSG``
     - RW, reset 0. Data of the next transmitted message when ``CTRL.host_msg`` is set, bits 31:0 and 63:32.
   * - 0x1A
     - ``TX_CTRL``
     - RO. Bits 6:0 the bit now sent of the current message, bit 8 a message is loaded.
   * - 0x1B
     - ``TRACK_MAX``
     - RO, W1C of the whole register, reset 0. The longest slot-end latency seen, in core cycles from the
       capture of the slot's last integrated sample to the loop state's write.
   * - 0x20
     - ``RING_PTR``
     - RO. Bits 7:0 read pointer, bits 15:8 write pointer, bit 16 ring empty.
   * - 0x21 to 0x24
     - ``RING_DATA0..3``
     - RO. Reading ``RING_DATA0`` copies the entry at the read pointer into a snapshot and
       returns its word 0. ``RING_DATA1`` to ``RING_DATA3`` return words 1 to 3 of the same
       snapshot. Reading ``RING_DATA3`` moves the read pointer past the snapshot's entry,
       unless the writer has overwritten that entry and moved the pointer on already. An
       empty ring returns zeros and does not move.
   * - 0x28
     - ``BIST``
     - RO. Bits 7:0 fail flags, one per memory (0 to 3 loop state, 4 and 5 ring, 6 and 7
       reports). Bit 8 done, bit 9 running.
   * - 0x29
     - ``IRQ_EN``
     - RW, reset 0. Bits 11:0. Bit n enables ``STATUS`` bit n onto
       ``sts_irq``.

Measurement ring entries
------------------------

The ring holds 256 entries of four words. One entry is written for each received slot of a
tracked peer (kind 0), and a second one (kind 1) when a two-way difference has been formed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - Bits 31:26 peer, bit 25 kind, bit 24 locked, bit 23 invalid (the slot was interrupted
       by a reset), bit 22 message (a report from this peer was decoded in this slot),
       bits 15:0 frame index.
   * - 1
     - ``sample_count`` bits 31:0 at the slot's first sample.
   * - 2
     - Kind 0: code pseudorange, unsigned 16.16 chips. Kind 1: two-way difference, own
       range minus the reported range, signed 16.16 chips.
   * - 3
     - Kind 0: carrier pseudorange, 16.16 cycles, wrapping. Kind 1: the reported range.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Outcome
   * - Ring, writer and SPI read
     - The writer always wins. A read of ``RING_DATA0`` waits for a free cycle (at most
       two). The snapshot keeps the entry whole even if the writer overwrites it later.
       When the ring is full the writer overwrites the oldest entry, moves the read pointer
       on and sets ``ring_overrun``.
   * - Report memory, port A and port B
     - Port A (tracking update) writes a peer's report; port B (measurement unit) reads it
       only after the tracking update's done strobe for that peer, so the two never address
       one entry in the same cycle.
   * - SPI write and core use of a register
     - A configuration register changes in one core cycle, between two uses. Registers that
       must change together (``SLOT``, ``FRAME``, ``NODE``) are changed while
       ``CTRL.enable`` is 0.
   * - BIST and function
     - A BIST start holds the datapath in reset first, then switches each memory to its BIST
       port with one idle cycle on each side of the switch. A functional request made
       during a BIST run is not served.
   * - PPS edge and register read
     - ``PPS`` is updated once a second; a read that straddles an update may return the low
       word of one edge and the high word of the next. Read 0x14 and 0x15 again if
       ``STATUS.pps`` was set between the reads.
   * - ``W1C`` write and a new event
     - An event in the same cycle as its clearing write sets the bit again.
   * - ``LOOP_GAIN`` or ``ACQ`` write during an update
     - Each field is taken in that update or in the next one.
   * - ``FRAME_ADJ`` write and a pending adjustment
     - The write is refused and sets ``STATUS.frame_adj_dropped``.
   * - ``FRAME_ADJ`` write and a clock filter adjustment
     - Decided by the cycle of the filter's request, as in the table below.

The register port decodes a ``FRAME_ADJ`` write in a core cycle *t* and passes it to the front end
as a strobe in cycle *t* + 1. The clock filter asks for its one-sample adjustment with a request
that lasts one core cycle, *c*, once a frame. A request that the front end takes makes
``frame_adj_pending`` high from the next cycle, and a strobe that meets ``frame_adj_pending`` is
refused. The table gives the outcome for each cycle of the filter's request near the write, with
no adjustment pending before it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - *c*
     - Outcome
   * - *t* - 2
     - The filter's step is applied. The write is refused at *t* + 1 and
       ``STATUS.frame_adj_dropped`` is set.
   * - *t* - 1
     - The filter's step is applied. The write is refused at *t* + 1 and
       ``STATUS.frame_adj_dropped`` is set.
   * - *t*
     - The filter's request is cut, and its step is neither applied nor recorded by the
       filter. The written adjustment is applied.
   * - *t* + 1
     - The written adjustment is applied and the filter's request is not taken.
   * - *t* + 2
     - The written adjustment is pending and the filter's request is not taken.

A filter request that is cut or not taken is not held. When that happens in frame *F*, the written
adjustment is applied to frame *F* + 1, the filter's request in frame *F* + 1 is refused because
that adjustment is still pending, and its request in frame *F* + 2 is taken, so its step adjusts
frame *F* + 3. The filter's state is not disturbed by the delay.

A read of ``STATUS`` that follows a ``FRAME_ADJ`` write already shows whether the write was
refused. If ``frame_adj_dropped`` is set, clear it and write the adjustment again once
``frame_adj_pending`` is 0.
