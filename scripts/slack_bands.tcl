# TARGETS
set tile_cell smx_tile
set tile_count 16

proc stop {text} {
  puts "FAIL  $text"
  puts "Slack by cell: FAIL (could not run)"
  exit 1
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

# INPUTS
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
if {$corner ni {ss ff}} {
  stop "CORNER must be ss or ff, not '$corner'"
}
foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC OUT} {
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
set propagated [expr {[info exists ::env(PROPAGATED_CLOCKS)] && $::env(PROPAGATED_CLOCKS)}]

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
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "top SPEF: $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(TILE_SPEF)} message]} {
    stop "tile SPEF on [get_full_name $tile]: $message"
  }
}
with_output_to_variable report { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  stop "no parasitic annotation report"
}

# CONSTRAINTS
# As in the flat timing check: the port budgets count from the mean clock
# arrival of the top's own registers, so the tiles' registers are hidden
# from all_registers while the SDC is read.
if {$propagated} {
  set ::clock_tree_built 1
  rename all_registers all_registers_flat
  proc all_registers {args} {
    lmap found [all_registers_flat {*}$args] {
      if {[regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $found]]} continue
      set found
    }
  }
}
must "reading $::env(SDC)" {
  read_sdc $::env(SDC)
}
if {$propagated} {
  rename all_registers {}
  rename all_registers_flat all_registers
  set_propagated_clock [all_clocks]
}

# WORST SLACK OF EACH CELL
# A pin's slack is that of the worst path through it; a pin on no
# constrained path reads INF and the cell is written with '-'.
set property [expr {$corner eq "ss" ? "slack_max" : "slack_min"}]
set out [open $::env(OUT).new w]
puts $out "# corner $corner"
puts $out "# check [expr {$corner eq "ss" ? "setup" : "hold"}]"
puts $out "# unannotated $unannotated"
puts $out "instance\tcell\tslack_ps"
set written 0
set timed 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    if {![string is double -strict $slack]} {
      stop "pin [get_full_name $pin] reads the slack '$slack'"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst "-"
  } else {
    set worst [format %.2f $worst]
    incr timed
  }
  puts $out "[get_full_name $cell]\t[get_property $cell ref_name]\t$worst"
  incr written
}
close $out
if {$written == 0} {
  stop "no cells written"
}
file rename -force $::env(OUT).new $::env(OUT)

# SUMMARY
puts "cells  $written written, $timed on a [expr {$corner eq "ss" ? "setup" : "hold"}] path, $unannotated drivers without parasitics"
report_worst_slack -max
report_worst_slack -min
puts "Slack by cell at $corner: PASS ($written cells in $::env(OUT))"
