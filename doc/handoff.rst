Zephyr-SGM hand-off views
=========================

The chip takes Zephyr-SGM as a hard macro. The block is flat on ASAP7 and
runs at 1.1 GHz. Its bounding box is 360.288 x 224.640 um, and the northeast
corner from x = 216.000 um and y = 123.120 um (144.288 x 101.520 um) belongs
to the neighbouring block. We write every view from the database of the last
layout stage, the ECO pass after routing (``7_eco``), so the views, the GDS
and the sign-off run all describe the same layout. The other blocks of the
DSP take over the flow's kit set-up, which is handed off with the views
(ASAP7 block flow).

Views
-----

``make views`` writes the files below to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``zephyr_sgm.lef``
     - Abstract with the signal pins, the VDD and VSS pins on M9, and
       obstructions on every used layer over the L-shaped outline
   * - ``zephyr_sgm_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the block (one Liberty cell) for each corner
   * - ``zephyr_sgm_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of every signal net, extracted by OpenRCX
   * - ``zephyr_sgm.pg.v``
     - Gate-level netlist with the VDD and VSS connections
   * - ``zephyr_sgm_func_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``,
       ``zephyr_sgm_scan_shift_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - Plain SDC of both modes at each corner, with numeric port delays
       against the block's clocks (see Constraints). Each model is made from
       the functional one of its corner.
   * - ``zephyr_sgm.gds``
     - Copy of the merged layout (``final.gds``)
   * - ``kit/approved_cells.txt``, ``kit/dont_use.txt``,
       ``kit/synth_dont_use.txt``
     - The kit set-up's cell lists
   * - ``kit/layer_rc.tcl``, ``kit/layer_rc.json``
     - The fitted layer RC, as the flow reads it and with its fit figures
   * - ``kit/margins.tcl``, ``kit/margins.json``
     - The stage targets and repair margins
   * - ``manifest.txt``
     - SHA-256 checksum of each file above, in the form that
       ``sha256sum -c manifest.txt`` checks

``build/views/arrival/`` keeps the clock arrivals that the SDC files were
written from and a clock report for each mode and corner, and
``build/views/logs/`` the log of every step. Neither is part of the
hand-off.

Making the views
----------------

``make views`` reads the layout folder ``LAYOUT_DIR`` (by default
``build/layout``) and never writes into it, so it can be pointed at an
earlier run::

    make views LAYOUT_DIR=/path/to/layout_run

The views delivered with release 1.5 are written from the final layout
``layout-13`` (``LAYOUT_DIR=build/layout``), as ``make signoff`` does. In
its clean-clone run ``signoff-14`` (commit f203edb) the timing model check
passed at SS, TT and FF with 4,104 arcs each. The most pessimistic arc was
``axi_rst_n`` hold: 8.99, 6.85 and 5.38 ps. The most optimistic arcs were
0.34, 0.30 and 0.20 ps, and the largest interpolation bounds 1.26, 0.76 and
1.30 ps.
Where a figure in this note names ``flow-v9``, it is release 1.0's.

Every pin of release 1.5 stands where release 1.0 has it, with the same
layer and shape (``make pins-check``), and the outline is unchanged, so the
LEF of release 1.0 stays valid for floorplanning.

The views are made again only when the content of the layout files, the
scripts of the views or the SDC changes. ``make signoff`` runs the whole
chain from a clean checkout: the kit set-up, synthesis, the layout to GDS,
the views, and then the sign-off command with its results in
``build/signoff/full``. The Tools note (section Steps) names the tool that
runs each step.

The steps are:

- The abstract is written with every used layer blocked. LEF has no
  L-shaped outline, so each blockage is then split into the lower leg and the
  upper-left part, which leaves the notch free on every layer.
- The netlist leaves out the tap and filler cells, which hold no devices. The
  decap cells stay, because the top's LVS sees them.
