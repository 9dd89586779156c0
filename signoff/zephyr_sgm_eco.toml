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
# Set from the rectification before the layout run (build/eco/patch.json):
# 264 cells from the patch (197 of new logic, 6 registers and 61 inverters
# for readers of a complement), and as many again for the repair's buffers
# and hold cells; the 66 released cells that lose every reader, and half as
# many again; five released cells moved aside for each cell of the patch; and
# three nets routed again for each cell added or moved within those goals.
[[goal]]
figure = "cells_added"
max = 530

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 1320

[[goal]]
figure = "nets_rerouted"
max = 5550
