Mutation check on the netlist reading of the RTL
================================================

The first run of the sign-off mutation check (``signoff run --only
coverage,mutants``, commit 6533d99) stopped before drawing any mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 128 s
     error run: with no mutant on, run test=groups of zephyr_sgm_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL (19 errors), after: FAIL groups cycle
     4652 (4263000): read of 010: 00000040, expected 00000020

The same bench passed on the RTL in the simulator, also from random initial
values. Swapping one unit at a time for its netlist reading showed that only
the resize coordinator differed. A side-by-side run of the two readings of
that unit, with random register writes, split at the first shadow map write:
the write went to the wrong bits.

The coordinator wrote the shadow map through a part-select indexed by a
signal (``shd_map_member[3*shadow_lane +: 3]``). The netlist reading turns
such a write into a shifted mask with a negative offset, and the simulator
evaluates that offset wrongly, so APPLY saw an invalid map and was refused.
The RTL is correct. We rewrote every write whose index is a signal (the
shadow map, the member tables, the gearbox slot and the read buffer's frame
records) as a loop over the entries with a compare, which gives the same
logic and reads the same in both forms. The bench passes before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``mutants-1``
     - 6533d99
     - error: the bench fails on the netlist reading with no mutant on
   * - ``mutants-2``
     - 08354a0
     - see the run table

Later rounds
------------

With the netlist reading fixed, the check drew its mutants. Each round of
new bench tests came from the survivors of the round before, written from
the interface note.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``mutants-2``
     - 08354a0
     - 21 of 30
     - pass
   * - ``mutants-3``, every lane through the deskew SRAM, member swaps,
       random idle AXI fields, varying payload bits
     - ad407b2
     - 24 of 30
     - 17 of 20
   * - ``mutants-4``, map validity, member swap and empty-group sweeps
     - c443a77
     - 24 of 30
     - 18 of 20

The six survivors of ``mutants-4`` change the coordinator's member tables
that only a resize reads, a hold bit in lane 5's gearbox, the clock pin of
one read-buffer entry's gate, a packer's check for a member that starts a
new frame in mid-frame, and one aligner's member-ready flag. The miss stands
in ``signoff/pending`` with its figure.

Rounds after the reset and forwarding changes
---------------------------------------------

The third core-reset stage, the AXI flag from the reset pin stage and the
return from the deskew macro path to forwarding changed the RTL, and the
core_reset, backlog and recovery runs changed or came in. The draw follows
each expression's text, so it came out as before, and ``mutants-5`` on
fef576f gave the same six survivors in all modules (24 of 30, one more
proved equivalent) and two in control logic (18 of 20).

Three of them change behaviour that the interface note defines, and we
added stimulus for them. The runs' earlier phases are unchanged.

- ``u_coord.members_change``, ``act_map_member`` of lane 4 compared with 7
  instead of 5 for group 5. With all six lanes in group 5 and lane 4 at
  member 5, an APPLY of an unchanged map resynchronizes the group. The
  registers run now applies every rotation of the member indices of a full
  group, for every group ID, twice, and reads ``RESYNCS`` after each pair.
- ``u_coord.shd_present``, ``shd_map_group`` of lane 3 compared with 2
  instead of 3 for member 6. A shadow map with lane 3 alone at group 3,
  member 6 then looks valid and APPLY takes it. The registers run now
  writes each lane alone at every member index from ``LANES`` to 7 in every
  group and expects APPLY to be refused each time (``MAP_ERRORS``).
- ``head_ready[3]`` of group 3's aligner stuck at 1. The group starts a
  frame before lane 3 has a head, and when lane 3's next item is a lost
  record the packer takes it as a word. The errors run now puts each lane
  alone in a group, through all eight group IDs, and loses one frame whose
  overhead follows a 24-cycle pause of that lane.

The other five need no new test or are out of reach of a short one:

- The clock pin of lane 4's read-buffer entry 11 gate, inverted. The entry
  then loads half a cycle early with the same data. An entry is never read
  in the cycle in which it is written, so no port changes.
