Clock filter and transmit path
==============================

The clock filter (``u_filter``) estimates the offset and drift of the node's clock against its
peers from the two-way differences of the measurement unit, and turns the estimates into
steering words for the code and carrier NCOs. The same unit makes the node's own transmit
signal: it holds the transmit message, runs the transmit code and carrier NCOs a fixed lead
ahead of the time base, passes the samples through a FIFO to the sample clock and launches them
at the DAC pads at double data rate. The filter and the sample generator run on ``clk_core``
and are reset by the core datapath reset. The DAC side runs on ``clk_sample`` and is reset by
the sample-path reset.

Ports
-----

A pulse is high for exactly one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rst_n``
     - in
     - core
     - Core datapath reset.
   * - ``scan_en``
     - in
     - core
     - Test enable of the clock gates.
   * - ``cfg_tx_enable``, ``cfg_filter_enable``
     - in
     - core
     - ``CTRL.tx_enable`` and ``CTRL.filter_enable``.
   * - ``cfg_own_slot[6:0]``, ``cfg_own_code[5:0]``
     - in
     - core
     - ``NODE.own_slot`` and ``NODE.own_code``.
   * - ``cfg_slot_len``, ``cfg_int_len``, ``cfg_frame_slots``
     - in
     - core
     - Slot sizes as for the time base. ``cfg_frame_slots`` = 0 stands for 128 slots.
   * - ``cfg_code_freq[31:0]``, ``cfg_carr_freq[31:0]``
     - in
     - core
     - ``CODE_FREQ`` and ``CARR_FREQ``, the transmit code and carrier advance in 2^-32 chip
       and 2^-32 cycle a sample.
   * - ``cfg_filter_q``, ``cfg_filter_r``, ``cfg_steer_ctrl`` (32 bits each)
     - in
     - core
     - ``FILTER_Q``, ``FILTER_R``, ``STEER_CTRL``.
   * - ``smp_valid``, ``smp_slot``, ``smp_index``, ``smp_first``, ``smp_last_int``,
       ``smp_lead_wrap``, ``smp_lead_index``
     - in
     - core
     - Sample stream of the front end, one entry a received sample, in time base order, at most
       one entry every other cycle.
   * - ``cur_frame[15:0]``
     - in
     - core
     - Frame index of the current sample.
   * - ``diff_valid``, ``diff_value[31:0]``
     - in
     - core
     - Two-way difference, signed 16.16 chips, from the measurement unit.
   * - ``msg_load``, ``msg_data[63:0]``
     - in
     - core
     - Next transmit message data from the measurement unit.
   * - ``code_steer[31:0]``, ``carr_steer[31:0]``
     - out
     - core
     - Steering output register, read as ``STEER_CODE`` and ``STEER_CARR``, and sent to the
       receive NCOs.
   * - ``offset_est[31:0]``, ``drift_est[31:0]``
     - out
     - core
     - Estimates, read as ``OFFSET`` and ``DRIFT``.
   * - ``tx_underrun``
     - out
     - core
     - Pulse when a transmit sample was lost. Sets ``STATUS.tx_underrun``.
   * - ``steer_offset[17:0]``
     - out
     - core
     - Accumulated code steering ⌊*S* / 2^16⌋, signed, 2^-16 chip, to the tracking update.
   * - ``filter_adj_req``, ``filter_adj[7:0]``
     - out
     - core
     - Pulse requesting a frame adjustment of ``filter_adj`` (-1 or +1 sample).
   * - ``filter_adj_taken``
     - in
     - core
     - The front end took the request in the cycle of ``filter_adj_req``.
   * - ``tx_bit_index[6:0]``, ``tx_msg_pending``
     - out
     - core
     - ``TX_CTRL`` bits 6:0 and bit 8.
   * - ``clk_sample``, ``rst_sample_n``
     - in
     - sample
     - Sample clock and sample-path reset.
   * - ``tb_valid``, ``tb_slot``, ``tb_index``
     - in
     - sample
     - Position of the sample in the front end's capture registers.
   * - ``dac_data[9:0]``
     - out
     - sample
     - DAC word, Q while ``clk_sample`` is high and I while it is low.
   * - ``tx_active``
     - out
     - sample
     - Burst flag aligned with ``dac_data``, drives ``sts_tx_en``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - ``FILTER_Q``
     - 15:0
     - *q0*, process noise of the offset, unsigned, 2^-24 chip² a frame.
   * -
     - 31:16
     - *q1*, process noise of the drift, unsigned, 2^-36 (chip/frame)² a frame.
   * - ``FILTER_R``
     - 31:0
     - *R*, measurement noise, unsigned, 2^-24 chip². The value 0 is taken as 1.
   * - ``STEER_CTRL``
     - 23:0
     - *ratio*, carrier cycles a chip, unsigned 12.12.
   * -
     - 28:24
     - *spread*, the offset is corrected by 2^-spread of itself a frame.
   * -
     - 31:29
     - Not used, read back as written.
   * - ``OFFSET``
     - 31:0
     - Offset estimate, signed 16.16 chips (``x0`` bits 39:8).
   * - ``DRIFT``
     - 31:0
     - Drift estimate, signed 8.24 chips a frame (``x1``).
   * - ``STEER_CODE``
     - 31:0
     - Code steering step, signed, 2^-32 chip a sample, zero while held (see `Hold`_).
   * - ``STEER_CARR``
     - 31:0
     - Carrier steering step, 2^-32 cycle a sample, modulo 2^32.
   * - ``TX_CTRL``
     - 6:0
     - Message bit number *b* taken at the last own slot start.
   * -
     - 8
     - A message waits in the next buffer.

