Second whole sign-off run
=========================

``signoff-2`` ran the whole sign-off on the layout of ``flow-v3`` (frozen RTL
of 4ccd0b2, scripts of ec1b277) with its synthesized netlist, on four cores,
with the configuration of commit 9904dbf. It was stopped after two hours,
once ``flow-v8`` had superseded its layout, with DRC, mutants and goals still
running. These lines are from its log:

.. code-block:: text

   PASS  size, design, structure, placement, coverage, grid, lvs, crossings,
         equiv, bench, rtl, macros, power, parasitics, slack (36 of 36),
         corners, gatesim (20 of 20)
   OPEN  electrical   10 of 13 items passed, 3490 s
           fail slew/func/SS: 5 pins over; worst hold32891/Y 0.4442 ns (at most 0.32)
           fail port_buffers: 44 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed, 5131 s
           fail drop/VDD: 5.6266 % (at most 2.5), 39.4 mV at u_dist.g_bank[0].u_low.u_macro
           fail drop/VSS: 6.6453 % (at most 2.5), 46.5 mV at u_dist.g_bank[0].u_low.u_macro
   FAIL  routing      5 of 7 items passed, 6849 s
           fail rules/Metal_Spacing/M4: 4 ... inst:u_dist.g_bank[1].u_high.u_macro and u_dist._01397_
           fail rules/Short/M4: 1 ... inst:u_dist.g_bank[0].u_high.u_macro and u_dist._01397_
   ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed, 7169 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Worst slack on extracted parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +74.0
     - +218.6
     - +261.2
     - +21.6
     - +13.0
     - +2.2
   * - ``scan_shift``
     - +2306.0
     - +2366.0
     - +2381.2
     - +21.6
     - +13.0
     - +2.2

What it decided:

- The five router violations of ``flow-v3`` are real: sign-off reads them
  as four M4 spacing faults and one M4 short at the abutted distribution
  macros. ``flow-v4`` spreads the macros (``runs/layout_closure.rst``).
- Repair of the scan-enable net in the routed flow left five hold buffers
  over the slew limit, and the ports were still unbuffered. Both are closed
  from ``flow-v4`` on.
- The timing audit walks all 1,056 ports and had reached 978 of them when
  its 60-minute time-out stopped it, so four timing checks could not run.
  The configuration now sets ``patience = 6``.
