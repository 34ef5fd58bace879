# FDB placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_db $::env(BUILD)/pdn/$::env(DESIGN)_pdn.odb
read_constraints
set_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# Capture registers beside their SRAM pins
# Each data output of an SRAM feeds one register with no logic between, and the read path leaves about
# 0.5 ns for wire and clock skew. Each such register is fixed beside its pin before global placement, in
# two staggered rows just outside the halo, since the pins are 11.24 um apart and the scan flop is 16.8 um
# wide.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] in {R0 MY}}]
  if {$pins_down} {
    set top [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height) * $row_height}]
    set rows [list [expr {$top - $row_height}] [expr {$top - 2 * $row_height}]]
  } else {
    set bottom [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set rows [list $bottom [expr {$bottom + $row_height}]]
  }
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] $iterm]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $x [[lindex $loads 0] getInst]]
  }
  set row_end {}
  set index 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry x register
    set row_y [lindex $rows [expr {$index % 2}]]
    set width [[$register getMaster] getWidth]
    set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    if {[dict exists $row_end $row_y] && $left < [dict get $row_end $row_y]} {
      set left [dict get $row_end $row_y]
    }
    dict set row_end $row_y [expr {$left + $width}]
    $register setOrient [dict get $row_orient $row_y]
    $register setLocation $left $row_y
    $register setPlacementStatus FIRM
    incr captured
    incr index
  }
}
puts "FLOW capture registers fixed beside their SRAM pins: $captured"

# Global placement
global_placement -density $::env(PLACE_DENSITY) -skip_io {*}$::env(PLACE_GPL_ARGS)
write_db $::env(STAGE_DIR)/$::env(DESIGN)_global.odb

# Repair slew, capacitance, fanout and long wires
# repair_design leaves nets under case analysis alone, and scan_mode reaches every clock gate, reset bypass
# and macro enable, so the test inputs are released while it runs and held again as the SDC holds them.
# Ports get a buffer of their own, and a margin keeps the repaired slews under the limit after legalizing.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Repair setup at the slow corner
# The test inputs stay held, as in func. The margin is left for the clock tree and routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_utilization 75
report_worst_slack -max -digits 3

# Remove the rebuffer chains and repair again
# The first repair strung 45 rebuffer cells in series beside one HSH key register (-0.65 ns placed). With the
# chains removed and slew and setup repaired again, the same placement read +0.10 ns before legalizing.
puts "FLOW rebuffer chain cells removed: [remove_rebuffer_chains]"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_utilization 75
report_worst_slack -max -digits 3

# Join new cells to the supply nets
global_connect

# Legalize, then repair what legalizing lost on the legal placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.05 -max_utilization 75
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(STAGE_DIR)/$::env(DESIGN)_placed.odb
write_def $::env(STAGE_DIR)/$::env(DESIGN)_placed.def

# Checks that stop the flow
check_supplies
estimate_parasitics -placement
check_constrained

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
set file [open $::env(STAGE_DIR)/electrical.rpt]
puts "FLOW electrical violations: [regexp -all {VIOLATED} [read $file]]"
close $file

# Timing and layout reports
source $::env(FLOW_DIR)/report.tcl

# Picture of the placed block, without the supply nets
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(STAGE_DIR)/$::env(DESIGN)_placed.png
