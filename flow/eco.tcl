# FDB revision B ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/slew_drivers.tcl

read_kit
read_db $::env(BUILD)/finish/$::env(DESIGN)_final.odb
set ::clock_tree_built 1
read_constraints
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# Incremental global routes
# With 2,511 nets and the 522 trunk-rule nets to route again, the incremental global route of build f5 was
# still maze routing after 30 minutes at the default 50 congestion iterations (GRT-0273 on 22 trunk nets).
# The ECO's global routes stop after fewer iterations and leave the rest of the overflow to detailed routing.
#
# No congestion report is asked of them. The incremental global route takes the report's file name as a string that
# it no longer holds: in the closing run signoff-a2 and in ECO run eco-a9's first two rounds the reports came out
# in the checkout's root under names of unreadable bytes, and eco-a9's round 3 route stopped with ODB-0269, unable
# to open "EXTRACT_SPEF=build/fdb_revb/eco/round_2.spef" (an environment string) as that file.
set ::global_route_args [list -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) -allow_congestion]
set design $::env(DESIGN)
puts "FLOW fixed standard cells released: [release_fixed_cells]"

# Frozen cells
# Macros, registers and every cell on a clock net (tree buffers, clock gates, dummy loads) keep their master,
# place and clock pins. dont_touch on a register would also stop buffering in front of its data pin
# (ODB-1211, then RSZ-3006), so registers and clock gates are kept by barring their masters instead. The
# repairs leave clock nets alone.
set frozen [dict create]
foreach inst [$block getInsts] {
  set keep [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set keep 1
    }
  }
  if {$keep} {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set_dont_use [get_lib_cells {*/sg13g2_df* */sg13g2_sdf* */sg13g2_dlh* */sg13g2_dll* */sg13g2_lgcp* */sg13g2_slgcp*}]
set pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "FLOW frozen: [dict size $frozen] macros, registers and clock cells, [llength $pins] pins"

# Stop on a change to a frozen cell or a pin
proc check_frozen {} {
  global frozen pins block
  set changed {}
  dict for {name state} $frozen {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
      lappend changed "$name resized or moved"
    }
  }
  set now {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend now [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$now ne $pins} {
    lappend changed "pins differ"
  }
  if {[llength $changed]} {
    error "frozen cells or pins changed:\n[join [lrange $changed 0 19] \n]"
  }
  puts "FLOW frozen cells and pins unchanged"
}

# Parasitics as sign-off extracts them
# The extraction session sets the technology LEF's cut resistances, as sign-off does, and sign-off scales
# the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one through the SPEF's C_UNIT.
set cap_scale [dict create slow 1.12 fast 0.88]
proc extract {database prefix} {
  global cap_scale
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $prefix.spef
  exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $prefix.extract.log 2>@1
  dict for {corner scale} $cap_scale {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
    if {[exec grep -m1 {^\*C_UNIT} ${prefix}_$corner.spef] ne "*C_UNIT $scale PF"} {
      error "${prefix}_$corner.spef: capacitance unit not scaled"
    }
  }
}

# Time both modes in sessions of their own, and return the figures
# Each line of the result is MODE CORNER followed by figures (see eco_timing.tcl).
proc time_modes {database prefix} {
  set figures {}
  foreach mode {func shift} {
    set ::env(TIMING_DB) $database
    set ::env(TIMING_SPEF_PREFIX) $prefix
    set ::env(TIMING_SDC) [string map [list _func _$mode] $::env(FUNC_SDC)]
    set ::env(TIMING_MODE) $mode
    set ::env(TIMING_OUT) ${prefix}_$mode.txt
    exec openroad -no_init -exit $::env(FLOW_DIR)/eco_timing.tcl > ${prefix}_$mode.log 2>@1
    set file [open ${prefix}_$mode.txt]
    append figures [read $file]
    close $file
  }
  return $figures
}

# Figures of a timing result by mode, corner and name
proc figure {figures mode corner side name} {
  foreach line [split $figures \n] {
    if {[lrange $line 0 2] eq [list $mode $corner $side] && [set index [lsearch $line $name]] >= 0} {
      return [lindex $line [expr {$index + 1}]]
    }
    if {$side eq "" && [lrange $line 0 2] eq [list $mode $corner $name]} {
      return [lindex $line 3]
    }
  }
  error "no figure $name for $mode $corner $side"
}

# Misses that the ECO repairs: hold at either corner, slew and load in either mode
proc misses {figures} {
  set count 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      incr count [figure $figures $mode $corner min failing]
      incr count [figure $figures $mode $corner "" slew_pins]
      incr count [figure $figures $mode $corner "" load_pins]
    }
  }
  return $count
}

