# Picture of the final layout for the README, without the supply nets

read_lef $::env(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $::env(WAY_MACRO) $::env(AGE_MACRO)] {
  read_lef $::env(KIT_REF)/sg13g2_sram/lef/$macro.lef
}
read_db $::env(FINAL).odb
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
