Tenth whole sign-off run: make signoff with the equivalence as an own check
===========================================================================

``signoff-10`` is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit b960dfa with an empty build folder and an empty HOME, on
eight cores for the sign-off command and the flow's own thread counts
(four, eight for the router). Commit b960dfa adds the equivalence of the
ECO layout's netlist with the patched RTL, in two steps, to the own checks
of ``make signoff``; the design, the flow and the ECO stage are release
1.2's (commit d81196b).

Verdict: ``SIGNOFF PASS``, 29 checks passed, and all eight own checks
passed; the target exited 0 after 4,360 s, of which 2,516 s were the
sign-off command.

.. code-block:: text

   PASS layout-check 7 s
   PASS scan-sim 6 s
   PASS reset-sim 1 s
   PASS clock-check 0 s
   PASS stage-margins 1 s
   PASS vt-share 0 s
   PASS rc-correlation 75 s
   PASS equivalence-function-eco 41 s
   SIGNOFF PASS zephyr_sgm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record 2516 s

The clean clone rebuilt release 1.2's layout bit for bit: the ECO layout's
netlist ``8_function.v`` (SHA-256 beginning 10f7077c), its final DEF
(58ea8b74) and the patched synthesis (643649f7) equal those of
``signoff-9``'s build. Every figure that the sign-off command wrote is
``signoff-9``'s, so ``runs/signoff.csv`` is unchanged: setup at SS, TT and
FF +25.3, +206.2 and +256.0 ps, hold +18.5, +12.8 and +1.6 ps, both modes
as in ``runs/signoff_9.rst``; cells added 279, removed 66, resized 93,
moved 16, nets rerouted 1,136; IR drop 1.99%; power 101.7 mW at TT; clock
slew 51.1 ps at TT; 144,702 cells.

Own checks on the ECO layout, as in ``signoff-9`` but for the new one:

- Clock tree at SS: skew 70.1 ps; at FF 54.7 ps.
- SLVT share 7.50%.
- RC correlation: a mean of 6.0% and a 95th percentile of 17.0% against
  10% and 20%, signed mean -3.9%.
- Equivalence of the ECO layout's netlist with the patched RTL: the patched
  RTL against the patched synthesis, equivalent in 20.6 s; the patched
  synthesis against the layout's netlist, equivalent in 17.9 s
  (``runs/function_eco.rst``, Equivalence in two steps).

The sign-off command's notes are those of ``signoff-9``, among them one of
93,082 points of the ``rtl`` check on random cycles
(``u_coord.shadow_valid``), the three mutant survivors (the read-buffer
gate's inverted clock, the packer's ``round_nonzero`` and the distribution
store's ``bank_take[0]``), and the DRC deck on 171 of the die's 851
windows.
