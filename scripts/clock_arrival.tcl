# CLOCK ARRIVAL AT THE TOP'S PORT REGISTERS
# The chip's tree is balanced to the block's edge at its registers, so the
# mean clock arrival at the top's port registers, and that at the reference
# pin that the SDC's port budgets count from, are the block's clock contract
# (doc/integration.rst). This script measures both at one corner on a routed
# top with its tiles as macros of their views, each register's arrival taken
# midway between its early and late values (derates included), and writes
# them to FIGURES as lines 'NAME VALUE':
#   port_registers COUNT, port_arrival_ps MEAN, reference_pin NAME,
#   reference_arrival_ps VALUE, registers COUNT, mean_arrival_ps MEAN,
#   port_farthest_ps and port_farthest (the port register farthest from the
#   mean over all the top's registers)
# A port register is one of the top's own registers on CLOCK whose data
# input an input port reaches, or whose output reaches an output port,
# through logic alone. scripts/clock_arrival_compare.py judges two runs.
#
# Environment: CORNER (a name for the figures), LIBERTY (the corner's cell
# libraries and the tile's view), TOP_NETLIST or DATABASE (a routed
# database in place of the netlist), TOP_SPEF, SDC, FIGURES, and
# optionally CLOCK (default clk), FAULT=late_root (adds 30 ps of source
# latency to the clock in memory, so that a comparison must fail), and
# TRIAL_CELL (a pattern that names one instance) with TRIAL_FLAVORS (kit
# suffixes, such as R L) and TRIAL_DIR: the same figures again with that
# instance given its own cell in each flavour in turn, in memory, written
# to TRIAL_DIR/MASTER/CORNER.txt, and the masters in that order to
# TRIAL_DIR/masters.txt (the low-power build's root trim,
# flow/grade_power.mk).
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
set tile_cell smx_tile

proc stop {text} {
  puts "FAIL  $text"
  puts "Clock arrival: FAIL (could not run)"
  exit 1
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

set from_database [expr {[info exists ::env(DATABASE)] && [string trim $::env(DATABASE)] ne ""}]
set design_input [expr {$from_database ? "DATABASE" : "TOP_NETLIST"}]
foreach name [list CORNER LIBERTY $design_input TOP_SPEF SDC FIGURES] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name [list LIBERTY $design_input TOP_SPEF SDC] {
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "$name: cannot read $file"
    }
  }
}

# DESIGN
if {$from_database} {
  must "reading $::env(DATABASE)" {
    read_db $::env(DATABASE)
  }
}
must "reading the libraries" {
  foreach lib $::env(LIBERTY) { read_liberty $lib }
}
if {!$from_database} {
  must "reading $::env(TOP_NETLIST)" {
    read_verilog $::env(TOP_NETLIST)
  }
  must "linking palmas_smx" {
    if {![link_design palmas_smx]} {
      error "the link failed"
    }
  }
}
if {[llength [get_cells -filter "ref_name == $tile_cell" *]] == 0} {
  stop "no $tile_cell macro in the top"
}
with_output_to_variable spef_report {
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    stop "top SPEF: $message"
  }
}
# With the tree built, the SDC's budgets count from the reference pin.
set ::clock_tree_built 1
must "reading $::env(SDC)" {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  stop "no clock $clock_name"
}

if {[info exists ::env(FAULT)] && $::env(FAULT) eq "late_root"} {
  # A source latency comes on top of the tree's delay at every register.
  set_clock_latency -source 30 [get_clocks $clock_name]
  puts "Delayed the clock $clock_name by 30 ps at its source in memory"
}

# REFERENCE PIN
# The SDC names it in its port delays; write_sdc gives it back.
file mkdir [file dirname $::env(FIGURES)]
set written [file join [file dirname $::env(FIGURES)] "clock_arrival_$::env(CORNER).sdc"]
must "writing the constraints" {
  write_sdc $written
}
set handle [open $written]
set text [read $handle]
close $handle
set names {}
foreach {match name} [regexp -all -inline -- "-clock \\\[get_clocks \\{$clock_name\\}\\\] \[^\n\]*?-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $text] {
  lappend names $name
}
set names [lsort -unique $names]
if {[llength $names] != 1} {
  stop "the port delays on $clock_name name [llength $names] reference pins, not one: $names"
}
set reference [lindex $names 0]

