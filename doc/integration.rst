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

The chip is routed, filled and merged, and is not signed off. Release 1.1, the one to integrate,
is release 1.0's layout with a metal-only ECO that fixes a lost ``FRAME_ADJ`` write and flags a
refused one. Pads, cells, their places and every layer outside Metal1 to Metal5 and their vias are
release 1.0's, so the floorplan, keep-out, supplies and pad order below hold for both releases.
The closing run of the sign-off command (R19) passes every check of both releases but the
electrical check's slew on the output bond pads, which stands in ``signoff/pending`` as a fault of
the command, and the README lists what is open. The RTL is frozen, and the die size and keep-out
are derived from its placed design. At the peak workload the chip draws 39.0 mW at the typical
corner, and the static drop is 0.22% on ``VDD`` and 0.19% on ``VSS`` (R16, R17).

Release 2.0 lays out release 1.1's function again to take back power and area. It keeps the
footprint, pads and pins described here, and section Release 2.0 below gives what changes for you.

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
``STATUS.frame_adj_pending`` has cleared. With release 1.1, read ``STATUS`` after each write: if
bit 11 ``frame_adj_dropped`` is set, the write was refused, so clear the bit and write the
adjustment again once ``frame_adj_pending`` is 0.

Keep-out
--------

A square of 359.10 um at the core's southwest corner, one fifth of the core side rounded up to
whole rows, is kept free for the process monitor and the trim fuses, which are placed at assembly.
In die coordinates it spans 362.88 to 721.98 um in x and in y. The design places no cell and draws no Metal1 to Metal5 shape there, signal or supply, and
no Activ or GatPoly fill. Fourteen TopMetal1 straps (4 um, vertical) and twelve TopMetal2 straps
(6 um, horizontal) of the core grid pass over it, alternately ``VDD`` and ``VSS``. The design
makes no connection into the keep-out. The ``clk_core`` pad is the westmost pad on the south
side, beside the keep-out. ``keepout.txt`` among the hand-off views lists the straps and the
layers found inside the square in the merged GDS.

Hand-off views
--------------

``make handoff`` writes the views of release 1.0's final layout to ``build/handoff/``, with a
manifest of their sizes and checksums, and ``make eco-handoff`` writes release 1.1's to
``build/handoff_eco1/`` with a manifest of its own. The *Hand-off Views* notes tell how each view
is written, and ``doc/handoff/`` keeps the small ones of release 1.0: the pad list, the keep-out,
the scan chains, the manifest, and the IR drop and spare reports. ``doc/handoff/eco1/`` keeps
release 1.1's chain list, manifest, IR drop and spare reports, and the list of the spare cells that
the ECO uses. Release 1.1's views are written in the same way from the
ECO layout.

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

Release 2.0
-----------

Release 2.0 is release 1.1's RTL laid out again on the same die. The outline, the pads and their
order, the pins and their sides, the supplies, the keep-out and the constraints are unchanged, so
the package, the bonding and the board need no change. The budgets at the pins, the clocks, the
reset sequence, the self-test and the register bring-up above apply as written.

Every layer of the layout is new, so take all of release 2.0's views and none of release 1.1's.
``make r2-handoff`` writes them to ``build/handoff_r2/``: the GDS, the netlists, the SPEF, the
constraints, the abstract and the timing models. At the workload release 2.0 draws 37.90 mW at
the typical corner (R29), less than release 1.1's 39.05 mW, and its static drop is 0.24% on
``VDD`` (R30). It is not signed off, and the README lists what is open. The scan chains are stitched in a new order, so the ATPG patterns must be generated again
from ``doc/handoff/r2/scan_chains.txt``. The pad list and ``keepout.txt`` stay those in
``doc/handoff/``.

In release 1.1 the sample clock mux stands beside the ``adc_clk`` pad. In release 2.0 it stands at
the keep-out's northeast corner, and ``adc_clk`` reaches it over a trunk of its own. This changes
the insertion delay of ``adc_clk`` inside the chip, and with it the setup and hold that the chip
needs at ``adc_data``, so you must take the ADC interface's timing from release 2.0's timing
views. ``dac_clk`` still shares the sample trunk with the DAC data up to the DAC pads.