Clock filter
------------

State
~~~~~

The offset is how late the node's clock runs against its peers, in chips. The drift is the
growth of the offset over one frame. The filter keeps these registers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 52

   * - Name
     - Format
     - Unit
     - Value after reset
   * - ``x0``
     - signed 40
     - 2^-24 chip
     - 0
   * - ``x1``
     - signed 32
     - 2^-24 chip/frame
     - 0
   * - ``P00``
     - unsigned 32
     - 2^-24 chip²
     - 2^32 - 1
   * - ``P01``
     - signed 32
     - 2^-30 chip²/frame
     - 0
   * - ``P11``
     - unsigned 32
     - 2^-36 (chip/frame)²
     - 2^32 - 1

In the equations below every quantity is an integer in the unit of the table. *S40*, *S32*
saturate to the signed 40-bit and 32-bit range, *U32* clamps to 0 to 2^32 - 1, and ⌊a / 2^n⌋
is an arithmetic shift right (floor). Products are exact before the shift.

Prediction
~~~~~~~~~~

A prediction runs once a frame, at each frame boundary: the first cycle in which ``cur_frame``
differs from its value in the cycle before (any change, a jump included). *A* is the sum of the
``code_steer`` output register, signed, over every cycle with ``smp_valid`` = 1 from the previous
boundary cycle (included) to this one (excluded). After a datapath reset the first boundary is
the first cycle in which ``cur_frame`` is not 0.

.. math::

   x_0 &\leftarrow S40(S40(x_0 + x_1) - \lfloor A / 2^8 \rfloor) \\
   P_{00} &\leftarrow U32(P_{00} + \lfloor P_{01} / 2^5 \rfloor + \lfloor P_{11} / 2^{12} \rfloor + q_0) \\
   P_{01} &\leftarrow S32(P_{01} + \lfloor P_{11} / 2^6 \rfloor) \\
   P_{11} &\leftarrow U32(P_{11} + q_1)

The right-hand sides use the values before the prediction.

Update
~~~~~~

An update runs for each ``diff_valid``. The measured offset is *y* = -diff / 2, so the residual is

.. math::

   r &= S32(-128 \cdot \mathit{diff} - x_0) \\
   S &= P_{00} + R \\
   K_0 &= \lfloor P_{00} \cdot 2^{20} / S \rfloor \\
   K_1 &= \min(\lfloor |P_{01}| \cdot 2^{14} / S \rfloor, 2^{20} - 1), \quad \sigma = \mathrm{sign}(P_{01})