- Parasitics are extracted from the final DEF with the platform's OpenRCX
  rules and the kit's via resistances, as the sign-off command extracts them.
  On ``flow-v9`` our SPEF is identical to sign-off's, apart from the date
  line. The rules hold one model, so the three SPEF files are the same.
  The fitted layer RC of the flow's estimates is not used here, because its
  via values are effective ones.
- The clock arrivals are measured in a session for each mode and corner that
  reads the extracted layout and the SDC as sign-off reads it.
- Each delivered SDC is written from the sign-off SDC and the arrivals of
  its corner, and is then read back in a fresh OpenSTA session against
  ``zephyr_sgm.pg.v`` and the kit's SS libraries, with no sign-off helper
  and no ``source`` command. Any warning about an unmatched object, an
  unknown command or a port without a delay fails the target. Only the
  decap cells, which have no timing view, and the supply pins may stay
  unlinked. ``make views-sdc-case`` shows the read-back refusing an SDC with
  an unmatched port pattern and the sign-off SDC itself.
- Each timing model is written in a session of its own with only that
  corner's libraries and that corner's SPEF loaded. With several corners in
  one session the fast model would take the slow clock-to-output.
- The models are made from the delivered functional SDC of their corner,
  which leaves out the ``set_driving_cell`` lines, because OpenROAD's model
  writer counts a driving cell into every arc. Port delays and loads are set
  aside by the model writer. Models made from the sign-off SDC less its
  driver lines came out identical at SS and FF, apart from the date.
- Each model is compared with OpenSTA's timing of the delivered netlist
  on the same SPEF and under the same SDC, one corner to a session (Model
  check, below). A model that reads better than the block fails the target.
- The kit set-up's cell lists, layer RC and margins are copied from
  ``build/kit/`` and ``scripts/layer_rc.json``.

On ``flow-v9``, on a machine shared with other jobs, the whole target took
12.3 minutes on four threads: the abstract under 1 s, the extraction 58 s on
one thread, each arrival session 5 to 6 s, each read-back 15 to 18 s, each
model 8 to 11 s and each model check 2.7 to 3.2 minutes. Reading the SPEF
peaked at about 1.0 GB in each model session. The rebuilt files were the
same as those of the release, apart from the date line of the SPEF files.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells (LVT, RVT, SLVT)
     - SRAM
     - Parasitics
   * - SS
     - 0.63 V, 100 C
     - typical (0.70 V, 25 C)
     - ASAP7 OpenRCX rules
   * - TT
     - 0.70 V, 25 C
     - typical
     - same
   * - FF
     - 0.77 V, 0 C
     - typical
     - same

SRAM view
^^^^^^^^^

The SRAM macro ``fakeram7_64x256`` has a typical timing view only, and
sign-off takes its power as the 5 mW a macro that the limits give. Its
delays are therefore the same at every corner, and the SDC
derates them by 10% each way instead of the 5% of the cells. Every figure
that passes through a macro is an estimate: the setup and hold of paths into
and out of the seven macros at SS and FF, the models' arcs that reach a
macro, the macros' share of the power (5 mW each, as the sign-off limits
assume) and the IR drop, which is computed with that power. The GDS holds
the macro's LEF outline and pins only, because the macro ships without a
layout.

Outline and pins
----------------

The outline is an L: the lower leg spans the full width up to
y = 123.120 um, and the upper-left part is 216.000 um wide. The abstract's
SIZE is the bounding box, because LEF cannot state an L-shaped outline and
the kit's technology LEF has no OVERLAP layer. The notch carries no
obstruction on any layer, but a placer at the top still sees the macro's
rectangle. The neighbour in the notch must therefore be placed with that
overlap allowed.

