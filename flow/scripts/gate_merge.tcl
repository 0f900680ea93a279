# CLOCK GATES IN PAIRS (the low-power build's tile, before the tree)
# Synthesis gives each enable several clock gates of five or six registers
# (release 1.1's tile: 576 gates on 72 enables), and every gate's clock pin
# (2.2 fF, over four register clock pins) hangs on the tree. Two gates of
# CLOCK_GATE_PATTERN on the same enable, scan enable and clock net, whose
# registers together number at most GATE_MERGE_MOST and which stand within
# GATE_MERGE_DISTANCE um of each other, become one: the kept gate drives
# both groups of registers and moves to their middle, the other goes. The
# gate's function is its enable's, so the registers see the same clock
# edges; the equivalence check on the final netlist proves it.
foreach name {CLOCK_GATE_PATTERN GATE_MERGE_MOST GATE_MERGE_DISTANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gate_merge.tcl: $name is not set"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set most $::env(GATE_MERGE_MOST)
set reach [expr {$::env(GATE_MERGE_DISTANCE) * $dbu}]

proc gate_net {gate pin} {
  set iterm [$gate findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "gate_merge.tcl: [$gate getName] has no net on $pin"
  }
  return [$iterm getNet]
}
proc gate_loads {gate} {
  set output [$gate findITerm GCLK]
  return [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
}
proc gate_middle {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Gates by enable, scan enable and clock net; each with its loads, which
# must all be register clock pins.
set classes {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
    continue
  }
  incr gates
  set loads [gate_loads $inst]
  set plain 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set plain 0
    }
  }
  if {!$plain || [llength $loads] == 0} {
    continue
  }
  set key [list [[gate_net $inst ENA] getName] [[gate_net $inst SE] getName] [[gate_net $inst CLK] getName]]
  dict lappend classes $key $inst
}
if {$gates == 0} {
  error "gate_merge.tcl: no clock gate matches $::env(CLOCK_GATE_PATTERN)"
}

# Nearest pairs first, each gate in one pair at most.
set merged 0
set removed {}
dict for {key members} $classes {
  set pairs {}
  for {set i 0} {$i < [llength $members]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $members]} {incr j} {
      set a [lindex $members $i]
      set b [lindex $members $j]
      if {[llength [gate_loads $a]] + [llength [gate_loads $b]] > $most} {
        continue
      }
      lassign [gate_middle [gate_loads $a]] ax ay
      lassign [gate_middle [gate_loads $b]] bx by
      set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$distance <= $reach} {
        lappend pairs [list $distance $a $b]
      }
    }
  }
  set taken {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance a b
    if {[dict exists $taken $a] || [dict exists $taken $b]} {
      continue
    }
    dict set taken $a 1
    dict set taken $b 1
    set net [gate_net $a GCLK]
    foreach iterm [gate_loads $b] {
      $iterm disconnect
      $iterm connect $net
    }
    set old [gate_net $b GCLK]
    lappend removed [$b getName]
    odb::dbInst_destroy $b
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
    lassign [gate_middle [gate_loads $a]] x y
    $a setLocation [expr {round($x)}] [expr {round($y)}]
    incr merged
  }
}
if {$merged == 0} {
  error "gate_merge.tcl: no two gates could be merged"
}
detailed_placement
puts "Gate merge: $merged pairs of clock gates merged, $gates gates before, [expr {$gates - $merged}] after"
