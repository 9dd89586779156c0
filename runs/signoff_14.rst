Fourteenth whole sign-off run: release 1.5 from a clean checkout
================================================================

``signoff-14`` is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit f203edb with an empty build folder and an empty HOME, on
eight cores for the sign-off command and the flow's own thread counts
(four, eight for the router). It built the kit set-up, the netlist, the
layout ``layout-13`` to GDS (``runs/distribution_store_3.rst``), the
hand-off views, ran the nine own checks and then the whole sign-off with
``signoff/zephyr_sgm.toml`` and ``--record``, which wrote the block's rows
of ``runs/signoff.csv``. CI on the same commit (``ci-f203edb``) shared the
machine for the last 24 minutes, from the end of the DRC check.

Verdict: ``SIGNOFF PASS``, 28 checks passed, and all nine own checks
passed; the target exited 0 after 177 minutes, of which 7,176 s for the
sign-off command.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 1194 s
   PASS  slack        36 of 36 items passed, 2846 s
   PASS  rtl          7 of 7 items passed, 3427 s
   PASS  gatesim      24 of 24 items passed, 4300 s
   PASS  routing      6 of 6 items passed, 4683 s
   PASS  ir           2 of 2 items passed, 4728 s
   PASS  mutants      2 of 2 items passed, 4842 s
   PASS  drc          3 of 3 items passed, 5657 s
   PASS  clocks       16 of 16 items passed, 7145 s
   PASS  sdc          21 of 21 items passed, 7146 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zephyr_sgm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record 7176 s

The layout equals ``layout-13`` built in a working tree at commit 7873228,
whose sources differ only in the bench: the final DEF hashes the same
(SHA-256 beginning cb0e1248).

Own checks
----------

.. code-block:: text

   PASS layout-check 18 s
   PASS pins-check 2 s
   PASS scan-sim 17 s
   PASS reset-sim 3 s
   PASS clock-check 1 s
   PASS stage-margins 1 s
   PASS vt-share 2 s
   PASS rc-correlation 241 s
   PASS equivalence-final 349 s

- Starting utilization 47.80% of the 63,779 um2 core.
- All 1,056 signal pins match ``flow/pin_table.tcl`` and so release 1.0.
- Scan shift: 16 chains of 1,866 or 1,867 flops, 7,664 cycles at 5 ns.
- Clock tree at SS: ``clk`` skew 61.4 ps, insertion up to 319.5 ps,
  ``clk`` against ``axi_clk`` -2.3 ps; at FF 41.1 ps and +10.1 ps.
- Stage margins: +76.7, +56.0, +46.7, +46.8 and +42.3 ps setup at SS; hold
  at FF +4.3 ps after the ECO stage.
- SLVT share 10.04% of 144,137 cells.
- RC correlation: a mean of 5.5% and a 95th percentile of 11.8% against
  10% and 20%, signed mean -3.2%.
- Equivalence of the final netlist with the RTL: equivalent, in mode
  replace with free registers and ``scan_en`` held at 0.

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
     - +42.8
     - +207.7
     - +255.0
     - +25.9
     - +14.7
     - +4.3
   * - scan_shift
     - +2,328.1
     - +2,378.8
     - +2,394.0
     - +25.9
     - +14.7
     - +4.3

Other figures: 110,036 cells synthesized; cell area 22,336 um2; router
violations 0; static IR drop 2.10% on VDD and 2.22% on VSS, both at an
output port buffer on the east edge; power 102.0 mW at TT, of which 56.8 mW
at the macros; lines and branches 100%; mutants 27 of 30 (one more proved
equivalent) and 20 of 20. The survivors are the same three as in
``signoff-13``: the intake's ``~|first_pick[~b[0]]``, the read-buffer
gate's inverted clock and the packer's ``round_nonzero``. The DRC deck ran
on 171 of the die's 851 windows. ``runs/signoff.csv`` holds the recorded
figures.

The sign-off command took 7,176 s against 5,298 s in ``signoff-13``. The
bench check took 172 s with the longer run ``backlog``, and the checks
after the DRC shared the machine with CI. The run was not repeated on an
idle machine.