The pins below are from the abstract of ``flow-v9``. Every pin is on the die
edge, and no pin lies on an edge of the notch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Position (um)
   * - ``lane_valid``, ``lane_sof``, ``lane_data``
     - west, in lane order with lane 0 at the north
     - M4, M6
     - y = 27.3 to 192.8
   * - ``client_valid``, ``client_id``, ``client_data``
     - east, lower leg only
     - M4, M6
     - y = 13.2 to 103.1
   * - ``s_axi_*``, ``irq``, ``rst_n``, ``axi_rst_n``
     - south
     - M5, M7
     - x = 87.7 to 136.0, eight unread inputs apart (below)
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - south
     - M5
     - x = 87.8 to 89.2, 146.5, 151.3 to 152.7
   * - ``clk``, ``axi_clk``
     - south, middle of the lower leg
     - M5
     - x = 180.14 and 181.87

The unread AXI4-Lite inputs ``s_axi_wdata[31:26]`` and ``s_axi_wstrb[3:2]``
stand apart, at the southeast corner (x = 357.8 to 358.2 um). The block
ignores them, so the top may tie them off there.

Signals inside the block use M1 to M7. M8 and M9 carry supply only, and
every layer from M1 to M9 is blocked over the outline outside the pins.
ASAP7 has no antenna rules, so the abstract carries no antenna data.

Supply straps
-------------

VDD and VSS each have sixteen vertical M9 straps, 1.6 um wide at a 21.6 um
pitch, and each strap is a pin. The VDD straps are centred at
x = 15.56 + 21.6k um (k = 0 to 15), and each VSS strap lies 2.6 um west of its
VDD strap. The ten western pairs run from y = 2.15 to 222.49 um. The six
eastern pairs stop at y = 122.12 um under the notch.

Inside the block, the M5 and M6 straps are at a 10.8 um pitch and the M7 and
M8 straps at 21.6 um, like M9. Each SRAM macro has its own M7 straps at
10.8 um.

The top must connect to the M9 straps where they are, because M9 is blocked
between them. It can drop onto them through V9 from the Pad layer along
their length, or meet their ends on M9. The straps end 2.15 um inside the
south edge, 2.15 um inside the north edge (the ten western pairs) and
1.0 um under the notch (the six eastern pairs).

The block was signed off as the only level, so it takes the whole static
drop limit of 2.5% of the supply per rail, counted from its M9 pins. Any
drop in the chip's grid up to those pins comes on top of it. The whole
sign-off run ``signoff-6`` measured 1.99% on VDD and 1.98% on VSS on
``flow-v9``, with 5 mW a macro.

Clocks
------

``clk`` runs at 909 ps. ``axi_clk`` is ``clk`` divided by two outside the
block (1818 ps), with every rising edge on a rising edge of ``clk``, and the
two are timed together as synchronous clocks. Every crossing is a
one-core-cycle path both ways, so the top must deliver the two rising edges
together at the block's pins, with the skew between them counted against
those paths.

The tree inside the block balances the two clocks against each other.
Insertion is counted from the clock pin to the register clock pins, as the
mean of early and late arrival with 5% OCV. The figures below are from
``flow-v9``, with the inputs driven as in the sign-off SDC.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion, mean
     - 288.5
     - 216.8
     - 177.5
   * - ``clk`` insertion, first to last register
     - 259.5 to 329.6
     - 197.8 to 255.3
     - 159.1 to 213.9
   * - ``axi_clk`` insertion, mean
     - 282.5
     - 206.7
     - 162.4
   * - ``axi_clk`` insertion, first to last register
     - 282.1 to 282.9
     - 206.2 to 207.1
     - 161.9 to 162.9
   * - SRAM clock pins against the ``clk`` mean
     - -9.7 to +77.1
     - -9.0 to +69.0
     - -7.9 to +64.8

The models hold the block's own clock trees, so the top must time the block
with propagated clocks. With ideal clocks OpenSTA takes the block's insertion
delay out of its arcs. At SS the clock-to-output of ``client_valid`` then
reads 144 ps instead of 509 ps (``flow-v9``).

The block's inputs reach registers through few cells, while its clock
arrives about 290 ps late at SS. The models therefore show setup times near
or below zero and a hold of 115 to 188 ps at the input pins (``flow-v9``).
The top's clock tree must reach the block's clock pins earlier than its own
registers that talk to the block, by about the block's insertion delay, or
the top must pad those inputs for hold.

