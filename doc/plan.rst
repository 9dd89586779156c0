Zephyr-SGM plan
===============

Zephyr-SGM is the receive-side subcarrier-group client mapper of a 400G
point-to-multipoint coherent hub DSP. It takes eight 64-bit subcarrier lanes,
checks each lane's frame overhead, deskews the members of each subcarrier
group, packs each group's words in member order into 512-bit client rows, and
drains the rows onto one valid-only client bus. It is built flat on ASAP7 at
1.1 GHz with eight ``fakeram7_64x256`` macros on an L-shaped outline.

What is seen at the ports and registers is defined in the interface note.
This plan covers the structure, the sizes and margins, the floorplan and the
clocking.

Data flow
---------

.. code-block:: text

   lane ports --> lane front --+--> gearbox --> deskew macro (pair) --+
   (west)        (framer, CRC) |                                      |
                               +---------- forwarding ----------------+--> read buffer
                                                                            |
                     group align <-- head MFC, frame marks -----------------+
                          |                                                 |
                     group packer (rotation loop, crosspoints) <-- head word
                          |
                     complete row --> distribution store (4 macros, 2 banks) --> client out --> client bus
                                         (bypass when the client is empty)          (east)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``sgm_lane_front``
     - ``LANES``
     - Input registers matched to the reset pipeline, framer, CRC-8, field
       checks against the map of the frame's MFC, frame records, gearbox into
       four-word rows, forwarding to the read buffer, occupancy and
       overflow.
   * - ``sgm_deskew_port``
     - ceil(``LANES``/2)
     - One macro per lane pair (the last may hold one lane), 32 rows a lane,
       write and read pointers, one access a cycle with writes first,
       registered macro inputs and outputs.
   * - ``sgm_read_buffer``
     - ``LANES``
     - Twelve words and the frame records of one lane, the head word and its
       frame mark to the packers.
   * - ``sgm_lane_array``
     - 1
     - The lane fronts, deskew ports and read buffers, wired by lane pair.
   * - ``sgm_group_align``
     - 8
     - Frame alignment of one group: target frame, member table for that
       frame, drop and discard, resynchronization, skew check.
   * - ``sgm_group_packer``
     - 8
     - Rotation loop, crosspoints, packing row and complete row of one group.
   * - ``sgm_group_array``
     - 1
     - The eight aligners and packers and the take and flush wiring.
   * - ``sgm_dist_store``
     - 1
     - Four macros as two banks of 512-bit rows, 16 rows per client, write
       scheduling from the complete rows, bank reads, bypass.
   * - ``sgm_client_out``
     - 1
     - Round-robin over clients and the output register.
   * - ``sgm_resize_coord``
     - 1
     - Active and shadow maps, decoded member tables, arming, commit and
       completion of a resize.
   * - ``sgm_regfile``
     - 1
     - Register map, counters, interrupt status, on ``clk``.
   * - ``sgm_axil_slave``
     - 1
     - AXI4-Lite front end on ``axi_clk``, request and response handshake to
       the register file, core reset flag, ``irq`` register.
   * - ``sgm_reset_pipe``
     - 1
     - ``rst_n`` pin register and the distribution stage, one output per
       unit.
   * - ``sgm_clock_gate``, ``sgm_sram_64x256``
     - many, 8
     - Wrappers of the kit's clock gate and of the SRAM macro.

Internal interfaces
-------------------

Every unit has ``clk``, an active-high synchronous ``rst`` from the reset
pipeline, and ``scan_en`` where it holds a clock gate. ``L`` is ``LANES`` and
``G`` is 8. Vectors are packed, lane ``n`` or group ``g`` in the lowest
position first.

Map outputs of ``sgm_resize_coord``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

