Zephyr-SGM hand-off views
=========================

The chip takes Zephyr-SGM as a hard macro. The block is flat on ASAP7 and
runs at 1.1 GHz. Its bounding box is 360.288 x 224.640 um, and the northeast
corner from x = 216.000 um and y = 123.120 um (144.288 x 101.520 um) belongs
to the neighbouring block. We write every view from the database of the last
layout stage, the ECO pass after routing (``7_eco``), so the views, the GDS
and the sign-off run all describe the same layout.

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
   * - ``zephyr_sgm_func.sdc``
     - The constraints the models were made from
   * - ``zephyr_sgm.gds``
     - Copy of the merged layout (``final.gds``)
   * - ``manifest.txt``
     - SHA-256 checksum of each file above, in the form that
       ``sha256sum -c manifest.txt`` checks

Making the views
----------------

``make views`` reads the layout folder ``LAYOUT_DIR`` (by default
``build/layout``) and never writes into it, so it can be pointed at an
earlier run::

    make views LAYOUT_DIR=/path/to/layout_run

The views are made again only when the content of the layout files,
``flow/views.tcl`` or the SDC changes. ``make signoff`` runs the whole chain
from a clean checkout: the kit set-up, synthesis, the layout to GDS, the
views, and then the sign-off command with its results in
``build/signoff/full``. ``tools/views.mk`` names the tool that runs each
step.

The steps are:

- The abstract is written with every used layer blocked. LEF has no
  L-shaped outline, so each blockage is then split into the lower leg and the
  upper-left part, which leaves the notch free on every layer.
- The netlist leaves out the tap and filler cells, which hold no devices. The
  decap cells stay, because the top's LVS sees them.
- Parasitics are extracted from the final DEF with the platform's OpenRCX
  rules and the kit's via resistances, as the sign-off command extracts them.
  On the flow-v8 layout our SPEF is identical to sign-off's, apart from the
  date line. The rules hold one model, so the three SPEF files are the same.
  The fitted layer RC of the flow's estimates is not used here, because its
  via values are effective ones.
- Each timing model is written in a session of its own with only that
  corner's libraries and that corner's SPEF loaded. With several corners in
  one session the fast model would take the slow clock-to-output.
- The models are made from ``constraints/func.sdc`` less its
  ``set_driving_cell`` lines, because OpenROAD's model writer counts a
  driving cell into every arc. The writer we use gave the same file with
  them. Port delays and loads are set aside by the model writer.

On the flow-v8 layout, with a whole sign-off run on the same machine, the
abstract took 3 s, the extraction 209 s on one thread and each model 22 to
24 s on four threads. The whole target took about five minutes. Reading the
SPEF peaked at about 1.0 GB in each model session. The peak of the whole
target was not recorded.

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

The SRAM macro has a typical view only, so its delays are the same at every
corner.

Pins and outline
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``lane_valid``, ``lane_sof``, ``lane_data``
     - west, in lane order with lane 0 at the north
     - M4, M6
   * - ``client_valid``, ``client_id``, ``client_data``
     - east, lower leg only
     - M4, M6
   * - ``s_axi_*``, ``irq``, ``rst_n``, ``axi_rst_n``, ``scan_*``
     - south, east of the deskew macros
     - M5, M7
   * - ``clk`` (x = 180.16 um), ``axi_clk`` (x = 181.88 um)
     - south, middle of the lower leg
     - M5

The abstract's SIZE is the bounding box, because LEF cannot state an
L-shaped outline and the kit's technology LEF has no OVERLAP layer. The
notch carries no obstruction on any layer, but a placer at the top still
sees the macro's rectangle. The neighbour in the notch must therefore be
placed with that overlap allowed.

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
between them. The block carries the whole static drop limit of 2.5% of the
supply per rail. An earlier layout with this grid (flow-v4) measured 1.63% on
VDD and 1.57% on VSS. The figure for the final layout comes from the whole
sign-off run (see the README).

Clocks and timing at the top
----------------------------

