# FDB routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_db $::env(BUILD)/cts/$::env(DESIGN)_cts.odb
set ::clock_tree_built 1
read_constraints
set_rc

set block [ord::get_db_block]
puts "FLOW fixed standard cells released: [release_fixed_cells]"
set reports $::env(STAGE_DIR)

# Layers and capacity
# Signals use Metal1 to Metal5, and the trunk nets of the clock trees Metal4 and Metal5. Less of Metal2 and
# Metal3 is offered to the global router, since the pins crowd them and detailed routing slows most there.
# Stronger reductions (0.65 and 0.5) overflowed, and so did none at all.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Antenna diodes at the SRAMs
# The SRAMs' abstracts carry no antenna areas, so the router's antenna check sees neither the gate behind an
# SRAM input pin nor the driver's diffusion behind an SRAM output. A diode goes beside every SRAM input pin
# and beside every cell input that an SRAM output drives. Clock pins and tied pins get none: the clock
# nets keep their tree's load, and a tie net is a short Metal1 and Metal2 stub beside its pin.
proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master $net $x $y sram_diode_$diodes
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master $net $x $y sram_diode_$diodes
          incr diodes
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "FLOW antenna diodes at the SRAMs: $diodes"

# Route globally
# Detailed routing of an overflowing global route does not finish cleanly, so the flow stops on overflow.
proc route_globally {name} {
  set reports $::env(STAGE_DIR)
  tee -variable log [list global_route -guide_file $reports/route.guide \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $reports/congestion_$name.rpt \
    -allow_congestion -verbose]
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "no congestion total in the global router's report"
  }
  puts "FLOW global route overflow, $name: $overflow"
  if {$overflow > 0} {
    error "global routing overflows by $overflow, see $reports/congestion_$name.rpt"
  }
}
proc report_groute {file} {
  estimate_parasitics -global_routing
  tee -file $file {report_wns -max}
  tee -append -file $file {report_tns -max}
  tee -append -file $file {report_wns -min}
  tee -append -file $file {report_tns -min}
}
route_globally first
write_db $reports/$::env(DESIGN)_groute.odb
report_groute $reports/summary_groute.rpt

# Repair at global route
# The wires between the middle band and the channels detour around the ways. The placement estimate read them
# short: setup was -0.08 ns after the tree and -1.96 ns once routed and extracted (commit 94479ed flow), with
# weak gates driving up to 0.24 pF. Here the repair sees the detours and can still rebuffer.
# Each repair is legalized and the whole design routed globally again. With an incremental route after the
# slew repair instead, build f6 stopped in the next repair with the global route of net15979 in pieces
# (GRT-0267), and a trial with the repairs inside one incremental route overflowed where that route closed
# (GRT-0116).
proc legalize_and_route {name} {
  global_connect
  detailed_placement
  route_globally $name
  estimate_parasitics -global_routing
}
# Slew and capacitance keep a wide margin here, 0.72 ns against the 1.2 ns limit: the routed repair adds few
# buffers, and build f4, repaired at 10% here, still had 115 pins over the limit once extracted.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_mode scan_en}]
legalize_and_route design
repair_timing -setup -setup_margin 0.1 -max_utilization 70 -max_buffer_percent 5
# The delay lines that this repair strings (see setup.tcl) are removed, and a last repair only sizes gates.
puts "FLOW rebuffer delay line cells removed at global route: [remove_delay_lines]"
legalize_and_route setup
repair_timing -setup -setup_margin 0.1 -max_utilization 70 -skip_buffering
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
legalize_and_route repaired
report_groute $reports/summary_groute_repaired.rpt
write_db $reports/$::env(DESIGN)_groute_repaired.odb

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# Fill the rows
# Plain fill cells only. Decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $reports/$::env(DESIGN)_route.odb

# Antenna and router markers
check_antennas -report_file $reports/antenna.rpt
set file [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "FLOW detailed route markers: $markers"