All registered.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``act_enable``, ``shd_enable``
     - L
     - Lane enabled in the active and shadow map.
   * - ``act_group``, ``shd_group``
     - 3L
     - Group of each lane.
   * - ``act_member``, ``shd_member``
     - 3L
     - Member index of each lane.
   * - ``act_count``, ``shd_count``
     - 4G
     - Members of each group.
   * - ``act_lane``, ``shd_lane``
     - 3 x 8G
     - Lane of member ``i`` of group ``g`` at bits ``3(8g+i)+2`` to
       ``3(8g+i)``. Undefined for ``i`` at or above the count.
   * - ``commit_valid``
     - 1
     - A resize is committed.
   * - ``commit_mfc``
     - 8
     - Its target frame ``T``.
   * - ``group_resync``
     - G
     - One-cycle request to resynchronize a group (``APPLY``).

The map for frame ``F`` is the shadow map when ``commit_valid`` is high and
``F - commit_mfc`` modulo 256 is below 128, and the active map otherwise.
Every unit that needs the map of a frame selects it this way.

Lane side, ``sgm_lane_array`` to the rest
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``head_valid``
     - L
     - out, flop
     - The lane has a head item: a payload word or a lost-frame record.
   * - ``head_lost``
     - L
     - out, flop
     - The head item is a lost-frame record and carries no word.
   * - ``head_first``
     - L
     - out, flop
     - The head word is payload word 0 of its frame (or the head is a lost
       record).
   * - ``head_mfc``
     - 8L
     - out, flop
     - MFC of the head item's frame.
   * - ``head_word``
     - 64L
     - out, flop
     - The head word.
   * - ``take``
     - L
     - in
     - Pops the head item in this cycle. Only with ``head_valid``.
   * - ``flush``
     - L
     - in
     - Discards the lane's stored items and its words up to the next
       overhead position.
   * - ``oh_event``
     - L
     - out
     - The framer in lock accepted an overhead position (good or lost) in
       this cycle, with ``frame_mfc`` already updated.
   * - ``frame_mfc``
     - 8L
     - out, flop
     - MFC of the frame the framer is receiving.
   * - ``frame_pos``
     - 8L
     - out, flop
     - Payload words of that frame received so far, 0 to 255.
   * - ``locked``
     - L
     - out, flop
     - The framer is in lock.
   * - ``req_valid``
     - L
     - out
     - A good overhead with ``rsz_req`` set was accepted in this cycle.
   * - ``req_mfc``, ``req_target``
     - 8L each
     - out
     - That frame's MFC and the requested target.
   * - ``req_group``, ``req_member``
     - 3L each
     - out
     - The requested group and member.
   * - ``ev_crc``, ``ev_field``, ``ev_lost``, ``ev_overflow``,
       ``ev_lock_lost``
     - L each
     - out
     - One-cycle counter and interrupt events.