# ARRIVALS
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || ![string is double $late] || ![string is double $early]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

set registers {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_cell} {
    continue
  }
  dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}
if {[dict size $registers] == 0} {
  stop "no register of the top's own on $clock_name"
}

# Port registers: data inputs that input ports reach, and outputs that
# reach output ports, through logic alone.
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set ports {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set ports $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set ports $name 1
  }
}
if {[dict size $ports] == 0} {
  stop "no port register found on $clock_name"
}

# FIGURES
proc figures {path} {
  global registers ports reference clock_name
  set sum 0.0
  dict for {name pin} $registers {
    set sum [expr {$sum + [arrival $pin]}]
  }
  set mean [expr {$sum / [dict size $registers]}]
  set port_sum 0.0
  foreach name [dict keys $ports] {
    set port_sum [expr {$port_sum + [arrival [dict get $registers $name]]}]
  }
  set port_mean [expr {$port_sum / [dict size $ports]}]
  set farthest 0.0
  set farthest_name ""
  foreach name [dict keys $ports] {
    set distance [expr {abs([arrival [dict get $registers $name]] - $mean)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }
  set reference_pin [get_pins -quiet $reference]
  if {[llength $reference_pin] != 1} {
    stop "the reference pin $reference is not in the netlist"
  }
  set reference_arrival [arrival $reference_pin]

  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out "corner $::env(CORNER)"
  puts $out "clock $clock_name"
  puts $out "registers [dict size $registers]"
  puts $out [format "mean_arrival_ps %.2f" $mean]
  puts $out "port_registers [dict size $ports]"
  puts $out [format "port_arrival_ps %.2f" $port_mean]
  puts $out [format "port_farthest_ps %.2f" $farthest]
  puts $out "port_farthest $farthest_name"
  puts $out "reference_pin $reference"
  puts $out [format "reference_arrival_ps %.2f" $reference_arrival]
  close $out
  return [format "%s, %s: %d port registers at %.1f ps mean, reference %s at %.1f ps, %d registers at %.1f ps" \
    $::env(CORNER) $clock_name [dict size $ports] $port_mean $reference $reference_arrival [dict size $registers] $mean]
}

set summary [figures $::env(FIGURES)]

# TRIALS
# The reference pin stays the one that the SDC picked on the layout as it
# stands: a master at the tree's root moves every register alike.
if {[info exists ::env(TRIAL_CELL)] && $::env(TRIAL_CELL) ne ""} {
  foreach name {TRIAL_FLAVORS TRIAL_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      stop "$name is not set"
    }
  }
  set trial [get_cells -quiet $::env(TRIAL_CELL)]
  if {[llength $trial] != 1} {
    stop "$::env(TRIAL_CELL) names [llength $trial] instances, not one"
  }
  set own_master [get_property $trial ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $own_master -> stem]} {
    stop "$own_master is no cell of the kit in a flavour"
  }
  set masters [lmap flavor $::env(TRIAL_FLAVORS) { string cat $stem $flavor }]
  file mkdir $::env(TRIAL_DIR)
  set out [open [file join $::env(TRIAL_DIR) masters.txt] w]
  puts $out [join $masters \n]
  close $out
  # A kept buffer (the root delay) is dont_touch; the trials lift that in
  # memory and put it back.
  set kept [[sta::sta_to_db_inst $trial] isDoNotTouch]
  if {$kept} {
    unset_dont_touch $trial
  }
  foreach master $masters {
    must "giving $::env(TRIAL_CELL) the master $master" {
      replace_cell $trial $master
    }
    puts "Trial $::env(TRIAL_CELL) as $master: [figures [file join $::env(TRIAL_DIR) $master $::env(CORNER).txt]]"
  }
  must "giving $::env(TRIAL_CELL) its master $own_master again" {
    replace_cell $trial $own_master
  }
  if {$kept} {
    set_dont_touch $trial
  }
}
puts "Clock arrival: PASS ($summary)"
