# Buffer the drivers of nets that repair_design leaves over the slew limit
#
# repair_design plans its buffers on the placement's estimate of each wire. A net that the router takes round a
# way keeps its slew through every round: in ECO run eco-a2 three nand2_2 gates in the channel between table B's
# ways 1 and 4 drove 0.26 pF of wire to a buffer 240 um away across way 1 (1.30, 1.17 and 0.92 ns at the slow
# corner after three rounds), and a fourth repair_design on the extracted layout left them as they were. Each
# driver of a net that is still over the limit on its extracted parasitics gets a sg13g2_buf_8 beside it, which
# then drives the net. Drivers that are ports, clock cells or already buf_8 or buf_16 are named and left.
# The caller's repairs must run inside an incremental global route that routes the changed nets again.

proc buffer_slew_drivers {name} {
  tee -variable report {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach {- pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
    set pattern [string map {[ \\[ ] \\]} $pin_name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
    }
    if {$object eq ""} {
      error "$name: over-limit pin $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {net_name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set db_net [sta::sta_to_db_net $net]
    if {[llength $drivers] != 1 || [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} {
      puts "FLOW $name: net $net_name over the slew limit left: [llength $drivers] cell drivers, [$db_net getSigType]"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_buf_8 sg13g2_buf_16}} {
      puts "FLOW $name: net $net_name over the slew limit left: its driver [$inst getName] is a $master"
      continue
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name ${name}_slew_buf -net_name ${name}_slew_net
    incr count
  }
  puts "FLOW $name: drivers of [dict size $nets] nets over the slew limit, $count buffered"
  return $count
}