Constraints
-----------

The block was closed against the port budgets of the plan (Zephyr-SGM plan,
Clocks and resets), and sign-off counts each budget from the clock arrival
at the register nearest the mean of the block's registers, at each corner
on its own. The sign-off SDC gets that register from a helper of the
sign-off command, which a chip flow does not have. The delivered SDC holds
the same budgets as plain numbers against the block's clocks, counted from
the clock edge at the block's clock pin. Each number is the budget moved by
that register's clock arrival at the file's corner:

- an input's ``-max`` delay adds the late arrival, its ``-min`` delay the
  early arrival,
- an output's ``-max`` delay subtracts the early arrival, its ``-min`` delay
  the late arrival.

The arrivals move by 100 to 130 ps from SS to FF, so one file for all
corners would put hold at SS about 100 ps under sign-off's at the inputs,
and each corner has its own file. The arrivals and the register stand in a
comment in each file. On ``flow-v9`` the functional files hold (``-max``,
``-min``, in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - SS
     - TT
     - FF
   * - ``lane_*``
     - ``clk``
     - input 320
     - 632.2, 264.7
     - 552.6, 201.0
     - 512.6, 162.5
   * - ``client_*``
     - ``clk``
     - output 455
     - 190.3, -312.2
     - 254.0, -232.6
     - 292.5, -192.6
   * - AXI4-Lite inputs
     - ``axi_clk``
     - input 910
     - 1212.9, 262.1
     - 1131.2, 192.2
     - 1083.4, 151.4
   * - AXI4-Lite outputs, ``irq``
     - ``axi_clk``
     - output 910
     - 647.9, -302.9
     - 717.8, -221.2
     - 758.6, -173.4
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - ``clk``
     - input 364
     - 676.2, 264.7
     - 596.6, 201.0
     - 556.6, 162.5
   * - ``axi_rst_n``
     - ``axi_clk``
     - input 727
     - 1029.9, 262.1
     - 948.2, 192.2
     - 900.4, 151.4
   * - ``scan_out``
     - ``clk``
     - output 364
     - 99.3, -312.2
     - 163.0, -232.6
     - 201.5, -192.6

Every minimum budget is 0: the top holds each input until the block's clock
reaches the reference register, and the block holds each output until then.
In ``scan_shift`` both clocks carry the 5 ns tester clock and every port has
2000 ps each way, moved by the same arrivals, which the scan-shift sessions
measured the same as the functional ones.

Output delays
^^^^^^^^^^^^^

The delivered output delays are tighter than sign-off's, and the chip
should keep them. OpenSTA takes the clock arrival at a ``-reference_pin``
from the same end of the OCV spread as the check, the late arrival for setup
and the early one for hold, at inputs and outputs alike. At an input the
reference register stands for the outside register that launches, and that
end is the safe one. At an output it stands for the outside register that
captures, so sign-off counts that register's clock as late as the block's own
registers can be for setup, and as early for hold. The delivered SDC takes
the other end at the outputs. A top times its capturing register with the
early clock for setup and the late one for hold, so the delivered delays are
the ones that hold for the chip, and the block meets them at every corner.
Sign-off's output paths carry no reconvergence credit (0.00 ps in every
report), so the difference is the spread alone.