- A hold bit of lane 5's gearbox slot 3 (bit 38). It shows only when the
  gearbox holds four words while the row cannot leave, which happens when
  the last macro read and the fourth word meet and the read buffer has no
  free entry in the next cycle. We have not built a stimulus that lands on
  this alignment.
- ``round_nonzero`` stuck at 0 in group 2's mid-frame check. A member's
  item stream never breaks inside a frame unless the lane is flushed while
  its group reads it, and no run flushes a lane from another group in
  mid-frame.
- ``bank_take[0]`` in the distribution store's bank mask and
  ``respond_count`` in the register file's response select (control draw).
  Both are above the bar and were not chased.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - ``mutants-5``
     - fef576f
     - 24 of 30
     - 18 of 20
     - 99.8%, 99.5%
   * - ``mutants-6``, member table sweeps in registers, lone-member losses
       in errors
     - 9495100
     - 27 of 30
     - 18 of 20
     - 99.8%, 99.5%
   * - ``mutants-7``, after the shadow-map flush fix (R6 in the review)
     - 2979695
     - 27 of 30
     - 18 of 20
     - 99.8%, 99.5%

The registers run grew from 27,546 to 41,542 cycles and the errors run from
9,500 to 18,721 at six lanes. All twelve runs pass at 6, 7 and 8 lanes.

.. code-block:: text

   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   fail pending/all: nothing fails under the pending row zephyr_sgm:mutants:all: remove the row

Both bars are met, so the mutation check's pending row no longer applies
and must come out of ``signoff/pending``.

Round after the flush-window cases
----------------------------------

The recovery run gained the cases R7 to R10 of the design review, and the
skew run a drain phase for R11 (the skew run grew from 4,196 to 11,273
cycles at six lanes, and recovery from 28,511 to 35,860). Three of the
survivors above were taken up again.

- Lane 5's gearbox hold bit (slot 3, bit 38), stuck at 1 where a new word
  goes into another slot. Slot 3 holds a word only when the gearbox has
  four, and its held value reaches a row only when the next cycle forms a
  row from the full gearbox while a new word arrives. That needs the last
  read of a draining macro to meet the fourth word, so no row is formed, a
  read buffer with no free entry in the next cycle, so forwarding stays
  closed, and a fifth word in that cycle. The skew run now ends with lane 5
  and lane 0 in group 2. Lane 5 builds a lead of 30 to 36 words in its
  macro and drains it at two words in four against three, and lane 0
  pauses for two cycles at five positions around the last macro read, so
  that the group takes nothing while the last read fills the read buffer.
  The positions of that read were measured on the design as it stands.
  Of the 25 drains, two land on the alignment at six lanes, and both rows
  carry a 0 in bit 38. A copy of the RTL with that bit stuck at 1 in lane
  5 fails the run at both rows, and the unchanged RTL passes.
- ``round_nonzero`` of group 2's packer. The check fires when a member's
  next item starts a frame while the group is part-way through one. That
  needs the member to be flushed while its own group reads it, by the
  resynchronization of another group. Under the interface note a group
  flushes only its members under the map of the frame that it reads, so
  this happens only if the target group of a resize flushes the moving
  lane while that lane still holds words of frame T-1 for its old group.
  The target group cannot start reading frame T before those words have
  left, so the answer depends on whether it counts as having started frame
  T while it waits for them. The interface note does not say, nor what the
  old group does with the rest of a broken frame. We wrote no test. The
  R7 fault flushed such a lane in client 1, and its fix removes that path.
- The clock pin of lane 4's read-buffer entry 11 gate, inverted. The gate's
  latch then opens while ``clk`` is high and the entry loads at the falling
  edge of the cycle in which it is written, from the read buffer's input
  registers, which hold the same value until the next rising edge. The
  entry therefore differs from the correct one only in the second half of
  its write cycle. No register samples it then, because the ring is read
  only at ``read_ptr`` and the entry after it, which hold written words
  while ``word_count`` covers them, and the words being written lie past
  them (the credits keep ``word_count`` plus the incoming words within
  the twelve entries). With no valid word in the ring, the head loads from
  the input registers instead. The ring reaches no port except through the
  head registers. Every register and port therefore has the same value at
  every rising edge of ``clk``, and this survivor is equivalent in cycle
  terms, although the check left it undecided.

