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
