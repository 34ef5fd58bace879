# Synthesis of the FDB

yosys -import

set kit $::env(KIT_REF)
set out $::env(STAGE_DIR)
set slow_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib $slow_lib
foreach macro [list $::env(WAY_MACRO) $::env(AGE_MACRO)] {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Elaborate the RTL
read_slang --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Drop assertions, which are for simulation only
chformal -remove
delete {t:$print}

# Keep each table's own registers
# Both tables register the same bucket, key and write data at their channel mouths. Flat synthesis would
# merge the two copies into one register that drives both strips, so the copies are kept apart.
# The mark is set again after each step that replaces the registers.
set mouth_registers {c:*u_table_?.adr_* c:*u_table_?.rd_key* c:*u_table_?.cmp_key*}
setattr -set keep 1 {*}$mouth_registers

# Synthesize flat
# State machines keep the RTL's encoding (-nofsm): sign-off's comparison of the layout with the RTL could not
# match u_aging.state_q once Yosys had recoded it, and left 345 registers unproved.
synth -top $::env(DESIGN) -flatten -nofsm -run :fine
setattr -set keep 1 {*}$mouth_registers
synth -top $::env(DESIGN) -flatten -nofsm -run fine:
opt_clean -purge

# Name registers after the signals they hold, bit by bit
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flip-flops to the kit's reset flops, which have scan twins
dfflibmap -liberty $slow_lib {*}$dont_use
setattr -set keep 1 {*}$mouth_registers
tee -o $out/kept.txt select -count {*}$mouth_registers
opt -purge
setundef -zero

# Map logic with the area script, which gives the faster netlist on this kit
set script [open $out/abc.script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $script
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constr
abc -script $out/abc.script -liberty $slow_lib {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS)
splitnets
opt_clean -purge

# Drive constants from tie cells
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Check and report
tee -o $out/check.txt check -mapped
tee -o $out/stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN)_synth.v

# Count cells by kind
proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> number
  return $number
}
set total [count {t:*}]
set buffers [count {t:sg13g2_buf_*}]
set ties [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set report [open $out/cells.rpt w]
puts $report "cells $total"
puts $report "macros [count [list t:$::env(WAY_MACRO) t:$::env(AGE_MACRO)]]"
puts $report "clock_gates [count {t:sg13g2_slgcp_1}]"
puts $report "flops [count {t:sg13g2_dfrbp*}]"
puts $report "abc_buffers $buffers"
puts $report "tie_cells $ties"
puts $report "logic_cells [expr {$total - $buffers - $ties}]"
close $report