*K0* is in 2^-20, and *K1* in 2^-20 a frame with the sign σ (+1 for *P01* ≥ 0). Then, in this
order,

.. math::

   x_0 &\leftarrow S40(x_0 + \lfloor K_0 r / 2^{20} \rfloor) \\
   x_1 &\leftarrow S32(x_1 + \sigma \lfloor K_1 r / 2^{20} \rfloor) \\
   P_{11} &\leftarrow U32(P_{11} - \sigma \lfloor K_1 P_{01} / 2^{14} \rfloor) \\
   P_{00} &\leftarrow U32(P_{00} - \lfloor K_0 P_{00} / 2^{20} \rfloor) \\
   P_{01} &\leftarrow S32(P_{01} - \lfloor K_0 P_{01} / 2^{20} \rfloor)

where every *P* on the right is the value before the update.

Steering words
~~~~~~~~~~~~~~

After each prediction and each update the filter computes the steering words from the new
state. *N* = ``slot_len`` × ``frame_slots`` is the nominal number of samples a frame (a frame
adjust is not counted).

.. math::

   u &= \lfloor x_0 / 2^{\mathit{spread}} \rfloor + x_1 \\
   m &= \min(\lfloor |u| \cdot 2^8 / N \rfloor, 2^{29}) \\
   \mathit{code} &= \mathrm{sign}(u) \cdot m \\
   \mathit{carr} &= \lfloor \mathit{code} \cdot \mathit{ratio} / 2^{12} \rfloor \ \mathrm{mod}\ 2^{32}

*code* is in 2^-32 chip a sample, so the step is bounded to 1/8 chip a sample, and an offset
larger than that step allows is corrected over the following frames. Because *A* enters the
next prediction, the estimate stays that of the free-running clock while the node is steered.

While ``cfg_filter_enable`` = 0 the output register holds zero. While it is 1, the output
register takes *code* and *carr* together at the end of each computation, so after the enable
is set the words stay zero until the next frame boundary or difference has been processed. The
hold described under `Own time offset`_ clears the pair instead.

Timing and order
~~~~~~~~~~~~~~~~

A prediction with its steering words takes at most 175 core cycles, an update with its words
at most 450. The output register changes one cycle after the computation ends. A request that
arrives while another runs waits. If a prediction and an update both wait, the prediction
runs first. A difference that arrives while an earlier one still waits replaces it. Frames
last far longer than a computation, so no frame boundary is lost.

The output register reaches the transmit NCOs through one transport register placed beside
them. A new word enters the transmit phase sums two cycles after it appears in the output
register, against the limit of five. An assertion checks the transport register.

Own time offset
---------------

The node's own time is the time base plus the code steering that has been applied. The filter
keeps that steering as *S*, signed, in 2^-32 chip (34 bits), 0 after a datapath reset. The
fraction of a sample stays in *S* and goes to the code: every burst starts with its code
position at *S*, and every range that the tracking update reports is the measured delay plus
*S*. Whole samples go to the frame: the filter asks the front end to shorten or lengthen a frame
by one sample and takes that sample out of *S* when the frame has been adjusted. *A* of the
prediction counts the same steering, so the estimate is not disturbed by the transfer.

Accumulation
~~~~~~~~~~~~

Every sample of the core stream (each cycle with ``smp_valid`` = 1) adds the ``code_steer``
output register of that cycle to *S*. An own adjustment of the frame by *a* samples (-1 or +1)
adds *a* × ``code_freq`` to *S* right after the sample with ``smp_last_int`` in the last slot of
the adjusted frame. So *S* moves with the time base by whole samples and the own time stays
continuous. A sample is part of *S* three cycles after its ``smp_valid``, and the values below are
taken so that each holds exactly the samples that it names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Use
     - Value of *S*
   * - Transmit code start
     - After every sample before the one whose lead position is the burst's first sample.
   * - ``steer_offset``
     - ⌊*S* / 2^16⌋ after every sample before a slot's first sample, shown in the second cycle
       after that sample's ``smp_valid``.
   * - Adjustment decision
     - After every sample before the first sample of slot 1.

Whole samples
~~~~~~~~~~~~~