We timed the block on ``flow-v9`` in OpenSTA on ``zephyr_sgm.pg.v`` and the
SPEF of each corner, once with the sign-off SDC and its helper, once with the
delivered SDC plus the sign-off drivers, and once with the delivered SDC as
it is. With the same drivers, every output port is tighter by the spread of
the reference register and every data input agrees within 1.2 ps. Without
the drivers the clock reaches the launching registers earlier, which takes
3 to 11 ps off the setup difference and adds 3 to 8 ps to the hold
difference. The worst slack of each group (ps) is below, as sign-off,
delivered with the drivers and, in parentheses, as delivered. ``scan_out``
moves as ``client_*`` does, and its lowest slack as delivered is 30.2 ps
(hold at FF), the lowest of any output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Reference spread
     - Setup slack
     - Hold slack
   * - ``client_*``
     - SS
     - 47.5
     - 120.3, 72.9 (83.9)
     - 136.2, 88.6 (80.3)
   * -
     - TT
     - 32.8
     - 206.2, 173.5 (180.4)
     - 99.1, 66.3 (61.0)
   * -
     - FF
     - 28.9
     - 256.4, 227.5 (232.6)
     - 72.4, 43.6 (39.7)
   * - AXI4-Lite outputs, ``irq``
     - SS
     - 40.8
     - 611.7, 570.9 (578.1)
     - 143.3, 102.6 (96.7)
   * -
     - TT
     - 29.0
     - 707.5, 678.4 (683.3)
     - 93.3, 64.3 (60.3)
   * -
     - FF
     - 22.0
     - 761.1, 739.1 (742.3)
     - 64.3, 42.3 (39.6)

The spread is that of the register that the helper chose in these sessions.
At TT and FF it is another register than the one in the delivered files,
whose spread is 1.2 ps smaller (TT) and larger (FF) for ``clk``.

The delivered SDC sets no driving cell, because the top's own cells drive
the inputs. Sign-off drove every input, ``clk`` included, with a BUFx4 cell.
Without it the clock reaches the registers about 4 ps earlier at FF
(``flow-v9``).

Note the following when the models are used:

- The clock-to-output arcs carry no derate, so the top's cell derate
  applies to them. The setup and hold values at the inputs include the
  block's own 5% derates on its clock and data paths (about 20 ps at SS),
  because a top does not derate check values. No clock uncertainty is in
  the models.
- Every input was driven by a BUFx4 cell and every output saw 5 fF (10 fF on
  the client bus) when the block was closed. The models' tables cover input
  slews up to 320 ps and output loads up to 92 fF.
- ``scan_en`` has no arc in the models, because it is held low in functional
  use and high in scan shift. A model made from the scan-shift constraints
  came out the same as the functional one to the fifth digit, so only the
  functional model is written. The timing of a change of ``scan_en`` is not
  modelled.
- For flat timing, ``zephyr_sgm.pg.v`` and a SPEF can be read with
  ``read_spef -path`` on the block's instance. The names match, because both
  come from the same database.
- The GDS top cell is ``zephyr_sgm`` with its origin at the die's lower
  left corner.

Resets
------

Both resets are active low and synchronous, and the block holds no
asynchronous reset, so both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Effect
   * - ``rst_n``
     - ``clk``
     - Sampled at every ``clk`` edge. It is registered at its pin, once more,
       and once more in each unit, so the core registers take their reset
       values three edges after each edge that samples it low. One such
       edge is enough. The lane inputs pass the same three stages, so the
       word sampled with the first high ``rst_n`` is the first one
       processed.
   * - ``axi_rst_n``
     - ``axi_clk``
     - Sampled at every ``axi_clk`` edge and acts directly on the AXI4-Lite
       front end and ``irq``. Maps, counters and traffic are not affected.

The two resets are independent, and the specification sets no order
between them. At power-up the top asserts both. A core reset alone leaves
the AXI4-Lite port alive. READY is low from the second ``axi_clk`` edge
after the first ``clk`` edge that samples ``rst_n`` low, until the time
that the interface note gives under Core reset, and requests caught by the
reset are answered with SLVERR. An AXI reset alone drops the
responses of requests that the core had already taken.

Scan
----

Every flip-flop is a scan flop, 29,857 at six lanes on ``layout-13``, in 16
chains. Chain 0 holds 1,867 flops and chains 1 to 15 1,866 each.
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain ``n``. The 109
``axi_clk`` flops stand at the end of chain 4 behind a lockup latch, so
chain 4 shifts on both clocks. The kit's scan flop has only an inverted
output, so each chain inverts once per flop and once per inverter on it,
and a pattern comes out true or inverted after as many shift cycles as the
chain has flops. ``make scan-sim`` shifts a pattern through every chain of
the placed netlist.

