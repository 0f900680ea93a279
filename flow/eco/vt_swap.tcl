# LEAKAGE RECOVERY BY THRESHOLD-VOLTAGE SWAP
# An ECO on a routed database: logic cells of one flavour become their twins
# of a slower one (LVT to RVT, or SLVT to LVT; see ECO_SWAP), which
# have the same footprint, pins and pin shapes, wherever timing allows. No
# cell moves and no wire changes, so the routed database's extracted
# parasitics stay valid. The pin capacitance of each twin comes from its
# Liberty: the timer reads wire parasitics from the SPEF and pin loads from
# the library cell that each instance has at the moment it is timed, so a
# swap re-times the driving cell with the twin's input capacitance.
#
# Every mode and corner of the sign-off is loaded at once, one scene each
# (the modes' SDCs, with the SDC's own derates and uncertainty, at the slow
# and the fast corner), and a pin's slack is the worst over all scenes.
#
# Environment:
#   ECO_DB          routed database to start from
#   ECO_SPEF        its extracted parasitics
#   ECO_MODES       mode names, each with ECO_SDC_<mode>
#   ECO_LIBS_SLOW   Liberty files of the slow corner (macros' views too)
#   ECO_LIBS_FAST   Liberty files of the fast corner
#   ECO_KEEP        optional glob patterns of instances never swapped
#   ECO_ENDPOINTS   optional folder: write every endpoint's slack (setup at
#                   the slow corner, hold at the fast one, functional mode)
#                   there and stop before any swap, for the guard bands
#   ECO_OUT_DB      database written after the swap
#   ECO_SWAPS       list of the swaps written: instance, old and new cell
#   ECO_REPORT      summary for the run record
#   ECO_SWAP        optional flavours taken and put in: L R (the default) or SL L
#   ECO_GRADE       optional grade whose guard bands apply: 1100 (the default) or 1250
#   ECO_LIMIT_MARGIN optional percentage of the slew and capacitance limits
#                   kept in hand on the nets of a swapped cell (default 0)
#   ECO_SDC_ON_WIRES optional 1: read the SDCs again once the parasitics
#                   are in (default 0, the SDCs read once, before them)
#   ECO_FLAT        optional flat setup slack tables of the tile
#                   (flow/eco/flat_slacks.tcl), one a mode, that a swap
#                   must also keep to the flat guard band
#   ECO_KEEP_PORT_CHAINS optional 1: the cell that drives each output port,
#                   and the buffers and inverters in a chain behind it,
#                   keep their cells (see PORT CHAINS below)

proc stop {text} {
  puts "FAIL  $text"
  puts "Vt swap: FAIL"
  exit 1
}

set required {ECO_DB ECO_SPEF ECO_MODES ECO_LIBS_SLOW ECO_LIBS_FAST}
if {![info exists ::env(ECO_ENDPOINTS)] || $::env(ECO_ENDPOINTS) eq ""} {
  lappend required ECO_OUT_DB ECO_SWAPS ECO_REPORT
}
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}