# Setup at the slow corner against revision A's database in both modes
# The ECO must leave the worst slack no worse, and no endpoint failing where revision A had none. On revision A's
# database of run signoff-a1, which missed setup on 2 endpoints, the first round moved the worst slack from -0.388
# to -0.358 ns in the flow's view and the failing endpoints from 4 to 7; a count alone would stop the rounds there.
proc setup_problems {figures start} {
  set problems {}
  foreach mode {func shift} {
    set wns [figure $figures $mode slow max wns]
    set failing [figure $figures $mode slow max failing]
    set start_wns [figure $start $mode slow max wns]
    set start_failing [figure $start $mode slow max failing]
    puts "FLOW setup $mode slow: WNS $wns ns, $failing failing (revision A's database: $start_wns ns, $start_failing)"
    if {$wns < min(0.0, $start_wns) - 0.005 || ($start_failing == 0 && $failing > 0)} {
      lappend problems "setup in mode $mode at the slow corner went from $start_wns ns ($start_failing failing) to $wns ns ($failing failing)"
    }
  }
  return $problems
}

# Pins of every signal net, to find the nets whose pins changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Route again the nets whose pins changed or moved, with every net with a rule
# A load that only moved to a new buffer's net keeps its place, so its other nets keep their wires.
proc route_changes {before before_pins round} {
  global block reports
  set touched [dict create]
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange [cell_state $inst] 0 3]} {
      incr placed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "FLOW round $round: $placed cells added, resized or moved, [dict size $touched] nets routed again"
  puts "FLOW round $round: nets with a non-default rule routed again: [destroy_rule_wires]"
  global_route -end_incremental {*}$::global_route_args
  route_in_detail $round
}

# Route in detail, then route the nets of any marker again
# The ECO of build f5 stopped improving at 29 markers from the 11th iteration of 64 and ran 83 minutes without
# writing them. Detailed routing ends after ECO_ROUTE_ITERATIONS here, and the nets that the markers name are
# destroyed and routed again, with every net with a rule, for up to three rounds.
proc route_in_detail {round} {
  global block reports
  set report $reports/route_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  for {set again 1} {$again <= 3} {incr again} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^violation type:} $text]
    if {$markers == 0} {
      break
    }
    set names [dict create]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach source $sources {
        regsub {^net:} $source {} source
        if {[set net [$block findNet $source]] ne "NULL" && ![$net isSpecial]} {
          dict set names $source $net
        }
      }
    }
    puts "FLOW round $round: $markers detailed route markers on [dict size $names] nets, routed again ($again)"
    if {![dict size $names]} {
      break
    }
    global_route -start_incremental
    dict for {name net} $names {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    destroy_rule_wires
    global_route -end_incremental {*}$::global_route_args
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
}

