Functional ECO on release 1.0
=============================

Three directed cases failed on the released RTL (rows R14, R16 and R18 of
``doc/design_review.rst``): a resize stayed committed when a group dropped
frame T, ``MAP_ERRORS`` lost errors beyond three in one cycle, and an old
group waited on the head of a lane that had left it. Their fixes and the
``recovery`` phases that show them are ``eco/function.patch``. Release 1.0's
RTL, scripts and database stay as they are, and ``make function-eco`` brings
the patch into its routed database.

Release 1.2 takes the same patch at the RTL change's own points. Release
1.1 (commit 911cbdf, runs ``eco-1`` to ``eco-13`` and ``signoff-7`` below)
copied the patched synthesis's logic back from each changed register, which
built the whole cone behind the change anew. Its layout stays rebuildable
from its own commit.

Rectification at the change's points (release 1.2)
--------------------------------------------------

What the RTL change adds, and where the layout takes it:

- In each of the eight aligners, the first-target logic (``act_present``,
  ``act_ready``, ``first_mfc``) reads ``act_staying``, the member mask
  ``act_in_group & (shd_in_group | ~commit_valid)``, where it read
  ``act_in_group``. The table and the flush scope still read
  ``act_in_group``.
- Each group's ``group_started`` as the resize coordinator reads it is
  ``frame_started | group_passed``, with ``group_passed`` an eight-bit
  compare of the target with the committed frame, the ``ALIGN`` state and
  the shadow flag. The coordinator reads it only into its registers
  ``group_started_in[g]``.
- The map-error event is four bits wide, not saturated at three, through
  ``ev_map_error``, ``map_error_event`` and ``map_error_step`` (six new
  flops), into the ``MAP_ERRORS`` counter and the interrupt.

``eco/rectify.toml`` names these points and ``scripts/eco_rectify.py``
writes the patch:

- A copy of the patched sources keeps the wires ``act_staying``,
  ``shd_in_group``, ``target_shadow``, ``frame_started``, ``group_passed``
  and ``error_count`` as nets (``scripts/eco_annotate.py``) and is
  synthesized with the design's script. Only this analysis reads it.
- Move: for each aligner and lane, every net of the layout that carries
  ``act_in_group`` or its complement is found by a SAT proof against the
  signal written over the released registers (synthesis keeps no name for
  it). A reader of those nets whose logic reaches only that aligner's
  ``target``, ``state`` and ``table_fresh`` registers takes ``act_staying``
  (through an inverter where it read the complement). A reader that also
  reaches other registers keeps ``act_in_group``: these are the flush scope
  and owned-lane logic, whose resync also reaches the target and state.
- Rebuild: the data logic of ``group_started_in[g]``, of the map-error
  registers and counter bits that changed, of ``irq_status[6]`` and of the
  six new flops is copied from the annotated copy back to the nearest nets
  that the layout carries.
- Every layout net that the new logic takes is proved equal (or
  complementary) by a SAT miter over the registers, ports and macro outputs
  that both netlists share. After the patch is applied to the layout
  netlist, every register, port and macro pin that a change reaches, and
  every changed point that the comparison of the two syntheses listed, is
  proved equal to the patched synthesis by a SAT miter.

Its output for release 1.0's layout: 197 cells of new logic (55 for the
first target, 95 for the started groups, 47 for the map errors), 6 new
registers and 61 inverters for readers of a complement, 264 cells in all;
196 pins moved to them; 198 layout nets taken; 66 released cells that lose
every reader and go. The proof passed on all 119 points. Of the 48 moves,
171 reader pins took ``act_staying``, 52 kept ``act_in_group``, and 103
kept it that also reach the listed registers. Nothing needed a copy of a
released cell.

``make function-eco-case`` runs the same script with
``tests/cases/eco/rectify_wrong_group.toml``, where each aligner takes the
next group's members as its old signal, and requires the proof to refuse
it. It did: 80 of 111 points differ from the patched synthesis (exit 1),
all of them aligner registers.

