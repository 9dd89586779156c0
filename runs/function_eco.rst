Functional ECO on release 1.0
=============================

Three directed cases failed on the released RTL (rows R14, R16 and R18 of
``doc/design_review.rst``): a resize stayed committed when a group dropped
frame T, ``MAP_ERRORS`` lost errors beyond three in one cycle, and an old
group waited on the head of a lane that had left it. Their fixes and the
``recovery`` phases that show them are ``eco/function.patch``. Release 1.0's
RTL, scripts and database stay as they are, and ``make function-eco`` brings
the patch into its routed database.

How the stage works
-------------------

- The patched copy is synthesized with the design's own script.
- The released and the patched netlists are compared register by register.
  A comparison stops after some differences, so the points found take their
  data from new inputs and the comparison runs again until the netlists
  agree. Registers that only the patch has (the four-bit map-error event,
  six flops) are cut out first, because unpaired registers leave every point
  undecided.
- ``scripts/eco_cones.py`` copies the patched netlist's logic in front of
  each changed point and stops at every net that the released layout
  already carries. Both netlists run on 2,048 random values of the
  registers, ports and macro outputs, and a net whose values equal those of
  a layout net (or their complement, through one inverter) is taken from
  that net.
- ``flow/functional_eco.tcl`` removes the logic that no longer has a reader,
  places the new cells between their drivers and readers, legalizes them
  with every released cell locked, puts the new registers into the shortest
  scan chains, repairs setup and hold on the new logic, routes the touched
  nets incrementally, fills, extracts and times the result.

No tool computes the functional patch, and the random match is not a
proof. ``make equivalence-function-eco`` and sign-off's ``equiv`` check
compare the final netlist with the patched RTL.

Runs
----

All runs start from the release layout ``flow-v9`` of ``signoff-6``, with
4 threads and 8 routing threads. ``eco-1`` to ``eco-4`` ran on working
states of the stage before commit f414fa9, and ``eco-1`` to ``eco-4`` on the
RTL fixes alone, without the bench part of the patch; ``eco-5`` ran the
stage of commit f414fa9 on ``eco/function.patch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Points
     - New logic (cells)
     - Setup placed / repaired / extracted, SS (ps)
     - Hold, FF (ps)
     - Cells added, removed, moved
     - Router violations
   * - ``eco-1``
     - R16 only, cones copied to the registers
     - 17, 6 new registers
     - 83
     - -172.7 / +32.8 / +20.5
     - +1.59
     - 229, 50, 51
     - 0
   * - ``eco-2``
     - all three, cones copied to the registers
     - 105
     - 7,385
     - -667.4 / -257.0 / stopped
     - -
     - 8,978, 1,297, 5,222
     - stopped at global route (overflow 28,959)
   * - ``eco-3``
     - all three, layout nets reused
     - 105
     - 1,189
     - -190.9 / -28.6 / -75.2
     - +1.65
     - 2,270, 562, 482
     - 0
   * - ``eco-4``
     - as ``eco-3``, cells drawn to drivers and readers only
     - 105
     - 1,189
     - -180.6 / -14.2 / -56.8
     - +1.62
     - 2,392, 541, 548
     - 5,137
   * - ``eco-5``
     - as ``eco-4``, one site of padding, aim +50 ps, released cells on
       missing paths freed for a second repair
     - 105
     - 1,189
     - -190.1 / -9.1 / -49.8
     - +1.64
     - 2,344, 580, 648 (368 resized)
     - 5,950

In ``eco-2`` the first comparison reported 25 points and the layout was
built from those; the full list of 105 came from the repeated comparison.
Copying whole cones back to the registers duplicated the aligners' target
logic (the lowest MFC over the members) eight times. Reusing the layout's
nets cut the new logic to a sixth.

The misses of ``eco-3`` and ``eco-4`` are on the aligners' ``target``
registers, whose new logic compares the members' MFCs. In ``eco-3`` the
spring placement drew each new cell to every reader of a wide net it read
(the reset and the commit flags), which pulled cells towards the middle of
the die. ``eco-4`` draws a cell only to the drivers of its inputs and the
readers of its outputs. Its new logic sits in the aligners' region, where
the router left 5,137 violations after incremental routing with an overflow
of 654.

``eco-5`` is the stage as committed, run on ``eco/function.patch``. The
second repair freed 1,717 released cells on the 413 paths under the aim and
took the repaired slack from -14.2 to -9.1 ps, but global routing still left
an overflow of 589 and the detailed router 5,950 violations, and the
extracted slack is -49.8 ps at SS (TNS -2,074.5 ps). Hold stays at +1.64 ps
at FF.

::

   slack after repair:
     ss  setup    -9.05 ps   hold    22.11 ps
   functional eco: 2344 cells added, 580 removed, 368 resized, 648 moved
   nets to route again: 6103
   Incremental routing of 6433 nets left an overflow of 589.
   slack extracted:
     ss  setup   -49.80 ps   hold    18.31 ps
     ff  setup   235.06 ps   hold     1.64 ps

Function checks on the patched sources
--------------------------------------

Run ``function-eco``: ``signoff run signoff/zephyr_sgm_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on the patched copy. It passed:
bench 16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and
19 of 20 in control logic, 9 minutes. The survivors are the read-buffer
gate clocked on the wrong edge, the packer's ``round_nonzero`` and the
distribution store's ``bank_take[0]`` (``runs/mutation_check.rst``).

What is still open
------------------

- Setup on the aligners' ``target`` registers. The new logic of R18 sits in
  the aligners' region, which the release filled to its routing limit, so
  the next attempt should give the new cells room where they land (a soft
  blockage or a wider padding there) before the first repair, and take
  the router's violations down before the timing is judged.
- No whole sign-off, no ``--record`` run, no RC correlation and no views
  on an ECO layout, and ``make equivalence-function-eco`` has not been run,
  so the reuse of layout nets rests on the random match alone for now.
- The goals on the size of the change in ``signoff/zephyr_sgm_eco.toml``
  were set from the patch of ``eco-3`` (1,189 cells of new logic and 119
  ties, with as many again for repair); ``eco-5`` is inside them.