# Rounds
# Each round extracts and times the database, repairs slew, load and hold with buffers and sizing, legalizes
# only the changed cells, routes their nets, repairs antennas, routes open nets again and fills.
set rounds $::env(ECO_ROUNDS)
set database $::env(BUILD)/finish/${design}_final.odb
set round 0
extract $database $reports/round_0
set start [time_modes $database $reports/round_0]
set figures $start
set problems {}
puts "FLOW revision A's database under revision B's constraints:\n$start"
# The setup guard judges the last round only. A round's new buffers are sized for bare pins until the next
# extraction (EST-0027): in ECO run eco-a3 round 1 left load_slew16501, a buf_1, driving 0.563 pF at a 3.5 ns slew
# on the worst path (-0.492 ns against revision A's -0.388), a slew miss that the next round repairs, and a guard
# after each round stopped the rounds there.
while {[misses $figures] > 0 && $round < $rounds} {
  incr round
  # Repair slew and load in both modes, setup in the functional mode, then hold in both modes
  # Case analysis is lifted so that shift paths are repaired too. The setup repair follows the slew repair, since
  # revision A's database misses setup and the slew buffers land on its slow paths: in ECO run eco-a4, with no
  # setup repair, the worst path (hash_key[47] to u_pending.key_same_q[15]) went through four new buffers of
  # rounds 1 and 2 in a row and setup fell from -0.388 to -0.597 ns in the stage's view. On that database's third
  # round, the setup repair sized 7 gates and swapped pins on 3 in 10 s, to 0.013 ns before routing. Revision B
  # only adds and resizes, so the repair removes no buffer.
  remove_fillers
  global_route -start_incremental
  # Placement estimates first, then the extracted parasitics over them
  # With the extraction alone, the resizer has no estimate for a net that it makes or changes (EST-0027) and sees
  # only its pins' load. In ECO run eco-a7, round 1 so put wire buffers of the smallest size (buf_1) on nets that
  # the router then made 0.58 pF long: 3.6 ns of slew at the slow corner and the round's worst setup path (-0.262
  # ns against -0.057 ns before the round). With placement estimates under the extraction, nets that the repairs
  # leave alone keep their extracted parasitics and new or changed nets get estimates: on round 1's database, the
  # same repair_design then chose buf_8 for those wire buffers.
  #
  # The estimate follows the edits that precede the repairs (fillers removed), since the estimator stops a repair
  # with EST-0104 (inconsistent parasitics state) on a net changed after it.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/round_[expr {$round - 1}]_$corner.spef
  }

  set before [snapshot]
  set before_pins [net_pins]
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  buffer_slew_drivers eco_$round
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  repair_timing -setup -setup_margin 0.0 -max_buffer_percent 3 -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 3
  set_case_analysis 0 [get_ports scan_en]

  # Legalize the new and resized cells only
  # A cell whose pins only moved to new nets keeps its size and place, and is locked too.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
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
  check_frozen
  route_changes $before $before_pins $round

  # Repair antennas on the rerouted wires, with diodes only and one iteration a call
  # In the ECO of run signoff-a2's database, round 2's antenna repair went into a second iteration of its own,
  # which legalized all 49,879 cells, and the global route after it stopped with GRT-0183 (heap underflow) on the
  # clock net clknet_7_56__leaf_clk_core_regs, with jumpers (the first time) and with diodes only (the second).
  # The tool warns that it should run one iteration on detailed routes (GRT-0121); the rounds of this loop, each
  # with its detailed route, take the place of the further iterations.
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 3} {
    incr antenna_round
    repair_antennas -iterations 1 -ratio_margin 20 -diode_only
    global_route -start_incremental
    destroy_rule_wires
    global_route -end_incremental {*}$::global_route_args
    route_in_detail $round
  }
  puts "FLOW round $round: antenna repair rounds: $antenna_round"

  # Route open nets again
  set open_round 0
  set open [open_nets $round.$open_round]
  while {[llength $open] && $open_round < 4} {
    incr open_round
    global_route -start_incremental
    foreach name $open {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    destroy_rule_wires
    global_route -end_incremental {*}$::global_route_args
    route_in_detail $round
    set open [open_nets $round.$open_round]
  }
  if {[llength $open]} {
    error "round $round: [llength $open] nets still open after $open_round rounds: [lrange $open 0 9]"
  }
  puts "FLOW round $round: open nets routed again in $open_round rounds"

  # Fill, supplies, and the round's timing
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set database $reports/round_$round.odb
  write_db $database
  extract $database $reports/round_$round
  set figures [time_modes $database $reports/round_$round]
  puts "FLOW round $round figures:\n$figures"
  set problems [setup_problems $figures $start]
  set file [open $reports/route_drc_$round.rpt]
  puts "FLOW round $round: detailed route markers: [regexp -all -line {^violation type:} [read $file]]"
  close $file
}
if {[misses $figures] > 0} {
  puts "FLOW misses left after $round rounds: [misses $figures]"
}

# Final database, DEF, netlist, constraints and parasitics
check_supplies
check_frozen
check_antennas -report_file $reports/antenna.rpt
set final $reports/${design}_revb_final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS)] $final.v
write_sdc -no_timestamp $final.sdc
file copy -force $reports/round_$round.spef $final.spef
foreach corner {slow fast} {
  file copy -force $reports/round_${round}_$corner.spef ${final}_$corner.spef
}
set file [open $reports/figures.txt w]
puts -nonewline $file $figures
close $file
puts "FLOW ECO written to $final after $round rounds"
# A setup loss is written down and left to sign-off's slack check, which judges revision B's setup, so that the
# database, GDS and sign-off of the ECO are there to show it.
set file [open $reports/setup_guard.txt w]
puts $file [expr {[llength $problems] ? [join $problems \n] : "setup no worse than revision A's in either mode"}]
close $file
foreach problem $problems {
  puts "FLOW setup guard: $problem"
}
