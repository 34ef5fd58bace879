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

# Set layer and wire RC from the platform's correlation, at sign-off's corner scale
# Sign-off reads extracted capacitance 12% high at the slow corner and 12% low at the fast corner, and every via
# at the kit's resistance (20 ohm a cut from Via1 to Via4), where the platform's table gives 2 ohm. The flow's
# nominal extraction of build f5 read setup 0.24 ns better than sign-off did (-0.99 against -1.228 ns), so every
# estimate and extraction of the flow now takes the same scale and via resistance.
set corner_cap_scale [dict create slow 1.12 fast 0.88]

# Via resistance of each cut layer in the kit's technology LEF, in ohm
# The platform's table writes its 2 ohm into the database's cut layers, so the kit's values are put back there
# too, where extraction reads them.
proc kit_via_resistance {} {
  global tech_lef
  set file [open $tech_lef]
  set lines [split [read $file] \n]
  close $file
  set vias [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set vias $layer $ohms
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $vias $name]} {
      error "no resistance for $name in $tech_lef"
    }
  }
  return $vias
}

proc set_rc {} {
  global platform corner_cap_scale
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set wires 0
  set vias [kit_via_resistance]
  dict for {corner scale} $corner_cap_scale {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        incr wires
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
        incr wires
      }
    }
    dict for {name ohms} $vias {
      set_layer_rc -corner $corner -via $name -resistance [expr {$ohms / 1000.0}]
    }
  }
  # The platform's table has five layers and two wire kinds
  if {$wires != 7 * [dict size $corner_cap_scale]} {
    error "read $wires layer and wire RC lines from $platform/setRC.tcl, expected [expr {7 * [dict size $corner_cap_scale]}]"
  }
}

# Read an extracted SPEF at each corner, with sign-off's capacitance scale
# Each corner gets a copy whose C_UNIT carries the scale, as sign-off's SPEF files do.
proc read_corner_spef {spef} {
  global corner_cap_scale
  dict for {corner scale} $corner_cap_scale {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "$spef has no C_UNIT line of 1 PF to scale"
    }
    read_spef -corner $corner $scaled
  }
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

# Rebuffer delay lines
# After the tree, repair_timing strings rebuffer cells in series in which each cell drives one pin only and
# all sit within a few microns: a delay line, with no side load to isolate and no distance to repeat over.
# Build f4 (commit 77bfaa2 flow) kept lines of 50, 48, 37 and 27 cells, and the worst path of its sign-off ran
# through the 48-cell line (73 levels, -1.37 ns at the slow corner). Removing every series of single-load
# rebuffer cells from that layout's tree database took setup from -1.44 to -0.69 ns with placement
# parasitics, while removing every chained rebuffer cell (rebuffer_chain_cells) took TNS from -24 to -101 ns,
# since those also split real loads. A series spread over more than 20 um a cell is kept as repeaters.
proc delay_line_cells {} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      set load [[lindex $loads 0] getInst]
      dict set next [$inst getName] $load
      dict set has_previous [$load getName] 1
    }
  }
  set names {}
  dict for {name load} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set line [list [[ord::get_db_block] findInst $name]]
    while {[dict exists $next [[lindex $line end] getName]]} {
      lappend line [dict get $next [[lindex $line end] getName]]
    }
    set xs {}
    set ys {}
    foreach inst $line {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$spread < 20.0 * [llength $line]} {
      foreach inst $line {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# Remove the rebuffer delay lines, and return how many cells went
proc remove_delay_lines {} {
  set names [delay_line_cells]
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

# Wires of the nets with a non-default rule
# The incremental detailed route rips up and routes again the neighbours of the nets it routes, and a clock
# net with the trunk's rule that it only disturbs can come back in pieces with no router marker: 113 in build
# f4 (commit 77bfaa2 flow). A net whose wires were destroyed first is routed from scratch and came back whole
# in every trial (runs/signoff_f4.rst). Every net with a rule is therefore routed from scratch in each
# incremental route of the routed repair and the ECO. Called between global_route -start_incremental and
# -end_incremental.
proc destroy_rule_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Snapshot of every instance, to find what the repair adds, resizes or moves
# A cell counts as changed when its master, place, orientation or any pin's net differs: pin swaps change
# the nets on a cell that does not move.
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [cell_state $inst]
  }
  return $state
}
