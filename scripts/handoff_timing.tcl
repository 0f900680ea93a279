# TARGETS
# The value that each mode holds scan_en at.
set scan_enable {func 0 shift 1}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set failures 0

proc short {file} {
  return "[file tail [file dirname $file]]/[file tail $file]"
}

proc record {verdict file text} {
  puts [format "%-5s %s: %s" $verdict [short $file] $text]
  set out [open $::env(RESULT) a]
  puts $out "$verdict\t[short $file]\t$text"
  close $out
}

proc fail {file text} {
  incr ::failures
  record FAIL $file $text
}

proc stop {text} {
  puts "FAIL  $text"
  puts "Read-back of the $::level $::mode timing views: FAIL (could not run)"
  exit 1
}

proc finish {} {
  if {$::failures} {
    puts "Read-back of the $::level $::mode timing views: FAIL ($::failures)"
    exit 1
  }
  puts "Read-back of the $::level $::mode timing views: PASS"
  exit 0
}

# INPUTS
if {![dict exists $scan_enable $mode]} {
  stop "MODE must be one of [dict keys $scan_enable]"
}
foreach name {LEVEL LIBS_SS LIBS_FF NETLIST SPEF_SS SPEF_FF SDC RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name {LIBS_SS LIBS_FF NETLIST SPEF_SS SPEF_FF SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "$name: cannot read $file"
    }
  }
}

# LIBRARIES
# The kit's libraries and, at the top, the tile's views of each corner.
define_corners ss ff
foreach corner {ss ff} {
  foreach file $::env(LIBS_[string toupper $corner]) {
    if {[catch {read_liberty -corner $corner $file} message]} {
      stop "[file tail $file]: $message"
    }
  }
}

# NETLIST
set netlist $::env(NETLIST)
if {[catch {read_verilog $netlist} message]} {
  fail $netlist "read_verilog: $message"
  finish
}
if {[catch {link_design $level} linked] || !$linked} {
  fail $netlist "link_design $level failed"
  finish
}
set instances [get_cells -hierarchical *]
set unbound {}
foreach instance $instances {
  if {[get_property $instance liberty_cell] eq ""} {
    lappend unbound [get_full_name $instance]
  }
}
if {[llength $unbound]} {
  fail $netlist "[llength $unbound] instances without a Liberty cell, such as [lrange $unbound 0 2]"
  finish
}
record PASS $netlist "sta read_verilog and link_design $level at SS and FF: [llength $instances] instances, every one bound to a Liberty cell"

# PARASITICS
# A driver may go without parasitics only where its net has no load, as at
# an unused output of an adder cell.
foreach corner {ss ff} {
  set spef $::env(SPEF_[string toupper $corner])
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail $spef "read_spef: $message"
    continue
  }
}
if {$failures} {
  finish
}
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  stop "no parasitic annotation report"
}
set loaded {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    set others [llength [get_pins -quiet -of_objects $net]]
    incr others [llength [get_ports -quiet -of_objects $net]]
    if {$others > 1} {
      lappend loaded $name
    }
  }
}
foreach corner {ss ff} {
  set spef $::env(SPEF_[string toupper $corner])
  if {[llength $loaded] || $partial} {
    fail $spef "[llength $loaded] drivers with loads but without parasitics (such as [lrange $loaded 0 2]) and $partial partly annotated"
  } else {
    record PASS $spef "sta read_spef -corner $corner on the linked netlist: every driver with a load annotated ($unannotated without a load left out)"
  }
}
if {$failures} {
  finish
}

# CONSTRAINTS
# The file must stand alone: no source line, port budgets resolved against
# register pins, and scan_en held at the mode's value.
set sdc $::env(SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M} $text]} {
  fail $sdc "sources another file"
  finish
}
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
if {$referenced == 0} {
  fail $sdc "no port delay against a register pin, so the budgets were not resolved on the clock tree"
  finish
}
set held [dict get $scan_enable $mode]
if {![regexp -line {^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]} $text -> value] || $value ne $held} {
  fail $sdc "scan_en is not held at $held"
  finish
}
if {[catch {read_sdc $sdc} message]} {
  fail $sdc "read_sdc: $message"
  finish
}
set clocks [all_clocks]
if {![llength $clocks]} {
  fail $sdc "no clock"
  finish
}
set ideal [lmap clock $clocks { if {[$clock is_propagated]} continue; get_name $clock }]
if {[llength $ideal]} {
  fail $sdc "ideal clocks: $ideal"
  finish
}
record PASS $sdc "sta read_sdc on the linked netlist with both corners' SPEF: clocks [lmap clock $clocks { get_name $clock }] propagated, $referenced port delays against register pins, scan_en at $held, no source line"

# TIMING
# For the log only: the worst slacks that these views give.
foreach {corner side check} {ss max setup ff min hold} {
  with_output_to_variable slack [list report_checks -path_delay $side -scenes $corner -format slack_only]
  set groups [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)\s*$} $slack]
  puts "worst $check slack at [string toupper $corner] (ps): [join [lmap {line group value} $groups { list $group $value }] {, }]"
}
finish
