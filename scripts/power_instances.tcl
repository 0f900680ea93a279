# POWER OF EACH INSTANCE IN ONE WINDOW OF THE WORKLOAD
# The block's gate-level workload dump, read over one window at TT, gives
# the power of every leaf cell of the top's own logic and of one tile copy
# (TILE, default the eighth, g_tile[7], whose traffic the tile bench's
# workload replay holds). A second pass holds every data pin of those
# copies' registers still (activity 0), so that what stays of a register's
# power is that of its clock pin. scripts/power_breakdown.py sorts the rows.
#
# Environment: LIBERTY, TILE_NETLIST, TILE_SPEF, TOP_NETLIST, TOP_SPEF, SDC,
# VCD, BENCH_LOG, WINDOW (workload: the whole run; full: the busy window),
# OUT (the table to write), and optionally SCOPE, TILE, PROPAGATED_CLOCKS.
# With LEVEL=tile the tile alone is read (no TOP_NETLIST or TOP_SPEF), from
# a dump of the tile bench's workload run (SCOPE default smx_tile_tb/dut),
# and every cell is the tile's.
#
# OUT has a header of '#' lines (window, total, the tiles' total, pins
# annotated) and then one row a cell: level, instance, cell, internal,
# switching, leakage and total power in W, and the total with its register
# data held still.
set tile_cell smx_tile
set tile_count 16
set annotated_least 0.95

proc stop {text} {
  puts "FAIL  $text"
  puts "Power instances: FAIL (could not run)"
  exit 1
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "block"}]
if {$level ni {block tile}} {
  stop "LEVEL is $level, not block or tile"
}
set needed [expr {$level eq "tile" ? {LIBERTY TILE_NETLIST TILE_SPEF SDC VCD BENCH_LOG} : {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC VCD BENCH_LOG}}]
foreach name [concat $needed WINDOW OUT] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name $needed {
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "$name: cannot read $file"
    }
  }
}
set window $::env(WINDOW)
if {$window ni {workload full}} {
  stop "WINDOW is $window, not workload or full"
}
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : ($level eq "tile" ? "smx_tile_tb/dut" : "palmas_smx_tb/dut")}]
if {$level eq "tile" && $window ne "workload"} {
  stop "the tile bench's workload run has no busy window"
}
set tile_name [expr {[info exists ::env(TILE)] ? $::env(TILE) : "g_tile\[7\].u_tile"}]
set propagated [expr {![info exists ::env(PROPAGATED_CLOCKS)] || $::env(PROPAGATED_CLOCKS)}]