Each lane delivers its frames as a sequence of items. A good frame is 255
words, the first with ``head_first``. A lost frame is one record with
``head_lost`` and ``head_first``. Items are pushed only for frames that are
mapped (by the map of the frame's MFC) and received after the last flush.

Group side, ``sgm_group_array``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``row_valid``
     - G
     - out, flop
     - Group ``g`` holds a complete row.
   * - ``row_data``
     - 512G
     - out, flop
     - The complete rows.
   * - ``row_ready``
     - G
     - in
     - The row is taken in this cycle. The packer may complete a new row in
       the same cycle.
   * - ``group_frame``
     - 8G
     - out, flop
     - The frame that group ``g`` is aligning or packing.
   * - ``group_started``
     - G
     - out, flop
     - Group ``g`` has started packing (or dropping) ``group_frame``.
   * - ``ev_skew``, ``ev_resync``
     - G each
     - out
     - One-cycle events.

A packer that holds a complete row not yet taken completes no other row, so
the distribution store can hold it back without losing data.

Distribution side
^^^^^^^^^^^^^^^^^

``sgm_dist_store`` takes ``row_valid``, ``row_data`` and returns
``row_ready``. ``sgm_client_out`` drives ``client_valid``, ``client_id`` and
``client_data`` from its output register.

Register file
^^^^^^^^^^^^^

``sgm_regfile`` takes the event vectors above, ``locked``, the resize status
and the request from ``sgm_axil_slave``. It gives ``sgm_resize_coord`` the
shadow map writes and the control actions, and ``sgm_axil_slave`` the
response and the interrupt level.

Sizes and margins
-----------------

Lane rate
^^^^^^^^^

A lane carries at most three words in four cycles, and one word in 256 is
overhead, so the payload rate of a lane is 0.75 x 255/256 = 0.7471 words a
cycle. At eight lanes this is 5.977 words, or 0.7471 rows of eight words, a
cycle: 747.07 rows per 1000 cycles, or 420.8 Gb/s of payload at 1.1 GHz. The
goal is at least 746 rows per 1000 cycles, measured over at least 30 whole
frames (10,240 cycles), because a 1000-cycle window can lose up to two rows
to the phase of the last row.

Deskew queues
^^^^^^^^^^^^^

Each lane owns 32 rows of four words in the macro of its pair, so 128 words,
and the macro's 64 rows hold two lanes. We count a lane's storage as every
payload word that the lane front has passed on and the packer has not taken,
wherever it sits (gearbox, held row, macro, read in flight or read buffer),
and allow 128 words. The physical room is larger (4 + 4 + 128 + 12 = 148
words), so the count, not the macro, decides an overflow.

The read buffer holds twelve words, not eight. A refill takes five cycles
from the read decision to the head and two more for the credit to return,
so with eight words a lane with a backlog was read at only about 0.75 words
a cycle and its backlog never shrank. With twelve words both lanes of a pair
drain at about one word a cycle.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Row writes of one lane at full rate
     - 0.7471 / 4 = 0.187 a cycle
   * - Port load of a pair, writes and reads in balance
     - 2 x 2 x 0.187 = 0.75 accesses a cycle
   * - Port load while both read buffers catch up at one word a cycle
     - 0.374 + 0.5 = 0.87 accesses a cycle
   * - Storage counted per lane
     - 128 words
   * - Skew absorbed between any two lanes
     - 112 words
   * - Margin for words in flight
     - 16 words

The margin covers what the leading lane receives between the latest member's
overhead and the first take of the group: two input register stages, the
gearbox and read buffer stages, the align step and the gap phase of a lane
at three words in four. At 112 words of skew the leading lane holds at most
about 120 words, and at 128 words it must overflow, because it has received
128 words of the frame before the latest member's first payload word can be
taken. A skew above 112 words is reported by the skew check whether or not
it overflows.

Distribution queues
^^^^^^^^^^^^^^^^^^^

The four macros form two banks, each two macros side by side for the low and
high 256 bits of a row. A client owns 16 rows in eight pairs, and the two
rows of a pair stand at one address in different banks, so eight rows of
each macro's 64 belong to each of the eight clients (address = client x 8 +
row / 2). Rows arrive at up to 0.75 a cycle for all clients together and
leave at up to one a cycle. At full rate nearly every row goes through a
bank, one write and one read, so each bank is about 75% busy when the rows
are spread evenly over the two.

The even row of a pair can take either bank, and the odd row takes the
other one. The store keeps the bank of each pair's even row, so reads still
follow row order. The intake takes up to two rows a cycle, one for each
bank, from one round-robin pointer. The preferred bank takes the first
request after the pointer and the other bank the last one, so the two picks
need no second arbiter in series, and the pointer moves past the first pick.
The preferred bank is the one that holds fewer rows, and on a tie the one
that did not take the last row. Clients that complete rows in the same
cycles therefore spread over both banks whatever their group IDs, and no
client waits behind the same clients in every round.

A read wins its bank. The output pick sends a read to a request stage, and
at the next edge the read takes its bank's macro inputs. Each bank takes rows
into two intake slots, west of the macros beside the packers. The older row
(the head) is written or bypassed, and it waits while a read holds the
bank or while it is open (below), so the other slot can take the next row
meanwhile. The slot that a row
leaves drives the macro's write data, or the bypass row, in the next cycle,
so a bank with both slots full takes no row, and an even row goes to the
other bank. These decisions come from registers, so the pick does not reach
the row selects. A client is passed over only while its next row waits in a
head slot or stands behind one. One read returns in a cycle, so the two
banks share one read register.

