Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Nothing was
simulated or laid out for the review. Each finding below gives the failing
case, its severity, the change made to the plan (or the reason for none) and
the test or run that would fail if the fault came back. Bench runs are named
by their ``+test=`` argument, and flow runs and scripts by their make target.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two groups of four in step. Row B0 is written to a bank and its read
       is scheduled, the client's pointers read empty, and row B1 bypasses
       onto the bus ahead of B0 or in the same cycle.
     - high
     - A client is empty only with no row in the write path, a bank or the
       read pipeline, and a bypass takes only an output cycle that no
       scheduled read has reserved. The same rule defines an empty deskew
       queue for forwarding.
     - Bench runs ``groups`` (2 x 4 and 4 x 2, in step and mixed phases) and
       ``contention``, every row checked in order per client.
   * - O2
     - The path through the deskew macro takes 16 cycles with pair
       arbitration, and 17 before any distance register for a lane at two
       words in four, so the latency limit of 17 cycles fails.
     - high
     - Forwarding from the lane front to the read buffer is mandatory for a
       lane with no backlog, and the latency budget is restated on that path
       (7 to 11 cycles).
     - Bench run ``latency``: the latest member on each lane in turn, every
       gap phase, at three and two words in four, prints the worst figure.
   * - O3
     - At seven lanes one lane has no deskew queue, and at eight lanes a
       workload with all eight clients active forces one-member groups that
       never use the deskew macros.
     - high
     - ceil(LANES/2) deskew ports. The sustained workload mixes group sizes,
       runs at any LANES, and carries skew so the macros are written and
       read.
     - Bench at LANES 6, 7 and 8 (``make bench-lanes``). Run ``workload``
       uses skew that stores words in the macros.
   * - O4
     - A rotation driven by one shared counter puts words in the wrong slot
       when M divides 8. Group of two, lane 0 ``VVV_`` and lane 1 ``V_VV``:
       lane 1's word 1 lands in slot 5 instead of 3, and overhead stripping
       moves each lane's phase once a frame.
     - high
     - The offset r and fill position f advance only by the words taken,
       for every M. The shared counter pattern serves fixed delay matching
       only.
     - Bench run ``groups`` with M = 2, 4 and 8 and different gap phases per
       lane, checked word by word.
   * - O5
     - Packers near 30,000 cells, refill catch-up below one word a cycle, up
       to eight complete rows in one cycle (seven for one bank), and a
       1,000-cycle window that can lose two rows to phase.
     - medium
     - The size estimate is restated from flop and multiplexer counts. The
       complete rows are held in the packers with backpressure, so the burst
       needs no separate queue. Throughput is measured over at least 30 whole
       frames.
     - Trial synthesis counts by unit (``runs/``). Run ``workload`` prints
       ``rows_per_kcycle``.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Lanes 0 and 1 in group A and lane 2 in group B, frame starts at
       cycles 0, 160 and 320, lane 0 moving to B. B waits on A's latest
       member and lane 2 receives about 240 words against 128.
     - high
     - The skew limit (112 words) is stated between any two lanes of the
       block, so the new group waits no longer than that.
     - Bench run ``resize``: a lane moves between groups whose lanes sit at
       opposite ends of the skew limit. Run ``skew`` at the limit and one row
       past it.
   * - E2
     - A resize into an empty group never switches, and one that empties a
       group strands up to seven words in a packing row that never
       completes.
     - high
     - The switch is defined per member set: a group stops under the old map
       when its old members finish frame T-1 and starts when every new member
       is at frame T. A group that was empty starts at T. ``ARM`` is refused
       when it would empty a group.
     - Bench run ``resize``: a move into an empty client, and a refused
       ``ARM`` out of a one-member client.
   * - E3
     - Clock gates stop the synchronous reset. No AXI request is accepted in
       reset, so the gated configuration registers keep their values, and in
       gate simulation from all ones every lane maps to client 7.
     - high
     - Every clock gate opens while its domain's reset is asserted.
     - Four-state reset simulation (``make reset-sim``). Gate-level bench
       runs from all ones and random starts in sign-off, with a mid-traffic
       reset in run ``core_reset``. The reset simulation passes on the
       synthesized netlist of commit d03e337, after the AXI response codes
       and the client ID were given a defined value, and again on that of
       commit 357f2e3 with the three-stage core reset.
   * - E4
     - The AXI side sees the core reset only at alternate edges. A one-cycle
       ``rst_n`` between AXI edges clears a response that the front end still
       waits for, so B never returns.
     - high
     - Every AXI output comes from an ``axi_clk`` register. A core flag set
       by reset and cleared on the front end's acknowledge. The front end
       answers SLVERR to every request outstanding up to the edge at which it
       sees the flag and holds READY low until it clears. ``rst_n`` is
       registered and pipelined, with the lane data matched to it.
     - Bench run ``core_reset``: one-cycle ``rst_n`` at each ``axi_clk``
       phase with a write and a read outstanding, a watchdog on B and R, and
       an access in the first cycle READY allows.
   * - E5
     - A read R1 is in flight, a one-cycle ``axi_rst_n`` follows, and the
       read R2 accepted at the first edge after it returns R1's data or
       never returns.
     - medium
     - The core side sees the front end's registered reset and cancels the
       pending request.
     - Bench run ``axi_reset``: one-cycle AXI reset with a read outstanding,
       then a read of another register in the first cycle after.
   * - E6
     - Smaller items: MFC comparisons across the wrap, requests late or
       disagreeing, shadow writes during a resize, a frame lost by one
       member, lanes unmapped after a core reset, and the balance of the two
       clock trees.
     - low
     - MFC compared in a modulo-256 window. Requests in frame T-1 or earlier
       and committed only when all agree. Shadow writes refused until the
       resize completes. A lost frame is dropped by the whole group. Lanes
       are unmapped after a core reset. The two clock trees are balanced.
     - Bench runs ``skew`` (MFC wrap), ``resize`` (late and disagreeing
       requests), ``errors`` (frame lost in one member), ``registers``.
       Clock tree skew script after the tree is built.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A 300 x 188 um outline holds only the flops: about 25,400 scan flops at
       0.3645 um2 fill the 9,288 um2 left at 47%, and the block is about
       60,000 cells.
     - high
     - The outline is sized from the trial synthesis at 47% utilization, and
       LANES is then set by the sizing rule.
     - Trial synthesis counts by unit in ``runs/``. The floorplan check
       (``make layout-check``) holds the first placement's utilization.
   * - B2
     - A 25 um distribution channel is 53 to 82% full with the macro
       registers, hold buffers and write path, and a wide halo leaves rows
       under 14 um.
     - high
     - A channel of at least 50 um. The select among the complete rows sits
       west of the west column.
     - Placement with fixed macros reports channel density and global-route
       overflow (``make layout-place``, recorded in ``runs/``). Run
       ``place-l6``: 48.7% cell density in the 50 um channel, global route
       without overflow after its extra iterations. Run ``flow-v8``: the
       channel is 50.13 um (floorplan check), global route leaves 10 gcell
       edges over the adjusted capacity with free tracks on all of them,
       and detailed routing ends with no violation.
   * - B3
     - The north lane strip beside the deskew column is about 77% full while
       the south channel is at 32%.
     - medium
     - A 50 um west channel for every lane pair, one column of four macros
       split two and two, the south pair stepping east only if the height is
       short.
     - Placement density report (``make layout-place``). Run ``place-l6``:
       the deskew macros stand in one column beside the 50 um west channel
       with no step east needed. The floorplan check passes. Since
       ``flow-v4`` the three macros are spread down the column, 38.9 um
       apart, because abutted macros left router violations at their pin
       edges (``runs/layout_closure.rst``).
   * - B4
     - The rotation loop closes through read buffers 145 to 310 um away, so
       the take signal misses the r update by 39 ps at SS, and registering it
       halves the member rate.
     - high
     - Read buffers beside the packers, the macro read data crossing the
       floorplan instead, fast cells on the loop.
     - Placed timing at SS through the take and offset paths (``make
       layout-place``). Run ``workload`` includes a group catching up at one
       word a cycle. Runs ``place-l6`` and ``flow-v3``: setup +82.6 ps after
       placement and +66.3 ps extracted at SS, with no loop path among the
       worst. Run ``flow-v8``: +107.2 ps after placement and +59.1 ps
       extracted at SS.
   * - B5
     - The cell ceiling of 100,000 lets 150,000 synthesized cells pass
       against about 50,000 planned.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The planned size is held by the sizing
       rule and the project's own count by unit.
     - Trial synthesis count against 50,000 in ``runs/``.
   * - B6
     - Smaller items: the throughput goal against the offered rate, bypass
       latency counting the input register, banks up to 87.5% busy while a
       backlog drains, hold into the macros needing delay cells only at FF,
       the SLVT share that a list cannot cap, and the grid over the
       distribution block.
     - low
     - Goal of 746 rows per 1000 cycles against 747.07 offered over 30
       frames. HB delay cells freed in the don't-use list. A Vt recovery
       step and a share script. The grid is densest over the distribution
       macros.
     - Run ``workload``. SLVT share script (``make vt-share``: 3.5% in
       ``flow-v3``, 2.98% in ``flow-v8``). IR drop: 5.6% and 6.6% in
       ``signoff-1``, which led to the denser grid, then 2.06% on VDD and 2.15% on VSS in
       ``signoff-3``. Hold at FF needed about 16,500 HB delay cells in
       ``flow-v3`` and 14,882 in ``flow-v8``.

