proc stop {text} {
  puts "FAIL  $text"
  puts "Size down: FAIL"
  exit 1
}

set required {ECO_DB ECO_SPEF ECO_MODES ECO_LIBS_SLOW ECO_LIBS_FAST SIZE_DONT_USE SIZE_FILL_CELLS
  SIZE_LIMIT_MARGIN SIZE_OUT_DB SIZE_CHANGES SIZE_REPORT}
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set margin $::env(SIZE_LIMIT_MARGIN)
if {![string is double -strict $margin] || $margin < 0 || $margin >= 100} {
  stop "SIZE_LIMIT_MARGIN must be a percentage, not '$margin'"
}
set limit_share [expr {1.0 - $margin / 100.0}]

# GUARD BANDS
# The leakage recovery's bands of the 1100 grade (flow/eco/vt_swap.tcl),
# where a cell may take a path's setup slack and no further. The tile's is
# read against flat timing here, not against the tile's own timer, because
# each cell's slack comes from the flat table and moves by what this
# session measures. 13 ps then covers the own timer's reading of the same
# change in another context (up to 12.0 ps apart at the tanh products
# between the two timers) and the new wires of the touched nets. The
# leakage recovery that follows on the sized tile reads a flat table of the
# sized layouts in the same way (ECO_FLAT in vt_swap.tcl), so it takes no
# more than the band either. The top's cells are timed by the same timer
# and tile views as in the recovery, so its bands hold unchanged.
set guard_bands {
  smx_tile   {setup 13 hold 11}
  palmas_smx {setup 27 hold 17}
}

# DESIGN AND SCENES
if {[catch {read_db $::env(ECO_DB)} message]} {
  stop "reading $::env(ECO_DB): $message"
}
set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]
if {![dict exists $guard_bands $design]} {
  stop "no guard band for $design"
}
set setup_guard [dict get $guard_bands $design setup]
set hold_guard [dict get $guard_bands $design hold]
foreach corner {SLOW FAST} {
  foreach lib $::env(ECO_LIBS_$corner) {
    if {![file readable $lib]} {
      stop "cannot read $lib"
    }
    read_liberty $lib
  }
}
set ::clock_tree_built 1
foreach mode $::env(ECO_MODES) {
  if {![info exists ::env(ECO_SDC_$mode)]} {
    stop "ECO_SDC_$mode is not set"
  }
  read_sdc -mode $mode $::env(ECO_SDC_$mode)
}
read_spef -name extracted $::env(ECO_SPEF)
foreach mode $::env(ECO_MODES) {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_[string toupper $corner]) -spef extracted
  }
}
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# The SDCs are read again on the extracted wires. Their port budgets count
# from the register nearest the mean clock arrival, and the pick made
# before the parasitics were read is another register than the one that
# the final report and the sign-off use (on the top, 30 ps apart at
# scan_out[0]).
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  set ::clock_tree_built 1
  read_sdc -mode $mode $::env(ECO_SDC_$mode)
  set_propagated_clock [all_clocks]
}

# FLAT SLACK TABLE
# The tile's cells are judged by the flat run's setup slack, worst over the
# sixteen copies and over the tables given (one a mode). A table must end
# on its count line.
set flat {}
set flat_files [expr {[info exists ::env(SIZE_FLAT)] ? $::env(SIZE_FLAT) : ""}]
if {$design eq "smx_tile" && ![llength $flat_files]} {
  stop "the tile needs its flat slack tables (SIZE_FLAT)"
}
foreach file $flat_files {
  if {![file readable $file]} {
    stop "cannot read the flat slack table $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^flat setup slack \S+ 16 copies } [lindex $lines 0]]} {
    stop "$file: no header line"
  }
  if {![regexp {^end (\d+) pins$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    stop "$file: the count line is missing or does not match its [expr {[llength $lines] - 2}] rows"
  }
  foreach line [lrange $lines 1 end-1] {
    if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+)$} $line -> name slack]} {
      stop "$file: unparsed line '$line'"
    }
    if {![dict exists $flat $name] || $slack < [dict get $flat $name]} {
      dict set flat $name $slack
    }
  }
}

