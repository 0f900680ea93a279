# REPEATER CELL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell $::env(REPEATER_CELL)
# Cells are read from the first corner's libraries, the slow one.
proc repeater_drive {name} {
  foreach port [get_lib_pins -of_objects [sta::find_liberty_cell $name]] {
    if {[get_property $port direction] eq "output"} {
      return [get_property $port drive_resistance]
    }
  }
  error "repeaters.tcl: $name has no output"
}

set cell [sta::find_liberty_cell $repeater_cell]
if {$cell eq "NULL" || ![$cell is_buffer]} {
  error "repeaters.tcl: REPEATER_CELL $repeater_cell is no buffer of the libraries"
}
set repeater_width [expr {[[[ord::get_db] findMaster $repeater_cell] getWidth] / double($dbu)}]
set repeater_drive [repeater_drive $repeater_cell]

# SPINE ROWS
# Only the spine keeps rows, so their extent is where repeaters may stand.
set row_x0 1e9
set row_y0 1e9
set row_x1 -1e9
set row_y1 -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin] / double($dbu))}]
  set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
  set row_x1 [expr {max($row_x1, [$box xMax] / double($dbu))}]
  set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
}
# Cells keep 1 um off the west and east edges, where the stream pins fan out.
set row_x0 [expr {$row_x0 + 1.5}]
set row_x1 [expr {$row_x1 - 1.5 - $repeater_width}]
set row_y1 [expr {$row_y1 - 0.27}]

proc repeater_is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer] && ![$inst isDoNotTouch]}]
}

proc repeater_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "repeaters.tcl: [$inst getName] has no output"
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "repeaters.tcl: [$inst getName] has no input"
}

proc repeater_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The weakest cell of the same function and flavour that drives at least as
# hard as the repeater, or the strongest where none does.
proc repeater_match {inst drive} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  regexp {^(.*?)x[0-9p]+f?(_.*)$} [get_name $cell] -> family flavor
  set best ""
  set best_drive 0.0
  set strongest ""
  set strongest_drive 1e9
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {![regexp "^${family}x\\d+f?${flavor}\$" $name]} {
      continue
    }
    set skip 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set resistance [repeater_drive $name]
    if {$resistance <= $drive && $resistance > $best_drive} {
      set best $name
      set best_drive $resistance
    }
    if {$resistance < $strongest_drive} {
      set strongest $name
      set strongest_drive $resistance
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

proc repeater_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The buffers below a driver, through buffers only, and the pins that they
# and the driver feed in the end.
proc repeater_tree {root} {
  set buffers {}
  set leaves {}
  set nets [list [$root getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater_is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[repeater_output $inst] getNet]
      } else {
        lappend leaves $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      return {}
    }
  }
  return [list $buffers $leaves]
}

# LONG NETS BY QUERY
# Into the tiles: back from each tile pin of the input patterns, through
# buffers, to the first other driver (a west-stage register's output, the
# stall register's inverter). Out of them: the tile pins of the output
# patterns themselves.
set roots {}
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set group ""
    foreach pattern $::env(REPEATER_TILE_INPUTS) {
      if {[$iterm isInputSignal] && [string match $pattern $pin]} {
        set group [string trimright $pattern *]
      }
    }
    foreach pattern $::env(REPEATER_TILE_OUTPUTS) {
      if {[$iterm isOutputSignal] && [string match $pattern $pin]} {
        set group [string trimright $pattern *]
      }
    }
    if {$group eq ""} {
      continue
    }
    set root $iterm
    while {[$root isInputSignal]} {
      set driver [repeater_driver [$root getNet]]
      if {$driver eq ""} {
        set root ""
        break
      }
      set root $driver
      if {[repeater_is_buffer [$root getInst]]} {
        set root [repeater_input [$root getInst]]
      }
    }
    if {$root ne "" && ![dict exists $roots $root]} {
      dict set roots $root $group
      dict incr groups $group
    }
  }
}
foreach pattern [concat $::env(REPEATER_TILE_INPUTS) $::env(REPEATER_TILE_OUTPUTS)] {
  if {![dict exists $groups [string trimright $pattern *]]} {
    error "repeaters.tcl: no net reaches a tile pin of $pattern"
  }
}

# CLOCK ARRIVAL BEFORE
# The tree is release 1.1's, and legalizing the repeaters must not move the
# registers' clock: the arrival at each register is taken before and after.
set ::clock_tree_built 1
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}
estimate_parasitics -placement
set arrival_before [::clock_arrival::sinks $::env(CLOCK_PORT)]

