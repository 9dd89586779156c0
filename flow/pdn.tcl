source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/1_floorplan.odb
source $layout_dir/geometry.tcl
set_layout_rc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry power only, and the block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# Each macro's M4 rails are reached from M5, M6 and M7 straps of its own, tied
# to the core grid's M8. Static drop analysis put most of the loss on the
# core M7 straps between an M8 strap and the macro, so the macro grids carry
# M7 at twice the core density.
set macro_m5 [dict get $strap_m5 width]
set macro_halo_box [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name deskew_macros -macro -instances [macro_patterns deskew] \
  -halo $macro_halo_box -voltage_domains CORE
add_pdn_stripe -grid deskew_macros -layer M5 -width $macro_m5 -spacing [dict get $strap_m5 spacing] \
  -pitch $deskew_macro_m5_pitch -offset 1.08
add_pdn_stripe -grid deskew_macros -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset 1.08
add_pdn_connect -grid deskew_macros -layers {M4 M5}
add_pdn_connect -grid deskew_macros -layers {M5 M6}
add_pdn_stripe -grid deskew_macros -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch $macro_m7_pitch -offset 2.7
add_pdn_connect -grid deskew_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid deskew_macros -layers {M7 M8}

define_pdn_grid -name dist_macros -macro -instances [macro_patterns dist] \
  -halo $macro_halo_box -voltage_domains CORE
add_pdn_stripe -grid dist_macros -layer M5 -width $macro_m5 -spacing [dict get $strap_m5 spacing] \
  -pitch $dist_macro_m5_pitch -offset 0.54
add_pdn_stripe -grid dist_macros -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch $dist_macro_m6_pitch -offset 1.08
add_pdn_connect -grid dist_macros -layers {M4 M5}
add_pdn_connect -grid dist_macros -layers {M5 M6}
add_pdn_stripe -grid dist_macros -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch $macro_m7_pitch -offset 2.7
add_pdn_connect -grid dist_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid dist_macros -layers {M7 M8}

pdngen

# CHECKS
check_supplies
check_macros

write_db $layout_dir/2_grid.odb
write_def $layout_dir/2_grid.def
