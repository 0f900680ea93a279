# THE LOW-POWER BUILD'S TOP BEFORE ITS GLOBAL ROUTE
# The build keeps release 1.1's placement and clock tree (TOP_LAYOUT_FROM),
# so that the chip's tree, balanced to release 1.1's edge at the block's
# registers, still meets them. On that database, before the global route:

# 0. Stacks at the ends of the spine (flow/scripts/pdn_end_stacks.tcl,
# PDN_END_STACK), on the 1100 grade's grid, which has none: on the mended
# netlist's placement the build read 3.12% of static drop on VSS at the west
# end of the spine (clkbuf_0_clk, row 140.94 um), the row end that the 1250
# grade's grid record traced to the 14.3 um of rail from the first inner
# stack. The 1100 grade's spine geometry comes with its layout.
source $::env(SPINE_GEOMETRY)
source $::env(PDN_END_STACKS_TCL)

# 1. The router's parts of the build (POWER_PARTS_TCL): no buffers against
# noise on the nets into and over the tiles, which no limit of the sign-off
# asks for (release 1.1: 5,185 at its global route). Slew and capacitance
# are still repaired, with the margins of SLEW_MARGIN and CAP_MARGIN. The
# setting is kept in the database.
source $::env(POWER_PARTS_TCL)

# 2. The mean clock arrival over the top's registers at each corner, as the
# SDC's port budgets take it (the helpers that the SDC sources).
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc power_mean_arrivals {} {
  estimate_parasitics -placement
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $::env(CLOCK_PORT)] {
    set arrivals [dict values $pins]
    dict set means $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}
set before [power_mean_arrivals]
puts "Clock arrival before: $before"

# 3. The buffer behind each of the spine's clock gates goes where it drives
# only that gate's registers (flow/scripts/gate_buffers.tcl).
source $::env(GATE_BUFFERS_TCL)
set after [power_mean_arrivals]
puts "Clock arrival without the gate buffers: $after"

# 4. The trunk above keeps the registers' arrival: one buffer at the root of
# the tree, of the cell among ROOT_DELAY_CELLS that brings the mean at
# ROOT_DELAY_CORNER nearest to its value before step 3. (A buffer before the
# gates on each net of the tree instead, which left the registers without a
# gate where they were, cost 0.6 mW more in the tree; runs/power_recovery.rst.)
set corner $::env(ROOT_DELAY_CORNER)
set target [dict get $before $corner]
# The buffer goes after the tree's first cell, which stands at the clock
# pin on the die's edge, where the spine's supply drops the most: halfway
# between that cell and the one it drives, where the trial and the kept
# buffer meet the same wires.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_net [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet]
set roots [lmap iterm [$port_net getITerms] {$iterm getInst}]
if {[llength $roots] != 1} {
  error "pre_grt.tcl: the clock port drives [llength $roots] cells, not one"
}
set root [lindex $roots 0]
# The net after the first cell is found again for each buffer, since taking
# a buffer out keeps only one of its two nets.
proc power_root_net {root} {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  error "pre_grt.tcl: [$root getName] has no output net"
}
set root_net [[ord::get_db_block] findNet [power_root_net $root]]
set next [lmap iterm [$root_net getITerms] {expr {[$iterm getInst] eq $root ? [continue] : [$iterm getInst]}}]
if {[llength $next] != 1} {
  error "pre_grt.tcl: the tree's first cell [$root getName] drives [llength $next] cells, not one"
}
lassign [$root getLocation] x0 y0
lassign [[lindex $next 0] getLocation] x1 y1
set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
puts "Root delay: after [$root getName], at $location um"
set best ""
set best_gap [expr {abs([dict get $after $corner] - $target)}]
foreach cell $::env(ROOT_DELAY_CELLS) {
  set buffer [insert_buffer -buffer_cell $cell -net [power_root_net $root] -location $location \
    -buffer_name root_delay -net_name root_delay_net]
  set means [power_mean_arrivals]
  set gap [expr {abs([dict get $means $corner] - $target)}]
  puts [format "Root delay %s: %s mean %.1f ps, %.1f ps from %.1f ps" $cell $corner [dict get $means $corner] $gap $target]
  remove_buffers [get_cells [$buffer getName]]
  if {$gap < $best_gap} {
    set best $cell
    set best_gap $gap
  }
}
if {$best ne ""} {
  set buffer [insert_buffer -buffer_cell $best -net [power_root_net $root] -location $location \
    -buffer_name root_delay -net_name root_delay_net]
  set_dont_touch [get_cells [$buffer getName]]
  detailed_placement
  set final [power_mean_arrivals]
  puts "Root delay: [$buffer getName] ($best) after [$root getName]; clock arrival now $final, before $before"
} else {
  puts "Root delay: none brings the mean nearer; clock arrival now $after, before $before"
}

# 5. The SDC's port budgets count from the reference register nearest the
# mean arrival, which steps 3 and 4 moved: the SDC is read again, as after
# the tree, so that the global route's repair times the ports as the
# sign-off will.
source $::env(TOP_SDC)

# 6. The build's options for the global route's repair (POWER_REPAIR_ARGS),
# added to those of the 1100 grade.
if {[info exists ::env(POWER_REPAIR_ARGS)] && $::env(POWER_REPAIR_ARGS) ne ""} {
  set ::env(REPAIR_TIMING_ARGS) [string trim "[expr {[info exists ::env(REPAIR_TIMING_ARGS)] ? $::env(REPAIR_TIMING_ARGS) : ""}] $::env(POWER_REPAIR_ARGS)"]
  puts "Repair options: $::env(REPAIR_TIMING_ARGS)"
}

# The 1100 grade's steps before the global route.
source $::env(BASE_PRE_GLOBAL_ROUTE_TCL)
