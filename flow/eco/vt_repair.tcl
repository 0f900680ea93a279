# SETUP REPAIR BY THRESHOLD-VOLTAGE SWAP
# An ECO on a routed database after the leakage recovery: on the worst path
# into each endpoint whose setup slack at SS in the functional mode is under
# ECO_REPAIR_TARGET ps, logic cells and registers become their faster twins
# (RVT to LVT, LVT to SLVT), of the same footprint, pins and pin shapes, so
# no wire changes. A swap stands only if it raises that endpoint's slack and
# leaves the hold slack of the cell's pins at the grade's hold guard band of
# the leakage recovery, or no worse than before.
#
# Environment: ECO_DB, ECO_SPEF, ECO_MODES with ECO_SDC_<mode>,
# ECO_LIBS_SLOW, ECO_LIBS_FAST, ECO_REPAIR_TARGET (ps), ECO_HOLD_GUARD (ps),
# ECO_OUT_DB, ECO_SWAPS, ECO_REPORT, and optionally ECO_SDC_ON_WIRES (1).

proc stop {text} {
  puts "FAIL  $text"
  puts "Vt repair: FAIL"
  exit 1
}

foreach name {ECO_DB ECO_SPEF ECO_MODES ECO_LIBS_SLOW ECO_LIBS_FAST ECO_REPAIR_TARGET ECO_HOLD_GUARD \
    ECO_OUT_DB ECO_SWAPS ECO_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set target [expr {double($::env(ECO_REPAIR_TARGET))}]
set hold_guard [expr {double($::env(ECO_HOLD_GUARD))}]

# DESIGN AND SCENES
if {[catch {read_db $::env(ECO_DB)} message]} {
  stop "reading $::env(ECO_DB): $message"
}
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
# ECO_SDC_ON_WIRES=1: the SDCs are read again on the extracted wires, so
# that the port budgets count from the register that the final report
# picks, as in the swap (flow/eco/vt_swap.tcl).
if {[info exists ::env(ECO_SDC_ON_WIRES)] && $::env(ECO_SDC_ON_WIRES) eq "1"} {
  foreach mode $::env(ECO_MODES) {
    set_mode $mode
    set ::clock_tree_built 1
    read_sdc -mode $mode $::env(ECO_SDC_$mode)
    set_propagated_clock [all_clocks]
  }
}
set_mode func

# Slacks of pins and paths are in the libraries' unit (ps); those of
# scenes are in seconds.
proc ps {seconds} { expr {$seconds * 1e12} }

proc hold_worst {cell} {
  set least 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# The faster twin of a cell, or nothing for clock gates, latches, cells on
# a clock net and cells that the layout flow marked dont_touch.
set db [ord::get_db]
set faster {R L L SL}
proc twin_of {inst} {
  global db faster
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL|ICG)} $master] || [$inst isDoNotTouch]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" \
        && !([regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      return ""
    }
  }
  set twin ${base}_ASAP7_75t_[dict get $faster $flavor]
  if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet $twin] eq ""} {
    return ""
  }
  return $twin
}

# REPAIR
set before_worst [sta::worst_slack -max]
set swaps {}
set refused 0
set start [clock seconds]
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes func_slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target]
  if {![llength $ends]} {
    break
  }
  set moved 0
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set twin [twin_of $inst]
      if {$twin eq ""} {
        continue
      }
      set master [[$inst getMaster] getName]
      set setup_before [get_property $endpoint slack_max]
      set hold_before [hold_worst $cell]
      replace_cell $cell $twin
      set setup_after [get_property $endpoint slack_max]
      set hold_after [hold_worst $cell]
      if {$setup_after > $setup_before + 0.1 && ($hold_after >= $hold_guard || $hold_after >= $hold_before)} {
        lappend swaps [list [get_full_name $cell] $master $twin]
        incr moved
      } else {
        replace_cell $cell $master
        incr refused
      }
      if {[get_property $endpoint slack_max] >= $target} {
        break
      }
    }
  }
  if {!$moved} {
    break
  }
}
set seconds [expr {[clock seconds] - $start}]

# RESULT
set after_worst [sta::worst_slack -max]
set left [llength [find_timing_paths -path_delay max -scenes func_slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $target]]
set hold_worst_after 1e30
foreach scene [sta::scenes] {
  set slack [ps [sta::worst_slack_scene $scene min]]
  if {$slack < $hold_worst_after} { set hold_worst_after $slack }
}

set out [open $::env(ECO_SWAPS) w]
foreach swap $swaps { puts $out [join $swap " "] }
close $out
write_db $::env(ECO_OUT_DB)

set report [open $::env(ECO_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Vt repair on $::env(ECO_DB)"
  puts $channel [format "target: setup %.1f ps at SS in func; hold guard %.1f ps" $target $hold_guard]
  puts $channel [format "swapped: %d, refused %d; %d s" [llength $swaps] $refused $seconds]
  puts $channel [format "worst setup over all scenes: before %.1f ps, after %.1f ps" $before_worst $after_worst]
  puts $channel [format "worst hold over all scenes after: %.1f ps" $hold_worst_after]
  puts $channel "endpoints still under the target: $left"
}
close $report

if {$hold_worst_after < 0} {
  puts "FAIL  hold slack $hold_worst_after ps after the repair"
  puts "Vt repair: FAIL"
  exit 1
}
puts "Vt repair: PASS"
