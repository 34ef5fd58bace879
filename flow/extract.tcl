# Extract a routed database into a SPEF, in a session of its own
#
# extract_parasitics rewrites the router's patch shapes, and a detailed route run later in the same session
# then stops on them (DRT-1010, non-orthogonal wires), so stages that route again extract here.

source $::env(FLOW_DIR)/setup.tcl

read_kit
read_db $::env(EXTRACT_DB)
kit_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
