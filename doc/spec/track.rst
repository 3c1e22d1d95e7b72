Tracking update
===============

The tracking update (``u_track``) keeps one loop state for each of the 64 peers in the four loop-state
memories. Before each slot it reads the state of the peer that the slot belongs to, advances its code
delay and carrier phase to the start of the slot and presents the replica set-up to the front end and the
correlator bank. After the slot's last integrated sample it searches the correlator's shadow registers
for the peak, runs the code, carrier and frequency discriminators, updates the peer's loop filters,
decodes one message bit, writes the state back and emits one measurement record. The unit runs on
``clk_core`` and is reset by the core datapath reset.

Slot ``p`` carries peer ``p``. A slot is tracked when ``p`` < 64, ``p`` differs from ``NODE.own_slot``
and bit ``p`` of ``PEER_EN`` is set. Peer ``p`` is received with Gold code number ``p``.

Ports
-----

All ports are in the ``clk_core`` domain. A pulse is high for exactly one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``rst_n``
     - in
     - Core datapath reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Test enable of the unit's clock gates.
   * - ``cfg_peer_en[63:0]``, ``cfg_own_slot[6:0]``
     - in
     - ``PEER_EN`` and ``NODE.own_slot``.
   * - ``cfg_slot_len[13:0]``, ``cfg_frame_slots[6:0]``
     - in
     - ``SLOT.slot_len`` and ``FRAME.frame_slots``. A ``frame_slots`` value of 0 counts as 128.
   * - ``cfg_int_len[13:0]``
     - in
     - ``SLOT.int_len``. Not read: the loop gains already hold the integration length.
   * - ``cfg_code_freq[31:0]``, ``cfg_carr_freq[31:0]``
     - in
     - ``CODE_FREQ`` and ``CARR_FREQ``, the nominal code and carrier frequency words.
   * - ``cfg_loop_gain[31:0]``, ``cfg_acq[31:0]``
     - in
     - ``LOOP_GAIN`` and ``ACQ`` (see the register fields below).
   * - ``smp_valid``, ``smp_slot[6:0]``, ``smp_first``, ``smp_last_int``, ``smp_invalid``
     - in
     - Sample stream of the front end. Only the tags are read.
   * - ``cur_frame[15:0]``, ``slot_count[47:0]``
     - in
     - Frame index and ``sample_count`` at the first sample of the current slot. Bits 47:32 of
       ``slot_count`` are not read.
   * - ``steer_offset[17:0]``
     - in
     - Accumulated code steering *S* of the clock filter, signed, 2^-16 chip (see `Own time`_).
   * - ``slot_active``, ``code_number[5:0]``
     - out
     - Set-up of the next slot: the slot is tracked, with this peer and code number.
   * - ``code_init_pos[47:0]``, ``code_freq[31:0]``
     - out
     - Code NCO position of lag 0 at the slot's first sample (signed, 32 fraction bits, chips) and
       code frequency word (2^-32 chip a sample).
   * - ``carr_init_phase[31:0]``, ``carr_freq[31:0]``
     - out
     - Carrier NCO phase at the slot's first sample (2^-32 cycle) and carrier frequency word
       (2^-32 cycle a sample).
   * - ``carr_end_phase[31:0]``
     - in
     - Not read. The carrier phase is carried from slot to slot in the loop state.
   * - ``rd_pair[4:0]``
     - out
     - Shadow register pair address (lags 2j and 2j + 1).
   * - ``rd_i0``, ``rd_q0``, ``rd_i1``, ``rd_q1`` (22 bits each)
     - in
     - Shadow registers of the addressed pair, one cycle after the address.
   * - ``dump``
     - in
     - The shadow registers hold the slot's sums.
   * - ``half_i[21:0]``, ``half_q[21:0]``
     - in
     - First-half sums of the centre lag.
   * - ``loop_men``, ``loop_wen``, ``loop_addr[5:0]``, ``loop_wdata[255:0]``, ``loop_rdata[255:0]``
     - out, in
     - Loop-state memories, read and written together. Bits 64k + 63 to 64k belong to
       ``u_loop_ram<k>``.
   * - ``rpt_a_men``, ``rpt_a_wen``, ``rpt_a_addr[7:0]``, ``rpt_a_wdata[63:0]``
     - out
     - Report memory port A, write only. ``rpt_a_rdata`` is not read.
   * - ``meas_valid`` and ``meas_*``
     - out
     - Measurement record (see `Measurement record`_).
   * - ``track_done``
     - out
     - Pulse when the peer's state and report are written. Equal to ``meas_valid``.
   * - ``track_latency[7:0]``
     - out
     - Slot-end latency of the last tracked slot, valid with ``track_done`` (see the latency rules below).