# GUARD BANDS
# The sign-off extracts the parasitics afresh and times each mode and
# corner in a session of its own, and flat timing sees each tile copy on the
# top's clock tree, so their slack differs from this timer's, endpoint by
# endpoint. On release 1.0 this session (the release databases, the flow's
# SPEF, these scenes) was compared at every endpoint with the sign-off's run
# of the same commit, setup at SS and hold at FF in the functional mode, and
# for the tile also with flat timing at SS, worst copy of sixteen
# (make eco-guard-bands; runs/leakage_recovery.rst). Where this timer read
# more slack than they did, the most it did, rounded up to a whole ps, is
# the guard band: a swap may take a path's slack down to it and no further.
#   smx_tile setup: at most 2.5 ps above sign-off (and below it at every
#     endpoint under 200 ps of slack) and 8.8 ps above flat timing. Flat
#     timing adds a delay where a gate's inputs switch together, which at
#     the tanh coefficient multiplexers it reads larger than the tile alone
#     does (its other inputs arrive differently there): trial swaps with
#     bands of 3 and 11 ps then read up to 9.6 and 12.0 ps above flat
#     timing, at the tanh products, so the band is 13 ps.
#   smx_tile hold: at most 10.5 ps above sign-off.
#   palmas_smx (with the tile's Liberty views): at most 21.4 ps above
#     sign-off at setup (an east-stage register with 131 ps of slack; 3.4 ps
#     under 100 ps of slack) and 15.8 ps at hold, over 16,884 endpoints. A
#     trial swap with bands of 22 and 16 ps took that register's path from
#     a tile's out_prob down to this timer's band and widened the gap there
#     to 24.3 ps, which left it at -0.7 ps at sign-off, and read hold up to
#     16.9 ps above sign-off; the bands are 27 and 17 ps.
# On the 1250 grade's routed layouts (make grade-1250-guard-bands, against
# sign-off timing runs of the same layouts; runs/grade_1250_recovery.rst):
#   smx_tile: at most 1.6 ps above sign-off at setup (3.2 ps on the grade's
#     first layout) and 0.4 ps above flat timing, and 10.3 ps at hold; the
#     bands are 4 and 11 ps.
#   palmas_smx: at most 5.9 ps above sign-off at setup and 17.8 ps at hold,
#     over 16,884 endpoints. The sign-off's extraction reads more coupling
#     capacitance than the flow's on long bus nets
#     (runs/grade_1250_correlation.rst), and in release 1.1 a swap along such
#     a path widened the gap by 2.9 ps, so the setup band is 9 ps; the hold
#     band is 18 ps.
# The low-power build's tile is sized first (flow/eco/size_down.tcl),
# which takes flat slack down to 13 ps, so the own timer's band alone
# would let a swap spend the same margin again. Its swap therefore also
# reads flat tables of the sized layouts (ECO_FLAT) and keeps each pin's
# flat slack, moved by what this session reads there since its start, at
# or above the flat band, 13 ps as in the sizing.
set guard_bands {
  1100 {
    smx_tile   {setup 13 hold 11 flat 13}
    palmas_smx {setup 27 hold 17}
  }
  1250 {
    smx_tile   {setup 4 hold 11}
    palmas_smx {setup 9 hold 18}
  }
}

# FLAVOURS
# ECO_SWAP names the flavour taken and the one put in (suffixes of the
# kit's cell names): L R by default, SL L for the 1250 grade's first pass.
set flavor_names {SL SLVT L LVT R RVT}
lassign [expr {[info exists ::env(ECO_SWAP)] ? $::env(ECO_SWAP) : "L R"}] from_flavor to_flavor
if {![dict exists $flavor_names $from_flavor] || ![dict exists $flavor_names $to_flavor]} {
  stop "ECO_SWAP must name two of SL, L and R"
}
set grade [expr {[info exists ::env(ECO_GRADE)] ? $::env(ECO_GRADE) : "1100"}]
set keep [expr {[info exists ::env(ECO_KEEP)] ? $::env(ECO_KEEP) : ""}]
set limit_margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] && $::env(ECO_LIMIT_MARGIN) ne "" ? $::env(ECO_LIMIT_MARGIN) : 0}]
if {![string is double -strict $limit_margin] || $limit_margin < 0 || $limit_margin >= 100} {
  stop "ECO_LIMIT_MARGIN must be a percentage, not '$limit_margin'"
}
set limit_share [expr {1.0 - $limit_margin / 100.0}]
set sdc_on_wires [expr {[info exists ::env(ECO_SDC_ON_WIRES)] && $::env(ECO_SDC_ON_WIRES) eq "1"}]
set flat_files [expr {[info exists ::env(ECO_FLAT)] ? $::env(ECO_FLAT) : ""}]

