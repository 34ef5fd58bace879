# FDB timing and antenna repair on the routed layout
#
# The last setup and hold misses are repaired on the routed database with extracted parasitics: fill is
# removed, repair adds and resizes cells, the legalizer moves only what it must, and the router routes again
# only the nets whose pins were added, changed or moved.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/slew_drivers.tcl

read_kit
read_db $::env(BUILD)/route/$::env(DESIGN)_route.odb
set ::clock_tree_built 1
read_constraints
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
puts "FLOW fixed standard cells released: [release_fixed_cells]"
set reports $::env(STAGE_DIR)

# Extract the routed layout
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
}
proc summary {file} {
  tee -file $file {report_wns -max}
  tee -append -file $file {report_tns -max}
  tee -append -file $file {report_wns -min}
  tee -append -file $file {report_tns -min}
}

# The routed layout is extracted in a session of its own (see extract.tcl)
set ::env(EXTRACT_DB) $::env(BUILD)/route/$::env(DESIGN)_route.odb
set ::env(EXTRACT_SPEF) $reports/before.spef
exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $reports/extract_before.log 2>@1
read_corner_spef $reports/before.spef
summary $reports/summary_before.rpt

# One round of repair on the routed layout
# The repairs run inside an incremental global route. Unchanged cells are locked around the legalizer, so that
# it moves no clock buffer or register whose nets would have to be routed again: moving them left 111 clock
# nets open. The nets of every added, resized or moved cell are then routed again, with every net with a rule.
proc routed_round {name repairs} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set before [snapshot]
  uplevel #0 $repairs

  # Legalize the new and changed cells only
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Destroy the wires of the touched nets
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [cell_state $inst]} {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set removed 0
  foreach inst_name [dict keys $before] {
    if {[$block findInst $inst_name] eq "NULL"} {
      incr removed
    }
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "FLOW $name round on the routed layout: $changed cells added, resized or moved, $removed removed,\
    [dict size $touched] nets routed again"
  puts "FLOW nets with a non-default rule routed again: [destroy_rule_wires]"

  # Route the changes
  # No congestion report is asked of an incremental global route, as it keeps the report's file name as a string
  # that it has freed (files with unreadable names in the checkout's root in run signoff-a2).
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Extract the layout in a session of its own and read it at each corner
proc extract_apart {name} {
  set db $::env(STAGE_DIR)/$name.odb
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $::env(STAGE_DIR)/$name.spef
  write_db $db
  exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $::env(STAGE_DIR)/extract_$name.log 2>@1
  file delete $db
  read_corner_spef $::env(STAGE_DIR)/$name.spef
}

# Repair slew, setup and hold
# Fill is taken out so that new cells find room. Routed wires between the middle band and the channels run longer
# than placement estimated, around the ways, and some weak drivers see 0.24 pF and 3.6 ns slews. The slew margin
# takes slews to 1.0 ns, below the 1.2 ns limit, so that a later round at revision B's 0.8 ns has few pins left.
# With the routed parasitics the repair can size gates and swap pins but cannot rebuffer on a path (RSZ-0075),
# and removing buffers here breaks the incremental global route (GRT-0703).
remove_fillers
routed_round repair {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin 10
  buffer_slew_drivers fix_repair
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  repair_timing -setup -setup_margin 0.0 -max_buffer_percent 3
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 3
  set_case_analysis 0 [get_ports scan_en]
}

# Repair slew again on the extracted repair
# Nets that the repair adds have no parasitics until they are extracted (EST-0027), so the buffers it adds are
# sized for bare pins. In build f5 some then drove up to 1.86 ns once routed (fanout17172, wire17164), and in run
# signoff-a1 one slew round left 18 pins over the limit. Rounds go on while misses remain, up to three.
set slew_round 0
while {$slew_round < 3} {
  extract_apart repaired_$slew_round
  tee -variable slew_log {report_check_types -max_slew -max_capacitance -violators}
  set slew_misses [regexp -all {VIOLATED} $slew_log]
  puts "FLOW slew and capacitance misses after round $slew_round: $slew_misses"
  if {$slew_misses == 0} {
    break
  }
  incr slew_round
  routed_round slew_$slew_round {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin 10
    buffer_slew_drivers fix_slew_$::slew_round
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  }
}

# Size gates on the extracted layout
# Routing the repair's nets again takes back some of its gain: run signoff-a1 read -0.279 ns where the repair had
# ended at +0.004 ns in the flow's view. A last round only sizes gates and adds hold buffers; on that run's
# database it took the flow's view from -0.39 to -0.03 ns (``runs/signoff_a1.rst``).
# The round removes and clones no cell, and its parasitics are placement estimates under the extraction, as in the
# ECO (see eco.tcl). In run signoff-a5 its first move stopped with RSZ-0074 on a net of three pins in two routing
# cells, between two buffers, whose global route reached only one of them.
extract_apart sizing
routed_round sizing {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/sizing_$corner.spef
  }
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning -max_buffer_percent 3
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 3
  set_case_analysis 0 [get_ports scan_en]
}

# Antennas on the routed wires
# Each round puts diodes where check_antennas finds a violation and routes their nets again.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  repair_antennas -iterations 5 -ratio_margin 20
  global_route -start_incremental
  destroy_rule_wires
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "FLOW antenna repair rounds on the routed wires: $round"

# Nets left open by the incremental route
set round 0
set open [open_nets $round]
while {[llength $open] && $round < 4} {
  incr round
  global_route -start_incremental
  foreach name $open {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "open net $name of the extraction is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  destroy_rule_wires
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  set open [open_nets $round]
}
puts "FLOW open nets routed again in $round rounds, open at the end: [llength $open]"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $reports/$::env(DESIGN)_fix.odb

# Timing after the repair
extract $reports/after.spef
summary $reports/summary.rpt
check_antennas -report_file $reports/antenna.rpt
set file [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "FLOW detailed route markers after the repair: $markers"