proc pin_key {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  string map {\\ ""} [get_full_name $pin]
}

proc watched_pins {cell} {
  set pins [get_pins -of_objects $cell]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    lappend pins {*}[get_ports -quiet -of_objects $net]
  }
  return $pins
}

proc slacks {pins side} {
  lmap pin $pins {
    set slack [get_property $pin slack_$side]
    expr {$slack eq "" || $slack > 1e20 ? "" : $slack}
  }
}

# A pin's flat slack after a change is its flat slack in the table, moved
# by all that this session reads at the pin since its start, so that the
# changes along one path add up.
proc setup_holds {pins before after} {
  foreach pin $pins was $before now $after {
    if {$was eq "" || $now eq ""} {
      continue
    }
    if {$now < $::setup_guard && $now < $was} {
      return 0
    }
    if {[dict size $::flat]} {
      set key [pin_key $pin]
      if {![dict exists $::flat $key] || ![dict exists $::own_start $key]} {
        continue
      }
      set estimate [expr {[dict get $::flat $key] + $now - [dict get $::own_start $key]}]
      if {$estimate < $::setup_guard && $now < $was} {
        return 0
      }
    }
  }
  return 1
}

proc hold_holds {before after} {
  foreach was $before now $after {
    if {$was ne "" && $now ne "" && $now < $::hold_guard && $now < $was} {
      return 0
    }
  }
  return 1
}

# LIMITS WITH MARGIN
# The worst slew and capacitance on each net that a cell drives, over all
# scenes, against the share of its limit that the margin leaves.
proc limit_ratio {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -net $net -verbose
    }
    set found 0
    foreach {limit value} {{\nmax slew\s+([0-9.]+)\n} {\nslew\s+([0-9.]+)\n}
      {\nmax capacitance\s+([0-9.]+)\n} {\ncapacitance\s+([0-9.]+)\n}} {
      if {[regexp $limit $text -> most] && [regexp $value $text -> have] && $most > 0} {
        set worst [expr {max($worst, $have / $most)}]
        incr found
      }
    }
    if {$found == 0} {
      stop "no slew or capacitance check read on [get_full_name $net]: $text"
    }
  }
  return $worst
}

proc violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {VIOLATED} $text]
}

# DRIVE LADDERS
# Cells of one function and flavour by drive (BUFx4f and BUFx4 both drive
# 4). A cell steps to the largest drive below its own that is not barred.
set ladders {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive fine flavor]} {
    continue
  }
  set barred 0
  foreach pattern $::env(SIZE_DONT_USE) {
    if {[string match $pattern $name]} {
      set barred 1
    }
  }
  if {$barred || [$db findMaster $name] eq "NULL"} {
    continue
  }
  set strength [expr {[string map {p .} $drive] + 0.0}]
  dict set ladders "$function $flavor" $name $strength
}

proc next_smaller {master} {
  if {![regexp {^(.*?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fine flavor]} {
    return ""
  }
  if {![dict exists $::ladders "$function $flavor"]} {
    return ""
  }
  set strength [expr {[string map {p .} $drive] + 0.0}]
  set width [[$::db findMaster $master] getWidth]
  set best ""
  set best_strength -1
  dict for {name other} [dict get $::ladders "$function $flavor"] {
    if {$other >= $strength || $other < $best_strength || [[$::db findMaster $name] getWidth] > $width} {
      continue
    }
    if {$other > $best_strength || [regexp "x\[0-9p\]+${fine}_" $name]} {
      set best $name
      set best_strength $other
    }
  }
  return $best
}

# OWN SLACK AT THE START
set own_start {}
if {[dict size $flat]} {
  foreach pin [concat [get_pins -of_objects [get_cells -hierarchical *]] [get_ports *]] {
    set key [pin_key $pin]
    set slack [get_property $pin slack_max]
    if {[dict exists $flat $key] && $slack ne "" && $slack < 1e20} {
      dict set own_start $key $slack
    }
  }
}

# PORT PATHS
# On the top the cell that drives each output port, and the buffers and
# inverters in a chain behind it, keep their cells. The port budgets count
# from one register near the mean clock arrival, and a pick of another
# register moves a port path's slack by up to 30 ps (its share of the
# clock tree with the launching register), so their slack in this session
# is no margin to spend. The tile's ports are judged by the flat table
# instead, which times them from the top's own registers.
set port_path {}
if {![dict size $flat]} {
  foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -quiet [get_full_name $port]]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [string map {\\ ""} [get_full_name $cell]]
      if {[dict exists $port_path $name]} {
        break
      }
      dict set port_path $name 1
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        break
      }
      set net [get_nets -quiet -of_objects $inputs]
    }
  }
}