Second review
-------------

A second reading of the plan raised five more cases. Two held and were
fixed, and a sixth (R6) came up while answering the mutation check. The
other three are settled by the interface note as it stood, and the bench run
``recovery`` shows each of them on the design. Rows R7 to R13 came later, as
directed tests of the resynchronization and resize rules and of a surviving
mutant. Rows R14 to R21 answer open items found by reading the model against
the RTL, by logic that no run drove and by surviving mutants. Rows R22 and R23
are throughput faults at eight lanes, and row R24 is a latency fault of the
distribution store. Rows R14, R16, R18 and R22 to R24 failed on the RTL of
their time and are fixed in the design, and the bench runs named against
them fail without the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Early lanes x and y hold a backlog in one deskew macro because a late
       member held them back, and a resize takes the late member out of the
       group. After the backlog drains, the lanes stay on the macro path
       for up to two frames, because a macro round trip (six cycles) outlasts
       the forming of the next row (five or six cycles at three words in
       four). Rows then take 19 to 21 cycles against the limit of 17.
     - high
     - A lane counts as empty once the read of its last stored row has left
       the macro inputs. The lane front forms no row in that cycle, and the
       read buffer takes that row and the first forwarded word together.
       The read buffers grow by about 5,200 cells at six lanes.
     - Bench run ``backlog`` at 6, 7 and 8 lanes: worst 11 cycles after the
       fix, 21 before, over 300 measured rows.
   * - R5
     - The core reset flag was set from the distributed reset, so the AXI
       front end saw it only after the core registers had cleared, and
       READY, from a register still high at that edge, let a request be
       accepted while the register file was in reset (at edges E+2 and E+4
       with the reset edge on an ``axi_clk`` edge, E+3 between them).
     - high
     - The front end reads the pin stage of the reset pipeline, and the
       pipeline gained a stage, so the core clears three edges after the
       reset edge and READY is already low at every edge from then on. The
       lane inputs gained the matching stage, which raises the latency from
       12 to 13 cycles against 17.
     - A monitor in every bench run fails on any AW, W or AR handshake while
       the core is in reset. Run ``core_reset`` drives requests back to back
       around 96 core resets of 1, 2, 3 and 6 cycles at both ``axi_clk``
       phases. ``make bench-reset-case`` shows the monitor refusing the old
       front end.

   * - R6
     - Found while answering a surviving mutant, not by the review. A
       resynchronization flushed every lane that the group's shadow map
       gives it. During a resize that moves lane x from group a to group b,
       a loss of lock of another member of b before frame T discarded the
       words that x had stored for a, so a lost the rest of that frame and
       the next, and x then overflowed.
     - high
     - The aligner flushes only its active members and the members of the
       frame it reads. ``APPLY`` still flushes the old and the new members,
       because the member table holds the old map in the cycle of the
       resynchronization.
     - Run ``recovery``: lane 5 moves from client 5 to client 1 while it
       leads its group by 48 words, and lane 4 of client 1 loses lock in
       frame T-2 after the commit. Before the fix client 5 missed 114 rows
       at six lanes.

   * - R7
     - Between a group's switch to frame T and the end of the resize, an
       overflow of one of its remaining members resynchronized the group
       and flushed lane x, which had left it at frame T. The new group of
       x lost the rest of frame T and the frame after it.
     - high
     - The resynchronization flushes the members under the map of the
       frame that the group reads, which is the shadow map once the group
       has started frame T. The model and the RTL follow this rule, and the
       aligner adds the active members only until it reads frame T. The run
       passes at 6, 7 and 8 lanes.
     - Run ``recovery``, third phase with the lanes in step: lane 2 moves
       from client 4 to client 1 while it leads client 1 by 48 words, lane 4
       overflows in frame T after client 4 has started it, and lane 5
       (client 6) hunts after losing frames T-1 and T, so the resize stays
       committed. At six lanes client 1 lost frame 0x74 from its row 5534
       and all of frame 0x75.
   * - R8
     - R6 with an overflow. Lane 4 of the target group overflows in frame
       T-3, after the commit, while the moving lane holds 48 words of its
       old group.
     - high
     - As R6.
     - Run ``recovery``: lane 2 moves from client 1 to client 4, and client
       1 must receive every word of lane 2 up to frame T-1.
   * - R9
     - A payload word with ``lane_sof`` high whose bits form an overhead with
       a good CRC is taken as a frame start.
     - medium
     - None needed. A word with ``lane_sof`` at a payload position is
       payload, whatever its CRC.
     - Run ``recovery``, first phase: lanes 0, 1 and 4 each get one such
       word. No frame is lost and no CRC or field error is counted.
   * - R10
     - Two moving lanes announce their first request in the same cycle with
       different targets.
     - medium
     - None needed. The lowest lane's target is the reference and the other
       request is one resize error, which cancels the resize.
     - Run ``recovery``: lanes 3 and 4 swap members and announce targets
       T and T+1 in one cycle (``MAP_ERRORS`` one, nothing armed, no map
       changed), then both announce T in one cycle and the resize
       completes.
   * - R11
     - Found from a surviving mutant. The last macro read of a draining
       lane meets the gearbox's fourth word while the read buffer is full,
       so the next row is formed from a full gearbox.
     - low
     - None needed. The case had no test.
     - Run ``skew``, last phase: lane 5 drains a lead of 30 to 36 words
       from its macro against lane 0, and a two-cycle pause of lane 0 is
       swept around the last macro read.
   * - R12
     - Found from a surviving mutant. Lane x moves from group a to group b
       at frame T. Group b has reached frame T, so x is one of its members,
       while group a is in mid-frame T-1 on x. A loss of lock of another
       member of b flushes x, and the interface note did not say what a
       does with the broken frame.
     - medium
     - The interface note now states that a flush discards every word
       stored on the lane, whichever group it is for, and that a group that
       has started a frame of a flushed lane and not finished it loses the
       rest of that frame and is resynchronized too. The model follows it.
     - Run ``recovery``, fourth phase with the lanes in step: lane 2 moves
       from client 2 to client 5 while it runs 48 words behind the other
       lanes, and lane 5
       joins client 5 and loses lock at its overhead of T, 18 words before
       lane 2's. Client 2 delivers only the first part of frame T-1 and
       ``RESYNCS`` rises by two. Lane 2 also loses frame T at the overhead,
       so the outcome does not depend on the cycle in which client 2 is
       resynchronized. R13 covers that cycle.
   * - R13
     - Found with a variant of the R12 case in which frame T of lane x is
       good. The design resynchronized group a only after x had passed its
       overhead of T, so a's flush discarded x's frame T too. Frame T of x
       must instead be stored for b and wait there, because a is
       resynchronized in the cycle of b's flush, before x reaches frame T.
     - medium
     - Each aligner reports the lanes that its flush would reach, and the
       group array works out from registered state which groups a flush
       reaches, directly or through another group, so all of them
       resynchronize in the cycle of the flush. A group whose member is
       flushed by another group waits one cycle before it starts a frame,
       as it does after its own flush.
     - Run ``recovery``, fifth phase with the lanes in step: the R12 phase
       again with frame T of lane 2 good. Client 2 delivers the first part of frame T-1 and then
       frames T+1 and T+2 from lane 1. Client 5 waits for lane 5 to lock
       again at T+1, so lane 2 stores its frame T and overflows once, and
       client 5 drops frame T and delivers T+1 and T+2 from all four
       members. ``RESYNCS`` rises by three, ``OVERFLOWS`` of lane 2 by one,
       ``FRAMES_LOST`` of lane 5 by two and ``IRQ_STATUS`` reads 0xB5.
       Before the fix the run failed at 6, 7 and 8 lanes with no overflow,
       one resynchronization fewer and ``IRQ_STATUS`` at 0xA5.
   * - R14
     - A resize moves a lane between groups at frame T, and a group with
       members in the new map drops frame T because one of its members lost
       it at the overhead (bad CRC, missing ``lane_sof`` or wrong MFC). The
       model counts the group as started once it drops T, while the
       coordinator counts only a group that starts delivering a frame at or
       after T. The resize stays committed until the group starts T+1,
       about one frame later, and for as long as traffic pauses after
       frame T.
     - medium
     - The interface note now states that a group that drops frame T, or
       aligns on a later frame, has started it for the completion rule, so
       the resize completes within frame T. The model already followed
       this. The fix is in the RTL: each aligner
       reports a group that aligns on a frame after the committed target,
       and the group array ORs that into the started flags that the
       coordinator registers. No register is added.
     - The phases of run ``recovery``, four in a row: the
       new group drops T of the moving lane (CRC) and of a staying member
       (MFC, with a pause of 1,200 cycles early in T), and the old group
       drops T of a staying member (missing ``lane_sof``, and CRC with the
       pause). Each reads ``STATUS``, ``IRQ_STATUS``, ``ACTIVE_MAP`` and
       ``irq`` within frame T and again after T+2. On release 1.0's RTL each
       phase gives four errors at 6, 7 and 8 lanes. Within frame T ``STATUS``
       still reads committed (0x3fe603 at six lanes in the first phase),
       ``RESIZE_DONE`` is clear, ``ACTIVE_MAP`` holds the old entry and
       ``irq`` is low, during the pauses too. The reads after T+2 are
       correct. With the ECO every run passes at 6, 7 and 8 lanes.
   * - R15
     - The aligner's member table follows its target one cycle late, so in
       the cycle after a group reaches frame T of a resize it still holds
       the map of T-1. A word of a lane that joins the group at T, arriving
       in that cycle, could be judged against the old map.
     - low
     - None needed. The group starts a frame only on a table built from its
       current target, so the word is stored and delivered in frame T from
       the new members. The late table also sets the lanes that a
       resynchronization in that cycle flushes, and the lanes whose flush by
       another group holds the group for a cycle. The first acts as a
       resynchronization one cycle before the switch, which the interface
       note allows. The second was worked through by reading only, with no
       run.
     - Run ``recovery``, the seven phases before the last: lane 0 moves
       from client 1 to client 4, whose only member ends frame T-1, and
       lane 0's first word of T reaches the block -2 to 4 cycles after that
       member's last word of T-1. At offset 1 it reaches the aligner in the
       cycle of the late table. Frames T-1, T and T+1 of both clients are
       delivered whole. The phases pass on release 1.0's RTL at 6, 7 and 8
       lanes.
   * - R16
     - Resize requests from four or more lanes reach the coordinator in one
       cycle (every lane in step, nothing armed). Each is a resize error,
       but the event to the register file is two bits wide and saturates
       at three, so ``MAP_ERRORS`` loses the rest.
     - medium
     - The interface note now says that errors of several lanes in one
       cycle count one each. The fix is in the RTL: the
       map-error event from the coordinator to the register file is four
       bits wide and carries the whole count of the cycle.
     - The phase of run ``recovery`` after the frame T
       drops: bursts of 3, 4 and ``LANES`` requests, then a refused
       ``ARM``, with ``MAP_ERRORS`` read after each. On release 1.0's RTL
       the reads give 3, 6, 9 and 10 at six lanes where 3, 7, 13 and 14 are
       due, and 3, 6, 9 and 10 against 3, 7, 7+``LANES`` and 8+``LANES`` at
       seven and eight lanes. With
       the ECO every run passes at 6, 7 and 8 lanes.
   * - R17
     - A resize that cannot complete (a mapped lane stopped before T) stays
       committed while a lane that joins an empty group reaches frame
       T+128. That frame falls under the active map, in which the lane is
       unmapped, and the group's table of it is empty.
     - low
     - None needed. The aligner returns from alignment to idle and client 1
       receives nothing from T+128 on. The interface note now states the
       outcome.
     - Run ``recovery``, last phase: client 1 gets frames T, T+1 and T+127
       only, and ``STATUS`` stays committed. After the counters are cleared
       at the start of the phase, ``RESYNCS`` reads 1 and ``FRAMES_LOST``
       of lane 5 reads 2. The phase passes on release 1.0's RTL at 6, 7 and
       8 lanes.
   * - R18
     - Lane x moves from group a to group b at frame T, and a is
       resynchronized before it starts T. In its idle state the aligner
       waits until every member of the active map has a head and takes its
       first target from the lowest of them, so a waits on x, whose heads
       now belong to b. While x is idle a never starts again, its remaining
       members overflow once a frame and the resize never completes.
     - high
     - The interface note now states that a group aligns on the members
       that the map of each frame gives it, and never waits on the head of
       a lane that has left. The model already followed it. The fix is in
       the RTL: in the idle state a member that leaves
       in the committed resize is left out of the readiness check and of
       the first target. The target table still holds that lane for frames
       before T. No register is added.
     - Run ``recovery``, the phase after the three of R19: lane 0 leaves
       client 1 for the empty client 2, and lane 2 of client 1 loses lock
       at its overhead of T-1, 21 words behind lanes 0 and 1. With lane 0
       busy in client 2 release 1.0's RTL passes at 6, 7 and 8 lanes. The
       run adds the phase again with lane 0 idle for 1,400
       cycles after its overhead of T. Release 1.0's RTL fails that phase
       at 6, 7 and 8 lanes: ``STATUS`` still committed after T+1,
       ``IRQ_STATUS`` 0x35 against 0xA5, lane 0's ``ACTIVE_MAP`` still the
       old entry, ``RESYNCS`` three higher, ``OVERFLOWS`` of lane 1 two
       against none, and the client rows out of step for the rest of the
       run (client 1, and at eight lanes clients 2 and 4 as well). The
       bench stops at its limit of 20 errors within this phase, so the R14
       and R16 counts above come from a copy of the bench with the limit
       raised. With the ECO every run passes at 6, 7 and 8 lanes.
   * - R19
     - The one-cycle hold of R13 had no check. Without it, a group whose
       member another group flushes starts a frame on that member's head in
       the cycle of the flush. The flush then takes the rest of the frame,
       and the group is resynchronized only when the lane's next frame
       reaches it, which discards that frame too.
     - low
     - None needed in the design. The interface note now states that a
       group that has not started a frame of a flushed lane drops that
       frame and keeps its row, and that a start and a flush within two
       cycles of each other may be taken in either order, with no frame
       lost after the broken one.
     - Run ``recovery``, the three phases after R13's: lane 2 leaves client
       1 for the empty client 3, lane 0 loses lock at its overhead of T-1,
       and lane 1 loses lock at its overhead of T while client 1 waits to
       realign. Lane 2's first word of T reaches its port 3 and 1 cycles
       before the flush and in its cycle. Client 3 must deliver T+1 and T+2
       whole, and the resize must complete. The phases pass on the released
       RTL at 6, 7 and 8 lanes. A copy of the design with the hold taken
       out failed the phase at one cycle before at six lanes when the
       phases were a run of their own (client 3 resumed at T+2, ``STATUS``
       stayed committed and lane 2's ``ACTIVE_MAP`` kept the old entry).
       That copy was not run on ``recovery``.
   * - R20
     - Found from a surviving mutant (``respond_count`` inverted in the
       register file's response select). The read data register then
       loads in every cycle but the one that should load it, so every read
       returns its register as it stood one core cycle earlier. The
       interface note gave no point in time at the ports for a read, so no
       run could tell.
     - low
     - None in the design. The interface note now states that an
       ``IRQ_STATUS`` read answered OKAY agrees with ``irq`` in the
       ``axi_clk`` cycle in which RVALID rises, so a handler never reads a
       status that lacks the cause of the ``irq`` it sees. The released
       design meets it, because the read and ``irq`` take the status from
       the same core cycle.
     - Run ``registers``, a phase after the CRC storm: with only ``CRC``
       enabled, 32 reads of ``IRQ_STATUS``, each after a clear and with one
       bad-CRC overhead word on the last lane at a later offset from the
       read. The bench compares ``irq`` with bit 0 of each value read. The
       design passes at 6, 7 and 8 lanes (24 of 32 reads find the bit set).
       A copy with the mutant fails at offset 24 at every lane count,
       returning 0 while ``irq`` is high.
   * - R21
     - Surviving mutant ``bank_take[0]`` stuck at 1 at the load of bank 0's
       write pointer in release 1.3's distribution store. After an idle cycle on that
       bank the pointer falls back to client 0, which changes only the
       order in which rows of different clients that reach the bank in one
       cycle are written, and so the order of those clients on the bus.
     - low
     - None. The interface note leaves the order between clients free, and
       no port rule that a user would expect separates the two. Rows whose
       latest words arrive together are taken from one pointer for both
       banks, the preferred bank taking the first request after it and the
       other bank the last, and the bus order still depends on the banks'
       reads, which the note does not expose.
     - Argued in the mutation record. Per-client order, row content and
       the latency limit are checked in every run, and all of them pass on
       a copy with the mutant.
   * - R22
     - Eight lanes at full rate with no skew, every lane's idle cycle in the
       same phase, and clients of mixed size (3 + 2 + 2 + 1 lanes, and
       others). A write always won its bank, and the output pick passed
       over every client whose head row sat in a bank being written. In
       about a quarter of the cycles some client had stored rows and none
       could be picked, so the largest client's 16 rows filled and its
       lanes overflowed their deskew storage. The bus carried about 700
       rows per 1000 cycles.
     - high
     - A read wins its bank: a picked read waits one cycle in a request
       stage and then takes the bank, and the bank's head row waits while a
       second intake slot takes the next row (plan, Distribution queues).
     - Run ``mixes`` at 6, 7 and 8 lanes (``make bench-lanes``): each mix
       for 30 frames, every row checked, no overflow, and at least 746 x
       LANES / 8 rows per 1000 cycles.
   * - R23
     - Eight lanes at full rate: one client of two to five lanes beside
       three or more one-lane clients at zero skew, or a seven-lane client
       beside a one-lane client with about 32 words of skew. A row's bank
       was its row parity, so one-lane clients in step sent every row of a
       round to one bank while the other waited, and the larger client
       waited behind them in every round. Its lanes overflowed, and the bus
       carried 600 to 745 rows per 1000 cycles.
     - high
     - The even row of each client's pair of rows takes either bank, the
       odd row the other, and the intake takes a row for each bank in a
       cycle from one round-robin pointer, with the bank that holds fewer
       rows preferred (plan, Distribution queues).
     - Run ``mixes`` at 6, 7 and 8 lanes, now every partition of the lanes
       into clients under four lane timings (zero skew, gap phases shifted
       lane by lane, and skews of up to 32 and 105 words) and two
       assignments of lanes and group IDs. It fails at 8 lanes on the
       store of release 1.3 (``runs/distribution_store_2.rst``).
   * - R24
     - Two clients share the bus at full rate, and then the second one
       stops. Once one row of the first client had gone through a bank, each
       later row found the previous row's read still in the read pipeline,
       so it was stored and read back too. The client kept the bank path for
       as long as its rows came, and they left about four cycles late, 15
       cycles after their latest word, and at about one frame start in eight
       18 cycles after the deciding overhead.
     - high
     - Once a client's last stored row has been picked, and no other client
       has a row in the store or at its input, the client's next rows stay
       open in their slots until that read is on the bus and then bypass
       (plan, Distribution queues).
     - Run ``backlog`` at 6, 7 and 8 lanes, four phases from a core reset in
       which the second client stops by idle lanes or by a loss of lock, and
       every row of the first client is held to the limit for 30 frames
       (``runs/distribution_store_3.rst``). Each phase fails at 18 cycles on
       the store of release 1.4 and passes with a worst of 14.

The three cases that did not hold:

- A frame found bad part-way cannot be dropped (R2). A frame is lost only at
  its overhead position, and a ``lane_sof`` at a payload position is taken
  as payload, so no frame is ever dropped after its words have left. Run
  ``recovery`` drives ``lane_sof`` on payload words of a member and of a
  one-member group, and loses frames at the overhead by CRC, missing
  ``lane_sof`` and MFC.
- A failed resize locks the shadow map (R3). Every resize error cancels an
  armed resize that has not committed, a refused ``ARM`` arms nothing, and
  ``DISARM`` cancels a resize whose moving lane never announces. Run
  ``recovery`` tries each way out and then a correct resize.
- No mechanism maps the lanes after a core reset (R4). ``APPLY`` maps them
  with no request in any overhead. The interface note now states when
  ``APPLY`` takes effect and where each member starts. Run ``recovery``
  maps the lanes by ``APPLY`` after two core resets, with members in step,
  a member still hunting and a member 96 words behind.
