Zephyr-SGM hand-off views
=========================

The chip takes Zephyr-SGM as a hard macro. The block is flat on ASAP7 and
runs at 1.1 GHz. Its bounding box is 356.40 x 222.48 um, and the northeast
corner from x = 213.84 um and y = 123.12 um (142.56 x 99.36 um) belongs to the
neighbouring block. We write every view from the final routed database of the
layout, so the views, the GDS and the sign-off run all describe the same
layout.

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
  On the flow-v3 layout our SPEF is identical to sign-off's, apart from the
  date line. The rules hold one model, so the three SPEF files are the same.
- Each timing model is written in a session of its own with only that
  corner's libraries and that corner's SPEF loaded. With several corners in
  one session the fast model would take the slow clock-to-output.
- The models are made from ``constraints/func.sdc`` less its
  ``set_driving_cell`` lines, because OpenROAD's model writer counts a
  driving cell into every arc. The writer we use gave the same file with
  them. Port delays and loads are set aside by the model writer.

On the flow-v3 layout, on a loaded machine, the abstract took 2 s, the
extraction 121 to 192 s on one thread and each model 17 to 28 s on four
threads. The whole target took four to five minutes with a peak of 1.5 GB.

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
   * - ``clk`` (x = 178.43 um), ``axi_clk`` (x = 180.16 um)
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

VDD and VSS each have eight vertical M9 straps, 1.6 um wide at a 43.2 um
pitch, and each strap is a pin. The VDD straps are centred at
x = 26.36 + 43.2k um (k = 0 to 7), and each VSS strap lies 2.6 um west of its
VDD strap. The five western pairs run from y = 2.15 to 220.33 um. The three
eastern pairs stop at y = 122.12 um under the notch.

The top must connect to these straps where they are, because M9 is blocked
between them. The block carries the whole static drop limit of 2.5% of the
supply per rail. The first whole sign-off run measured 5.6% on VDD and 6.6%
on VSS at the distribution macros (``signoff/pending``), so every strap
should be fed.

Clocks and timing at the top
----------------------------

``clk`` (909 ps) and ``axi_clk`` (1818 ps, ``clk`` divided by two outside
the block, rising edges together) are timed together as synchronous clocks.
The models hold the block's own clock trees, so the top must time the block
with propagated clocks. With ideal clocks OpenSTA takes the block's insertion
delay out of its arcs. At SS the clock-to-output of ``client_valid`` then
reads 166 ps instead of 519 ps.

The block was closed against port budgets that count from the mean clock
arrival at its registers (``doc/plan.rst``, Clocks and resets). Its inputs
reach registers through few cells, while its clock arrives about 250 to
350 ps late at SS. The models therefore show negative setup and a hold of
120 to 210 ps at the input pins. The top's clock tree must reach the block's
clock pins earlier than its own registers that talk to the block, by about
the block's insertion delay (see Figures), or the top must pad those inputs
for hold.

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

The figures below come from the views of the flow-v3 layout, read back in
OpenSTA in a wrapper with propagated clocks, no slew at the block's pins,
and 10 fF on ``client_*`` and 5 fF on the other outputs. Setup and hold are
measured from the clock edge at the block's pin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion, first to last sink
     - 247 to 353
     - 184 to 277
     - 149 to 236
   * - ``axi_clk`` insertion
     - 271 to 284
     - 199 to 208
     - 157 to 164
   * - ``lane_data[0]`` setup, hold
     - -61.5, 168.1
     - -72.5, 139.6
     - -74.0, 126.8
   * - ``lane_valid[0]`` setup, hold
     - -83.1, 191.1
     - -81.0, 158.1
     - -77.6, 137.5
   * - ``rst_n`` setup, hold
     - -92.2, 186.3
     - -87.4, 150.8
     - -79.2, 131.2
   * - ``s_axi_awvalid`` setup, hold
     - -16.7, 199.5
     - -26.3, 151.4
     - -31.1, 121.3
   * - ``s_axi_wdata[0]`` setup, hold
     - -109.9, 209.1
     - -92.7, 161.4
     - -81.6, 131.0
   * - ``client_valid`` clock to output
     - 518.8
     - 387.5
     - 316.5
   * - ``client_data[0]`` clock to output
     - 524.9
     - 378.1
     - 296.8
   * - ``s_axi_rdata[0]`` clock to output
     - 428.9
     - 300.8
     - 227.9
   * - ``irq`` clock to output
     - 426.1
     - 298.9
     - 226.7
   * - ``scan_out[0]`` clock to output
     - 449.7
     - 331.9
     - 266.2

We compared the models with OpenSTA's timing of the flat block on the same
SPEF with the derates set to 1. The clock-to-output figures agree within
1 ps at SS and FF (518.5 and 316.2 ps for ``client_valid``). A model made
from the SDC without its derates gives input setup and hold within 0.5 ps
of the flat figures at SS (``lane_data[0]`` -81.6 and 149.0 ps), apart from
the setup of ``s_axi_awvalid``, which the model gives 3 ps worse.

Open points
-----------

- The views are of a layout that is not signed off (``signoff/pending``).
  Hold at FF is within a few picoseconds of zero, and the IR drop fails.
- No script checks the models after they are written. The figures above were
  read back by hand.
- The SPEF files carry the date of extraction, so their checksums change
  from run to run. The other files are the same for the same layout.
