proc stop {text} {
  puts "FAIL  $text"
  puts "Flat slacks: FAIL"
  exit 1
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "$name: cannot read $file"
    }
  }
}
set tile_cell smx_tile
set tile_count 16
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# DESIGN
must "reading the libraries" {
  foreach lib $::env(LIBERTY) { read_liberty $lib }
}
must "reading the netlists" {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
}
must "linking palmas_smx" {
  if {![link_design palmas_smx]} {
    error "the link failed"
  }
}
set tiles [get_cells -filter "ref_name == $tile_cell" *]
if {[llength $tiles] != $tile_count} {
  stop "found [llength $tiles] instances of $tile_cell, expected $tile_count"
}

# PARASITICS
must "top SPEF" {
  read_spef $::env(TOP_SPEF)
}
foreach tile $tiles {
  must "tile SPEF on [get_full_name $tile]" {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the top's own
# registers, as in the sign-off, where the tiles are macros. So the tiles'
# registers are hidden from all_registers while the SDC is read (as in
# scripts/flat_timing.tcl).
set ::clock_tree_built 1
rename all_registers all_registers_flat
proc all_registers {args} {
  lmap found [all_registers_flat {*}$args] {
    if {[regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $found]]} continue
    set found
  }
}
must "reading $::env(SDC)" {
  read_sdc $::env(SDC)
}
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

with_output_to_variable report { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  stop "no parasitic annotation report"
}
set net_count [llength [get_nets -hierarchical *]]
if {$unannotated > 0.005 * $net_count} {
  stop "$unannotated of $net_count nets have no parasitics"
}

# SLACK BY PIN
# Every pin of every tile copy, named as in the tile's own netlist; a pin
# keeps the worst setup slack of its sixteen copies. The tile's ports are
# its instance's hierarchical pins.
set worst {}
set timed 0
foreach tile $tiles {
  set prefix "[get_full_name $tile]/"
  set cut [string length $prefix]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "full_name =~ ${prefix}*" *]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set name [string range [get_full_name $pin] $cut end]
    incr timed
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  foreach pin [get_pins -of_objects $tile] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set name "port:[get_property $pin name]"
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
}
if {$timed == 0} {
  stop "no timed pin inside the tiles"
}

# TABLE
# The last line gives the count, so that a table cut short is refused.
set out [open $::env(TABLE) w]
puts $out "flat setup slack $mode [llength $tiles] copies $::env(TILE_NETLIST)"
dict for {name slack} $worst {
  puts $out [format "%s %.2f" $name $slack]
}
puts $out "end [dict size $worst] pins"
close $out
set least [tcl::mathfunc::min {*}[dict values $worst]]
puts [format "pins %d of the tile, %d timed over the copies, worst %.1f ps" [dict size $worst] $timed $least]
puts "Flat slacks ($mode): PASS"
