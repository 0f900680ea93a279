# GATE BUFFERS (the low-power build, at both levels; sourced by its hooks)
# Behind each clock gate whose name matches CLOCK_GATE_PATTERN, the one tree
# buffer that the gate drives goes, where that buffer drives nothing but
# register clock pins: the gate then drives them itself.
# The gates that lose their buffer are listed in ::gate_buffers_gates.
set block [ord::get_db_block]
set removed {}
set ::gate_buffers_gates {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "gate_buffers.tcl: clock gate [$inst getName] has no GCLK net"
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    incr kept
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set cell [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0]
  if {![get_property $cell is_buffer]} {
    incr kept
    continue
  }
  set registers_only 1
  foreach iterm [$buffer getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {![[[$load getInst] getMaster] isSequential] || [[$load getInst] getMaster] eq [$inst getMaster]} {
        set registers_only 0
      }
    }
  }
  if {!$registers_only} {
    incr kept
    continue
  }
  lappend removed [$buffer getName]
  lappend ::gate_buffers_gates [$inst getName]
}
if {[llength $removed] == 0} {
  error "gate_buffers.tcl: no buffer behind a gate matching $::env(CLOCK_GATE_PATTERN) to remove"
}
# remove_buffers with no instance strips every buffer: the list is not empty here.
remove_buffers [get_cells $removed]

# SLOW EDGES
# A gate whose own edge at its registers would come slower than
# GATE_SLEW_LIMIT (ps, at the slowest corner loaded) gets a buffer of
# GATE_REBUFFER_CELL back. The sign-off's clock slew limit is 60 ps at TT,
# which the slow corner reads about 1.55 times slower.
foreach name {GATE_SLEW_LIMIT GATE_REBUFFER_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gate_buffers.tcl: $name is not set"
  }
}
estimate_parasitics -placement
set rebuffered {}
foreach name $::gate_buffers_gates {
  set output [get_pins "[string map {\[ \\\[ \] \\\]} $name]/GCLK"]
  set slowest 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $slowest} {
        set slowest $slew
      }
    }
  }
  if {$slowest > $::env(GATE_SLEW_LIMIT)} {
    set buffer [insert_buffer -buffer_cell $::env(GATE_REBUFFER_CELL) -net [get_full_name [get_nets -of_objects $output]] \
      -buffer_name gate_rebuffer -net_name gate_rebuffer_net]
    lappend rebuffered [format "%s (%.1f ps)" $name $slowest]
  }
}
set ::gate_buffers_gates [lmap name $::gate_buffers_gates {expr {[lsearch -glob $rebuffered "$name *"] >= 0 ? [continue] : $name}}]
if {[llength $rebuffered]} {
  detailed_placement
}
puts "Gate buffers: removed [llength $removed] behind clock gates, $kept gates keep what they drive,\
  [llength $rebuffered] get a $::env(GATE_REBUFFER_CELL) back for their edge: [join $rebuffered {, }]"