Registers
---------

``LOOP_GAIN`` holds the gains of the two loop filters and of the frequency loop. Each loop gain is a
3-bit mantissa ``m`` and a 4-bit shift ``s``. The unit multiplies the error by 8 + ``m`` on its
multiplier and shifts the product right by ``s`` plus a fixed base shift, so a gain covers 16 octaves
in steps of one eighth. The frequency loop gain is a power of two.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Gain
   * - 2:0, 6:3
     - ``code_phase``
     - (8 + m) x 2^-(s + 3), applied to the code error for the delay.
   * - 9:7, 13:10
     - ``code_rate``
     - (8 + m) x 2^-s, applied to the code error for the code rate.
   * - 16:14, 20:17
     - ``carr_phase``
     - (8 + m) x 2^-(s + 5), applied to the Costas error for the carrier phase.
   * - 23:21, 27:24
     - ``carr_rate``
     - (8 + m) x 2^-(s + 1), applied to the Costas error for the carrier rate.
   * - 31:28
     - ``fll_shift``
     - 2^(7 - s), applied to the frequency error for the carrier rate.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - ``ACQ`` field
     - Meaning
   * - 15:0
     - ``threshold``
     - A slot is strong when its peak magnitude exceeds ``threshold`` x 64.
   * - 23:16
     - ``search_steps``
     - Search range R. The search wraps when the next window's centre lies beyond R x ``LAG_COUNT``/2 chips.
   * - 27:24
     - ``lose_count``
     - Lock is lost at this many weak slots in a row (0 acts as 1).
   * - 31:28
     - ``pull_slots``
     - Strong slots after lock in which only the frequency loop steers the carrier.

The unit reads both registers during each update, so a change takes effect at the next slot end.

Loop state
----------

Each peer's state is 256 bits at address ``p`` of the four loop-state memories. Signed fields are two's
complement. Delays are in 2^-16 chip, rates in 2^-32 chip or cycle a sample.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Contents
   * - 29:0
     - ``delay``
     - Code delay D of the centre lag at the start of the last received slot, unsigned 14.16 chips.
   * - 49:30
     - ``code_rate``
     - Code rate offset against ``CODE_FREQ``, signed, 2^-32 chip a sample.
   * - 81:50
     - ``phase``
     - Accumulated carrier phase at the start of the last received slot, 16.16 cycles, wrapping.
   * - 101:82
     - ``carr_rate``
     - Carrier rate offset against ``CARR_FREQ``, signed, 2^-32 cycle a sample.
   * - 124:102
     - ``last_start``
     - Bits 22:0 of ``sample_count`` at the first sample of the last received slot.
   * - 154:125
     - ``held_range``
     - Held code pseudorange in the node's own time, 14.16 chips (see `Held range`_).
   * - 155
     - ``held_valid``
     - A range has been held since the state was last cleared.
   * - 164:156
     - ``held_tag``
     - Bits 9:1 of the frame index mod 1024 of the held range. Bit 0 is not stored, because it is
       always 1 (see `Held range`_).
   * - 243:165
     - ``history``
     - The 79 most recent message bits, newest in bit 165.
   * - 244
     - ``sign``
     - Sign of the prompt's I in the last received slot (1 = negative).
   * - 246:245
     - ``entry``
     - Report entry that the next decoded entry is written to.
   * - 247
     - ``locked``
     - The peer is locked.
   * - 251:248
     - ``weak``
     - Weak slots in a row while locked.
   * - 255:252
     - ``pull``
     - Remaining strong slots with the frequency loop alone.

A peer whose state has not been written since the last datapath reset is taken to be all zeros, so it
starts in the search at delay 0 and holds no range. The memories themselves keep their contents over a
reset.

Set-up of the next slot
-----------------------

After the update of a tracked slot, or at ``smp_last_int`` of an untracked one, the unit determines
the next slot, n = s + 1, or 0 when s + 1 reaches
``frame_slots``, where s is the current slot. Its predicted start is S' = S + ``slot_len``, with S the
``slot_count`` of the current slot. If slot n is tracked, the unit reads peer n's state during the guard
interval and advances it over the elapsed samples

