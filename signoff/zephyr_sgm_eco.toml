include = ["signoff/zephyr_sgm.limits.toml", "signoff/zephyr_sgm.common.toml"]
name = "zephyr_sgm-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/zephyr_sgm.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The functional ECO changes logic and placement inside the block only. The
# chip sees the same ports, pin shapes, pin order and outline as release 1.0.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.0's abstract stays valid for the chip"

# SIZE OF THE CHANGE
# Set from the patch before the run (doc/handoff.rst, functional ECO).
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 3000
