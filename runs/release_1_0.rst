Release 1.0
===========

``release-1.0`` is a whole run of the sign-off command with ``--release`` on
commit ad56acd, on the build of ``signoff-6`` (the layout ``flow-v9``, built
from a clean clone of 258c922). Between the two commits only the RC
correlation's extraction script (which sources the flow's own, with an
identical SPEF), the pending list and ``runs/signoff.csv`` changed, and of
those the command reads the last two. It ran on eight cores.

Verdict: ``SIGNOFF PASS`` with the release bars, 29 checks passed, among
them ``record``, whose 18 items hold the run's figures within 2% of
``runs/signoff.csv``. It took 3,497 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 2775 s
   PASS  sdc          21 of 21 items passed, 3476 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.044217 hold_slack_ns=0.001572 power_mw=101.67 die_area_um2=80935 ...
   SIGNOFF PASS zephyr_sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-6``. Release 1.0 is named by commit
ad56acd. An earlier version of this record said that the commit carried the
tag ``v1.0``, but the repository has no such tag.

CI (``make ci`` through ``.ci/run``) passed on a clean clone of commit
bea6167, with an empty HOME and no kit variables set, in 688 s on an
otherwise idle machine.