The stage ``flow/functional_eco.tcl`` then removes the logic without
readers, places each new cell at the mean place of its drivers and readers,
legalizes it with every released cell locked, and frees the released cells
within 2 um of a new cell that legalization put more than 3 um away, for a
second legalization. It puts the new registers into the shortest scan
chains, repairs design rules, setup and hold with the released cells held
(and those on paths under +50 ps freed for a second setup repair), routes
the nets of every changed cell incrementally, extracts, and repairs on the
extracted wires in up to five rounds while setup at SS is negative. A
register is clocked later only in such a round and only if it still misses
setup there; the log names each.

The goals on the change's size were set in
``signoff/zephyr_sgm_eco.toml`` from this patch before the first layout run
and not changed after: cells added 530 (the 264 and as many again for
repair), cells removed 100 (66 and half again), cells moved 1,320 (five for
each cell of the patch), nets rerouted 5,550 (three for each cell added or
moved within those goals).

Runs of the rectification
~~~~~~~~~~~~~~~~~~~~~~~~~

All start from release 1.0's layout ``flow-v9`` with 4 threads and 8
routing threads. Figures from the stage's log: setup at SS and hold at FF
extracted (OpenRCX, as in sign-off); cells added, removed, resized and
moved and nets routed again as the stage counts them; RC correlation over
the 500 worst setup paths (``make rc-correlation`` on the ECO folder).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS / hold FF (ps)
     - Added, removed, resized, moved
     - Nets routed again
     - RC mean / p95
   * - release 1.0 (``signoff-6``)
     - none
     - +43.5 / +1.6
     - -
     - -
     - 7.5% / 19.8%
   * - release 1.1 (``eco-13``, ``signoff-7``)
     - cones copied back from the registers
     - +0.2 / +2.1
     - 3,165, 1,065, 526, 1,071
     - 7,815 (9,478 by sign-off)
     - 11.7% / 20.2%
   * - ``eco-14``
     - rectification, every net estimated from the placement for the first
       repair
     - +27.5 / +1.6
     - 1,401, 67, 10, 173
     - 3,064
     - not measured
   * - ``eco-15``
     - as ``eco-14``, released nets kept on their extracted parasitics
     - +18.1 / +3.3
     - 286, 66, 91, 0
     - 836
     - 8.4% / 19.3%
   * - ``eco-16``
     - as ``eco-15``, worst paths printed after placement
     - +18.1 / +3.3
     - 286, 66, 91, 0
     - 836
     - (same layout as ``eco-15``)
   * - ``eco-17``
     - as ``eco-16``, register outputs taken from the nearest copy of their
       buffer tree; not kept
     - +17.4 / +3.5
     - 287, 66, 93, 1
     - 855
     - not measured
   * - ``eco-18``
     - as ``eco-16``, the proof also over every listed changed point
     - +18.1 / +3.3
     - 286, 66, 91, 0
     - 836
     - (same final DEF as ``eco-15``)
   * - ``eco-19``
     - as ``eco-18``, new registers on the scan enable of their clock
       leaf's register (after ``signoff-8``)
     - +17.6 / +1.7
     - 279, 66, 93, 0
     - 826
     - 6.0% / 17.0%

``eco-14`` went over the goal on cells added (1,401 against 530): 1,011
of them were buffers of the first setup repair. With every net estimated
from the placement (``estimate_parasitics -placement``), the layout with the
patch read -192 ps at SS and 529 endpoints under the repair's aim, where the
released layout reads +43.5 ps on its extracted wires. From ``eco-15`` on,
released nets keep their extracted parasitics and only the nets that the
patch changed are estimated; the repairs then added 12 buffers for slew and
capacitance and 10 hold cells. The goal was not raised.

The first report after placement in ``eco-16`` reads -764 ps at SS. The
path is real on the unrouted patch: ``u_coord.commit_valid``'s output now
drives its 6 released loads and 48 gates of the patch, 242 fF
at a slew of 1.5 ns. The design-rule repair that follows buffers that net
and five others (12 buffers), and the setup repair finishes at +21.6 ps on
estimated wires. ``eco-17`` took register outputs from the copy of their
buffer tree that already serves the reading unit; ``commit_valid`` has no
such copy of the needed polarity, and the figures did not improve, so the
change was dropped.