::

   N = (S' - last_start) mod 2^23

If N >= 2^22 the state is stale: ``locked`` is cleared and the delay and phase are kept. Otherwise

::

   delay  = (delay - ((code_rate x N) >> 16)) mod 2^30
   F      = (CARR_FREQ + carr_rate) mod 2^32
   phase  = (phase + ((F x N) >> 16)) mod 2^32

Here F x N takes F as a two's complement number, so a carrier below zero moves the phase back, and
x >> k is the floor of x / 2^k. The unit then presents

::

   code_init_pos   = (LAG_COUNT x 2^14 - delay) x 2^16        (48 bits, signed)
   code_freq       = (CODE_FREQ + code_rate) mod 2^32
   carr_init_phase = (phase mod 2^16) x 2^16
   carr_freq       = F
   code_number     = n

and raises ``slot_active``. ``code_init_pos`` places lag ``LAG_COUNT``/2 at delay D, so lag k sees
D - ``LAG_COUNT``/4 + k/2 chips. For D below ``LAG_COUNT``/4 chips ``code_init_pos`` is positive, at
most ``LAG_COUNT``/4 chips, and the correlator bank starts the lags below k = 2 x (``LAG_COUNT``/4 - D)
inside the code (see the bank's `Code replica` section). The relation therefore holds for every D,
and lags with a delay below 0 see only chips that no peer has sent.

``slot_active`` falls in the cycle after each ``smp_first`` and at the start of each set-up, so a set-up
serves only the slot that starts next, and it stays low when slot n is not tracked. The set-up values
hold until the update that follows slot n's last integrated sample, apart from ``code_freq``, which
follows ``CODE_FREQ`` until the bank loads it at the slot's first sample.

The prediction assumes a slot of ``slot_len`` samples. The slot after a frame adjustment therefore starts
with a code and carrier phase advanced over the wrong number of samples. The loops correct the
difference in that slot, and the state keeps the true start, so the next slot is exact again.

Peak search
-----------

The update starts when ``dump`` is high after a tracked slot's ``smp_last_int``. The unit reads pairs 0 to
``LAG_COUNT``/2 - 1 in the next cycles and forms the magnitude of every lag as ones(I) + ones(Q) (23 bits),
where ones(x) = x XOR sign(x) is x for x >= 0 and -x - 1 for x < 0. The peak is the lag with the largest magnitude, and the lowest such lag on a tie. The unit then reads the
peak's neighbours again. E and L are the magnitudes of lags k - 1 and k + 1, P = (I\ :sub:`p`, Q\ :sub:`p`)
is the peak lag's sum, and M is its magnitude. The centre lag's full sum C = (I\ :sub:`c`, Q\ :sub:`c`)
is kept from the first pass.

Discriminators
--------------

Three quotients come from one serial divider. Each is q(a, b) = floor(a x 2^16 / b) for 0 <= a <= b, so
it lies between 0 and 65,536, and it is 0 when b = 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Loop
     - Error
   * - Code
     - d = q(abs(L - E), L + E), negated when L < E, and 0 when the peak is lag 0 or lag ``LAG_COUNT`` - 1.
       The code error is e\ :sub:`c` = (k - ``LAG_COUNT``/2) x 2^15 + (d >> 1) in 2^-16 chip, the delay of the
       peak lag plus the early-late correction.
   * - Carrier
     - e\ :sub:`p` = q(ones(Q\ :sub:`p`), M), negated when exactly one of I\ :sub:`p` and Q\ :sub:`p` is
       negative. It equals 2^16 x phi / 90 degrees exactly at 0, 45 and 90 degrees of phase error
       phi, and is close to it in between.
   * - Frequency
     - From the first half H = (``half_i``, ``half_q``) and the second half G = C - H.

The frequency error uses the two halves after a common shift. Let b be the bit length of the largest of
ones(v) over the four components of H and C, and t = max(0, b - 9). With h = H >> t and g = G >> t, both
of which fit 11 bits

::

   cross = h_i x g_q - h_q x g_i
   dot   = h_i x g_i + h_q x g_q
   u     = q(|cross|, |cross| + |dot|)
   a     = u when dot >= 0, 131072 - u when dot < 0, negated when cross < 0

a is the rotation from the first to the second half in 2^-16 of a quarter cycle, unambiguous over
half a cycle either way. It is 0 when cross and dot are both 0.

Modes and loop filters
----------------------

A slot is strong when M > ``threshold`` x 64. The peer's ``locked`` bit at the start of the update selects
the case.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Update
   * - Not locked, weak
     - Search. delay += ``LAG_COUNT``/2 chips, or becomes 0 when the new delay's integer part exceeds
       ``search_steps`` x ``LAG_COUNT``/2.
   * - Not locked, strong, peak at lag 0 or ``LAG_COUNT`` - 1
     - Centre. delay += e\ :sub:`c`, and the peer stays unlocked.
   * - Not locked, strong, any other peak
     - Lock. delay += e\ :sub:`c`, ``locked`` = 1, ``weak`` = 0, ``pull`` = ``pull_slots``.
   * - Locked, strong, peak within one lag of lag ``LAG_COUNT``/2
     - Track. The code loop and the carrier rate are updated as below, ``weak`` = 0, and ``pull`` counts
       down to 0. The Costas terms apply only when ``pull`` was 0 at the start of the update.
   * - Locked, strong, peak further from lag ``LAG_COUNT``/2
     - Re-centre. delay += e\ :sub:`c`, ``weak`` = 0, and ``pull`` counts down to 0. The code rate and
       the carrier phase and rate are left alone.
   * - Locked, weak
     - Coast. ``weak`` counts up to 15. When it reaches ``lose_count``, ``locked`` and ``weak`` are cleared.

A fresh peer searches the windows centred at j x ``LAG_COUNT``/2 chips for j = 0 to R, with R =
``search_steps``, one window a slot, and then starts again at 0. Every pass thus visits the same R + 1
windows, which cover delays from 0 to (R + 1/2) x ``LAG_COUNT``/2 chips. With R = 1 the search
alternates between the windows at 0 and at ``LAG_COUNT``/2 chips, and R = 0 keeps it at 0. A search
that follows a loss of lock or a centring steps on from the delay it has, and it is back on the grid
after its next wrap.

A peak at the window's edge has no early or late lag, so its code error can be half a chip off. The
centring case puts it near the middle of the window first, and the peer locks in its next strong slot
with the early-late correction. Likewise a tracked peak more than one lag from the centre moves the
window onto itself at once. The loop gains and the frequency discriminator, which works on the centre
lag, only hold near the peak, and a multi-chip error fed through the code rate would take many frames
to decay.

In a tracked slot (the Track case), with (m1, s1) to (m4, s4) the fields ``code_phase``, ``code_rate``,
``carr_phase`` and ``carr_rate`` and s5 = ``fll_shift``::

   delay     = (delay + ((e_c x (8 + m1)) >> (s1 + 3))) mod 2^30
   code_rate = sat(code_rate - ((e_c x (8 + m2)) >> s2))
   phase     = (phase + ((e_p x (8 + m3)) >> (s3 + 5))) mod 2^32            when Costas applies
   carr_rate = sat(carr_rate + ((e_p x (8 + m4)) >> (s4 + 1)) + ((a x 128) >> s5))

The Costas term of ``carr_rate`` is left out while ``pull`` is not 0. sat() limits to -524,288 and
524,287. A positive code error means the signal arrives later than the replica, so the delay grows and
the code rate falls. A positive Costas or frequency error means the signal's carrier leads the replica,
so phase and rate grow. The carrier rate and phase are left alone in every other case.

Every update of a valid slot also sets ``last_start`` to bits 22:0 of the slot's ``slot_count`` and
``sign`` to the sign of I\ :sub:`p`.

Message bits and reports
------------------------

In a valid slot of a peer that was locked at the start of the update, the unit forms the bit
m = sign(I\ :sub:`p`) XOR ``sign`` and the 80-bit window W = {``history``, m}. ``history`` becomes bits 78:0
of W. The window holds an entry when bits 79:72 are 0xB5 and the CRC-8 (polynomial 0x07, initial value
0, data bits 71:8 most significant first) equals bits 7:0. The unit then writes bits 71:8 through port A
at address {p, ``entry``}, increments ``entry`` and clears ``history``. Because the sync word's first bit
is 1, a cleared history cannot match again until 80 new bits have arrived.

Own time
--------

The delay D is measured against the time base, which the clock filter does not move by less than a
sample. The filter's steering moves the node's own time by its accumulated code steering *S* (see the
clock filter's `Own time offset` section), so the ranges that leave the unit are in own time:

.. math::

   R = (D + S_0) \ \mathrm{mod}\ 2^{14} \text{ chips}

where S\ :sub:`0` is ``steer_offset`` two cycles after the slot's ``smp_first`` sample, which is *S*
after every sample before the slot's first one, floored to 2^-16 chip. The unit keeps S\ :sub:`0`
of the slot until its update, so a late update takes the right value. The loop state itself keeps D.

The receive code and carrier NCOs also add the steering step at every sample of a slot, while their
start values come from the loop state. Within a slot the code replica therefore runs ahead of the
delay D by the steering accumulated since the slot's first sample. With a constant step *c* (2^-32
chip a sample) the code loop settles at a delay larger by about *c* (``int_len`` - 1) / 2^33 chip,
which is the change of *S* from the slot start to the middle of the integration. R is therefore the
range in own time at the middle of the integration. The carrier loops see the carrier step as a
frequency offset of the replica, which the carrier rate takes up, and a change of the step as a
frequency step.

Held range
----------

In a valid slot whose frame index is 79 mod 80, and after which the peer is locked, the unit stores R
of the slot in ``held_range`` and the frame index mod 1024 in ``held_tag``, and sets ``held_valid``.
The frame index of such a slot is odd, and frame indices wrap at 61,440, a multiple of 1024, so every
held tag is odd. An assertion checks this. The slot's measurement
record still carries the held range and tag from before this update. So the record of the slot in
frame 80k + 79, in which a peer's entry that started in frame 80k is completed, carries the range held
in frame 80k - 1, which is the frame that the entry's tag names.

Measurement record
------------------

Every tracked slot whose update starts gives one record, valid while ``meas_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Value
   * - ``meas_peer``, ``meas_frame``, ``meas_slot_time``
     - Peer, ``cur_frame`` and ``slot_count[31:0]`` of the slot.
   * - ``meas_code_range``
     - R of the delay after the update, unsigned 16.16 chips (bits 31:30 are 0).
   * - ``meas_carr_range``
     - phase after the update, 16.16 cycles.
   * - ``meas_held_range``, ``meas_held_tag``, ``meas_held_valid``
     - ``held_range`` (bits 31:30 are 0), ``held_tag`` (bit 0 is 1) and ``held_valid`` from before the
       update.
   * - ``meas_locked``
     - ``locked`` after the update.
   * - ``meas_invalid``
     - ``smp_invalid`` was high on a sample of the slot up to its last integrated sample.
   * - ``meas_report``, ``meas_report_addr``
     - An entry was written in this update, and its address.

A slot with ``meas_invalid`` = 1 changes nothing. Its state is not written, and its record carries the
advanced delay and phase with which the slot was received.

Latency
-------

With ``dump`` in cycle t, ``rd_pair`` steps through the pairs in cycles t + 1 to t + ``LAG_COUNT``/2, the
report write command is at port A in cycle t + ``LAG_COUNT``/2 + 10, the loop-state write command in
cycle t + ``LAG_COUNT``/2 + 66 and ``track_done`` in cycle t + ``LAG_COUNT``/2 + 67. The divisions take
18 cycles each and run one after the other.

``track_latency`` counts the core cycles from ``smp_last_int`` to ``track_done`` and adds 10, the front
end's longest delay from the capture edge at the ADC pads to ``smp_valid``. It saturates at 255. An
assertion checks that it never exceeds 200.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Step (core cycles)
     - ``LAG_COUNT`` 48
     - ``LAG_COUNT`` 64
   * - Capture to ``smp_last_int``
     - 10
     - 10
   * - ``smp_last_int`` to ``dump`` (correlator bank)
     - 2
     - 2
   * - Peak search with reread
     - 32
     - 40
   * - Three discriminators
     - 55
     - 55
   * - Loop filters, state write
     - 4
     - 4
   * - ``track_latency``
     - 103
     - 111

The loop filter products overlap the divisions, so only the frequency term and the carrier rate follow them. The
set-up of the next slot takes 15 cycles after ``track_done``, and after ``smp_last_int`` of an untracked
slot. ``slot_active`` is thus high ``LAG_COUNT``/2 + 84 cycles after ``smp_last_int``, well ahead of
the shortest guard interval (64 samples, 219 cycles). The front end reads ``carr_init_phase`` and
``carr_freq`` two cycles before ``smp_first``.

Resets and events that meet
---------------------------

The datapath reset clears the sequencer, the record and the written flags of all 64 peers, so every peer
starts again in the search. ``slot_active`` is low until the first set-up, which follows the first
``smp_last_int`` after the reset. A sample-domain reset alone restarts ``sample_count``, so the next
elapsed count N is stale and every peer searches again.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - ``smp_first`` before ``dump``
     - No update and no record for the slot that ended.
   * - ``smp_first`` during an update
     - The update completes with its record, and the new slot is not tracked.
   * - ``smp_first`` during a set-up
     - The set-up is abandoned and the new slot is not tracked.
   * - ``smp_last_int`` during an update or set-up
     - Ignored.
   * - Port A write and port B read
     - Port A writes before ``track_done``, and the measurement unit reads after it, so they never meet.

The loop-state memories are used by this unit alone. A slot is tracked only when ``slot_active`` was high
at its ``smp_first`` and ``code_number`` equals its slot number.