# CANDIDATES
# Logic cells with a smaller drive. Registers, latches and clock gates keep
# their cells (the top's port registers and the clock arrival with them),
# as do dont_touch cells (the port buffers) and every cell with a pin on a
# clock net: the trunk, the root delay buffer, the gates and the buffers
# behind them stay as built. The hold buffers of the repairs keep theirs
# too: at their light loads a smaller buffer is faster, and on the tile's
# input paths two sized hold buffers took hold at FF from 10.2 to 8.6 ps
# in the final report, which reads the port budgets on extracted wires.
set candidates {}
set kept {register 0 clock 0 dont_touch 0 hold 0 port 0 flat 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
    continue
  }
  set smaller [next_smaller $master]
  if {$smaller eq ""} {
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    dict incr kept register
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr kept hold
    continue
  }
  if {[dict exists $port_path [$inst getName]]} {
    dict incr kept port
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    dict incr kept clock
    continue
  }
  set pins [get_pins -of_objects $cell]
  set key 1e30
  foreach pin $pins slack [slacks $pins max] {
    if {$slack eq ""} {
      continue
    }
    if {[dict size $flat]} {
      set name [pin_key $pin]
      if {![dict exists $flat $name]} {
        stop "[get_full_name $pin] is timed here but has no row in the flat slack table"
      }
      set slack [dict get $flat $name]
    }
    set key [expr {min($key, $slack)}]
  }
  if {$key < $setup_guard} {
    dict incr kept flat
    continue
  }
  lappend candidates [list $key [$inst getName] $master $smaller]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

