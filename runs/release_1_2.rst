Release 1.2
===========

``release-1.2`` is a whole run of the sign-off command with ``--release`` on
commit d81196b, on the build of ``signoff-9`` (release 1.0's layout with the
rectified functional ECO ``eco-19``, built from a clean clone of 6c78d21),
with ``signoff/zephyr_sgm_eco.toml``. Between the two commits only records
and documents changed (``runs/``, ``doc/``), of which the command reads
``runs/signoff.csv``. It ran on eight cores, with an empty HOME, beside the
CI run and a run of the project's equivalence check.

Verdict: ``SIGNOFF PASS`` with the release bars, 30 checks passed, among
them ``record``, whose 18 items hold the run's figures within 2% of the
ECO's rows in ``runs/signoff.csv``, and ``frozen``, which holds the ports,
pins, pin order and outline of release 1.0. It took 3,824 s.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 598 s
   PASS  equiv        6 of 6 items passed, 771 s
   PASS  slack        36 of 36 items passed, 1347 s
   PASS  ir           2 of 2 items passed, 2425 s
   PASS  gatesim      24 of 24 items passed, 3015 s
   PASS  mutants      2 of 2 items passed, 3431 s
   PASS  clocks       16 of 16 items passed, 3466 s
   PASS  drc          3 of 3 items passed, 3802 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=101.69 period_ns=0.909 setup_slack_ns=0.025299 hold_slack_ns=0.00157 ...
   SIGNOFF PASS zephyr_sgm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-9``. Release 1.2 is named by commit
d81196b. The own checks are not part of this run; in ``signoff-9`` all
seven passed on the same layout, the RC correlation at 6.0% and 17.0%.
``make equivalence-function-eco`` gave no answer on this layout within its
hour (``runs/function_eco.rst``); it is a listed miss.

CI (``make ci`` through ``.ci/run``) passed on a clean clone of commit
d81196b, with an empty HOME and no kit variables set, in 1,242 s, while this
run used eight cores beside it.
