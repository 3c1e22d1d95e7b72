Sample front end
================

The sample front end (``u_frontend``) captures the ADC samples, tags each one with its place in
the TDMA frame, and carries it from ``clk_sample`` to ``clk_core`` through the receive FIFO. In the
core it removes the peer's carrier and hands the sample to the correlator bank, the tracking
update, the measurement unit and the clock filter. The sample side is reset by ``rst_sample_n``.
The core side of the sample stream is reset by ``rst_datapath_n``, and the time requests and
status toward the register port by ``rst_core_n``.

Ports
-----

A pulse is high for exactly one cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 26 6 12 56

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rst_sample_n``
     - in
     - sample
     - Sample path reset, asynchronous assertion, release synchronized to ``clk_sample``.
   * - ``adc_data[5:0]``
     - in
     - sample
     - ADC word, two's complement. I at rising edges, Q at falling edges.
   * - ``pps_in``
     - in
     - none
     - PPS pin, synchronized inside.
   * - ``tb_valid``, ``tb_slot[6:0]``, ``tb_index[13:0]``
     - out
     - sample
     - Position of the sample held in the capture registers (see `Time base`_). ``tb_valid`` is
       high while the time base runs.
   * - ``rst_core_n``
     - in
     - core
     - Core reset from ``rst_n``. Resets the time requests, the PPS register and the lost-time
       logic.
   * - ``rst_datapath_n``
     - in
     - core
     - Core datapath reset. Resets the core side of the sample stream.
   * - ``scan_en``
     - in
     - none
     - Test enable of the FIFO clock gates.
   * - ``test_mode``, ``soft_rst_sample``
     - in
     - none
     - Not used by the unit (see its reset rules below).
   * - ``cfg_enable``
     - in
     - core
     - ``CTRL.enable``. Synchronized into ``clk_sample``.
   * - ``cfg_slot_len[13:0]``, ``cfg_int_len[13:0]``, ``cfg_frame_slots[6:0]``
     - in
     - core
     - ``SLOT.slot_len``, ``SLOT.int_len``, ``FRAME.frame_slots``. Taken by the sample side when
       the time base starts. ``cfg_frame_slots`` = 0 stands for 128 slots.
   * - ``cfg_pps_align``
     - in
     - core
     - ``CTRL.pps_align``, a level that the register port clears on ``pps_align_done``.
   * - ``pps_align_done``
     - out
     - core
     - Pulse when the time base has restarted at a PPS edge.
   * - ``frame_adj_req``, ``frame_adj[7:0]``
     - in
     - core
     - Pulse on a write of ``FRAME_ADJ``, with the signed adjustment in samples.
   * - ``frame_adj_pending``
     - out
     - core
     - ``STATUS.frame_adj_pending``.
   * - ``carr_init_phase[31:0]``, ``carr_freq[31:0]``
     - in
     - core
     - Carrier phase (2^-32 cycle) and frequency (2^-32 cycle a sample) of the peer of the next
       slot, read at the slot's first sample.
   * - ``carr_steer[31:0]``
     - in
     - core
     - Carrier steering step, 2^-32 cycle a sample, two's complement.
   * - ``carr_end_phase[31:0]``
     - out
     - core
     - Carrier phase after the slot's last integrated sample.
   * - ``smp_valid``
     - out
     - core
     - Pulse for each sample of the stream.
   * - ``smp_i[7:0]``, ``smp_q[7:0]``
     - out
     - core
     - Wiped-off sample, two's complement. Held between samples.
   * - ``smp_slot[6:0]``, ``smp_index[13:0]``
     - out
     - core
     - Slot and index of the sample. Held between samples.
   * - ``smp_first``, ``smp_mid``, ``smp_last_int``, ``smp_integrate``, ``smp_invalid``
     - out
     - core
     - Sample flags, high only together with ``smp_valid``.
   * - ``smp_lead_wrap``, ``smp_lead_index[2:0]``
     - out
     - core
     - Transmit lead of the sample (see `Time base`_). Held between samples.
   * - ``cur_frame[15:0]``, ``slot_count[47:0]``
     - out
     - core
     - Frame index of the current slot and the ``sample_count`` of its first sample.
   * - ``pps_count[47:0]``, ``pps_event``
     - out
     - core
     - Last PPS time stamp, and a pulse in the cycle that it changes.
   * - ``time_lost``
     - out
     - core
     - Pulse when a FIFO unit reset has lost samples. It sets ``STATUS.time_lost``.

Capture
-------

The ADC word is captured twice a period. A rising-edge flip-flop on the inverted ``adc_clk``
takes Q at each falling edge, because the kit's scan flip-flops are rising-edge only. At rising
edge n the capture registers take I from ``adc_data`` and Q from that falling-edge register.
Sample n is therefore the I captured at rising edge n with the Q captured at the falling edge
before it. The capture registers hold sample n until rising edge n + 1, and every position,
count and flag below belongs to the sample in the capture registers.

