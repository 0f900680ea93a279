proc env_words {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# LIBRARIES
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity so that the sign-off RTL check, the
# equivalence checker and the slice and scan scripts all find them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) {*}[env_words SYNTH_GATE_ARGS]

# DESIGN
# The grade's define, where one is set, selects its pipeline.
set defines {}
foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
read_rtl -top $::env(SYNTH_TOP) {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# A build for power (SYNTH_ACTIVITY, SYNTH_POWER_ARGS) prices switching by
# a dump of the tile's ports under its workload. The grades set neither, so
# their netlists stay those that the digests hold.
if {[env_words SYNTH_ACTIVITY] ne ""} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) -clock clk $::env(SYNTH_ACTIVITY)
}
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages {*}[env_words SYNTH_POWER_ARGS]
write_hints $out/hints
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

# CELL COUNT
set usage [open $out/cells.rpt]
set cells 0
set flops 0
set clock_gates 0
while {[gets $usage line] >= 0} {
  if {[regexp {^\s*(\d+)\s+[0-9.]+\s+cells$} $line -> count]} { set cells $count }
  if {[regexp {^\s*(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count cell]} {
    if {[string match DFF* $cell]} { incr flops $count }
    if {[string match ICG* $cell]} { incr clock_gates $count }
  }
}
close $usage
set summary [open $out/count.txt w]
puts $summary "instances $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
close $summary
