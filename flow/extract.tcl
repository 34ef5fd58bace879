# Extract a routed database into a SPEF, in a session of its own
#
# extract_parasitics rewrites the router's patch shapes, and a detailed route run later in the same session
# then stops on them (DRT-1010, non-orthogonal wires), so stages that route again extract here.

source $::env(FLOW_DIR)/setup.tcl

read_kit
read_db $::env(EXTRACT_DB)

# Set the cut resistances, where the caller gives them
# Stages that write the database after set_rc carry its via values, so a caller that must match sign-off's
# extraction passes the technology LEF's resistance of each cut in EXTRACT_CUT_OHMS.
if {[info exists ::env(EXTRACT_CUT_OHMS)]} {
  foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
