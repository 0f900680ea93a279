# LAST MARKERS
# The score pins fill three tracks in four on M4 and M6 at the west edge,
# and the router can leave a marker between two of their wires next to the
# pins. The markers are mended on the routed design before fill. Where that
# fails, the wires of the nets at each marker are taken out and routed
# again, at most three times, and the stage stops if any marker is left.
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $file
  lsort -unique $names
}

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set left [finish_route -verbose]
puts "Route ECO: $left markers left by the router's mending"

for {set round 1} {$left > 0 && $round <= 3} {incr round} {
  detailed_route -check_only -output_drc $report
  set names [marker_nets $report]
  if {![llength $names]} {
    error "route_eco.tcl: $left markers, but none names a net"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Route ECO round $round: nets routed again: $names"
  detailed_route -droute_end_iter 64 -droute_time_limit 600 -verbose 1
  set left [finish_route -verbose]
  puts "Route ECO round $round: $left markers left"
}

if {$left > 0} {
  error "route_eco.tcl: $left routing markers left after the ECO"
}
