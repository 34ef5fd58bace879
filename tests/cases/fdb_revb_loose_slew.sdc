# FDB revision B scan shift mode, a bad copy with revision A's max transition

# Revision A's shift constraints
# Revision B keeps every clock, port budget, derate and exception of revision A, so they are read from its file.
source [file join [file dirname [info script]] ../../constraints/fdb_shift.sdc]

# Hold uncertainty, revision B
set_clock_uncertainty -hold 0.06 [all_clocks]

# Data transition, revision B
set_max_transition 1.2 [current_design]
