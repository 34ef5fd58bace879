# FDB timing and antenna repair on the routed layout
#
# The last setup and hold misses are repaired on the routed database with extracted parasitics: fill is
# removed, repair adds and resizes cells, the legalizer moves only what it must, and the router routes again
# only the nets whose pins were added, changed or moved.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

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
# Nets that the repair adds or changes are estimated from placement, the rest keep their extracted parasitics.
# Without an estimate the repair took new nets as bare pins (EST-0027), and fanout buffers that it added in
# build f5 drove up to 1.86 ns slews once routed (fanout17172, wire17164).
estimate_parasitics -placement
read_corner_spef $reports/before.spef
summary $reports/summary_before.rpt

# Repair
# Fill is taken out so that new cells find room; the router's global state is kept for incremental routing.
remove_fillers
global_route -start_incremental
set before [snapshot]
# Slew and capacitance first: routed wires between the middle band and the channels run longer than
# placement estimated, around the ways, and some weak drivers now see 0.24 pF and 3.6 ns slews. The margin
# takes slews to 1.0 ns, below the 1.2 ns limit, so that a later round at revision B's 0.8 ns has few pins left.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# With the routed parasitics the repair can size gates and swap pins but cannot rebuffer (RSZ-0075), and
# removing buffers here breaks the incremental global route (GRT-0703).
repair_timing -setup -setup_margin 0.0 -max_buffer_percent 3
# Hold at both corners, shift paths included
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 3
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and changed cells only
# Unchanged cells are locked, so that the legalizer moves no clock buffer or register whose nets would have
# to be routed again: moving them left 111 clock nets open. The capture registers were released above, so a
# resized one can move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Route again the nets of every added, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    incr changed
  }
}
puts "FLOW repair on the routed layout: $changed cells added, resized or moved, $removed removed, [dict size $touched] nets routed again"
puts "FLOW nets with a non-default rule routed again: [destroy_rule_wires]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the routed wires
# Each round puts diodes where check_antennas finds a violation and routes their nets again.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  repair_antennas -iterations 5 -ratio_margin 20
  global_route -start_incremental
  destroy_rule_wires
  global_route -end_incremental -congestion_report_file $reports/congestion_antenna_$round.rpt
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
  global_route -end_incremental -congestion_report_file $reports/congestion_open_$round.rpt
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
