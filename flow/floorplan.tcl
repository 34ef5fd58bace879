# FDB floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints
set_rc

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# Outline
# The core is a whole number of sites and rows, and its origin lies on the routing grids and on a row
# boundary counted from the die's origin.
set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set core_width $::env(CORE_WIDTH)
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Remove the buffers that ABC inserted
set abc_buffers {}
foreach inst [get_cells *] {
  if {[string match sg13g2_buf_* [get_property $inst ref_name]]} {
    lappend abc_buffers $inst
  }
}
puts "FLOW abc_buffers [llength $abc_buffers]"
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

# Give each tied pin its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
set tie_cells [get_cells -quiet -filter "ref_name =~ sg13g2_tie*" *]
puts "FLOW tie_cells [llength $tie_cells]"
puts "FLOW cells [llength [get_cells *]]"

# Snap a core coordinate to the placement grid
proc snap {value pitch {direction down}} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

# Place a macro with its lower left corner at core coordinates
proc place_at {inst x y orientation} {
  global margin_x margin_y
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Ways, four rows facing two channels
# Each strip holds an upper row at R0 with its pins down and a lower row at MX with its pins up, so both
# rows face the channel between them. Strip A is at the top of the core and strip B at the bottom.
set way_master [[ord::get_db] findMaster $::env(WAY_MACRO)]
set way_width [ord::dbu_to_microns [$way_master getWidth]]
set way_height [ord::dbu_to_microns [$way_master getHeight]]
set channel $::env(CHANNEL_HEIGHT)
set west $::env(WEST_COLUMN)
set gap $::env(WAY_GAP)

set strip_a_upper [snap [expr {$core_height - $way_height}] $row_height]
set strip_a_lower [snap [expr {$strip_a_upper - $channel - $way_height}] $row_height]
set strip_b_lower 0.0
set strip_b_upper [snap [expr {$way_height + $channel}] $row_height up]
set row_y [dict create a,upper $strip_a_upper a,lower $strip_a_lower b,upper $strip_b_upper b,lower $strip_b_lower]

set column_x {}
set x [snap $west $site_width]
foreach column {0 1 2} {
  lappend column_x $x
  set x [snap [expr {$x + $way_width + $gap}] $site_width up]
}

set ways [macros_of $::env(WAY_MACRO)]
if {[llength $ways] != 12} {
  error "expected 12 instances of $::env(WAY_MACRO), found [llength $ways]"
}
foreach inst $ways {
  if {![regexp {u_table_([ab])\.u_way\\?\[([0-5])\\?\]} [$inst getName] -> table way]} {
    error "[$inst getName] is not a way of table A or B"
  }
  # Ways 0 to 2 form the upper row and 3 to 5 the lower row of their strip
  set row [expr {$way < 3 ? "upper" : "lower"}]
  set orientation [expr {$way < 3 ? "R0" : "MX"}]
  place_at $inst [lindex $column_x [expr {$way % 3}]] [dict get $row_y $table,$row] $orientation
}

# Age macros facing the middle band
# Table A's age macro hangs below strip A with its pins down, and table B's stands on strip B with its pins up.
set age_master [[ord::get_db] findMaster $::env(AGE_MACRO)]
set age_height [ord::dbu_to_microns [$age_master getHeight]]
set band_bottom [expr {$strip_b_upper + $way_height}]
set band_top $strip_a_lower
set age_x [snap $::env(AGE_X) $site_width]
set ages [macros_of $::env(AGE_MACRO)]
if {[llength $ages] != 2} {
  error "expected 2 instances of $::env(AGE_MACRO), found [llength $ages]"
}
foreach inst $ages {
  if {![regexp {u_age_([ab])\.} [$inst getName] -> table]} {
    error "[$inst getName] is not an age macro of table A or B"
  }
  # Each stands clear of the way beside it by the kit's NW.b1 rule (1.8 um of PWell between NWells), since the
  # NWell of both macros reaches their edges. Snapped to the nearest row alone, table B's stood 1.44 um above way 2
  # of strip B, and the kit's deck found 67 NW.b1 markers along that edge (run signoff-f5).
  if {$table eq "a"} {
    place_at $inst $age_x [snap [expr {$band_top - $::env(MACRO_WELL_CLEARANCE) - $age_height}] $row_height] R0
  } else {
    place_at $inst $age_x [snap [expr {$band_bottom + $::env(MACRO_WELL_CLEARANCE)}] $row_height up] MX
  }
}

# Halos
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [concat $ways $ages] {
  $inst setHalo $halo $halo $halo $halo 0
}

# Rows outside the macros and their halos
# The gaps between ways and the strips east of the last way and of the age macros keep no rows. They carry routes into the
# channels, and a cell there would sit far from its logic.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $gap

# Soft blockages over the channel mouths
# All routes of a channel enter at its west end, and logic placed there by global placement crowds them, so
# global placement keeps out of the mouth. Repair buffers may still use it.
proc soft_blockage {x1 y1 x2 y2} {
  global margin_x margin_y block
  set lx [ord::microns_to_dbu [expr {$margin_x + $x1}]]
  set ly [ord::microns_to_dbu [expr {$margin_y + $y1}]]
  set ux [ord::microns_to_dbu [expr {$margin_x + $x2}]]
  set uy [ord::microns_to_dbu [expr {$margin_y + $y2}]]
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setSoft
}
set mouth_x [lindex $column_x 0]
foreach strip {a b} {
  set bottom [expr {[dict get $row_y $strip,lower] + $way_height}]
  set top [dict get $row_y $strip,upper]
  soft_blockage [expr {$mouth_x - $::env(MOUTH_OUTSIDE)}] $bottom [expr {$mouth_x + $::env(MOUTH_INSIDE)}] $top
}

# Pins
# Requests on the west edge and results on the east edge, both at the height of the middle band. Ring, scan,
# reset and ring clock pins on the south edge within the west column, with clk_core at the southwest corner.
proc place_side {side pins first last} {
  global margin_x margin_y die_width
  set count [llength $pins]
  set pitch [expr {$side eq "south" ? 0.48 : 0.42}]
  set margin [expr {$side eq "south" ? $margin_x : $margin_y}]
  set step [expr {($last - $first) / max(1, $count - 1)}]
  set index 0
  foreach pin $pins {
    set offset [expr {round(($margin + $first + $index * $step) / $pitch) * $pitch}]
    switch $side {
      west  { place_pin -pin_name $pin -layer Metal3 -location [list 0.3 $offset] -pin_size {0.6 0.3} }
      east  { place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_width - 0.3}] $offset] -pin_size {0.6 0.3} }
      south { place_pin -pin_name $pin -layer Metal2 -location [list $offset 0.3] -pin_size {0.3 0.6} }
    }
    incr index
  }
}
proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat req_valid req_ready [bus req_src_port 4] [bus req_fid 6] [bus req_da 48] [bus req_sa 48] \
  [bus req_tag 12]]
place_side west [lreverse $west_pins] [expr {$band_bottom + 40}] [expr {$band_top - 40}]

set east_pins [concat res_valid [bus res_tag 12] res_hit [bus res_port 4] res_credit]
set band_middle [expr {($band_bottom + $band_top) / 2}]
place_side east [lreverse $east_pins] [expr {$band_middle - 60}] [expr {$band_middle + 60}]

place_side south {clk_core} 3.0 3.0
set south_pins [concat rst_core_n rst_ring_n clk_ring ring_in_valid [bus ring_in_data 16] ring_out_valid \
  [bus ring_out_data 16] scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
place_side south $south_pins 20.0 [expr {$west - 20}]

# Scan flops
# Every flop becomes the kit's scan flop now, because scan_replace fails once the power grid exists.
# Chains are stitched by location after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

check_floorplan
write_db $::env(STAGE_DIR)/$::env(DESIGN)_floorplan.odb
