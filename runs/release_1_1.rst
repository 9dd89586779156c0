Release 1.1
===========

``release-1.1`` is a whole run of the sign-off command with ``--release`` on
commit 911cbdf, on the build of ``signoff-7`` (release 1.0's layout with the
functional ECO ``eco-13``, built from a clean clone of 4c94abb), with
``signoff/zephyr_sgm_eco.toml``. Between the two commits only records
changed: ``runs/function_eco.rst`` and ``runs/signoff.csv``, of which the
command reads the second. It ran on eight cores, with an empty HOME.

Verdict: ``SIGNOFF PASS`` with the release bars, 30 checks passed, among
them ``record``, whose 18 items hold the run's figures within 2% of the
ECO's rows in ``runs/signoff.csv``, and ``frozen``, which holds the ports,
pins, pin order and outline of release 1.0. It took 2,005 s.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  slack        36 of 36 items passed, 567 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  gatesim      24 of 24 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 1778 s
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=101.83 period_ns=0.909 setup_slack_ns=0.000256 hold_slack_ns=0.002176 ...
   SIGNOFF PASS zephyr_sgm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-7``. Release 1.1 is named by commit
911cbdf. The own checks are not part of this run; in ``signoff-7`` six of
them passed on the same layout and the RC correlation failed (a mean of
11.7% and a 95th percentile of 20.2%), which release 1.1 carries as a
listed miss.

CI (``make ci`` through ``.ci/run``) passed on a clean clone of commit
911cbdf, with an empty HOME and no kit variables set, in 613 s, while this
run used eight cores beside it.