proc scene_slacks {} {
  lmap scene [sta::scenes] {
    format "%-12s setup %8.1f ps  hold %8.1f ps" [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
}
set before_slacks [scene_slacks]
set before_worst {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    dict set before_worst [$scene name] $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
  }
}
set before_violations [violations]
set before_area [format %.3f [expr {[rsz::design_area] * 1e12}]]

# SIZING
# Each cell steps down once, in order of slack, and goes back at once
# unless setup and hold at its watched pins and in the design, and the
# limits on its nets with the margin, all hold.
set changes {}
set refused {setup 0 hold 0 limits 0 place 0}
set largest_share 0.0
set started [clock milliseconds]
set start_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set start_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
foreach candidate $candidates {
  lassign $candidate key name master smaller
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set old_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set cell [get_cells $name]
  set pins [watched_pins $cell]
  set setup_before [slacks $pins max]
  set hold_before [slacks $pins min]
  if {![replace_cell $cell $smaller]} {
    dict incr refused place
    continue
  }
  $inst setLocation {*}[lrange $old_box 0 1]
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $old_box 2] || [$box yMax] > [lindex $old_box 3]} {
    replace_cell $cell $master
    $inst setLocation {*}[lrange $old_box 0 1]
    dict incr refused place
    continue
  }
  set reason ""
  if {![setup_holds $pins $setup_before [slacks $pins max]]} {
    set reason setup
  } elseif {![hold_holds $hold_before [slacks $pins min]]} {
    set reason hold
  } elseif {[set ratio [limit_ratio $cell]] > $limit_share} {
    set reason limits
  } else {
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$setup_after < $setup_guard && $setup_after < $start_setup} {
      set reason setup
    } elseif {$hold_after < $hold_guard && $hold_after < $start_hold} {
      set reason hold
    }
  }
  if {$reason eq ""} {
    lappend changes [list $name $master $smaller]
    set largest_share [expr {max($largest_share, $ratio)}]
  } else {
    replace_cell $cell $master
    $inst setLocation {*}[lrange $old_box 0 1]
    dict incr refused $reason
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# CHECKS
set after_slacks [scene_slacks]
set after_violations [violations]
set failures {}
foreach scene [sta::scenes] {
  foreach {side guard} [list max $setup_guard min $hold_guard] {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set before [dict get $before_worst [$scene name] $side]
    if {$slack < $guard && $slack < $before - 0.05} {
      lappend failures [format "%s %s slack %.1f ps is under the guard band of %s ps and below its %.1f ps at the start" \
        [$scene name] [dict get {max setup min hold} $side] $slack $guard $before]
    }
  }
}
if {$after_violations > $before_violations} {
  lappend failures "limit violations rose from $before_violations to $after_violations"
}
set after_area [format %.3f [expr {[rsz::design_area] * 1e12}]]

# PLACEMENT
# The smaller cells keep their origins; the sites that they leave get
# fillers, as in the flow's fill step.
filler_placement $::env(SIZE_FILL_CELLS)
if {[catch {check_placement} message]} {
  lappend failures "placement check: $message"
}

# ROUTING
# The changes are taken back and made again inside the global router's
# incremental session, so that it routes the touched nets alone. Their old
# wires go, since the pins moved within the cells, and the detailed router
# routes them anew around the wires that stay.
foreach change $changes {
  lassign $change name master smaller
  set inst [$block findInst $name]
  set location [$inst getLocation]
  replace_cell [get_cells $name] $master
  $inst setLocation {*}$location
}
global_route -start_incremental
set touched {}
foreach change $changes {
  lassign $change name master smaller
  set inst [$block findInst $name]
  set location [$inst getLocation]
  replace_cell [get_cells $name] $smaller
  $inst setLocation {*}$location
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -droute_end_iter 64 -verbose 1
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  lappend failures "$unrouted of the [dict size $touched] touched nets have no wires after routing"
}

# OUTPUTS
set out [open $::env(SIZE_CHANGES) w]
foreach change $changes {
  puts $out [join $change " "]
}
close $out
write_db $::env(SIZE_OUT_DB)

set by_type {}
foreach change $changes {
  dict incr by_type "[lindex $change 1] [lindex $change 2]"
}
set report [open $::env(SIZE_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Size down on $::env(ECO_DB)"
  puts $channel "guard bands: setup $setup_guard ps, hold $hold_guard ps[expr {[dict size $flat] ? " (setup against flat timing)" : ""}]"
  puts $channel "limit margin: $margin% (slew and capacitance at most [format %.0f [expr {100 * $limit_share}]]% of the limit)"
  puts $channel [format "candidates: %d logic cells; kept: %d registers and clock gates, %d on clock nets, %d dont_touch, %d hold buffers, %d on port paths, %d under the band" \
    [llength $candidates] [dict get $kept register] [dict get $kept clock] [dict get $kept dont_touch] [dict get $kept hold] \
    [dict get $kept port] [dict get $kept flat]]
  puts $channel [format "sized: %d; refused for setup %d, hold %d, limits %d, placement %d; %.1f s" [llength $changes] \
    [dict get $refused setup] [dict get $refused hold] [dict get $refused limits] [dict get $refused place] $seconds]
  puts $channel [format "largest slew or load on the sized cells' nets: %.1f%% of its limit" [expr {100 * $largest_share}]]
  puts $channel "area: before $before_area um2, after $after_area um2"
  puts $channel "touched nets: [dict size $touched], routed again"
  puts $channel "limit violations: before $before_violations, after $after_violations"
  puts $channel "worst slack before:"
  foreach line $before_slacks { puts $channel "  $line" }
  puts $channel "worst slack after (wires of the touched nets as before):"
  foreach line $after_slacks { puts $channel "  $line" }
  puts $channel "sized, by cell:"
  foreach {pair count} [lsort -stride 2 -integer -decreasing -index 1 $by_type] {
    puts $channel [format "  %-44s %d" $pair $count]
  }
}
close $report

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL  $failure" }
  puts "Size down: FAIL"
  exit 1
}
puts "Size down: PASS"
