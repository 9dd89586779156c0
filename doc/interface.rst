Zephyr-SGM interface
====================

Zephyr-SGM receives eight subcarrier lanes from the coherent DSP, checks each
lane's frame overhead, deskews the members of each subcarrier group and packs
their payload words, in member order, into 512-bit rows for up to eight
clients. This note defines what is seen at the ports and registers. It is the
reference for the testbench and the Python model, so every rule that a test
needs is stated here once.

The lane count is the parameter ``LANES`` (8 planned, 6 to 8 accepted). Groups
and clients are the same thing seen from two sides: group ``g`` is client
``g``, for ``g`` from 0 to 7 at every ``LANES``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 1.1 GHz (909 ps). Clocks the lane ports, the data path, the
       register file and the client bus.
   * - ``axi_clk``
     - AXI4-Lite clock, ``clk`` divided by two outside the block. Its rising
       edges coincide with every other rising edge of ``clk``. Clocks only
       the AXI4-Lite port and ``irq``.
   * - ``rst_n``
     - Core reset, active low, synchronous to ``clk``.
   * - ``axi_rst_n``
     - AXI reset, active low, synchronous to ``axi_clk``.
   * - ``scan_en``
     - Scan shift enable, low in functional use.

Both clocks are timed together, so every signal between them is an ordinary
one-core-cycle path and no synchronizer is used.

Core reset
^^^^^^^^^^

``rst_n`` is sampled at every ``clk`` edge. An edge that samples it low is a
reset edge. The core registers take their reset values three edges after
each reset edge, so a reset whose first reset edge is E and whose last is L
holds the core in reset at the edges E+3 to L+3. The lane inputs pass the
same three register stages, so the lane word sampled at the first edge that
samples ``rst_n`` high is the first word processed.

A core reset alone clears the lane framers, the deskew queues, the packers,
the distribution queues, both lane maps, the resize state and every counter
and register of the register file. ``client_valid`` is low after edge E+3
until rows flow again. After the reset every lane is unmapped. Its framer
still hunts, locks and counts CRC errors, but its words are discarded until
software maps the lane.

The AXI4-Lite port is not reset by ``rst_n``, and it accepts no transfer
while the core is in reset:

- The port sees the reset at the first ``axi_clk`` edge after E. A request
  can still be accepted at that edge. From the next ``axi_clk`` edge on,
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low, so no
  handshake falls on an edge from E+3 to L+3.
