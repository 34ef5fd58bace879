# FDB clock trees and repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_db $::env(BUILD)/scan/$::env(DESIGN)_scan.odb
read_constraints
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# Estimate clock wires on Metal4
# The trunk nets route on Metal4 and Metal5, with about a quarter of the resistance that the platform's
# clock wire estimate assumes. With that estimate the tree builder put a buffer every 150 um and the tree
# reached 4.1 ns at the slow corner.
foreach corner [dict keys $corner_cap_scale] {
  set_wire_rc -clock -corner $corner -layer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]
}
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# Take the SRAM clock pins off the clock nets
# The tree builder gives macros a tree of their own, which clocks them ahead of their capture registers.
# Each SRAM clock pin is joined after the tree to the leaf net of its own capture registers instead.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $inst $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "FLOW SRAM clock pins taken off the tree: [llength $macro_clocks]"

# Build the trees
# Leaves follow the fanout limit of 8. The tree builder's H-tree over the clusters is the trunk, and its
# root wire from the clk_core pin at the southwest corner is buffered every CTS_BUFFER_DISTANCE.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none
set_propagated_clock [all_clocks]

# Split clock nets over the fanout limit
# The tree builder drives the registers behind a small clock gate from one buffer, up to 32 of them, past
# the kit's fanout limit of 8. Such a net's loads are split by location into groups of at most 8, each
# behind a copy of the net's driver.
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock net [$net getName] has $count loads, more than one level of splitting serves"
    }
    set size [expr {($count + $groups - 1) / $groups}]
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [string map {[ _ ] _ . _ \\ {}} [$net getName]]_split_$group
      set buffer [odb::dbInst_create $block $master clkbuf_$name]
      set new_net [odb::dbNet_create $block clknet_$name]
      $new_net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $new_net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    incr split
  }
  return $split
}
puts "FLOW clock nets split to the fanout limit: [split_clock_nets $::env(CTS_CLUSTER_SIZE)]"

# Hang each SRAM clock pin on its capture registers' leaf net
# Of the leaf nets that clock the registers at its outputs, the one whose driver lies nearest the pin is taken,
# provided it stays within the fanout limit. When every such net is full, the nearest leaf buffer is copied
# onto the same parent net, and the copy drives the SRAM pin alone.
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
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set hung 0
set copied 0
foreach entry $macro_clocks {
  lassign $entry macro pin old_net
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set nearest NULL
  set best_distance 0
  set nearest_distance 0
  foreach net [capture_leaf_nets $macro] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL" && $nearest eq "NULL"} {
    error "[$macro getName] has no capture register on a clock tree leaf"
  }
  if {$best eq "NULL"} {
    set leaf_buffer [[net_driver $nearest] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name [string map {[ _ ] _ . _} [$macro getName]]_${pin}
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$name]
    set best [odb::dbNet_create $block clknet_sram_$name]
    $best setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $best
    lassign [$leaf_buffer getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set best_distance $nearest_distance
    incr copied
  }
  $iterm connect $best
  puts "FLOW [$macro getName]/$pin on [$best getName], driver [format %.0f [ord::dbu_to_microns $best_distance]] um away"
  incr hung
}
puts "FLOW SRAM clock pins on capture leaf nets: $hung, [expr {$hung - $copied}] shared and $copied on a copied leaf buffer"

# Give far registers a leaf buffer of their own
# The tree builder can hang a register on a net whose driver stands far off, even on a branch net above the
# leaves: u_table_a.adr_data[11] sat 555 um from its driver in build f5 and had the worst clock pin slew, 156 ps
# at the typical corner against the 150 ps limit. Register clock pins farther than CLOCK_SINK_REACH from their
# driver are grouped by location, up to the cluster size within one cluster diameter, and each group gets a leaf
# buffer at its centre.
# Every register on a branch net is moved too, however near. A branch net with a register is not a trunk net, so
# it gets neither the wide rule nor Metal4 and Metal5, and from the middle band to a channel it must then go round
# a row of ways on the lower layers. Four such nets routed globally 1.4 to 2.0 mm long in a build of commit
# cfcf9e0, and one of them clocked u_table_b.u_way[4] 1.1 ns late.
proc clock_branch {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}
proc buffer_far_sinks {reach diameter size master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set reach [ord::microns_to_dbu $reach]
  set diameter [ord::microns_to_dbu $diameter]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set branch [clock_branch $net]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SCD] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$branch || abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
    set groups {}
    foreach sink [lsort -integer -index 0 $far] {
      lassign $sink x y iterm
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        lassign [lindex $group 0] first_x first_y
        if {[llength $group] < $size && abs($x - $first_x) + abs($y - $first_y) <= $diameter} {
          lset groups $index [concat $group [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $sink]
      }
    }
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master clkbuf_far_$added]
      set leaf [odb::dbNet_create $block clknet_far_$added]
      $leaf setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $leaf
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}
puts "FLOW leaf buffers for far registers: [buffer_far_sinks $::env(CLOCK_SINK_REACH) $::env(CTS_CLUSTER_DIAMETER) \
  $::env(CTS_CLUSTER_SIZE) [lindex $::env(CTS_BUFFERS) 0]]"

