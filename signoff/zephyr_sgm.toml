include = ["signoff/zephyr_sgm.limits.toml", "signoff/zephyr_sgm.common.toml"]
design = "design.json"

[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/zephyr_sgm.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"