# DESIGN AND SCENES
if {[catch {read_db $::env(ECO_DB)} message]} {
  stop "reading $::env(ECO_DB): $message"
}
set design [[ord::get_db_block] getName]
if {![dict exists $guard_bands $grade $design]} {
  stop "no guard band for $design at grade $grade"
}
set setup_guard [dict get $guard_bands $grade $design setup]
set hold_guard [dict get $guard_bands $grade $design hold]
if {[llength $flat_files] && ![dict exists $guard_bands $grade $design flat]} {
  stop "no flat guard band for $design at grade $grade"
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

# The port budgets count from the register nearest the mean clock arrival,
# which the final report and the sign-off pick on extracted wires. Without
# wires another register is picked, and on the low-power build's sized top
# the pick moved scan_out[0] by 30 ps, so the build reads the SDCs again.
if {$sdc_on_wires} {
  foreach mode $::env(ECO_MODES) {
    set_mode $mode
    set ::clock_tree_built 1
    read_sdc -mode $mode $::env(ECO_SDC_$mode)
    set_propagated_clock [all_clocks]
  }
}

proc worst {pins side} {
  set least 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc scene_slacks {} {
  set lines {}
  foreach scene [sta::scenes] {
    lappend lines [format "%-12s setup %8.1f ps  hold %8.1f ps" [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $lines
}

proc flavor_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
      continue
    }
    dict incr counts $flavor
  }
  return [format "RVT %d, LVT %d, SLVT %d" [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# The largest slew or capacitance on the nets of a cell, as a share of its
# limit, over all scenes.
proc limit_share_of {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # Nets that the timer cannot check by name (those on the design's
    # ports) are counted in the report.
    if {[catch {with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -net $net -verbose
    }}]} {
      incr ::limit_unchecked
      continue
    }
    foreach {limit value} {{\nmax slew\s+([0-9.]+)\n} {\nslew\s+([0-9.]+)\n}
      {\nmax capacitance\s+([0-9.]+)\n} {\ncapacitance\s+([0-9.]+)\n}} {
      if {[regexp $limit $text -> most] && [regexp $value $text -> have] && $most > 0} {
        set worst [expr {max($worst, $have / $most)}]
      }
    }
  }
  return $worst
}

proc electrical {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {VIOLATED} $text]
}

# FLAT SLACK TABLES
# Worst over the tables given, each of which must end on its count line.
set flat {}
foreach file $flat_files {
  if {![file readable $file]} {
    stop "cannot read the flat slack table $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^flat setup slack \S+ 16 copies } [lindex $lines 0]]} {
    stop "$file: no header line"
  }
  if {![regexp {^end (\d+) pins$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    stop "$file: the count line is missing or does not match its [expr {[llength $lines] - 2}] rows"
  }
  foreach line [lrange $lines 1 end-1] {
    if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+)$} $line -> name slack]} {
      stop "$file: unparsed line '$line'"
    }
    if {![dict exists $flat $name] || $slack < [dict get $flat $name]} {
      dict set flat $name $slack
    }
  }
}

proc pin_key {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  string map {\\ ""} [get_full_name $pin]
}

# Each pin's own slack at the start, against which a swap's change of the
# flat slack is counted.
set own_start {}
if {[dict size $flat]} {
  set flat_guard [dict get $guard_bands $grade $design flat]
  foreach pin [concat [get_pins -of_objects [get_cells -hierarchical *]] [get_ports *]] {
    set key [pin_key $pin]
    set slack [get_property $pin slack_max]
    if {[dict exists $flat $key] && $slack ne "" && $slack < 1e20} {
      dict set own_start $key $slack
    }
  }
  if {![dict size $own_start]} {
    stop "no timed pin of the design has a row in the flat slack tables"
  }
}

# The least flat slack over the pins, or 1e30 where none has a row.
proc worst_flat {pins} {
  set least 1e30
  foreach pin $pins {
    set key [pin_key $pin]
    if {![dict exists $::own_start $key]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set least [expr {min($least, [dict get $::flat $key] + $slack - [dict get $::own_start $key])}]
  }
  return $least
}

# ENDPOINT SLACKS
# The guard bands below were taken from these reports and the sign-off's.
if {[info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS) ne ""} {
  file mkdir $::env(ECO_ENDPOINTS)
  foreach {scene side} {func_slow max func_fast min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -format end -group_path_count 10000000 -endpoint_path_count 1
    }
    set out [open $::env(ECO_ENDPOINTS)/${scene}_$side.txt w]
    puts $out $text
    close $out
  }
  puts "Endpoint slacks written to $::env(ECO_ENDPOINTS)"
  exit 0
}

# HARDENED BLOCK BOUNDARIES
# Where the design holds hardened blocks (the top's tiles), the worst slack
# at their pins, through which every path across a boundary runs.
set boundary_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boundary_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
}
proc boundary_slacks {} {
  if {![llength $::boundary_pins]} {
    return {}
  }
  return [list [format "block pins   setup %8.1f ps  hold %8.1f ps (%d pins, worst over all scenes)" \
    [worst $::boundary_pins max] [worst $::boundary_pins min] [llength $::boundary_pins]]]
}

set before_slacks [concat [scene_slacks] [boundary_slacks]]
set before_worst {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    dict set before_worst [$scene name] $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
  }
}
set before_counts [flavor_counts]
set before_electrical [electrical]