Let cycle *n* carry the first sample of slot 1 of a frame. If no own adjustment is outstanding,
the filter compares *S* with one sample:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition
     - Request
   * - *S* ≥ ``code_freq``
     - ``filter_adj`` = -1 (own time ahead, so the frame is shortened)
   * - *S* < -``code_freq``
     - ``filter_adj`` = +1
   * - otherwise
     - none

``filter_adj_req`` pulses in cycle *n* + 3. When ``filter_adj_taken`` is 1 in that cycle, the
adjustment is outstanding. Otherwise the request is dropped and the next frame decides again.
The core takes a filter request only while the front end has no adjustment pending and the
register port raises no ``FRAME_ADJ`` strobe in the same cycle. The core also cuts the request
in the cycle in which the register port decodes a ``FRAME_ADJ`` write, which is the cycle before
the strobe. The cut reaches the front end and ``filter_adj_taken`` alike, so a step is either
applied and counted or neither. Because the request reaches the sample side early in slot 1, the
front end adjusts the next frame, so the filter counts the next frame that starts in the core
stream as the adjusted frame, also after a restart of the time base. The adjustment stops being
outstanding with the step of *S*.

At most one sample is moved every two frames, which is ``code_freq`` / 2 a frame (0.128 chip, or
0.63 ppm at 20 ms frames and the nominal chip rate). Steering beyond that rate builds up in *S*
until the hold stops it.

A request that is refused, because a host adjustment is pending or because the core cuts it
for a ``FRAME_ADJ`` write, is not held, and *S* keeps the whole sample. Let the cut fall in frame
*F*. The written adjustment is applied to frame *F* + 1, the decision in frame *F* + 1 meets it
still pending and is refused too, and the decision in frame *F* + 2 is taken, so the filter's
step adjusts frame *F* + 3 instead of *F* + 1. The loop stays correct over this delay. The
filter learns of each refusal from ``filter_adj_taken`` in the request's own cycle, so *S* and
the own time do not move. The hold withholds the steering that would take *S* past 3/8 chip
while the sample waits, and because *A* counts only the steering that was applied, the estimate
is not disturbed. The delay postpones the transfer by two frames, which halves the rate at which
whole samples leave *S* over those four frames. The written adjustment itself moves the time base,
which the next two-way difference measures as offset, as for any ``FRAME_ADJ`` write.

A shortened slot keeps its guard of 64 samples only if ``int_len`` is at most ``slot_len`` - 65,
so keep it there while the filter runs. A restart of the time base or a sample-path reset while an
adjustment is outstanding can make the filter and the front end count different frames. The own
time then steps by one sample, which the filter measures as offset and corrects.

Hold
~~~~

Two flags limit *S*, and with it the transmit code start:

* ahead, when *S* ≥ 3/8 chip, or *S* ≥ 0 while an own lengthening is outstanding or not yet in *S*,
* behind, when *S* < -3/8 chip, or *S* < 0 while an own shortening is outstanding or not yet in *S*.

The flags follow *S* by one cycle. While ahead is set, the output register takes zero instead of
a pair with a positive code word and clears such a pair that it holds, and while behind is set it
does the same for a negative code word. A cleared pair stays zero until the next computation. *S*
thus stays within ±3/4 chip. Because *A* sums the output register, the held steering is left out
of the prediction. So that *S* can reach one sample before it is held, you must keep ``code_freq``
at 3/8 chip a sample or less while the filter is enabled, which the receive code NCO also needs at
the largest steering step.

Transmit path
-------------

Burst and lead
~~~~~~~~~~~~~~

The node transmits during samples 0 to ``int_len`` - 1 of slot ``own_slot``. For each sample
of the core stream at (slot, index) the unit computes the transmit sample for the lead position
``TX_LEAD`` = 8 samples later. It is index + 8 in the same slot, or ``smp_lead_index`` in the
next slot when ``smp_lead_wrap`` is set, and slot 0 of the next frame after the last slot. The
front end sets both from the slot's real length (see the front end's Time base section), so the
lead positions run on without a gap or a repeat across a slot that ``FRAME_ADJ`` or the filter
has adjusted. Lead positions in the burst are the burst samples.

