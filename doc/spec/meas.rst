Measurement unit
================

The measurement unit (``u_meas``) takes the measurement record that the tracking update emits for every tracked slot and
writes it as an entry of the measurement ring. When the record says that a report from the peer was decoded in that slot,
the unit reads the report back through port B of the report memory, and if the report is addressed to this node and carries
the frame tag that this node holds for the peer, it forms the two-way range difference, passes it to the clock filter and
writes a second ring entry. Once every 80 frames it also loads the clock filter's transmit message buffer with the next
range report. The unit runs on ``clk_core`` and is reset by the core datapath reset.

Ports
-----

All ports are in the ``clk_core`` domain. A pulse is high for exactly one cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``rst_n``
     - in
     - Core datapath reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Test enable of the unit's clock gates.
   * - ``cfg_peer_en[63:0]``
     - in
     - Peer enable bits. Bit *p* enables peer *p* as an addressee of the transmit message.
   * - ``cfg_node_id[5:0]``
     - in
     - This node's own peer number.
   * - ``cfg_host_msg``
     - in
     - When 1, the message loader loads ``cfg_tx_msg`` instead of a range report.
   * - ``cfg_tx_msg[63:0]``
     - in
     - Message data written by the host.
   * - ``smp_valid``, ``smp_first``, ``smp_slot[6:0]``
     - in
     - Core-side sample stream tags. The first sample of a frame is a cycle with ``smp_valid``, ``smp_first`` and
       ``smp_slot`` = 0.
   * - ``cur_frame[15:0]``
     - in
     - Frame index. It must hold the new frame's index from the cycle after the first sample of the frame at the latest.
   * - ``meas_valid``
     - in
     - Measurement record pulse, given with the tracking update's done strobe.
   * - ``meas_peer``, ``meas_frame``, ``meas_slot_time``, ``meas_code_range``, ``meas_carr_range``, ``meas_locked``,
       ``meas_invalid``
     - in
     - Record fields, valid with ``meas_valid``. They are copied into the ring entry (see `Ring entry`_).
   * - ``meas_held_range[31:0]``, ``meas_held_tag[9:0]``, ``meas_held_valid``
     - in
     - Code pseudorange of the peer that this node held before this slot's update, from the last frame with index mod
       80 = 79, and that frame's index mod 1024. ``meas_held_valid`` is 0 while no range has been held for the peer
       since the datapath reset, and the range and tag then have no meaning.
   * - ``meas_report``, ``meas_report_addr[7:0]``
     - in
     - A report from the peer was written in this slot, at this report memory address.
   * - ``rpt_b_men``, ``rpt_b_ren``, ``rpt_b_addr[7:0]``
     - out
     - Report memory port B read command, driven from registers.
   * - ``rpt_b_rdata[63:0]``
     - in
     - Report memory port B read data, one cycle after the command.
   * - ``ring_men``, ``ring_wen``, ``ring_addr[7:0]``, ``ring_wdata[127:0]``
     - out
     - Ring memory command, driven from registers. ``ring_wdata[32k+31:32k]`` is word *k* of the entry, so words 0 and 1
       go to ``u_ring_ram0`` and words 2 and 3 to ``u_ring_ram1``. A read is ``ring_men`` = 1 with ``ring_wen`` = 0.
   * - ``ring_rdata[127:0]``
     - in
     - Ring memory read data, one cycle after the command.
   * - ``ring_snap_req``
     - in
     - Snapshot request. A rising edge requests one snapshot.
   * - ``ring_snap_ack``
     - out
     - Pulse when ``ring_snap_data`` holds the requested entry.
   * - ``ring_snap_data[127:0]``
     - out
     - Snapshot register, words as in ``ring_wdata``. It holds its value until the next snapshot.
   * - ``ring_advance``
     - in
     - Pulse. Moves the read pointer past the snapshot's entry while the read pointer still addresses that entry.
   * - ``ring_overrun_clear``
     - in
     - Pulse. Clears the overrun flag.
   * - ``ring_rd_ptr[7:0]``, ``ring_wr_ptr[7:0]``
     - out
     - Read and write pointers (memory addresses).
   * - ``ring_empty``
     - out
     - The ring holds no unread entry.
   * - ``ring_overrun``
     - out
     - Sticky flag. The writer has overwritten an unread entry since the flag was last cleared.
   * - ``twoway_event``
     - out
     - Pulse in the cycle of ``diff_valid``.
   * - ``diff_valid``, ``diff_value[31:0]``
     - out
     - Two-way difference to the clock filter. ``diff_value`` is valid only while ``diff_valid`` is high.
   * - ``msg_load``, ``msg_data[63:0]``
     - out
     - Pulse that loads ``msg_data`` into the transmit message buffer. ``msg_data`` holds its value until the next load.

Ring entry
----------

