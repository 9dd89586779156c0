source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] late_setup.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
set script_dir [file dirname [info script]]

# RELEASED LAYOUT
set start_dir $::env(ECO_START_DIR)
read_db $start_dir/7_eco.odb
source $start_dir/geometry.tcl
set ::clock_tree_built 1
set_layout_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_min_signal_layer-$kit_max_signal_layer -clock $kit_min_clock_layer-$kit_max_clock_layer
set block [ord::get_db_block]
set db [ord::get_db]

read_spef $start_dir/7_eco.spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_slack_by_corner "of the released layout"
set scan_enable_port [get_ports scan_en]

# CELLS BEFORE
set fill [fill_masters]
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill} continue
  dict set before [$inst getName] [list $master {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# PATCH
# The rectification: new logic at the change's own points, from the
# annotated patched copy, and the pins of the released layout that move to
# it. Its leaves are the released layout's nets, registers, ports and macros.
source $::env(ECO_PATCH)

# The database keeps the brackets of instance names escaped, as written from
# the netlist, so new registers are named that way too and names from the
# patch are looked up in both forms.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

set new_nets [dict create]
set ties 0
proc patch_net {reference} {
  global block db new_nets ties kit_tie_high kit_tie_low
  lassign $reference kind first second
  switch $kind {
    net {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    pin {
      set inst [find_instance $first]
      if {$inst eq "NULL"} {
        error "patch: no instance $first in the layout"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_out_[incr ties]]
        [$inst findITerm $second] connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "patch: no port $first"
      }
      # Logic takes an input from the port's buffer where there is one.
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    clock {
      return [[[find_instance $first] findITerm CLK] getNet]
    }
    dbnet {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $first]]
      }
      if {$net eq "NULL"} {
        error "patch: no net $first in the layout"
      }
      return $net
    }
    dbnot {
      # The complement of a layout net, from one inverter that all its
      # readers share.
      if {![dict exists $new_nets "not $first"]} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_not_[incr ties]]
        set net [odb::dbNet_create $block eco_not_net_$ties]
        [$inverter findITerm A] connect [patch_net [list dbnet $first]]
        [$inverter findITerm Y] connect $net
        dict set new_nets "not $first" $net
        lappend ::added_logic $inverter
      }
      return [dict get $new_nets "not $first"]
    }
    const {
      lassign [expr {$first ? $kit_tie_high : $kit_tie_low}] master pin
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr ties]]
      set net [odb::dbNet_create $block eco_tie_net_$ties]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  error "patch: unknown reference $reference"
}

# New registers become scan flops, as in the floorplan stage, and join a
# chain once they are placed. A new register takes its scan enable from the
# buffered net of the register whose clock leaf it shares. On the scan_en
# port's own net, in release 1.2's first sign-off run (signoff-8), the port
# drew the new registers 60 to 130 um from their leaf buffers towards the
# die's edge, and their clock pins' slew at TT reached 81 ps against 60.
set added_logic {}
set added_registers {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set master_name $twin
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend added_logic $inst
  if {$twin ne ""} {
    lappend added_registers $inst
    set peer ""
    foreach connection [lindex $entry 2] {
      lassign $connection pin reference
      if {$pin eq "CLK" && [lindex $reference 0] eq "clock"} {
        set peer [find_instance [lindex $reference 1]]
      }
    }
    if {$peer eq "" || $peer eq "NULL" || [$peer findITerm SE] eq "NULL" || [[$peer findITerm SE] getNet] eq "NULL"} {
      error "patch: new register $name has no scan flop to share its clock leaf and scan enable with"
    }
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  }
}
# Outputs first, so that a reference to a new register's output finds the
# net of its own entry.
foreach direction {output input} {
  foreach entry $eco_cells {
    lassign $entry name master_name connections
    set inst [find_instance $name]
    foreach connection $connections {
      lassign $connection pin reference
      set iterm [$inst findITerm $pin]
      if {[$iterm isOutputSignal] == ($direction eq "output")} {
        $iterm connect [patch_net $reference]
      }
    }
  }
}

