# TARGETS
set tile_cell smx_tile
set tile_count 16
set unannotated_limit 0.005

proc stop {text} {
  puts "FAIL  $text"
  puts "Flat timing at $::corner: FAIL (could not run)"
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
foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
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
# Each tile instance takes the tile's SPEF under its own path.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "top SPEF: $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(TILE_SPEF)} message]} {
    stop "tile SPEF on [get_full_name $tile]: $message"
  }
}

# CONSTRAINTS
# With clock trees the SDC's port budgets count from the mean clock arrival
# of the registers. Sign-off takes that mean over the top's own registers,
# the tiles being macros there, so the tiles' registers are hidden from
# all_registers while the SDC is read.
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

# LATE TILE CLOCK
# FAULT=late_tile_clock delays the clock at every register of the east tile
# in memory. Crossing paths into and out of that tile must then fail.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "late_tile_clock"} {
  set delay [expr {[info exists ::env(FAULT_LATENCY)] ? $::env(FAULT_LATENCY) : 300}]
  set fault_tile "g_tile\[7\].u_tile"
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string first "$fault_tile/" [get_full_name $pin]] == 0} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    stop "no registers found in $fault_tile"
  }
  if {$propagated} {
    # A propagated clock ignores latency on pins, so the cells that take the
    # clock at the tile's port get the extra delay instead.
    set entries [get_pins -of_objects [get_nets $fault_tile/clk] -filter "direction == input"]
    foreach entry $entries {
      foreach output [get_pins -of_objects [get_cells -of_objects $entry] -filter "direction == output"] {
        set_assigned_delay -cell -from $entry -to $output $delay
      }
    }
    puts "Delayed the clock of $fault_tile by $delay ps at [llength $entries] cells on its clock port in memory"
  } else {
    set_clock_latency $delay $clock_pins
    puts "Delayed the clock at [llength $clock_pins] registers of $fault_tile by $delay ps in memory"
  }
}

# ANNOTATION
with_output_to_variable report { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  stop "no parasitic annotation report"
}
set net_count [llength [get_nets -hierarchical *]]
set share [expr {double($unannotated) / $net_count}]
puts [format "annotation  %d of %d nets without parasitics (%.2f%%)" $unannotated $net_count [expr {100 * $share}]]

# PATH CLASSES
# Registers and clock gates are split by whether their name lies under a
# tile instance. Clock gates are no registers to the timer, but their enables
# are endpoints. Ports count with the spine.
proc in_tile {cell} {
  regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $cell]
}
set tile_starts {}
set spine_starts {}
foreach register [all_registers -cells] {
  if {[in_tile $register]} {
    lappend tile_starts $register
  } else {
    lappend spine_starts $register
  }
}
set tile_ends $tile_starts
set spine_ends $spine_starts
set gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  incr gates
  if {[in_tile $gate]} {
    lappend tile_ends $gate
  } else {
    lappend spine_ends $gate
  }
}
puts "registers  [llength $tile_starts] in tiles, [llength $spine_starts] in the spine, and $gates clock gates"
set spine_starts [concat $spine_starts [all_inputs]]
set spine_ends [concat $spine_ends [all_outputs]]

set classes [list \
  [list "inside tiles" $tile_starts $tile_ends] \
  [list "inside the spine" $spine_starts $spine_ends] \
  [list "spine to tile" $spine_starts $tile_ends] \
  [list "tile to spine" $tile_starts $spine_ends]]

proc worst_path {from to side} {
  set worst {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# ENDPOINTS
# With ENDPOINTS set, the slack at every endpoint of the paths inside the
# tiles is written there too (report_checks -format end), for comparing the
# tile's own timing with the flat one.
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set side [expr {$corner eq "ss" ? "max" : "min"}]
  with_output_to_variable text {
    report_checks -from $tile_starts -to $tile_ends -path_delay $side -format end \
      -group_path_count 100000000 -endpoint_path_count 1
  }
  set out [open $::env(ENDPOINTS) w]
  puts $out $text
  close $out
}

# REPORT
set judged [expr {$corner eq "ss" ? "max" : "min"}]
set failures 0
set results {}
puts [format "\n%-18s %-6s %10s  %s" class check slack_ps "startpoint -> endpoint"]
foreach side {max min} {
  foreach class $classes {
    lassign $class name from to
    set worst [worst_path $from $to $side]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      puts [format "%-18s %-6s %10s  no path found" $name $check -]
      if {$side eq $judged} {
        puts "FAIL  no $check path $name"
        incr failures
      }
      continue
    }
    lassign $worst slack start end
    puts [format "%-18s %-6s %10.1f  %s -> %s" $name $check $slack $start $end]
    if {$side eq $judged} {
      dict set results $name $slack
      if {$slack < 0} {
        puts [format "FAIL  %s %s slack %.1f ps" $name $check $slack]
        incr failures
      }
    }
  }
}
puts ""
report_worst_slack -max
report_worst_slack -min
report_tns

puts ""
if {$judged eq "max"} {
  puts "Worst setup paths across a tile boundary"
  report_checks -path_delay max -from $spine_starts -to $tile_ends -format end -group_path_count 5
  report_checks -path_delay max -from $tile_starts -to $spine_ends -format end -group_path_count 5
} else {
  puts "Worst hold paths across a tile boundary"
  report_checks -path_delay min -from $spine_starts -to $tile_ends -format end -group_path_count 5
  report_checks -path_delay min -from $tile_starts -to $spine_ends -format end -group_path_count 5
}

if {$share > $unannotated_limit} {
  puts [format "FAIL  %.2f%% of the nets have no parasitics, above %.1f%%" [expr {100 * $share}] [expr {100 * $unannotated_limit}]]
  incr failures
}

# SUMMARY
set check [expr {$judged eq "max" ? "setup" : "hold"}]
set figures [join [lmap {name slack} $results {format "%s %+.1f" $name $slack}] ", "]
if {$failures == 0} {
  puts "Flat timing at $corner: PASS ($check slack in ps: $figures)"
} else {
  puts "Flat timing at $corner: FAIL ($failures failing; $check slack in ps: $figures)"
  exit 1
}
