Second review cases on the bench
================================

Five cases from a second reading of the plan were turned into bench tests
(``doc/design_review.rst``, Second review). Two failed on the frozen RTL of
commit 4ccd0b2 and were fixed. Three passed without change.

Return to forwarding after a backlog
------------------------------------

Run ``backlog``: lanes 0 and 1 share a deskew macro and run at the same gap
phase, lane 2 of their group starts 107 cycles later, so lanes 0 and 1 hold
80 words each. A resize moves lane 2 into an empty group from frame
``T`` = 0x63. Latency is measured on every row of the remaining group whose
latest word arrives once the backlog can have drained.

.. code-block:: text

   FAIL backlog cycle 1812 (1682000): client 2 row 391: 19 cycles from its latest word to the bus

The lanes stayed on the macro path for up to two frames: forwarding opened
only with the macro's read data back in the read buffer (six cycles from the
row's forming), while the next row formed in five or six cycles. A lane now
counts as empty once its last read has left the macro inputs, the lane front
forms no row in that cycle, and the read buffer takes the last row and the
first forwarded word together (commit fd34af7).

.. list-table::
   :header-rows: 1

   * - Run ``backlog``, six lanes
     - Before
     - After
   * - Rows measured, over 17 cycles, worst
     - 300, 89, 21 cycles
     - 300, 0, 11 cycles
   * - Scratch sweep of 144 gap phases and lags, failing, worst
     - 70, 21 cycles
     - 0, 12 cycles
   * - Cells of the lane array (unit synthesis)
     - 37,252
     - 42,924

The escape is shown by these runs, not proved: it needs the last row's write
and read waits together to stay under three to four cycles.

AXI port during a core reset
----------------------------

A monitor in every run fails on an AW, W or AR handshake at an ``axi_clk``
edge at which the core registers are in reset. Run ``core_reset`` ends with
requests back to back around 96 core resets of 1, 2, 3 and 6 cycles at
several offsets of both ``axi_clk`` phases. On the frozen RTL:

.. code-block:: text

   AXI handshake (AW 01, W 01, AR 11) at edge 1455, while the core is in reset
   AXI handshake (AW 11, W 11, AR 01) at edge 1617, while the core is in reset
   BENCH FAIL (20 errors, stopped)

The front end now reads the reset pipeline's pin stage, and the pipeline and
the lane inputs gained one stage (commit 2f0d69a). ``make bench-reset-case``
restores the old front end on a copy of the RTL and must see the monitor
refuse it.

.. code-block:: text

   reset_port: 528 requests, 96 core resets (48 on an axi_clk edge), 75 SLVERR, first access after a reset: 60 reads, 36 writes, taken at most 4 axi_clk edges after the reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Latency at 6, 7 and 8 lanes (cycles)
     - 12, 12, 11
     - 13, 13, 12
   * - Rows per 1000 cycles at 6, 7 and 8 lanes
     - 560.35, 653.81, 747.17
     - 560.25, 653.71, 747.07
   * - Flops at six lanes
     - 29,812
     - 30,209

The throughput figures moved by one row in the 10,240-cycle window.

Cases that held without change
------------------------------

Run ``recovery`` (commit 0c6486f) drives ``lane_sof`` at payload positions
and loses frames at the overhead, tries each way out of a failed or refused
resize followed by a correct resize, and maps the lanes by ``APPLY`` after
two core resets. It passes at 6, 7 and 8 lanes in Verilator and in the
four-state simulator, with 11,985, 14,076 and 16,145 rows checked. Twelve
hand-made wrong expectations in its case file were each refused at every
lane count. Not covered: a payload word with ``lane_sof`` high that also
carries a good overhead CRC, and two lanes announcing different targets in
the same cycle.

All twelve runs pass at 6, 7 and 8 lanes (``make bench-lanes``) at commit
6c65399.
