# POWER PRICING (the low-power build; sourced by each stage's hook)
# Placement and the repairs of the stage price the power of the bench's
# workload run at the level's ports (POWER_TEST_VCD, made by
# tools/port_vcd.sh from the RTL), and 1% of power is worth
# POWER_AREA_PER_POWER percent of area (set_power_test, set_opt_config
# -area_per_power). The setting ends with the stage's session.
foreach name {POWER_TEST_VCD POWER_TEST_SCOPE POWER_AREA_PER_POWER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_pricing.tcl: $name is not set"
  }
}
if {![file readable $::env(POWER_TEST_VCD)]} {
  error "power_pricing.tcl: cannot read $::env(POWER_TEST_VCD)"
}
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
set_opt_config -area_per_power $::env(POWER_AREA_PER_POWER)
puts "Power pricing: $::env(POWER_TEST_VCD) under $::env(POWER_TEST_SCOPE), 1% of power worth $::env(POWER_AREA_PER_POWER)% of area"
