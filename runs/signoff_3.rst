Third whole sign-off run
========================

``signoff-3`` ran the whole sign-off on the layout of ``flow-v8`` (RTL frozen
at b0ee98d, scripts and configuration of commit 61d16d0) and its
synthesized netlist, in both modes (``func`` and ``scan_shift``) at SS, TT
and FF, with the power workload of the bench run ``workload`` and 5 mW per
SRAM macro, on eight cores, with every tool time-out at six times its
default (``patience = 6``). It took 1 hour 51 minutes. These lines are from its log:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 108 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  structure    7 of 7 items passed, 191 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  macros       7 of 7 items passed, 415 s
   PASS  crossings    2 of 2 items passed, 514 s
   PASS  equiv        6 of 6 items passed, 1164 s
   PASS  lvs          7 of 7 items passed, 1448 s
   PASS  electrical   13 of 13 items passed, 2249 s
   PASS  parasitics   3 of 3 items passed, 2260 s
   PASS  slack        36 of 36 items passed, 2276 s
   PASS  corners      11 of 11 items passed, 2278 s
   PASS  rtl          7 of 7 items passed, 2616 s
   PASS  power        4 of 4 items passed, 3497 s
   PASS  gatesim      24 of 24 items passed, 3883 s
   PASS  ir           2 of 2 items passed, 4537 s
   PASS  routing      6 of 6 items passed, 4965 s
   PASS  drc          3 of 3 items passed, 5970 s
   PASS  mutants      2 of 2 items passed, 5982 s
   PASS  exceptions   3 of 3 items passed, 6637 s
   PASS  constrained  19 of 19 items passed, 6640 s
   PASS  clocks       16 of 16 items passed, 6640 s
   PASS  sdc          21 of 21 items passed, 6642 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zephyr_sgm: run once with --record, and commit it
   SIGNOFF FAIL zephyr_sgm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack on extracted parasitics (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +73.6
     - +215.9
     - +262.4
     - +18.5
     - +12.3
     - +5.6
   * - ``scan_shift``
     - +2301.4
     - +2362.5
     - +2395.2
     - +18.5
     - +12.3
     - +5.6

.. list-table:: Against the earlier whole runs
   :header-rows: 1

   * - Figure
     - ``signoff-1`` (``flow-v2``)
     - ``signoff-2`` (``flow-v3``)
     - ``signoff-3`` (``flow-v8``)
   * - Setup SS, ``func`` (ps)
     - +60.0
     - +74.0
     - +73.6
   * - Hold FF (ps)
     - +0.1
     - +2.2
     - +5.6
   * - Static IR drop, VDD and VSS
     - 5.63%, 6.64%
     - 5.63%, 6.64%
     - 2.06%, 2.15%
   * - Slew over the limit
     - 345 pins
     - 5 pins
     - none
   * - Unbuffered ports
     - 44
     - 44
     - none
   * - Routing rule faults
     - not reached
     - 5
     - none
   * - Mutants caught (all, control)
     - not reached
     - not reached
     - 27 of 30, 18 of 20

Notes and limits of this run:

- DRC ran the flow's KLayout deck on 171 of the die's 851 windows of 10 um.
  77,011 markers lie in 17 rules that stock ASAP7 blocks also break, and
  are not judged. Some markers in other rules appear in the raw window
  results at the edge of each window's 0.6 um margin, where the window cut
  keeps a via pad or a gate cut but drops the wire or gate it belongs to.
  None touches a window, and cutting the full GDS more widely around 327 of
  them showed no fault.
- The SRAM macro has only a typical timing view, so paths through it are
  estimates, and its power is the 5 mW per macro that the limits give.
- The surviving mutants are a gearbox hold bit of lane 5, the clock pin of
  one read-buffer entry's gate and the packer's mid-frame check in group 2,
  and in control logic the distribution store's bank mask update and one
  more (``runs/mutation_check.rst``).
- Power at TT with the workload's activity is 100.9 mW: 47.3 mW internal,
  17.6 mW switching and 1.0 mW leakage in the cells, 9.6 mW of it in the
  clock network, and 57.0 mW counted at the macros.

The only failure is ``record``: the project had no ``runs/signoff.csv`` yet
to hold the run's main figures against. Every design check passed. The run
``signoff-4`` repeats the whole sign-off on the same layout with
``--record`` (``runs/signoff_4.rst``).