``clk`` (909 ps) and ``axi_clk`` (1818 ps, ``clk`` divided by two outside
the block, rising edges together) are timed together as synchronous clocks.
The models hold the block's own clock trees, so the top must time the block
with propagated clocks. With ideal clocks OpenSTA takes the block's insertion
delay out of its arcs. At SS the clock-to-output of ``client_valid`` then
reads 224 ps instead of 574 ps.

The block was closed against port budgets that count from the mean clock
arrival at its registers (``doc/plan.rst``, Clocks and resets). Its inputs
reach registers through few cells, while its clock arrives about 250 to
350 ps late at SS. The models therefore show setup times near or below zero
and a hold of 120 to 216 ps at the input pins. The top's clock tree must
reach the block's clock pins earlier than its own registers that talk to the
block, by about the block's insertion delay (see Figures), or the top must
pad those inputs for hold.

Note the following when the models are used:

- The clock-to-output arcs and the clock insertion figures carry no derate,
  so the top's cell derate applies to them. The setup and hold values at the inputs
  include the block's own 5% derates on its clock and data paths (about
  20 ps at SS), because a top does not derate check values. No clock
  uncertainty is in the models.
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
  left corner. The SRAM cells in it are the macro's LEF outline and pins,
  because the macro ships without a layout.

Figures
-------

The figures below come from the views of the flow-v8 layout, read back in
OpenSTA in a wrapper with propagated clocks, no slew at the block's pins,
and 10 fF on ``client_*`` and 5 fF on the other outputs. Setup and hold are
measured from the clock edge at the block's pin. At every output the FF
clock-to-output is below the SS one, and at every input the FF hold is below
the SS hold.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion, first to last sink
     - 252 to 350
     - 194 to 270
     - 161 to 226
   * - ``axi_clk`` insertion
     - 285 to 298
     - 209 to 218
     - 165 to 172
   * - ``lane_data[0]`` setup, hold
     - -85.5, 188.7
     - -86.3, 151.6
     - -82.1, 133.4
   * - ``lane_valid[0]`` setup, hold
     - -20.5, 195.1
     - -39.5, 156.9
     - -47.1, 135.6
   * - ``rst_n`` setup, hold
     - -70.7, 163.5
     - -72.5, 135.4
     - -71.8, 119.8
   * - ``s_axi_awvalid`` setup, hold
     - 11.6, 201.0
     - -9.7, 156.2
     - -20.1, 126.6
   * - ``s_axi_wdata[0]`` setup, hold
     - -114.4, 216.2
     - -96.5, 167.9
     - -84.7, 135.9
   * - ``client_valid`` clock to output
     - 574.0
     - 422.2
     - 337.4
   * - ``client_data[0]`` clock to output
     - 527.3
     - 373.9
     - 288.6
   * - ``s_axi_rdata[0]`` clock to output
     - 496.2
     - 345.6
     - 259.6
   * - ``irq`` clock to output
     - 485.0
     - 338.6
     - 254.8
   * - ``scan_out[0]`` clock to output
     - 507.7
     - 372.7
     - 297.4

We compared the models with OpenSTA's timing of the flat block on the same
SPEF with the derates set to 1. The clock-to-output figures agree within
1 ps at SS and FF (573.4 and 337.1 ps for ``client_valid``). A model made
from the SDC without its derates gives input setup and hold within 0.5 ps
of the flat figures at SS (``lane_data[0]`` -105.5 and 169.3 ps,
``s_axi_awvalid`` -14.4 and 180.0 ps).

Open points
-----------

- The whole sign-off run ``signoff-3`` on this layout passed every design
  check (see the README). Hold at FF is within a few picoseconds of zero
  (+5.6 ps in sign-off, +4.2 ps when the FF model was written).
- The figures above were read from a first build of the flow-v8 views whose
  extraction took the fitted via values. The views were then rebuilt with
  the kit's values. On the flat block at SS the two extractions gave the
  clock-to-output of ``client_valid`` and ``client_data[0]`` and the setup
  and hold of ``lane_data[0]`` within 1.0 ps of each other.
- No script checks the models after they are written. The figures above were
  read back by hand.
- The SPEF files carry the date of extraction, so their checksums change
  from run to run. The other files are the same for the same layout.