A client with nothing stored sends its rows by the bypass, from the slot
straight to the output register. A row that is not picked in its first
cycle is stored, because another client holds the bus, and the client's
later rows follow it through the bank. Once the client's last stored row
has been picked, its next rows stay open in their slots until that read is
on the bus and then bypass one a cycle, provided no other client has a row
in the store or at its input. Storing them would put each row behind the
read of the one before, because a read takes four cycles from the pick to
the bus and the rows of a client of three or more lanes come less than five
cycles apart, so the client would keep the bank path for as long as its
traffic lasts. With other clients about, the open rows are stored as
before, to leave the slots to the other clients. A row whose client asks
for the bypass but loses the output pick stays open too, so clients that
are all on the bypass stay there.

Each packer holds its complete row until the store takes it, and its packing
row can fill to a whole row meanwhile, so the worst burst (eight rows in one
cycle) needs no separate write queue. While its complete row waits, a packer
may not spill a run into the next row, so a seven-member group completes at
most two rows every three cycles against 0.654 offered. Such a group catches
up only while the store takes its rows without waiting, which the intake
does unless the bank that a row needs has both slots full. The intake slots are the only
select among the complete rows.

Latency
^^^^^^^

The latency is counted from the cycle in which a group's latest member word
is at the lane port to the cycle in which its row is on the client bus, with
the client's queue empty and no other client on the bus. The latest member
has no backlog, so its words take the forwarding path.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register and the two stages matched to the reset pipeline
     - 3
   * - Forward register, read buffer input register and head register
     - 3
   * - Rotation loop, select register and complete row
     - 2 (4 at a frame start)
   * - Intake register, macro input register and output register
     - 3
   * - Total
     - 11 to 13, against a limit of 17

The path through the macro takes 14 cycles at full rate before pair
arbitration, and 17 or more for a lane below full rate, so it cannot meet
the limit, and forwarding is mandatory for a lane without backlog.

A lane that had a backlog returns to forwarding once the read of its last
stored row has left the macro inputs. The lane front forms no row in that
cycle, and the read buffer takes that row and the first forwarded word in
the same cycle, the word behind the row. Waiting for the read data as well
would keep the lane on the macro path: a macro round trip takes six cycles,
and at three words in four the next row forms in five or six.

Scan chains
^^^^^^^^^^^

Every flip-flop is a scan flop. At six lanes the design holds 29,857 flops,
so 16 chains of 1,866 or 1,867 flops, balanced within one flop. The 109
``axi_clk`` flops stand at the end of one chain behind a lockup latch. The
kit's scan flop has only an inverted output, so a chain inverts at each flop,
and the shift test accounts for it.

Lane count and size
-------------------

The planned size was about 50,000 cells at eight lanes. The trial synthesis
gave 129,965 cells at eight lanes and 100,267 at six, because the kit's
flip-flops have only an inverted output (an inverter for each of about
30,000 registers) and the wide registers need a multiplexer cell per bit.
By the sizing rule, LANES is the value within 6 to 8 whose count comes
nearest 50,000, so the block is built with ``LANES = 6``, and the planned
size is corrected to about 100,000 cells. At six lanes the block carries
0.75 x 6 lanes of payload, 560 rows per 1000 cycles (315.6 Gb/s), and a
400G line needs the eight-lane build. That build passes the same bench at
eight lanes in ``make bench-lanes``, where the run ``mixes`` runs every
partition of the lanes into clients at full rate, at zero skew, with the gap
phases shifted lane by lane and with two skew patterns of up to 105 words,
each under two assignments of lanes and group IDs. Every mix must deliver
every row with no overflow and at least 746 x LANES / 8 rows per 1000
cycles over 30 frames. The sign-off
goal for throughput scales the six-lane rate to eight lanes.

With six lanes there are three deskew macros, so the block holds seven SRAM
macros.

Floorplan
---------

