# Induction on the equivalence points of the pending queue and a mutant

# read both copies, the clock gates already load enables
read_verilog -formal formal/slgcp_model.v
read_slang rtl/fdb_clock_gate.sv build/formal/fdb_pending_gold.sv build/formal/fdb_pending_equiv.sv --top fdb_pending --top fdb_pending_mutant -G DEPTH=19
proc
opt_expr
delete t:fdb_clock_gate
async2sync
opt_clean

# match every signal of the same name but mutant 16's register and its sum, which differ while a reset is asserted
equiv_make -blacklist formal/equiv.blacklist fdb_pending fdb_pending_mutant equiv
hierarchy -top equiv
opt_clean

# write the miter of every point for the check from reset
equiv_miter -trigger -assert base_miter equiv
select base_miter
equiv_remove -gold
write_rtlil -selected build/formal/base_miter.il
select -clear
delete base_miter

# prove that no point diverges after two cycles in which all agree
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
