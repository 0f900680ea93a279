# THE LOW-POWER BUILD'S ROOT TRIM: THE CHOSEN MASTER
# Gives the root delay (TRIM_CELL, a pattern that names one instance) the
# master that scripts/clock_arrival_choose.py chose (TRIM_CHOICE, a line
# 'master NAME') in the recovered top's database TRIM_DB, in place. The
# masters tried are the cell's own in other flavours, of the same
# footprint, pins and pin shapes, so no wire changes.
foreach name {TRIM_DB TRIM_CELL TRIM_CHOICE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "root_trim.tcl: $name is not set"
  }
}
set handle [open $::env(TRIM_CHOICE)]
set text [read $handle]
close $handle
if {![regexp {^master (\S+)\s*$} $text -> name]} {
  error "root_trim.tcl: $::env(TRIM_CHOICE) names no master"
}
read_db $::env(TRIM_DB)
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {[string match $::env(TRIM_CELL) [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  error "root_trim.tcl: $::env(TRIM_CELL) names [llength $found] instances, not one"
}
set inst [lindex $found 0]
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "root_trim.tcl: no master $name in the database"
}
set old [[$inst getMaster] getName]
if {$old ne $name} {
  # The root delay is kept from repair (dont_touch), and stays so.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "root_trim.tcl: [$inst getName] did not take $name"
  }
  $inst setDoNotTouch $kept
}
write_db $::env(TRIM_DB)
puts "Root trim: [$inst getName] $old -> $name"
