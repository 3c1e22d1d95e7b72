Correlator bank
===============

The correlator bank (``u_bank``) correlates the sample stream of the front end against
``LAG_COUNT`` delayed copies of the peer's Gold code, half a chip apart. It contains the receive
code NCO, the Gold generator, the half-chip delay line, ``LAG_COUNT`` lags of two 22-bit
accumulators with their shadow registers, the first-half latch of the centre lag and the
readout. It runs on ``clk_core`` and is reset by the core datapath reset.

Ports
-----

All ports are in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - Port
     - Dir
     - Description
   * - ``rst_n``
     - in
     - Core datapath reset.
   * - ``scan_en``
     - in
     - Test enable of the clock gates.
   * - ``smp_valid``, ``smp_i[7:0]``, ``smp_q[7:0]``, ``smp_first``, ``smp_mid``, ``smp_last_int``,
       ``smp_integrate``
     - in
     - Sample stream of the front end. Two samples are never in consecutive cycles.
   * - ``slot_active``
     - in
     - The slot is received. Read at the slot's first sample.
   * - ``code_init_pos[47:0]``
     - in
     - Code position of lag 0 at the slot's first sample, chips, two's complement with 32
       fraction bits, at most ``LAG_COUNT``/4. Read at the slot's first sample.
   * - ``code_freq[31:0]``
     - in
     - Code advance, 2^-32 chip a sample, unsigned. Read at the slot's first sample.
   * - ``code_number[5:0]``
     - in
     - Gold code number of the peer. Read at the slot's first sample.
   * - ``code_steer[31:0]``
     - in
     - Code steering step, 2^-32 chip a sample, two's complement.
   * - ``rd_pair[4:0]``
     - in
     - Readout address j, for lags 2j and 2j + 1.
   * - ``rd_i0``, ``rd_q0``, ``rd_i1``, ``rd_q1`` (22 bits)
     - out
     - Shadow registers of lags 2j and 2j + 1, one cycle after ``rd_pair``.
   * - ``dump``
     - out
     - Pulse in the first cycle that the shadow registers hold a slot's result.
   * - ``half_i[21:0]``, ``half_q[21:0]``
     - out
     - First-half sums of the centre lag.

Code replica
------------

The code NCO keeps the position p of lag 0 in chips, 48 bits with 32 fraction bits. At a
sample with ``smp_first`` the position is ``code_init_pos``, and the NCO loads ``code_freq``, the
Gold generator loads ``code_number`` and the bank takes ``slot_active`` for the whole slot. Every
later sample of the slot moves the position by

   p(j) = p(j - 1) + ``code_freq`` + s(j),

where s(j) is ``code_steer`` two cycles before the cycle in which sample j is on ``smp_*``. The
next position is summed in the cycle after each sample. The fraction takes the three-input
32-bit sum and the integer part a carry select, so the sum fits one cycle. ``code_freq`` + s(j)
must lie in [0, 2^31), less than half a chip a sample, so that no sample crosses two half-chip
boundaries or moves back. An assertion checks this once a slot has loaded its frequency.

The Gold code of number c is built from two 10-stage Fibonacci registers with stage 1 in bit 0.
G1 has the feedback 1 + x^3 + x^10 and starts at all ones, and G2 has 1 + x^2 + x^3 + x^6 + x^8 +
x^9 + x^10 and starts at 0x3FF XOR {c, 0000}. At each step the new stage 1 is the XOR of the
feedback stages and every stage moves up by one. Chip n of the code, code(n), is G1 stage 10
XOR G2 stage 10 after n steps, and the code repeats every 1,023 chips. Chip value 0 stands for
+1 and 1 for -1. ``gold_generator`` (ports ``clk``, ``rst_n``, ``load``, ``code_number[5:0]``,
``load_skip[4:0]``, ``advance``, ``chip``, parameter ``SKIP_LIMIT``) holds these registers.
``load`` sets the state after min(``load_skip``, ``SKIP_LIMIT``) steps from the start state and
takes priority over ``advance``, which takes one step. ``chip`` is the current chip. Its reset
state is the start state of code 0.

Let m(j) = floor(2 x p(j)) be the half-chip index of sample j. The delay line shifts by one tap
at every sample whose half-chip index is one more than the previous sample's. For lag k and
sample j, with h = m(j) - k, the reference chip is valid when h >= 0 and is then
code(floor(h/2) mod 1023). Lag k is thus delayed k half chips after lag 0, and the centre lag
``LAG_COUNT``/2 is the prompt.

A start below zero loads the generator with code(0), which it keeps until the position crosses
zero, and leaves every tap empty. It then advances once at each later integer crossing. A start
p(0) from 0 to ``LAG_COUNT``/4 chips lies inside the code. The generator is then loaded with
code(floor(p(0))), tap 0 is valid at once, and taps 1 to m(0) are filled with the chips that lag 0
would have had before, tap k with code(floor((m(0) - k)/2)). The taps above m(0) start empty. The
first ``LAG_COUNT``/4 chips of every code follow from its start state, so the fill takes no extra
cycle. Both cases give the reference above from the first sample on.

Accumulation
------------

Each lag has an I and a Q accumulator of 22 bits. In an active slot, for every sample with
``smp_integrate`` and a valid reference chip, the lag adds ``smp_i`` and ``smp_q`` when the chip is
0 and subtracts them when it is 1. The sums start from zero at the slot's first sample, so lag k
holds

   A(k) = sum over j < ``int_len`` with valid chip of (1 - 2 x chip) x (``smp_i``, ``smp_q``).

The sums cannot overflow, because 96 x 16,320 is less than 2^21.

At the sample with ``smp_last_int`` in an active slot, the shadow registers of every lag take its
sum including that sample, and ``dump`` pulses in the cycle after. At the sample with ``smp_mid``
in an active slot, ``half_i`` and ``half_q`` take the sum of the centre lag including that
sample, which covers samples 0 to ``int_len``/2 - 1. The second half is the full sum minus the
first half. An inactive slot changes neither the shadow registers nor the half sums, and gives
no ``dump``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Sample on ``smp_*``
     - s
   * - Broadcast registers of the four quarters, tap update
     - end of s
   * - Accumulators, shadow registers and half sums
     - end of s + 1
   * - ``dump`` high
     - s + 2

The sample, its flags and the slot activity are registered four times, once for each quarter of
the lags, so that placement can spread the bank. Each lag's accumulators are clocked through a
clock gate that opens only for a contribution or a slot start, and the shadow registers, the
half sums and the delay line have gates of their own.

Readout
-------

With ``rd_pair`` = j in cycle t, ``rd_i0`` and ``rd_q0`` show lag 2j and ``rd_i1`` and ``rd_q1``
lag 2j + 1 in cycle t + 1. Addresses of ``LAG_COUNT``/2 and above read zero. A read in the cycle
before ``dump`` returns the previous slot's values, and a read from the ``dump`` cycle on returns
the new ones. The shadow registers hold their values until the next active slot's last
integrated sample.

Resets and special cases
------------------------

``rst_n`` clears the accumulators, shadow registers, half sums, delay line, generator, code NCO
and readout registers, and ``dump`` is 0. A slot that the time base restarts before its last
integrated sample gives no ``dump``, and the next first sample starts from zero. Samples that
arrive after a reset and before the next first sample accumulate against an empty delay line.
The front end marks them invalid, and their results are not specified. A ``code_init_pos`` above
``LAG_COUNT``/4 chips is outside this specification, and an assertion checks that it never comes.