# OLD BUFFERS OUT
set trees {}
set old {}
set kept 0
set fanout_trees 0
set unloaded 0
set removals {}
dict for {root group} $roots {
  set tree [repeater_tree $root]
  if {$tree eq ""} {
    incr kept
    continue
  }
  lassign $tree buffers leaves
  set spine_loads [llength [lmap leaf $leaves {expr {[[[$leaf getInst] getMaster] isBlock] ? [continue] : $leaf}}]]
  if {![llength $leaves]} {
    incr unloaded
    continue
  }
  if {$spine_loads > $::env(REPEATER_MAX_SPINE_LOADS)} {
    incr fanout_trees
    continue
  }
  dict set trees $root $leaves
  foreach buffer $buffers {
    dict incr old [[$buffer getMaster] getName]
    lappend removals [get_cells [$buffer getName]]
  }
}
if {[llength $removals]} {
  remove_buffers $removals
}
set removed [tcl::mathop::+ 0 {*}[dict values $old]]
puts "Repeaters: $removed buffers out of [dict size $trees] nets ([join [lsort [dict keys $old]] {, }]); kept as they are: $kept nets with a port, $fanout_trees with more than $::env(REPEATER_MAX_SPINE_LOADS) spine loads; $unloaded tile pins without loads"

# NEW REPEATERS
# An inverter or buffer that drives a long net takes the repeater's drive
# (repeater_match). Along each side of a driver the wire runs first to the
# rows and then along them. The first repeater stands where the driver's
# own segment ends, which is REPEATER_SPACING shortened by the driver's
# drive resistance against the repeater's and shared among the sides it
# feeds; the others stand evenly on the rest, at most REPEATER_SPACING
# apart. Each pin takes the last repeater before it.
set spacing $::env(REPEATER_SPACING)
set inserted {}
set summary {}
set resized {}
dict for {root leaves} $trees {
  set group [dict get $roots $root]
  lassign [repeater_xy $root] x0 y0
  set points [lmap leaf $leaves {repeater_xy $leaf}]
  if {$y0 >= $row_y0 && $y0 <= $row_y1} {
    set trunk $y0
  } else {
    set mean [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set trunk [expr {min(max($mean, $row_y0), $row_y1)}]
  }
  set rise [expr {abs($y0 - $trunk)}]
  set driver [$root getInst]
  if {![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]} {
    set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
    if {[$cell is_inverter] || [$cell is_buffer]} {
      set match [repeater_match $driver $repeater_drive]
      if {$match ne [get_name $cell]} {
        replace_cell [get_cells [$driver getName]] $match
        dict incr resized "[get_name $cell] to $match"
      }
    }
  }
  set drive [get_property [[sta::find_pin [repeater_pin_name $root]] liberty_port] drive_resistance]
  set sides [llength [lsort -unique [lmap point $points {expr {[lindex $point 0] < $x0 ? -1 : 1}}]]]
  set first [expr {$spacing * min(1.0, $repeater_drive / $drive) / $sides}]
  foreach side {-1 1} {
    set far 0.0
    set reach 0.0
    set members {}
    foreach leaf $leaves point $points {
      lassign $point x y
      set run [expr {$side * ($x - $x0)}]
      if {$run < 0 || ($run == 0 && $side < 0)} {
        continue
      }
      lappend members [list $leaf $run]
      set far [expr {max($far, $rise + $run + abs($y - $trunk))}]
      set reach [expr {max($reach, $run)}]
    }
    if {$far <= $first} {
      continue
    }
    set count [expr {int(ceil(($far - $first) / $spacing))}]
    set step [expr {($far - $first) / $count}]
    set runs {}
    for {set index 1} {$index <= $count} {incr index} {
      lappend runs [expr {min(max($first + ($index - 1) * $step - $rise, 0.0), $reach)}]
    }
    set next ""
    for {set index $count} {$index >= 1} {incr index -1} {
      set run [lindex $runs [expr {$index - 1}]]
      set upper [expr {$index < $count ? [lindex $runs $index] : 1e9}]
      set loads [lmap member $members {
        lassign $member leaf distance
        expr {$distance >= $run && ($distance < $upper || $index == $count) ? $leaf : [continue]}
      }]
      if {$next ne ""} {
        lappend loads [repeater_input $next]
      }
      if {![llength $loads]} {
        continue
      }
      set x [expr {min(max($x0 + $side * $run, $row_x0), $row_x1)}]
      set pins [lmap load $loads {sta::find_pin [repeater_pin_name $load]}]
      set next [insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location [list $x $trunk] \
        -buffer_name wire -net_name wire_net]
      lappend inserted $next
      dict incr summary $group
    }
  }
}
detailed_placement

# CLOCK ARRIVAL AFTER
estimate_parasitics -placement
dict for {corner pins} [::clock_arrival::sinks $::env(CLOCK_PORT)] {
  set shifts [lmap {pin arrival} $pins {expr {$arrival - [dict get $arrival_before $corner $pin]}}]
  set largest [tcl::mathfunc::max {*}[lmap shift $shifts {expr {abs($shift)}}]]
  puts [format "Repeaters: clock arrival at %s moved by %.2f ps on the mean, by %.2f ps at most at one of %d registers" \
    $corner [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}] $largest [llength $shifts]]
}
puts "Repeaters: [llength $inserted] of $repeater_cell at up to $spacing um ([join [lmap {group count} $summary {list $group $count}] {, }])"
puts "Repeaters: drivers resized, [join [lmap {change count} $resized {list $change $count}] {, }]"

source $::env(REPEATER_NEXT_TCL)
