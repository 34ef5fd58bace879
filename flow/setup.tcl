# Kit, corners and RC

set kit $::env(KIT_REF)
set platform $::env(PLATFORM_DIR)
set macros [list $::env(WAY_MACRO) $::env(AGE_MACRO)]

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
}

# Liberty by corner: the cells' file and the SRAMs' corner, whose fast view is at -55 C
set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

set_thread_count $::env(FLOW_THREADS)

# Read LEF and Liberty of the cells and both macros
proc read_kit {} {
  global tech_lef cell_lef macro_lefs corner_libs kit macros
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner names} $corner_libs {
    lassign $names cell_lib macro_corner
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_lib.lib
    foreach macro $macros {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
  }
}

# Set layer and wire RC from the platform's correlation
proc set_rc {} {
  global platform
  source $platform/setRC.tcl
}

# Rebuffer chains
# repair_timing can string buf_1 "rebuffer" cells in series on a side path and then fail on it. One chain of
# 45 such cells, all within 25 um of the register it fed, added 5.3 ns to a placed path. Every rebuffer cell
# that drives another rebuffer cell or is driven by one is listed here, so that the caller can remove the
# chains and repair again.
proc rebuffer_chain_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chained 0
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Remove the rebuffer chains, and return how many cells went
# remove_buffers with no argument would strip every buffer, the clock tree too, so it is called only with names.
proc remove_rebuffer_chains {} {
  set names [rebuffer_chain_cells]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Release the capture registers
# Placement fixes the SRAM capture registers beside their pins (FIRM) so that global placement keeps them
# there. Repair after routing may resize them, and the legalizer moves no FIRM cell, so a wider register
# would overlap its neighbours. Standard cells are released to PLACED once the layout is routed.
proc release_fixed_cells {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  return $released
}