Time base
---------

The time base counts samples in ``clk_sample``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Counter
     - Width
     - Definition
   * - ``sample_count``
     - 48
     - Number of the sample. The first sample captured after ``rst_sample_n`` is released is 0,
       and every later sample adds 1, whether or not the time base runs. It is never adjusted.
   * - index
     - 14
     - 0 to L - 1 within the slot, where L is ``slot_len`` or, for an adjusted slot,
       ``slot_len`` + ``FRAME_ADJ``.
   * - slot
     - 7
     - 0 to ``frame_slots`` - 1 within the frame.
   * - frame
     - 16
     - Frame index, 0 to 61,439, then 0 again.

``cfg_enable`` passes through a two-flop synchronizer. If it rises at least one setup time
before rising edge e of ``adc_clk``, the sample captured at edge e + 2 is frame 0, slot 0,
index 0 (edge e + 3 when the synchronizer resolves late). The start also waits until the write
side of the receive FIFO is ready, so that the first sample of the first frame is always
received. The sample side copies
``cfg_slot_len``, ``cfg_int_len`` and ``cfg_frame_slots`` at that edge. You must change them only
while ``cfg_enable`` is 0, because the copy is not synchronized. When the synchronized enable is
0 the time base stops, its counters return to zero, ``tb_valid`` is low and no sample enters the
FIFO.

The time base restarts at frame 0, slot 0, index 0 whenever it is enabled and when a PPS
alignment takes effect. A restart ends the slot in progress at once, so that slot has no last
integrated sample.

Each sample carries four flags.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Set when
   * - first
     - index = 0
   * - integrate
     - index < ``int_len``
   * - mid
     - index = ``int_len``/2 - 1
   * - last_int
     - index = ``int_len`` - 1

``int_len`` must be even, at least 2 and at most ``slot_len`` - 64.

Each sample also carries the place of the transmit lead, the position ``TX_LEAD`` = 8 samples
later, for the clock filter's transmit path. Let L be the length of the sample's slot, adjusted
where the slot is adjusted (see `Frame adjustment`_). ``lead_wrap`` is set when index + 8 ≥ L,
and ``lead_index`` is then index + 8 - L, the lead's index in the next slot (0 to 7). Because the
time base sets both from the length that it counts, the lead follows every adjusted slot. A
restart is not known ahead, so the lead of the samples before a restart still counts on the slot
that the restart ends.

Frame adjustment
----------------

``frame_adj_req`` stores ``frame_adj`` and raises ``frame_adj_pending``. A request while
``frame_adj_pending`` is 1 is ignored. The request reaches the sample side through a four-phase
handshake, which arms the adjustment. The next frame that starts after it is armed, by counting
or by a restart, is the adjusted frame. Its last slot is ``slot_len`` + ``FRAME_ADJ`` samples long,
and all its other slots keep ``slot_len``. ``frame_adj_pending`` returns to 0 within 200 ns after
the last sample of the adjusted slot. ``sample_count`` is not adjusted.

The core drives ``frame_adj_req`` and ``frame_adj`` from two sources: ``FRAME_ADJ`` writes of the
register port and one-sample requests of the clock filter. When both come in the same cycle the
register write is passed on and the filter's request is refused. The filter sees whether the front
end took its request, and it asks only early in slot 1 of a frame, so its adjustment always falls
on the next frame.

The register port decodes a write one cycle before its strobe. A filter request in the decode
cycle would make ``frame_adj_pending`` high before the write's strobe comes, so the core gates the
filter's request with the register port's ``frame_adj_write`` before it is used. The gated request drives both the request to the
front end and the filter's ``filter_adj_taken``, so the two always agree on whether the filter's
step was taken. A request cut in this way is not held, and the filter decides again at its next
frame. A write whose strobe meets ``frame_adj_pending`` is refused, and the refusal is recorded in
``STATUS.frame_adj_dropped``. The outcome for each cycle of the
filter's request near a write is given in the *Interface* document, section Where requests meet.

You must keep ``slot_len`` + ``FRAME_ADJ`` - ``int_len`` at 64 or more and ``slot_len`` +
``FRAME_ADJ`` at 16,384 or less. A restart inside the adjusted frame moves the adjustment to the
restarted frame. A sample path reset clears the armed adjustment, and because the request is
still pending the sample side arms it again after the reset.

PPS time stamp and alignment
----------------------------

