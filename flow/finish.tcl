# FDB final database, netlist and parasitics

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_db $::env(BUILD)/sram_clocks/$::env(DESIGN)_clocks.odb
set ::clock_tree_built 1
read_constraints
set_rc

set reports $::env(STAGE_DIR)
set design $::env(DESIGN)

# Join every supply pin and check the grid
global_connect
check_supplies

# Final database, DEF and netlist
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $reports/${design}_final.odb
write_def $reports/${design}_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS)] $reports/${design}_final.v
write_sdc -no_timestamp $reports/${design}_final.sdc

# Extract and time at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $reports/${design}_final.spef
read_corner_spef $reports/${design}_final.spef
report_clock_skew -setup > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
source $::env(FLOW_DIR)/report.tcl
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only > $reports/slack_${side}_$corner.rpt
  }
}
