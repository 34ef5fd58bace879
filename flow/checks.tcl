# Flow checks

# Read the functional SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {} {
  set sdc $::env(FUNC_SDC)
  tee -variable log [list read_sdc $sdc]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
  if {$warnings > 0} {
    error "$sdc: $warnings warning(s) while reading, see the log"
  }
  puts "FLOW constraints read from $sdc"
}

# Stop on an illegal macro: outside the core, off the grids or overlapping another
proc check_floorplan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [ord::microns_to_dbu 0.005]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu 3.78]
  set macros {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
      lappend errors "$name is off the placement grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name1 ax1 ay1 ax2 ay2
      lassign $second name2 bx1 by1 bx2 by2
      if {$name1 < $name2 && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
        lappend errors "$name1 overlaps $name2"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "FLOW macros legal: [llength $macros]"
}

# Stop on an endpoint that no constraint reaches
# Scan inputs of flops whose chains are not stitched yet have no net, so they are counted apart.
proc check_constrained {} {
  set report $::env(STAGE_DIR)/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set setup [read $file]
  close $file
  set unstitched 0
  set problems {}
  foreach line [split $setup \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    set iterm [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      incr unstitched
    } else {
      lappend problems $line
    }
  }
  puts "FLOW scan inputs not stitched yet: $unstitched"
  if {[llength $problems]} {
    error "constraints incomplete, [llength $problems] finding(s):\n[join [lrange $problems 0 49] \n]"
  }
  puts "FLOW every endpoint constrained"
}

# Stop on a supply pin without a net, or a grid with an unconnected shape or instance
proc check_supplies {{stage placed}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pin(s) without a net, first: [lrange $open 0 9]"
  }
  # Before placement only the macros are placed, so only they are checked
  set placed [expr {$stage eq "-floorplanning" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$placed
  }
  puts "FLOW supplies connected"
}

# Nets left open by the incremental route
# The incremental detailed route also rips up and routes again neighbouring nets, the clock trunks with their
# non-default rule among them (see destroy_rule_wires). As a guard, the layout is extracted in a session of its
# own, scripts/spef_opens.py lists the nets whose resistor network leaves their pins apart, and their wires are
# destroyed and routed again, with every net with a rule, until none is open or four rounds have run.
proc open_nets {round} {
  set db $::env(STAGE_DIR)/open_check.odb
  set spef $::env(STAGE_DIR)/open_check_$round.spef
  set list $::env(STAGE_DIR)/open_nets_$round.txt
  write_db $db
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl > $::env(STAGE_DIR)/extract_open_$round.log 2>@1
  puts [exec python3 [file dirname $::env(FLOW_DIR)]/scripts/spef_opens.py $spef $list]
  set names {}
  set file [open $list]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lappend names [lindex [split $line " "] 0]
    }
  }
  close $file
  file delete $db $spef
  return $names
}
