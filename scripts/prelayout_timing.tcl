# Pre-layout timing of the core clock's logic paths, with no wires

set kit $::env(KIT_REF)
set out $::env(OUT)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $::env(WAY_MACRO) $::env(AGE_MACRO)] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $out/$::env(DESIGN)_hier.v
link_design $::env(DESIGN)

# Clocks as in functional mode, ideal
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_clock_groups -asynchronous -group clk_core -group clk_ring
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave out what the layout builds or the ports budget: the reset trees, the macros' outputs and the ports
set_false_path -from [get_cells {u_core_reset/sync* u_ring_reset/sync*}]
set_false_path -from [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

report_checks -path_group clk_core -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end \
  > $out/endpoints.rpt
report_checks -path_group clk_core -path_delay max -group_path_count 300 -endpoint_path_count 1 \
  -fields {fanout net} > $out/paths.rpt