An entry is four 32-bit words. Word 0 and word 1 have the same layout for both kinds.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Field
   * - 0
     - 31:26
     - ``peer``, the record's ``meas_peer``
   * - 0
     - 25
     - ``kind``, 0 for a measurement entry, 1 for a two-way entry
   * - 0
     - 24
     - ``locked``, the record's ``meas_locked``
   * - 0
     - 23
     - ``invalid``, the record's ``meas_invalid``
   * - 0
     - 22
     - ``msg_ok``, the record's ``meas_report``
   * - 0
     - 21:16
     - zero
   * - 0
     - 15:0
     - ``frame``, the record's ``meas_frame``
   * - 1
     - 31:0
     - Slot start time, the record's ``meas_slot_time`` (sample count at the slot's first sample, low 32 bits)
   * - 2
     - 31:0
     - Kind 0: code pseudorange ``meas_code_range`` (unsigned 16.16 chips). Kind 1: two-way difference (signed 16.16
       chips).
   * - 3
     - 31:0
     - Kind 0: carrier pseudorange ``meas_carr_range`` (16.16 cycles, wrapping). Kind 1: range in the peer's report
       (unsigned 16.16 chips).

A kind 1 entry always follows the kind 0 entry of the same record, with the same words 0 and 1 apart from ``kind``.

Ring operation
--------------

The ring holds 256 entries at memory addresses 0 to 255. The unit keeps a write pointer and a read pointer, each with a
wrap bit beyond the 8-bit address. The ring is empty when both pointers and both wrap bits are equal, and full (256 unread
entries) when the addresses are equal and the wrap bits differ.

Every record is written as a kind 0 entry. If ``meas_valid`` is high in cycle *n*, the write command is at the memory
inputs (``ring_men`` = ``ring_wen`` = 1, ``ring_addr`` = write pointer) in cycle *n* + 2, and the new write pointer is seen
on ``ring_wr_ptr`` in the same cycle. A two-way entry is written in cycle *n* + 6 in the same way.

When the writer writes into a full ring, the oldest entry is overwritten, the read pointer moves by one in the same cycle
as the write pointer, and ``ring_overrun`` is set. The host can tell which entries were lost from the frame and slot time
fields of the entries that remain.

The host reads the oldest entry in two steps. A snapshot request copies the entry at the read pointer whole into
``ring_snap_data``, so that the host can read its four words over several register accesses while the writer goes on. A
pulse on ``ring_advance`` then moves the read pointer past it. The unit keeps the address (with its wrap bit) that the
snapshot was read from, and the advance takes effect only while the read pointer still equals it. If the writer has
overwritten the snapshot's entry in the meantime, it has already moved the read pointer past it, so ``ring_advance``
leaves the pointer at the oldest entry that remains and no unread entry is skipped.

A rising edge of ``ring_snap_req`` (high in a cycle after a cycle in which it was low) requests one snapshot, so both a
one-cycle pulse and a level held until ``ring_snap_ack`` give exactly one snapshot. A rising edge that comes while a
snapshot is in progress (from its request up to the cycle before its ``ring_snap_ack``) is ignored. The memory read is
issued in the cycle of the request unless the writer issues a write in that cycle, in which case it is issued in the next
cycle. The read address is the read pointer in the cycle the read is issued. ``ring_snap_ack`` is high and
``ring_snap_data`` holds the entry three cycles after the read is issued, which is three or four cycles after the request.
When the ring is empty, the snapshot holds whatever the memory holds at the read pointer and has no meaning.

Requests that meet in one cycle have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in one cycle
     - Outcome
   * - Ring write and snapshot read
     - The write goes first, the read one cycle later.
   * - Ring write into a full ring and ``ring_advance``
     - If the read pointer still addresses the snapshot's entry, the advance frees it, so both pointers move by one and
       ``ring_overrun`` is not set. Otherwise the advance is ignored and the write overwrites the oldest entry.
   * - ``ring_advance`` on an empty ring
     - Ignored, also when a write is issued in the same cycle.
   * - ``ring_overrun_clear`` and an overwrite
     - ``ring_overrun`` stays set.

Two-way difference
------------------

When ``meas_valid`` and ``meas_report`` are high in cycle *n*, the unit reads the report entry at ``meas_report_addr``
through port B (``rpt_b_men`` = ``rpt_b_ren`` = 1 in cycle *n* + 1). Because ``meas_valid`` comes with the tracking
update's done strobe, the tracking update has finished its port A write by then, and ports A and B never address one entry
in the same cycle. Port B is idle in every other cycle.

A report entry has the message data layout of `Transmit message`_. The unit forms the two-way difference when all of
these hold:

* the addressee field [63:58] equals ``cfg_node_id``,
* the frame tag field [57:48] equals ``meas_held_tag``,
* the range-valid bit [32] is 1,
* ``meas_held_valid`` is 1.

