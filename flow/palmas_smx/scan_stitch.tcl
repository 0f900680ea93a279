set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set tile_chains $::env(TILE_SCAN_CHAINS)
set pclk_chain $::env(SCAN_PCLK_CHAIN)

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Entries {x y ...} in bands of rows, each band walked the other way.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The port that drives a pin, through buffers that placement may have added.
proc port_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return $port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Buffers and ties left driving nothing, back to the port.
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
    if {[llength $loads]} {
      return
    }
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      set tie [expr {![llength [lsearch -all -exact [lmap iterm [$inst getITerms] { $iterm isInputSignal }] 1]]}]
      if {[[$inst getMaster] isBlock] || ($input eq "NULL" && !$tie)} {
        return
      }
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# SCAN FLOPS BY CLOCK
set scan_masters [lmap pair $::env(SCAN_FLOP_MAP) { lindex [split $pair :] 1 }]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [lmap scan $scan_masters { string match "${scan}_*" $master }] 1] < 0} {
    continue
  }
  set entry [list {*}[centre [$inst getBBox]] $inst]
  switch -- [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { error "scan_stitch.tcl: [$inst getName] is clocked by neither clk nor pclk" }
  }
}

# TILE CHAIN OUTPUTS
# Top chain tile * TILE_SCAN_CHAINS + c runs from its port through chain c
# of that tile and then through top flops beside it. The tiles' inputs stay
# on their ports as synthesis left them, and each tile output leaves its
# port to start the top part.
set ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile]} {
    error "scan_stitch.tcl: block [$inst getName] is not a tile"
  }
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set top_chain [expr {$tile * $tile_chains + $chain}]
    set input [$inst findITerm "scan_in\[$chain\]"]
    if {[port_behind $input] ne [$block findBTerm "$::env(SCAN_IN_PORT)\[$top_chain\]"]} {
      error "scan_stitch.tcl: [$inst getName] scan_in\[$chain\] is not on port scan_in\[$top_chain\]"
    }
    set pin [$inst findITerm "scan_out\[$chain\]"]
    lappend ends [list {*}[centre [$pin getBBox]] $pin $top_chain]
  }
}
if {[llength $ends] != $pclk_chain} {
  error "scan_stitch.tcl: [llength $ends] tile chains, expected $pclk_chain"
}

# The last flop of a chain reaches its port through a buffer, which takes
# the place of whatever drove the port before.
proc end_chain {block db previous name at} {
  set out_port [$block findBTerm $name]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dangling $old_net
  }
  set out_net [odb::dbNet_create $block $name]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_[regsub -all {[^0-9]} $name {}]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}$at
  $buffer setPlacementStatus PLACED
}

# No synchronizer's first stage may end a chain.
proc chain_order {order} {
  set names [lmap entry $order { [lindex $entry 2] getName }]
  set last [llength $order]
  while {[incr last -1] >= 0 && [regexp $::env(SCAN_NOT_LAST) [lindex $names $last]]} {}
  if {$last < 0} {
    error "scan_stitch.tcl: every flop of a chain is a synchronizer's first stage"
  }
  concat [lreplace $order $last $last] [list [lindex $order $last]]
}

# CORE CHAINS
# The core flops are cut into strips by x, one for each tile chain output in
# order of x, so that each top part lies along the spine next to its tile.
set core_flops [lsort -integer -index 0 $core_flops]
set ends [lsort -integer -index 0 [lsort -integer -index 1 $ends]]
set count [llength $core_flops]
set chains [llength $ends]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  lassign [lindex $ends $index] pin_x pin_y pin top_chain
  set members [lrange $core_flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
  set order [serpentine $members $band]
  if {abs([lindex $order 0 1] - $pin_y) > abs([lindex $order end 1] - $pin_y)} {
    set order [lreverse $order]
  }
  set order [chain_order $order]

  set previous [$pin getNet]
  if {$previous eq "NULL"} {
    set previous [output_net [$pin getInst] [[$pin getMTerm] getName]]
  }
  foreach entry $order {
    set scan_input [[lindex $entry 2] findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net [lindex $entry 2] QN]
  }
  end_chain $block $db $previous "$::env(SCAN_OUT_PORT)\[$top_chain\]" [lrange [lindex $order end] 0 1]
  dict set lengths $top_chain [llength $order]
}
puts "Scan stitch: $count core flops behind $chains tile chains, [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] each"

# APB CHAIN
# The pclk flops form a chain of their own, whose port was tied low.
set order [chain_order [serpentine $apb_flops $band]]
set previous [port_net $block "$::env(SCAN_IN_PORT)\[$pclk_chain\]"]
foreach entry $order {
  set scan_input [[lindex $entry 2] findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
  }
  $scan_input connect $previous
  set previous [output_net [lindex $entry 2] QN]
}
end_chain $block $db $previous "$::env(SCAN_OUT_PORT)\[$pclk_chain\]" [lrange [lindex $order end] 0 1]
puts "Scan stitch: chain $pclk_chain holds [llength $order] pclk flops, last [[lindex $order end 2] getName]"

# SCAN ENABLE TREE
# The enable pins of the top's flops and of the tiles are grouped in
# serpentine order, each group behind a buffer at its centre, level by
# level until the port drives one group.
set enable_net [port_net $block $::env(SCAN_ENABLE_PORT)]
set enable_pins [lmap entry [concat $core_flops $apb_flops] { [lindex $entry 2] findITerm SE }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend enable_pins [$inst findITerm $::env(SCAN_ENABLE_PORT)]
  } elseif {[string match $::env(SCAN_CLOCK_GATES) [[$inst getMaster] getName]]} {
    # The scan swap tied each clock gate's test enable to the port.
    lappend enable_pins [$inst findITerm SE]
  }
}
set stale {}
foreach iterm $enable_pins {
  set net [$iterm getNet]
  if {$net ne $enable_net} {
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend stale [$net getName]
    }
    $iterm connect $enable_net
  }
}
foreach name [lsort -unique $stale] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dangling $net
  }
}
if {[llength [$enable_net getITerms]] != [llength $enable_pins]} {
  error "scan_stitch.tcl: scan_en drives [llength [$enable_net getITerms]] pins besides the scan enables"
}
set loads [lmap iterm $enable_pins { list {*}[centre [$iterm getBBox]] $iterm }]
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set ordered [serpentine $loads $band]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set name "scan_enable_${level}_[expr {$first / $fanout}]"
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_BUFFER)] "${name}_buffer"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set loads $next
  incr level
}
puts "Scan stitch: enable behind $buffers buffers in $level levels"

global_connect