# CANDIDATES
# Cells of the flavour taken with a twin of the other in the libraries. Clock gates and latches keep
# their cells, and so does every cell that drives or buffers a clock net:
# the tree stays as built. Registers are swapped like logic: the twin's
# clock pin differs from the LVT one by about 3% (0.462 against 0.448 fF
# for SDFHx1 at SS), so a swap moves its leaf's arrival by a small fraction
# of a ps; the check on the design's worst slack below covers that too.
# Cells that the layout flow marked dont_touch (the port buffers) keep
# theirs too.
# PORT CHAINS
# The port budgets count from one register near the mean clock arrival,
# and each session picks it on its own wires: a pick of another register
# moves a port path's slack by up to 30 ps (its share of the clock tree
# with the launching register), so the slack that this session reads there
# is no margin to spend. With ECO_KEEP_PORT_CHAINS=1 the chain behind each
# output port keeps its cells, as in the sizing (flow/eco/size_down.tcl).
# On the 1250 grade's top of release 1.5 the swap, reading 10 ps or more on
# its own pick, left flat timing at -6.1 ps on prob_data[147].
set port_chain {}
if {[info exists ::env(ECO_KEEP_PORT_CHAINS)] && $::env(ECO_KEEP_PORT_CHAINS) eq "1"} {
  foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -quiet [get_full_name $port]]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [string map {\\ ""} [get_full_name $cell]]
      if {[dict exists $port_chain $name]} {
        break
      }
      dict set port_chain $name 1
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        break
      }
      set net [get_nets -quiet -of_objects $inputs]
    }
  }
}

set db [ord::get_db]
set candidates {}
set kept_port 0
set kept_sequential 0
set kept_clock 0
set kept_named 0
set kept_dont_touch 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^(.*)_ASAP7_75t_${from_flavor}\$" $master -> base]} {
    continue
  }
  set twin ${base}_ASAP7_75t_${to_flavor}
  if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet $twin] eq ""} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(DHL|DLL|ICG)} $master]} {
    incr kept_sequential
    continue
  }
  if {[dict exists $port_chain $name]} {
    incr kept_port
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr kept_dont_touch
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    # A register's clock pin is a sink of the tree, not a part of it.
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set on_clock 1
  }
  if {$on_clock} {
    incr kept_clock
    continue
  }
  set named 0
  foreach pattern $keep {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  if {$named} {
    incr kept_named
    continue
  }
  lappend candidates [list $name $master $twin]
}

# The pins whose slack a swap can change: the cell's own, through which run
# all paths that its delay and output slew move, and the drivers of its
# inputs, whose delay the twin's input capacitance moves.
proc watched_pins {cell} {
  set pins [get_pins -of_objects $cell]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    lappend pins {*}[get_ports -quiet -of_objects $net]
  }
  return $pins
}


# ORDER OF SLACK
# Each candidate's key is the worst setup slack through it; the cells with
# the most slack go first, so that the slack of a path goes to its cells in
# that order.
set keyed {}
foreach candidate $candidates {
  set cell [get_cells [lindex $candidate 0]]
  lappend keyed [list [worst [get_pins -of_objects $cell] max] {*}$candidate]
}
set keyed [lsort -real -decreasing -index 0 $keyed]

