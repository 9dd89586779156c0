Ninth whole sign-off run: make signoff on the rectified ECO from a clean checkout
=================================================================================

``signoff-9`` is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of commit 6c78d21 with an empty build folder and an empty HOME, on eight
cores for the sign-off command and the flow's own thread counts (four,
eight for the router). It checked the Python prerequisites, built the kit
set-up, the netlist and release 1.0's layout to GDS, then the functional
ECO on it (the patched copy, its synthesis, the changed points, the
annotated copy, the rectification with its proof, and the stage
``function-eco`` to GDS), the hand-off views of the ECO layout, ran the own
checks on the ECO layout and then the whole sign-off with
``signoff/zephyr_sgm_eco.toml`` and ``--record``, which wrote the ECO's
rows of ``runs/signoff.csv`` (committed after this run).

Verdict: ``SIGNOFF PASS``, 29 checks passed, and all seven own checks
passed; the target exited 0 after 4,813 s: about 25 minutes for the build
up to the views, under two minutes for the own checks and 2,909 s for the
sign-off command.

.. code-block:: text

   PASS layout-check 7 s
   PASS scan-sim 5 s
   PASS reset-sim 1 s
   PASS clock-check 0 s
   PASS stage-margins 0 s
   PASS vt-share 1 s
   PASS rc-correlation 69 s
   PASS  frozen       4 of 4 items passed, 566 s
   PASS  equiv        6 of 6 items passed, 640 s
   PASS  slack        36 of 36 items passed, 1050 s
   PASS  rtl          7 of 7 items passed, 1244 s
         note: not a full proof: 1 of 93082 compare points rest on 20000 random cycles (u_coord.shadow_valid)
   PASS  power        4 of 4 items passed, 1724 s
   PASS  routing      6 of 6 items passed, 2423 s
   PASS  gatesim      24 of 24 items passed, 2467 s
   PASS  ir           2 of 2 items passed, 2516 s
   PASS  clocks       16 of 16 items passed, 2724 s
   PASS  sdc          21 of 21 items passed, 2725 s
   PASS  mutants      2 of 2 items passed, 2753 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zephyr_sgm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other passing checks (lock, coverage, size, placement, design, bench,
grid, structure, macros, crossings, lvs, electrical, parasitics, corners,
exceptions, constrained) are in the log ``build/signoff/own/signoff.log`` of
the run. The ECO stage in the clean clone gave the figures of ``eco-19``
exactly: +17.6 ps setup at SS and +1.65 ps hold at FF on its own extraction,
279 cells added, 66 removed, 93 resized, none moved, 826 nets routed again.
The rectification's proof passed on its 119 points. The ``rtl`` check's
note is on the patched synthesis against the patched RTL, not on the
layout; in ``signoff-7`` nine points rested on random cycles.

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
     - +25.3
     - +206.2
     - +256.0
     - +18.5
     - +12.8
     - +1.6
   * - scan_shift
     - +2,272.6
     - +2,340.5
     - +2,376.0
     - +18.5
     - +12.8
     - +1.6

The worst SS setup path runs from group 2's aligner ``target[1]`` to lane 1's
buffer ``head_word[8]``, a path that release 1.0 has too; the worst TT path
is of the same kind. The worst FF hold path runs from a packer slot of group 3
to the scan input of a distribution-store register, which the ECO did not
touch (release 1.0: +1.6 ps). The setup figure of the outputs is
``client_id[0]`` (+119.8 ps at SS).

The ECO's size, from the ``frozen`` and ``goals`` checks against the goals
set from the patch before the first layout run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-9``
     - Goal
     - Release 1.1 (``signoff-7``)
   * - Cells added
     - 279
     - at most 530
     - 3,165
   * - Cells removed
     - 66
     - at most 100
     - 1,065
   * - Cells moved
     - 16
     - at most 1,320
     - 1,249
   * - Nets rerouted
     - 1,136
     - at most 5,550
     - 9,478
   * - Cells resized
     - 93
     - none set
     - 526
   * - Ports, pins, pin order, outline
     - 0 changes each
     - 0
     - 0 changes each

Other figures of the run:

- IR drop 1.99% on VDD and 1.98% on VSS (limit 2.5%), with 5 mW a macro.
- Power at TT on the workload run 101.7 mW: 47.5 internal, 18.1 switching
  and 1.1 leakage in the cells, 56.9 counted at the macros, 9.5 in the clock
  network.
- 110,257 cells synthesized from the patched copy, 144,702 in the ECO
  layout (taps, fillers and macros left out), 22,373 um2 of cell area,
  1,369,230 um of wire, no router violation.
- Bench: latency 13 cycles, 560.25 rows per 1000 cycles at six lanes, 747
  scaled to eight. Mutants 28 of 30 and 19 of 20, coverage 100% of lines
  and 100% of branches, gate simulation of the synthesized and final
  netlists 24 of 24.
- Clock port skew 29.0 ps at SS (limit 45.5 ps), clock slew 51.1 ps at TT
  (limit 60 ps, none over; ``signoff-8`` had 22 pins over at 81.3 ps).
- The DRC deck ran on 171 of the die's 851 windows (the command's sample),
  with 79,364 markers in 18 rules that stock blocks break too.

Own checks on the ECO layout:

- Floorplan and scan check on release 1.0's placement: pass.
- Scan shift through 16 chains of 1,888 to 1,889 flops on the ECO's final
  netlist: pass.
- Four-state reset on the ECO's final netlist: pass.
- Clock tree at SS: skew 70.1 ps, insertion 288.5 ps mean and 329.6 ps
  most, ``clk`` against ``axi_clk`` +6.0 ps; at FF 54.7 ps, 177.6 ps and
  +15.2 ps: pass.
- Stage margins: release 1.0's stages as before, final +17.6 ps setup and
  +1.6 ps hold from the ECO's extraction: pass.
- SLVT share 7.50% of 144,702 cells: pass.
- RC correlation, 500 worst setup paths (slack 17.6 to 45.1 ps): a mean of
  6.0% and a 95th percentile of 17.0% against 10% and 20%, signed mean
  -3.9%: pass (release 1.0: 7.5% and 19.8%; release 1.1: 11.7% and 20.2%).

The hand-off views were written from the ECO layout, and their timing
model check passed at SS, TT and FF with 4,104 arcs each (most pessimistic
12.53, 8.07 and 5.94 ps at ``axi_rst_n``).
