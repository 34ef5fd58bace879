# Clock arrival and slew at every sink, one mode and corner

set kit $::env(KIT_REF)
set mode $::env(MODE)
set corner $::env(CORNER)
set final $::env(FINAL)
set cell_libs [dict create slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C \
  fast sg13g2_stdcell_fast_1p32V_m40C]
set macro_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set_thread_count 2

# Read the layout and this corner's views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $::env(WAY_MACRO) $::env(AGE_MACRO)] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_libs $corner].lib
read_db $final.odb
# The slow and fast copies carry sign-off's capacitance scale
read_spef [expr {$corner eq "typ" ? "$final.spef" : "${final}_$corner.spef"}]
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "constraints/fdb_"}]$mode.sdc
puts "CLOCK $mode $corner: views read"

# Every sink: register and SRAM clock pins that a clock reaches
set out [open $::env(OUT) w]
puts $out "mode\tcorner\tclock\tpin\tkind\tlate_ns\tearly_ns\tslew_ns"
set count 0
foreach pin [get_pins -hierarchical */*] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    continue
  }
  set kind [expr {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $mode $corner [get_property [lindex $clocks 0] name] \
    [get_full_name $pin] $kind [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]] \
    [get_property $pin slew_max_rise]]
  incr count
}
close $out
puts "CLOCK $mode $corner: $count sinks written to $::env(OUT)"
