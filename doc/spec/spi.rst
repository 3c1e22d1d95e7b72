SPI register port
=================

The register port (``u_spi``) is an SPI slave in mode 0. Its shift logic runs on ``clk_spi``, the ``spi_sclk`` pad
clock, which only toggles during a transfer. Each complete write hands an address and a data word to the register file
in ``clk_core`` through a toggle and a two-flop synchronizer, and each read hands over an address the same way. The
register file holds the configuration, collects the status of the other units, reads the measurement ring through a
snapshot of a whole entry and drives the interrupt. The register map itself is given in the Interface document, section
Registers.

Transfers
---------

The host drives ``spi_mosi`` while ``spi_sclk`` is low and the chip samples it at the rising edge. Clocks are counted
from 0 after ``spi_cs_n`` falls. Every field is sent most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Clocks
     - Write (40 clocks)
     - Read (48 clocks)
   * - 0
     - 0
     - 1
   * - 1 to 7
     - Address
     - Address
   * - 8 to 15
     - Data bits 31 to 24
     - Turnaround, ``spi_mosi`` ignored (drive it low)
   * - 16 to 39
     - Data bits 23 to 0
     - ``spi_miso`` carries data bits 31 to 8
   * - 40 to 47
     - None
     - ``spi_miso`` carries data bits 7 to 0

The chip launches read data bit 31 - *j* on ``spi_miso`` at the rising edge of clock 15 + *j*, and you sample it at
the rising edge of clock 16 + *j*, for *j* = 0 to 31. The launch on the rising edge gives the output pad a whole SPI
period at a 5 pF load. ``spi_miso`` is low whenever the chip is not shifting out read data, since the output pad cannot
float.

A write is handed over at the rising edge of clock 39 and reaches its register at the fourth or fifth rising edge of
``clk_core`` after it, depending on where the synchronizer resolves. A write cut short before clock 39 writes nothing. Clocks after the last one of a transfer are
ignored.

A read request is handed over at the rising edge of clock 7, so its side effects (the ring snapshot and pointer
advance, and the latch of ``TIME`` bits 47:32) happen even if you end the transfer after clock 7. The register value is
taken at the fifth rising edge of ``clk_core`` after clock 7 at the latest, or at the eleventh for ``RING_DATA0``,
which waits for the measurement ring. Both fall well before clock 15, which comes at least 400 ns after clock 7. A read
therefore sees every write whose transfer ended before the read began.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Parameter
     - Value
     - Reason
   * - ``spi_sclk`` period
     - 50 ns minimum
     - Read data must be ready at clock 15.
   * - ``spi_cs_n`` falling edge to the first rising edge of ``spi_sclk``
     - 25 ns minimum
     - Recovery of the shift logic from its reset.
   * - ``spi_cs_n`` high between transfers
     - 100 ns minimum
     - Reset pulse of the shift logic.
   * - ``spi_mosi`` and ``spi_cs_n`` valid before the rising edge, at the pad
     - 55% of the period
     - Input budget of 45% outside the chip.
   * - ``spi_miso`` valid after the rising edge, at the pad
     - 55% of the period
     - Output budget of 45% outside the chip.

``spi_sclk`` must be low while ``spi_cs_n`` falls and rises (mode 0), and must not toggle while ``spi_cs_n`` is high.

Resets
------

The shift logic (bit counter, command, address and data shift registers, read data shift register) is reset
asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low, and leaves reset at the falling edge of ``spi_cs_n``.
The first transfer after any reset is therefore received whole. The handed-over words and their two toggles are cleared
by ``rst_n`` alone, because ``spi_cs_n`` rises right after clock 39, before the core has taken the word.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Effect on the register port
   * - ``rst_n`` low
     - Shift logic, toggles and handed-over words cleared at once. The register file returns to the reset values of the
       register map when ``clk_core`` has seen two rising edges. A transfer in progress when ``rst_n`` falls is lost. Hold ``spi_cs_n`` high
       and ``spi_sclk`` low while ``rst_n`` rises, and start the next transfer with a new falling edge of ``spi_cs_n``.
   * - ``spi_cs_n`` high
     - Shift logic of the transfer only. Registers, toggles and the snapshot are kept.
   * - ``CTRL.rst_sample``, ``CTRL.rst_datapath``
     - No effect on the register file. While the datapath is held in reset (``CTRL.rst_datapath`` or a BIST run), a read
       of ``RING_DATA0`` returns zero without a snapshot, the snapshot is dropped, and ``RING_DATA1`` to ``RING_DATA3``
       return zero until the next successful read of ``RING_DATA0``. The reset also drops a snapshot taken before it.
   * - ``test_mode`` = 1
     - ``spi_cs_n`` resets nothing. The shift logic is reset by ``rst_n`` alone and clocked by ``clk_core``.

