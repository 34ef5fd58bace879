# FDB late clock pins on the routed layout
#
# The clock tree stage hangs each SRAM clock pin on a leaf net of its read registers, chosen by placement. Once
# routed, a trunk from the middle band to a channel can run round a row of ways, and the SRAM on its leaf is
# then clocked well after its read registers. Its read path, 6.8 ns of the macro's 8 ns cycle at the slow corner,
# misses setup by the difference. Here each such pin moves to the read registers' leaf net that the extracted
# layout clocks first, a leaf buffer behind such a trunk moves to a nearby trunk, and only the nets whose pins
# changed are routed again, with the nets of the non-default rule.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_db $::env(BUILD)/fix/$::env(DESIGN)_fix.odb
set ::clock_tree_built 1
read_constraints
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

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
proc summary {file} {
  tee -file $file {report_wns -max}
  tee -append -file $file {report_tns -max}
  tee -append -file $file {report_wns -min}
  tee -append -file $file {report_tns -min}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival at a pin, latest rising edge at the slow corner, in ns
proc clock_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Leaf nets of the registers that an SRAM's outputs feed
proc capture_leaf_nets {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set clock_net [[[$load getInst] findITerm CLK] getNet]
        if {$clock_net ne "NULL" && $clock_net ni $nets} {
          lappend nets $clock_net
        }
      }
    }
  }
  return $nets
}

extract_apart before
summary $reports/summary_before.rpt

# Choose the new leaf net of each late SRAM clock pin
# A pin moves when it is clocked more than SRAM_CLOCK_LATE ns after the earliest leaf of its read registers, and
# then to the earliest such leaf with room under the fanout limit.
set moves {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set arrival [clock_arrival $iterm]
    set best NULL
    set best_arrival 0
    foreach leaf [capture_leaf_nets $macro] {
      set driver [net_driver $leaf]
      if {$leaf eq $net || $driver eq "NULL" || [llength [$leaf getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      set leaf_arrival [clock_arrival $driver]
      if {$best eq "NULL" || $leaf_arrival < $best_arrival} {
        set best $leaf
        set best_arrival $leaf_arrival
      }
    }
    set line "FLOW [pin_name $iterm] on [$net getName] at [format %.3f $arrival] ns"
    if {$best ne "NULL" && $arrival - $best_arrival > $::env(SRAM_CLOCK_LATE)} {
      lappend moves [list $iterm $net $best]
      append line ", moves to [$best getName] at [format %.3f $best_arrival] ns"
    }
    puts $line
  }
}
puts "FLOW SRAM clock pins to move: [llength $moves]"

# Choose the new trunk net of each late leaf buffer
# Routing can also lead a trunk net round a row of ways, and every register below its leaf buffers is then
# clocked late by as much, which breaks the skew limit. A leaf buffer whose input is clocked more than
# SRAM_CLOCK_LATE ns after the median leaf buffer moves to the nearest trunk net whose leaf buffers are all
# clocked that much earlier and that has room under the fanout limit.
set trunk_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set input [$inst findITerm A]
    dict lappend trunk_loads [[$input getNet] getName] $input
  }
}
set arrivals {}
set fanout [dict create]
set only_leaves [dict create]
dict for {name inputs} $trunk_loads {
  foreach input $inputs {
    lappend arrivals [clock_arrival $input]
  }
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set fanout $name $loads
  dict set only_leaves $name [expr {$loads == [llength $inputs]}]
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
puts "FLOW leaf buffers: [llength $arrivals], median clock arrival at their inputs [format %.3f $median] ns"

set leaf_moves 0
dict for {name inputs} $trunk_loads {
  foreach input $inputs {
    set arrival [clock_arrival $input]
    if {$arrival - $median <= $::env(SRAM_CLOCK_LATE)} {
      continue
    }
    lassign [[$input getInst] getLocation] x y
    set best ""
    set best_distance 0
    dict for {other other_inputs} $trunk_loads {
      if {$other eq $name || [dict get $fanout $other] >= $::env(CTS_CLUSTER_SIZE) \
          || ![dict get $only_leaves $other]} {
        continue
      }
      set early 1
      set distance -1
      foreach load $other_inputs {
        if {[clock_arrival $load] > $arrival - $::env(SRAM_CLOCK_LATE)} {
          set early 0
        }
        lassign [[$load getInst] getLocation] load_x load_y
        set to_load [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < 0 || $to_load < $distance} {
          set distance $to_load
        }
      }
      if {$early && ($best eq "" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    set line "FLOW [pin_name $input] on $name at [format %.3f $arrival] ns"
    if {$best ne ""} {
      lappend moves [list $input [$block findNet $name] [$block findNet $best]]
      dict incr fanout $best
      dict incr fanout $name -1
      incr leaf_moves
      append line ", moves to $best, [format %.0f [expr {$best_distance / 1000.0}]] um off"
    }
    puts $line
  }
}
puts "FLOW leaf buffers to move: $leaf_moves"

# Move the pins and route their nets again
# Fill is taken out, so that antenna diodes find room, and placed again at the end.
if {[llength $moves] > 0} {
  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  foreach move $moves {
    lassign $move iterm old_net new_net
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$old_net getName] $old_net
    dict set touched [$new_net getName] $new_net
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Remove each trunk buffer left without loads, and route its input net again
  set removed 0
  dict for {net_name net} $touched {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set buffer [[net_driver $net] getInst]
    set parent [[$buffer findITerm A] getNet]
    if {[$parent getWire] ne "NULL"} {
      odb::dbWire_destroy [$parent getWire]
    }
    puts "FLOW [$buffer getName] removed, its input net [$parent getName] routed again"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  puts "FLOW trunk buffers removed: $removed"
  puts "FLOW nets routed again: [dict size $touched], and with a non-default rule: [destroy_rule_wires]"
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

  # Antennas on the new wires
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
  if {[llength $open] > 0} {
    error "nets left open: $open"
  }
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "FLOW detailed route markers after the move: $markers"
  filler_placement $::env(FILL_CELLS)
}

global_connect
check_placement -verbose
write_db $reports/$::env(DESIGN)_clocks.odb

# Timing after the move
extract_apart after
summary $reports/summary.rpt
foreach move $moves {
  set iterm [lindex $move 0]
  puts "FLOW [pin_name $iterm] now at [format %.3f [clock_arrival $iterm]] ns"
}
check_antennas -report_file $reports/antenna.rpt