``pps_in`` passes through a two-flop synchronizer in ``clk_sample``. If ``pps_in`` rises at least
one setup time before rising edge k, the rise is detected at edge k + 2 (k + 3 when the
synchronizer resolves late). The PPS stamp is the ``sample_count`` of the sample captured at the
detecting edge. The stamp crosses to the core by a four-phase handshake. ``pps_count`` takes it
and ``pps_event`` pulses in the same core cycle, two to four core cycles after the detecting edge.
Of two rises detected less than ten sample periods apart, the second may or may not be stamped.
``pps_in`` must stay high and low for at least two sample periods each.

While ``cfg_pps_align`` is 1 and the time base runs, the next detected PPS rise restarts it. The
sample captured at the detecting edge, the one whose count is stamped, is frame 0, slot 0,
index 0. ``pps_align_done`` pulses two to four core cycles later, and the register port then
clears ``cfg_pps_align``. If the time base does not run, the request waits. A PPS rise detected
at the edge at which the enable starts the time base also counts as the alignment, so that start
is its restart and ``pps_align_done`` follows in the same way. Clearing ``cfg_pps_align`` before
a PPS rise withdraws the request.

Receive FIFO
------------

Every sample of a running time base is written to the receive FIFO at the rising edge after its
capture. An entry is 41 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 40
     - lead_wrap
   * - 39:37
     - lead_index
   * - 36:31
     - I, two's complement
   * - 30:25
     - Q, two's complement
   * - 24:18
     - slot
   * - 17:4
     - index
   * - 3
     - first
   * - 2
     - mid
   * - 1
     - last_int
   * - 0
     - integrate

Samples that arrive while the write side is in a unit reset are not written. Once the write side
is ready the FIFO never fills, because the read side leaves the unit reset at most a few
``clk_core`` cycles after the write side, and the core pops faster than the ADC writes. An
assertion checks that no sample reaches a ready write side while the FIFO is full. It takes the
ready flag sampled at the same edge as the full flag, because ``wr_full`` is 1 at every edge
before ``wr_ready`` rises.

The frame index and ``sample_count`` of each slot's first sample are held in the sample domain
from the write of that first sample until the next slot's first sample. The core copies them
when the first sample reaches the output stage. They are stable then, because the core reads
the first sample within 16 samples of its write and a slot has at least 256.

Asynchronous FIFO
-----------------

The receive FIFO and the transmit FIFO of the clock filter are instances of ``async_fifo``.
Each holds 2^``DEPTH_BITS`` entries with Gray-coded pointers, a two-flop synchronizer on each
pointer bit, and one clock gate an entry. The read data of a non-empty FIFO is the oldest entry
(first-word fall-through).

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Test enable of the entry clock gates.
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - Write clock and write side reset.
   * - ``wr_en``, ``wr_data[WIDTH-1:0]``
     - in
     - Write request and data. The entry is written at the rising edge when ``wr_full`` is 0.
   * - ``wr_full``
     - out
     - No entry can be written, because the FIFO is full or the write side is not ready.
   * - ``wr_ready``
     - out
     - The write side is out of the unit reset.
   * - ``wr_reset_seen``
     - out
     - Pulse in the first cycle of ``wr_ready`` after a unit reset.
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - Read clock and read side reset.
   * - ``rd_en``
     - in
     - Read request. The oldest entry is removed at the rising edge when ``rd_empty`` is 0.
   * - ``rd_data[WIDTH-1:0]``
     - out
     - Oldest entry, valid while ``rd_empty`` is 0.
   * - ``rd_empty``
     - out
     - No entry can be read, because the FIFO is empty or the read side is not ready.
   * - ``rd_ready``, ``rd_reset_seen``
     - out
     - As ``wr_ready`` and ``wr_reset_seen``, for the read side.

The FIFO is reset as a unit. A reset of either side clears that side at once and raises its
request to the other side. The other side sees the request through a synchronizer, clears its
own pointer and acknowledges. When the requesting side has seen the acknowledge and its own
reset is released, it drops the request, the other side drops the acknowledge and leaves the
unit reset, and the requesting side leaves it last. A side holds its pointer at zero and accepts
no transfer while it is in the unit reset, so both pointers are zero together before either side
moves again. Each side runs its own request, so resets of both sides at once, or of one side
during the other's handshake, complete as well. Both sides are ready at most 10 cycles of each
clock after the later of the two reset releases. A reset pulse of any length starts a unit
reset, and no flip-flop of the FIFO drives a reset, so ``test_mode`` needs no special handling.

Because a side learns of the other side's reset through a synchronizer, the read side can still
read entries for up to three read clock cycles after the write side enters reset. Those entries
were written before the reset, and the receive path marks them invalid (see `Lost samples`_).

Core side of the stream
-----------------------