# Give the trunk its wide, spaced rule
# Every clock net that drives no register is a trunk net. It gets double width and double spacing and, by
# the clock layer range, routes on Metal4 and Metal5.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [ord::dbu_to_microns [expr {2 * [$layer getWidth]}]]
  lappend spacings $layer_name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getInst] findITerm SCD] ne "NULL" || [[[$iterm getInst] getMaster] isBlock])} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [net_driver $net] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
puts "FLOW trunk nets with the wide rule: [llength $trunk_nets]"
set mixed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL" && [net_driver $net] ne "NULL" && [clock_branch $net]} {
    incr mixed
  }
}
puts "FLOW branch nets without the wide rule: $mixed"

# Legalize the tree's buffers
global_connect
detailed_placement
check_placement -verbose

# Time against the tree
# The port budgets count from the registers' mean clock arrival once the tree is built, so the SDC is
# read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup > $reports/skew_before_repair.rpt
report_clock_latency > $reports/latency_before_repair.rpt
tee -file $reports/summary_before_repair.rpt {report_wns -max}
tee -append -file $reports/summary_before_repair.rpt {report_tns -max}
tee -append -file $reports/summary_before_repair.rpt {report_wns -min}
tee -append -file $reports/summary_before_repair.rpt {report_tns -min}

# Repair setup
# The rebuffer chains that placement's last repair left are removed first (see place.tcl).
puts "FLOW rebuffer chain cells removed: [remove_rebuffer_chains]"
estimate_parasitics -placement
repair_timing -setup -max_passes $::env(SETUP_REPAIR_PASSES) -setup_margin 0.0 -max_utilization 70 \
  -max_buffer_percent 5
# The repair strings new delay lines (see setup.tcl): they are removed, and a last repair sizes gates and swaps
# pins only, so that it cannot build more.
puts "FLOW rebuffer delay line cells removed after the repair: [remove_delay_lines]"
estimate_parasitics -placement
repair_timing -setup -max_passes $::env(SETUP_REPAIR_PASSES) -setup_margin 0.0 -max_utilization 70 -skip_buffering
puts "FLOW setup after the repair: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

# Delay each SRAM input bus at its root
# The SRAM hold time is about 1 ns at the slow corner. Each bus bit leaves a channel-mouth register and
# reaches its SRAM pins through the repeaters that placement added, so the delay cell goes right after the
# register, ahead of the repeaters, where one cell serves every pin of the bit. Hold repair alone would put
# cells at each pin. Each round adds one cell to every bus bit still short.
proc bus_root {iterm} {
  set net [$iterm getNet]
  set via $iterm
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [list $net $via]
    }
    set via [[$driver getInst] findITerm A]
    set net [$via getNet]
  }
}
set delay_cell $::env(HOLD_DELAY_CELL)
set delayed 0
for {set round 1} {$round <= $::env(HOLD_DELAY_ROUNDS)} {incr round} {
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      lassign [bus_root $iterm] root via
      set driver [net_driver $root]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      set name [$root getName]
      if {![dict exists $roots $name]} {
        dict set roots $name [dict create worst 1e9 vias {} driver $driver]
      }
      if {$slack ne "" && $slack < [dict get $roots $name worst]} {
        dict set roots $name worst $slack
      }
      set via_name [[$via getInst] getName]/[[$via getMTerm] getName]
      if {$via_name ni [dict get $roots $name vias]} {
        dict with roots $name {
          lappend vias $via_name
        }
      }
    }
  }
  set short [dict filter $roots script {name root} {expr {[dict get $root worst] < $::env(HOLD_DELAY_TARGET)}}]
  puts "FLOW SRAM input round $round: [dict size $short] of [dict size $roots] bus bits short of hold"
  if {![dict size $short]} {
    break
  }
  dict for {name root} $short {
    lassign [[dict get $root driver] getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -net $name -load_pins [get_pins [dict get $root vias]] \
      -buffer_name bus_hold_$delayed -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr delayed
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "FLOW SRAM input delay cells: $delayed"

# Repair hold at both corners
# Shift paths are repaired too: scan_en is released for the repair and held again afterwards.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# Repair slew and capacitance after the delay cells and hold buffers
# The test inputs are released again, since repair_design leaves nets under case analysis alone.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $reports/$::env(DESIGN)_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew -setup > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
source $::env(FLOW_DIR)/report.tcl