# WINDOW
# The busy window is the one that the idle-power check calls full load; the
# workload window is the whole dump, as the sign-off's power check reads it.
set log [open $::env(BENCH_LOG)]
set text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $text]} {
  stop "the workload run in $::env(BENCH_LOG) did not pass"
}
set range {}
if {$window eq "full"} {
  foreach edge {start end} {
    if {![regexp -line "^FIGURE busy_${edge}_ns (\[0-9.\]+)" $text -> value]} {
      stop "no busy_${edge}_ns figure in $::env(BENCH_LOG)"
    }
    lappend range $value
  }
  set vcd [open $::env(VCD)]
  set header ""
  while {[gets $vcd line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header "$line "
  }
  close $vcd
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    stop "no timescale in $::env(VCD)"
  }
  set steps_per_ns [expr {1.0 / ($count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]
  set range [lmap value $range {expr {round($value * $steps_per_ns)}}]
}

# DESIGN
must "reading the libraries" {
  foreach lib $::env(LIBERTY) { read_liberty $lib }
}
must "reading the netlists" {
  read_verilog $::env(TILE_NETLIST)
  if {$level eq "block"} {
    read_verilog $::env(TOP_NETLIST)
  }
}
set top_module [expr {$level eq "tile" ? $tile_cell : "palmas_smx"}]
must "linking $top_module" {
  if {![link_design $top_module]} {
    error "the link failed"
  }
}
if {$level eq "block"} {
  set tiles [get_cells -filter "ref_name == $tile_cell" *]
  if {[llength $tiles] != $tile_count} {
    stop "found [llength $tiles] instances of $tile_cell, expected $tile_count"
  }
  set tile ""
  foreach candidate $tiles {
    if {[get_full_name $candidate] eq $tile_name} {
      set tile $candidate
    }
  }
  if {$tile eq ""} {
    stop "no tile instance is named $tile_name"
  }
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    stop "top SPEF: $message"
  }
  foreach copy $tiles {
    if {[catch {read_spef -path [get_full_name $copy] $::env(TILE_SPEF)} message]} {
      stop "tile SPEF on [get_full_name $copy]: $message"
    }
  }
} else {
  set tile_name ""
  if {[catch {read_spef $::env(TILE_SPEF)} message]} {
    stop "tile SPEF: $message"
  }
}
must "reading $::env(SDC)" {
  read_sdc $::env(SDC)
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set scene [sta::cmd_scene]
set pin_count [expr {[llength [get_pins -hierarchical -filter "is_hierarchical == 0" *]] + [llength [get_ports *]]}]

# ACTIVITY
set read [list read_vcd -nets -scope $scope]
if {[llength $range]} {
  lappend read -begin_time [lindex $range 0] -end_time [lindex $range 1]
}
lappend read $::env(VCD)
if {[catch {with_output_to_variable report $read} message]} {
  stop "reading $::env(VCD) under $scope: $message"
}
if {![regexp {Annotated (\d+) pin activities} $report -> annotated]} {
  stop "no activity read from $::env(VCD) under $scope"
}
set share [expr {double($annotated) / $pin_count}]
if {$share < $annotated_least} {
  stop [format "the dump annotates %.1f%% of the pins, below %.0f%%" [expr {100 * $share}] [expr {100 * $annotated_least}]]
}

# CELLS
# The top's own leaf cells, and the chosen tile copy's; or the tile's alone.
set cells {}
if {$level eq "block"} {
  foreach cell [get_cells -filter "ref_name != $tile_cell" *] {
    lappend cells top $cell
  }
  set pattern "[string map {\[ \\\[ \] \\\]} $tile_name]/*"
  set tile_cells [get_cells -filter "is_hierarchical == 0" $pattern]
} else {
  set tile_cells [get_cells -filter "is_hierarchical == 0" *]
}
if {[llength $tile_cells] == 0} {
  stop "no leaf cell found in the tile"
}
foreach cell $tile_cells {
  lappend cells tile $cell
}

# FIRST PASS: the dump's activity.
set design [sta::design_power $scene]
set total [lindex $design 3]
# The tiles' total is the sum over their leaf cells, so that the top's cells
# and the tiles' can be checked against the design's total.
set tiles_total 0.0
foreach copy [expr {$level eq "block" ? $tiles : {}}] {
  set copy_pattern "[string map {\[ \\\[ \] \\\]} [get_full_name $copy]]/*"
  foreach cell [get_cells -filter "is_hierarchical == 0" $copy_pattern] {
    set tiles_total [expr {$tiles_total + [lindex [sta::instance_power $cell $scene] 3]}]
  }
}
if {$level eq "tile"} {
  set tiles_total $total
}
set rows {}
foreach {row_level cell} $cells {
  lappend rows [list $row_level [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] \
    {*}[lrange [sta::instance_power $cell $scene] 0 3]]
}

# SECOND PASS: register data held still.
set registers {}
set data_pins {}
foreach {row_level cell} $cells {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {![get_property $lib_cell is_sequential]} {
    continue
  }
  lappend registers $cell
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      lappend data_pins $pin
    }
  }
}
if {[llength $registers] == 0} {
  stop "no register among the cells"
}
set_power_activity -pins $data_pins -activity 0 -duty 0.5
set still {}
foreach cell $registers {
  dict set still [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 3]
}

# TABLE
set out [open $::env(OUT).new w]
puts $out "# window $window"
puts $out [format "# total_w %.9e" $total]
puts $out [format "# tiles_w %.9e" $tiles_total]
puts $out "# tile_instance $tile_name"
puts $out "# annotated $annotated of $pin_count"
puts $out "# registers [llength $registers], data pins held [llength $data_pins]"
puts $out "level\tinstance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_only_w"
foreach row $rows {
  set name [lindex $row 1]
  set clock_only [expr {[dict exists $still $name] ? [format %.9e [dict get $still $name]] : "-"}]
  puts $out [join [list {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 6] {format %.9e $value}] $clock_only] "\t"]
}
close $out
file rename -force $::env(OUT).new $::env(OUT)
puts [format "Power instances: PASS (%s window, %d cells, block %.3f mW, tiles %.3f mW, %d registers)" \
  $window [llength $rows] [expr {1e3 * $total}] [expr {1e3 * $tiles_total}] [llength $registers]]
