# Pre-layout synthesis with the hierarchy kept

yosys -import

set kit $::env(KIT_REF)
set out $::env(OUT)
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

# Elaborate with every module kept, so that paths name module ports and registers
read_slang --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)
chformal -remove
delete {t:$print}

# Synthesize and map as the flow does, without flattening
synth -top $::env(DESIGN) -nofsm
opt_clean -purge
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $slow_lib {*}$dont_use
opt -purge
setundef -zero
set script [open $out/abc.script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $script
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constr
abc -script $out/abc.script -liberty $slow_lib {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $out/stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN)_hier.v