The check needs every run to pass with no mutant on, and the R7 case fails
on the design as it stands. We therefore ran it (``--only
design,bench,coverage,mutants``) on a copy of this tree whose recovery run
leaves out that last case, with all other case files as here. The draw is
unchanged. The gearbox mutant is now caught by the skew run, and the other
four survivors remain.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
     note: survivor 10 (all): ... clk inverted at pin CLK of u_lanes.g_lane[4].u_buffer.g_entry[11].u_gate.u_icg
     note: survivor 16 (all): ... u_groups.g_group[2].u_packer.round_nonzero stuck at 0 ...
     note: survivor 104 (control): ... u_dist.bank_take[0] stuck at 1 ...
     note: survivor 107 (control): ... u_regfile.respond_count inverted ...

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - drains without the pause of lane 0
     - 27 of 30
     - 18 of 20
     - 99.8%, 99.5%
   * - drains with the pause of lane 0 swept
     - 28 of 30
     - 18 of 20
     - 99.8%, 99.5%

The check has not been run on the tree with the R7 case, which must wait
for the design to pass it.

With the R7 fix in the RTL we took up ``round_nonzero`` again. The
interface note now says what the old group does when the target group
flushes the moving lane while the old group is in mid-frame on it: the
flush discards every word stored on the lane, and the old group loses the
rest of its frame and is resynchronized too (R12 in the design review). The
recovery run ends with that case in client 2, whose packer carries the
mutant (recovery grew from 35,644 to 38,860 cycles at six lanes). All twelve
runs pass at 6, 7 and 8 lanes, and the check (``--only
lock,design,bench,coverage,mutants``) passes with the full recovery run.

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: survivor 16 (all): rtl/sgm_group_packer.sv:151: u_groups.g_group[2].u_packer.round_nonzero
     stuck at 0 in 'round_nonzero || behind[p]', in the logic of u_groups.g_group[2].u_packer.broken

The mutant still survives. A copy of the RTL with ``round_nonzero`` taken
out of ``broken`` in every packer fails the new case in the simulator, because
client 2 stalls on the moving lane and lane 1 overflows:

.. code-block:: text

   FAIL recovery cycle 37080 (33740000): read of 010: 000000b5, expected 000000a5 (mask ffffffff)
   FAIL recovery cycle 38028 (34602000): chained read of 11c: 00000001, expected 00000000 (mask ffffffff)

The check's own mutant 16 passes the same run, so its change on the netlist
reading differs from that copy. We have not yet traced how.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - ``mutants2``, recovery with the mid-frame flush case
     - 28 of 30
     - 18 of 20
     - 99.8%, 99.5%

The recovery run then gained a last phase, the mid-frame flush case with
the moving lane's frame T good (R13 in the design review), and grew to
42,116 cycles at six lanes. The RTL as it stands fails that phase at 6, 7
and 8 lanes, because it resynchronizes client 2 after lane 2 has started
frame T:

.. code-block:: text

   FAIL recovery cycle 40296 (36664000): read of 010: 000000a5, expected 000000b5 (mask ffffffff)
   FAIL recovery cycle 40368 (36729000): read of 088: 0000000e, expected 0000000f (mask ffffffff)
   FAIL recovery cycle 40440 (36795000): read of 12c: 00000000, expected 00000001 (mask ffffffff)

A copy of the RTL with the R13 fix in the aligner and the group array
passes all twelve runs at 6, 7 and 8 lanes. The check has not been run on
that copy or on this tree since the phase came in.

Round on the final RTL
----------------------

