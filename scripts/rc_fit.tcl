source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(RC_ROUTED_DB)
set stage $::env(RC_STAGE)
set out_dir $::env(RC_OUT)
file mkdir $out_dir

# Each estimate below has one layer at 1 per um (or 1 per cut) and the others
# at zero, so a net's figure in its SPEF is that layer's share. Capacitance
# shares come first; resistance shares are then estimated on the fitted
# capacitances, because the Elmore delay is linear in resistance only while
# the capacitances stay.
set metals {}
for {set index 1} {$index <= [string range $kit_max_signal_layer 1 end]} {incr index} {
  lappend metals M$index
}
set vias [lrange [lmap metal $metals {string cat V [string range $metal 1 end]}] 0 end-1]

proc clear_layer_rc {} {
  global metals vias stage fitted_capacitance fitted_wire_capacitance
  if {$stage eq "resistance"} {
    source $::env(RC_CAPACITANCE)
  } else {
    foreach metal $metals {
      set_layer_rc -layer $metal -resistance 0 -capacitance 0
    }
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance 0
  }
}

# GLOBAL ROUTE SHARES
clear_layer_rc
estimate_parasitics -global_routing -spef_file $out_dir/${stage}_none.spef
foreach metal $metals {
  clear_layer_rc
  if {$stage eq "resistance"} {
    set_layer_rc -layer $metal -resistance 1 -capacitance $fitted_capacitance($metal)
  } else {
    set_layer_rc -layer $metal -resistance 0 -capacitance 1
  }
  estimate_parasitics -global_routing -spef_file $out_dir/${stage}_$metal.spef
}
if {$stage eq "resistance"} {
  foreach via $vias {
    clear_layer_rc
    set_layer_rc -via $via -resistance 1
    estimate_parasitics -global_routing -spef_file $out_dir/${stage}_$via.spef
  }
}

# PLACEMENT SHARES
clear_layer_rc
if {$stage eq "resistance"} {
  set_wire_rc -signal -resistance 1 -capacitance $fitted_wire_capacitance(signal)
  set_wire_rc -clock -resistance 1 -capacitance $fitted_wire_capacitance(clock)
} else {
  set_wire_rc -signal -resistance 0 -capacitance 1
  set_wire_rc -clock -resistance 0 -capacitance 1
}
estimate_parasitics -placement -spef_file $out_dir/${stage}_placement.spef

# NET KINDS
set stream [open $out_dir/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $stream [$net getName]
  }
}
close $stream
