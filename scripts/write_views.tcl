# Hand-off views of one corner

set kit $::env(KIT_REF)
set corner $::env(CORNER)
set final $::env(FINAL)
set views $::env(VIEWS)
set design $::env(DESIGN)
set cell_libs [dict create slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C \
  fast sg13g2_stdcell_fast_1p32V_m40C]
set macro_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set_thread_count 2

# Read this corner's views only
# With several corners loaded, the fast model took the slow corner's clock to output.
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
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "constraints/fdb_"}]$mode.sdc

# Constraints of one mode alone, with the port delays that the tree gives
if {[info exists ::env(SDC_ONLY)]} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "VIEWS $views/${design}_$mode.sdc"
  exit
}

# Drop the clock ports' driving cells
# write_timing_model counts a clock port's driving cell into every arc, so the chip would see it twice.
set_drive 0 [get_ports {clk_core clk_ring}]

# Liberty model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "VIEWS $views/${design}_$corner.lib"

# Abstract, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "VIEWS $views/$design.lef"
}

