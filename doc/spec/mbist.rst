Memory BIST
===========

The memory BIST controller (``u_mbist``) tests all eight SRAM macros at once, at the speed of ``clk_core``, through the
BIST port of each macro. It runs March C- on port A of every memory and then a read pass on port B of the two report
memories. While it runs it holds the core datapath in reset, so no unit requests a memory, and it leaves every memory
filled with zeros. The controller is reset by the core reset alone, so neither soft reset stops a run.

Starting a run
--------------

A run starts on a rising edge of the ``bist_mode`` pin, after its two-flop synchronizer in ``clk_core``, or on a write
of 1 to ``CTRL.bist_start``. ``BIST.running`` rises at the third or fourth rising edge of ``clk_core`` after the pin
rises, and in the first cycle after the strobe of a register write. A start while a run is in progress is ignored. A
pin held high through the release of ``rst_n`` starts a run once the core reset has been released.

Sequence
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Phase
     - Cycles
     - What happens
   * - Settle
     - 8
     - ``BIST.running`` is high and the datapath reset is asserted from the next cycle, so every unit drops its memory
       requests.
   * - Switch in
     - 8
     - Every macro is switched to its BIST ports. Each wrapper fences the switch (see below).
   * - March C-
     - 2,560
     - Elements 0 to 5 of the table below.
   * - Port B pass
     - 768
     - Elements 6 to 8 of the table below, on the report memories only.
   * - Drain
     - 8
     - The last read data are compared.
   * - Switch out
     - 8
     - Every macro is switched back to its functional ports.

``BIST.running`` is high for 3,360 cycles (24.5 us at 137 MHz). ``BIST.done`` rises in the cycle in which
``BIST.running`` falls, and the datapath reset is released one cycle later. ``BIST.done`` stays high until the next start, and the fail flags keep
their value until the next start, which clears them.

Test
----

Every element runs over the addresses 0 to 255, upward or downward as the table gives, with one memory operation per
cycle. The loop-state memories have 64 words and take no operation at the addresses from 64 to 255, so they see the same
elements over their own addresses. The ring memories hold 64-bit words and the report memories 32-bit words. "0" and
"1" are words of all zeros and all ones.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 46

   * - Element
     - Order
     - Operations at each address
     - Memories and port
   * - 0
     - up
     - write 0
     - all, port A
   * - 1
     - up
     - read 0, write 1
     - all, port A
   * - 2
     - up
     - read 1, write 0
     - all, port A
   * - 3
     - down
     - read 0, write 1
     - all, port A
   * - 4
     - down
     - read 1, write 0
     - all, port A
   * - 5
     - up
     - read 0
     - all, port A
   * - 6
     - up
     - write P(a)
     - report memories, port A
   * - 7
     - up
     - read P(a)
     - report memories, port B
   * - 8
     - up
     - write 0
     - report memories, port A

P(a) is the 32-bit word {a, ~a, a, ~a} of the 8-bit address a (bits 31:24 are a, bits 23:16 its complement, and so
on), so the port B pass checks the port's address decoder and both values of every data bit.

Each read is compared with the word expected there. A mismatch in any bit sets the fail flag of that memory. Flags 6 and
7 (report memories) also take the port B pass. The read data go straight from the macro into capture registers, which
are clocked only while ``BIST.running`` is high, and are compared in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Flag
     - Memory
     - Instance
   * - 0 to 3
     - Loop state, 64 x 64
     - ``u_loop_ram0`` to ``u_loop_ram3``
   * - 4, 5
     - Measurement ring, 256 x 64
     - ``u_ring_ram0``, ``u_ring_ram1``
   * - 6, 7
     - Reports, 256 x 32, two ports
     - ``u_report_ram0``, ``u_report_ram1``

Results
-------

The result is read in ``BIST`` (fail flags, done, running) and in ``STATUS`` (running, done, and the OR of the fail
flags). While the ``bist_mode`` pin is high, the status pins show the result instead of their function: ``sts_irq`` is
``BIST.done`` and ``sts_tx_en`` is the OR of the fail flags. A tester can therefore run the test with the pins alone:
raise ``bist_mode``, wait for ``sts_irq`` and read ``sts_tx_en``.

What a run loses
----------------

A run is destructive. Afterwards every memory holds zeros, so the loop state, the decoded reports and the measurement
ring are gone. The datapath reset clears the front end's core side, both FIFOs (``STATUS.time_lost`` is set and the slot
in progress is marked invalid), the correlator bank, the tracking update, the measurement unit and the clock filter. The
ring is empty and every peer restarts acquisition. The register file, the time base in ``clk_sample`` and
``sample_count`` are kept. While a run is in progress the register port still answers, but reads of the ring return
zero.

Port switch fence
-----------------

The macros forbid any access in the cycle before and the cycle after a change of their BIST enable. Each SRAM wrapper
registers the enable requested by the controller and forces the memory enables of both its ports (``A_MEN`` and
``A_BIST_MEN``, and likewise for port B) low at the rising edge before the change, at the edge where the macro first
sees the new enable and at the edge after it. The controller waits eight cycles after each switch before it accesses
the memory, and the datapath reset is asserted seven cycles before the switch in and released nine cycles after the
switch out, so no access falls into a fence. Assertions in the wrappers check that neither port requests an access during a fence
and that no functional access is requested while the BIST port owns a memory.

A reset by ``rst_n`` during a run stops it at once and leaves the memories with part of the test pattern.