# SWAP
# A swap stands if, over the watched pins, the worst setup slack stays at or
# above the setup guard band (or is not made worse where it is already below
# it), and likewise for hold. Otherwise the cell goes back at once.
set swaps {}
set refused_setup 0
set refused_hold 0
set refused_limits 0
set refused_flat 0
set limit_unchecked 0
set refused_at {}
set started [clock milliseconds]
set design_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set design_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
foreach entry $keyed {
  lassign $entry key name master twin
  set cell [get_cells $name]
  set pins [watched_pins $cell]
  set setup_before [worst $pins max]
  set hold_before [worst $pins min]
  if {[dict size $flat]} {
    set flat_before [worst_flat $pins]
  }
  if {$limit_margin > 0} {
    set share_before [limit_share_of $cell]
  }
  replace_cell $cell $twin
  set setup_after [worst $pins max]
  set hold_after [worst $pins min]
  set setup_ok [expr {$setup_after >= $setup_guard || $setup_after >= $setup_before}]
  set hold_ok [expr {$hold_after >= $hold_guard || $hold_after >= $hold_before}]
  if {$setup_ok && $hold_ok} {
    set design_setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    set design_hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup_ok [expr {$design_setup_after >= $setup_guard || $design_setup_after >= $design_setup}]
    set hold_ok [expr {$design_hold_after >= $hold_guard || $design_hold_after >= $design_hold}]
  }
  set flat_ok 1
  if {$setup_ok && $hold_ok && [dict size $flat]} {
    set flat_after [worst_flat $pins]
    set flat_ok [expr {$flat_after >= $flat_guard || $flat_after >= $flat_before}]
  }
  set limits_ok 1
  if {$setup_ok && $hold_ok && $flat_ok && $limit_margin > 0} {
    set share_after [limit_share_of $cell]
    set limits_ok [expr {$share_after <= $limit_share || $share_after <= $share_before}]
  }
  if {$setup_ok && $hold_ok && $flat_ok && $limits_ok} {
    lappend swaps [list $name $master $twin]
    set design_setup $design_setup_after
    set design_hold $design_hold_after
  } else {
    replace_cell $cell $master
    if {!$setup_ok} {
      incr refused_setup
    } elseif {!$flat_ok} {
      incr refused_flat
    } elseif {!$limits_ok} {
      incr refused_limits
    } else {
      incr refused_hold
    }
    dict lappend refused_at [regsub {x[0-9p]+(f|_)?.*$} $master ""] $name
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# LIMITS
# Where the swaps broke a slew, capacitance or fanout limit that held
# before, the swapped cells on the nets of the pins over their limits go
# back to their first cell, up to three rounds. (Release 1.1's and 1.2's
# swaps broke none, so this takes nothing back there.)
set reverted 0
for {set round 1} {$round <= 3 && [electrical] > $before_electrical} {incr round} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set suspects {}
  foreach word [regexp -all -inline {\S+} $text] {
    set pin [get_pins -quiet $word]
    if {[llength $pin] != 1} {
      continue
    }
    lappend suspects [get_full_name [get_cells -of_objects $pin]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        lappend suspects [get_full_name [get_cells -of_objects $other]]
      }
    }
  }
  set kept {}
  foreach swap $swaps {
    lassign $swap name master twin
    if {$name in $suspects} {
      replace_cell [get_cells $name] $master
      incr reverted
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept
}

# CHECKS AFTER THE SWAP
# Every scene's worst slack must meet its guard band or be no worse than at
# the start, and no slew, capacitance or fanout limit may be newly broken.
set after_slacks [concat [scene_slacks] [boundary_slacks]]
set after_counts [flavor_counts]
set after_electrical [electrical]
set failures {}
foreach scene [sta::scenes] {
  foreach {side guard} [list max $setup_guard min $hold_guard] {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set before [dict get $before_worst [$scene name] $side]
    if {$slack < $guard && $slack < $before - 0.05} {
      lappend failures [format "%s %s slack %.1f ps is under the guard band of %s ps and below its %.1f ps at the start" \
        [$scene name] [dict get {max setup min hold} $side] $slack $guard $before]
    }
  }
}
if {$after_electrical > $before_electrical} {
  lappend failures "electrical violations rose from $before_electrical to $after_electrical"
}

# OUTPUTS
set out [open $::env(ECO_SWAPS) w]
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
write_db $::env(ECO_OUT_DB)

set report [open $::env(ECO_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Vt swap on $::env(ECO_DB)"
  puts $channel "guard bands: setup $setup_guard ps, hold $hold_guard ps"
  puts $channel "swap: [dict get $flavor_names $from_flavor] to [dict get $flavor_names $to_flavor], grade $grade"
  puts $channel "candidates: [llength $candidates] [dict get $flavor_names $from_flavor] logic cells; kept: $kept_sequential clock gates and latches, $kept_clock on clock nets, $kept_dont_touch dont_touch, $kept_named named[expr {[dict size $port_chain] ? ", $kept_port on output port chains" : ""}]"
  puts $channel [format "swapped: %d; refused for setup %d, for hold %d; %.1f s" [llength $swaps] $refused_setup $refused_hold $seconds]
  puts $channel "taken back for limits: $reverted"
  if {[dict size $flat]} {
    puts $channel [format "flat tables: %d pins, %d timed here; flat band %s ps; refused for flat setup: %d" \
      [dict size $flat] [dict size $own_start] $flat_guard $refused_flat]
  }
  if {$sdc_on_wires} {
    puts $channel "constraints: read again on the extracted wires"
  }
  if {$limit_margin > 0} {
    puts $channel [format "limit margin: %s%% (refused where a net went over %.0f%% of its limit): %d; net checks not run: %d" \
      $limit_margin [expr {100 * $limit_share}] $refused_limits $limit_unchecked]
  }
  puts $channel "cells before: $before_counts"
  puts $channel "cells after:  $after_counts"
  puts $channel "electrical violations: before $before_electrical, after $after_electrical"
  puts $channel "worst slack before:"
  foreach line $before_slacks { puts $channel "  $line" }
  puts $channel "worst slack after:"
  foreach line $after_slacks { puts $channel "  $line" }
  puts $channel "refused, by cell type:"
  dict for {type names} $refused_at {
    puts $channel [format "  %-12s %d" $type [llength $names]]
  }
}
close $report

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL  $failure" }
  puts "Vt swap: FAIL"
  exit 1
}
puts "Vt swap: PASS"
