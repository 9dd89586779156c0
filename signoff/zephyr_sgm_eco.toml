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
# From the patch: 1,189 cells of new logic and 119 ties, twice that for
# the repair's buffers and sizes; the 541 cells its sweep removes and a
# quarter more; moves and rerouted nets at five times the new cells.
[[goal]]
figure = "cells_added"
max = 2600

[[goal]]
figure = "cells_removed"
max = 700

[[goal]]
figure = "cells_moved"
max = 6500

[[goal]]
figure = "nets_rerouted"
max = 6500