# Each moved pin leaves its old net and takes the new logic.
set released_nets {}
foreach entry $eco_endpoints {
  lassign $entry kind target pin reference
  if {$kind eq "port"} {
    set bterm [$block findBTerm $target]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "patch: output $target has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [find_instance $target]
    if {$inst eq "NULL"} {
      error "patch: no instance $target in the layout"
    }
    set iterm [$inst findITerm $pin]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
  }
}

# Gates whose outputs nothing reads any more go, back to the registers.
set removed_logic 0
set pending $released_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set read 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set read 1
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$read} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        lappend pending [$input getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_logic
  }
  if {[llength [$net getITerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $added_logic] cells of new logic, $removed_logic cells of old logic removed, $ties ties"

# FIRST PLACES
# The new cells are placed as a spring system between the released cells that
# they connect: each moves to the mean place of its neighbours, new ones
# included, until the places settle. Legalization then finds each a site.
# A new cell is drawn to the driver of each net that it reads and to the
# readers of the nets that it drives, not to every reader of a wide net.
set neighbours [dict create]
set places [dict create]
foreach inst $added_logic {
  set fixed {}
  set free {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$iterm isInputSignal] == [$other isInputSignal]} continue
      if {$neighbour in $added_logic} {
        lappend free [$neighbour getName]
      } elseif {[$neighbour isPlaced]} {
        lappend fixed [$neighbour getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [$box xMin] [$box yMin]]
    }
  }
  dict set neighbours [$inst getName] [list $fixed $free]
}
set core [$block getCoreArea]
foreach inst $added_logic {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 200} {incr round} {
  foreach inst $added_logic {
    lassign [dict get $neighbours [$inst getName]] fixed free
    set x 0.0
    set y 0.0
    foreach place $fixed {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    foreach name $free {
      lassign [dict get $places $name] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
    }
    set count [expr {[llength $fixed] + [llength $free]}]
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added_logic {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match eco_tie_* [$inst getName]] && ![$inst isPlaced]} {
    set driven [$block findNet [string map {eco_tie_ eco_tie_net_} [$inst getName]]]
    foreach iterm [$driven getITerms] {
      if {[$iterm getInst] ne $inst} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
        break
      }
    }
    $inst setPlacementStatus PLACED
  }
}
global_connect

# The new logic lands where the released cells leave room. One site of
# padding on each side keeps it from filling a region so far that its wires
# cannot be routed.
set_placement_padding -instances [get_cells {eco_cell_* eco_not_* eco_tie_*}] -left 1 -right 1

# LEGALIZATION
# Released cells stay where they are, but those named in free.
proc legalize_new_cells {{reference ""} {free {}}} {
  global block before
  if {$reference eq ""} {
    set reference $before
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $free $name]} continue
    if {[dict get $reference $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# ROOM
# A new cell that legalization put more than 3 um from its place between its
# drivers and readers goes back to that place, and the released cells within
# 2 um of it may move aside in a second legalization.
set micron [$block getDbUnitsPerMicron]
set span [expr {2 * $micron}]
set buckets [dict create]
foreach other [$block getInsts] {
  if {![dict exists $before [$other getName]] || [$other getPlacementStatus] ne "PLACED"} continue
  if {[[$other getMaster] isSequential] || [[$other getMaster] getType] ne "CORE"} continue
  lassign [$other getLocation] other_x other_y
  dict lappend buckets "[expr {$other_x / $span}] [expr {$other_y / $span}]" $other
}
set free [dict create]
set crowded 0
foreach inst $added_logic {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  if {abs($placed_x - $x) + abs($placed_y - $y) <= 3 * $micron} continue
  incr crowded
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  set column [expr {round($x) / $span}]
  set row [expr {round($y) / $span}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $buckets $key]} continue
      foreach other [dict get $buckets $key] {
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= $span && abs($other_y - $y) <= $span} {
          dict set free [$other getName] 1
        }
      }
    }
  }
}
if {$crowded > 0} {
  legalize_new_cells "" $free
}
puts "room: $crowded new cells more than 3 um from their place, [dict size $free] released cells around them freed"