A burst starts at its index 0 lead position and is sent only while every lead position
follows the one before it. After a datapath reset the burst in progress is not sent, and the
first burst sent is the first that starts after the release.

Transmit code and carrier
~~~~~~~~~~~~~~~~~~~~~~~~~

The code position *p* (signed, 2^-32 chip) is *S* at burst index 0 (see `Own time offset`_),
where the Gold generator restarts with code ``own_code``. Burst sample *k* with *p_k* ≥ 0 sends
Gold chip ⌊*p_k* / 2^32⌋ mod 1023. A sample with *p_k* < 0 is not sent, so a burst with *S* < 0
starts -*S* later, with chip 0 at its first sample with *p_k* ≥ 0. The position advances as

.. math::

   p_{k+1} = p_k + \mathit{code\_freq} + \mathit{code\_steer}

The code runs through the whole burst also while ``cfg_tx_enable`` is 0, so a burst switched
on part way is in phase. You must keep ``code_freq`` + ``code_steer`` between 0 and 1 chip a
sample (``code_freq`` from 1/8 to 7/8 chip, and at most 3/8 chip while the filter is enabled),
because the generator advances at most once a sample and never backwards.

The carrier phase φ (32 bits, 2^-32 cycle) is 0 after a datapath reset and advances once for
every sample of the core stream:

.. math::

   \varphi_{n+1} = \varphi_n + \mathit{carr\_freq} + \mathit{carr\_steer} \ \mathrm{mod}\ 2^{32}

where the sample computed for the *n*-th core sample uses φ_n. For both sums, the steering word
of sample *n* is the one in the output register in the cycle after that sample's
``smp_valid``.

Because each burst starts at *S*, the code steering of every sample moves the transmit timing
from burst to burst, whole samples through the frame length and the rest through the code
position.

*S* takes a sample's word in the cycle of its ``smp_valid``, one cycle before the transmit sums
do. When the output register changes in the cycle right after a sample's ``smp_valid``, that
sample carries the new word in the transmit code and the old one in *S*. Inside a burst the
transmit code position can therefore differ from *S* plus the nominal advance by one sample's
word for each change of the output register, and the next burst starts at *S* again. At the step
limit a run of steered samples in a burst is one sample longer or shorter than the run that *S*
counts. This is within the transport delay that the filter's loop model allows. Where in a burst
an update lands moves by a sample with the phase of ``clk_sample`` to ``clk_core``, since the
computation's length is given only as a bound.

Samples
~~~~~~~

With c = +1 for chip value 0 and c = -1 for chip value 1, and the message state *s* of the
burst, the sample is

.. math::

   I = c' \cdot \cos_{10}[\varphi_{31:24}], \quad Q = c' \cdot \sin_{10}[\varphi_{31:24}],
   \quad c' = c \cdot (-1)^s

with the tables ``cos10[i]`` = round(480 cos(2π(i + 0.5)/256)) and ``sin10[i]`` =
round(480 sin(2π(i + 0.5)/256)), 10-bit two's complement.

Message
~~~~~~~

