Runs
====

One row per run that decided something. Slack is setup slack at SS
(0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, on ideal clocks
before the clock tree and propagated clocks after it. Hold is the worst of SS
and FF. Area is standard-cell area without the macros.
Figures with a dash were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``trial-synthesis`` (:doc:`trial_synthesis`)
     - 04012ad
     - 8
     - synthesis
     - ≈ +2 (estimate)
     - -
     - -
     - -
     - -
     - 32,169
   * - ``trial-synthesis`` (:doc:`trial_synthesis`)
     - 04012ad
     - 6
     - synthesis
     - ≈ +6 (estimate)
     - -
     - -
     - -
     - -
     - 27,002
   * - ``place-l8`` (:doc:`first_placement`)
     - 04012ad
     - 8
     - placement
     - +51.3
     - 0
     - -
     - 0
     - -
     - 35,880
   * - ``mutants-1`` (:doc:`mutation_check`)
     - 6533d99
     - 6
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``place-l6`` (:doc:`first_placement`)
     - 9f5feb4
     - 6
     - placement
     - +82.6
     - 0
     - -
     - 0
     - -
     - 30,487
   * - ``cts-7`` (:doc:`clock_tree`)
     - 9f5feb4
     - 6
     - clock tree
     - +74.2
     - 0
     - +5.6 (FF)
     - -
     - -
     - 31,598
   * - ``route-5`` (:doc:`first_route`)
     - 9f5feb4
     - 6
     - detailed route, stopped
     - +53.1 (estimate)
     - 0
     - +3.5 (FF)
     - 0
     - 2,161
     - 31,909
   * - ``route-9`` (:doc:`first_route`)
     - 9f5feb4
     - 6
     - detailed route
     - +21.5 (estimate)
     - 0
     - +7.2 (FF)
     - 0
     - 5
     - 31,851
   * - ``final-3`` (:doc:`first_route`)
     - 9f5feb4
     - 6
     - finish, extracted
     - +48.7
     - 0
     - +3.8 (FF)
     - -
     - 5
     - 31,851
   * - ``flow-v2``, clock tree (:doc:`full_flow`)
     - 4ccd0b2
     - 6
     - clock tree
     - +67.5
     - 0
     - +5.8 (FF)
     - -
     - -
     - -
   * - ``flow-v2``, global route (:doc:`full_flow`)
     - 4ccd0b2
     - 6
     - global route
     - +49.1
     - 0
     - +6.3 (FF)
     - 0 edges short
     - -
     - -
   * - ``flow-v2``, final (:doc:`full_flow`)
     - 4ccd0b2
     - 6
     - detailed route, extracted
     - +53.3
     - 0
     - -0.5 (FF)
     - -
     - 5
     - 32,065
   * - ``flow-v3``, clock tree (:doc:`full_flow`)
     - ec1b277
     - 6
     - clock tree
     - +67.1
     - 0
     - +5.6 (FF)
     - -
     - -
     - -
   * - ``flow-v3``, global route (:doc:`full_flow`)
     - ec1b277
     - 6
     - global route
     - +40.9
     - 0
     - +4.0 (FF)
     - 0 edges short
     - -
     - -
   * - ``flow-v3``, final (:doc:`full_flow`)
     - ec1b277
     - 6
     - detailed route, extracted
     - +66.3
     - 0
     - +0.6 (FF)
     - -
     - 5
     - 32,115
   * - ``flow-v4``, final (:doc:`layout_closure`)
     - 20a5ce7
     - 6
     - ECO stage, extracted
     - +60.3
     - 0
     - +6.5 (FF)
     - 0 edges short
     - 0
     - 32,094
   * - ``flow-v5``, final (:doc:`layout_closure`)
     - 0c8e17c
     - 6
     - ECO stage, extracted
     - +72.8
     - 0
     - +6.3 (FF)
     - 0 edges short
     - 0
     - 32,768
   * - ``flow-v6``, final (:doc:`layout_closure`)
     - 906ee3a
     - 6
     - ECO stage, extracted
     - +51.3
     - 0
     - +7.2 (FF)
     - 0 edges short
     - 0
     - -
   * - ``flow-v7``, placement (:doc:`layout_closure`)
     - 5d8cf58
     - 6
     - placement, below target
     - +63.6
     - 0
     - -
     - -
     - -
     - -
   * - ``flow-v7``, final (:doc:`layout_closure`)
     - 5d8cf58
     - 6
     - ECO stage, extracted
     - +39.0
     - 0
     - +2.7 (FF)
     - 0 edges short
     - 0
     - 32,834
   * - ``flow-v8``, final (:doc:`layout_closure`)
     - 0e485be
     - 6
     - ECO stage, extracted
     - +59.1
     - 0
     - +5.9 (FF)
     - 0 edges short
     - 0
     - 32,644
   * - ``signoff-1`` (:doc:`signoff_1`)
     - 4ccd0b2
     - 6
     - whole sign-off on ``flow-v2``, unfinished
     - +60.0
     - 0
     - +0.1 (FF)
     - -
     - -
     - -
   * - ``mutants-5`` to ``mutants-7`` (:doc:`mutation_check`)
     - 2979695
     - 6
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rc-fit-v3`` (:doc:`rc_fit`)
     - dac2b73
     - 6
     - layer RC fit on ``flow-v3``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``backlog``, ``reset_port``, ``recovery`` (:doc:`second_review`)
     - 6c65399
     - 6, 7, 8
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-2`` (:doc:`signoff_2`)
     - 9904dbf
     - 6
     - whole sign-off on ``flow-v3``, stopped
     - +74.0
     - 0
     - +2.2 (FF)
     - -
     - -
     - -
   * - ``signoff-3`` (:doc:`signoff_3`)
     - 0e485be
     - 6
     - whole sign-off on ``flow-v8``
     - +73.6
     - 0
     - +5.6 (FF)
     - -
     - 0 beyond stock
     - 32,644
   * - ``signoff-4`` (:doc:`signoff_4`)
     - e11ee66
     - 6
     - whole sign-off on ``flow-v8`` with ``--record``, not ended
     - +73.6
     - 0
     - +5.6 (FF)
     - -
     - 0 beyond stock
     - 32,644
   * - ``flow-timing`` (:doc:`flow_timing`)
     - f6cc58e
     - 6
     - finish and ECO stages of ``flow-v8`` with OpenRCX extraction
     - +72.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 32,644
   * - ``rc-route`` (:doc:`rc_fit`)
     - 007094c
     - 6
     - route to ECO of ``flow-v8`` with M2 to M4 held back over the
       distribution macros
     - +59.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - -
   * - ``signoff-5`` (:doc:`signoff_5`)
     - 818c59a
     - 6
     - whole sign-off on ``flow-v8`` rebuilt, open on the record only
     - +73.6
     - 0
     - +5.6 (FF)
     - -
     - 0 beyond stock
     - -
   * - ``ci-final`` (:doc:`mutation_check`)
     - 64c8772
     - 6
     - CI from a clean clone, function checks with mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``flow-v9`` (:doc:`closure`)
     - 258c922
     - 6
     - final layout, ECO stage, frozen outline
     - +43.5
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 33,440
   * - ``signoff-6`` (:doc:`signoff_6`)
     - 258c922
     - 6
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS,
       every own check passing
     - +44.2
     - 0
     - +1.6 (FF)
     - 0
     - 0 beyond stock
     - 33,440
   * - ``release-1.0`` (:doc:`release_1_0`)
     - ad56acd
     - 6
     - whole sign-off with ``--release`` on ``flow-v9``: SIGNOFF PASS
     - +44.2
     - 0
     - +1.6 (FF)
     - 0
     - 0 beyond stock
     - 33,440
   * - ``ci-release`` (:doc:`release_1_0`)
     - bea6167
     - 6
     - CI from a clean clone: function checks with mutants, flow through
       placement, equivalence, early sign-off, refusal cases; 688 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``function-eco`` (:doc:`function_eco`)
     - f414fa9
     - 6
     - function checks on the ECO's patched sources: bench 16 of 16,
       coverage 100% and 100%, mutants 28 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco-3`` (:doc:`function_eco`)
     - working state before d3c4767
     - 6
     - functional ECO on ``flow-v9``, layout nets reused, to GDS
     - -75.2
     - -5,113.8
     - +1.65 (FF)
     - 1,024 before rerouting
     - 0
     - -
   * - ``eco-5`` (:doc:`function_eco`)
     - f414fa9
     - 6
     - functional ECO on ``flow-v9`` as committed, to GDS
     - -49.8
     - -2,074.5
     - +1.64 (FF)
     - 589 before rerouting
     - 5,950
     - -
   * - ``eco-12`` (:doc:`function_eco`)
     - 73b7c9f
     - 6
     - functional ECO with proved matches, to GDS
     - +0.2
     - 0
     - +2.1 (FF)
     - 58 before rerouting
     - 0
     - -
   * - ``eco-12-check`` (:doc:`function_eco`)
     - 73b7c9f
     - 6
     - sign-off command on ``eco-12``, only equiv, rtl, frozen and slack: all
       pass
     - +0.3
     - 0
     - +0.9 (FF)
     - -
     - -
     - -
   * - ``clone-73b7c9f`` (:doc:`function_eco`)
     - 73b7c9f
     - 6
     - ``make signoff`` from a clean clone, stopped after the own checks: the
       RC step overwrote the ECO folder
     - +0.2
     - 0
     - +2.1 (FF)
     - -
     - 0
     - -
   * - ``ci-73b7c9f`` (:doc:`function_eco`)
     - 73b7c9f
     - 6
     - CI from a clean clone with an empty HOME: passed in 844 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-eco-1`` (:doc:`function_eco`)
     - 73b7c9f
     - 6
     - whole sign-off on ``eco-12``, development build, stopped after an
       hour: parasitics failed and power and IR stopped on the new
       registers' unescaped names
     - +0.3
     - 0
     - +0.9 (FF)
     - -
     - -
     - -
   * - ``eco-13`` (:doc:`function_eco`)
     - 14e4c29
     - 6
     - functional ECO with escaped names for new registers, to extraction
     - +0.2
     - 0
     - +2.1 (FF)
     - 58 before rerouting
     - 0
     - -
   * - ``signoff-eco-2`` (:doc:`function_eco`)
     - 4c94abb
     - 6
     - whole sign-off on the development build, which still held ``eco-12``:
       slack passed, and the same failures as ``signoff-eco-1``; stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco-rc-1`` (:doc:`function_eco`)
     - working copy of 4c94abb
     - 6
     - ECO stage with the release route's track reserve set again: the same
       slack after the first route; stopped
     - -10.7 (first route)
     - -
     - -
     - -
     - -
     - -
   * - ``eco-rc-2`` (:doc:`function_eco`)
     - working copy of 4c94abb
     - 6
     - ECO stage with critical rerouted nets routed first: RC correlation
       12.6% and 20.9%, worse; not kept
     - +0.1
     - 0
     - +2.3 (FF)
     - -
     - -
     - -
   * - ``signoff-7`` (:doc:`signoff_7`)
     - 4c94abb
     - 6
     - ``make signoff`` with ``--record`` from a clean clone on the ECO
       layout: SIGNOFF PASS, six own checks pass, RC correlation fails
     - +0.3
     - 0
     - +2.2 (FF)
     - -
     - 0 beyond stock
     - -
   * - ``release-1.1`` (:doc:`release_1_1`)
     - 911cbdf
     - 6
     - whole sign-off with ``--release`` on the ECO layout: SIGNOFF PASS,
       30 checks, record 18 of 18
     - +0.3
     - 0
     - +2.2 (FF)
     - 0
     - 0 beyond stock
     - -
   * - ``ci-911cbdf`` (:doc:`release_1_1`)
     - 911cbdf
     - 6
     - CI from a clean clone with an empty HOME: passed in 613 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``eco-14`` (:doc:`function_eco`)
     - d91abd2
     - 6
     - rectified functional ECO, every net estimated for the first repair: 1,401 cells added, over the goal of 530
     - +27.5
     - 0
     - +1.6 (FF)
     - -
     - 0
     - -
   * - ``eco-15`` (:doc:`function_eco`)
     - working copy of d91abd2
     - 6
     - rectified functional ECO, released nets on their extracted parasitics: 286 cells added, 836 nets rerouted, RC correlation 8.4% and 19.3%
     - +18.1
     - 0
     - +3.3 (FF)
     - -
     - 0
     - -
   * - ``eco-16`` (:doc:`function_eco`)
     - working copy of d91abd2
     - 6
     - as ``eco-15`` with the worst paths printed after placement: the same final DEF
     - +18.1
     - 0
     - +3.3 (FF)
     - -
     - 0
     - -
   * - ``eco-17`` (:doc:`function_eco`)
     - working copy of 4db4f50
     - 6
     - register outputs from the nearest copy of their buffer tree: no gain; not kept
     - +17.4
     - 0
     - +3.5 (FF)
     - -
     - 0
     - -
   * - ``eco-18`` (:doc:`function_eco`)
     - 5a9abe2
     - 6
     - stage as committed, proof over every changed point: the same final DEF as ``eco-15``
     - +18.1
     - 0
     - +3.3 (FF)
     - -
     - 0
     - -
   * - ``function-eco-case`` (:doc:`function_eco`)
     - 5a9abe2
     - 6
     - wrong rectification refused by the proof: 80 of 111 points differ
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``equivalence-eco-18`` (:doc:`function_eco`)
     - 5a9abe2
     - 6
     - ``make equivalence-function-eco`` on ``eco-18``: EQUIVALENT (exit 0), 199 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-8`` (:doc:`function_eco`)
     - b349e08
     - 6
     - ``make signoff`` with ``--record`` from a clean clone on the rectified ECO: every own check passes (RC correlation 8.4% and 19.3%), SIGNOFF FAIL on clock slew at TT (81.3 ps against 60) at the new registers
     - +27.1
     - 0
     - +3.3 (FF)
     - -
     - 0 beyond stock
     - 22,374
   * - ``eco-19`` (:doc:`function_eco`)
     - working copy of b349e08
     - 6
     - new registers take the scan enable of their clock leaf's register: 1 to 17 um from their leaf buffers; RC correlation 6.0% and 17.0%
     - +17.6
     - 0
     - +1.7 (FF)
     - -
     - 0
     - -
   * - ``signoff-9`` (:doc:`signoff_9`)
     - 6c78d21
     - 6
     - ``make signoff`` with ``--record`` from a clean clone on the rectified
       ECO: SIGNOFF PASS, 29 checks, all seven own checks pass (RC
       correlation 6.0% and 17.0%)
     - +25.3
     - 0
     - +1.6 (FF)
     - -
     - 0 beyond stock
     - 22,373
   * - ``equivalence-eco-19`` (:doc:`function_eco`)
     - 6c78d21
     - 6
     - ``make equivalence-function-eco`` on ``eco-19`` in the clean clone, twice: no answer within the hour (exit 2), not a pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci-d81196b`` (:doc:`release_1_2`)
     - d81196b
     - 6
     - CI from a clean clone with an empty HOME: passed in 1,242 s beside the release run
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``release-1.2`` (:doc:`release_1_2`)
     - d81196b
     - 6
     - whole sign-off with ``--release`` on the rectified ECO layout: SIGNOFF
       PASS, 30 checks, record 18 of 18
     - +25.3
     - 0
     - +1.6 (FF)
     - 0
     - 0 beyond stock
     - -
   * - ``ci-c63394f``
     - c63394f
     - 6
     - CI on c63394f from a clean clone: failed after 197 s in the function checks, where the sign-off command's mutants check could not start one bench run (``Text file busy``: the command writes a run's script and starts it while its other threads start processes); the same commit had passed in 1,073 s in a clean clone before
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``equivalence-probe`` (:doc:`function_eco`)
     - c63394f
     - 6
     - the one-step equivalence job outside make: on ``eco-19`` still searching at 3,480 s, on ``eco-18`` still searching at 3,000 s; stopped by hand, not a pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``equivalence-chain-1.2`` (:doc:`function_eco`)
     - b960dfa
     - 6
     - ``make equivalence-function-eco`` in two steps on release 1.2's layout (build of ``signoff-9``): patched RTL against patched synthesis equivalent in 24.9 s, patched synthesis against the ECO layout equivalent in 24.8 s (exit 0)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``equivalence-case-1`` (:doc:`function_eco`)
     - b960dfa
     - 6
     - ``make equivalence-function-eco-case``: the layout netlist with one new cell swapped is refused (exit 2) with the changed point named; case passes in 244 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-10`` (:doc:`signoff_10`)
     - b960dfa
     - 6
     - ``make signoff`` with ``--record`` from a clean clone, with the
       equivalence as an own check: SIGNOFF PASS, 29 checks, all eight own
       checks pass; release 1.2's layout rebuilt bit for bit, 4,360 s
     - +25.3
     - 0
     - +1.6 (FF)
     - -
     - 0 beyond stock
     - 22,373
   * - ``ci-a29718c``
     - a29718c
     - 6
     - CI from a clean clone with an empty HOME on an otherwise idle machine: passed in 805 s (mutants check 262 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``mixes-before`` (:doc:`distribution_store`)
     - 9e50d41
     - 8
     - bench run ``mixes`` on release 1.2's RTL: fails at 3+2+2+1 (703.91 rows per 1000 cycles, overflows 4, 5 and 5); 5+1+2, 1+2+3+2, 3+2+1+2, 6+1+1 and 4+2+2 fail too; 6 and 7 lanes pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``mixes-one-slot`` (:doc:`distribution_store`)
     - 6975a6c
     - 8
     - ``mixes`` with a read winning its bank and one intake register: 7+1 at 741.31, every other mix passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``mixes-final`` (:doc:`distribution_store`)
     - 4cf4934
     - 6, 7, 8
     - ``make bench-lanes`` with two intake slots, the write from the slot and one read register: every run passes, every mix 746.97 to 747.17 at eight lanes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``layout-pins`` (:doc:`layout_run_1_3`)
     - 6975a6c
     - 6
     - first layout run from the sources, pins by the pin placer: 986 of 1,056 pins away from release 1.0's; stage margins +76.1, +63.3, +42.3, +41.8 ps
     - +41.6
     - 0
     - +6.1 (FF)
     - -
     - -
     - -
   * - ``layout-10a`` (:doc:`layout_run_1_3`)
     - 50ca80b
     - 6
     - pins from the table, one intake slot: every stage margin passes (+79.0 at placement, +26.9 final), RC correlation fails, 9.0% and 33.4%
     - +26.9
     - 0
     - +3.3 (FF)
     - -
     - -
     - -
   * - ``layout-10b`` (:doc:`layout_run_1_3`)
     - 7d21721
     - 6
     - two intake slots: placement +68.6 against +70, a client output's port buffer sized down to HB1xp67
     - +45.8
     - 0
     - +4.1 (FF)
     - -
     - -
     - -
   * - ``layout-10c`` (:doc:`layout_run_1_3`)
     - ad5c009
     - 6
     - hold cells kept out of placement repair: every stage margin passes, RC correlation 7.9% and 16.9%, equivalence of the final netlist in 183 s; starting utilization 48.60% fails the floorplan check
     - +40.3
     - 0
     - +3.5 (FF)
     - -
     - -
     - -
   * - ``layout-10d`` (:doc:`layout_run_1_3`)
     - 4cf4934
     - 6
     - write from the slot and one read register: utilization 47.66%; placement +69.5 against +70 at ``client_id[0]``, every output port buffer sized down to BUFx2
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``flow-v10`` (:doc:`layout_run_1_3`)
     - c1323fa
     - 6
     - output port buffers kept at BUFx4: stage margins +80.0, +62.1, +45.2, +45.0 and +45.4 ps, hold +5.2 ps at FF after the ECO stage
     - +45.4
     - 0
     - +5.2 (FF)
     - 0
     - -
     - -

   * - ``equivalence-case-2`` (:doc:`signoff_11`)
     - c1323fa
     - 6
     - ``make equivalence-final-case`` on ``flow-v10`` with one distribution-store cell complemented: not passed, exit 2 after 2,836 s when the search's budget ran out, with 1,520 points that differ under a guessed pairing and no suspect at the swapped cell
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-11`` (:doc:`signoff_11`)
     - d1ebdcc
     - 6
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS, 28 checks, all nine own checks pass, 136 minutes; release 1.3
     - +47.7
     - 0
     - +5.2 (FF)
     - -
     - 0 beyond stock
     - 22,280
   * - ``ci-2d27a59``
     - 2d27a59
     - 6
     - CI from a clean clone with an empty HOME on an otherwise idle machine: passed in 1,685 s (mutants check 448 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``mixes-1.3`` (:doc:`distribution_store_2`)
     - 8b1d438
     - 6, 7, 8
     - extended bench run ``mixes`` on release 1.3's store: 88 and 120 mixes pass at 6 and 7 lanes, 16 of 176 fail at 8 lanes (616.21 to 744.73 rows per 1000 cycles, overflows)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``layout-11a`` (:doc:`distribution_store_2`)
     - 6975fd1
     - 6
     - ``make signoff`` from a clean clone, every row free to take either bank: final layout met timing, but the floorplan check failed (starting utilization 48.20%) and the RC correlation failed (7.8% and 20.5%); the sign-off command was stopped
     - +37.1
     - 0
     - +4.6 (FF)
     - -
     - 0
     - 28,279 (synthesis)
   * - ``mixes-pairs`` (:doc:`distribution_store_2`)
     - 8b1d438
     - 6, 7, 8
     - extended bench run ``mixes`` on the store with pairs of rows (ddca353): every mix passes, 560.16, 653.61 and 746.78 rows per 1000 cycles or more; ``make bench-lanes`` passes every run at 6, 7 and 8 lanes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``layout-11`` (:doc:`distribution_store_2`)
     - ddca353
     - 6
     - ``make signoff`` from a clean clone: final layout met timing, 8 of 9 own checks pass, stage margins fail at placement (+40.0 ps at ``client_id[0]`` against +70 ps); RC correlation 6.4% and 16.2%, starting utilization 47.79%
     - +32.4
     - 0
     - +4.1 (FF)
     - -
     - 0
     - 28,035 (synthesis)
   * - ``ci-867b089``
     - 867b089
     - 6
     - CI from a clean clone with an empty HOME, beside the sign-off of ``layout-11``: passed in 691 s (mutants check 235 s, 27 of 30 and 20 of 20 caught)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-12`` (:doc:`distribution_store_2`)
     - ddca353
     - 6
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS, 28 checks; 8 of 9 own checks pass, stage margins fail at placement (+40.0 ps against +70 ps), so the target fails; 2,824 s for the command, 70 minutes in all
     - +35.1
     - 0
     - +3.4 (FF)
     - -
     - 0 beyond stock
     - 22,288
   * - ``place-11`` (:doc:`placement_repair`)
     - 3f6c2fc
     - 6
     - placement of ``layout-11``'s sources again: +40.0 ps at ``client_id[0]``, as in ``signoff-12``; aligner target paths from +58.1 ps
     - +40.0
     - 0
     - -
     - -
     - -
     - 20,719 (movable)
   * - ``place-11a`` (:doc:`placement_repair`)
     - 3f6c2fc
     - 6
     - scratch placement stage with a second repair after legalization: ``client_id[0]`` cured, an aligner target path at +60.9 ps
     - +60.9
     - 0
     - -
     - -
     - -
     - -
   * - ``place-11c`` (:doc:`placement_repair`)
     - 3f6c2fc
     - 6
     - scratch placement stage that legalizes before repair and again after it: an aligner target path at +61.4 ps
     - +61.4
     - 0
     - -
     - -
     - -
     - -
   * - ``place-11q`` (:doc:`placement_repair`)
     - 3f6c2fc
     - 6
     - as ``place-11a`` with repair aimed at +95 ps
     - +68.7
     - 0
     - -
     - -
     - -
     - -
   * - ``place-11p`` (:doc:`placement_repair`)
     - 3f6c2fc
     - 6
     - as ``place-11a`` with repair aimed at +150 ps: meets the +70 ps target
     - +74.0
     - 0
     - -
     - -
     - -
     - -
   * - ``place-1.3`` (:doc:`placement_repair`)
     - d1ebdcc
     - 6
     - release 1.3's sources placed again for comparison: +80.0 ps as in ``signoff-11``, aligner target paths from +87.6 ps
     - +80.0
     - 0
     - -
     - -
     - -
     - -
   * - ``mutant-intake`` (:doc:`distribution_store_2`)
     - 3f6c2fc
     - 6
     - scratch copy with the surviving intake mutant as drawn: all twelve six-lane runs and every mix at 6, 7 and 8 lanes pass; the bus order between clients changes in six runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``layout-12`` (:doc:`placement_repair`)
     - b6494c8
     - 6
     - second placement repair, aimed at +150 ps: every stage target met (+74.0, +53.9, +27.5, +26.6, +27.4 ps)
     - +27.4
     - 0
     - +4.3 (FF)
     - -
     - -
     - -
   * - ``signoff-13`` (:doc:`signoff_13`)
     - b6494c8
     - 6
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS, 28 checks; all 9 own checks pass; 5,298 s for the command, 126 minutes in all
     - +31.1
     - 0
     - +4.3 (FF)
     - -
     - 0 beyond stock
     - 22,341
   * - ``ci-f8a5c4d``
     - f8a5c4d
     - 6
     - CI from a clean clone with an empty HOME on an otherwise idle machine: passed in 1,578 s (mutants check 310 s, 27 of 30 and 20 of 20 caught)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``backlog-1.4`` (:doc:`distribution_store_3`)
     - 09421ae
     - 6
     - release 1.4's RTL against the extended run ``backlog`` of f203edb at 6, 7 and 8 lanes: every new phase fails at 18 cycles from the deciding overhead, 12, 16 and 12 rows over the limit
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``store-mask`` (:doc:`distribution_store_3`)
     - 09421ae
     - 6
     - scratch store, one held open row a client with its intake closed: ``groups`` fails at 8 lanes, ``mixes`` at 7 and 8
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``store-open`` (:doc:`distribution_store_3`)
     - 09421ae
     - 6
     - scratch store, every open row held while its client's read is in flight: ``mixes`` fails at 8 lanes on 7+1
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``store-alone`` (:doc:`distribution_store_3`)
     - 09421ae
     - 6
     - scratch store, open rows held only with no other client in the store: ``mixes`` still fails at 8 lanes on 7+1
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``store-bypass`` (:doc:`distribution_store_3`)
     - f203edb
     - 6
     - the store of 7873228 with the extended bench: every run passes at 6, 7 and 8 lanes, new phases worst 14 cycles, ``mixes`` 746.68 rows per 1000 cycles or more at 8 lanes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``layout-13`` (:doc:`distribution_store_3`)
     - 7873228
     - 6
     - layout of the mended store through the ECO stage: every stage target met (+76.7, +56.0, +46.7, +46.8, +42.3 ps)
     - +42.3
     - 0
     - +4.3 (FF)
     - -
     - -
     - -
   * - ``signoff-14`` (:doc:`signoff_14`)
     - f203edb
     - 6
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS, 28 checks; all 9 own checks pass; 7,176 s for the command, 177 minutes in all, CI beside it for the last 24 minutes
     - +42.8
     - 0
     - +4.3 (FF)
     - -
     - 0 beyond stock
     - 22,336
   * - ``ci-f203edb``
     - f203edb
     - 6
     - CI from a clean clone with an empty HOME, beside the end of ``signoff-14``: passed in 1,637 s (mutants check 352 s, 27 of 30 and 20 of 20 caught)
     - -
     - -
     - -
     - -
     - -
     - -
