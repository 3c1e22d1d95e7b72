Integration Notes
=================

Helmsman-TWTT is the two-way time-transfer baseband of a pseudolite ground transmitter. On the
board it sits between a 40 MS/s, 6-bit I/Q ADC and a 10-bit I/Q DAC, both double data rate with a
forwarded clock, and it is programmed and read by a host over SPI. The die is 2,509.92 um square
with 56 pads in IHP SG13G2. These notes cover what you need to place it in a package and on a
board. The ports and registers are specified in the *Interface* document, and the pad order,
floorplan and modes in the *Specification*.

Design status
-------------

The chip is routed, filled and merged, and is not signed off. Release 2.1 is the one to integrate.
It is the current RTL, with five functional repairs over release 2.0, laid out by release 2.0's
flow with a keep-out of a full fifth of the core. The README lists its figures and what is open,
and section Release 2.1 below gives what changes for you against releases 1.1 and 2.0. At the
peak workload the chip draws 38.35 mW at the typical corner (R31).

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Supply
     - Nominal
     - Pads
     - Use
   * - VDD, VSS
     - 1.2 V
     - five pairs
     - core, SRAMs and the pad cells' core side. They alone feed the core ring and grid.
   * - IOVDD, IOVSS
     - 3.3 V
     - four pairs
     - I/O pad drivers and receivers

Bond every supply pad. The core grid is designed for a static drop under 2% at 1.25 times the
peak workload's power with all five core pairs feeding it. Timing is closed at 1.08 V and 125 C (slow) and at 1.32 V and -40 C
(fast) on the core supply.

The signal pads are grouped by side: the ADC on the west, the DAC on the east, SPI, PPS and the
status outputs on the north, and the core clock, reset and test pins on the south. The bond pads
are 70 um square and lie 70 um inside the die edge, on a pitch of at least 80 um.

Board loads and budgets
-----------------------

Every output is rated for a 5 pF board load, trace and receiver included. At that load the pad
takes 3.3 to 3.7 ns at the slow corner. The timing budgets at the chip's pins are as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Budget at the pin
   * - ``adc_data[5:0]``
     - valid from 5 ns after each edge of ``adc_clk`` until the next edge
   * - ``dac_data[9:0]``
     - stable from 5 ns before each edge of ``dac_clk`` until the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - the host and board may use 45% of the ``spi_sclk`` period before the rising edge
   * - ``spi_miso``
     - launched at a rising edge of ``spi_sclk``, the host and board may use 45% of the period
       before the next rising edge

Route ``dac_clk`` and ``dac_data`` as a matched group, and likewise ``adc_clk`` and ``adc_data``,
because the budgets count from the clock edge at the chip's pin.

