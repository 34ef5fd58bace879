# Worst slew pins
#
# Reads the database, Liberty and parasitics that a sign-off run wrote for one corner, with the mode's SDC read as
# sign-off reads it once the tree is built, and lists the pins with the highest slew. The design's max transition is lowered to
# SHOW_NS only in this session, so that the pins above it come out as violators in order of slew.

set out $::env(SIGNOFF_OUT)

# Read the layout and its views
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# List the worst pins
set_max_transition $::env(SHOW_NS) [current_design]
report_check_types -max_slew -violators -max_count $::env(COUNT) -no_line_splits -digits 3
