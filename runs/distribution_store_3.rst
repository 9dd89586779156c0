Distribution store, return to the bypass
========================================

A client that had shared the bus kept the bank path of the distribution
store after the other client stopped. On the released layout of release
1.4, with a five-lane client beside a one-lane client at six lanes, the
larger client's rows left 15 cycles after their latest word for as long as
its traffic lasted, against 11 with the other client unmapped, and at about
one frame start in eight a row left 18 cycles after the deciding overhead,
over the 17-cycle limit. The same held at seven and eight lanes, when the
other client stopped by a loss of lock, and on release 1.3's store.

Cause
-----

A row that the output pick did not take in its first cycle in an intake
slot was stored, written and read back, and its client's later rows
followed it through the bank. A row could bypass only with no read of its
own client in the four read stages, and a read takes four cycles from the
pick to the bus. The rows of a client of three or more lanes at full rate
come less than five cycles apart, so each row found the previous row's read
still in flight, was stored as well, and the client never came back to the
bypass while its traffic continued.

Fix
---

- A client's rows stay open in their slots, neither stored nor bypassed,
  while the client has nothing stored, its last read is still ahead of the
  read register and no other client has a row in the store or at its input.
  They bypass one a cycle once that read is on the bus, in row order from
  the bank of the client's next row.
- A row whose client asks for the bypass but loses the output pick stays
  open as well, so clients that are all on the bypass stay there.
- A read in its return stage no longer holds a bypass back, since it is on
  the bus a cycle ahead of the bypass row.
- In every other case an open row is stored in the cycle it is not picked,
  as before, so under contention the slots stay free for the other clients.
  Several open rows of one client can be stored in one cycle.

The plan (Distribution queues) and review row R24 describe the rule.

Runs
----

Bench run ``backlog`` gained four phases, each from a core reset. Two
clients share the bus at full rate for ten frames, and then the second
client stops, either by idle lanes or by a lane that loses lock on two bad
overhead CRCs. For the next 30 frames every row of the first client is held
to the limit, frame starts included. Each lane count runs one layout with a
gap phase per lane and one with every lane on one pattern (clients of 5+1,
5+2 and 5+3 lanes at 6, 7 and 8 lanes), the latter with the lane delays of
the reported input at six and eight lanes.

.. list-table::
   :header-rows: 1

   * - Store
     - Worst latency in the new phases, 6 / 7 / 8 lanes
     - Rows over 17 cycles
   * - Release 1.4 (09421ae)
     - 18 / 18 / 18 cycles
     - 12 / 16 / 12, every one a frame start timed from its overhead
   * - Return to the bypass (7873228, run ``store-bypass``)
     - 14 / 14 / 14 cycles
     - none

On release 1.4's store the reported six-lane input gave 4,707 rows at 15
cycles, 48 at 16, 19 to 22 at 17 and 2 to 4 at 18 per phase. With only the
first client mapped, the same layouts give 11 cycles for ordinary rows and
at most 14 at a frame start, which is what the mended store gives.

``make bench-lanes`` passes every run at 6, 7 and 8 lanes with the fix. The
lowest rate of run ``mixes`` at eight lanes is 746.68 rows per 1000 cycles
(3+3+2 with wide skew, and 5+3 with skew), against 746.78 before and a goal
of 746.

Rules that failed
-----------------

Three earlier forms of the rule were tried in scratch builds and dropped.
Each failed the bench at eight lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Result
   * - ``store-mask``
     - one open row a client, held while its own read is in flight, with
       the client's intake closed meanwhile
     - ``groups`` fails at 8 lanes and ``mixes`` at 7 and 8. The closed
       intake stalled the packers, and in ``groups`` a client lost the rest
       of a frame at a map change
   * - ``store-open``
     - every open row held while its own read is in flight, intake open
     - ``mixes`` fails at 8 lanes on 7+1: the open rows filled the slots,
       and the seven-lane client's complete row waited 81 to 89 cycles in
       1000, most of them with no free slot, against the packer's 2% margin
   * - ``store-alone``
     - as ``store-open``, held only with no other client in the store
     - ``mixes`` still fails at 8 lanes on 7+1: a client that lost the
       output pick to the one-lane client stored every open row at once,
       and the burst of writes filled the slots again

Not checked
-----------

- The return is shown by runs at 6, 7 and 8 lanes, not proved.
- The phases hold the first client to the limit from its first row after
  the second client's last row. Rows that leave while the second client's
  rows are still on the bus are left out, as the limit asks.