Hold ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` low on the board in operation. ``scan_out[3:0]``
stay low in operation and can be left unconnected. ``bist_mode`` may be tied low or driven by the
board controller (see below).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Pad
     - Frequency
     - Source
   * - ``clk_core``
     - 137 MHz
     - a board oscillator. The tester drives 25 MHz here during scan.
   * - ``adc_clk``
     - 40 MHz
     - the ADC's forwarded clock. It is the node's time reference: slots, frames, ranges and PPS
       stamps are all counted in its periods.
   * - ``spi_sclk``
     - 20 MHz at most
     - the host, low when idle (SPI mode 0)
   * - ``dac_clk``
     - 40 MHz, output
     - ``adc_clk`` forwarded to the DAC

The three input clocks need no phase or frequency relation to each other. ``pps_in`` is
synchronized inside the chip and may come from any PPS source shared by the nodes that are to
align their frames.

Reset sequence
--------------

#. Strap ``test_mode`` low before any clock starts, and hold ``scan_en`` and ``bist_mode`` low.
#. Bring up the supplies and start ``clk_core`` and ``adc_clk``. Keep ``spi_cs_n`` high.
#. Hold ``rst_n`` low for at least 250 ns with both clocks running.
#. Release ``rst_n`` with ``spi_cs_n`` high. You can start the first SPI transfer at once, because its first word reaches
   the core 40 SPI clocks later, long after the core and sample domains have left reset.

Before each transfer ``spi_cs_n`` must have been high for at least 100 ns, and it must fall at
least 25 ns before the first rising edge of ``spi_sclk``. The soft resets in ``CTRL`` and their
minimum lengths are given in the *Interface* document, section Resets.

Memory self-test at power-up
----------------------------

Run the memory BIST once after reset and before you enable the chip. Start it either with a
rising edge on ``bist_mode`` or by writing 1 to ``CTRL.bist_start``. A run takes 3,360 core
cycles (24.5 us at 137 MHz). While ``bist_mode`` is held high, ``sts_irq`` shows that the run is done
and ``sts_tx_en`` that it failed, so a board controller can test the chip without the host. Over
SPI, wait for ``STATUS.bist_done`` and read ``BIST``, whose bits 7:0 flag the failing memory. A run
leaves every memory at zero and keeps the register file, so you can program the chip before or
after it.

Register bring-up
-----------------

Program the chip in this order, with ``CTRL.enable`` at 0 until the last two steps.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Step
     - Register
     - Setting
   * - 1
     - ``SLOT``
     - slot and integrated length (10,000 and 9,216 samples in operation)
   * - 2
     - ``FRAME``
     - slots a frame (80 in operation)
   * - 3
     - ``NODE``
     - this node's peer number, its transmit slot and its code number
   * - 4
     - ``PEER_EN`` (0x07, 0x08)
     - one bit for each peer to receive
   * - 5
     - ``CODE_FREQ``, ``CARR_FREQ``
     - nominal code and carrier frequency words
   * - 6
     - ``LOOP_GAIN``, ``ACQ``, ``FILTER_Q``, ``FILTER_R``, ``STEER_CTRL``, ``IRQ_EN``
     - loop gains, acquisition, clock filter, steering and interrupts
   * - 7
     - ``CTRL``
     - ``enable``, ``tx_enable`` and, once you want the node steered, ``filter_enable``
   * - 8
     - ``CTRL``
     - the same bits with ``pps_align`` set, then wait until ``STATUS.pps_align_pending`` clears
       (up to one PPS period)

``CTRL`` is written as a whole, so step 8 must repeat the bits of step 7. Every node of a group
must be aligned to the same PPS before its frame tags match those of its peers. From then on you
read measurements from the ring (``RING_PTR``, then ``RING_DATA0`` to ``RING_DATA3`` for each
entry), and you keep the frames aligned with ``FRAME_ADJ``, writing it again only after
``STATUS.frame_adj_pending`` has cleared. Read ``STATUS`` after each write: if
bit 11 ``frame_adj_dropped`` is set, the write was refused, so clear the bit and write the
adjustment again once ``frame_adj_pending`` is 0.

Keep-out
--------

A square of 359.10 um at the core's southwest corner, one fifth of the core side rounded up to
whole rows, is kept free for the process monitor and the trim fuses, which are placed at assembly.
In die coordinates it spans 362.88 to 721.98 um in x and in y. The design places no cell and draws
no Metal1 to Metal5 shape there, signal or supply, and no Activ or GatPoly fill. Fourteen TopMetal1
straps (4 um, vertical) and twelve TopMetal2 straps (6 um, horizontal) of the core grid pass over
it, alternately ``VDD`` and ``VSS``. The design makes no connection into the keep-out. The
``clk_core`` pad is the westmost pad on the south side, beside the keep-out. ``keepout.txt`` among
the hand-off views lists the straps and the layers found inside the square in the merged GDS.

Hand-off views
--------------

``make r2-handoff`` writes the views of the final layout to ``build/handoff_r2/``, with a manifest
of their sizes and checksums. The *Hand-off Views* notes tell how each view is written.
``doc/handoff/`` keeps the pad list and the keep-out, and ``doc/handoff/r2/`` the scan chains,
the manifest and the spare report. ``doc/handoff/eco1/`` and the IR files in ``doc/handoff/``
are those of release 1.1 and release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``helmsman_chip.gds``
     - merged layout with pads, bond pads, SRAMs, seal ring and fill
   * - ``helmsman_chip.def``
     - routed and filled layout
   * - ``helmsman_chip.lef``
     - abstract of the die with its pad pins
   * - ``helmsman_chip_slow.lib``, ``helmsman_chip_typ.lib``, ``helmsman_chip_fast.lib``
     - timing models at the slow, typical and fast corners
   * - ``helmsman_chip.v``, ``helmsman_chip_pwr.v``
     - final netlist, flat, with pads and SRAM macros, without and with supply pins
   * - ``helmsman_chip_slow.spef``, ``helmsman_chip_typ.spef``, ``helmsman_chip_fast.spef``
     - parasitics at maximum, nominal and minimum RC
   * - ``helmsman_func.sdc``, ``helmsman_shift.sdc``, ``helmsman_bist.sdc``,
       ``helmsman_capture.sdc``
     - constraints of each mode, standing alone
   * - ``pads.txt``, ``keepout.txt``, ``scan_chains.txt``
     - pad list with bond-pad centres, keep-out, and scan chains for ATPG

Release 2.1
-----------

Release 2.1 keeps the outline, the pads and their order, the pins and their sides, the supplies and
the constraints of releases 1.1 and 2.0, so the package, the bonding and the board need no
change. The budgets at the pins, the clocks, the reset sequence, the self-test and the register
bring-up above apply as written. Every layer of the layout is new, so take all of release 2.1's
views and none of an earlier release's. The scan chains are stitched in a new order, so the ATPG
patterns must be generated again from ``doc/handoff/r2/scan_chains.txt``.

The keep-out grows from 355.32 um to 359.10 um on each side, so the square that the process
monitor and the trim fuses may take is 3.78 um wider and taller than in earlier releases.

The sample clock mux stands at the keep-out's northeast corner, as in release 2.0, and
``adc_clk`` reaches it over a trunk of its own. Take the ADC interface's timing from release
2.1's timing views.

Five repairs change what the host sees:

- Ring word 3, the carrier pseudorange, is right for a peer whose carrier frequency
  (``CARR_FREQ`` plus the loop's offset) is below zero. Earlier releases added the slot's sample
  count in whole cycles at each of its set-ups.
- With ``NODE.own_slot`` = 0 the whole burst goes out in the frame after an adjusted one. Earlier
  releases cut it short or sent none after a ``FRAME_ADJ`` write or a filter adjustment. The
  own slot 0 message still runs one frame late, so keep the own slot above 0 where the node
  takes part in two-way exchanges.
- A slot that starts while the previous slot's update or the next set-up runs, as after a PPS
  restart, is not tracked and leaves no ring entry.
- A ``RING_DATA3`` read after the writer has overwritten the snapshot's entry leaves the read
  pointer on the next entry, which is then read next. Earlier releases skipped it.
- Writing ``CTRL`` with ``enable`` and ``pps_align`` together, when the PPS edge comes in the
  start's sample, gives one restart and clears ``pps_align``. Earlier releases left the alignment
  pending and restarted again at the next PPS edge.
