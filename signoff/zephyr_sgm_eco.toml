include = ["signoff/zephyr_sgm.limits.toml", "signoff/zephyr_sgm.common.toml"]
name = "zephyr_sgm-eco"
design = "build/eco/design.json"

[vars]
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/zephyr_sgm.v"
def = "$eco_dir/layout/final.def"
gds = "$eco_dir/layout/final.gds"

# The functional ECO changes logic and placement inside the block only. The
# chip sees the same ports, pin shapes, pin order and outline as release 1.0.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.0's abstract stays valid for the chip"

# SIZE OF THE CHANGE
# From the patch: 1,916 cells of new logic, ties and inverters, twice that
# for the repair's buffers and sizes; the 1,010 cells that its sweep removes
# and a quarter more; moves and rerouted nets at five times the new cells.
[[goal]]
figure = "cells_added"
max = 3800

[[goal]]
figure = "cells_removed"
max = 1300

[[goal]]
figure = "cells_moved"
max = 9500

[[goal]]
figure = "nets_rerouted"
max = 9500