No run clocked a register later: the extracted setup at SS was positive
after the first route in every run, so no repair round ran. The worst
setup paths of ``eco-15`` end at group 7's ``target[6]`` (+18.1 ps) and
group 0's packer slot (+18.8 ps).

The first clean-clone record run of the rectified ECO (``signoff-8``,
``make signoff SIGNOFF_ARGS=--record`` on commit b349e08, 4,143 s) rebuilt
``eco-18`` exactly and passed every own check, the RC correlation at 8.4%
and 19.3%, but the sign-off command failed one check::

   FAIL  clocks       14 of 16 items passed, 2383 s
         fail slew/func/TT: 81.348 ps (at most 60), u_coord.ev_map_error[3]$_DFF_P_/CLK; 22 of 30224 pins over
   SIGNOFF FAIL zephyr_sgm-eco (not signed off): 28 passed; failed: clocks

The 22 pins are the sinks of the clock leaf ``clknet_leaf_91_clk``, which
the new ``ev_map_error[2]`` and ``[3]`` share with ``ev_map_error[0]``. The
stage had connected the new registers' scan enable to the ``scan_en`` port's
own net, so the placement drew them towards the port: ``ev_map_error[3]``
stood at (134.4, 38.3) um, 130 um (in x plus y) from its leaf buffer at
(102.1, 136.1), ``ev_map_error[2]`` 96 um, and the four others 60 to 70 um
from theirs. The stage now
takes each new register's scan enable from the buffered net of the register
whose clock leaf it shares (run ``eco-19``). Its other figures: setup at SS
+27.1 ps and hold at FF +3.3 ps in sign-off, cells added 286, removed 66,
resized 91, moved 16, nets rerouted 1,085.

The second clean-clone record run (``signoff-9``, commit 6c78d21, 4,813 s)
rebuilt ``eco-19`` exactly and gave ``SIGNOFF PASS`` with 29 checks, the
clock slew at TT at 51.1 ps, and all seven own checks passing, the RC
correlation at 6.0% and 17.0% (``runs/signoff_9.rst``). Sign-off's
``equiv`` check passed on the ECO layout. Cells added 279 (goal 530),
removed 66 (100), moved 16 (1,320), nets rerouted 1,136 (5,550); setup at
SS +25.3 ps and hold at FF +1.6 ps.

The project's equivalence of the final netlist with the patched RTL was
first one job (now ``make equivalence-function-eco-direct``): the patched
RTL against the ECO layout's netlist, guided by the stages of both
syntheses. On the netlist of ``eco-18`` it passed in 199 s (run
``equivalence-eco-18``, exit 0).

On the layout of ``signoff-9`` (``eco-19``) the same job gave no answer
twice, in the clean clone's build: the first run, beside the sign-off
command, ended with exit 2 after its search for a relation between the
registers used up its share of the hour at 2,475 s, and a second, beside
the release run, at 2,618 s (run ``equivalence-eco-19``). Exit 2 is not a
pass, and release 1.2 was marked with this proof open. The netlist differs
from ``eco-18``'s only in the repair's buffers and sizes (two packer
registers resized among them) and in the new registers' scan enable, which
comes through the buffered ``scan_en`` tree, with an even number of
inverters, so the difference is not in the function.

Runs of the one-step job outside make, on a quiet machine, each stopped by
hand (run ``equivalence-probe``):

- ``eco-19``'s netlist, 8 threads and a budget of 7,200 s: still searching
  at 3,480 s.
- ``eco-18``'s netlist, the one that had passed in 199 s, with 4 threads and
  a budget of 7,200 s: still searching at 3,000 s. The search does not take
  the same course on the same netlist with another budget, so its pass on
  ``eco-18`` says nothing of its time on another layout.
- The checker's setting that takes the registers over one to one like
  gates gave no answer within two minutes; its diagnosis suspects that the
  layout's client output registers hold the complement of the RTL's.

