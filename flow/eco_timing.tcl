# Timing of one mode on an extracted layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_db $::env(TIMING_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF_PREFIX)_$corner.spef
}
set ::clock_tree_built 1
set ::env(FUNC_SDC) $::env(TIMING_SDC)
read_constraints

# Worst slack, failing endpoints and slew violations by corner
set file [open $::env(TIMING_OUT) w]
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0.0} {
        incr failing
      }
    }
    puts $file "$::env(TIMING_MODE) $corner $side wns $worst failing $failing"
  }
  tee -variable report [list report_check_types -max_slew -violators -scenes $corner]
  puts $file "$::env(TIMING_MODE) $corner slew_pins [regexp -all {\(VIOLATED\)} $report]"
  tee -variable report [list report_check_types -max_capacitance -max_fanout -violators -scenes $corner]
  puts $file "$::env(TIMING_MODE) $corner load_pins [regexp -all {\(VIOLATED\)} $report]"
}
close $file
puts "FLOW timing of mode $::env(TIMING_MODE):\n[exec cat $::env(TIMING_OUT)]"
