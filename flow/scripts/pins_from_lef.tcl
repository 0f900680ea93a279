# PINS FROM A RELEASED ABSTRACT
# A grade that is a drop-in for a released block places every signal pin
# where that release's LEF has it (PIN_LEF): the same layer and rectangle,
# set in the database directly, since a centre and size can round a
# rectangle of an odd width by 1 nm.
# Any signal port that the LEF does not place stops the flow.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set lef [open $::env(PIN_LEF)]
set pin ""
set layer ""
set signal 1
set done 0
set placed {}
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
    set layer ""
    set signal 1
    set done 0
    continue
  }
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set signal 0
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set bterm [$block findBTerm $pin]
    if {$signal && !$done && $layer ne "" && $bterm ne "NULL"} {
      foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      $bpin setPlacementStatus FIRM
      lappend placed $pin
    }
    set done 1
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $lef

set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins_from_lef.tcl: [llength $missing] ports are not in $::env(PIN_LEF), first [lindex $missing 0]"
}
puts "Pins: [llength $placed] placed as in $::env(PIN_LEF)"
