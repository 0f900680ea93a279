# LEAKAGE OF THE BLOCK AT ONE CORNER
# The block's leakage power under the workload at the corner of the given
# Liberty, split into the tile (mean of its copies), the top's own cells
# and the whole block. The activity is the gate-level workload run's dump,
# read over the whole run, so that leakage that depends on the cells' input
# states is weighted as in operation. The figures go to FIGURES as lines
# 'leakage LEVEL WATTS'; scripts/leakage_compare.py judges them.
#
# Environment: LIBERTY, TILE_NETLIST, TILE_SPEF, TOP_NETLIST, TOP_SPEF, SDC,
# VCD, FIGURES, and optionally SCOPE (the block in the dump).
set tile_cell smx_tile
set tile_count 16
set annotated_least 0.95

proc stop {text} {
  puts "FAIL  $text"
  puts "Leakage: FAIL (could not run)"
  exit 1
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC VCD FIGURES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name {LIBERTY TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC VCD} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "$name: cannot read $file"
    }
  }
}
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "palmas_smx_tb/dut"}]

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
must "reading the top's SPEF" {
  read_spef $::env(TOP_SPEF)
}
foreach tile $tiles {
  must "reading the tile's SPEF on [get_full_name $tile]" {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
must "reading $::env(SDC)" {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set top_cells [get_cells -filter "ref_name != $tile_cell" *]
set pin_count [expr {[llength [get_pins -hierarchical -filter "is_hierarchical == 0" *]] + [llength [get_ports *]]}]

# ACTIVITY
if {[catch {with_output_to_variable report {read_vcd -nets -scope $scope $::env(VCD)}} message]} {
  stop "reading $::env(VCD) under $scope: $message"
}
if {![regexp {Annotated (\d+) pin activities} $report -> annotated]} {
  stop "no activity read from $::env(VCD) under $scope"
}
set share [expr {double($annotated) / $pin_count}]
puts [format "activity: %d of %d pins annotated (%.1f%%)" $annotated $pin_count [expr {100 * $share}]]
if {$share < $annotated_least} {
  stop [format "the dump annotates %.1f%% of the pins, below %.0f%%" [expr {100 * $share}] [expr {100 * $annotated_least}]]
}

# LEAKAGE
# design_power and instance_power give internal, switching, leakage, total.
set block [lindex [sta::design_power $scene] 2]
set top 0.0
foreach cell $top_cells {
  set top [expr {$top + [lindex [sta::instance_power $cell $scene] 2]}]
}
if {!($block > 0) || !($top > 0)} {
  stop "no leakage read (block $block W, top $top W)"
}
set tile [expr {($block - $top) / $tile_count}]

set out [open $::env(FIGURES) w]
foreach {level value} [list tile $tile top $top block $block] {
  puts $out "leakage $level $value"
  puts [format "%-6s %10.4f uW" $level [expr {1e6 * $value}]]
}
close $out
puts "Leakage: measured"
