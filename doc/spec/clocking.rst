Clocks, resets and test mode
============================

The chip top (``helmsman_chip``) holds the pads, two clock multiplexers, the core reset synchronizer, the synchronizer
of the ``bist_mode`` pin and the core (``u_core``). The core makes the sample-path and datapath resets. This section
gives the clocks, the resets, every synchronizer and what ``test_mode`` changes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Clock
     - Source
     - Period
     - In ``test_mode``
   * - ``clk_core``
     - Pad ``clk_core``
     - 7.299 ns
     - Unchanged (40 ns while scan shifts)
   * - ``clk_sample``
     - Pad ``adc_clk`` through ``u_sample_clock_mux``
     - 25 ns
     - ``clk_core``
   * - ``clk_spi``
     - Pad ``spi_sclk`` through ``u_spi_clock_mux``
     - 50 ns minimum
     - ``clk_core``
   * - ``clk_dac``
     - ``clk_sample`` forwarded to the ``dac_clk`` pad
     - 25 ns
     - ``clk_core``

The three sources are asynchronous to each other. Each clock multiplexer is one kit cell (``sg13g2_mux2_2``, instance
``u_cell`` inside the ``clock_mux`` wrapper) selected by ``test_mode``, so that constraints can name its output.
``test_mode`` is a static strap: set it before any clock starts and never change it while a clock runs, because the
multiplexers are not glitch-free.

Clock gates are instances of the ``clock_gate`` wrapper around the kit's latch-based gate ``sg13g2_slgcp_1``. The
enable is taken while the clock is low, and the test enable, tied to ``scan_en`` in every unit, opens the gate while
the scan chains shift.

Resets
------

Every flip-flop has an asynchronous active-low reset. ``rst_n`` asserts every reset at once; the releases are
synchronous to the domain that each reset serves.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Made from
     - Release and use
   * - ``rst_core_n``
     - ``rst_n``, through ``u_core_reset_sync`` on ``clk_core``
     - At the second rising edge of ``clk_core`` after ``rst_n`` rises. Register file, BIST controller, SRAM wrappers,
       ``bist_mode`` synchronizer and the control of the front end's core side.
   * - ``rst_sample_n``
     - ``rst_n`` and ``CTRL.rst_sample``, through ``u_core.u_sample_reset_sync`` on ``clk_sample``
     - At the second rising edge of ``clk_sample`` after both are released. Time base, ADC capture, PPS stamp and the
       DAC side of the transmit path.
   * - ``rst_datapath_n``
     - ``rst_core_n``, ``CTRL.rst_datapath`` and ``BIST.running``, through one flip-flop on ``clk_core``
     - Asserted with ``rst_core_n``, or at the first rising edge of ``clk_core`` after the register bit or
       ``BIST.running`` rises. Released at the first rising edge after all three are released. Core side of the front
       end, correlator bank, tracking update, measurement unit and clock filter.
   * - SPI transfer reset
     - ``rst_n`` low or ``spi_cs_n`` high
     - At the falling edge of ``spi_cs_n``. Shift logic of the register port.
   * - SPI word reset
     - ``rst_n``
     - With ``rst_n``. The words handed to the core and their toggles.

The two FIFOs between ``clk_sample`` and ``clk_core`` see both ``rst_sample_n`` and ``rst_datapath_n`` and are reset
as a unit, as the front end section describes. The SRAM wrappers and the BIST controller stay on ``rst_core_n``,
because the datapath reset is held for the whole of a BIST run.

Synchronizers
-------------

Every signal that enters a clock domain asynchronously passes two flip-flops of the ``sync_cell`` wrapper, or a
reset synchronizer built from one.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Into
     - Instance
   * - Release of ``rst_n``
     - ``clk_core``
     - ``u_core_reset_sync.u_sync``
   * - Release of ``rst_n`` and ``CTRL.rst_sample``
     - ``clk_sample``
     - ``u_core.u_sample_reset_sync.u_sync``
   * - ``bist_mode`` pin
     - ``clk_core``
     - ``u_bist_mode_sync``
   * - SPI write and read toggles
     - ``clk_core``
     - ``u_core.u_spi.u_registers.u_write_sync``, ``u_read_sync``
   * - ``pps_in``, FIFO pointers and FIFO reset handshakes
     - both
     - In the front end and the FIFOs

Two crossings carry data without a synchronizer, because a protocol keeps the data still while they are taken. The
address and data of an SPI word are loaded at clock 7 or clock 39 of a transfer, in the same edge as the toggle, and
change at the earliest 40 SPI clocks later, while the core takes them at the rising edge after the toggle leaves its
synchronizer. The read data travel from ``clk_core`` to ``clk_spi``: they are ready at least 300 ns before clock 15 takes
them. Both crossings are bounded to one core period in the constraints.

``test_mode`` and ``scan_en`` are not synchronized. ``test_mode`` is static, and ``scan_en`` changes only between scan
shift and capture, under the tester's control.

Test mode
---------

With ``test_mode`` = 1, every reset comes straight from the ``rst_n`` pad so that scan can shift through the reset
synchronizers and the soft-reset flip-flops without clearing a domain: ``rst_core_n``, ``rst_sample_n`` and
``rst_datapath_n`` all equal ``rst_n``, and ``spi_cs_n`` resets nothing. ``clk_sample`` and ``clk_spi`` carry
``clk_core``, so the four scan chains shift on one clock. ``scan_out`` is low in the RTL and is driven by the last flop
of each chain once the chains are stitched after placement, and ``scan_in`` is read only by the stitched chains.

Pads
----

Every signal passes its own pad: ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA`` for outputs. The pad
instance of a port is ``u_pad_`` followed by the port name and, for a bus, the bit number (``u_pad_adc_data0``,
``u_pad_dac_data9``, ``u_pad_scan_out3``). The supply pads are ``u_pad_vdd_west0``, ``u_pad_vdd_west1``,
``u_pad_vdd_east``, ``u_pad_vdd_north``, ``u_pad_vdd_south``, the same for ``vss``, and ``u_pad_iovdd_west``,
``u_pad_iovdd_east``, ``u_pad_iovdd_north``, ``u_pad_iovdd_south``, the same for ``iovss``. They carry the keep
attribute, because no signal reaches them. The supply pins of every pad are left unconnected in the RTL: the pad ring
joins them by abutment, and the layout connects the core supply to the VDD and VSS pads.