The core pops the receive FIFO whenever it holds an entry, but never in two consecutive cycles.
The look-ahead phase accumulators below need the free cycle, and at 40 MS/s against 137 MHz the
entries come at least three cycles apart. An entry popped in cycle c appears on ``smp_*`` in cycle
c + 3.

The carrier NCO has a 32-bit phase in units of 2^-32 cycle. At a slot's first sample it takes
``carr_init_phase`` as the sample's phase and loads ``carr_freq``. Every later sample adds the
slot's frequency and a steering step, so the phase of the sample with index j is

   phase(j) = ``carr_init_phase`` + j x ``carr_freq`` + s(1) + ... + s(j)  (modulo 2^32),

where s(m) is ``carr_steer`` in the cycle before the pop of the sample with index m. The next
phase is summed in the cycle after each sample, so the three-input 32-bit sum has a cycle of its
own. ``carr_init_phase`` and ``carr_freq`` are read in the cycle after the first sample is popped,
two cycles before ``smp_first`` is high.

The sector k = phase[31:29] selects a cosine and a sine for the angle (k + 0.5) x 45 degrees.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wipe-off gives ``smp_i`` = I x cos + Q x sin and ``smp_q`` = Q x cos - I x sin, exactly. The
results lie within -96 to 96, so neither rounding nor saturation occurs. The products are
registered in the first stage and the sums in the second, which is the output register.

``smp_first``, ``smp_mid``, ``smp_last_int`` and ``smp_integrate`` repeat the flags of the FIFO
entry. In the cycle that ``smp_first`` is high, ``cur_frame`` and ``slot_count`` already hold the
slot's frame index and the ``sample_count`` of its first sample, and they hold them until the
next ``smp_first``. At the end of the cycle in which ``smp_last_int`` is high, ``carr_end_phase``
takes phase(``int_len`` - 1) + ``carr_freq`` + s, with s the steering step that the next sample
would use. It holds that value until the next slot's last integrated sample.

Lost samples
------------

The core side keeps an interrupted flag. It is set by ``rst_datapath_n`` and in every cycle in
which the FIFO read side is not ready, and it is cleared when an entry with the first flag is
popped. ``smp_invalid`` is 1 for a sample whose entry was popped while the flag was set, unless
the entry is a first sample, and for any sample that reaches the output stage while the flag is
set. A slot that contains one invalid sample is therefore reported invalid at its last
integrated sample, and the samples that the read side took during the synchronizer delay are
covered.

``time_lost`` pulses in the cycle after ``rd_reset_seen`` of the receive FIFO, except for the first
unit reset after ``rst_core_n``. A chip reset therefore leaves ``STATUS.time_lost`` at 0, and every
later soft reset, BIST run or reset of one domain sets it.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Core cycles
   * - Capture edge of sample n to its FIFO write
     - one sample period (3.4)
   * - FIFO write to pop (pointer synchronizer)
     - 1 to 3
   * - Pop to ``smp_valid``
     - 3
   * - Capture edge to ``smp_valid``
     - at most 10

The correlator bank adds two cycles (see the correlator bank section), so the shadow registers
hold a slot's result at most 12 core cycles after the capture edge of its last integrated sample.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_sample_n`` alone
     - Clears the capture registers, the time base, the sample-side copies of the slot sizes, an
       armed frame adjustment and the PPS handshake, and starts a FIFO unit reset.
       ``sample_count`` is 0 for the first sample after the release. If ``cfg_enable`` is 1 the
       time base starts again at frame 0, with freshly copied slot sizes, as soon as the FIFO
       write side is ready, at most 13 sample periods after the release. The core marks the interrupted slot invalid and pulses ``time_lost``.
   * - ``rst_datapath_n`` alone
     - Clears the core pipeline, the carrier NCO, ``cur_frame``, ``slot_count`` and
       ``carr_end_phase``, and starts a FIFO unit reset. The time base keeps running, and samples
       captured until the write side is ready again are dropped. Samples up to the next first
       sample are marked invalid, and ``time_lost`` pulses.
   * - ``rst_core_n``
     - Is asserted with both others by ``rst_n``. Clears ``pps_count``, the frame adjustment
       request and the alignment handshake, and suppresses ``time_lost`` for the unit reset that
       follows.

``test_mode`` and ``soft_rst_sample`` are not used. The soft sample reset reaches the unit on
``rst_sample_n``, and the unit needs no ``test_mode`` path because none of its flip-flops drives a
reset.

When requests meet
------------------

Enable and a PPS alignment in the same sample give one restart, which completes the alignment.
A PPS rise stamps and aligns at
once, and the alignment happens even when the stamp handshake is still busy. A frame adjustment
and a restart interact as stated under `Frame adjustment`_. A reset of both FIFO sides gives one
unit reset and at most one ``time_lost`` pulse.
