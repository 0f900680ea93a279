# WHERE THE LVT CELLS STAYED
# After the swap: every LVT logic cell that is left, grouped by the register
# group that ends the worst setup path through it (the endpoint's name with
# its bit indexes taken off), with their count, the least slack through them
# and the box they sit in. Timed at the slow corner in the functional mode,
# with the extracted parasitics.
#
# Environment: DATABASE, SPEF, SDC, LIBERTY, REPORT
foreach name {DATABASE SPEF SDC LIBERTY REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set groups {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    continue
  }
  incr cells
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set group "(no timed path)"
  set slack 1e30
  if {[llength $outputs]} {
    set paths [find_timing_paths -through [lindex $outputs 0] -path_delay max -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      regsub -all {\[[0-9]+\]} $end {} group
      regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $group {} group
      regsub {/[A-Z]+$} $group {} group
    }
  }
  lassign [$inst getLocation] x y
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 1e30 $x $y $x $y]
  }
  lassign [dict get $groups $group] count least x0 y0 x1 y1
  dict set groups $group [list [incr count] [expr {min($least, $slack)}] \
    [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

set rows {}
dict for {group entry} $groups {
  lappend rows [list $group {*}$entry]
}
set out [open $::env(REPORT) w]
puts $out [format "%d LVT logic cells left, by the register group at the end of the worst setup path through each" $cells]
puts $out [format "%-64s %6s %10s  %s" "endpoint group" cells "least ps" "box (um)"]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row group count least x0 y0 x1 y1
  puts $out [format "%-64s %6d %10.1f  (%.1f, %.1f) to (%.1f, %.1f)" $group $count $least \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}
close $out
puts "Kept-cell report: $cells cells in [dict size $groups] groups, $::env(REPORT)"