With the R13 fix (commit bfce94d) a group that has started a frame of a
flushed lane is resynchronized by the group array in the cycle of the
flush, whatever its cause: a lane event, a packer abort or an ``APPLY``.
Its packer is cleared before the lane's next frame start can reach it, so
the mid-frame check no longer sees a broken item stream from another
group's flush, and a lane flushed by its own group clears that group's
packer in the same way. A copy of the final RTL with ``round_nonzero``
taken out of ``broken`` in every packer passes the recovery, errors, resize
and groups runs at six lanes, where the same copy of the earlier RTL failed
recovery. We found no stimulus in which the term decides ``broken``, so the
survivor stays listed, with the R12 and R13 phases as the runs that drive
its case. We have no proof that it is unreachable.

The check ran on the final RTL (commit 64c8772) in the CI run of a clean
clone (``ci-final``). The draw is the same, and so are the four survivors.

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   lines 99.852 %, 1348 of 1350; branches 99.497 %, 396 of 398

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - ``ci-final``
     - 64c8772
     - 28 of 30
     - 18 of 20
     - 99.85%, 99.50%

The lines and branches left uncovered are an aligner's return from
alignment to idle when its table has no member (``rtl/sgm_group_align.sv``,
the ``ALIGN`` arm), which no run drives, and the saturated count of the
resize coordinator's map-error event (``rtl/sgm_resize_coord.sv``).

Round on the rare events
------------------------

This round took up the two uncovered lines and the four survivors of
``ci-final``, on the RTL as released. The sign-off check takes at most
twelve runs and the twelve are in use, so the stimulus went into existing
runs.

- End of the shadow window, the last phase of ``recovery``. Every lane but
  lane 5 stops, and the active map holds only lane 4, in group 2, which
  stays stopped, so a resize that moves lane 5 into group 1 commits at
  target T and never completes. Lane 5 delivers frames T and T+1 to
  client 1, restarts its stream, loses lock (one resynchronization) and
  locks again at T+127. Group 1 delivers T+127, and from T+128 on the
  frames fall under the active map, in which lane 5 is unmapped, so client
  1 receives nothing more. This drives the aligner from ``ALIGN`` back to
  ``IDLE`` with an empty table, which a copy of the RTL with a print on
  that branch showed once, for group 1 at T+128, when the phase was first
  written as a run of its own. ``STATUS`` stays committed with T. The
  counters are cleared at the start of the phase, and ``RESYNCS`` and
  ``FRAMES_LOST`` of lane 5 then read 1 and 2. The interface note now
  states this outcome. The phase passes on the released RTL at 6, 7 and 8
  lanes.
- Map-error bursts, in the bench part of the functional ECO. Every lane
  runs in step with nothing armed. Three lanes request a resize in one
  frame, four in the next and every lane in the third, and a refused
  ``ARM`` follows. Under the interface note each request is an error of its
  own, so ``MAP_ERRORS`` reads 3, 7, 7+``LANES`` and 8+``LANES``. The note
  now says outright that errors of several lanes in one cycle count one
  each. The same print showed the coordinator's saturated count twice, at
  four and six errors in one cycle.

The RTL as released fails the bursts at 6, 7 and 8 lanes. The coordinator
counts at most three map errors in a cycle (six lanes, with the bench's
error limit raised, because an earlier ECO phase reaches the limit first):

.. code-block:: text

   FAIL recovery cycle 85096 (77387000): read of 084: 00000006, expected 00000007 (mask ffffffff)
   FAIL recovery cycle 85438 (77698000): read of 084: 00000009, expected 0000000d (mask ffffffff)
   FAIL recovery cycle 85534 (77785000): read of 084: 0000000a, expected 0000000e (mask ffffffff)

The event from the coordinator to the register file is two bits wide and
saturates at three, while a cycle can hold one error per lane and a refused
action. Widening it to four bits, with no saturation, is the whole fix. It
is part of the functional ECO, which is kept as a patch against the
released RTL together with the phases that fail without it.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``recovery`` with the ECO phases, at 6, 7, 8 lanes
     - Other eleven runs
   * - As released
     - fail, fail, fail
     - pass
   * - With the functional ECO
     - pass, pass, pass
     - pass

Survivors
^^^^^^^^^

We found no test from the interface note for the two control survivors,
and we think none exists.