- Every request accepted at or before the edge that sees the reset, whose
  response (BVALID or RVALID) that edge does not sample high, one that
  would rise at that edge included, is answered with SLVERR (``2'b10``). A write counts as accepted once its AW or its W is
  accepted. A read answered so returns zero data. A response already
  presented stays as it is until its handshake.
- READY is high, at the latest, at the fourth ``axi_clk`` edge after both
  the first ``clk`` edge that samples ``rst_n`` high and the handshake of
  every response still pending, whether presented before the reset or
  answering a request that the reset caught. From then on requests are
  served normally and see reset values.

A request accepted before the reset may or may not have reached the core.
Its effect, if any, is cleared by the reset. Every accepted request gets
exactly one response.

AXI reset
^^^^^^^^^

``axi_rst_n`` is sampled at every ``axi_clk`` edge. An AXI reset alone clears
only the AXI4-Lite front end and ``irq``: READY and the response valids are
low from the first edge that samples it low. Maps, counters and traffic are
not affected. A request that the core had taken before the AXI reset is
completed inside the core, but its response is dropped, and a request
accepted after the reset never receives an older response. In the ``axi_clk``
cycle after the first edge that samples ``axi_rst_n`` high, AWREADY, WREADY
and ARREADY are high, so a request presented in that cycle is accepted at its
end.

Lane inputs
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``lane_valid``
     - ``LANES``
     - Bit ``n`` qualifies lane ``n``'s word in this cycle.
   * - ``lane_sof``
     - ``LANES``
     - Bit ``n`` marks lane ``n``'s word as a frame's overhead word. Read only
       with ``lane_valid``.
   * - ``lane_data``
     - 64 x ``LANES``
     - Lane ``n`` in bits ``64n+63`` to ``64n``.

Each lane carries at most three valid words in any four consecutive cycles.
There is no backpressure. A frame is 256 valid words: the overhead word,
flagged by ``lane_sof``, then 255 payload words. Idle cycles may fall anywhere.

Overhead word
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``group``
     - Group (client ID) of the lane in this frame.
   * - 60:58
     - ``member``
     - Member index of the lane in its group.
   * - 57:50
     - ``mfc``
     - Multiframe count, one more each frame, modulo 256.
   * - 49
     - ``rsz_req``
     - Resize request.
   * - 48:41
     - ``rsz_target``
     - Target MFC of the resize, the first frame under the new map.
   * - 40:38
     - ``rsz_group``
     - The lane's group from the target frame on.
   * - 37:35
     - ``rsz_member``
     - The lane's member index from the target frame on.
   * - 34:8
     - reserved
     - Sent as zero. Covered by the CRC, otherwise ignored.
   * - 7:0
     - ``crc``
     - CRC-8 over bits 63 to 8.

The CRC is CRC-8 with the polynomial x^8 + x^2 + x + 1 (``0x07``), initial
value zero, no reflection and no final inversion, computed over bits 63 down
to 8, most significant bit first. For example, an overhead word whose bits
63 to 8 are ``0x00000000000001`` has the CRC ``0x07``.

Frame lock
^^^^^^^^^^

Each lane has a framer with two states, hunt and lock. After a core reset it
hunts.

- In hunt, every valid word is discarded. A valid word with ``lane_sof`` high
  and a good CRC takes the framer to lock, and that word is the overhead of
  the lane's first frame. Its MFC is taken as it is, and its group and
  member are checked as at any overhead position, so a mismatch loses that
  frame (``FIELD_ERRORS``, ``FRAMES_LOST``) and counts toward two lost
  frames in a row.
- In lock, the framer counts valid words, and every 256th valid word is the
  next frame's overhead. The expected MFC is the last frame's plus one.
- An overhead position is good when the word has ``lane_sof`` high, a good
  CRC, the expected MFC, and, if the lane is mapped for that frame, the
  ``group`` and ``member`` that the map gives it for that frame (see
  *Resize*). A good frame's 255 payload words are passed on.
- Otherwise the frame is lost: none of its payload words are passed on, and
  its MFC is taken as the expected one. The lane stays in lock and counts on.
- Two lost frames in a row take the framer back to hunt, at the second one's
  overhead position. This is a loss of lock.
- A word with ``lane_sof`` high at a payload position is taken as payload,
  and its ``lane_sof`` is ignored.

A lost frame is counted once, in ``FRAMES_LOST``. A bad CRC at an overhead
position with ``lane_sof`` high also counts in ``CRC_ERRORS``. A good CRC with a wrong MFC, group or
member, or an overhead position without ``lane_sof``, counts in
``FIELD_ERRORS``. In hunt, a word with ``lane_sof`` high and a bad CRC counts
in ``CRC_ERRORS`` only. An unmapped lane frames and counts the same way but
passes nothing on, and its group and member fields are not checked.

Groups and client words
-----------------------

The lane map gives each lane an enable, a group (0 to 7) and a member index.
The enabled lanes of group ``g`` are its members, and their member indices
must be exactly 0 to ``M-1``, where ``M`` is the number of members. A group
with no members is idle.

The members of a group are aligned by MFC. Frame ``F`` of the group is
delivered only if every member delivered a good frame ``F``. If any member
lost frame ``F``, the whole group drops frame ``F``: no payload word of frame
``F`` of any member reaches the client.

Within a delivered frame, client word ``i`` (from 0 to ``255 M - 1``) is
payload word ``floor(i / M)`` of member ``i mod M``. The client stream of
group ``g`` is the sequence of its delivered frames' client words, in MFC
order. A client row is eight consecutive words of that stream, word 0 in bits
63 to 0. Rows run on across frame boundaries and across dropped frames
without padding, so a frame does not start a new row.

After a resynchronization of the group (below), the stream starts again: the
partly filled row is discarded, and the next row starts with the first
delivered frame.

Deskew
^^^^^^

Each lane has storage for 128 payload words: words that the framer has passed
on and that the lane's group has not yet packed. The block absorbs a skew of
up to 112 words between any two lanes. Skew is measured at the lane ports: a
lane's skew behind another, for frame ``F``, is the number of payload words
of frame ``F`` that the other lane has received when this lane receives frame
``F``'s overhead, counting a word that the other lane receives in that same
cycle.

- Skew error. When a member accepts the overhead of frame ``F`` (good or
  lost) and another member of the same group for that frame has already
  received more than 112 payload words of frame ``F``, or has already
  reached a later frame, one skew error is counted in ``SKEW_ERRORS`` and the
  ``SKEW`` interrupt bit is set. Data is not affected.
- Overflow. A payload word that finds its lane's storage full (128 words) is
  an overflow. It is counted in the lane's ``OVERFLOWS`` and the lane's group
  is resynchronized.

In an aligned group, 112 words of skew cause no overflow at any gap phase.
At 128 words or more an overflow always occurs.

Resynchronization
^^^^^^^^^^^^^^^^^

A group is resynchronized after an overflow or a loss of lock of one of its
members, and after ``APPLY`` changes its members. An overflow or a loss of
lock belongs to the group that the map gives the lane's current frame to. All its members' stored
words are discarded (its members under the map of the frame it is reading,
which during a resize is the active map until the group starts frame
``T``), its partly filled row is discarded, and each member
discards its payload words until its next overhead position. The group then
aligns again on the first frame that all its members have, dropping earlier
frames of the members that are ahead. A member stores such an earlier frame
until every member's first frame has reached the group, so it can overflow
once before the group aligns, and that overflow is counted and
resynchronizes the group like any other. The flush discards every word stored on
a member's lane, whichever group the word is for. A group that has started a
frame of a flushed lane and not yet finished it loses the rest of that frame
and is resynchronized too, in the cycle of the flush. Each resynchronization is counted in
``RESYNCS`` and sets the ``RESYNC`` interrupt bit.

Triggers that reach their lane ports in the same cycle give one
resynchronization, and triggers in different cycles give one each. Whether
an overflow of another member in the four cycles after the first
overflowing word is counted is free. An overhead of another member that
reaches its lane port within four cycles of the trigger may fall on either
side of the flush.

The members that a group aligns on are those that the map of each frame
gives it. A group that is resynchronized during a resize, before it has
started frame ``T``, still waits for a lane that leaves it for that lane's
frames before ``T``, but from frame ``T`` on it waits only for its members
under the shadow map. It never waits for the head of a lane that has left,
whether that lane is idle or busy in its new group, so its remaining members
store no more words than their skew needs.

A group that has not started a frame of a flushed lane keeps its partly
filled row and is not resynchronized. It drops that frame, because the lane
no longer delivers it, and goes on with the next frame that all its members
have. A start is only decided against a flush to within two cycles: when the
last member's first payload word of the frame reaches its lane port no more
than two cycles before or after the flush (the overflowing word, or the
overhead position at which lock is lost), the group may take either one
first. Only ``RESYNCS`` and the partly filled row show which, and in both
cases the flush costs the group no frame after the one that it breaks.

Client bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``client_valid``
     - 1
     - A row is on the bus in this cycle.
   * - ``client_id``
     - 3
     - The client (group) of the row.
   * - ``client_data``
     - 512
     - The row, client word 0 in bits 63 to 0.

The bus is valid-only, with no backpressure, and carries at most one row a
cycle. Each client's rows leave in stream order. Each client can queue 16
rows. When several clients have rows, the bus serves them in round-robin
order of client ID, starting after the last client served. The order in
which rows of different clients appear is otherwise free, and a test must
check each client's rows in order but may not assume an interleaving.

Latency
^^^^^^^

With a client's queue empty and no other client on the bus, the row that
holds a group's latest member word is on the bus at most 17 ``clk`` cycles
after that word is at the lane port. The latest member word is the last of
the words in the row to reach its lane port. After a resize that leaves the
group's members with stored words, the limit applies once those words have
drained, and the members then return to it under continuous traffic.

A row leaves only once every member's overhead of each frame in it has
arrived. Where such an overhead reaches its lane port after the row's latest
word (after a dropped frame, for example), the limit counts from that
overhead.

AXI4-Lite port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1
     - in, out
   * - ``s_axi_awaddr``
     - 12
     - in
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1
     - in, out
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_wstrb``
     - 4
     - in
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1
     - out, in
   * - ``s_axi_bresp``
     - 2
     - out
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1
     - in, out
   * - ``s_axi_araddr``
     - 12
     - in
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1
     - out, in
   * - ``s_axi_rdata``
     - 32
     - out
   * - ``s_axi_rresp``
     - 2
     - out
   * - ``irq``
     - 1
     - out, on ``axi_clk``

The port serves one request at a time. A write needs both AW and W, which
may arrive in either order or together. When a complete write and a read are
both presented to an idle port, the write is served first, so the read
returns the written value. Every output comes from an ``axi_clk`` register.
Address bits 1 and 0 are ignored. WSTRB selects the bytes written. A write or
read of an address that is not in the map gets SLVERR, and a read of one
returns zero. A write to a read-only register is ignored and answered OKAY.

Registers
---------

All registers are 32 bits. Fields not listed read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5347_4D01
     - Block identifier and version.
   * - 0x004
     - ``CONFIG``
     - RO
     - ``LANES``
     - 3:0 number of lanes.
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - 0 ``APPLY``, 1 ``ARM``, 2 ``DISARM``, 8 ``CLEAR_COUNTERS``. Writing 1
       starts the action. Several actions in one write are carried out in
       bit order. Reads return zero.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 ``ARMED``, 1 ``COMMITTED``, 15:8 committed target MFC (valid
       only while ``COMMITTED`` is set), 23:16 lanes in lock (bit ``16+n``
       for lane ``n``).
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``CRC``, 1 ``FIELD``, 2 ``LOCK_LOST``, 3 ``SKEW``, 4 ``OVERFLOW``,
       5 ``RESYNC``, 6 ``MAP_ERROR``, 7 ``RESIZE_DONE``.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``.
   * - 0x020 + 4n
     - ``SHADOW_MAP[n]``
     - RW
     - 0
     - 0 ``ENABLE``, 6:4 ``GROUP``, 10:8 ``MEMBER``, for lane ``n``.
   * - 0x040 + 4n
     - ``ACTIVE_MAP[n]``
     - RO
     - 0
     - The map in force for lane ``n``, same fields.
   * - 0x080
     - ``SKEW_ERRORS``
     - RO
     - 0
     - Counter.
   * - 0x084
     - ``MAP_ERRORS``
     - RO
     - 0
     - Counter.
   * - 0x088
     - ``RESYNCS``
     - RO
     - 0
     - Counter.
   * - 0x100 + 16n
     - ``CRC_ERRORS[n]``
     - RO
     - 0
     - Counter, lane ``n``.
   * - 0x104 + 16n
     - ``FIELD_ERRORS[n]``
     - RO
     - 0
     - Counter, lane ``n``.
   * - 0x108 + 16n
     - ``FRAMES_LOST[n]``
     - RO
     - 0
     - Counter, lane ``n``.
   * - 0x10C + 16n
     - ``OVERFLOWS[n]``
     - RO
     - 0
     - Counter, lane ``n``.
   * - 0x200 + 4g
     - ``ROWS[g]``
     - RO
     - 0
     - Counter of rows sent to client ``g``.

Map and lane registers of lanes at ``LANES`` and above read zero and ignore
writes. Every counter is 16 bits wide, in bits 15 to 0, and wraps. A counter
is read at the core cycle in which the core takes the request. An event in
that same cycle is included in the value read, and no event is ever lost.
``CLEAR_COUNTERS`` sets every counter to zero, and the events of the clearing
cycle are counted after it (a counter that takes one event in that cycle
reads one).

An ``IRQ_STATUS`` bit is set by its event and cleared by writing 1. When the
event and the clearing write fall in one cycle, the bit stays set.
``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, and
follows it within two ``axi_clk`` cycles. A read of ``IRQ_STATUS`` that is
answered OKAY agrees with ``irq``. In the ``axi_clk`` cycle in which RVALID
rises, ``irq`` is high exactly when the value read has a bit set that is
also set in ``IRQ_ENABLE``, so a handler never reads a status that lacks the
cause of the ``irq`` it sees with the response.

Map changes
-----------

Software writes the new map into ``SHADOW_MAP`` and then either applies it at
once or arms a resize. A shadow map is valid when, for every group, the
member indices of its enabled lanes are exactly 0 to ``M-1``.

- ``APPLY`` copies the shadow map into the active map at once. Every group
  whose set of members (lane and index) changes is resynchronized. It is
  refused when the shadow map is not valid or a resize is armed. It takes
  effect for every lane in the same cycle, at most ten ``clk`` cycles after
  its write is accepted. An overhead that reaches its lane port before then
  is checked against the old map. ``APPLY`` is also how software maps the
  lanes after a core reset, with no resize request in any overhead: each
  group then starts with the first frame that all its members have, and a
  member still hunting starts with the frame it locks on.
- ``ARM`` arms a resize from the active map to the shadow map. It is refused
  when the shadow map is not valid, when it equals the active map, when a
  group that has members in the active map has none in the shadow map
  (its partly filled row could never be completed), or when a resize is
  already armed.
- ``DISARM`` cancels an armed resize that has not committed. After the commit
  it has no effect.
- While a resize is armed, writes to ``SHADOW_MAP`` are answered SLVERR and
  change nothing, until the resize completes or is cancelled.

Each refused action, and each resize error below, counts once in
``MAP_ERRORS`` and sets ``MAP_ERROR``. Errors of several lanes in one cycle
count one each. A refused shadow write is answered SLVERR and is not
counted.

Resize
^^^^^^

A moving lane is one whose shadow entry differs from its active entry: it is
enabled in one map only, or enabled in both with another group or member.
The group and member of a disabled entry are ignored. The transmitter announces the resize in the overhead of
every moving lane, in frame ``T-1`` or earlier, with ``rsz_req`` set,
``rsz_target`` = ``T``, and ``rsz_group`` and ``rsz_member`` equal to the
lane's shadow entry. A lane that leaves every group announces with any
``rsz_group`` and ``rsz_member``.

- The resize commits when every moving lane has announced the same target
  ``T`` in a good frame while armed. ``STATUS.COMMITTED`` is then set, with
  ``T`` in ``STATUS``.
- From the commit on, every frame with MFC ``T`` or later (within 127 frames
  after ``T``) uses the shadow map, for the overhead check and for grouping,
  and earlier frames use the active map. A resize still committed at frame
  ``T+128`` therefore groups that frame and the later ones by the active map
  again, and a group with members only in the shadow map receives nothing
  from them.
- A group stops using the old map once its old members have finished frame
  ``T-1``, and starts under the new map with frame ``T``. A lane that
  changes group is read by its old group up to frame ``T-1`` and by its new
  group from frame ``T``. A group that had no members starts with frame
  ``T``. Every group keeps its partly filled row, so no word is lost,
  duplicated or reordered.
- The resize completes when every lane has received an overhead at or after
  frame ``T`` (or is unmapped in both maps) and every group has started
  frame ``T``. The shadow map is then the active map, ``ARMED`` and
  ``COMMITTED`` clear and ``RESIZE_DONE`` is set.
- A group that drops frame ``T`` has started it for this rule. It drops the
  frame once every member has reached frame ``T`` and one of them has lost
  it, or once a member has passed frame ``T``. A group that aligns on a
  later frame has started frame ``T`` as well.

A frame ``T`` lost by a member therefore does not hold the resize back until
the group's next delivered frame, and a resize never stays committed because
a frame was lost, even while traffic pauses after frame ``T``. When the
dropping group is the last to meet the rule, ``ARMED`` and ``COMMITTED``
clear, ``ACTIVE_MAP`` reads the new map and ``RESIZE_DONE`` is set once it
has dropped frame ``T``, within frame ``T`` of its members. The client bus
does not depend on when the resize completes. The dropping group's stream
carries its frames up to ``T-1`` from its old members and then its next
delivered frame (normally ``T+1``) from its new members, with no word of
frame ``T`` and no padding.

These are resize errors. Each cancels an armed resize that has not committed
and changes no map:

- a request in a good frame while no resize is armed, or from a lane that is
  not moving;
- a request whose target is not ahead of the frame that carries it (``T``
  minus that frame's MFC, modulo 256, not from 1 to 127);
- a request whose group or member differs from the lane's shadow entry;
- a target that differs from one already announced in this resize;
- a moving lane that reaches frame ``T`` before the commit.

After the commit, a request that repeats ``T`` is ignored, from any lane, and
any other request is an error that changes nothing.

These rules were settled while the resize protocol and the read side were
model-checked at two lanes and two groups:

- A group discards a stored frame only when the map of that frame's own MFC
  gives the lane to the group. A new group that waits for frame ``T`` never
  takes the old group's frame ``T-1`` away from it.
- A stored frame that the map of its MFC gives to no group is discarded at
  once, so it cannot block the lane.
- When several lanes announce their first request in the same cycle, the
  lowest lane's target is the reference, and every lane that differs from it
  is an error.
- A resize that is committed can only complete. If a mapped lane never
  reaches ``T``, the resize stays committed until a core reset.

Contention
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two lanes of a pair on one deskew macro
     - Each lane's words stay in order. A lane's row write never waits more
       than three cycles, and no word is lost below the overflow limit.
   * - A write and a read on one distribution bank
     - The read goes first and the write waits. Both complete, and each
       client's rows keep their order.
   * - Complete rows of several clients in one cycle
     - Up to two are taken into the distribution store, and the others
       wait in their packers. Which rows are taken first is free, and every
       client's rows keep their order.
   * - Two clients ready in one cycle
     - Round-robin by client ID, as above.
   * - AXI write and read presented together
     - The write is served first.
   * - A counter read as it increments
     - The increment is included in the value read.
   * - A shadow map write while a resize is armed
     - SLVERR, no change.
   * - ``APPLY`` or ``ARM`` while a resize is armed
     - Refused, counted in ``MAP_ERRORS``.
   * - ``DISARM`` and the announcement that would commit, in one cycle
     - The resize is cancelled, and the announcement is not an error.
   * - An ``IRQ_STATUS`` event in the cycle of its clearing write
     - The bit stays set.

Scan
----

``scan_in`` and ``scan_out`` are 16 bits each. With ``scan_en`` high, every
flip-flop shifts on ``clk`` or ``axi_clk`` in one of 16 chains. In functional
use ``scan_en`` is low and ``scan_in`` is ignored. In the RTL, before the
chains are stitched, ``scan_out`` is driven low. In the stitched netlist it
shows the last flop of each chain, which carries no meaning in functional use
and may be unknown after reset.

The kit's scan flop has only an inverted output, so each chain inverts once
per flop and once per inverter that the layout added on it. A pattern comes
out of ``scan_out`` after as many shift cycles as the chain has flops, true
or inverted as the chain's inversion count is even or odd.