The outline is a 1.6:1 rectangle with its northeast corner, 40% of the
width by 45% of the height, left to the FEC decoder's output buffer. The core
area follows from 47% starting utilization of cells (counted at their scan
flop size) and macros over the L-shaped core, which is 82% of the rectangle.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at LANES = 6
   * - Standard cells after the scan swap
     - 18,530 um2
   * - Macros (7 x 33.25 x 46.8 um)
     - 10,893 um2
   * - L-shaped core at 47%
     - 62,645 um2
   * - Die
     - 356.4 x 222.5 um
   * - Notch
     - x from 213.8 um, y from 123.1 um
   * - Lower leg
     - full width, 123.1 um high

The figures come from the run ``place-l6`` (runs/first_placement.rst). The
notch is a real part of the outline: the die is a polygon, no rows stand in
the notch, and placement and routing blockages cover it on every layer.

Placement of the blocks follows the data flow from west to east:

- Lane pins run down the west edge in lane order, lane 0 at the north, on M4
  and M6. Client pins run up the east edge of the lower leg. The AXI4-Lite
  port, ``irq``, the clocks, resets and scan pins are on the south edge east
  of the deskew macros, with the clock pins near the middle of the lower
  leg.
- A 50 um channel along the west edge holds the lane fronts and the deskew
  ports' registers in lane order.
- The deskew macros stand in one column east of that channel with their pins
  facing west, one beside each lane pair. The first and last sit at the ends
  of the column and the middle one halfway between, so at six lanes the
  pairs are 38.9 um apart (at least 14 um). Their registered read data
  crosses east to the read buffers.
- The read buffers and group packers fill the lower leg between the two
  macro groups, so the rotation loop closes locally.
- The four distribution macros stand under the notch in two columns of two,
  8.64 um apart in each column (a halo on each side and 16 rows), facing
  each other across a 50 um channel that holds the macro registers and the
  output register. Abutted macros left the router five violations at the
  pin edges where they touched, so no two macros stand closer than two
  halos. The west column is mirrored so its
  pins face east. The intake registers stay west of the west column, beside
  the packers.
- Every macro keeps a 2.16 um halo and a 6.48 um strip along its pin edge at
  half density for hold buffers. No row stub under 14 um is left beside a
  macro.

Power grid
^^^^^^^^^^

M1 and M2 carry the rails. Straps run on M5 and M6 at a 10.8 um pitch, and
on M7, M8 and M9 at 21.6 um, with the block's supply pins on M9. M8 and M9
carry power only. The macros connect at their M4 pins from M5, at a 2.16 um
pitch over the distribution macros, where four macros draw about 28 mA in
under 9,000 um2, and 4.32 um over the deskew macros. Each macro also has M7
straps of its own at 10.8 um, tied to M8. The first grid, with M8 and M9 at
43.2 um and no macro M7, dropped 5.6% on VDD and 6.6% on VSS. The drop sat
in the metal above the macros rather than in the vias: in a drop estimate,
making M7 nearly lossless halved it, and the vias changed it by 0.1% or
less. The via
arrays between M6 and M7 and between M8 and M9 use wider cut pitches,
because the default arrays break the via spacing rules. The static IR drop
limit is 2.5% of the supply per rail with 5 mW a macro. The block is the
only level, so it carries the whole limit.

Clocks and resets
-----------------

``clk`` clocks the data path, the register file and the counters.
``axi_clk`` clocks only the AXI4-Lite front end and ``irq``. Both are timed
together as synchronous clocks, so each crossing is a one-core-cycle path
both ways, with no multicycle or false path, and the clock tree balances
the two trees against each other. Every AXI4-Lite output comes from an
``axi_clk`` register, because a ``clk`` register launching between AXI
edges would leave 909 ps against the 910 ps output budget.

The built tree is held to three targets at SS and FF by
``scripts/clock_check.py`` (``make clock-check``):

- The latest register clock arrival at SS is at most 350 ps. The client
  outputs leave 454 ps of the cycle inside the block, and about 100 ps of
  that goes to the register's clock-to-output and the output path.
- The skew among the registers of one clock is at most 100 ps, so that hold
  repair stays bounded and the port registers see nearly the same clock.
- The mean arrivals of the ``clk`` and ``axi_clk`` trees differ by at most
  25 ps. Every crossing is a one-cycle path both ways, so an offset between
  the trees comes straight off either its setup or its hold margin.