The one-step job guides the search with the stages of both syntheses, but
both folders name the same intermediate netlists, so the checker uses
neither, and it has to relate 30,481 register bits of the word-level RTL to
30,413 registers of the layout unguided (``tools/README.rst``).

Equivalence in two steps (release 1.2's layout)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout's registers keep the names that the patched copy's synthesis
gives them: the 30,412 registers of ``build/eco/synth/zephyr_sgm.v`` are
all in the ECO layout's netlist under the same names, and the layout's only
other register is the scan lock-up latch ``scan_lockup_4``, which feeds
only a scan input. ``make equivalence-function-eco`` (commit 6465bc2)
therefore runs two steps, each a one-way check from the reset of both clock
domains with ``scan_en`` held at 0, in which the checker relates the
registers itself:

- ``make equivalence-function-eco-synth``: the patched RTL against the
  patched synthesis, guided by that synthesis's stages.
- ``make equivalence-function-eco-layout``: the patched synthesis against
  the ECO layout's netlist, with no guidance.

Each step claims that every run of its netlist from the reset acts as a run
of its reference, the reference's unreset registers starting as suits it.
That claim composes: a run of the layout acts as a run of the synthesis,
which acts as a run of the patched RTL. The two passes therefore prove the
ECO layout against the patched RTL with the claim that the one-step job
makes.

Run ``equivalence-chain-1.2``: ``make equivalence-function-eco`` at commit
b960dfa in the build of ``signoff-9``, whose ECO layout is release 1.2's
(``8_function.v``, SHA-256 beginning 10f7077c; patched synthesis 643649f7),
nothing rebuilt:

.. list-table::
   :header-rows: 1

   * - Step
     - Register bits, reference and netlist
     - Verdict
     - Wall time
   * - ``equivalence-function-eco-synth``
     - 30,481 (word-level RTL), 30,412
     - equivalent (exit 0)
     - 24.9 s
   * - ``equivalence-function-eco-layout``
     - 30,412, 30,413
     - equivalent (exit 0)
     - 24.8 s

``make`` took 53 s and exited 0. Each pass comes with a checked
certificate and names its assumptions: ``scan_en`` at 0, ``rst_n`` and
``axi_rst_n`` asserted together at the start, no check for glitches on
clocks and resets (there are two clocks), tap, filler and decap cells left
out, and the seven SRAM macros compared at their pins.

Run ``equivalence-case-1``: ``make equivalence-function-eco-case`` in the
same build. It swaps one cell of the new logic, ``eco_cell_16`` in the
coordinator's started-group logic, from XNOR to XOR
(``tests/cases/eco/equivalence_swap.txt``), and runs the layout step on
that copy with the search cut to 60 s. The step did not pass (exit 2), and
its diagnosis named the one point that differs, the data of
``u_coord.group_started_in[0]``, so the case passed in 244 s. A first probe
of the same swap with the search's full time ran 579 s to the same verdict
and diagnosis. With release 1.0's layout netlist (no ECO) in place of the
ECO layout's, the step refused too (exit 2 after 583 s), with ten points
that differ and the six new registers without a partner.

``make signoff`` runs ``make equivalence-function-eco`` as its eighth own
check from commit b960dfa on.

How release 1.1's stage worked
------------------------------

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

Release 1.1's runs
------------------

All runs start from the release layout ``flow-v9`` of ``signoff-6``, with
4 threads and 8 routing threads (6 in ``eco-8`` and ``eco-9``). Runs
before ``eco-11`` used working states of the stage; ``eco-11`` is the stage
of commit 374d4a4. ``eco-1`` to ``eco-4`` took the RTL fixes alone, the
later runs ``eco/function.patch``.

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
   * - ``eco-6``
     - as ``eco-5``, new cells spread by incremental global placement
     - 105
     - 1,189
     - -177.3 / +11.9 / -19.9
     - +1.72
     - 2,060, 574, 645 (449 resized)
     - 0
   * - ``eco-7``
     - as ``eco-6``, outputs of new cells on new nets, up to three repair
       rounds on extracted wires (+10 ps)
     - 105
     - 1,189
     - -172.9 / +23.4 / -6.6, -6.4, -5.4
     - +1.75
     - 1,679, 559, 293 (309 resized)
     - 0
   * - ``eco-8``
     - as ``eco-7``, timing-driven spreading
     - 105
     - 1,189
     - / +11.4 / -8.4 ... -8.5
     - +1.52
     - 2,186, 568, 309 (287 resized)
     - 0
   * - ``eco-9``
     - as ``eco-7``, rounds free paths under +40 ps and aim at +30 ps
     - 105
     - 1,189
     - / +23.4 / -6.6 ... -5.5
     - +1.75
     - 1,853, 559, 300 (316 resized)
     - 0
   * - ``eco-10``
     - as ``eco-9``, new register outputs connected first, later clocks
       for short registers with 40 ps of hold
     - 105
     - 1,189
     - / +9.1 / -20.7, -6.0, -6.0
     - +1.78
     - 2,062, 579, 585 (340 resized), 47 registers clocked later
     - 0
   * - ``eco-11``
     - as ``eco-10``, later clocks from 25 ps of hold, up to five rounds
     - 105
     - 1,189
     - / +9.1 / -20.7, +1.8
     - +1.78
     - 2,064, 579, 595 (346 resized), 49 registers clocked later; 5,425
       nets routed again
     - 0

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


``eco-5`` put the new logic of all eight aligners at one spot (1,007 new
cells in a 40 x 30 um window at x 130 to 160 um, y 140 to 160 um), where the
router left 5,950 violations. In ``eco-6`` the released cells are locked and
an incremental global placement spreads the new cells: the route is clean.

From ``eco-7`` on, the stage extracts after routing and repairs the paths
still short on those wires, with the released cells of those paths freed,
and routes only what changed. The repair stops a few ps short (the router's
repair takes back steps that cost more than they gain). The paths that stay
short end at the aligners' ``target`` registers, which the tree clocks 40
to 50 ps before the resize coordinator's registers that launch into them::

   Startpoint: u_coord.act_group[9]$_DFF_P_     clock network delay 308.7
   Endpoint:   u_groups.g_group[6].u_align.target[1]$_DFFE_PP_
   ... eco_not_43, eco_cell_214, remap51155, eco_cell_878 (fanout 8), ...
   clock network delay at capture 259.3, slack -5.5 ps (eco-9)

``eco-10`` and ``eco-11`` give each register that still misses setup, and
has hold to spare, a buffer between its clock leaf and its clock pin (about
20 ps later at SS), before the round's repair. With 25 ps of hold as the
bar, ``eco-11`` ends at +1.78 ps setup at SS and +1.78 ps hold at FF
(extracted, the flow's OpenRCX as in sign-off), with no router violation and
no slew, capacitance or fanout violation::

   slack extracted:
     ss  setup     1.78 ps   hold    18.44 ps
     ff  setup   234.23 ps   hold     1.78 ps
   functional eco: 2064 cells added, 579 removed, 346 resized, 595 moved, 5425 nets routed again

Equivalence
-----------

Sign-off's ``equiv`` check on the layout of ``eco-11`` (``signoff run
signoff/zephyr_sgm_eco.toml --only equiv,rtl,frozen,goals``) failed::

   PASS  frozen       4 of 4 items passed, 354 s
   FAIL  equiv        5 of 6 items passed, 613 s
         fail registers: 79 of 30223 registers' next states differ from the
         synthesised netlist: u_coord.ev_map_error[0],
         u_groups.g_group[0].u_align.state[0], ...target[0] ...

The stage's own random check agreed with the patched netlist on all 2,048
random values, so the layout nets that the new logic reused had matched on
those values and differed elsewhere: the aligners' new target logic masks
a lane only when the commit is valid, the lane is in the active map and not
in the shadow map, which random values of the map registers rarely give.
With uneven odds per leaf in 16 batches, a run found 23 of the registers
wrong, and matches kept failing in each further batch, so random values
were given up. Every stop of the new logic at a layout net is now proved
by a SAT miter of the two cones over shared leaves (commit after 36ced92):
257 candidate stops were refuted, and the new logic grew from 1,189 to
1,766 cells. ``eco-1`` to ``eco-11`` all rest on random matches and are
superseded.

``eco-12``
----------

The stage of commit 73b7c9f on ``eco/function.patch``, with proved
matches: 1,766 cells of new logic and 144 ties and inverters, 1,010 cells of
old logic swept, 41 registers clocked later, two rounds on extracted wires.
The route is clean and no slew, capacitance or fanout limit is broken::

   slack with the new logic placed:
     ss  setup  -128.06 ps   hold    24.28 ps
   slack extracted, round 1:
     ss  setup   -10.70 ps   hold    18.34 ps
   slack extracted:
     ss  setup     0.24 ps   hold    18.34 ps
     ff  setup   234.37 ps   hold     2.11 ps
   functional eco: 3165 cells added, 1065 removed, 526 resized, 1071 moved, 7815 nets routed again

The sign-off command on that layout, ``--only equiv,rtl,frozen,slack -j 8``
(run ``eco-12-check``), passed every item::

   PASS  frozen       4 of 4 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  rtl          7 of 7 items passed, 898 s
         note: not a full proof: 9 of 93082 compare points rest on 20000
         random cycles (u_coord.shadow_valid, u_groups.g_group[7].u_align.target[0], ...)
   PASS  slack        36 of 36 items passed, 992 s
   figures: setup_slack_ns=0.000256 hold_slack_ns=0.000875

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +0.3 / +206.3 / +256.2
     - +18.3 / +8.7 / +0.9
   * - scan_shift
     - +2,272.7 / +2,340.7 / +2,376.0
     - +18.3 / +8.7 / +0.9

Its size figures: 3,165 cells added, 1,065 removed, 526 resized, 1,249
moved and 9,478 nets rerouted, against goals of 3,800, 1,300, 9,500 and
9,500. Both the setup slack at SS and the hold slack at FF are under a
picosecond, so the ECO meets timing with nothing to spare; the release had
+44.2 and +1.6 ps.

``make equivalence-function-eco`` on the layout of ``eco-5`` refused the
netlist: a full adder copied for one output drove a layout net with its
other output, so that net had two drivers. On ``eco-10`` it found a new
register's output net without a driver, because the register's own entry
connected its output after a reader had made a net for it. Both are fixed
in commit 374d4a4. With only the patched copy's synthesis stages as
guidance, the check on ``eco-10`` then ran out of its hour (exit 2), since
most of the ECO netlist comes from the release's synthesis; the release's
stages now guide it too (commit 36ced92).

Function checks on the patched sources
--------------------------------------

Run ``function-eco``: ``signoff run signoff/zephyr_sgm_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on the patched copy. It passed:
bench 16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and
19 of 20 in control logic, 9 minutes. The survivors are the read-buffer
gate clocked on the wrong edge, the packer's ``round_nonzero`` and the
distribution store's ``bank_take[0]`` (``runs/mutation_check.rst``).

RC correlation on the ECO layout
--------------------------------

``make rc-correlation RC_LAYOUT=build/eco/layout RC_DIR=build/eco/rc`` on
``eco-12`` fails::

   paths 500, wire arcs 14374, slack 0.2 to 26.9 ps
   relative error of path wire delay: mean 11.7% (limit 10%), p95 20.2% (limit 20%), signed mean -9.9%
   worst path 407: u_groups.g_group[2].u_align.target[0]$_DFFE_PP_/QN to
     u_lanes.g_lane[1].u_buffer.head_word[57]$_DFFE_PP_/D, extracted 24.06 ps, estimated 16.65 ps (-30.8%)
   FAIL: mean error 11.7% over 10%, p95 error 20.2% over 20%

The release layout gave a mean of 7.5% and a 95th percentile of 19.8%, with
a signed mean of -2.4%. Split by arc, the error sits in the ECO's own wires:

.. list-table::
   :header-rows: 1

   * - Wire arcs of the 500 paths
     - Arcs
     - Extracted (ps)
     - Estimated (ps)
     - Estimated / extracted
   * - driver or load added, resized or moved by the ECO
     - 7,458
     - 5,670
     - 4,790
     - 0.845
   * - both ends released cells
     - 6,916
     - 5,210
     - 4,968
     - 0.954

The split by cell hides where the error is, since a released cell's net
may have been routed again. Split by net instead, comparing each net's
extracted resistance and segments on ``eco-12`` with the same driver's net
in release 1.0's extraction:

.. list-table::
   :header-rows: 1

   * - Net of the wire arc (500 paths)
     - Arcs
     - Extracted (ps)
     - Estimated (ps)
     - Estimated / extracted
   * - routed as in release 1.0 (same resistance and segments)
     - 4,792
     - 3,418
     - 3,418
     - 1.000
   * - routed again by the ECO, released driver
     - 7,332
     - 5,958
     - 5,110
     - 0.858
   * - new driver
     - 2,250
     - 1,504
     - 1,231
     - 0.818

With the two rerouted classes taken at their extracted delay, the mean
would be 3.6% and the 95th percentile 17.9%. So the mean is the rerouted
nets'. The 95th percentile is also the lane buffers' long nets, which the
ECO did not touch: ``u_lanes.g_lane[1].u_buffer._5626_`` to ``_5792_/C2``
extracts 15.04 ps against 8.59 estimated, with the same wire as in
release 1.0. Those paths were not among release 1.0's 500 worst. Now the
aligners' targets feed them.

The cause in the rerouted nets: they detour around the released wires,
which the router loads as fixed, in the most crowded part of the die. A
one-off count of cell area in 20 um squares of ``signoff-7``'s final DEF
(the same layout as ``eco-12``) puts the added cells where cells cover 73%
of the square on average, the 96th percentile of the die's squares, whose
median is 46%; 450 added cells sit in the fullest square, at 84%
(``doc/images/eco_changes.png``). For the 687 rerouted nets with a released
driver on those paths, the estimate over the extraction is 0.962 for
capacitance and 1.020 for resistance, against 0.997 and 1.077 for the same
nets in release 1.0. Per load the detours weigh more. The net of
``u_groups._10154_/Y`` had one load 0.19 um away in release 1.0. The ECO
gave it five more loads, and its routed tree now reaches that first load
(``rebuffer24007/A``) only at the end of a 230 ohm trunk laid towards the
new ones. The arc extracts 1.44 ps against 0.73 estimated. The 500 paths
also rest on few arcs. They start at 14 registers (release 1.0: 26), 196 of
them at ``u_coord.act_group[9]``, and 56 arcs lie on 50 paths or more
(release 1.0: 20), so a few detoured arcs move hundreds of paths.

Two changes to the stage were tried on ``eco-12``'s patch and neither was
kept:

- The release route's reserve of a tenth of the tracks, set again before
  the ECO's global route. The extracted slack after the first route was the
  same (-10.70 ps), so the reserve was already in effect. The run was stopped.
- The 852 rerouted nets on paths under +40 ps routed first, so that others
  give way. That ended at -13.94 ps after the first route and +0.10 ps
  after repair, and the correlation got worse: a mean of 12.6% and a 95th
  percentile of 20.9%.

The way left, by reasoning and not tried, is to route the released wires
around the ECO's nets again. That would take the rerouted nets over the
goal of 9,500 (9,478 on ``eco-12``). The layer RC is not changed for this.
The correlation stays failing on the ECO layout, as a listed miss.

Clean-clone run of commit 73b7c9f
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 73b7c9f
with an empty build folder rebuilt release 1.0's layout and the ECO
exactly as ``eco-12`` (+0.24 ps setup at SS, 3,165 cells added), wrote the
views from the ECO layout (timing model check passed at SS, TT and FF,
4,104 arcs each), and passed six own checks on it: floorplan and scan,
scan shift through 16 chains, four-state reset, clock tree (skew 69.9 ps,
insertion 288.7 ps at SS), stage margins (final +0.2 ps, hold +2.1 ps) and
SLVT share (8.34%). The seventh, the RC correlation, ran with the layout
folder set to the ECO's, which made make rebuild release 1.0's stages into
that folder and write the release database over the ECO's through the
final-name links; its figures (7.5% and 19.8%) are the release's. The run
was stopped before the sign-off command had read the overwritten files. The
Makefile now points the checks at the ECO's files by name (commit 8d754bb),
and the same six checks and the RC correlation were run again that way on
the development build (RC correlation above).

Whole sign-off on ``eco-12`` (``signoff-eco-1``)
------------------------------------------------

``signoff run signoff/zephyr_sgm_eco.toml -j 8 --record`` on the
development build of commit 73b7c9f (the same layout as ``eco-12``, not a
clean clone), started at 23:12. By 00:12 these checks had ended:

.. code-block:: text

   PASS  lock, coverage, size, design, bench, placement, grid, structure,
         macros, crossings, lvs, electrical, corners
   PASS  frozen       4 of 4 items passed, 554 s
   PASS  slack        36 of 36 items passed, 1086 s
   PASS  equiv        6 of 6 items passed, 1153 s
   PASS  rtl          7 of 7 items passed, 1998 s
   FAIL  parasitics   0 of 3 items passed, 1082 s
         fail SS: 22 of 149214 loaded nets have no or partial parasitics
         (unrouted or open?): scan_en, _00132_, clknet_leaf_247_clk, ...
   ERROR power        the parasitics do not fit the layout (instance
         u_regfile.map_error_step\[3\]$_DFF_P_:SE not found)
   ERROR ir           (the same)

Mutants, gate simulation, DRC, SDC and the rest had not ended, and the run
was stopped there. The parasitics and power failures have one cause: the
database keeps the brackets of instance names escaped, the six new
registers were created with plain brackets, and the extracted SPEF names
them escaped, so none of their pins is found and every net on them (the
scan enable, their clock leaves, data and chain nets) lacks parasitics. The
stage now creates new registers with escaped names and looks patch names up
in both forms (commit after 8d754bb). Run ``eco-13`` of the stage with that
change (commit 14e4c29, to the extracted timing, without the GDS merge)
names the six registers as the database does (``u_regfile.map_error_step\[2\]$_DFF_P_``
in the DEF) and gives the figures of ``eco-12`` exactly: +0.24 ps setup at
SS and +2.11 ps hold at FF, 3,165 cells added, 1,065 removed, 526 resized,
1,071 moved. It has not been signed off.

Second whole sign-off on the development build (``signoff-eco-2``)
------------------------------------------------------------------

``signoff run signoff/zephyr_sgm_eco.toml -j 8`` on the development build
of commit 4c94abb, started at 00:47. The ECO folder that it read still held
``eco-12``, since ``eco-13`` had been written to a folder of its own, so
the run repeats ``signoff-eco-1`` on the same layout and its verdicts say
nothing of the renamed registers:

.. code-block:: text

   PASS  lock, coverage, design, size, bench, placement, structure, grid,
         macros, crossings, lvs, electrical, corners
   PASS  frozen       4 of 4 items passed, 705 s
   PASS  equiv        6 of 6 items passed, 1307 s
   PASS  slack        36 of 36 items passed, 1883 s
   PASS  rtl          7 of 7 items passed, 2487 s
   FAIL  parasitics   0 of 3 items passed, 1877 s
         fail SS: 22 of 149214 loaded nets have no or partial parasitics
         (unrouted or open?): scan_en, _00132_, clknet_leaf_247_clk, ...
   ERROR power, ir    the parasitics do not fit the layout (instance
         u_regfile.map_error_step\[3\]$_DFF_P_:SE not found)

It was stopped at 01:37, before mutants, gate simulation, DRC and SDC had
ended, once the clean-clone record run had built the ECO layout, so that
one whole sign-off would run at a time.