# SCAN
# Each new register goes into the shortest chain, behind the nearest flop
# on the same clock, so the chains stay within one flop of each other.
# The next pin of a chain, behind any buffers, inverters and delay cells on
# the way.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
# The clock port behind a flop, through tree buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$gate findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return [$net getName]
}
set chain_of [dict create]
set chain_length [dict create]
set chain_lockups [dict create]
set chain_tails [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set lockups 0
  while {[set next [chain_next $net]] ne ""} {
    set inst [$next getInst]
    dict set chain_of [$inst getName] $chain
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr length
    } else {
      incr lockups
    }
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
  dict set chain_length $chain $length
  dict set chain_lockups $chain $lockups
  dict set chain_tails [$inst getName] $chain
}
puts "scan: [dict size $chain_length] chains of [tcl::mathfunc::min {*}[dict values $chain_length]] to [tcl::mathfunc::max {*}[dict values $chain_length]] flops"
foreach register $added_registers {
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set source [clock_root $register]
  lassign [$register getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || [dict exists $chain_tails $name] || $inst in $added_registers} continue
    if {[dict get $chain_length [dict get $chain_of $name]] != $shortest} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root $inst] ne $source} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no chain flop on the clock of [$register getName]"
  }
  set next [chain_next [[$best findITerm QN] getNet]]
  if {$next eq ""} {
    error "scan: [$best getName] has no chain successor"
  }
  set link [$next getNet]
  $next disconnect
  $next connect [[$register findITerm QN] getNet]
  [$register findITerm SI] connect $link
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of [$register getName] $chain
  dict incr chain_length $chain
  puts "scan: [$register getName] follows [$best getName] in chain $chain"
}
set report [open $layout_dir/scan_chains.rpt w]
foreach chain [lsort -integer [dict keys $chain_length]] {
  puts $report [format "chain %2d scan_in\[%d\] scan_out\[%d\] flops %d lockup %d" $chain $chain $chain \
    [dict get $chain_length $chain] [dict get $chain_lockups $chain]]
}
close $report

# REPAIR
# The released nets keep their extracted parasitics, and only the nets that
# the patch made or changed are estimated, so the repair sees what the new
# logic breaks. Estimating every net from the placement showed the released
# layout at -192 ps, and the repair put 1,011 buffers on released paths that
# meet timing on their wires (run eco-14). scan_en is released for the design
# limits as in the other stages. The released cells are held, so the repairs
# size and buffer the new logic and its nets only.
set held [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    dict set held [$inst getName] 1
  }
}
report_slack_by_corner "with the new logic placed"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout} -digits 1
unset_case_analysis $scan_enable_port
repair_design
set_case_analysis 0 $scan_enable_port
# The new logic aims 50 ps above zero, because detailed routing and
# extraction took up to 47 ps from the new paths in the first ECO runs.
set eco_setup_aim 50
repair_timing -setup -setup_margin $eco_setup_aim

# Released cells on paths that still miss the aim are freed and the repair
# runs again, so it may size them too.
set freed 0
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_aim -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst isDoNotTouch] && [dict exists $held [$inst getName]]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
}
puts "repair: $freed released cells on paths under the aim freed"
if {$freed > 0} {
  repair_timing -setup -setup_margin $eco_setup_aim
}
set eco_hold_cell HB1xp67_ASAP7_75t_R
repair_timing -hold -hold_margin $eco_hold_margin
foreach name [dict keys $held] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
legalize_new_cells
report_slack_by_corner "after repair"

# INCREMENTAL ROUTE
# Cells that differ from a snapshot: new, resized or moved.
proc snapshot {} {
  global block fill
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $cells
}

