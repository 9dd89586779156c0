Fourth whole sign-off run
=========================

``signoff-4`` repeats ``signoff-3`` on the same layout (``flow-v8``) and
netlist, with the configuration of commit e11ee66, on eight cores, with
``--record``, so that it writes its main figures to ``runs/signoff.csv``,
which the ``record`` check holds later runs to. It had not ended when this
was committed: the timing audit behind the ``sdc``, ``clocks``,
``constrained`` and ``exceptions`` checks, which took 110 minutes in
``signoff-3``, was still running after 95 minutes. No ``runs/signoff.csv``
was written, so ``record`` stays in ``signoff/pending``. These lines are
from its log up to then:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  structure    7 of 7 items passed, 169 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  crossings    2 of 2 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 942 s
   PASS  lvs          7 of 7 items passed, 1196 s
   PASS  macros       7 of 7 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 2127 s
   PASS  electrical   13 of 13 items passed, 2195 s
   PASS  parasitics   3 of 3 items passed, 2208 s
   PASS  slack        36 of 36 items passed, 2231 s
   PASS  corners      11 of 11 items passed, 2232 s
   PASS  gatesim      24 of 24 items passed, 2282 s
   PASS  power        4 of 4 items passed, 2323 s
   PASS  ir           2 of 2 items passed, 3165 s
   PASS  routing      6 of 6 items passed, 3648 s
   PASS  mutants      2 of 2 items passed, 5012 s
   PASS  drc          3 of 3 items passed, 5111 s

Every check that finished passed, as in ``signoff-3``.
