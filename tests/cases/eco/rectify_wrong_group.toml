# A WRONG RECTIFICATION, which make function-eco-case must refuse: each
# aligner's move takes the members of the next group as its old signal, so
# its own first-target logic keeps act_in_group. Otherwise eco/rectify.toml.
#
# RECTIFICATION OF THE FUNCTIONAL ECO
# The patch of eco/function.patch is taken into the released layout at the
# points where the RTL changes, not copied back from every changed register.
# scripts/eco_rectify.py reads this file.

# Wires that a copy of the patched sources keeps as nets, so that the logic
# between them can be taken one piece at a time and matched to the released
# layout's nets by proof. The copy is for this analysis only.
[keep]
"rtl/sgm_group_align.sv" = ["act_in_group", "shd_in_group", "act_staying", "target_shadow"]
"rtl/sgm_group_array.sv" = ["frame_started", "group_passed"]
"rtl/sgm_resize_coord.sv" = ["error_count"]

# Readers moved to a new signal. In each aligner the first-target logic
# (act_present, act_ready and first_mfc) reads act_staying where it read
# act_in_group; the table and the flush scope still read act_in_group. The
# old signal is written over the released registers (reg is a register's
# stored value, equals a word's compare with a constant), since synthesis
# keeps no name for it. A reader of the old signal's nets in the layout
# takes the new signal if all that it reaches is one of the registers named
# under readers, keeps the old one if it reaches none of them, and is copied
# for the new signal if it reaches both. {g} and {n} run over the ranges
# given.
[[move]]
name = "first target"
old = "reg('u_coord/act_enable[{n}]') & equals('u_coord/act_group', 3 * {n}, 3, ({g} + 1) % 8)"
new = "u_groups.g_group[{g}].u_align.act_staying[{n}]"
readers = ["u_groups/g_group[{g}].u_align/target[*]", "u_groups/g_group[{g}].u_align/state[*]",
           "u_groups/g_group[{g}].u_align/table_fresh"]
g = [0, 7]
n = [0, "LANES-1"]

# Registers whose data logic is built anew from the patched copy, back to the
# nearest nets that the layout already carries: the resize coordinator's
# record of started groups, which now also counts a group that passed frame
# T, and the map-error event, which is two bits wider, with the counter and
# the interrupt that read it. Registers that only the patch has come too.
[[rebuild]]
name = "group started"
registers = ["u_coord/group_started_in[*]"]

[[rebuild]]
name = "map errors"
registers = ["u_coord/ev_map_error[*]", "u_regfile/map_error_*", "u_regfile/irq_status[6]"]
