# SETTINGS
# Pairs of name and value, as tools/flow_top.mk passes them.
foreach {name value} $argv { set setting($name) $value }

# LIBRARIES
# The tile's view goes last, since the first Liberty file sets the units.
set_thread_count $setting(threads)
foreach lib $setting(libs) { read_liberty $lib }
read_liberty $setting(tile_lib)
set_dont_use [list {*x1p*_ASAP7*} {*xp*_ASAP7*} {SDF*} {ICGx1_ASAP7_75t_L} {ICGx2*} {ICGx3*} {ICGx4*} {ICGx5*} {ICGx6*} {ICGx8*} \
  {DFFHQx4*} {DFFLQ*} {DFFASRHQN*} {DHL*} {DLL*}]
read_lef $setting(tech_lef)
foreach lef $setting(cell_lefs) { read_lef $lef }
read_lef $setting(tile_lef)

# DESIGN
# Every register of the text stays, as the logic checks pair registers by
# name, and none may hold its complement.
# The spine's registers with a load enable get clock gates, as in the tile:
# one inferred gate for each enable, whose test enable the scan swap later
# ties to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R
set defines {}
foreach define $setting(defines) { lappend defines -define $define }
read_rtl -top palmas_smx {*}$defines {*}$setting(rtl)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design palmas_smx
read_sdc -read_dir /opt/signoff $setting(sdc)

# SYNTHESIS
synthesize -effort high -stages $setting(stages)
write_hints $setting(hints)
report_results
report_cell_usage
report_estimate -path_count 20
write_netlist $setting(netlist)