- ``respond_count`` inverted (mutant 107). In the netlist reading the
  mutant inverts only the load enable of the read-data register, not the
  response valid or the error bit. The AXI side samples a response in the
  first of its two core cycles, so the mutant returns each register as it
  was one core cycle before the original does. The interface note places a
  read at "the core cycle in which the core takes the request" and gives no
  cycle count from the AXI handshake to that cycle. A read that falls one
  cycle earlier in every access meets the same rules, so no port sequence
  allowed by the note tells the two apart. A test would need a fixed read
  latency in the note, which we have not added.
- ``bank_take[0]`` stuck at 1 (mutant 104). In the netlist reading this is
  the load enable of bank 0's round-robin pointer, so the pointer returns
  to client 0 after any cycle with no request for that bank. It decides
  only which of several clients that request bank 0 in the same cycle
  writes first. Each client's rows keep their order and none is lost, so
  the change shows only in the interleaving of different clients' rows,
  which the note leaves free. The latency limit applies only with no other
  client on the bus.

Copies of the RTL with each change made by hand passed the twelve sign-off
runs at six lanes, and failed the map-error bursts only at the same reads
as the released RTL, when the bursts were a run of their own. So the new
stimulus does not catch them either.

The packer's ``round_nonzero``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The term decides ``frame_abort`` only when a member that the packer has not
yet taken in this round has a frame start at its head while the packer is
active past round 0. We argue that this never happens.

- The packer starts only when every member's head is the first word of
  frame F. A member not marked ``behind`` in round r has then had exactly
  r words taken, and the framer stores the 255 words of a good frame in a
  row, so its head is word r of F unless something else removed items.
- A flush of the lane, by the group itself or by any other group,
  resynchronizes the group in the same cycle (R13), which clears the
  packer. The flush reaches the lane storage one cycle later.
- The lane's orphan pop and another group's discard take only items whose
  frame the map gives to no group, or to the other group. The group reads
  F by the map of F, and the map of F changes only by ``APPLY``, which
  resynchronizes every group whose members change, or at the completion of
  a resize, which needs every group with shadow members to have started T.

The argument leans on the resize open items of the README (a group that
realigns inside a resize, and the table of frame T that is one cycle late),
so we check it rather than rely on it. ``tb/sgm_packer_checks.sv`` is bound
into every packer in ``make bench-lanes`` and stops the run with an error
when the term decides the abort. It stays out of the sign-off bench, whose
mutants and gate runs use flat netlists with no packer to bind to. The
twelve runs at 6, 7 and 8 lanes pass with the check in place, on the
released RTL and on the RTL with the functional ECO and its phases. On a
copy of the RTL whose group array never resynchronizes a reading group
after another group's flush, the check fires in the recovery run:

.. code-block:: text

   %Error: sgm_packer_checks.sv:25: Assertion failed in zephyr_sgm_lanes_tb.dut.u_groups.g_group[2].u_packer
     .u_mid_frame_check: mid-frame check: members 000100 start a frame in round 238

That is the R12 case, where lane 2 is flushed while group 2 reads its
frame T-1. No bounded proof was run, so the term stays a survivor of the
sign-off check, answered by the argument and the bench check.

The sign-off check itself was not run in this round. The window phase is
now part of ``recovery``, which the sign-off bench runs, so the coverage
figure for the aligner's return to idle may move. It has not been measured.

Register read and bank pointer survivors
----------------------------------------

We took up the two survivors of the control draw, 107 and 104, and read
their change in the check's netlist reading (``mutants/mutated.v``). Each
touches one multiplexer select:

- 107 inverts the load of ``resp_rdata`` in the register file and leaves
  ``resp_error`` and ``resp_valid`` alone. The data register then loads in
  every cycle but the one in which ``respond_count`` is high, so each read
  returns its register as it stood one core cycle earlier.
- 104 forces the load of bank 0's pointer in the distribution store. With
  no request on the bank the pointer loads zero, so after any idle cycle
  client 0 wins a tie at bank 0.