The reserved field [47:33] is not checked. The difference is

.. math::

   \mathit{diff} = \mathit{meas\_held\_range} - \mathit{reported\_range} \quad (\mathrm{mod}\ 2^{32})

read as a signed 16.16 number of chips, where the reported range is field [31:0]. The unit then raises ``diff_valid`` and
``twoway_event`` with ``diff_value`` = *diff* in cycle *n* + 4 and writes a kind 1 entry with word 2 = *diff* and word 3 =
the reported range. When a condition fails, nothing is passed on and no kind 1 entry is written.

Records must be at least six cycles apart, which one record a slot always is. An assertion checks this.

Both ranges are in the own time of the node that measured them (see the tracking update's `Own time` section). A
peer's entry that starts in frame 80k is completed in frame 80k + 79, in the peer's slot. Because the record carries
the held range from before that slot's update, the entry is differenced against the range held in frame 80k - 1, whose
tag it carries. This holds for every own slot of the receiving node. A sender whose own slot is 0 sends each bit one
frame late (see the clock filter's `Message` section), so its entries complete in frame 80k + 80 and never match.
You must therefore give every node that takes part in two-way exchanges an own slot other than 0.

Transmit message
----------------

Every 80 frames the unit loads the next message into the clock filter's transmit message buffer. The message reports to
one peer the code pseudorange of that peer that this node measured in the frame before the load.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:58
     - Addressee, the peer number of the node the report is for
   * - 57:48
     - Frame tag, index mod 1024 of the frame in which the range was measured
   * - 47:33
     - zero
   * - 32
     - Range valid. When 0, the range field is zero and a receiver must not use it.
   * - 31:0
     - Code pseudorange of the addressee, unsigned 16.16 chips

Timing
~~~~~~

The unit classifies each frame by its index modulo 80 at the frame's first sample. It samples ``cur_frame`` in the cycle
after the first sample, so the index may change either with the first sample or one cycle later.

* At the start of a frame with index mod 80 = 78, the unit chooses the addressee. It scans the peers in turn, starting after
  the last peer it chose (after reset, starting at peer 0), and takes the first peer *p* with ``cfg_peer_en[p]`` = 1 and
  *p* ≠ ``cfg_node_id``. The peer it chose last is scanned last, so it is taken again only if no other peer qualifies. The
  scan reads ``cfg_peer_en`` and ``cfg_node_id`` while it runs and takes at most 64 cycles.
* In the frame with index mod 80 = 79, the unit keeps the code pseudorange of the record with ``meas_peer`` = addressee,
  ``meas_frame`` mod 80 = 79, ``meas_locked`` = 1 and ``meas_invalid`` = 0, together with ``meas_frame`` mod 1024 as the
  tag.
* At the start of a frame with index mod 80 = 0, ``msg_load`` is high four cycles after the cycle of the frame's first
  sample, with ``msg_data`` valid in the same cycle.

The loaded message is made as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - ``msg_data``
   * - ``cfg_host_msg`` = 1
     - ``cfg_tx_msg``, whatever else holds
   * - Addressee chosen and its record kept
     - Addressee, the record's tag, range valid, the record's code pseudorange
   * - Addressee chosen but no record kept
     - Addressee, tag = (frame index at the load − 1) mod 1024, range valid = 0, range = 0
   * - No addressee chosen since the last load
     - Addressee = ``cfg_node_id``, tag = (frame index at the load − 1) mod 1024, range valid = 0, range = 0

No record is kept when the addressee is not tracked, not locked or invalid in that frame, and when its record comes after
the load. No addressee is chosen when no peer other than the node itself is enabled, and when no frame with index mod 80 =
78 has started since the last load. That happens after every reset. The frame index wraps from 61,439 to 0, a
multiple of 80 and of 1,024, so the loads and tags run on across the wrap. A message addressed to the sender's own peer number
is taken by no receiver. The scan and the kept record advance as usual while ``cfg_host_msg`` = 1.

Reset
-----

``rst_n`` is the core datapath reset, so it is asserted by the chip reset, by the datapath soft reset and while memory
BIST runs. Every register of the unit returns to zero, apart from the round-robin position, which restarts so that the next
scan starts at peer 0.

The ring does not survive a datapath soft reset. Both pointers return to 0, so the ring is empty, and ``ring_overrun`` is
cleared. The unit does not clear the ring memories, whose old contents are unreachable until they are overwritten. BIST
leaves them all zero. A snapshot or two-way read in progress at reset is lost without ``ring_snap_ack`` or ``diff_valid``,
and a requester waiting for ``ring_snap_ack`` must stop waiting when it sees the datapath in reset. ``msg_data`` returns to
zero without a ``msg_load``. The first message after reset has no addressee (see the table above).