The message buffer is double-buffered. ``msg_load`` writes ``msg_data`` into the next buffer
and marks it waiting. An own slot start is the index 0 lead position of the own slot, whether
or not the node transmits. At each own slot start the unit takes *b* = *F* mod 80, where *F* is
``cur_frame`` when the first sample of that burst is computed. That is the burst's own frame,
except for own slot 0, whose burst is computed from the last slot of the frame before. When
*b* = 0, the next buffer becomes current and is no longer waiting, and the 80-bit word is
``{8'hB5, data[63:0], CRC-8}`` (polynomial 0x07, initial value 0, over the data MSB first). If
no message waits, the word is 80 zeros, which carries no sync word, so no receiver accepts
anything in that period. Bit *m* = word[79 - *b*] is taken, and

.. math::

   s \leftarrow s \oplus m

with *s* = 0 after a datapath reset. The whole burst uses the new *s*.

So bit *b* of a message loaded at the start of a frame with index mod 80 = 0 goes out in the
own slot of frame start + *b*, and for own slot 0 one frame later. A load in the same cycle as
a swap waits for the next period. The frame index wraps from 61,439 to 0, a multiple of 80, so
the periods run on across the wrap.

FIFO and release
~~~~~~~~~~~~~~~~

Each burst sample enters a 16-entry dual-clock FIFO as {c' < 0, φ[31:24], slot, index}, 30
bits. The sine and cosine table is on the sample side. When the FIFO cannot take a sample
(full, or held by a unit reset), the sample is lost and ``tx_underrun`` pulses.

At each rising edge of ``clk_sample`` with ``tb_valid`` = 1 the DAC side looks at the oldest
entry.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Condition
     - Action
   * - Due
     - slot and index equal ``tb_slot`` and ``tb_index``
     - Taken and sent
   * - Early
     - same slot and index > ``tb_index``, or another slot and index < 16
     - Waits
   * - Late
     - any other
     - Taken and dropped, ``tx_underrun`` pulses

At most one entry is taken an edge. The late flag crosses to ``clk_core`` through a four-phase
handshake, so late entries less than about five sample periods apart give a single pulse.

DAC launch
~~~~~~~~~~

Let edge *e* be the rising edge of ``clk_sample`` at which ``tb_index`` shows index *k* of the
own slot, that is, the capture edge of the received sample with that index. The sent sample
with index *k* is registered at edge *e* + 1. Q is launched at rising edge *e* + 2 and is on
``dac_data`` while ``clk_sample`` is high. I is launched half a period later by a flip-flop on
the inverted clock and is on ``dac_data`` while ``clk_sample`` is low. The DAC therefore takes
Q at the falling edge between *e* + 2 and *e* + 3 and I at rising edge *e* + 3, which pairs I
with the Q of the falling edge before it, as on the ADC side. Each ``dac_data`` bit comes from
one kit multiplexer cell whose select is ``clk_sample``. ``tx_active`` is high from
*e* + 2 to *e* + 3 for every sent sample. ``dac_data`` is zero outside sent samples.

The transmit sample with index *k* reaches the DAC exactly ``TX_DAC_LATENCY`` = 3 sample
periods after the capture edge of the received sample with index *k*, after every kind of
reset, because the release is by index and not by arrival. ``dac_clk`` is ``clk_sample``
forwarded, so the pad delays of ``dac_clk`` and ``dac_data`` cancel to first order.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` (datapath)
     - Filter state to the reset values, steering words, *A* and *S* to 0, no own adjustment
       outstanding, both message buffers
       empty, *s* = 0, carrier phase 0, the burst in progress stopped, the FIFO reset as a unit
       (both ends). Entries the DAC side holds already may still be sent until the unit reset
       reaches it, two to three sample periods. A computation in progress is lost. An
       adjustment that the front end has taken is still applied to the time base, so the own
       time moves by one sample, which the filter then measures as offset.
   * - ``rst_sample_n``
     - ``dac_data`` and ``tx_active`` go to 0 at once, so a sample may be cut between its Q
       and I halves. The FIFO resets as a unit and its write side refuses samples until both
       ends have left reset, which pulses ``tx_underrun``. The core side keeps its state, so
       the samples sent after the recovery are those sent without the reset, at the same
       latency.

Frame adjust and own slot 0
---------------------------

An adjustment changes the length of the last slot of a frame, and only the burst of own slot 0
has lead positions in the slot after it. Those lead positions are computed during the adjusted
slot from the length that the front end marks on each sample, so the burst is sent whole and in
phase after an adjustment of either sign, whether ``FRAME_ADJ`` or the filter made it. A restart
of the time base is not known ahead, so the lead positions 0 to 7 of the restarted slot 0 never
come, and the first burst of own slot 0 after an enable or a PPS alignment is not sent.

The message of own slot 0 runs one frame late (see `Message`_), so peers never match its
entries. You must use an own slot other than 0 while the node takes part in two-way exchanges.

Clock gating
------------

The filter state and covariance are clocked only while the filter computes, and the message
buffers only in a cycle with ``msg_load`` or a swap. Both gates take ``scan_en`` as their test
enable.
