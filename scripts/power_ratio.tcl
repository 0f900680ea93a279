# TARGETS
set ratio_limit 15.0
set tile_cell smx_tile
set tile_count 16
set annotated_least 0.95

proc stop {text} {
  puts "FAIL  $text"
  puts "Idle power ratio: FAIL (could not run)"
  exit 1
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

# INPUTS
foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC VCD BENCH_LOG} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "$name: cannot read $file"
    }
  }
}
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "palmas_smx_tb/dut"}]
set propagated [expr {[info exists ::env(PROPAGATED_CLOCKS)] && $::env(PROPAGATED_CLOCKS)}]

# WINDOWS
# The workload run that wrote the dump prints its windows in ns.
set log [open $::env(BENCH_LOG)]
set text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $text]} {
  stop "the workload run in $::env(BENCH_LOG) did not pass"
}
set windows {}
foreach window {busy idle} {
  foreach edge {start end} {
    if {![regexp -line "^FIGURE ${window}_${edge}_ns (\[0-9.\]+)" $text -> value]} {
      stop "no ${window}_${edge}_ns figure in $::env(BENCH_LOG)"
    }
    dict set windows $window $edge $value
  }
}

# The windows are given to the reader in the dump's own time steps.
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
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "top SPEF: $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(TILE_SPEF)} message]} {
    stop "tile SPEF on [get_full_name $tile]: $message"
  }
}
must "reading $::env(SDC)" {
  read_sdc $::env(SDC)
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set scene [sta::cmd_scene]
set top_cells [get_cells -filter "ref_name != $tile_cell" *]
# The reader counts the top's ports with the cells' pins.
set pin_count [expr {[llength [get_pins -hierarchical -filter "is_hierarchical == 0" *]] + [llength [get_ports *]]}]

# OPEN CLOCK GATES
# FAULT=gates_open gives every gated clock the clock's own activity in the
# idle window, as if the gates stayed open once the lanes had drained. After
# the clock tree a gate drives buffers, so the activity follows the tree's
# buffers and inverters down to the registers.
set gated_pins {}
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "gates_open"} {
  set outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == output"]
  while {[llength $outputs]} {
    set next {}
    foreach output $outputs {
      lappend gated_pins $output
      foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        lappend gated_pins $pin
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        }
      }
    }
    set outputs $next
  }
}

# POWER IN EACH WINDOW
set power {}
foreach window {busy idle} {
  set begin [expr {round([dict get $windows $window start] * $steps_per_ns)}]
  set end [expr {round([dict get $windows $window end] * $steps_per_ns)}]
  set read [list read_vcd -nets -scope $scope -begin_time $begin -end_time $end $::env(VCD)]
  if {[catch {with_output_to_variable report $read} message]} {
    stop "reading $::env(VCD) under $scope: $message"
  }
  if {![regexp {Annotated (\d+) pin activities} $report -> annotated]} {
    stop "no activity read from $::env(VCD) under $scope"
  }
  set share [expr {double($annotated) / $pin_count}]
  puts [format "%-5s %9.3f to %9.3f ns, %d of %d pins annotated (%.1f%%)" $window \
    [dict get $windows $window start] [dict get $windows $window end] $annotated $pin_count [expr {100 * $share}]]
  if {$share < $annotated_least} {
    stop [format "the dump annotates %.1f%% of the pins in the %s window, below %.0f%%" [expr {100 * $share}] $window [expr {100 * $annotated_least}]]
  }
  if {$window eq "idle" && [llength $gated_pins] > 0} {
    set_power_activity -pins $gated_pins -activity 2 -duty 0.5 -clock clk
    puts "Opened every clock gate in the idle window in memory ([llength $gated_pins] pins)"
  }

  set total [lindex [sta::design_power $scene] 3]
  set top 0.0
  foreach cell $top_cells {
    set top [expr {$top + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  dict set power $window block $total
  dict set power $window top $top
  dict set power $window tile [expr {($total - $top) / $tile_count}]
  puts "\nPower in the $window window"
  report_power
}

# REPORT
set failures 0
puts [format "\n%-22s %12s %12s %8s" level busy_mW idle_mW idle%]
foreach {level label} [list tile "tile (mean of $tile_count)" top "top's own cells" block "block"] {
  set busy [dict get $power busy $level]
  set idle [dict get $power idle $level]
  if {$busy <= 0} {
    stop "no busy power at level $level"
  }
  set ratio [expr {100 * $idle / $busy}]
  dict set power ratio $level $ratio
  puts [format "%-22s %12.3f %12.3f %7.2f%%" $label [expr {1e3 * $busy}] [expr {1e3 * $idle}] $ratio]
}
set ratio [dict get $power ratio block]
if {$ratio > $ratio_limit} {
  puts [format "FAIL  block idle power is %.2f%% of full load, above %.0f%%" $ratio $ratio_limit]
  incr failures
}
# SUMMARY
set figures [format "block %.2f%% (%.3f of %.3f mW), tile %.2f%%, top %.2f%%, limit %.0f%%" $ratio \
  [expr {1e3 * [dict get $power idle block]}] [expr {1e3 * [dict get $power busy block]}] \
  [dict get $power ratio tile] [dict get $power ratio top] $ratio_limit]
if {$failures == 0} {
  puts "Idle power ratio: PASS ($figures)"
} else {
  puts "Idle power ratio: FAIL ($figures)"
}

# FULL LOAD
# A build with a target on full load gives it as FULL_LOAD_MW; the target
# is judged on its own line, beside the ratio.
set full_load [expr {1e3 * [dict get $power busy block]}]
if {[info exists ::env(FULL_LOAD_MW)] && $::env(FULL_LOAD_MW) ne ""} {
  if {![string is double -strict $::env(FULL_LOAD_MW)]} {
    stop "FULL_LOAD_MW is $::env(FULL_LOAD_MW), not a number"
  }
  if {$full_load > $::env(FULL_LOAD_MW)} {
    puts [format "Full load: FAIL (block %.3f mW, at most %s mW)" $full_load $::env(FULL_LOAD_MW)]
    incr failures
  } else {
    puts [format "Full load: PASS (block %.3f mW, at most %s mW)" $full_load $::env(FULL_LOAD_MW)]
  }
}
if {$failures} {
  exit 1
}
