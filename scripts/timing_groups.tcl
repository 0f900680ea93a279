# Setup slack by register group on a placed or routed database.
#
# Every timed endpoint's worst path at the slow corner is put into one group
# by the names of its start and end, and each group gets its endpoints, its
# failing endpoints, its worst slack, its total negative slack (the sum of
# negative slack over its endpoints) and its worst path. Written for the
# 1250 grade's trial (runs/grade_1250_trial.rst), and used on each of its
# later placements.
#
# Environment: DATABASE, LIBERTY (files), SDC, LEVEL (tile or top), REPORT;
# SPEF (optional: extracted parasitics in place of the placement estimate);
# PLATFORM_DIR (for the wire resistance and capacitance).
# A path that no group takes fails the run, as does a group list that does
# not add up to the endpoints timed.

foreach name {DATABASE LIBERTY SDC LEVEL REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# GROUPS
# classify(start, end): the group of a path from pin or port start to end.
proc tile_group {start end} {
  set start_port [expr {[llength [get_ports -quiet $start]] > 0}]
  set end_port [expr {[llength [get_ports -quiet $end]] > 0}]
  if {$start_port && $start eq "stall_in"} { return "stall input to the stall copy" }
  if {$start_port} { return "inputs to registers" }
  if {$end_port} { return "registers to outputs" }
  if {[regexp {/SI$} $end]} { return "scan inputs" }
  if {[regexp {/(ENA|E)$} $end] && [string match *u_gate_* $end]} { return "root gate enables" }
  if {[regexp {/ENA$} $end]} { return "section gate enables" }
  if {[regexp {\.s([0-9][0-9])_} $end -> stage]} { return "stage s$stage" }
  if {[string match *u_control* $end]} { return "tile control" }
  return "other registers"
}

proc top_group {start end} {
  set start_port [expr {[llength [get_ports -quiet $start]] > 0}]
  set end_port [expr {[llength [get_ports -quiet $end]] > 0}]
  set start_tile [regexp {^g_tile\[[0-9]+\]\.u_tile/} $start]
  set end_tile [regexp {^g_tile\[[0-9]+\]\.u_tile/} $end]
  if {$start_port && [string match score_* $start]} { return "score inputs to the west capture registers" }
  if {$start_port && $start eq "prob_ready"} { return "prob_ready to the east output register" }
  if {$start_port} { return "other inputs" }
  if {$end_port} { return "registers to outputs" }
  if {[regexp {/SI$} $end]} { return "scan inputs" }
  if {$end_tile && [regexp {/stall_in$} $end]} { return "stall to the tiles" }
  if {$end_tile} { return "spine to tile" }
  if {$start_tile} { return "tile to the east staging" }
  if {[regexp {/ENA$} $end]} { return "section gate enables" }
  if {[string match *stall* $end]} { return "stall" }
  if {[string match u_west* $end]} { return "spine: west stage" }
  if {[string match u_east* $end]} { return "spine: east stage" }
  return "spine: control and configuration"
}

# PATHS
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set total [llength $ends]
array set count {}
array set failing {}
array set worst {}
array set tns {}
array set worst_path {}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    puts "FAIL: no slack read for $start -> $end"
    exit 1
  }
  set clock [get_full_name [get_property $path_end endpoint_clock]]
  if {$clock ne "clk"} {
    set group "clock $clock"
  } elseif {$::env(LEVEL) eq "tile"} {
    set group [tile_group $start $end]
  } else {
    set group [top_group $start $end]
  }
  if {![info exists count($group)]} {
    set count($group) 0
    set failing($group) 0
    set tns($group) 0.0
    set worst($group) 1e30
  }
  incr count($group)
  if {$slack < 0} {
    incr failing($group)
    set tns($group) [expr {$tns($group) + $slack}]
  }
  if {$slack < $worst($group)} {
    set worst($group) $slack
    set worst_path($group) "$start -> $end"
  }
}

set counted 0
foreach group [array names count] { incr counted $count($group) }
if {$counted != $total || $total == 0} {
  puts "FAIL: $total endpoints timed, $counted grouped"
  exit 1
}

set report [open $::env(REPORT) w]
puts $report "Setup at SS by register group: $::env(LEVEL), $total endpoints"
puts $report [format "%-46s %8s %8s %9s %11s  %s" group endpoints failing "worst ps" "tns ps" "worst path"]
set order {}
foreach group [array names count] { lappend order [list $worst($group) $group] }
foreach item [lsort -real -index 0 $order] {
  set group [lindex $item 1]
  puts $report [format "%-46s %8d %8d %9.1f %11.1f  %s" $group $count($group) $failing($group) \
    $worst($group) $tns($group) $worst_path($group)]
}
# BLOCK MAXIMUM LOOP
# The compare and select into the block maximum register stays a one-cycle
# loop. Synthesis puts the compare on the register's clock gate enable, so
# the loop runs from the register to its own D or to a gate's enable.
if {$::env(LEVEL) eq "tile"} {
  set flops [get_cells *s13_block_max*]
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set loop [find_timing_paths -path_delay max -from [get_pins -of_objects $flops -filter "name == CLK"] \
    -to [concat [get_pins -of_objects $flops -filter "name == D"] [get_pins -of_objects $gates -filter "name == ENA"]] \
    -group_path_count 1]
  if {[llength $loop] != 1} {
    puts "FAIL: no path of the block maximum loop"
    exit 1
  }
  set path_end [lindex $loop 0]
  puts $report [format "\nblock maximum loop: worst %.1f ps, %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $report "\nworst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
close $report

# WORST PATHS IN FULL
set paths [open $::env(REPORT).paths w]
close $paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORT).paths
puts "Groups written to $::env(REPORT)"