Ring readout
------------

A read of ``RING_DATA0`` asks the measurement unit to copy the entry at the read pointer into its snapshot register
(``ring_snap_req``, a one-cycle pulse) and waits for ``ring_snap_ack``, which comes with the data. Word *k* of the
entry is bits 32\ *k* + 31 to 32\ *k* of the snapshot. ``RING_DATA1`` to ``RING_DATA3`` return words 1 to 3 of the same
snapshot. The first read of ``RING_DATA3`` after a snapshot moves the read pointer past the snapshot's entry
(``ring_advance``), and a second read of ``RING_DATA3`` returns the same word and does not move it again. If the writer
has overwritten that entry since the snapshot, the read pointer has already moved past it and stays where it is, so the
next read of ``RING_DATA0`` takes the oldest entry that remains.

A read of ``RING_DATA0`` while the ring is empty returns zero, takes no snapshot and drops the previous one, so reads of
``RING_DATA1`` to ``RING_DATA3`` then return zero and the pointer does not move. A read of ``RING_DATA1`` to
``RING_DATA3`` before any snapshot also returns zero.

Status and interrupt
--------------------

The sticky bits of ``STATUS`` (``time_lost``, ``tx_underrun``, ``twoway``, ``pps``) are set by one-cycle events of the
units and cleared by writing 1. An event in the same cycle as its clearing write sets the bit again. ``ring_overrun`` is
held by the measurement unit, and writing 1 to it sends that unit a one-cycle clear (``ring_overrun_clear``), which
loses to an overrun in the same cycle. ``pps_align_pending`` is ``CTRL.pps_align``, which clears itself when the
front end reports the alignment done.

``TRACK_MAX`` keeps the largest ``track_latency`` given with a ``track_done`` strobe. A write of any nonzero value
clears it, and a strobe in the cycle of the clearing write leaves that strobe's latency in the register.

The sticky bit ``frame_adj_dropped`` (``STATUS`` bit 11) is set in the cycle in which the front
end refuses a ``FRAME_ADJ`` write, which is a cycle in which ``frame_adj_req`` is high while the front end's
``frame_adj_pending`` is high. The flag is set by that same condition, so every refused write is flagged and no other.
Writing 1 to bit 11 clears it, and a refusal in the cycle of the clearing write sets it again, as for the other sticky
bits. Of the resets, only ``rst_n`` clears it. ``FRAME_ADJ`` itself still takes the written value, so after a refused
write it reads back a value that was not applied.

``sts_irq`` is a register output, high when any ``STATUS`` bit *n* is 1 together with ``IRQ_EN`` bit *n*. ``IRQ_EN``
has bits 11:0, all reset to 0 by ``rst_n``. ``sts_irq`` follows a change of
``STATUS`` or ``IRQ_EN`` one ``clk_core`` cycle later. While the ``bist_mode`` pin is high, ``sts_irq``
shows ``BIST.done`` instead (see the memory BIST section).

Strobes
-------

Writes to some registers also raise a one-cycle strobe in ``clk_core``, in the first cycle in which the register
holds the new value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Strobe
   * - ``CTRL`` with bit 5 set
     - ``bist_start``. The BIST controller ignores it while a run is in progress.
   * - ``FRAME_ADJ``
     - ``frame_adj_req``, with the new value on ``frame_adj``.
   * - ``STATUS`` with bit 1 set
     - ``ring_overrun_clear``.

The register file also brings out ``frame_adj_write``, which is high in the cycle in which a ``FRAME_ADJ`` write is decoded,
the cycle before ``frame_adj_req``. The core uses it to cut a clock filter request made in that cycle (see the front
end section, Frame adjustment).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A register used by a unit and written by the host
     - The register changes between two ``clk_core`` cycles, so every use sees the old or the new value whole.
       Registers read as one group (``SLOT``, ``FRAME``, ``NODE``) must be written while ``CTRL.enable`` is 0.
   * - Snapshot request and a ring write
     - The ring writer goes first. The snapshot follows within two cycles.
   * - Two halves of ``PPS``
     - Not latched together. Read the low word again if ``STATUS.pps`` rose between the reads.
   * - Two halves of ``TIME``
     - A read of ``TIME`` bits 31:0 latches bits 47:32, which every later read of ``TIME`` bits 47:32 returns until
       the next read of bits 31:0. The latch is zero after ``rst_n``.
   * - ``FRAME_ADJ`` write while an adjustment is pending
     - The front end refuses ``frame_adj_req``, and ``STATUS.frame_adj_dropped`` is set in the same cycle.
   * - Refused ``FRAME_ADJ`` write and a clear of ``STATUS`` bit 11 in one cycle
     - The refusal wins and the bit stays set. The case cannot be made at the ports, because the
       clear is a second SPI transfer and reaches the core some 290 core cycles after the write.
