# TARGETS
# Nominal voltage (V) and temperature (C) of each corner's view.
set corners {ss {0.63 100} ff {0.77 0}}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]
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
  puts "Read-back of the $::level views: FAIL (could not run)"
  exit 1
}

# INPUTS
foreach name {LEVEL TECH_LEF LEF LIBERTY_SS LIBERTY_FF RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name {TECH_LEF LEF LIBERTY_SS LIBERTY_FF} {
  if {![file readable $::env($name)]} {
    stop "$name: cannot read $::env($name)"
  }
}

# LEF
# The abstract is read by the layout tool on the technology LEF alone.
if {[catch {read_lef $::env(TECH_LEF)} message]} {
  stop "technology LEF: $message"
}
set lef_pins {}
if {[catch {read_lef $::env(LEF)} message]} {
  fail $::env(LEF) "read_lef: $message"
} else {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || $master eq ""} {
    fail $::env(LEF) "no MACRO $level"
  } else {
    set dbu [[ord::get_db] getDbuPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set lef_pins [lsort [lmap pin [$master getMTerms] { $pin getName }]]
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$width <= 0 || $height <= 0 || $signals == 0} {
      fail $::env(LEF) "MACRO $level is empty ($width x $height um, $signals signal pins)"
    } else {
      record PASS $::env(LEF) [format "openroad read_lef: MACRO %s, %s, %.3f x %.3f um, %d signal pins" \
        $level [$master getType] $width $height $signals]
    }
  }
}

# LIBERTY
# Each corner's view is read into its own corner. Its cell must carry the
# corner's nominal conditions and exactly the pins of the abstract.
define_corners {*}[dict keys $corners]
dict for {corner conditions} $corners {
  set file $::env(LIBERTY_[string toupper $corner])
  if {[catch {read_liberty -corner $corner $file} message]} {
    fail $file "read_liberty: $message"
    continue
  }
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    fail $file "no cell $level in library ${level}_$corner"
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  lassign $conditions voltage temperature
  if {![regexp {nom_voltage\s*:\s*([-0-9.eE]+)} $text -> found_voltage]
      || ![regexp {nom_temperature\s*:\s*([-0-9.eE]+)} $text -> found_temperature]} {
    fail $file "no nominal voltage or temperature"
    continue
  }
  if {abs($found_voltage - $voltage) > 1e-6 || abs($found_temperature - $temperature) > 1e-6} {
    fail $file "written at $found_voltage V, $found_temperature C, not at the $corner corner ($voltage V, $temperature C)"
    continue
  }
  set liberty_pins {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} { lappend liberty_pins [get_name [$bits next]] }
      $bits finish
    } else {
      lappend liberty_pins [get_name $port]
    }
  }
  $ports finish
  set liberty_pins [lsort $liberty_pins]
  if {$liberty_pins ne $lef_pins} {
    set missing [lmap pin $lef_pins { if {$pin in $liberty_pins} continue; set pin }]
    set extra [lmap pin $liberty_pins { if {$pin in $lef_pins} continue; set pin }]
    fail $file "pins differ from the LEF (only in the LEF: [lrange $missing 0 4], only here: [lrange $extra 0 4])"
    continue
  }
  set note ""
  # The tile's views must be those that the top was laid out with, apart
  # from the writer's line.
  set reference_name REFERENCE_[string toupper $corner]
  if {[info exists ::env($reference_name)] && $::env($reference_name) ne ""} {
    set handle [open $::env($reference_name)]
    set reference [read $handle]
    close $handle
    regsub {^/\*[^\n]*\*/\n} $text {} own_body
    regsub {^/\*[^\n]*\*/\n} $reference {} reference_body
    if {$own_body ne $reference_body} {
      fail $file "differs from the view the top was laid out with ($::env($reference_name))"
      continue
    }
    set note ", the same as the view the top was laid out with"
  }
  record PASS $file [format "openroad read_liberty -corner %s: cell %s at %s V, %s C, %d pins as in the LEF%s" \
    $corner $level $voltage $temperature [llength $liberty_pins] $note]
}

if {$failures} {
  puts "Read-back of the $level views: FAIL ($failures)"
  exit 1
}
puts "Read-back of the $level views: PASS"
