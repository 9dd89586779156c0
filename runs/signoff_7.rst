Seventh whole sign-off run: make signoff on the ECO from a clean checkout
=========================================================================

``signoff-7`` is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of commit 4c94abb with an empty build folder and an empty HOME, on eight
cores for the sign-off command and the flow's own thread counts (four,
eight for the router). It built the kit set-up, the netlist and release
1.0's layout to GDS, then the functional ECO on it (the patched copy, its
synthesis, the stage ``function-eco`` to GDS), the hand-off views of the ECO
layout, ran the own checks on the ECO layout and then the whole sign-off
with ``signoff/zephyr_sgm_eco.toml`` and ``--record``, which added the
ECO's rows to ``runs/signoff.csv`` (committed in 911cbdf).

Verdict: ``SIGNOFF PASS``, 29 checks passed. Six own checks passed and the
RC correlation failed, so the target exited with an error after 5,237 s:
about 40 minutes for the build up to the views, under two minutes for the
own checks and 2,778 s for the sign-off command.

.. code-block:: text

   PASS layout-check 8 s
   PASS scan-sim 7 s
   PASS reset-sim 1 s
   PASS clock-check 0 s
   PASS stage-margins 1 s
   PASS vt-share 1 s
   FAIL rc-correlation 81 s
   PASS  frozen       4 of 4 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 1039 s
   PASS  parasitics   3 of 3 items passed, 1133 s
   PASS  slack        36 of 36 items passed, 1140 s
   PASS  rtl          7 of 7 items passed, 1639 s
   PASS  power        4 of 4 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1965 s
   PASS  gatesim      24 of 24 items passed, 2434 s
   PASS  mutants      2 of 2 items passed, 2628 s
   PASS  sdc          21 of 21 items passed, 2653 s
   PASS  drc          3 of 3 items passed, 2760 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zephyr_sgm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO stage in the clean clone gave the figures of ``eco-12`` and
``eco-13`` exactly: +0.24 ps setup at SS and +2.11 ps hold at FF on its own
extraction, 3,165 cells added, 1,065 removed, 526 resized, and the six new
registers named with escaped brackets as the database names the others.
With those names the parasitics, power and IR checks, which had failed or
stopped in ``signoff-eco-1`` and ``signoff-eco-2``, pass.

Worst slack, extracted, with 5% OCV (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.3
     - +206.7
     - +256.7
     - +18.3
     - +8.7
     - +2.2
   * - scan_shift
     - +2,272.7
     - +2,340.7
     - +2,376.0
     - +18.3
     - +8.7
     - +2.2

The worst SS setup path runs from the resize coordinator's
``u_coord.act_group[9]`` to group 6's packer round register, through logic
that the ECO changed. The setup figure at TT and FF is the output path of
``client_id[0]``. The worst FF hold path ends at the scan input of group 2's
aligner target register, one of the 41 registers that the stage clocks
later.

The ECO's size, from the ``frozen`` and ``goals`` checks against the goals
set from the patch before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-7``
     - Goal
   * - Cells added
     - 3,165
     - at most 3,800
   * - Cells removed
     - 1,065
     - at most 1,300
   * - Cells moved
     - 1,249
     - at most 9,500
   * - Nets rerouted
     - 9,478
     - at most 9,500
   * - Cells resized
     - 526
     - none set
   * - Ports, pins, pin order, outline
     - 0 changes each
     - 0

Other figures of the run:

- IR drop 1.99% on VDD and 1.98% on VSS (limit 2.5%), with 5 mW a macro.
- Power at TT on the workload run 101.8 mW: 47.6 internal, 18.1 switching
  and 1.1 leakage in the cells, 56.9 counted at the macros, 9.6 in the clock
  network.
- 110,257 cells synthesized from the patched copy, 146,589 in the ECO
  layout (taps, fillers and macros left out), 22,558 um2 of cell area,
  1,383,404 um of wire, no router violation.
- Bench: latency 13 cycles, 560.25 rows per 1000 cycles at six lanes, 747
  scaled to eight. Mutants 28 of 30 and 19 of 20, coverage 100% of lines
  and 100% of branches, gate simulation of the synthesized and final
  netlists 24 of 24.
- Clock port skew 29.0 ps at SS (limit 45.5 ps), clock slew 51.1 ps at TT
  (limit 60 ps).
- The DRC deck ran on 171 of the die's 851 windows (the command's sample),
  with 81,713 markers in 18 rules that stock blocks break too.

Own checks on the ECO layout:

- Floorplan and scan check on release 1.0's placement: pass.
- Scan shift through 16 chains of 1,888 to 1,889 flops on the ECO's final
  netlist: pass.
- Four-state reset on the ECO's final netlist: pass.
- Clock tree at SS: skew 69.9 ps, insertion 288.7 ps mean and 329.6 ps
  most, ``clk`` against ``axi_clk`` +6.2 ps; at FF 54.6 ps, 177.7 ps and
  +15.3 ps: pass.
- Stage margins: release 1.0's stages as before, final +0.2 ps setup and
  +2.1 ps hold from the ECO's extraction: pass.
- SLVT share 8.34% of 146,589 cells: pass.
- RC correlation, 500 worst setup paths: a mean of 11.7% and a 95th
  percentile of 20.2% against 10% and 20%: **fail**. The cause is in the
  ECO's rerouted nets (``runs/function_eco.rst``).

The hand-off views were written from the ECO layout, and their timing
model check passed at SS, TT and FF with 4,104 arcs each.