For 107 the interface note said only that a read happens at the core cycle
in which the core takes the request, and that cycle is not placed at the
ports, so a read one cycle early looked the same. A read presented with a
write does not show it either. We traced the effects of a write on the
registers in the RTL (not in simulation), and the latest of them, a refused
``ARM`` after an ``APPLY`` in one write, reaches ``MAP_ERRORS`` one cycle
before the early read is taken. An ``IRQ_STATUS`` read
can, because ``irq`` is taken from the status of the same core cycle as the
read data in the released design. The note now states that a read of
``IRQ_STATUS`` answered OKAY agrees with ``irq`` in the ``axi_clk`` cycle in
which RVALID rises (R14 in the design review). The registers run gained a
phase after the CRC storm. It enables only ``CRC``, then clears the status
32 times, and after each clear sends one bad-CRC overhead word on the last
lane (still hunting) one cycle later than the time before, and reads
``IRQ_STATUS`` 24 cycles after the first offset. The bench compares ``irq``
at the rise of RVALID with bit 0 of the value read. The ``CLEAR_COUNTERS``
that follows removes the words from the counters, so the model needs no
change. The run grew by 2,600 cycles, to 44,142 cycles at six lanes.

The design passes every run at 6, 7 and 8 lanes. A copy of the RTL with
the read data load inverted fails the registers run at all three lane
counts and passes the other eleven. So does the check's own mutant 107,
run on the netlist reading with the new case file.

.. code-block:: text

   released     irq_agreement: 24 of 32 reads found CRC set
   mutant 107   FAIL registers cycle 27868 (25367000): IRQ_STATUS read with a CRC event
                at offset 24 returned 00000000 while irq is 1
                irq_agreement: 23 of 32 reads found CRC set

.. list-table::
   :header-rows: 1

   * - Lanes
     - Released RTL, 12 runs
     - Copy with 107, registers
     - Copy with 107, other runs
   * - 6
     - pass
     - fail at cycle 27,868
     - pass
   * - 7
     - pass
     - fail at cycle 30,876
     - pass
   * - 8
     - pass
     - fail at cycle 33,884
     - pass

Survivor 104 changes the order between clients on the bus, and nothing
else. A copy of the RTL with it passes the contention, groups, workload and
recovery runs at six lanes, although the cycle or the client differs at
739, 344, 202 and 2,231 places in the bus sequence. The interface note leaves that order free, and we found no port
rule that the released design meets and this copy breaks:

- Round-robin after the last client served, for rows whose latest words
  reach the lane ports in one cycle, fails on the released design too (826
  of 1,114 such ties in the contention run, 12 of 397 in the groups run),
  because such a tie is settled by the pointer of the bank that the rows
  go to, and each client's rows alternate between the two banks.
- No client passes a waiting row twice with a row whose latest word came
  later, in the contention, groups and workload runs, in either design.

A rule that separates the two would have to name the banks and each
client's row parity, which no user of the bus should depend on. We keep 104
as a survivor with this argument (R15 in the design review).

The check itself (``--only lock,design,bench,coverage,mutants``) passes on
this tree with the same draw, and now catches 107 in the registers run.
The twelve runs took 12.9 s together in the bench check, of which 2.1 s for
registers.

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   107,control,caught,test=registers,"rtl/sgm_regfile.sv:464: u_regfile.respond_count inverted
     as the condition of 'if (respond_count) begin', in the logic of u_regfile.resp_rdata"
   note: survivor 104 (control): rtl/sgm_dist_store.sv:127: u_dist.bank_take[0] stuck at 1 as
     the condition of 'bank_mask[b] <= above_mask(bank_grant[b]);', in the logic of u_dist.bank_mask

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Lines, branches
   * - IRQ_STATUS agreement in registers
     - 28 of 30
     - 19 of 20
     - 99.85%, 99.50%

We ran the bench at 6, 7 and 8 lanes with the simulator, the hand-made
copies of both mutants, and the check's mutants 104 and 107 on the netlist
reading in the registers run at six lanes. The timing of the bus ties was
taken from a copy of the checker that prints each row with the cycle of its
latest word, which is not part of the bench. Gate-level runs of the new
phase were not made.
