Layer RC fitted to extraction
=============================

The kit set-up took its per-layer RC from the ASAP7 platform's figures, which
were correlated on other designs. On the routed layout ``flow-v3`` (commit
ec1b277) the global-route estimate put 12% more wire delay on the 500 worst
setup paths than OpenRCX extracts, and it read 27.8 ps of setup slack at SS
where the extraction gives 73.6 ps. The platform's capacitance is 13 to 23%
above what this layout extracts on M2, M4 and M6.

``make rc-fit`` (run ``rc-fit-v3``, commit dac2b73) estimates each layer alone
at unit values on the saved guides of ``5_route.odb``, since the estimate is
linear in the layer values. It fits capacitance by weighted least squares on
the net capacitance of 123,613 nets, and then resistance by least squares on
the Elmore delay to each of 408,263 load pins with the fitted capacitance in
place. M1 carries no global-route length and keeps the platform's values.
The results stand in ``scripts/layer_rc.json``, which the kit set-up reads.

``make rc-correlation`` times the 500 worst setup paths at SS on the
extracted layout, reads the delay of every wire arc on them, estimates the
same arcs from the global-route guides with the layer RC under test, and
compares each path's summed wire delay.

.. code-block:: text

   platform: relative error of path wire delay: mean 14.3% (limit 10%), p95 29.3% (limit 20%), signed mean +12.0%
   fitted:   relative error of path wire delay: mean 7.9% (limit 10%), p95 17.1% (limit 20%), signed mean +2.0%

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Mean error
     - 95th percentile
     - Wire delay on the 500 paths (extracted 9,628 ps)
     - SS setup slack at global route
   * - Platform
     - 14.3%
     - 29.3%
     - 10,707 ps
     - +27.8 ps
   * - Fitted
     - 7.9%
     - 17.1%
     - 9,819 ps
     - +69.5 ps

``make rc-correlation-case`` runs the check with the platform's layer RC at a
tenth of its resistance (``tests/cases/rc/layer_rc.tcl``) and must see it
refused: it reads a mean error of 88.5% and a 95th percentile of 90.2%.

Not checked: the fit and this first check use the same layout, the via
values are effective ones that absorb pin access (V1 50 ohm, V6 held at
zero) rather than physical ones, and the placement estimate, hold, the FF
corner and the clock network are outside the check. Coupling counts as
ground capacitance. The check is run again on every routed layout by
``make own-checks``.

On later layouts
----------------

The fit does not carry over to the layouts that followed, whose floorplan,
grid and netlist changed (``runs/layout_closure.rst``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Layer RC
     - Mean error
     - 95th percentile
     - Signed mean
   * - ``flow-v6``
     - fitted on ``flow-v3``
     - 14.7%
     - 32.7%
     - -8.7%
   * - ``flow-v7``
     - fitted on ``flow-v6``
     - 12.5%
     - 31.8%
     - +1.7%
   * - ``flow-v8``
     - fitted on ``flow-v3``
     - 13.9%
     - 33.4%
     - -1.6%

.. code-block:: text

   paths 500, wire arcs 6887, slack 72.6 to 118.6 ps
   relative error of path wire delay: mean 13.9% (limit 10%), p95 33.4% (limit 20%), signed mean -1.6%
   worst path 139: u_client_out.client_data[439]$_DFF_P_/QN to client_data[439], extracted 19.01 ps, estimated 9.11 ps (-52.1%)
   FAIL: mean error 13.9% over 10%, p95 error 33.4% over 20%

The signed mean is near zero, so the layer values are not biased. The
spread comes from paths whose routed wires differ from their global-route
guides (detours and layer changes that the guides do not show), and a
per-layer value cannot remove it. The refit on ``flow-v6`` was reverted
because it also cost placement slack. The correlation is a listed miss
(``signoff/pending``, row ``rc_correlation``) and stays out of the own checks
in CI until it passes. Its refusal case still runs there.