proc changed_since {reference} {
  global block fill
  set changed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill} continue
    set name [$inst getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [list $master {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Every net on a changed cell loses its detailed wires, so the router takes
# it up again from the new guides.
proc route_changes {insts label} {
  global layout_dir
  set touched [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route again $label: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $layout_dir/8_function_congestion.rpt
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $layout_dir/8_function_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
  return [dict keys $touched]
}

# Extraction as in the finish stage, and the timing on its wires. Returns
# the worst setup slack at SS.
proc extract_and_time {label} {
  global layout_dir scan_enable_port
  write_def $layout_dir/final.def
  set ::env(EXTRACT_DEF) $layout_dir/final.def
  set ::env(EXTRACT_SPEF) $layout_dir/8_function.spef
  exec openroad -no_splash -no_init -threads 1 -exit [file join $::script_dir extract.tcl] \
    >& $layout_dir/8_function_extract.log
  read_spef $layout_dir/8_function.spef
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  report_slack_by_corner $label
  return [worst_slack_at ss max]
}

set rerouted [route_changes [changed_since $before] "after placement"]

# REPAIR ON EXTRACTED WIRES
# Paths that still miss setup on the extracted wires are repaired on those
# wires, with the released cells of every path under +40 ps freed and all
# others held, and only what changed is routed again. The repair aims at
# +30 ps, since it stops where a step costs more than it gains.
set skewed 0
for {set round 1} {$round <= 5} {incr round} {
  set worst [extract_and_time "extracted, round $round"]
  if {$worst >= 0} break
  set round_start [snapshot]
  global_route -start_incremental
  set round_held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend round_held [$inst getName]
    }
  }
  set freed 0
  foreach path [find_timing_paths -path_delay max -slack_max 40 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
      }
    }
  }
  puts "round $round: $freed cells on paths under +40 ps freed"

  # A register that still misses setup, and has 25 ps of hold or more,
  # takes a buffer between its clock leaf and its clock pin, which clocks it
  # about 20 ps later at SS. The aligners' target registers are clocked 40
  # to 50 ps before the resize coordinator's registers that launch into
  # them. Hold repair follows.
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    set clock_pin ""
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
        set clock_pin [get_full_name $cell_pin]
      }
    }
    if {$clock_pin eq ""} continue
    set hold [lindex [lsort -real [lmap hold_path [find_timing_paths -path_delay min -to $pin -group_path_count 1] \
      {get_property $hold_path slack}]] 0]
    if {$hold eq "" || $hold < 25} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $clock_pin] \
      -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
    puts "round $round: [get_full_name $cell] clocked later (hold [format %.1f $hold] ps)"
    incr skewed
  }
  repair_timing -setup -setup_margin 30
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach name $round_held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  legalize_new_cells $round_start
  lappend rerouted {*}[route_changes [changed_since $round_start] "in round $round"]
}

# CHANGES
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill} continue
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[list $x $y] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set removed {}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set rerouted [lsort -unique $rerouted]
puts [format "functional eco: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
set changes [open $layout_dir/8_function_changes.rpt w]
foreach {kind insts} [list added $added resized $resized moved $moved] {
  foreach inst $insts {
    puts $changes "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $removed {
  puts $changes "removed $name"
}
close $changes
set nets_report [open $layout_dir/8_function_nets.rpt w]
puts $nets_report [join $rerouted \n]
close $nets_report
check_antennas -report_file $layout_dir/8_function_antenna.rpt

# FILL
filler_placement $fill
global_connect
check_placement -verbose
check_supplies
check_macros
detailed_route -check_only -output_drc $layout_dir/8_function_check_drc.rpt

# SAVE
write_db $layout_dir/8_function.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat [list $kit_tap_cell] $fill] $layout_dir/8_function.v

# EXTRACTION
extract_and_time "extracted"
clock_report $layout_dir/8_function_clock.rpt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
unset_case_analysis $scan_enable_port
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/8_function_limits.rpt
set_case_analysis 0 $scan_enable_port
report_design_area