``scan_en`` high selects the scan input of every flop and holds every clock
gate open. It must be low in functional use, where ``scan_in`` is ignored.
The shift is timed in the ``scan_shift`` mode at 200 MHz, with both clock
pins carrying the tester clock. Capture runs with ``scan_en`` low and is
timed by the functional mode, with no mode of its own.

Power
-----

The whole sign-off run ``signoff-6`` on ``flow-v9`` put the power at TT,
with the activity of the bench run ``workload``, at 101.7 mW, of which
56.9 mW was counted at the macros and 9.5 mW was in the clock network. The
macro figure rests on the 5 mW a macro that the sign-off limits assume, so
the total is an estimate.

Figures
-------

The figures below come from the views of ``flow-v9``, read back in OpenSTA
in a wrapper with propagated clocks, no slew at the block's pins, and 10 fF
on ``client_*`` and 5 fF on the other outputs. Setup and hold are measured
from the clock edge at the block's pin. At every output the FF
clock-to-output is below the SS one, and at every input the FF hold is below
the SS hold.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``lane_data[0]`` setup, hold
     - -56.1, 164.1
     - -68.3, 135.3
     - -70.1, 124.4
   * - ``lane_valid[0]`` setup, hold
     - -49.6, 172.8
     - -54.4, 140.0
     - -57.2, 121.9
   * - ``rst_n`` setup, hold
     - -64.8, 163.0
     - -68.1, 134.3
     - -70.4, 119.5
   * - ``s_axi_awvalid`` setup, hold
     - 25.5, 180.5
     - 0.5, 141.4
     - -11.1, 114.6
   * - ``s_axi_wdata[0]`` setup, hold
     - -87.9, 187.7
     - -77.9, 147.9
     - -70.5, 121.0
   * - ``client_valid`` clock to output
     - 508.8
     - 378.4
     - 309.7
   * - ``client_data[0]`` clock to output
     - 506.5
     - 365.6
     - 286.5
   * - ``s_axi_rdata[0]`` clock to output
     - 513.0
     - 355.0
     - 265.1
   * - ``irq`` clock to output
     - 475.4
     - 330.9
     - 248.2
   * - ``scan_out[0]`` clock to output
     - 573.9
     - 410.7
     - 319.2

We compared the models with OpenSTA's timing of the flat block on the same
SPEF with the derates set to 1. The clock-to-output figures agree within
1 ps at SS and FF (508.5 and 309.5 ps for ``client_valid``). A model made
from the SDC without its derates gives input setup and hold within 0.5 ps
of the flat figures at SS (``lane_data[0]`` -77.5 and 143.4 ps,
``s_axi_awvalid`` 0.4 and 160.2 ps).

Model check
-----------

``scripts/liberty_check.py`` reads a model and takes every port arc from
it: setup and hold at each input against its clock, and the early and late
clock-to-output at each output, each for a rising and a falling pin. It
looks each one up at the slews and loads of the delivered SDC. That SDC sets
no driving cell, so every input and clock pin has a slew of 0 ps, and each
output has its ``set_load`` plus the pin capacitance of the model, which a
timer adds to the load. The same arc is then measured on the block in an
OpenSTA session on ``zephyr_sgm.pg.v``, the corner's SPEF and the delivered
SDC with propagated clocks, from the worst path at that port and transition.
A setup or hold value is the path's data delay plus the register's setup or
hold, less the capturing clock's latency. A clock-to-output value is the
arrival at the port from the clock's edge. The model's clock-to-output arcs
carry no derate, so they are multiplied by the SDC's 1.05 (late) or 0.95
(early), as a top with the same derates does. Setup and hold are compared as
they are.

The tolerance of each arc is the sum of three parts:

- 0.005 ps, because the model's values are written to 0.01 ps.
- The error of the table's linear interpolation. Inputs are looked up at
  0 ps on both pins, which is a point of every table, so they have none.
  Outputs are interpolated in the load, and the error is bounded by
  (x - a)(b - x)/2 times the largest second derivative that the table shows
  next to the segment [a, b]. The bound is at most 3.9 ps (``scan_out`` at
  SS), and 0.4 ps at the median of the client bus.
- 0.5 ps for the two timers. The router writes the models, and its slews
  and clock latencies differ from OpenSTA's by a few tenths of a
  picosecond. The largest such difference on ``flow-v9`` is 0.35 ps
  (``lane_sof[0]`` setup at SS).

A model may read worse than the block by 15 ps more than that. The router
times the inputs of one gate that carry the same signal as switching
together, and OpenSTA (and OpenROAD in sign-off) time them one at a time.
On ``axi_rst_n`` at SS the router gives ``AO221x1`` ``u_axil._381_`` 91.0 ps
from A1 where OpenSTA gives 78.8 ps, and the model's setup is 12.5 ps above
the block's. A worse model costs the top margin only, and a model that
reads better than the block fails at the tolerance itself. A model also
fails where an arc has no path in the block, a path has no arc, or any part
of the file or the timer's output cannot be read.

``make views`` (``make views-liberty`` alone) on ``flow-v9`` gave the
figures below (ps). Each corner compares 4,104 arcs: 452 inputs with setup
and hold, and 574 outputs with early and late arcs, each rising and falling.

.. list-table::
   :header-rows: 1

   * - Corner
     - Most optimistic arc
     - Most pessimistic arc
     - Largest interpolation bound
   * - SS
     - 0.35 (``lane_sof[0]`` setup, fall)
     - 12.53 (``axi_rst_n`` setup, fall)
     - 3.85 (``scan_out[2]`` late, fall)
   * - TT
     - 0.17 (``client_data[393]`` early, fall)
     - 8.07 (``axi_rst_n`` setup, fall)
     - 3.05 (``scan_out[11]`` late, fall)
   * - FF
     - 0.18 (``client_data[143]`` early, rise)
     - 5.94 (``axi_rst_n`` setup, fall)
     - 2.21 (``scan_out[11]`` late, fall)

Apart from ``axi_rst_n`` and ``s_axi_awvalid``, ``s_axi_arvalid`` and
``s_axi_wvalid`` (hold up to 6.4 ps worse at SS), every arc is within
1.2 ps of the block. Each check took 2.7 to 3.2 minutes on four threads,
most of it reading the SPEF and timing the block. Every arc of a corner is
written to ``build/views/logs/liberty_func_CORNER.tsv``.

``make liberty-check-case`` runs the check on a one-flop netlist
(``tests/cases/liberty/``) with a model written by hand from OpenSTA's
timing of it. The model passes as written (8 arcs, at most 0.37 ps
optimistic). With one hold value lowered by 5 ps it is refused (``data_in``
hold, rise: model 0.18, block 5.18 ps), and with its last four lines cut it
is refused as unreadable.

Open points
-----------

- The whole sign-off run ``signoff-14`` on release 1.5's layout passed
  every design check. Setup at SS is +42.8 ps and hold at FF +4.3 ps in
  sign-off, so the top has little hold margin to take from the block at FF.
- The models are written by the router, whose timing of gate inputs that
  switch together makes them up to 12.5 ps worse than sign-off's timing at a
  few AXI4-Lite inputs (Model check). The check accepts that, and a top
  that needs the margin can time those ports flat.
- The delivered SDC files hold the arrivals of the layout they were written
  from, so they must be written again with every layout, as ``make views``
  does. Their output delays are tighter than sign-off's by the OCV spread
  of the reference register, 22 to 48 ps, and the chip should keep them
  (Output delays).
- The SPEF files carry the date of extraction, so their checksums change
  from run to run. The other files are the same for the same layout.
