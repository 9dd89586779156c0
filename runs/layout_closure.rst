Layout closure
==============

The first whole sign-off run (``signoff-1``, on ``flow-v2``) and ``flow-v3``
left five router violations, a static IR drop of 5.6% on VDD and 6.6% on
VSS, 345 pins over the slew limit on the scan-enable net, 44 unbuffered
input ports, and hold at FF within a picosecond of zero. ``flow-v4`` to
``flow-v8`` close them.

Causes and fixes
----------------

- Router violations. The five M4 violations of ``flow-v3`` were all at
  ``rd_out[0]``, 48 nm above the bottom edge of an SRAM that stood directly
  on another one. Both distribution columns and deskew pairs 0 and 1 were
  abutted. The distribution macros now keep 8.64 um between stacked macros,
  and the deskew macros are spread down their column, 38.9 um apart. The
  floorplan check refuses any two macros closer than two halos.
- IR drop. The drop sat in the metal above the macros, not in their vias.
  In a drop estimate with the sign-off layer resistances, making one layer
  nearly lossless took the worst drop from 3.75% to 1.91% for M7, 2.96% for
  M8 and 3.15% for M5, and the vias V4 to V8 changed it by 0.1% or less. The
  M8 and M9 pitch is halved to 21.6 um, which costs no signal track, and
  each macro grid has its own M7 straps at 10.8 um, tied to M8.
- Slew and port buffers. Every input and output port gets a buffer at
  placement, and ``scan_en`` one of its own. Design repair runs with
  ``scan_en`` free at every stage, so its tree is repaired while setup and
  hold repair still see functional mode.
- Hold. The route stage repairs hold to a 10 ps margin, because extracted
  hold at FF had come out up to 7 ps under the global-route figure.
- ECO stage. ``flow/eco.tcl`` reads the finished layout and its parasitics,
  repairs design limits and true hold misses with only new and resized cells
  moving, reroutes their nets incrementally, and writes ``7_eco`` with the
  final DEF and GDS. On these layouts it found nothing to repair. On a copy
  with the hold uncertainty raised to 16 ps it added 81 delay cells and
  rerouted 162 nets clean, taking FF hold from -1.5 to +0.6 ps.

Runs
----

``flow-v4`` uses the frozen netlist of 4ccd0b2 with the platform's layer RC
(commit 20a5ce7). ``flow-v5`` adds the RTL fixes of the second review
(0c8e17c). ``flow-v6`` adds the layer RC fitted on ``flow-v3`` (906ee3a),
which changes synthesis too. ``flow-v7`` tried a refit on ``flow-v6``
(5d8cf58), which failed the placement target and was reverted.
``flow-v8`` adds the shadow-map flush fix (0e485be).

.. list-table:: Setup and hold at SS and FF (ps), 5% OCV, 27 ps uncertainty
   :header-rows: 1

   * - Figure
     - ``flow-v3``
     - ``flow-v4``
     - ``flow-v5``
     - ``flow-v6``
     - ``flow-v7``
     - ``flow-v8``
   * - Setup after placement (at least +70)
     - +111.5
     - +106.0
     - +107.4
     - +113.8
     - +63.6
     - +107.2
   * - Setup after the clock tree (at least +45)
     - +67.1
     - +67.3
     - +69.5
     - +69.6
     - +75.0
     - +66.5
   * - Setup after global route (at least +25)
     - +40.9
     - +57.1
     - +69.3
     - +55.2
     - +51.7
     - +71.1
   * - Setup extracted (at least 0)
     - +66.3
     - +60.3
     - +72.8
     - +51.3
     - +39.0
     - +59.1
   * - Hold extracted, FF
     - +0.6
     - +6.5
     - +6.3
     - +7.2
     - +2.7
     - +5.9
   * - Router violations
     - 5
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Clock skew at SS, ``clk``
     - 75.6
     - 63.3
     - 47.2
     - 67.5
     - 60.4
     - 60.1
   * - SLVT share
     - 3.55%
     - 4.61%
     - 3.20%
     - 3.49%
     - 3.03%
     - 2.98%

``flow-v4`` read 1.63% on VDD and 1.57% on VSS in the sign-off IR check
(limit 2.5%), and its worst slew at SS was 269 ps (limit 320).

``flow-v8`` is the layout of the whole sign-off run ``signoff-3``. Its
netlist has 106,769 cells after synthesis and 135,751 after the layout, with
30,209 flops in 16 chains of 1,888 or 1,889. The ECO stage found nothing to
repair (``eco: 0 cells added, 0 resized, 0 moved, 0 removed``).

.. code-block:: text

   slack after the ECO:
     ss  setup    59.09 ps   hold    16.97 ps
     ff  setup   238.46 ps   hold     5.89 ps
   tns max 0.0

The layer RC refit on ``flow-v6`` raised the estimated resistance on M2 to
M4, which left placement 6 ps short of its target in ``flow-v7`` and the
final hold at FF at +2.7 ps, and its RC correlation on ``flow-v7`` still
failed (``runs/rc_fit.rst``), so the fit on ``flow-v3`` stands.