``rst_n`` is registered at its pin, delayed by one more register and then
registered once more per unit, so the internal reset follows three edges
after the pin. The lane inputs pass the same three register stages before
any logic, so the first lane word after the reset ends meets logic that is
out of reset. The AXI front end reads the pin stage, two edges ahead of the
units, so its READY outputs are low at every ``axi_clk`` edge at which the
core is in reset, at either phase of ``axi_clk``. ``axi_rst_n`` acts
directly on the ``axi_clk`` registers, which are few.

Every clock gate is the kit's integrated gate behind ``sgm_clock_gate``. Its
enable is forced high while the unit's reset is asserted, so a synchronous
reset reaches every gated register, and its test enable is ``scan_en``.
Gates sit on the lane fronts' input and gearbox registers, each read buffer
entry, each packer's slots and complete row, the distribution store's wide
registers and output register, and the register file's configuration
registers.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``lane_*``
     - ``clk``
     - 320
     -
   * - ``client_*``
     - ``clk``
     -
     - 455, into 10 fF
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 910
     - 910
   * - ``rst_n``
     - ``clk``
     - 364 (40%)
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 727 (40%)
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 364 (40%)
     - 364 (40%)

Budgets count from the mean clock arrival at the registers. Every input is
driven by a BUFx4 cell and every output sees at least 5 fF. In
``scan_shift`` both clock ports carry the 5 ns tester clock, and every port
has 40% of the period each way.

Flow and stage margins
----------------------

Synthesis runs at the SS corner. The kit set-up script builds, from the
installed kit at build time, the layer limit, the don't-use list, the
approved cell list (no SLVT flops, clock cells, hold buffers or fill) and the
layer RC used before routing. The layout stages are our own scripts:
floorplan, power grid, scan swap, placement with the scan stitch, clock
tree, routing, ECO and finish, each saving its database and DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack at SS, 5% OCV, 27 ps uncertainty
   * - After placement
     - +70 ps or more
   * - After the clock tree
     - +45 ps or more, and hold non-negative
   * - After global routing
     - +25 ps or more
   * - After detailed routing, extracted
     - 0 or more

A list cannot cap a share, so a Vt recovery step swaps SLVT cells with slack
back to LVT until SLVT is at most 32% of instances, and a script checks the
share. The block is built flat and is the only sign-off level, so no flat
timing across a hierarchy applies, and it carries the whole IR drop limit.

RTL freeze
----------

The RTL was first frozen at LANES = 6 as of commit 4ccd0b2, after the first
full flow to GDS (runs/full_flow.rst). Two cases of the second review then
failed on the bench and changed the RTL (runs/second_review.rst): a third
core reset stage with a matching lane input stage, and the return of a lane
from the deskew macro path to forwarding. A third change keeps a resize's
moving lane out of its new group's flush (review row R6). The freeze now
stood at commit b0ee98d, the last of those changes. Later RTL changes need
a reason from a report, a review or a failing test, and keep the outline
below. Two such changes came from failing bench runs (review rows R7 and
R13, ``runs/closure.rst``): a group flushes only the members of the frame
it reads (6e6b2f5), and every group that a flush reaches is resynchronized
in the cycle of the flush (bfce94d). The netlist then had 110,576 cells,
and the frozen outline gives it a starting utilization of 47.77%
(``flow-v9``).

The outline that 47% starting utilization gives on the frozen netlist
(106,769 cells, run ``flow-v8``) is:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die, bounding rectangle
     - 360.288 x 224.640 um
   * - Notch (northeast, left to the neighbour)
     - 144.288 x 101.520 um, from x = 216.000 um and y = 123.120 um
   * - Die area (L shape)
     - 66,287 um2
   * - Core area (L shape, 2.16 um margin)
     - 63,779 um2
   * - Starting utilization
     - 47.22%

The first freeze's outline was 356.40 x 222.48 um with a 142.56 x 99.36 um
notch (65,127 um2). The fixes added about 6,400 cells.
